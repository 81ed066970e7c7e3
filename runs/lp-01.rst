lp-01: the lower-power 850 MHz level, from synthesis to its whole sign-off run
==========================================================================

The level ``wsched_lp`` is a new layout of release 1.3's function at 850 MHz
(1,176 ps at SS), made from release 1.3's patched sources and
``eco/lp.patch`` in ``build/lp``, and signed off with
``signoff/wsched_lp.toml``, which includes the locked
``signoff/wsched_lp.limits.toml`` first. Its power at TT on the workload is
78.04 mW, against 165.85 mW for release 1.3 and the goal of at most 110 mW.
``runs/lp-power-01.rst`` gives where release 1.3's power went and the plan,
and ``runs/lp-verify-01.rst`` the port-trace comparison, the lane-PC check,
the directed runs, coverage and mutants of the patch.

Every figure here comes from one build on 2026-12-25: ``make lp-gds
lp-checks lp-bumps-current lp-xcheck lp-xcheck-case`` on cores 0 to 7 with
8 threads, in a checkout of commit ``0fc2c8f``, whose RTL, patch, hooks and
stage scripts are those of ``6642e7d`` and ``a480c27``; then the whole
sign-off run (``make signoff-run`` with the level's settings and
``SIGNOFF_FLAGS=--record``), ``make lp-after-signoff``, ``make lp-pin-check
lp-views-compare`` with their bad cases, the power breakdown (``make -f
tools/lp_activity.mk lp-power-parts`` pointed at the level's run) and the
gate-enable paths with sign-off's extraction (``make lp-paths-final
LP_PATHS_SPEF=build/signoff/wsched_lp/parasitics/SS.spef``). The layout's
GDS md5 is ``11340e27507330bf15d3906ad3278875``. The release run repeats
them from a clean checkout (``runs/release-1.5.rst``).

Sign-off
--------

The whole run took 1,581 s (26 min 21 s) on cores 0 to 7::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         9 of 9 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 371 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  rtl          6 of 6 items passed, 512 s
   PASS  bench        16 of 16 items passed, 567 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  routing      5 of 5 items passed, 900 s
   PASS  macros       15 of 15 items passed, 1003 s
   PASS  power        4 of 4 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1061 s
   PASS  gatesim      24 of 24 items passed, 1073 s
   PASS  ir           3 of 3 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1200 s
   PASS  clocks       16 of 16 items passed, 1581 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wsched_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lines cut: placement, size, structure, parasitics, corners, crossings,
constrained, exceptions and sdc passed as well). The goals::

   bench_lane_gops | pass | 27.211 (at least 27.2)
   bench_max_select_to_issue_cycles | pass | 6 (at most 8)
   bench_max_alarm_to_stop_cycles | pass | 2 (at most 4)
   die_area_um2/min | pass | 29115 (at least 29114)
   die_area_um2/max | pass | 29115 (at most 29116)
   power_mw | pass | 78.035 (at most 110)

The bench's figures equal release 1.3's: 27.211 G lane-ops/s, 6 cycles from
select to issue, 2 from alarm to stop, and 24.177 G lane-ops/s in the branch
test (``runs/signoff.csv``). Sign-off's mutants caught 29 of 30 and 20 of 20
in control; the survivor is listed under Open below.

Power by part
-------------

