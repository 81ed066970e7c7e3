lp-power-01: where release 1.3's power goes, and what the lower-power level can save
====================================================================================

Release 1.3 draws 165.85 mW at TT on the workload in its whole sign-off run
(``build/signoff/wsched_eco2``). Almost 60% of that is the clock pins of the
SRAM views, which take every edge of the free-running core clock whether the
macro is accessed or not. Of the 17.36 mW of logic, 10.45 mW is the clock pins
of the registers and 4.96 mW the clock tree, so the logic that computes draws
less than 2 mW. This record breaks the figure down by part, unit and macro
role, gives the macros' enable duties from the RTL, and derives the figures
that the macro clock gates, the warp PC flops and the per-warp bank gates of
``eco/lp.patch`` should reach. Nothing here changes the design.

Power by part
-------------

``flow/power_parts.tcl`` repeats sign-off's power analysis on the same
layout, with the same activity (``activity/activity.tcl``), extraction
(``parasitics/TT.spef``), port loads and macro views (``power/macro*.lib``),
and sorts each instance into a part. Its total equals sign-off's to the last
printed digit, and no instance differs from sign-off's own table
(``power/instances.tsv``)::

   power: total 165.851, sign-off 165.851, difference -0.0000
   power: largest difference of one instance from sign-off's table 0 mW (), 368932 instances compared

The clock tree is every buffer, inverter and clock gate reached from ``clk``
and ``ring_clk``, with the nets they drive. A register's clock pin part is its
internal power with every other pin held still. The rest of a register's power
goes to the unit that its name starts with, and a logic cell's to the unit of
the first register, gate, macro or output port that its output reaches.

=======================================================  =======
part (run ``lp-power-parts``, TT, workload)              mW
=======================================================  =======
clock tree: 292 buffers and inverters, with their nets   4.346
clock tree: 23 macro clock buffers (BUFx12f), with nets  0.603
clock tree: 4 clock gates of the lanes' stage registers  0.008
register clock pins, 10,924 registers                    10.450
other logic (table below)                                1.923
logic leakage                                            0.030
**logic cells**                                          17.360
SRAM and sensor views, dynamic                           96.155
SRAM and sensor views, leakage                           2.836
macro power of the limits (20 x 2.0, 2 x 4.0, 1.5)       49.500
**total**                                                165.851
=======================================================  =======

================  ===============  =======================  =========
unit              other logic, mW  register clock pins, mW  registers
================  ===============  =======================  =========
``u_lanes``       0.456            1.249                    1,496
``u_select``      0.089            0.629                    616
``u_issue``       0.140            1.473                    1,528
``u_intake``      0.492            2.823                    2,849
``u_scoreboard``  0.522            1.572                    1,568
``u_barrier``     0.003            2.220                    2,166
``u_branch``      0.093            0.033                    32
``u_regs``        0.022            0.049                    48
``u_ring``        0.001            0.136                    358
``u_throttle``    0.001            0.022                    22
top               0.103            0.245                    241
================  ===============  =======================  =========

Top holds the port registers, the core reset synchronizer and the spare
cells. A register's clock pin draws about 1.0 uW, 0.82 uW behind a gate.

==================  =====  =================  ===========  ==========
macro role          count  views dynamic, mW  leakage, mW  limits, mW
==================  =====  =================  ===========  ==========
PC banks            16     73.252             2.062        32.000
instruction buffer  2      9.175              0.258        4.000
context A           1      4.578              0.129        2.000
context B           1      4.575              0.129        2.000
barrier macros      2      4.575              0.258        8.000
sensor              1      0.000              0.000        1.500
==================  =====  =================  ===========  ==========

Each clock pin of a view draws 1.345 pJ per edge, 2.287 mW at 850 MHz,
whatever its enable. The PC banks' 73.25 mW is 32 such pins and 0.06 mW of
data pins.

Note that the kit's SRAM views time read data from the clock as a register
output, and the activity annotated on those pins is then not taken, so the
cells they drive lose their internal power (0.015 mW over 308 cells). Sign-off
reads its own copies of the views with the read data combinational, and the
script reads the same copies.

Of the 10,924 registers on the clock trees, 1,400 (12.8%) stand behind a
clock gate in release 1.3, all of them in the lanes' stage registers 3 to 6.

Enable duties
-------------

