signoff-02: closure, make signoff from a clean checkout
======================================================

``make signoff`` ran in a fresh clone of commit ``4d0b92b`` with an empty
build folder, 8 threads pinned to cores 8 to 14, while DRC draws ran on
cores 0 to 7. The first call, with ``SIGNOFF_FLAGS="--release --record"``,
built synthesis, the flow to GDS and the own checks in 2 min 45 s, and then
sign-off refused the two flags together (``CI and releases compare figures
with the record; write it in a run of your own``). The second call, with
``--record``, found those results built and ran the rest: the whole sign-off
run, the drop at the sensor's pins and the hand-off views with their check,
in 33 min 19 s. Both calls exited as said; the second exited 0.

The layout is the one of ``route-02`` and ``signoff-01``: the final DEF has
md5 ``9f7a48af``, the same as before the layout tool's commands moved into
``tools/layout_commands.tcl``, and every figure below equals the one before.

::

   check: every target met
   scan: 88921 values checked, 0 errors
   SCAN PASS
   clock: slow insertion 201.9 to 251.0 ps over 10665 sinks, skew 49.1 ps
   clock: typical insertion 153.0 to 189.7 ps over 10665 sinks, skew 36.7 ps
   clock: fast insertion 126.7 to 159.9 ps over 10665 sinks, skew 33.3 ps
   PASS  slack        42 of 42 items passed, 458 s
   PASS  drc          3 of 3 items passed, 978 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 97402 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           3 of 3 items passed, 1097 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wsched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.9 mV, 1.56% of 0.700 V (at most 2.0%)
   handoff: LEF, Liberty and port timing agree with the routed block
   gds: the GDS has the LEF's outline and pins
   handoff-check fails on tests/cases/handoff_bad_views.py, as it must

``--record`` wrote ``runs/signoff.csv`` again with the same content, so the
file is unchanged. The clone stood outside the project's parent folder, so
the ``lock`` check found no locked limits to compare and was not applicable;
``signoff lock`` in the checkout, which CI runs, passes. ``goals`` held the
die to the locked outline: ``die_area_um2`` 29,115 um2, within 29,114 to
29,116.

What changed since signoff-01
-----------------------------

- The locked limits were copied in, with the goal on ``die_area_um2``.
- The layout tool's own commands (``repair_clock_tree``, ``set_net_routing``
  and options of ``clock_tree_synthesis``, ``detailed_route`` and
  ``initialize_floorplan`` that OpenROAD lacks) moved behind procedures in
  ``tools/``; ``make flow-commands`` checks every file of ``flow/`` and
  ``constraints/`` against OpenROAD's commands, and fails on its bad cases.
- The GDS is written without time stamps, so the same layout gives the same
  file (md5 ``355951f1`` in both builds of this session).
- ``make handoff`` writes every view for each corner and mode, and
  ``make handoff-check`` reads them back; both run in ``make signoff``.
- ``doc/plan.rst`` lists the 21 timing exceptions, and ``doc/interface.rst``
  states what ``scan_out`` carries outside scan shift.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-01 (``e6cec73``)
     - signoff-02 (``4d0b92b``)
   * - setup WNS, ``func``, SS / TT / FF
     - +38.5 / +279.0 / +360.9 ps
     - +38.5 / +279.0 / +360.9 ps
   * - hold WNS, ``func``, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - setup WNS, ``shift``, SS / TT / FF (recovery of ``rst_n`` included)
     - +921.9 / +990.0 / +1,023.5 ps
     - +921.9 / +990.0 / +1,023.5 ps
   * - hold WNS, ``shift``, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - clock insertion, SS / TT / FF
     - 251.0 / 189.7 / 159.9 ps at most
     - 251.0 / 189.7 / 159.9 ps at most
   * - clock skew, SS / TT / FF
     - 49.1 / 36.7 / 33.3 ps
     - 49.1 / 36.7 / 33.3 ps
   * - clock slew at TT
     - 44.8 ps (in ``route-02``)
     - 44.8 ps
   * - port skew of ``clk``, SS / TT / FF
     - 19.5 ps at SS (in ``route-02``), others not recorded
     - 19.5 / 16.5 / 16.3 ps
   * - static drop, VDD / VSS / VDDS
     - 1.74 / 1.69 / 0.45%
     - 1.74 / 1.69 / 0.45%
   * - drop at the sensor's VDDS / VSS pins
     - 0.45 / 1.56%
     - 0.45 / 1.56%
   * - power at TT, workload, of it in the macros
     - 165.9 mW, 148.5 mW
     - 165.9 mW, 148.5 mW
   * - cells after synthesis, placed
     - 59,016, 70,020
     - 59,016, 70,020
   * - die
     - 208.98 x 139.32 um
     - 208.98 x 139.32 um, 29,115 um2
   * - router violations, DRC markers in the drawn windows, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - timing exceptions
     - 21
     - 21, each with its reason