``flow/power_parts.tcl`` repeated sign-off's power analysis on the level's
run, and its total equals sign-off's (``power: total 78.035, sign-off 78.035,
difference -0.0000``, 358,209 instances compared, none different). Release
1.3's column is from ``runs/lp-power-01.rst``; the plan is the architecture's
estimate.

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - part
     - release 1.3
     - plan
     - level
   * - clock tree (buffers, inverters, macro clock buffers, clock gates)
     - 4.957
     -
     - 4.162 (3.992, 0.079, 0.091)
   * - register clock pins
     - 10.450
     -
     - 8.198 (1.277 behind a gate)
   * - other logic
     - 1.923
     -
     - 1.827
   * - logic leakage
     - 0.030
     -
     - 0.039
   * - **logic cells**
     - 17.360
     - about 15
     - **14.226**
   * - views, dynamic: PC banks (16)
     - 73.252
     -
     - 0.000
   * - views, dynamic: instruction buffer (2)
     - 9.175
     -
     - 9.175
   * - views, dynamic: context A
     - 4.578
     -
     - 2.298
   * - views, dynamic: context B
     - 4.575
     -
     - 0.000
   * - views, dynamic: barrier macros (2)
     - 4.575
     -
     - 0.000
   * - **views, dynamic**
     - 96.155
     - about 12
     - **11.473**
   * - views, leakage
     - 2.836
     - 2.836
     - 2.836
   * - macro power of the limits
     - 49.500
     - 49.500
     - 49.500
   * - **total**
     - 165.851
     - about 80, goal at most 110
     - **78.035**

By unit, other logic from the same run, and register clock pins summed from
its ``clock_pins.tsv`` by ``flow/clock_pin_units.py``:

.. list-table:: Logic by unit, mW
   :header-rows: 1

   * - unit
     - other logic, 1.3
     - other logic, level
     - register clock pins, 1.3
     - register clock pins, level
     - registers, level (behind a gate)
   * - ``u_lanes``
     - 0.456
     - 0.377
     - 1.249
     - 1.350
     - 2,625 (2,528)
   * - ``u_select``
     - 0.089
     - 0.093
     - 0.629
     - 0.629
     - 616 (0)
   * - ``u_issue``
     - 0.140
     - 0.143
     - 1.473
     - 0.507
     - 1,528 (1,024)
   * - ``u_intake``
     - 0.492
     - 0.490
     - 2.823
     - 1.435
     - 2,849 (1,440)
   * - ``u_scoreboard``
     - 0.522
     - 0.498
     - 1.572
     - 1.574
     - 1,568 (0)
   * - ``u_barrier``
     - 0.003
     - 0.008
     - 2.220
     - 2.219
     - 2,166 (0)
   * - ``u_branch``
     - 0.093
     - 0.093
     - 0.033
     - 0.033
     - 32 (0)
   * - ``u_regs``, ``u_ring``, ``u_throttle``
     - 0.024
     - 0.029
     - 0.207
     - 0.208
     - 428 (0)
   * - top
     - 0.103
     - 0.096
     - 0.245
     - 0.244
     - 241 (0)

Of the level's 12,053 registers, 4,992 (41.4%) stand behind a clock gate,
against 1,400 of 10,924 (12.8%) in release 1.3. The lanes unit gained 1,129
registers, the 1,056 uniform bits and warp PC flops among them, all behind
their warps' gates, for 0.10 mW more clock-pin power; the gated banks halved
the intake's clock-pin power and cut the issue unit's by two thirds.

The branch test's power was not measured: sign-off's power check reads the
activity of the workload alone, and the same analysis was not run on another
test. From the counted edges (``runs/lp-power-01.rst``), the view clock pins
come to about 19 mW in the branch test with the patch, against 96 mW in
release 1.3 in any test; that is an estimate, not a power run.

Macro clock edges and banks
---------------------------

In the RTL workload run of the final patch the PC banks, context B and the
barrier macros take no clock edge at all, launch included; in the branch test
each PC bank takes 1,440 read and 956 write edges after launch, against
12,171 of each in release 1.3 (``runs/lp-power-01.rst``, ``make -f
tools/lp_activity.mk lp-activity-patched``). The enable duties in the
workload: PC banks 0 (0.8106 read and write in release 1.3), instruction
buffer 0.8106 read and 0.8136 write, context A 0.8136 read and 0.0034 write,
context B and barrier macros 0.

