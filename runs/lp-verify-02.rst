Two-state runs of the lane-PC harness
=====================================

The lower-power level keeps a uniform warp's PC in flops and leaves that
warp's words in the 16 PC banks stale, so release 1.3's RTL and the patched
RTL can only be compared at their ports. ``lp-verify-01`` did that comparison,
the lane-PC check and the directed runs in the four-state simulator alone.
Sign-off runs the locked testbench in Verilator, which holds every bit at 0 or
1, and the harness had not been built there. This record builds the same
harness in Verilator 5.046 and runs the same run lists, verdicts and trace
comparison on ``eco/lp.patch`` (md5 ``0f983280bdd7e80bd9a4e2cd4354afea``)
applied to release 1.3's patched sources (``build/eco2/src``).

Build
-----

Each RTL is built once into a binary of ``lp_bench``, which then runs every
seed of a list. The files are those of the four-state runs: release 1.3's
testbench and model from ``build/eco2/src``, the SRAM, sensor and clock-gate
models, the five harness files and the RTL of the copy. The options are those
that ``tools/lp_activity.mk`` and ``tools/sim.mk`` give the release testbench
(``--binary --timing``, ``-O1`` for the fast code). ``+define+LP_UNIFORM`` is
given at build time for the patched copy and the bad copies, and the
simulator's seed of each run goes in as ``+verilator+seed``.

Verilator accepted the harness as it stands, with no warning beyond those
that the options turn off. It compiles one construct wrongly. Inside an
expression it converts ``$realtime`` to an integer before the arithmetic, so
``longint'($realtime * 1000.0)`` gave 1000 at 1.176 ns and every trace time
was cut to the whole nanosecond. ``tb/lp_port_trace.sv`` now takes the time
through a ``realtime`` variable (``time_ps()``), which gives the same value in
both simulators. No check changed. The four-state short set was
run again with the edit (``LPV_DIR=build/lp-verify-2state/four-state``), and
all 164 traces are byte for byte the traces of ``build/lp-verify/short``.

A build takes 6 to 10 minutes on two cores, nearly all of it in the C++
compiler, and one compiler process grows to 2.9 GB.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - binary in ``build/lp-verify-2state``
     - build time
     - RTL
   * - ``build/release``
     - 375 s
     - ``build/eco2/src``
   * - ``build/patched``
     - 616 s
     - with ``eco/lp.patch``
   * - ``build/wrong_pc``
     - 421 s
     - with ``tests/cases/lp_wrong_pc.patch`` on top
   * - ``build/never_uniform``
     - 795 s on one core
     - with ``tests/cases/lp_never_uniform.patch`` on top

Running the checks
------------------

The targets are in ``tools/lp_verify.mk`` beside the four-state ones and
write to ``build/lp-verify-2state``. They read ``build/eco2/src`` and never
remake it, so pass ``-o build/eco2/src.hash -o build/eco2/src/design.json``.
Runs go on cores 13 and 14 (``LPV2_CORES``), builds on ``LPV2_CPUS`` with
``LPV2_THREADS`` jobs.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - target
     - what it runs
     - time
   * - ``lp-verify-2state-ci``
     - the short set on both RTLs with the comparison, and the three bad
       cases
     - 37 min of builds and 7 min of runs here
   * - ``lp-trace-2state-short``
     - the 82 runs of ``lp-trace-short`` on each RTL
     - 130 s and 69 s on one core
   * - ``lp-trace-2state``
     - the 1,570 runs of ``lp-trace`` on each RTL
     - 20 min, each RTL on a core of its own
   * - ``lp-trace-2state-case``, ``lp-lane-2state-case``,
       ``lp-directed-2state-case``
     - the bad cases of ``lp-verify-01``
     - 166 s, and 38 s for the directed case, on one core each
   * - ``lp-directed-2state``
     - the directed set with the figures of each case
     - 31 s on one core
   * - ``lp-verify-2state``
     - ``lp-trace-2state`` and ``lp-directed-2state``
     - 21 min once the binaries are built

Results
-------

Every run of the short set passes on both RTLs, and every trace is equal::

   short 2-state, release 1.3: 82 of 82 runs pass, 331672 commits judged, 237779627 lane PCs compared
   short 2-state, patched: 82 of 82 runs pass, 331672 commits judged, 237779627 lane PCs compared
   short 2-state traces: 82 of 82 runs equal, 686177 clk edges and 441387 port changes compared

The full set passes as well. Its 1,570 runs a RTL took 1,156 s for release
1.3's RTL and 1,204 s for the patched RTL, side by side on cores 14 and 13::

   full 2-state, release 1.3: 1570 of 1570 runs pass, 6471431 commits judged, 4504552911 lane PCs compared
   full 2-state, patched: 1570 of 1570 runs pass, 6471431 commits judged, 4504552911 lane PCs compared
   full 2-state traces: 1570 of 1570 runs equal, 12939376 clk edges and 8594347 port changes compared

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - four-state (``lp-verify-01``)
     - two-state
   * - short set, runs a RTL, passing
     - 82 of 82 on each RTL
     - 82 of 82 on each RTL
   * - short set, port traces equal
     - 82 of 82, 687,422 ``clk`` edges, 443,468 port changes
     - 82 of 82, 686,177 ``clk`` edges, 441,387 port changes
   * - short set, lane-PC check
     - 331,198 commits, 239,383,738 lane PCs, no problem
     - 331,672 commits, 237,779,627 lane PCs, no problem
   * - full set, runs a RTL, passing
     - 1,570 of 1,570 on each RTL
     - 1,570 of 1,570 on each RTL
   * - full set, port traces equal
     - 1,570 of 1,570, 12,925,749 ``clk`` edges, 8,585,643 port changes
     - 1,570 of 1,570, 12,939,376 ``clk`` edges, 8,594,347 port changes
   * - full set, lane-PC check
     - 6,472,608 commits, 4,492,115,350 lane PCs, no problem
     - 6,471,431 commits, 4,504,552,911 lane PCs, no problem
   * - full set, launch passes setting the bit / divergent clears
     - 126,573 / 198,201
     - 126,573 / 197,726
   * - full set, bit set or cleared at any other commit
     - 0
     - 0