The bench (``build/eco2/src``, two-state simulator) ran with ``tb/lp_activity_monitor.sv``
bound to every SRAM view and the sensor, outside the locked files. The monitor
samples each pin's enable on the core clock and counts the pin's own rising
edges, over the whole run, which is also the window of sign-off's activity
(9,514 cycles in the workload). Both runs passed with release 1.3's figures
(27.211 G lane-ops/s, 24.177 in the branch test). Every pin of one role has
the same figure, because one enable drives them all.

==================  ====  ======  =============  ================  =========================
role                pin   enable  workload duty  branch test duty  branch test, after launch
==================  ====  ======  =============  ================  =========================
PC banks            rclk  ren_in  0.8106         0.5666            0.3372
PC banks            wclk  wen_in  0.8106         0.4404            0.1884
instruction buffer  rclk  ren_in  0.8106         0.4601            0.2255
instruction buffer  wclk  wen_in  0.8136         0.5031            0.2582
context A           rclk  ren_in  0.8136         0.6382            0.4315
context A           wclk  wen_in  0.0034         0.0053            0.0001
context B           rclk  ren_in  0              0.0670            0.0453
context B           wclk  wen_in  0              0.0670            0.0453
barrier macros      clk   ce_in   0              0.0592            0.0994
barrier macros      clk   we_in   0              0.0394            0.0661
==================  ====  ======  =============  ================  =========================

Every clock pin takes one edge a cycle in release 1.3 (9,514 in the workload,
12,171 in the branch test). The workload writes context A only at its 32
launches and never touches context B or the barrier macros, whose four pins
burn 9.15 mW for nothing. The PC banks are read and written in 81% of the
cycles, although every warp stays uniform.

Per-warp register banks at SS
-----------------------------

``flow/bank_slack.tcl`` loads ``build/eco2/final.odb`` with sign-off's SS
extraction as ``flow/unit_paths.tcl`` does, and takes the worst setup slack
at the D pins of each bank's flops. A bank may take a warp's clock gate in
place of its enable mux where that slack is at least 100 ps.

=================================  =============  =====  ============  ===============  ==================================
bank                               banks x flops  flops  under 100 ps  worst slack, ps  decision, worst path from
=================================  =============  =====  ============  ===============  ==================================
``u_intake`` operands[w][s]        64 x 15        960    0             +183.9           gate, ``dec_warp_q``
``u_intake`` head_info[w]          32 x 15        480    0             +196.6           gate, ``head_pointer``
``u_intake`` fetch_pc[w]           32 x 32        1,024  194           +79.2            left, ``slot_state``
``u_issue`` active[w]              32 x 32        1,024  0             +152.8           gate, ``alarm_stop``
``u_scoreboard`` entry_register    128 x 8        1,024  2             +98.1            allocate keeps its mux, ``active``
``u_barrier`` waiting[w]           32 x 32        1,024  0             +114.2           owner keeps its mux, ``owner``
``u_barrier`` waiting_barriers[w]  32 x 16        512    0             +126.7           owner keeps its mux, ``owner``
``u_barrier`` setup_done[w]        32 x 16        512    0             +214.8           owner keeps its mux, ``pending``
=================================  =============  =====  ============  ===============  ==================================

The worst path of each gated bank starts in the cone of its load condition, so
the figure is the condition's margin. ``fetch_pc`` misses by 20.8 ps on a path
from the slot state through the fetch arbiter, and 194 of its flops are under
the margin. The scoreboard's allocate would miss as well.

Macro clock gates at SS
-----------------------

The same run estimates the tree before any layout. Each gated pin's arrival
is the arrival at its ``BUFx12f``'s input, plus the candidate gate's delay
from its SS Liberty table at that buffer's input slew into one pin and its
share of today's wire, with the constraints' 5% late derate, plus the wire
delay that the pin has today. Context A's read pin stays on its buffer, whose
load falls to one pin. The buffer's own table delay lies within +4.4 ps of
the timed delay, which bounds the method's error. The arrivals come from
sign-off's extraction, so today's tree reads 198.9 to 247.2 ps and 48.4 ps of
skew over 10,671 sinks, 3 to 4 ps under ``flow/report_clock.tcl``'s figures
on the stage's own extraction (201.9 to 251.0 ps, 49.2 ps).

