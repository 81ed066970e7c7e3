branch-power-01: power by part on the branch test, releases 1.3, 1.5 and 1.6
============================================================================

The sign-off figures of the lower-power levels (78.035 mW for ``wsched_lp``,
release 1.5, and 77.886 mW for ``wsched_compact``, release 1.6) come from the
workload, in which the PC banks, context B and the barrier macros take no
clock edge. The branch test (``+test=branch_loop``) makes warps diverge and
clocks all three. This record measures the power of release 1.3
(``wsched_eco2``) and of both levels on the branch test, with sign-off's own
analysis on each routed layout, and gives it by part beside the workload.
Nothing here changes the design.

Every figure comes from the runs of 2026-12-25 described below, on the
layouts ``build/eco2/final.def``, ``build/lp/final.def`` and
``build/compact/final.def``. Their sha256 sums are those that every run below
lists among its inputs, the levels' whole sign-off runs included.

Activity
--------

Sign-off's power check flattens the routed netlist into one module, with
buffers and inverters folded so that a clock tree is one net, builds the
testbench on it in the two-state simulator and runs one run of the bench. A
counter in the build adds up each net's transitions and its time high, and
``activity/activity.tcl`` gives every pin its density (transitions a second)
and duty. The run is the one that ``power.workload`` names, by default the
run called workload. No window is set, so the whole run counts, reset and
launches included, and the bench's own steady window is not used.

For the branch test, ``make branch-power-signoff`` writes a configuration for
each level (``build/branch-power/config/LEVEL_branch.toml``) that includes the
level's own and adds only ``power.workload = "test=branch_loop"``, and runs
sign-off's power check alone on it (``signoff run ... --only power``) into
``build/branch-power/signoff/LEVEL_branch``. Release 1.3 has no whole run in
this build, so the same target also runs its power check on the workload,
with ``signoff/wsched_eco2.toml`` as it is, into ``build/signoff/eco2-power``.
The levels' workload figures are those of their whole runs
(``build/signoff/wsched_lp`` and ``build/signoff/wsched_compact``).

Every run passed on the final netlist with seed 1 and a 1.176 ns core clock,
with both clocks at the signed-off period and 100% of the pins annotated:

==================  ===========  ======  ===========  ======================
level               test         cycles  run, ns      pins annotated
==================  ===========  ======  ===========  ======================
``wsched_eco2``     workload     9,514   11,188.6     305,859
``wsched_eco2``     branch_loop  12,231  14,383.6     305,859
``wsched_lp``       workload     9,514   11,188.6     298,541
``wsched_lp``       branch_loop  12,133  14,268.6     298,541
``wsched_compact``  workload     9,514   11,188.6     299,112
``wsched_compact``  branch_loop  12,171  14,313.6     299,112
==================  ===========  ======  ===========  ======================

Note that the branch test's length differs between the three netlists (4,576
ops and 64 launches in each), where the workload's does not. The cause was not
examined. The figures below are mean power over each run, so the length
itself moves them little.

Power by part
-------------

``flow/power_parts.tcl`` then splits each run's power into parts, as in
``runs/lp-power-01.rst``. Its total equals the run's own figure to the last
printed digit, and no instance differs from the run's table
(``power/instances.tsv``). The workload totals equal sign-off's 165.851,
78.035 and 77.886 mW. All figures are in mW at TT::

   power: total 165.214, sign-off 165.214, difference -0.0000
   power: largest difference of one instance from sign-off's table 0 mW (), 368932 instances compared

======================  =========  =========  =========  =========  =========  =========
part, mW                1.3        1.3        1.5        1.5        1.6        1.6
                        workload   branch     workload   branch     workload   branch
======================  =========  =========  =========  =========  =========  =========
clock tree              4.957      4.754      4.162      3.991      3.976      3.817
register clock pins     10.450     10.034     8.198      7.752      8.195      7.747
other logic             1.923      1.862      1.827      1.927      1.861      1.949
logic leakage           0.030      0.028      0.039      0.037      0.045      0.043
**logic cells**         17.360     16.679     14.226     13.707     14.076     13.557
macros, dynamic         96.155     96.199     11.473     19.363     11.473     19.340
macros, leakage         2.836      2.836      2.836      2.836      2.836      2.836
limits' macro power     49.500     49.500     49.500     49.500     49.500     49.500
**total**               165.851    165.214    78.035     85.406     77.886     85.232
======================  =========  =========  =========  =========  =========  =========

