Port traces and lane-PC check of the lower-power level
======================================================

The lower-power level keeps a uniform warp's PC in flops (``u_lanes.uniform``
and ``u_lanes.warp_pc``) and leaves that warp's words in the 16 PC banks stale.
Release 1.3's RTL and the patched RTL therefore hold different state, and the
equivalence check cannot prove ``eco/lp.patch`` against release 1.3's RTL; it
proves each netlist of the level against the patched RTL only. This record
gives the checks that stand in for that proof: a comparison of every output
port in every cycle between the two RTLs, a check of every live lane's PC
against the reference model at every commit, directed runs of the uniform
bit, coverage of the new logic and mutants of the lanes unit. They were built
and first run on ``eco/lp.patch`` as commit ``8ba7fdd`` has it (md5
``12475aaf7d77196af0911f703ebe240d``), applied to a copy of release 1.3's
patched sources (``build/eco2/src``). The final patch, as commit ``6642e7d``
has it (md5 ``0f983280bdd7e80bd9a4e2cd4354afea``), differs from it only in
the cell of context B's read-clock gate (a parameter of the gate wrapper),
outside the lanes unit. ``make lp-verify``
ran again on the final patch on 2026-12-25, in a build of commit
``0fc2c8f``, and every figure below came out the same, digit for digit: the
full traces took 199 s for release 1.3's runs and 250 s for the patched runs,
and the mutants 796 s, on cores 11 to 14. Commit ``e116f0b`` then added the
check on the barrier macros' enables and a 26th mutant (see Mutants), and
``make lp-verify LPV_CORES="0 1 2 3"`` ran once more with them, beside the
release run: every run passed again with the same counts, the traces were
equal, and the check saw 470,668 barrier macro writes over the full set, each
with its chip enable.

Harness
-------

The checks wrap release 1.3's locked testbench and model without changing
them. ``tb/lp_bench.sv`` is a top of its own that holds the release testbench
as ``bench`` beside four modules, which reach the slice and the model by
hierarchical names.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - what it does
   * - ``tb/lp_port_trace.sv``
     - With ``+lp_trace=FILE``, samples all 13 output ports of ``wsched`` at
       both edges of ``clk`` and of ``ring_clk`` (before each rising edge, as
       a neighbour sees them, and mid-cycle) and writes a line with the time
       and both edge counts whenever a value changes, X and Z included. The
       last line gives the run's length, so a trace cut short differs.
   * - ``tb/lp_lane_pc_check.sv``
     - At every falling edge of ``clk``, compares every live lane (active and
       not exited, from the model) of every live warp: in a uniform warp the
       model's PC with ``u_lanes.warp_pc[w]``, in any other warp the PC-bank
       word (bank ``i`` holds lanes ``2i`` and ``2i+1`` at address ``w``) with
       the model's PC. It also asserts the rules on the bit listed below, and
       that neither barrier macro has its write enable high without its chip
       enable, which also opens its clock gate.
       Without ``+define+LP_UNIFORM`` it checks the bank form alone, for
       release 1.3's RTL.
   * - ``tb/lp_bank_clocks.sv``
     - Counts rising edges at each ``u_lanes.g_pc_bank[i].u_pc_ram.u_macro``
       ``rclk`` and ``wclk``, over the run and in windows that a directed run
       opens.
   * - ``tb/lp_directed.sv``
     - The directed runs ``+test=lp_*``, through the release testbench's
       launcher, neighbours, model and idle checks.
   * - ``flow/lp_runs.py``, ``flow/lp_trace_compare.py``
     - Run lists and verdicts; the trace comparison, which names the first
       differing time, ``clk`` edge and ports.
   * - ``flow/lp_coverage.py``, ``flow/lp_mutants.py``
     - Toggle coverage of the new nets from the simulator's activity files;
       the mutants of ``rtl/wsched_lanes.sv``.
   * - ``tools/lp_verify.mk``
     - Every simulator command, on cores 11 to 14, one run list shard a core.

The patched RTL's macro clock gates (``ICGx4_ASAP7_75t_SL``) run on the
project's model in ``tb/icg_macro_cell_model.sv``, and the warp gates on
``tb/icg_cell_model.sv``, as in the other benches.