Clock insertion at each SRAM and the sensor
-------------------------------------------

Printed by ``flow/clock_table.py`` from the reports of ``make clocks`` of this
run (late arrival of the rising edge of ``clk`` at the macro's clock pins,
with the SRAMs' typical-only views, so the SRAM figures are estimates).

.. list-table::
   :header-rows: 1

   * - macro (latest of its clock pins)
     - SS
     - TT
     - FF
   * - ``u_barrier.g_bar_bank[0].u_bar_ram.u_macro``
     - 211.2 ps
     - 162.8 ps
     - 137.9 ps
   * - ``u_barrier.g_bar_bank[1].u_bar_ram.u_macro``
     - 216.4 ps
     - 161.8 ps
     - 132.5 ps
   * - ``u_branch.u_ctxb_ram.u_macro``
     - 218.9 ps
     - 168.7 ps
     - 141.3 ps
   * - ``u_intake.u_ctxa_ram.u_macro``
     - 204.8 ps
     - 156.9 ps
     - 131.7 ps
   * - ``u_intake.u_ib_ram_hi.u_macro``
     - 209.7 ps
     - 162.0 ps
     - 137.3 ps
   * - ``u_intake.u_ib_ram_lo.u_macro``
     - 209.6 ps
     - 161.8 ps
     - 136.9 ps
   * - ``u_lanes.g_pc_bank[0].u_pc_ram.u_macro``
     - 221.5 ps
     - 173.1 ps
     - 148.1 ps
   * - ``u_lanes.g_pc_bank[1].u_pc_ram.u_macro``
     - 212.6 ps
     - 165.5 ps
     - 140.9 ps
   * - ``u_lanes.g_pc_bank[2].u_pc_ram.u_macro``
     - 216.0 ps
     - 165.5 ps
     - 138.6 ps
   * - ``u_lanes.g_pc_bank[3].u_pc_ram.u_macro``
     - 213.2 ps
     - 165.5 ps
     - 140.6 ps
   * - ``u_lanes.g_pc_bank[4].u_pc_ram.u_macro``
     - 220.0 ps
     - 171.6 ps
     - 146.5 ps
   * - ``u_lanes.g_pc_bank[5].u_pc_ram.u_macro``
     - 211.3 ps
     - 164.2 ps
     - 139.5 ps
   * - ``u_lanes.g_pc_bank[6].u_pc_ram.u_macro``
     - 214.6 ps
     - 164.0 ps
     - 136.9 ps
   * - ``u_lanes.g_pc_bank[7].u_pc_ram.u_macro``
     - 210.8 ps
     - 163.0 ps
     - 137.9 ps
   * - ``u_lanes.g_pc_bank[8].u_pc_ram.u_macro``
     - 229.4 ps
     - 178.4 ps
     - 152.0 ps
   * - ``u_lanes.g_pc_bank[9].u_pc_ram.u_macro``
     - 226.4 ps
     - 175.0 ps
     - 148.6 ps
   * - ``u_lanes.g_pc_bank[10].u_pc_ram.u_macro``
     - 230.2 ps
     - 179.2 ps
     - 152.9 ps
   * - ``u_lanes.g_pc_bank[11].u_pc_ram.u_macro``
     - 219.3 ps
     - 172.0 ps
     - 146.8 ps
   * - ``u_lanes.g_pc_bank[12].u_pc_ram.u_macro``
     - 225.8 ps
     - 174.5 ps
     - 148.1 ps
   * - ``u_lanes.g_pc_bank[13].u_pc_ram.u_macro``
     - 221.3 ps
     - 169.7 ps
     - 143.0 ps
   * - ``u_lanes.g_pc_bank[14].u_pc_ram.u_macro``
     - 225.9 ps
     - 174.6 ps
     - 148.2 ps
   * - ``u_lanes.g_pc_bank[15].u_pc_ram.u_macro``
     - 217.1 ps
     - 169.7 ps
     - 144.5 ps
   * - ``u_throttle.u_sensor``
     - 206.0 ps
     - 154.6 ps
     - 127.2 ps
   * - every sink: earliest to latest, skew
     - 201.9 to 251.0 ps, 49.1 ps
     - 153.0 to 189.7 ps, 36.7 ps
     - 126.7 to 159.9 ps, 33.3 ps

Sign-off's ``clocks`` check gives the mean arrival at the port registers:
``clk`` 205, 156 and 130 ps at SS, TT and FF, and ``ring_clk`` 94, 68 and
54 ps, with a port skew of 2.1 ps or less on ``ring_clk``.

Drop record
-----------

``flow/drop_summary.py`` (``make drop-summary``, added after this run's
commit) on this run's output. The drop run adds ``power.macro_mw`` of the
limits, the specification's assumption, to each macro's own Liberty power with
the workload's activity, so the macros carried 148.5 mW at TT, three times the
assumption's 49.5 mW.

::

   drop:   kind                 count  Liberty  assumed     each      all
   drop:   fakeregfile_64x64       20    4.708    2.000    6.708   134.16
   drop:   fakeram_256x64           2    2.416    4.000    6.416    12.83
   drop:   droop_temp_sensor        1    0.000    1.500    1.500     1.50
   drop:   all macros 148.49 mW, of it 49.50 mW the specification's assumption
   drop: VDD  worst 12.16 mV (1.74%) at u_lanes.g_pc_bank[8].u_pc_ram.u_macro (201.55, 26.88), 28.9 um from the nearest VDD feed point
   drop: VSS  worst 11.84 mV (1.69%) at u_lanes.g_pc_bank[3].u_pc_ram.u_macro (7.42, 111.12), 24.7 um from the nearest VSS feed point
   drop: VDDS worst 3.17 mV (0.45%) at u_throttle.u_sensor (83.60, 43.28), 12.5 um from the nearest VDDS feed point

The worst VDD point is the power pin of PC bank 8, the south macro of the
east PC column, under the south-east bump site, which the checkerboard gives
to VSS. The nearest VDD feed points are 28.9 um away. The drop grows with the
distance to the nearest feed: over the cells within 5 um of a VDD feed point
it is 7.0 mV at most, and it reaches 12 mV only between 20 and 30 um from one
(a reading of ``ir/VDD.voltage.csv`` of the power and drop run of the same
layout). So the drop is lateral, along the M9 and M8 straps from the feed to
the PC columns, where each macro draws 6.7 mW. The VSS worst point mirrors it
at PC bank 3, under the north-west VDD site.

If a derivative pushed VDD over 2%, the first step would be to ask chip
integration for VDD feed points at the ends of the two outer PC columns,
because the M8 and M9 straps are already as wide as the layers allow (2.0 um
of every 3.0 um), so the block's grid has no room to widen where the drop
arises. The next would be wider M7 straps over the PC columns.

Hand-off views
--------------

``make handoff`` wrote every view from sign-off's extraction of each corner.
The three SPEF files are identical, because the kit has one set of extraction
rules, so the slow model carries the same RC as the fast one. ``make
handoff-check`` then read them back:

::

   ok    wsched_func.sdc: 3944 object queries, each matches the netlist, no warning
   ok    wsched_shift.sdc: 3962 object queries, each matches the netlist, no warning
   ok    SIZE 208.980 x 139.320 um is the die, 208.980 x 139.320 um
   ok    615 pins of one shape each on their edge and layer, 5.0 um clear of the corners
   ok    wsched_slow.lib: 615 pins, the LEF's with their directions
   ok    slow    without port driver 1220 times, largest difference +0.98 ps at fetch_valid late
   ok    slow    with port driver    1220 times, largest difference +2.53 ps at br_taken[13] setup
   ok    typical without port driver 1220 times, largest difference -0.43 ps at iss_pc[18] early
   ok    typical with port driver    1220 times, largest difference +1.93 ps at br_taken[13] setup
   ok    fast    without port driver 1220 times, largest difference +0.38 ps at scan_out[4] late
   ok    fast    with port driver    1220 times, largest difference +2.14 ps at br_taken[13] setup
   ok    bounding box (0,0;208.98,139.32) is the LEF's SIZE 208.98 x 139.32
   ok    M5: 495 GDS labels each on its LEF pin

The model is held to the flat routed block within 5 ps at every port. The
models leave 4 of the 615 ports untimed, as the flat block does: the clocks
and the two test controls, which the constraints hold constant.

DRC
---

This run's own draw passed with 0 markers on 59 windows. The further draws
and the windows that they cover are in ``runs/drc-draws.rst``.

Not run or not applicable
-------------------------

- ``--release``: sign-off refuses it together with ``--record``; the release
  run applies it.
- ``lock``: not applicable in a clone outside the project's parent folder;
  ``signoff lock`` passes in the checkout.
- ``antenna``: the kit has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels``, ``faults``: nothing of the kind is configured.
- LVS of ``wsched_pg.v``, the netlist with supply pins for the integrator's
  LVS, was not run; sign-off's ``lvs`` compares the layout with the database.
- Equivalence is proved with ``scan_en`` and ``test_mode`` at 0; the scan
  paths rest on the shift simulation (``make scan-sim``).
