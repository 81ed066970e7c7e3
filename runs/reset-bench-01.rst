reset-bench-01: every level's function checks with the least core reset of 16 cycles
=====================================================================================

The specification gives ``rst_n`` a minimum length of 16 ``clk`` cycles
(``doc/interface.rst``, Resets), and the locked testbench now resets the core
for that length wherever it tests the least reset (``CORE_RESET_CYCLES`` in
``tb/wsched_tb.sv``, ``RESET_CYCLES`` in ``tb/wsched_xcheck_tb.sv``). Its
sweep of a core reset across a ring write's crossing fails any write that
lands after the reset, whatever its status. This record gives the checks of
every level that ran with those benches: the whole runs on ``2af1ea2``, the
checks of releases 1.0 to 1.2 with the benches of ``62b377a``, and the
lane-PC harness on ``967db78``. No RTL, constraint, limit or layout changed,
and every GDS was rebuilt as released.

The old length fails
--------------------

Release 1.3's patched sources (``make eco2-src``) with a copy of the bench
whose ``CORE_RESET_CYCLES`` is 4 were built in the two-state simulator and
run with ``+test=resets +seed=1``. The run ends ``BENCH FAIL`` at both
periods, each failure a write answered with status 0 that landed after a
core reset that began while it crossed::

   +period_ns=1.176: 8 failures, first "write answered status 0 landed after a core reset that began 24.1 ns into it"
   +period_ns=1.052: 12 failures, first "write answered status 0 landed after a core reset that began 21.7 ns into it"

With the locked constant of 16 the same run passes on every level below.

Releases 1.0 to 1.2
-------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4`` ran for
``signoff/wsched.toml``, ``signoff/wsched_eco1.toml`` and
``signoff/wsched_spares.toml`` side by side, on cores 0-3, 4-7 and 8-11,
each in a folder of its own. Each ended SIGNOFF PARTIAL with its five checks
passed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - check
     - ``wsched`` (1.0)
     - ``wsched_eco1`` (1.1)
     - ``wsched_spares`` (1.2)
   * - bench
     - 15 of 15 items, 68 s
     - 16 of 16, 81 s
     - 16 of 16, 72 s
   * - lines, branches
     - 100% (802), 99.693% (325 of 326)
     - 100% (811), 99.698% (330 of 331)
     - 100% (811), 99.698% (330 of 331)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - workload, branch test (G lane-ops/s)
     - 27.211, 24.177
     - 27.211, 24.177
     - 27.211, 24.177

The one branch not reached is the ``then`` arm at ``rtl/wsched_throttle.sv``
line 46 in each. ``make bench`` ran release 1.0's bench in both
simulators: 11 of 11 runs passed in each, ``resets`` in 26,988 cycles in the
two-state and 27,086 in the four-state simulator.

Whole sign-off runs
-------------------

``make signoff`` ran in the working build from an empty build folder,
started at 23:00:30 UTC on 2026-12-25, with release 1.3's chain, the
lower-power level and the compact level on cores 0 to 7 and the grade on
cores 8 to 14. Every GDS came out as released, and each comparison failed on
its copy with one byte changed::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   eco2: GDS md5 caa095a5d3e8f032ce878adb8f741af4, release 1.3 caa095a5d3e8f032ce878adb8f741af4
   fast: GDS md5 58d01a0992e67a00f4f69d7534ad4a87, release 1.4 58d01a0992e67a00f4f69d7534ad4a87
   lp: GDS md5 11340e27507330bf15d3906ad3278875, release 1.5 11340e27507330bf15d3906ad3278875
   compact: GDS md5 f5e29c84c86c482d26290bb29cbbd874, release 1.6 f5e29c84c86c482d26290bb29cbbd874

Each level's whole sign-off run passed, ``bench`` (the release's 12 runs),
``gatesim`` (24 items: every run on the synthesized and the routed netlist,
from three random starts and all ones), ``coverage`` and ``mutants`` among
its checks::

   SIGNOFF PASS wsched_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wsched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wsched_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - ``wsched_eco2``
     - ``wsched_fast``
     - ``wsched_lp``
     - ``wsched_compact``
   * - lines, branches
     - 100% (821), 99.703%
     - 100% (821), 99.703%
     - 100% (834), 99.707%
     - 100% (834), 99.707%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - workload, branch test (G lane-ops/s)
     - 27.211, 24.177
     - 30.418, 27.027
     - 27.211, 24.177
     - 27.211, 24.177
   * - workload cycles
     - 9,518
     - 9,566
     - 9,518
     - 9,518
   * - power at TT on the workload (mW)
     - 165.854 (165.851)
     - 185.343 (185.34)
     - 78.040 (78.035)
     - 77.890 (77.886)

The figures in brackets are release 1.6.1's run (``runs/signoff.csv``). The
workload run takes 9,518 cycles at 1,176 ps, 4 more than in that run, and
9,566 at 1,052 ps, as in it; the workload's power moved by at most 0.005 mW.
The one branch not reached is the ``then`` arm at ``wsched_throttle.sv`` line
57 in each. Mutant 28 still survives the locked bench of ``wsched_lp`` and
``wsched_compact`` (bit 1 of a constant in ``wsched_barrier_bank.sv`` line
131). The mutants of
the change requests were all caught again (``make eco-mutants``, 9 of 9;
``make eco2-mutants``, 11 of 11), each target failing on its bad case.

Four-state checks
-----------------

