release-1.2: make signoff from a clean checkout of the release commit
====================================================================

Release 1.2 is commit ``2272577``: release 1.1's layout with 88 clusters of
spare cells for metal-only changes (``runs/spares-01.rst``). ``make signoff``
ran in a fresh clone of it, beside the locked limits so that sign-off's
``lock`` check compared them, with an empty build folder and
``SIGNOFF_FLAGS=--release``, 8 threads pinned to cores 0 to 7 (the mutant
check of change request 1 on cores 8 to 11). It started at 03:29:30 and ended
at 04:26:54 UTC on 2026-12-24, 57 min 24 s, and exited 0. It rebuilt release
1.0's layout and compared its GDS with release 1.0's, applied change request
1's patch, resynthesized the patched RTL, ran the ECO stage and compared its
GDS with release 1.1's, ran the spare stage, every own check with its bad
case, the whole sign-off run of ``wsched_spares`` with the release bars, the
drop at the sensor's pins, the drop record, ``make handoff`` and ``make
handoff-check`` with its bad case, the comparison of the views with release
1.1's (for which it extracted release 1.1's layout and wrote its views) with
its bad case, the clock table and the window count.

::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   base-gds-check fails on a GDS with one byte changed, as it must
   eco: stage took 21 s
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   eco-gds-check fails on a GDS with one byte changed, as it must
   taps: 16 of 16 taps carry their signal on 1024 random register values
   mutants: 9 killed, 0 survived, 0 not built of 9
   spares: stage took 55 s
   eco-windows: 1144 cells added, 0 removed, 0 resized, 0 moved, 88 nets rerouted
   spares: PASS largest site-to-cluster distance 14.96 um at (142.155, 103.545), within 15 um
   spares-distance fails on a DEF without cluster 18, as it must
   spares: doc/spare_cells.csv is the stage's table
   scan: 88942 values checked, 0 errors
   SCAN PASS
   clock: slow insertion 201.9 to 251.0 ps over 10668 sinks, skew 49.2 ps
   clock: typical insertion 153.0 to 189.7 ps over 10668 sinks, skew 36.7 ps
   clock: fast insertion 126.7 to 159.9 ps over 10668 sinks, skew 33.3 ps
   check: every target met
   check-final fails on tests/cases/final_bad_scan.tcl, as it must
   check-final passes on tests/cases/final_spare_flop.tcl, leaving its spare flop out with the layout's
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  slack        42 of 42 items passed, 352 s
   PASS  frozen       8 of 8 items passed, 371 s
   PASS  rtl          6 of 6 items passed, 525 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.9 mV, 1.56% of 0.700 V (at most 2.0%)
   handoff: LEF, Liberty and port timing agree with the routed block
   gds: the GDS has the LEF's outline and pins
   handoff-check fails on tests/cases/handoff_bad_views.py, as it must
   views: the LEF is the earlier release's and the timing views keep their pins and arcs
   views-compare fails on tests/cases/handoff_bad_views.py, as it must

``--release`` applies the release bars, under which nothing may be open.
``signoff/pending`` is empty and the run passed. ``record`` held the 22 main
figures to the row of ``wsched_spares`` in ``runs/signoff.csv`` within 2%,
and they are equal. The spare layout's final DEF (sha256 ``3873d4bf50f7``,
md5 ``6acb8493``) and GDS (md5 ``e273001a``) are byte for byte those of
``runs/signoff-04.rst`` and of the DRC draws in ``runs/drc-draws.rst``.

A first run of the same kind, on commit ``c5860d4``, stopped after 26 min at
``make check-final-spare``. That target required the case's check to leave
out exactly one spare flop, which holds on release 1.1's layout, where it was
written, but not on the spare layout, where the case's flop joins the 88
spare flops. Every check before it had passed. The target now requires one
spare flop more than the layout's own check (``2272577``).

Run time
--------