A run passes when the release testbench prints ``BENCH PASS`` with no
``FAIL`` line, the simulator exits 0 and the lane-PC check's summary line is
there with no problem. The rules on the bit, from the level's plan, are:
a launch pass leaves the bit set with warp PC 0; a resolution of a uniform
warp keeps the bit exactly when the taken bits under the branch mask are all
set or all clear; an op that commits in a uniform warp does not clear it; a
plain, setup or arrive op whose lane mask holds every live lane sets it; no
warp is uniform after the core reset; the bit and the warp PC change only at a
commit of their warp; a uniform warp has no lane waiting at a barrier; and no
arrive or exit of some live lanes only reaches a uniform warp.
``+lp_no_bit_rules`` turns the rules off and leaves the PC comparison on.

Running the checks
------------------

You need release 1.3's patched copy (``make eco2-src``), which these targets
read and never remake. Each target copies ``build/eco2/src`` to
``build/lp-verify/lp/src`` and applies ``eco/lp.patch``; without the patch,
release 1.3's RTL stands in and the bank form alone runs.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - target
     - what it runs
     - time
   * - ``lp-verify-ci``
     - the short set on both RTLs with the comparison, and the three bad
       cases below; for CI
     - 79 s from an empty folder
   * - ``lp-trace-short``
     - 82 runs a RTL: release 1.3's twelve runs, seeds 2 to 41 of
       ``+test=random``, seeds 2 and 3 of each other run, the eight directed
       runs
     - 33 s
   * - ``lp-trace``
     - 1,570 runs a RTL: the twelve, seeds 2 to 1,001 of ``+test=random``,
       seeds 2 to 51 of each of the other eleven, the eight directed runs
     - 10 min 38 s, of which 4 min 26 s release 1.3's runs
   * - ``lp-trace-case``, ``lp-lane-case``, ``lp-directed-case``
     - the bad cases
     - in ``lp-verify-ci``
   * - ``lp-directed``, ``lp-coverage``
     - the directed runs with their figures; toggle coverage of the short set
     - about 15 s and 30 s
   * - ``lp-mutants``
     - 25 mutants of the lanes unit, each on the short set
     - 15 min 16 s
   * - ``lp-verify``
     - ``lp-trace``, ``lp-directed``, ``lp-coverage`` and ``lp-mutants``
     - 23 min 11 s with release 1.3's runs already made

Every run takes a seed through ``+seed``, which drives the neighbours' delays
and the random programs, so the further seeds give each run new stimulus.

Results
-------

The patch changed twice while these checks were built, and every target was
run again on its last version, whose figures follow. The traces, the lane-PC
check and the directed runs gave the same results on the earlier versions.
The first run of the mutants, on the first version, came before the reset
rule below and left three survivors.

Before the patch was at hand, the harness ran release 1.3's RTL against
itself. It ran again in that form with the final harness (``make
lp-trace-short LPV_PATCH=no-patch``): 82 of 82 traces equal over 687,422
``clk`` edges, and the bank form found no problem in 331,198 commits and
239,383,738 lane PCs.

On the patched RTL every run of both sets passes on both RTLs, and every
trace is equal::

   full, release 1.3: 1570 of 1570 runs pass, 6472608 commits judged, 4492115350 lane PCs compared
   full, patched: 1570 of 1570 runs pass, 6472608 commits judged, 4492115350 lane PCs compared
   full traces: 1570 of 1570 runs equal, 12925749 clk edges and 8585643 port changes compared
   short traces: 82 of 82 runs equal, 687422 clk edges and 443468 port changes compared

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - short set
     - full set
   * - runs a RTL, passing
     - 82 of 82 on each RTL
     - 1,570 of 1,570 on each RTL
   * - port traces equal
     - 82 of 82, 687,422 ``clk`` edges
     - 1,570 of 1,570, 12,925,749 ``clk`` edges
   * - lane-PC check
     - 331,198 commits, 239,383,738 lane PCs, no problem
     - 6,472,608 commits, 4,492,115,350 lane PCs, no problem

The directed runs on the patched RTL, with their traces equal to release
1.3's:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - run
     - stimulus
     - result
   * - ``lp_launch``
     - 48 launches of straight code under six masks, slots reused
     - 48 launch passes set the bit with warp PC 0
   * - ``lp_uniform_branch``
     - loops, fixed branches whose taken bits cover or miss a partial launch
       mask, far jumps in every slot
     - 321 resolutions, 306 kept taken, 15 kept not taken, none cleared
   * - ``lp_divergent_branch``
     - if and else paths, fixed and random branches, partial masks
     - 169 resolutions, 44 divergent clears
   * - ``lp_barrier``
     - arrives and releases with some lanes in diverged warps, and every lane
       of uniform warps
     - 13 arrives waited, 23 releases, 10 arrives in uniform warps
   * - ``lp_exit``
     - whole exits, half the lanes exiting, random exits
     - 9 exits of uniform warps, 14 splits set the bit again
   * - ``lp_alarm``
     - alarm pulses over uniform and diverged warps
     - 202 ops cancelled, 178 of them in uniform warps
   * - ``lp_reconverge``
     - lanes that meet again after branches and after barrier releases
     - 20 divergent clears, 20 splits set the bit again
   * - ``lp_straight``
     - straight code in all 32 warps
     - no read edge at the PC banks in the 4,478 cycles after the last launch
       pass, no write edge from the first launch

