release-1.6.1: make signoff from a clean checkout of the release commit
========================================================================

Release 1.6.1 is commit ``747b232``, a hand-off clean-up of release 1.6. It
changes no RTL, constraint, limit or layout. The shared stage scripts take
the compact level's row count and density as flow variables, the source
copies and synthesis stamps follow the files that each stage reads, and
``make signoff`` holds the compact level to release 1.6's GDS and measures
the branch test's power (``runs/stage-inputs-01.rst``,
``runs/branch-power-01.rst``).

Release run
-----------

``make signoff`` ran in a fresh clone of ``747b232`` in ``/work``, beside the
locked limits, with an empty build folder linked to an empty folder under
``/var/cache``, an empty ``HOME`` and ``SIGNOFF_FLAGS=--release``. Release
1.3's chain, the lower-power level and then the compact level ran on cores 0
to 7 with 8 threads, the grade and the lane-PC harness on cores 8 to 14, and
the four whole sign-off runs took turns. The branch test's power ran last,
four jobs at a time on cores 0 to 14. It started at 12:48:05 UTC on
2026-12-25 and exited 0 at 15:54:10 UTC (11,165 s, 3 h 6 min).

Every earlier release came out byte for byte, and each comparison failed on
a copy with one byte changed::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   eco2: GDS md5 caa095a5d3e8f032ce878adb8f741af4, release 1.3 caa095a5d3e8f032ce878adb8f741af4
   fast: GDS md5 58d01a0992e67a00f4f69d7534ad4a87, release 1.4 58d01a0992e67a00f4f69d7534ad4a87
   lp: GDS md5 11340e27507330bf15d3906ad3278875, release 1.5 11340e27507330bf15d3906ad3278875
   compact: GDS md5 f5e29c84c86c482d26290bb29cbbd874, release 1.6 f5e29c84c86c482d26290bb29cbbd874
   compact-gds-check fails on a GDS with one byte changed, as it must

The release 1.6 comparison is new in this release. The configurations of
releases 1.0 to 1.3 resolved as at release 1.3 and those of releases 1.4 and
1.5 as at release 1.5 (``make configs-same``). ``make script-reads`` passed
and failed on its bad cases, and the source copies left out only the review
section of release 1.1's patch (``copy_patch: doc/design_review.rst is not in
the copy``).

Sign-off runs
-------------

Each level's whole run gave SIGNOFF PASS, ``lock`` and ``record`` among its
checks, with the same figures as release 1.6's run::

   SIGNOFF PASS wsched_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wsched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wsched_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The compact level's run recorded 77.886 mW, setup +48.7 ps and hold +11.5 ps,
25,405 um2 of die, 6.4989e+05 um of wire and 27.211 G lane-ops/s. Its mutant 28
survives the locked bench, as in release 1.6. The own checks of every level
passed as in release 1.6, each seen to fail on its bad input, and so did the
pin checks and Liberty comparisons against each level's source release.

Branch test
-----------

The branch test's power came out as in ``runs/branch-power-01.rst``, each
total equal to its run's figure and each workload total equal to sign-off's
(mW at TT)::

   branch power: total     165.851   165.214   78.035   85.406   77.886   85.232
                           1.3 work  1.3 br    1.5 work 1.5 br   1.6 work 1.6 br
   branch power: fails on tests/cases/branch_power_cut_line and on a missing run folder, as it must

Release 1.6's branch-test figure is 0.232 mW over its 85 mW limit, which
sign-off judges on the workload (77.886 mW). It is listed as open in the
README.

Not checked
-----------

The two-state lane-PC harness (``runs/lp-verify-02.rst``) came after the
release commit and is not part of this run. The DRC draws of the compact
level ran in the working build on the same GDS (``runs/drc-draws.rst``).