The spare stage took 55 s and the ECO stage 21 s. The whole sign-off run of
the spare layout took about 26 min of the 57.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, SS / TT / FF
     - release 1.1, SS / TT / FF
   * - setup WNS, ``func``
     - +38.5 / +279.1 / +361.7 ps
     - +38.5 / +279.0 / +360.9 ps
   * - hold WNS, ``func``
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - setup WNS, ``shift`` (recovery of ``rst_n`` included)
     - +922.6 / +989.8 / +1,022.8 ps
     - +921.9 / +990.0 / +1,023.5 ps
   * - hold WNS, ``shift``
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - clock insertion, 10,668 sinks
     - 201.9-251.0 / 153.0-189.7 / 126.7-159.9 ps
     - the same
   * - clock skew
     - 49.2 / 36.7 / 33.3 ps
     - 49.1 / 36.7 / 33.3 ps
   * - hand-off model less flat block, without / with port driver
     - +0.99 / +2.54, -0.43 / +1.93, +0.38 / +2.14 ps
     - +0.99 / +2.53, -0.43 / +1.93, +0.38 / +2.14 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - static drop, VDD / VSS / VDDS
     - 1.74 / 1.69 / 0.45%
     - 1.74 / 1.69 / 0.45%
   * - drop at the sensor's VDDS / VSS pins
     - 0.45 / 1.56%
     - 0.45 / 1.56%
   * - placed cells
     - 71,190, 1,144 of them spares
     - 70,046
   * - spare clusters, largest distance from a row site
     - 88, 14.96 um
     -
   * - scan chains 0 to 7
     - seven of 1,328, chain 6 of 1,327, 88 tied spare flops left out
     - seven of 1,328, chain 6 of 1,327
   * - power at TT, workload
     - 165.8 mW
     - 165.8 mW

Frozen figures of the spare layout against release 1.1's, from sign-off's
``frozen`` check: 1,144 cells added, none removed, resized or moved, 88 nets
rerouted, the tie nets. The goals bound cells added at exactly the 1,144 of
``doc/spare_cells.csv`` and nets rerouted at exactly 88. ``runs/signoff-04.rst``
explains the sub-picosecond moves of setup, recovery and skew: the tie wires'
coupling to 2,909 base nets beside them.

Views
-----

``make handoff`` wrote the views into ``build/spares/handoff``. The LEF
equals release 1.1's byte for byte (md5 ``d9d9e6ed``). ``make
views-compare`` found every pin and arc of release 1.1's three models in
release 1.2's, and at the index points that both share, figures moved by at
most 1.0 ps at SS, 0.65 ps at TT and 0.46 ps at FF, all on ``iss_mask[23]``'s
clock to output.

.. list-table::
   :header-rows: 1

   * - view
     - md5
   * - ``wsched.gds``
     - ``e273001a``
   * - ``wsched.lef``
     - ``d9d9e6ed``
   * - ``wsched.v``, ``wsched_pg.v``
     - ``22468375``, ``828d0e46``
   * - ``wsched_slow.lib``, ``wsched_typical.lib``, ``wsched_fast.lib``
     - ``a2fffe65``, ``fea44160``, ``d0021334``
   * - ``wsched_func.sdc``, ``wsched_shift.sdc``
     - ``bd40f806``, ``1bc92467``, the same as release 1.1's
   * - ``wsched_slow.spef`` (the three are identical)
     - ``ff201be0``

DRC windows
-----------

The run's own draw reached 25 of the 113 windows that the spare stage
changed. With the 44 further draws of ``runs/drc-draws.rst`` on the same
layout, 111 of the 113 are drawn, each with 0 markers. Windows (0,1) and
(20,13) stay undrawn, and are listed there with the reason.

Not run here: the further DRC draws, which ran in the working build, the
sign-off of releases 1.0 and 1.1 (``make signoff-base``, ``make
signoff-eco1``), and LVS of ``wsched_pg.v`` against the GDS outside
sign-off's own ``lvs`` check.
