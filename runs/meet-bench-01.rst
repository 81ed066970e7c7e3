meet-bench-01: every level's checks with the locked bench's repeated meet loops
=================================================================================

The locked testbench's ``meet`` run now launches the second burst's loops and
barrier-heavy programs again, up to six rounds, while no fetch request has
been arbitrated in a flush cycle (``run_meet`` in ``tb/wsched_tb.sv``,
``ad86f17``). The run ends with a requirement that at least one such request
was met. This record gives the checks that ran with that bench: ``make
bench``, the lane-PC harness, the function checks of releases 1.0 to 1.2 and
``make signoff`` on ``3338129``. No RTL, constraint, limit or layout changed,
and every GDS was rebuilt as released.

Testbench
---------

``signoff lock``: 20 of 20 locked files equal, LOCK PASS. ``make bench`` ran
the 11 runs of release 1.0's bench in both simulators, and again with the
bench of ``a63f6fe`` in a worktree of its own. All 22 runs passed with each
bench, and each ran the same number of cycles with both (``meet`` 2,341 in
the two-state and 2,431 in the four-state simulator): at the default seed the
first round meets a request in a flush cycle, so no round is added.

Lane-PC harness
---------------

``make lp-verify`` in the four-state simulator, on cores 11 to 14, and
``make lp-verify-2state`` in the two-state simulator, on cores 13 and 14,
both inside ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - set
     - four-state
     - two-state
   * - full, 1,570 runs a RTL
     - 1,570 pass on each RTL; 1,570 traces equal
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

In the four-state simulator the ``meet`` run met 3 to 18 requests in a flush
cycle over seeds 1 to 51 on each RTL, the same count on both. Seed 2 took one
more round (57 launches against 37 at each other seed) and met 5; it judged
1,478 lane-PC commits with 0 problems. The lp_straight run clocks no PC bank
in the 4,478 cycles after its last launch pass. The short set
(``make lp-trace-short``) passed 82 of 82 runs on each RTL with 82 traces
equal.

``signoff/pending`` has no row (``3338129``). While it still listed
``lp-verify:meet.2``, the short set's verdicts failed on that row on both
RTLs, as they must: ``FAIL meet.2: passes, yet signoff/pending lists it as
lp-verify:meet.2; remove the row``.

The pending rows' bad cases (``make lp-pending-case``, ``c45f8e2``,
``ac4627d``) read ``tests/cases/lp_pending_wrong_quote.txt`` against the runs
of ``tests/cases/lp_wrong_pc.patch``, whose ``meet.2`` and ``branch_loop.1``
fail on the lane-PC check, and ``tests/cases/lp_pending_passing_run.txt``
against the patched RTL's short runs, where ``meet.2`` and ``meet.3`` pass.
Each row failed with its case's message (``not the failure that its pending
row quotes``, ``remove the row``). The target failed when the wrong-quote case
was read against the passing runs, and when ``signoff/pending`` was given as a
case.

Releases 1.0 to 1.2
-------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` ran for
``signoff/wsched.toml`` (cores 8-11, ``-j 4``) and
``signoff/wsched_eco1.toml`` (cores 12-14, ``-j 3``) side by side, then
``signoff/wsched_spares.toml`` (cores 8-14, ``-j 4``), each in a folder of its
own. Each ended SIGNOFF PARTIAL with its five checks passed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - check
     - ``wsched`` (1.0)
     - ``wsched_eco1`` (1.1)
     - ``wsched_spares`` (1.2)
   * - bench
     - 15 of 15 items, 134 s
     - 16 of 16, 139 s
     - 16 of 16, 132 s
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

Whole sign-off runs
-------------------

``make signoff`` ran in the working build, which held the results of
``runs/reset-bench-01.rst``, from 03:56:08 UTC on 2026-12-26, on the tree
that was committed as ``ad86f17`` to ``3338129`` while it ran. Release 1.3's
chain, the lower-power level and the compact level took cores 0 to 7, the
grade and the lane-PC harness cores 8 to 14. Each stage whose inputs' content
was unchanged was kept; the patched sources, the checks that read the bench
and each level's whole sign-off run ran again. The make exited 0 after
12,391 s. Every GDS was held to its release, each comparison failing on its
copy with one byte changed::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   eco2: GDS md5 caa095a5d3e8f032ce878adb8f741af4, release 1.3 caa095a5d3e8f032ce878adb8f741af4
   fast: GDS md5 58d01a0992e67a00f4f69d7534ad4a87, release 1.4 58d01a0992e67a00f4f69d7534ad4a87
   lp: GDS md5 11340e27507330bf15d3906ad3278875, release 1.5 11340e27507330bf15d3906ad3278875
   compact: GDS md5 f5e29c84c86c482d26290bb29cbbd874, release 1.6 f5e29c84c86c482d26290bb29cbbd874

Each level's whole sign-off run passed, ``bench`` (16 items),
``gatesim`` (24 items), ``coverage`` and ``mutants`` among its checks::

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
     - 165.854
     - 185.343
     - 78.040
     - 77.890

Each figure equals the one in ``runs/reset-bench-01.rst``. Mutant 28 still
survives the locked bench of ``wsched_lp`` and ``wsched_compact`` (bit 1 of a
constant in ``wsched_barrier_bank.sv`` line 131). The change requests'
mutants were all caught (``make eco-mutants``, 9 of 9; ``make
eco2-mutants``, 11 of 11). The four-state reset checks passed 79 of 79 on the
RTL of releases 1.0, 1.1 and 1.3 and on the RTL and routed netlist of the
grade and the lower-power level, and on the compact level's routed netlist,
each bad case failing as before. The pin checks and view comparisons of the
grade, the lower-power and the compact level, and ``compact-ports``, passed,
each with its bad case failing.

``make branch-power`` held each workload total to its whole run's figure and
measured the branch test at TT (mW): ``wsched_eco2`` 165.216 in 12,231
cycles, ``wsched_lp`` 85.411 in 12,133, ``wsched_compact`` 85.237 in 12,171,
each part as in ``runs/reset-bench-01.rst``. The compact level's figure
stays 0.237 mW over its 85 mW limit, which sign-off judges on the workload
(77.890 mW).

CI
--

``.ci/run`` passed in 1,181 s on ``3338129`` in a fresh clone with an empty
``HOME``, with both halves on cores 8 to 14 (``CI_850_CPUS``, ``FAST_CPUS``,
``LP_CPUS``, ``COMPACT_CPUS`` and ``XCHECK_CPUS`` set to 8-14, ``LPV_CORES``
to 8-11) while the compact level's whole sign-off run held cores 0 to 7. Its
short lane-PC runs passed 82 of 82 on each RTL, and ``make lp-pending-case``
failed the verdicts on each of the four bad rows, as it must. On ``155fa0d``,
this record's commit, ``.ci/run`` passed in 896 s on all 15 cores in a fresh
clone with an empty ``HOME``.

Not run
-------

No release run was made, and ``runs/signoff.csv`` keeps release 1.6.1's
figures. No DRC draw and no layout stage ran beyond what ``make signoff``
remade. The four-state reset check did not run on the routed netlists of
releases 1.0 to 1.3, which ``make signoff`` does not ask for.