The four-state reset check holds ``rst_n`` for 16 cycles. It passed on the
RTL of releases 1.0 (``make xcheck``), 1.1 (``eco-xcheck``) and 1.3
(``eco2-xcheck``), on the RTL and the routed netlist of the grade
(``fast-xcheck``) and the lower-power level (``lp-xcheck``), and on the
routed netlist of the compact level (``compact-xcheck``), whose RTL is the
lower-power level's: 79 of 79 checks each. The bad cases failed as
they must (RTL with a register left without reset, 73 passed and 6 failed;
netlist with the same flops' inputs open, 46 passed and 33 failed).

Lane-PC harness
---------------

``make lp-verify`` in the four-state simulator, on cores 11 to 14, and
``make lp-verify-2state`` in the two-state simulator, on cores 8 to 10:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - set
     - four-state
     - two-state
   * - full, 1,570 runs a RTL
     - 1,569 pass on each RTL, ``meet.2`` fails as listed; 1,570 traces equal
     - 1,570 pass on each RTL; 1,570 traces equal
   * - directed, 20 runs
     - 20 pass, 20 traces equal
     - 20 pass, 20 traces equal
   * - lanes-unit mutants
     - 25 killed, 1 equivalent, 0 survived
     - not run
   * - toggle coverage of the new nets
     - 2,775 of 2,775 without the clock gates' test pins
     - not run

``meet.2`` is the locked bench's ``meet`` run with seed 2. In the four-state
simulator it ends with ``FAIL cycle 2516: run did not reach: request in the
cycle of a flush`` on release 1.3's RTL and on the patched RTL alike. The
bench's ``meet`` run counts 0 such requests at that seed, against 3 to 18 at
seeds 1 and 3 to 51; in the two-state simulator seed 2 counts 10. Its port
traces are equal, and its lane-PC check judged 1,018 commits with 0
problems. The run stays in the short and the full set, and stands in
``signoff/pending`` as ``lp-verify:meet.2``. The harness's verdicts accept it
only when it fails with the quoted line and no other, and fail on a row for a
run that passes (``make lp-pending-case``, in CI). The lp_straight run still
clocks no PC bank in the 4,478 cycles after its last launch pass.

Order of the runs
-----------------

``make signoff`` started at 23:00:30 UTC on 2026-12-25 on ``2af1ea2``. Its
grade side stopped at ``make lp-verify`` on ``meet.2`` (above), while the
other side ran on to the compact level's hand-off views and drop record. The
make exited 2 at 02:13:20 UTC (11,553 s), before its last steps. After the
harness change (``ef305c4``, ``967db78``), ``make lp-verify lp-pending-case``
and ``make lp-verify-2state lp-verify-2state-ci`` passed, and the last steps
of ``make signoff`` ran by hand in the same build, in its order:

- ``fast-``, ``lp-`` and ``compact-pin-check`` with their cases: each level's
  LEF keeps its source release's pins, each check failing on
  ``tests/cases/lef_moved_pin.py``;
- ``fast-``, ``lp-`` and ``compact-views-compare`` with their cases, and
  ``compact-ports`` with its case: the timing views keep the source release's
  pins and arcs;
- ``make -j4 branch-power branch-power-case``. It failed first, as the
  workload totals were no longer release 1.6.1's sign-off figures (``FAIL
  wsched_eco2 workload: total 165.854 mW is not sign-off's 165.851 mW``).
  With the figures of these runs in ``tools/branch_power.mk`` (``130f50c``)
  it passed, each workload total equal to its whole run's.

Branch-test power at TT, mW, workload and branch test (release 1.6.1's
figures in ``runs/branch-power-01.rst``)::

   part                  1.3 work  1.3 br   1.5 work  1.5 br   1.6 work  1.6 br
   clock tree               4.957   4.755     4.164    3.993     3.978    3.819
   register clock pins     10.451  10.035     8.202    7.755     8.198    7.750
   other logic              1.922   1.862     1.826    1.927     1.860    1.949
   logic leakage            0.030   0.028     0.039    0.037     0.045    0.043
   macros dynamic          96.157  96.199    11.473   19.363    11.473   19.340
   macros leakage           2.836   2.836     2.836    2.836     2.836    2.836
   limits' macro power     49.500  49.500    49.500   49.500    49.500   49.500
   total                  165.854 165.216    78.040   85.411    77.890   85.237
   cycles                   9,518  12,231     9,518   12,133     9,518   12,171

The compact level's branch-test figure is 0.237 mW over its 85 mW limit,
which sign-off judges on the workload (77.890 mW). The PC banks, context B
and the barrier macros take 7.859 mW of it.

CI
--

``.ci/run`` passed in 990 s on ``967db78`` in a fresh clone with an empty
``HOME``, with both halves on cores 8 to 14 (``CI_850_CPUS``, ``FAST_CPUS``,
``LP_CPUS``, ``COMPACT_CPUS`` and ``XCHECK_CPUS`` set to 8-14, ``LPV_CORES``
to 8-11) while the compact level's sign-off run held cores 0 to 7. On
``9156995``, this record's commit, ``.ci/run`` passed in 840 s on all 15
cores in a fresh clone with an empty ``HOME``; its short lane-PC runs show
``meet.2`` as PENDING on both RTLs, and ``make lp-pending-case`` failed the
verdicts on both bad rows, as it must.

Not run
-------

No release run was made, and ``runs/signoff.csv`` keeps release 1.6.1's
figures, which each run's ``record`` check found within 2%. No further DRC
draw ran. The four-state reset check did not run on the routed netlists of
releases 1.0 to 1.3, which ``make signoff`` does not ask for.