The transitions of the uniform bit over the full set, from the check's
counters:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - transition
     - count
   * - launch pass sets the bit with warp PC 0 (from a clear bit)
     - 126,573 (60,941)
   * - coherent resolution keeps it, taken / not taken
     - 62,482 / 11,226
   * - divergent resolution clears it
     - 198,201
   * - split holding every live lane sets it
     - 167,847
   * - ops committed in uniform warps (arrives, exits)
     - 4,010,910 (23,313, 93,290)
   * - search passes and cancels in uniform warps
     - 24,702 and 25,661
   * - set or cleared at any other commit
     - 0

The simulator's activity files of the short set give toggle coverage of the
2,919 net bits that the patch adds below ``u_lanes``. Every one of the 2,775
functional bits was 0 and 1 and toggled both ways within one run (100%). The
144 left are the clock gates' test-enable pins, which ``scan_en`` holds low in
every functional run and which are left to the shift simulation. The warp PCs'
upper bits were reached only after the far jumps were run in every slot.

The PC-bank clock edges, counted over whole runs of the short set, for
information:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - ``clk`` edges
     - release 1.3, read / write edges
     - patched, read / write edges
   * - ``workload``
     - 9,531
     - 152,496 / 152,496
     - 16 / 16
   * - ``branch_loop``
     - 11,504
     - 184,064 / 184,064
     - 23,056 / 15,376
   * - ``diverge``
     - 27,503
     - 440,048 / 440,048
     - 129,376 / 78,624

In the workload each of the 32 pins takes a single edge in the whole run,
whatever the number of launches: ``lp_launch`` gives the same 16 and 16 over
48 launches.

Bad cases
---------

``tests/cases/lp_wrong_pc.patch``, applied on top of ``eco/lp.patch``, makes
a uniform warp's taken resolution keep the fall-through PC. On the short set
60 of 82 traces differ from release 1.3's and 61 runs fail, each first by the
lane-PC check, several cycles before a port shows the PC::

   traces of tests/cases/lp_wrong_pc.patch: DIFFER branch_loop.1: first at time 197.868 ns, clk edge 168, ring_clk edge 39, reference / other: iss_pc 00000001 / 00000009
   lane-PC check on tests/cases/lp_wrong_pc.patch: branch_loop.1: FAIL cycle 151: lane-pc: warp 0 is uniform with warp PC 9, lane 0 has 1 in the model
   lane-PC check on tests/cases/lp_wrong_pc.patch: 61 of 82 runs fail; 'lane-pc: ' fails 61 of them, in 61 as the first failure

In ``random.15`` the wrong warp PC never reached a port, and the lane-PC check
alone failed the run (cycle 1935, warp 3, warp PC 51 where the model has 53).

``tests/cases/lp_never_uniform.patch`` never sets the bit and lets the launch
pass write PC 0 into the banks, as release 1.3 does. All 20 traces of the
directed set equal release 1.3's. With the bit rules off, ``lp_straight``
fails on the clock count alone, and the other directed runs fail because they
do not reach their transitions; with the rules on, 19 of the 20 runs fail
first at the first launch pass::

   directed runs on tests/cases/lp_never_uniform.patch: lp_straight.1: FAIL cycle 4598: lp_straight: PC banks clocked in straight code: g_pc_bank[0] rclk 3817 g_pc_bank[0] wclk 3872 ...
   bit rules on tests/cases/lp_never_uniform.patch: workload.1: FAIL cycle 27: lane-pc: bit rule: launch pass of warp 0 left the uniform bit 0 and warp PC 00000000, expected 1 and 0

The assertion that no partial exit reaches a uniform warp was seen failing on
the mutants ``divergent_kept``, ``clear_not_clocked``, ``any_taken_is_all``
and ``split_always_sets`` (for example ``partial exit of lanes ff4a5cf8
reaches uniform warp 3 with live lanes ffffffff``), and the assertion on
waiting lanes on ``split_always_sets``.