The per-warp register banks, gated or left by their worst SS slack in
release 1.3's layout (``make -f tools/lp_activity.mk lp-bank-slack``):

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - worst slack in 1.3
     - decision
   * - ``u_intake`` head operands, 64 slots of 15
     - 960
     - +183.9 ps
     - gated per slot (64 gates)
   * - ``u_intake`` checked head fields, 32 of 15
     - 480
     - +196.6 ps
     - gated per warp (32 gates)
   * - ``u_issue`` active lanes, 32 of 32
     - 1,024
     - +152.8 ps
     - gated per warp (32 gates)
   * - ``u_intake`` fetch PCs, 32 of 32
     - 1,024
     - +79.2 ps
     - left, under 100 ps
   * - ``u_scoreboard`` entries, 128 of 8
     - 1,024
     - +98.1 ps
     - left: the allocate keeps its mux
   * - ``u_barrier`` waiting lanes, 32 of 32
     - 1,024
     - +114.2 ps
     - left: the barrier owner keeps its mux
   * - ``u_barrier`` waiting barriers and setup flags
     - 
     - +126.7 and +214.8 ps
     - left: the barrier owner keeps its mux

With the 32 warp gates of the lanes' uniform bits and warp PCs and release
1.3's four stage-register gates, the level has 164 register clock gates and 37
macro clock gates.

Timing
------

Sign-off's worst slack by mode and corner (its figures ``setup_slack_*`` and
``hold_slack_*``), with release 1.3's from the release run of 1.5
(``runs/release-1.5.rst``), which repeats the level's. Setup is the worst of
the register, output and recovery checks: at TT and FF in the functional mode
an output (``fetch_valid``, ``iss_valid``), in shift the recovery of
``rst_n``. The register-to-register setup alone is +289.4 ps at TT and
+384.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3, SS / TT / FF
     - level, SS / TT / FF
   * - setup, func
     - +38.5 / +279.1 / +361.4 ps
     - +55.7 / +265.9 / +348.4 ps
   * - hold, func
     - +22.1 / +19.5 / +9.8 ps
     - +25.8 / +16.8 / +7.8 ps
   * - setup, shift (recovery of ``rst_n``)
     - +922.3 / +989.8 / +1,023.1 ps
     - +833.7 / +931.4 / +979.2 ps
   * - hold, shift
     - +22.1 / +19.5 / +9.8 ps
     - +25.8 / +16.8 / +7.8 ps

The worst setup path at SS is still context B's read data into the stage-3
candidates (``u_branch.u_ctxb_ram.u_macro/rdata_out[43]`` to
``u_lanes.stage3_pc[184]``), at +55.7 ps against release 1.3's +38.5 ps;
context B's read clock takes the strong gate (``ICGx8DC_ASAP7_75t_SL``) for
this path. The worst hold at FF is a scan
input into a barrier register's scan pin (+7.8 ps, ``scan_in[7]`` to
``u_barrier.waiting_barriers[219]``), repaired at the capture end.