The directed runs on the patched RTL reach every condition, with the traces
equal to release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - four-state
     - two-state
   * - ``lp_launch``
     - 48 launch passes set the bit with PC 0
     - the same
   * - ``lp_uniform_branch``
     - 321 resolutions, 306 kept taken, 15 not taken
     - the same
   * - ``lp_divergent_branch``
     - 169 resolutions, 44 divergent clears
     - 152 resolutions, 49 divergent clears
   * - ``lp_barrier``
     - 13 arrives waited, 23 releases, 10 uniform arrives
     - the same
   * - ``lp_exit``
     - 9 uniform exits, 14 splits set the bit
     - 9 uniform exits, 17 splits set the bit
   * - ``lp_alarm``
     - 202 ops cancelled, 178 in uniform warps
     - 191 ops cancelled, 168 in uniform warps
   * - ``lp_reconverge``
     - 20 splits set the bit, 20 divergent clears
     - the same
   * - ``lp_straight``
     - no PC-bank edge in 4,478 cycles
     - no PC-bank edge in 4,492 cycles

Bad cases
---------

The checks fire in the two-state build as they do in the four-state one. On
``tests/cases/lp_wrong_pc.patch`` 61 of 82 traces differ from release 1.3's
and 63 runs fail, each first by the lane-PC check, some cycles before a port
shows the wrong PC::

   2-state traces of tests/cases/lp_wrong_pc.patch: 21 of 82 runs equal, 206330 clk edges and 59416 port changes compared
   2-state traces of tests/cases/lp_wrong_pc.patch: DIFFER branch_loop.1: first at time 242.556 ns, clk edge 206, ring_clk edge 48, reference / other: iss_pc 00000001 / 00000009
   2-state lane-PC check on tests/cases/lp_wrong_pc.patch: branch_loop.1: FAIL cycle 175: lane-pc: warp 0 is uniform with warp PC 9, lane 0 has 1 in the model
   2-state lane-PC check on tests/cases/lp_wrong_pc.patch: 63 of 82 runs fail; 'lane-pc: ' fails 63 of them, in 63 as the first failure

In ``resets.1`` and ``resets.2`` the wrong warp PC never reached a port, and
the lane-PC check alone failed the run (``resets.1`` at cycle 26441, warp PC
24 where the model has 30). In the four-state runs that was ``random.15``.

On ``tests/cases/lp_never_uniform.patch`` all 20 traces of the directed set
equal release 1.3's. With the bit rules off, ``lp_straight`` fails on the
clock count alone, with the same window counts as in the four-state run, and
the other seven directed runs do not reach their condition. With the rules on,
19 of 20 runs fail first at the first launch pass::

   2-state directed runs on tests/cases/lp_never_uniform.patch: lp_straight.1: FAIL cycle 4612: lp_straight: PC banks clocked in straight code: g_pc_bank[0] rclk 3817 g_pc_bank[0] wclk 3872 ...
   2-state bit rules on tests/cases/lp_never_uniform.patch: workload.1: FAIL cycle 27: lane-pc: bit rule: launch pass of warp 0 left the uniform bit 0 and warp PC 00000000, expected 1 and 0
   2-state bit rules on tests/cases/lp_never_uniform.patch: 19 of 20 runs fail; 'bit rule: launch pass' fails 19 of them, in 19 as the first failure

Differences from the four-state runs
------------------------------------

The same seed gives other stimulus in the two simulators, because their
``$urandom`` generators differ. Only 5 of the 82 short runs have the same
length in both, and the random masks, delays and programs differ, which is
why the counts above differ. The comparison is therefore made between the two
RTLs within one simulator, never across simulators. Across simulators no trace
could be equal anyway, as the four-state traces hold X on most ports before
the reset.

Without X, the PC-bank pins of the patched RTL take no edge at the start. In
the four-state runs each of the 32 pins takes one edge before the first
launch, which gives 16 read and 16 write edges in ``workload`` and
``lp_launch``. In the two-state runs both counts are 0, and every edge counted
there comes from an enable. The windows of ``lp_straight`` open after that
edge and count 0 in both. The check's test for an X or Z uniform bit cannot
fire in two states.

The lane-PC summary line ends in 12 blanks in Verilator, which pads the empty
string of its "check off" note to the note's length. The verdicts read the
counts and are not affected.

Not checked
-----------

- The runs start from Verilator's zero state. A build with ``--x-initial
  unique`` and random or all-ones starts, as ``bench-verilator-starts`` runs
  the release testbench, was not made.
- Coverage and mutants were not run in the two-state build.
- Two-state and four-state traces were not compared run by run, for the
  reasons above.
