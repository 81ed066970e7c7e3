release-1.1: make signoff from a clean checkout of the release commit
====================================================================

Release 1.1 is commit ``fdb1482``: release 1.0's layout with change request 1,
the ``EVENTS`` register, made as an ECO (``eco/README.rst``,
``runs/eco-01.rst``). ``make signoff`` ran in a fresh clone of it, beside the
locked limits so that sign-off's ``lock`` check compared them, with an empty
build folder and ``SIGNOFF_FLAGS=--release``, 8 threads pinned to cores 0 to
7 (the mutant check on cores 8 to 11). It started at 20:36:40 and ended at
21:26:49 UTC on 2026-12-23, 50 min 9 s, and exited 0. It rebuilt release
1.0's layout from the unchanged sources, compared its GDS with release 1.0's,
applied the patch, resynthesized the patched RTL, ran the ECO stage, every
own check with its bad case, the whole sign-off run of ``wsched_eco1`` with
the release bars, the drop at the sensor's pins, the drop record, ``make
handoff`` and ``make handoff-check`` with its bad case, the clock table and
the window count.

::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   base-gds-check fails on a GDS with one byte changed, as it must
   taps: 16 of 16 taps carry their signal on 1024 random register values
   mutants: 9 killed, 0 survived, 0 not built of 9
   eco-mutants fails on tests/cases/eco_mutant_equivalent.txt, as it must
   eco: stage took 22 s
   eco-windows: 26 cells added, 0 removed, 0 resized, 0 moved, 51 nets rerouted
   scan: 88942 values checked, 0 errors
   SCAN PASS
   clock: slow insertion 201.9 to 251.0 ps over 10668 sinks, skew 49.1 ps
   clock: typical insertion 153.0 to 189.7 ps over 10668 sinks, skew 36.7 ps
   clock: fast insertion 126.7 to 159.9 ps over 10668 sinks, skew 33.3 ps
   check: every target met
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  slack        42 of 42 items passed, 382 s
   PASS  rtl          6 of 6 items passed, 844 s
   PASS  drc          3 of 3 items passed, 1166 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.9 mV, 1.56% of 0.700 V (at most 2.0%)
   handoff: LEF, Liberty and port timing agree with the routed block
   gds: the GDS has the LEF's outline and pins
   handoff-check fails on tests/cases/handoff_bad_views.py, as it must

``--release`` applies the release bars, under which nothing may be open;
``signoff/pending`` is empty and the run passed. ``record`` held the 22 main
figures to the row of ``wsched_eco1`` in ``runs/signoff.csv`` within 2%, and
they are equal. The ECO's final DEF (md5 ``c5991a08``) and GDS (md5
``b091f7da``) are byte for byte those of ``runs/signoff-03.rst``.

A first run of the same kind, on commit ``9bccd11``, ended with SIGNOFF FAIL:
``size``, ``equiv`` and ``gatesim`` could not run, because ``make signoff``
never built the resynthesized patched netlist that ``files.synth`` names, and
``record`` then missed its cell count. The working build had made it by hand.
``make signoff-run`` now depends on it (``fdb1482``). Every other check of
that run passed.

Run time
--------

Release 1.0's flow took 2 min 15 s in this run, from the start of synthesis
(20:36:43) to the merged GDS (20:38:58): 11 s of synthesis and 1 min 52 s from
the floorplan to the routed database. The ECO stage took 22 s, a sixth of
that, and its GDS merge 12 s.

Figures
-------

Release 1.0's figures are from ``runs/release-1.0.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, SS / TT / FF
     - release 1.0, SS / TT / FF
   * - setup WNS, ``func``
     - +38.5 / +279.0 / +360.9 ps
     - +38.5 / +279.0 / +360.9 ps
   * - hold WNS, ``func``
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - setup WNS, ``shift`` (recovery of ``rst_n`` included)
     - +921.9 / +990.0 / +1,023.5 ps
     - +921.9 / +990.0 / +1,023.5 ps
   * - hold WNS, ``shift``
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - clock insertion, every sink
     - 201.9-251.0 / 153.0-189.7 / 126.7-159.9 ps, 10,668 sinks
     - the same, 10,665 sinks
   * - clock skew
     - 49.1 / 36.7 / 33.3 ps
     - 49.1 / 36.7 / 33.3 ps
   * - mean arrival at the port registers, ``clk`` / ``ring_clk``
     - 205 / 94, 156 / 68, 130 / 54 ps
     - the same
   * - hand-off model less flat block, without / with port driver
     - +0.99 / +2.53, -0.43 / +1.93, +0.38 / +2.14 ps
     - +0.98 / +2.53, -0.43 / +1.93, +0.38 / +2.14 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - static drop, VDD / VSS / VDDS
     - 1.74 / 1.69 / 0.45%
     - 1.74 / 1.69 / 0.45%
   * - drop at the sensor's VDDS / VSS pins
     - 0.45 / 1.56%
     - 0.45 / 1.56%
   * - placed cells
     - 70,046
     - 70,020
   * - scan chains 0 to 7
     - seven of 1,328, chain 6 of 1,327
     - four of 1,327, four of 1,328
   * - testbench runs, coverage of lines / branches, mutants
     - 12, 100 / 99.7%, 30 of 30 and 20 of 20
     - 11, 100 / 99.7%, 30 of 30 and 20 of 20
   * - power at TT, workload
     - 165.8 mW
     - 165.9 mW

Frozen figures of the ECO against release 1.0's layout, from sign-off's
``frozen`` check: 26 cells added (three flops, 20 gates and three hold
buffers), none removed, resized or moved, 51 nets rerouted. The goals bound
them to no cell moved or removed, 36 cells added and 60 nets rerouted.

Views
-----

``make handoff`` wrote the views into ``build/eco/handoff``. The LEF equals
release 1.0's byte for byte (md5 ``d9d9e6ed``). The GDS, both netlists, the
three models, the SPEF and both SDC files are written again from the ECO's
layout. ``make handoff-check`` passed at every corner, and the largest
difference of a model from the flat block rose by 0.01 ps at SS.

.. list-table::
   :header-rows: 1

   * - view
     - md5
   * - ``wsched.gds``
     - ``b091f7da``
   * - ``wsched.lef``
     - ``d9d9e6ed``
   * - ``wsched.v``, ``wsched_pg.v``
     - ``40cd2be1``, ``a267b0f2``
   * - ``wsched_slow.lib``, ``wsched_typical.lib``, ``wsched_fast.lib``
     - ``39ce34f9``, ``059ef74a``, ``fe821469``
   * - ``wsched_func.sdc``, ``wsched_shift.sdc``
     - ``bd40f806``, ``1bc92467``
   * - ``wsched_slow.spef`` (the three are identical)
     - ``09928b5e``

DRC windows
-----------

The sign-off run's own draw reached 5 of the ECO's 15 windows. With the
draws of ``runs/drc-draws.rst`` on the same layout, 14 of the 15 are drawn,
each with 0 markers. Window (8,4), over the sensor, stays undrawn, and is
listed there with its reason.

Not run here: further DRC draws, which ran in the working build, and LVS of
``wsched_pg.v`` against the GDS outside sign-off's own ``lvs`` check.