Worst paths into each unit (``make unit-paths`` with the level's settings,
sign-off's extraction; the script leaves out the common clock path credit, so
its figures run 2 to 4 ps below sign-off's). Release 1.3's column is from
``runs/fast-01.rst``.

.. list-table:: Worst setup at SS into each unit, ps
   :header-rows: 1

   * - unit
     - 1.3
     - level
     - level's worst path
   * - ``u_lanes``
     - +36.8
     - +52.6
     - context B read data to ``stage3_pc``
   * - ``u_intake``
     - +73.5
     - +62.6
     - ``slot_state`` to ``fetch_pc``
   * - ``u_issue``
     - +67.8
     - +68.6
     - head word to ``op_class``
   * - ``u_select``
     - +72.1
     - +74.1
     - ``active_lanes`` to ``credit_count``
   * - ``u_scoreboard``
     - +53.0
     - +79.5
     - ``dec_warp_q`` to ``dependence``
   * - output ports
     - +117.9
     - +85.9
     - core reset to ``fetch_valid``
   * - ``u_barrier``
     - +81.3
     - +97.0
     - head word to the sequencer state
   * - ``u_regs``
     - +76.2
     - +98.6
     - ``waiting`` to ``error_bits``
   * - ``u_throttle``
     - +203.5
     - +248.3
     - ``waiting`` to ``hold_count``
   * - ``u_branch``
     - +255.1
     - +409.0
     - ``pass_kind`` to context B's ``ren_in``

Hold at FF into each unit is +10.6 ps (``u_issue``, a scan path) at worst.

The clock-gate enable paths, a class of their own, timed by
``flow/lp/gate_paths.tcl`` one corner a session with sign-off's extraction,
5% OCV and the mode's uncertainty (35 ps setup, 8 ps hold):

.. list-table:: Clock-gate enables, worst slack
   :header-rows: 1

   * - class
     - gates
     - setup SS
     - setup TT
     - hold FF
     - worst setup path at SS
   * - macro gates
     - 37
     - +162.3 ps
     - +492.6 ps
     - +105.0 ps
     - ``u_issue.warp[3]`` to PC bank 7's read gate
   * - register gates
     - 164
     - +103.9 ps
     - +422.8 ps
     - +72.3 ps
     - ``br_warp_q[2]`` to warp 18's active-lanes gate
   * - context B read to the stage-3 candidates
     - 
     - +52.6 ps
     - +287.8 ps
     - 
     - ``rdata_out[44]`` to ``stage3_pc[192]``

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - level
   * - synthesis (sign-off's count, buffers and ties aside)
     - 59,562
     - 56,640 (56,580)
   * - registers
     - 10,924
     - 12,053
   * - placed cells, with spares (``make lp-check-final``)
     - 71,190
     - 69,266
   * - SLVT share
     - 1.6%
     - 1.9%
   * - cell area at sign-off
     - 9,783.1 um2
     - 10,020.7 um2
   * - utilization, starting / placed
     - 52.2% / 59.5%
     - 52.5% / 60.4%
   * - wire length
     - 689,102 um
     - 668,432 um
   * - timed endpoints
     - 49,605
     - 54,515

The flow's stages on 8 threads: synthesis 12 s, floorplan to grid 2 s,
placement 15 s (setup +69.0 ps, hold +21.3 ps at SS with ideal clocks), clock
tree 32 s (after repair +46.8 ps setup, +29.6 ps hold at SS, +15.0 ps hold at
FF), routing 34 s: global route with no overflow left (5 edges after the
second extra iteration, 0 after the third; 24.6% of the tracks used), +36.7 ps
after its repair, and 0 router violations after detailed routing, +48.4 ps
setup and +29.2 ps hold at SS, +11.2 ps hold at FF in the flow's
extraction. No ECO stage was needed.

``runs/placement-lp.png`` is the routed level drawn by ``make
build/lp/placement.png LAYOUT_DIR=build/lp`` (``flow/placement_picture.py``):
the macros where release 1.3 has them, the 88 spare clusters in magenta. The
warp PC flops lie at x 39.0 to 56.9 um and y 8.6 to 65.1 um, centre (47.8,
35.0), beside the register that reads them, S5's lowest PC (centre (52.9,
58.7)): the patch selects the warp PC at S4 into that register rather than at
S1, since S5 takes the warp PC of a uniform warp. Each of the 37 macro gates
stands on its own macro pin within 15 um of its macro (``clock_tree: 37 macro
clock gates each on its own macro pin, within 15 um of the macro``).

Clock
-----

``make lp-clocks`` (``flow/report_clock.tcl``) over every sink, the gated
macro pins among them; release 1.3's from ``runs/fast-01.rst``:

.. list-table::
   :header-rows: 1

   * - corner
     - 1.3, 10,671 sinks
     - 1.3 skew
     - level, 11,800 sinks
     - level skew
   * - SS
     - 201.9 to 251.0 ps
     - 49.2 ps
     - 212.3 to 267.5 ps
     - 55.1 ps
   * - TT
     - 153.0 to 189.7 ps
     - 36.7 ps
     - 159.2 to 203.8 ps
     - 44.6 ps
   * - FF
     - 126.7 to 159.9 ps
     - 33.3 ps
     - 130.9 to 172.5 ps
     - 41.6 ps