====================  ==============  ========  ==============  =============  =============
gate                  insertion, ps   skew, ps  gated pins, ps  ENA setup, ps  clock pin, fF
====================  ==============  ========  ==============  =============  =============
ICGx2_ASAP7_75t_R     192.3 to 309.1  116.8     282 to 309      69.6           2.06
ICGx4_ASAP7_75t_L     192.3 to 254.3  62.0      229 to 254      54.7           2.13
ICGx4_ASAP7_75t_SL    192.3 to 247.2  54.9      218 to 241      46.9           2.20
ICGx5_ASAP7_75t_L     192.3 to 251.6  59.3      226 to 252      54.4           2.13
ICGx5_ASAP7_75t_SL    192.3 to 247.2  54.9      215 to 239      46.7           2.20
ICGx8DC_ASAP7_75t_L   192.3 to 247.2  54.9      205 to 229      92.4           5.75
ICGx8DC_ASAP7_75t_SL  192.3 to 247.2  54.9      198 to 220      82.8           5.94
====================  ==============  ========  ==============  =============  =============

The earliest sink becomes context A's read pin (192.3 ps) with every cell,
and the latest stays ``u_intake.operands[390]`` (247.2 ps) unless the gate is
slower. Use ``ICGx4_ASAP7_75t_SL``, as ``eco/lp.patch`` does. It lands the
37 gated pins inside the registers' spread, keeps 103 ps of insertion and
25 ps of skew in hand, and has the shortest enable setup of the strong cells.
``ICGx5`` gains 3 ps, and ``ICGx8DC`` would load each parent net with 5.9 fF
in place of the buffer's 2.3 fF and needs a longer setup. An RVT ``ICGx2``
lands the gated pins about 65 ps later than the SLVT ``ICGx4`` and breaks the
skew limit.

A gate's clock pin arrives 42 to 64 ps ahead of the registers' mean arrival
(222.9 ps) and needs about 47 ps of ENA setup (at an enable slew of 20 ps), so
an enable path has about 90 to 110 ps less than a path to a flop's D pin.
The gates' parent nets each gain one or two clock pins, which the estimate
leaves out.

Planned figures
---------------