The limits' macro power is the fixed ``power.macro_mw`` of each macro (20 x
2.0, 2 x 4.0 and 1.5 mW), which sign-off adds whatever the activity. The
macros' dynamic power by role:

==================  =========  =========  =========  =========  =========  =========
role, mW            1.3        1.3        1.5        1.5        1.6        1.6
                    workload   branch     workload   branch     workload   branch
==================  =========  =========  =========  =========  =========  =========
PC banks            73.252     73.287     0.000      7.297      0.000      7.275
instruction buffer  9.175      9.178      9.175      9.177      9.174      9.177
context A           4.578      4.579      2.298      2.303      2.299      2.304
context B           4.575      4.577      0.000      0.311      0.000      0.309
barrier macros      4.575      4.579      0.000      0.275      0.000      0.275
==================  =========  =========  =========  =========  =========  =========

On the branch test both levels draw 7.4 mW more than on the workload:
85.406 mW for release 1.5 and 85.232 mW for release 1.6. Release 1.6's
figure is 0.232 mW over the level's 85 mW power limit, which sign-off judges
on the workload alone (77.886 mW). Release 1.5's stays under its 110 mW. The views take
7.87 to 7.89 mW more, 7.28 to 7.30 mW of it in the PC banks and the rest in
context B and the barrier macros. The logic cells draw 0.52 mW less, because
the test issues 4,576 ops in about 12,150 cycles against the workload's 7,680
in 9,514. Release 1.3 draws about the same on both tests (165.21 against
165.85 mW), since every clock pin of its views takes every edge whatever the
test.

Macro clock edges
-----------------

The branch runs' activity gives these rising edges a core clock cycle on
each view's clock pin, the mean over the role's pins (``make branch-power``,
from ``activity/activity.tcl``). Every pin of release 1.3 takes one edge a
cycle in both tests. The instruction buffer's pins and context A's read pin
take one a cycle in every level.

==============  ====  ===================  ==================
role            pin   1.5, branch_loop     1.6, branch_loop
==============  ====  ===================  ==================
PC banks        rclk  0.1187               0.1183
PC banks        wclk  0.0791               0.0789
context A       wclk  0.0053               0.0053
context B       rclk  0.0673               0.0670
context B       wclk  0.0673               0.0670
barrier macros  clk   0.0593               0.0592
==============  ====  ===================  ==================

On the workload these pins take none, apart from context A's write pin
(0.0034). Release 1.6's run is as long as the RTL run of
``runs/lp-power-01.rst`` (12,171 cycles), and its figures equal, to the four
digits given there, the duties that the RTL monitor counted with the final
``eco/lp.patch``.

How to run it
-------------

The targets are in ``tools/branch_power.mk``, included by the Makefile, and
run on cores 12 to 14 with 3 threads in ``build/branch-power``::

   make branch-power-signoff   # four power checks, 10 to 14 minutes each
   make branch-power-parts     # six breakdowns, 10 to 20 minutes each
   make branch-power           # the tables above, build/branch-power/table.txt
   make branch-power-case

``make signoff`` runs ``branch-power`` and ``branch-power-case`` last, four
jobs at a time on cores 0 to 14, once the levels' whole runs are done.

``flow/branch_power.py`` writes the table. It checks that each breakdown adds
up, that its total equals its run's figure, that each run ran the named test
and passed, and that each workload total equals sign-off's figure given in
``tools/branch_power.mk``. It stops on a missing file or a line it cannot
read, and failed on its bad case and on a missing run folder, as it must::

   branch power: FAIL tests/cases/branch_power_cut_line/parts.txt line 24: cannot read 'views dynamic 11.473 leakage', expected views
   branch power: FAIL build/branch-power/case/no_run/report.json is missing

Not checked
-----------

The breakdown reads the layout from its DEF and sets the port drivers and
loads itself, where sign-off reads its exported database and the mode's port
constraints. The totals and every instance agree, as shown above. The
activity comes from a run without cell delays, so glitch power is left out,
and the views' power is only what their Liberty and the limits state. Only
TT and seed 1 were run, and no IR drop was analysed at the branch test's
power. Release 1.3's workload figure comes from a power check alone, not a
whole run, and equals the 165.851 mW of its whole run in
``runs/lp-power-01.rst``.