Sign-off's ``clocks``: slew 42.0 ps at TT (at most 60), port skew of ``clk``
19.8 ps at SS (at most 58.8). The check failed on its bad case
(``tests/cases/clock_bad_macro.tcl``: 368.7 ps insertion, 273.6 ps skew).

Drop
----

Sign-off's static drop at the workload's power with the limits' macro power
(2.0, 4.0 and 1.5 mW a 64x64, 256x64 macro and sensor), and ``make
sensor-ir``:

.. list-table::
   :header-rows: 1

   * - net or pin
     - release 1.3
     - level
     - level's worst point
   * - VDD
     - 1.74%
     - 1.98%
     - ``clkbuf_leaf_167_clk`` at (111.02, 133.65), 7.5 um from a feed point
   * - VSS
     - 1.69%
     - 1.62%
     - ``clock_macro_buffer_2`` at (110.86, 133.92), beside the ``u_ib_ram_hi`` halo
   * - VDDS
     - 0.45%
     - 0.45%
     - the sensor
   * - sensor's VDDS pin
     - 0.45%
     - 0.45%
     -
   * - sensor's VSS pin
     - 1.56%
     - 1.39%
     -

The drop rests on the fixed macro power of the limits (49.5 mW), which the
level keeps, so it does not fall with the power; the macros' Liberty power
adds 14.3 mW (``make drop-summary``). The VDD figure lies 0.02 points under
the 2% limit, at a clock leaf buffer between the instruction buffers at the
north edge.

Floorplan, scan and spares
--------------------------

Core 202.500 x 135.000 um and die 208.980 x 139.320 um, release 1.3's, with
every one of the 618 LEF pins in release 1.3's place (``make lp-pin-check``;
its bad case with ``dec_valid`` moved by 0.144 um fails). Scan: chains 0 to 7
of 1,469 to 1,470 flops and 294 on ``ring_clk``, 88 tied spare flops left
out; the shift simulation through every chain checked 98,158 values with no
error, and failed on ``tests/cases/scan_swapped_cells.tcl``. Two chains were
given a last flop that is known after reset. 88 spare clusters of release
1.2's content (``doc/spare_cells_lp.csv``), every row site within 14.71 um
of one (``make lp-spares-distance``, median 6.69 um; the route hook's own
sample points came within 14.21 um); the reach check failed on a DEF without
cluster 8, and the table check on a table with one cell moved. The four-state reset check passed on the
patched RTL and on the routed netlist (79 of 79 each), and failed on both bad
cases. The feed points in the configuration are those of the layout's straps.

Hand-off views
--------------

``make handoff-check`` with the level's settings read the views back: the
models in the harness less the flat block within +0.95 / +0.47 / +0.43 ps at
SS / TT / FF, +2.95 / +2.27 / +2.66 ps with a port driver (release 1.3: +0.99
/ -0.43 / +0.38 and +2.53). ``make lp-views-compare`` found the same 6,274
pin figures and tables as release 1.3's at each corner, with new figures:
93,920 of 94,587 figures at common points changed at SS. The largest change
is ``iss_op[59]``'s fall transition at the largest load, 509.9 ps in release
1.3 and 761.8 ps in the level (clock to output 426.7 ps at the smallest load,
363.1 ps in release 1.3), because its output buffer stands 71.8 um north of
its pin, where release 1.3's stands beside it. 112 port nets have a cell more
than 40 um from their pin, against 71 in release 1.3; every port met its
budget in sign-off's ``slack`` and ``constrained``.

CI
--