The views follow from the edge counts of the patched RTL below. The logic
follows from the tables above, with these costs per cell at TT: a register's
clock pin 1.0 uW and its share of the clock net 0.2 uW (0.477 fF), an idle
``ICGx2_ASAP7_75t_R`` 1.4 uW and an idle ``ICGx4_ASAP7_75t_SL`` 1.7 uW (clock
pin energy from the Liberty tables and the pin's share of the net). The
per-warp duties come from the workload's counts: a response fill per op
(0.0127 for each operands bank), a head check and a commit per op (0.025 for
each head_info bank and warp PC), and only launches and exits for ``active``.
Other logic is held at release 1.3's figure, because the stale PC-bank data
into the search and the new warp PC select were not measured.

=============================================  ======  ====================  ================  ========
part, mW                                       1.3     patch at ``68056d0``  with banks gated  plan
=============================================  ======  ====================  ================  ========
clock tree                                     4.96    4.53                  4.23
register clock pins                            10.45   10.48                 8.12
other logic and leakage                        1.95    1.95                  1.95
**logic cells**                                17.36   16.96                 14.30             about 15
views, dynamic                                 96.15   11.53                 11.53             about 12
views, leakage, and macro power of the limits  52.34   52.34                 52.34             52.34
**total**                                      165.85  80.8                  78.2              about 80
=============================================  ======  ====================  ================  ========

The clock tree loses 20 of its 23 macro buffers (0.52 mW) and gains 37
macro gates and 32 warp gates (0.09 mW). Gating operands, head_info and
active saves 2.36 mW of clock pins and 0.48 mW of clock net, less 0.18 mW for
128 gates. The patch at ``68056d0`` has no per-warp bank gates yet, so its
column leaves them out. The views keep the instruction buffer (9.18 mW) and
context A's read pin (2.29 mW). For information, the view clock pins in the
branch test come to about 19 mW with the patch, against 96 mW in release 1.3
whatever the test.

Macro clock edges with ``eco/lp.patch``
---------------------------------------

``eco/lp.patch`` at ``68056d0`` (sha256 ``0cdad2d57a3a``) applied cleanly to
a copy of ``build/eco2/src``. The bench ran with the same monitor and a model
of ``ICGx4_ASAP7_75t_SL`` made from the bench's clock gate model, and passed
both runs with release 1.3's figures.

====================  ====  =============  ==============  ==================  ================  =================
role                  pin   workload duty  workload edges  edges after launch  branch test duty  branch test edges
====================  ====  =============  ==============  ==================  ================  =================
PC banks, each        rclk  0              0               0                   0.1183            1,440
PC banks, each        wclk  0              0               0                   0.0789            960
instruction buffer    rclk  0.8106         9,514           9,402               0.4601            12,171
instruction buffer    wclk  0.8136         9,514           9,402               0.5031            12,171
context A             rclk  0.8136         9,514           9,402               0.6382            12,171
context A             wclk  0.0034         32              1                   0.0053            64
context B             rclk  0              0               0                   0.0670            816
context B             wclk  0              0               0                   0.0670            816
barrier macros, each  clk   0              0               0                   0.0592            720
====================  ====  =============  ==============  ==================  ================  =================

The PC banks take no edge at all in the workload, launch included, so no warp
is held non-uniform. In the branch test they take an edge in 12% of the
cycles for reads and 8% for writes, where release 1.3 took every edge. Each
gated pin takes exactly one edge per enabled cycle.

The final ``eco/lp.patch`` (md5 ``0f983280bdd7e80bd9a4e2cd4354afea``,
commit ``6642e7d``, with the per-warp bank gates and the strong gate on
context B's read clock) was run again the same way on 2026-12-25 (``make -f
tools/lp_activity.mk lp-activity-patched``), with models of both macro gate
cells from ``tb/icg_macro_cell_model.sv``. Duty is over the whole run, edges
are summed over the role's pins and counted after the last launch pass::

   activity: patched, +test=workload, FIGURE cycles 9514
   role                 pin   enable   pins     duty   edges after
   PC banks             rclk  ren_in     16   0.0000             0
   PC banks             wclk  wen_in     16   0.0000             0
   barrier macros       clk   ce_in       2   0.0000             0
   context A            rclk  ren_in      1   0.8136          9402
   context A            wclk  wen_in      1   0.0034             1
   context B            rclk  ren_in      1   0.0000             0
   context B            wclk  wen_in      1   0.0000             0
   instruction buffer   rclk  ren_in      2   0.8106         18804
   instruction buffer   wclk  wen_in      2   0.8136         18804
   activity: patched, +test=branch_loop, FIGURE cycles 12171
   PC banks             rclk  ren_in     16   0.1183         23040
   PC banks             wclk  wen_in     16   0.0789         15296
   barrier macros       clk   ce_in       2   0.0592          1434
   context B            rclk  ren_in      1   0.0670           327
   context B            wclk  wen_in      1   0.0670           327

(columns and rows cut from the target's table). The PC banks, context B and
the barrier macros still take no edge in the workload, launch included; in
the branch test each PC bank takes 1,440 read and 956 write edges after
launch.

How to run it
-------------

Each target runs on cores 8 to 10 with 3 threads, in ``build/lp-power``::

   make -f tools/lp_activity.mk lp-power-parts        # about 10 minutes
   make -f tools/lp_activity.mk lp-activity           # release 1.3's bench, about 5 minutes
   make -f tools/lp_activity.mk lp-activity-patched   # with eco/lp.patch
   make -f tools/lp_activity.mk lp-bank-slack         # about 3 minutes
   make -f tools/lp_activity.mk lp-cases

Each check failed on its bad input, as it must::

   power: FAIL tests/cases/lp_power_no_figure/report.json has no power figure in its power check
   power: FAIL tests/cases/lp_power_cut_line/instances.tsv line 5: cannot read 'u_lanes.g_pc_bank[0].u_pc_ram.u_macro	fakeregfile_64x64	0.00457665'
   activity: FAIL build/lp-power/case/lp_activity_missing_pin.log has 44 pin rows, 45 expected
   slack: FAIL bank u_intake.no_such_bank has no register

Not checked
-----------

The planned logic figures are estimates from cell tables and counted duties,
not a power run of a patched netlist. The clock gate estimate leaves out the
parent nets' added load and any change the tree builder makes. The bank
slacks are release 1.3's, and a new layout will move them. No gate-level run
of the patched RTL was made, and the monitor was not run in the four-state
simulator.
