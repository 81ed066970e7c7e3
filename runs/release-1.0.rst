release-1.0: make signoff from a clean checkout of the release commit
====================================================================

Release 1.0 is commit ``d166991``. ``make signoff`` ran in a
fresh clone of it, beside the locked limits so that sign-off's ``lock`` check
compared them, with an empty build folder and ``SIGNOFF_FLAGS=--release``:
8 threads pinned to cores 8 to 14, while four DRC draws shared cores 0 to 7.
It started at 13:40:30 and ended at 14:10:05 UTC on 2026-12-23, 29 min 34 s,
and exited 0. It ran synthesis, the flow to GDS, every own check with its bad
case, the whole sign-off run with the release bars, the drop at the sensor's
pins, the drop record, ``make handoff`` and ``make handoff-check`` with its
bad case, and the clock table.

::

   flow-commands fails on tests/cases/flow_commands_bad.tcl tests/cases/flow_commands_bad.mk tests/cases/flow_commands_bad.py, as it must
   xcheck: good case (RTL): 79 passed, 0 failed
   scan: 88921 values checked, 0 errors
   SCAN PASS
   clock: slow insertion 201.9 to 251.0 ps over 10665 sinks, skew 49.1 ps
   clock: typical insertion 153.0 to 189.7 ps over 10665 sinks, skew 36.7 ps
   clock: fast insertion 126.7 to 159.9 ps over 10665 sinks, skew 33.3 ps
   check: every target met
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 532 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  ir           3 of 3 items passed, 936 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.9 mV, 1.56% of 0.700 V (at most 2.0%)
   handoff: LEF, Liberty and port timing agree with the routed block
   gds: the GDS has the LEF's outline and pins
   handoff-check fails on tests/cases/handoff_bad_views.py, as it must

``--release`` applies the release bars, under which nothing may be open;
``signoff/pending`` is empty and the run passed. ``record`` held the 22 main
figures to ``runs/signoff.csv`` within 2%, and they are equal. The final DEF
(md5 ``9f7a48af``) and GDS (md5 ``355951f1``) are byte for byte those of the
closure run, ``runs/signoff-02.rst``, so every figure of that run repeats
here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +38.5 ps
     - +279.0 ps
     - +360.9 ps
   * - hold WNS, ``func``
     - +22.1 ps
     - +19.5 ps
     - +9.8 ps
   * - setup WNS, ``shift`` (recovery of ``rst_n`` included)
     - +921.9 ps
     - +990.0 ps
     - +1,023.5 ps
   * - hold WNS, ``shift``
     - +22.1 ps
     - +19.5 ps
     - +9.8 ps
   * - clock insertion, every sink
     - 201.9 to 251.0 ps
     - 153.0 to 189.7 ps
     - 126.7 to 159.9 ps
   * - clock skew
     - 49.1 ps
     - 36.7 ps
     - 33.3 ps
   * - mean arrival at the port registers, ``clk`` / ``ring_clk``
     - 205 / 94 ps
     - 156 / 68 ps
     - 130 / 54 ps

Static drop (estimate): VDD 1.74%, VSS 1.69%, VDDS 0.45%; at the sensor's
pins VDDS 0.45% (3.2 mV) and VSS 1.56% (10.9 mV). Power at TT on the workload
165.9 mW (estimate), 148.5 mW of it in the macros. Cells 59,016 after
synthesis and 70,020 placed; die 208.98 x 139.32 um, 29,115 um2; 0 router
violations, 0 DRC markers in the drawn windows, LVS clean; 21 timing
exceptions, each with its reason.

Clock insertion at each SRAM and the sensor
-------------------------------------------

The table that ``make clock-table`` printed in this run (late arrival of the
rising edge of ``clk`` at the macro's clock pins; the SRAM figures rest on
typical-only views and are estimates):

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

Drop record
-----------

``make drop-summary`` in this run:

::

   drop:   kind                 count  Liberty  assumed     each      all
   drop:   fakeregfile_64x64       20    4.708    2.000    6.708   134.16
   drop:   fakeram_256x64           2    2.416    4.000    6.416    12.83
   drop:   droop_temp_sensor        1    0.000    1.500    1.500     1.50
   drop:   all macros 148.49 mW, of it 49.50 mW the specification's assumption
   drop: VDD  worst 12.16 mV (1.74%) at u_lanes.g_pc_bank[8].u_pc_ram.u_macro (201.55, 26.88), 28.9 um from the nearest VDD feed point
   drop: VSS  worst 11.84 mV (1.69%) at u_lanes.g_pc_bank[3].u_pc_ram.u_macro (7.42, 111.12), 24.7 um from the nearest VSS feed point
   drop: VDDS worst 3.17 mV (0.45%) at u_throttle.u_sensor (83.60, 43.28), 12.5 um from the nearest VDDS feed point

What the drop means and what would be done first if it grew is in
``runs/signoff-02.rst``, Drop record.

Hand-off views and their check
------------------------------

``make handoff`` wrote the views into ``build/flow/handoff`` (md5, first 8
digits):

.. list-table::
   :header-rows: 1

   * - view
     - md5
   * - ``wsched.gds``
     - ``355951f1``
   * - ``wsched.lef``
     - ``d9d9e6ed``
   * - ``wsched.v``
     - ``e36ad885``
   * - ``wsched_pg.v``
     - ``3e5078cc``
   * - ``wsched_func.sdc``
     - ``199ec7e9``
   * - ``wsched_shift.sdc``
     - ``78e20136``
   * - ``wsched_slow.lib``
     - ``5558e082``
   * - ``wsched_typical.lib``
     - ``ec6facc0``
   * - ``wsched_fast.lib``
     - ``7036e0df``
   * - ``wsched_slow.spef``, ``wsched_typical.spef``, ``wsched_fast.spef``
     - ``b79cc42f`` (identical: the kit has one set of extraction rules)

``make handoff-check`` read them back, each part in a session of its own:

.. list-table::
   :header-rows: 1

   * - view
     - checked
     - result
   * - ``wsched.lef`` with the kit's technology LEF
     - size against the die; one pin for each of the 615 ports on its edge
       and layer, 5 um clear of the corners; obstructions M1 to M7
     - pass: 208.980 x 139.320 um, 615 pins, M1 to M7 obstructed
   * - ``wsched.gds``
     - top cell, bounding box against the LEF, pin shapes and labels on the
       LEF's pins on M4, M5 and M9
     - pass
   * - ``wsched_slow.lib`` in the harness
     - 615 pins against the LEF; 1,220 setup, hold and clock-to-output times
       against the flat routed block with the SS extraction
     - pass: largest difference +0.98 ps (``fetch_valid``), +2.53 ps with a
       port driver (``br_taken[13]`` setup); limit 5 ps
   * - ``wsched_typical.lib`` in the harness
     - the same at TT
     - pass: -0.43 ps (``iss_pc[18]``), +1.93 ps with a port driver
   * - ``wsched_fast.lib`` in the harness
     - the same at FF
     - pass: +0.38 ps (``scan_out[4]``), +2.14 ps with a port driver
   * - ``wsched_func.sdc``, ``wsched_shift.sdc``
     - read against ``wsched.v``
     - pass: 3,944 and 3,962 object queries, each matching, no warning

Four of the 615 ports are untimed in both the model and the flat block: the
two clocks and ``scan_en`` and ``test_mode``, which the constraints hold
constant. The bad case (a moved pin, a dropped and a shifted arc, an unknown
cell in the SDC) failed as it must.

DRC windows
-----------

This run's own draw passed with 0 markers on 59 windows. The further draws on
the same layout checked 251 of the 294 windows, with 43 left
(``runs/drc-draws.rst``).

Not run
-------

- LVS of ``wsched_pg.v`` against the GDS, the integrator's own check.
- Equivalence with ``scan_en`` at 1; the scan paths rest on the shift
  simulation.
- ``antenna`` (the kit has no antenna rules), ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` (nothing of the kind configured) were not
  applicable.