Mutants
-------

``flow/lp_mutants.py`` holds 25 mutants of ``rtl/wsched_lanes.sv`` as the
patch leaves it, 23 of the new logic and 2 of release 1.3's, and since
commit ``e116f0b`` a 26th in the barrier unit. Each runs on the
short set, so against the port traces, the lane-PC check and the directed
runs; it is killed when a run fails or a trace differs.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - mutant
     - first evidence
     - verdict
   * - ``read_ungated``, ``write_ungated``, ``launch_writes``
     - ``lp_straight`` counts PC-bank edges; every port is right
     - killed
   * - ``resolve_takes_warp_pc``, ``resolve_lanes_swapped``
     - the bench's comparison, ``fetch_addr`` at the resolution's commit
     - killed
   * - ``never_take_warp_pc``, ``warp_pc_wrong_warp``, ``next_pc_plus_two``
     - lane-PC check, then ports
     - killed
   * - ``lanes_from_search``, ``runnable_early``
     - the bench's comparison of ``iss_mask``
     - killed
   * - ``uniform_stage_stuck``, ``launch_not_set``, ``warp_gate_aliased``,
       ``warp_clocked_without_commit``
     - bit rules, then ports
     - killed
   * - ``taken_outside_mask``, ``not_taken_divergent``, ``split_never_sets``
     - bit rules alone; every port is right
     - killed
   * - ``any_taken_is_all``, ``divergent_kept``, ``clear_not_clocked``,
       ``split_always_sets``, ``taken_by_coherence``
     - lane-PC check or bit rules, then ports
     - killed
   * - ``warp_gate_no_reset``, ``bit_resets_set``
     - the rule that no warp is uniform after the core reset
     - killed
   * - ``divergent_write_branch_lanes``
     - none
     - equivalent
   * - ``barrier_exit_decode``
     - the check on the barrier macros' enables; every port is right
     - killed

24 of 25 were killed, and the last is listed in the script as equivalent,
with its reason, so that the target fails if it ever dies or another mutant
survives::

   lp mutants: 24 killed, 1 equivalent, 0 survived, 0 in error of 25; equivalent: divergent_write_branch_lanes

``barrier_exit_decode`` is the mutant that survived the level's whole
sign-off run (sign-off's mutant 28: bit 1 of ``STATE_EXIT_NONE`` inverted in
the logic of barrier bank 0's macro enable). Written as an edit of the
macro's enable in ``rtl/wsched_barrier.sv`` (on in the exit-without-waiters
state, off in the exit write, in bank 0 alone), it passed all 82 short runs
with equal traces, as it passed the locked bench, because the lost write
changes no port in those runs. The check on the barrier macros' enables was
added for it, and kills it in 54 of the 82 runs, each failing first by that
check; written instead as the case label changed in both banks, it failed
the bench itself in ``branch_loop``. With the check (775 s on cores 0 to 3)::

   barrier_exit_decode          KILLED     54 runs fail, 54 first by the lane-PC or clock check (branch_loop.1: FAIL cycle 5009: lane-pc: barrier bank 0's macro has its write enable high and its chip en)
   lp mutants: 25 killed, 1 equivalent, 0 survived, 0 in error of 26; equivalent: divergent_write_branch_lanes

The first run of the mutants had three survivors. ``warp_gate_no_reset``
and ``bit_resets_set`` changed no port and no live lane's PC, because a launch
sets the bit before any use; the reset rule was added to the check and now
kills both (6 and 82 runs). ``divergent_write_branch_lanes`` writes a uniform
warp's divergent resolution under the branch mask instead of a full mask. In a
uniform warp the branch op's lane mask holds every live lane, and no lane
leaves between the branch and its resolution, so the two masks differ only in
lanes that are not live and never become live again. No port and no live
lane's PC can tell them apart.

Not checked
-----------

- Every run is in the four-state simulator at zero delay. The harness was not
  built in Verilator, where sign-off runs the locked testbench.
- Values within one time step are not traced: each sample is taken at a clock
  edge, before the edge's updates.
- The assertion on partial arrives has not been seen failing; only its exit
  half fired on a bad input.
- The bit at a search pass of a non-uniform warp and at a branch op's commit
  is not judged; no run set it there.
- The bad copies and the mutants are edits of the patched unit's text. When
  the patch changes those lines, their targets stop at the patch or at the
  find, and the edits must be made again, as happened once here.
- The runs start from the bench's own states. The random start states of the
  gate-level runs and the four-state reset check of the patched RTL are
  separate checks.