CI runs the level's steps after release 1.3's on cores 0 to 7 (``lock``,
``design`` and ``bench`` of ``signoff/wsched_lp.toml``, the flow through
global placement with its checks, the equivalence of the placed netlist with
the patched sources and its bad case, the early sign-off) and the short
port-trace comparison and lane-PC check with their bad cases after the
grade's steps on cores 8 to 14. ``.ci/run`` took 799 s on commit ``aafcf42``
in a fresh clone with an empty ``HOME`` (``runs/release-1.5.rst``), against
the 20 minute aim: 798 s for the half with the level's flow steps and 434 s
for the half with its harness.

DRC draws
---------

Sign-off's deck draws windows of the die. Its draw in the whole run covered
59 of the 294 windows with 0 markers. Nine further draws (``make drc-draws
LAYOUT_DIR=build/lp SIGNOFF_CONFIG=signoff/wsched_lp.toml DRC_THREADS=3``,
seed 1 alone on cores 8 to 10 in 1,216 s, seeds 2 to 9 four at a time on
cores 0 to 11 after the release run in 709 to 812 s each) all passed with 0
markers, and ``make drc-windows`` with the level's settings gives::

   drc-windows: wsched_lp pass 0 markers, 59 windows, 59 new, 59 of 294 covered, def c998953941cd
   drc-windows: s1 pass 0 markers, 59 windows, 46 new, 105 of 294 covered, def c998953941cd
   drc-windows: s2 pass 0 markers, 59 windows, 32 new, 137 of 294 covered, def c998953941cd
   drc-windows: s3 pass 0 markers, 59 windows, 26 new, 163 of 294 covered, def c998953941cd
   drc-windows: s4 pass 0 markers, 59 windows, 17 new, 180 of 294 covered, def c998953941cd
   drc-windows: s5 pass 0 markers, 59 windows, 11 new, 191 of 294 covered, def c998953941cd
   drc-windows: s6 pass 0 markers, 59 windows, 8 new, 199 of 294 covered, def c998953941cd
   drc-windows: s7 pass 0 markers, 59 windows, 4 new, 203 of 294 covered, def c998953941cd
   drc-windows: s8 pass 0 markers, 59 windows, 9 new, 212 of 294 covered, def c998953941cd
   drc-windows: s9 pass 0 markers, 59 windows, 10 new, 222 of 294 covered, def c998953941cd
   drc-windows: 222 of 294 windows checked, 72 left
   drc-windows: logic cells in a window left: 0 to 195, 47 of 72 with none; in a window checked: 0 to 461, median 258

A first try of seed 2 was stopped after 10 minutes to leave its cores to the
release run and was drawn again later. 72 windows stay undrawn by the deck,
47 of them without logic cells; the router reported 0 violations over the
whole die, and sign-off's ``routing`` check passed.

Open
----

- Sign-off's mutant 28 survived: bit 1 of the constant ``STATE_EXIT_NONE`` in
  the barrier sequencer's decode of its macro enable
  (``wsched_barrier_bank.sv:131``). It moves the barrier macro's enable, and
  with it the clock gate, from the exit write to the exit-without-waiters
  state, so the exit's write of a barrier word is lost. No port shows it in
  the locked bench's runs, and 29 of 30 passes the 85% bar. The lane-PC
  harness (``tb/lp_lane_pc_check.sv``) now checks at every cycle that a
  barrier macro's write enable is never high without its chip enable, and
  ``flow/lp_mutants.py`` holds the same mutant as ``barrier_exit_decode``:
  with the check, 54 of its 82 short runs fail (first ``branch_loop.1``,
  cycle 5009: ``barrier bank 0's macro has its write enable high and its
  chip enable 0``); without it, all 82 passed with equal traces. Sign-off's
  count runs the locked bench alone and still lists the survivor.
- The warp PC flops are placed by the placer, beside S5's register; no
  placement constraint holds them there.
- The drop at VDD is 1.98%, 0.02 points under the limit.
- The branch test's power is an estimate from counted edges, not a power run.
- 72 of the die's 294 windows, 47 of them without logic cells, were drawn by
  neither the sign-off draw nor the nine further draws.
