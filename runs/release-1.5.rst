release-1.5: make signoff from a clean checkout of the release commit
====================================================================

Release 1.5 is commit ``4e687b1``: the lower-power 850 MHz level
``wsched_lp`` (``runs/lp-01.rst``), signed off with
``signoff/wsched_lp.toml``, beside release 1.3, which stays the 850 MHz
product of record, and release 1.4, the 950 MHz grade, both rebuilt and
signed off again in the same run.

Release run
-----------

``make signoff`` ran in a fresh clone of ``4e687b1`` in ``/work``, beside the
locked limits, with an empty build folder linked to an empty folder under
``/var/cache``, an empty ``HOME`` and ``SIGNOFF_FLAGS=--release``. Release
1.3's chain and then the level ran on cores 0 to 7 with 8 threads, the grade
and then the level's lane-PC harness on cores 8 to 14 (the grade with 7
threads, the harness on cores 11 to 14), and the three whole sign-off runs
took turns. It started at 01:53:22 UTC on 2026-12-25 and exited 0 at
04:32:07 UTC (9,525 s, 2 h 39 min). Some of the project's own runs (the
harness on cores 0 to 3 for 25 minutes, one DRC draw of the level and 10
minutes of a second on cores 8 to 10) ran beside it on the same machine and lengthened it.

The earlier releases came out byte for byte, and each comparison failed on a
copy with one byte changed::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   eco2: GDS md5 caa095a5d3e8f032ce878adb8f741af4, release 1.3 caa095a5d3e8f032ce878adb8f741af4
   fast: GDS md5 58d01a0992e67a00f4f69d7534ad4a87, release 1.4 58d01a0992e67a00f4f69d7534ad4a87

The configurations of releases 1.0 to 1.3 resolved as at release 1.3
(``make configs-same``, which fails on its bad case).

The level's layout is the one that ``runs/lp-01.rst`` signed off in the
working build: GDS md5 ``11340e27507330bf15d3906ad3278875`` in both, with the
same stage results (routed +48.4 ps setup and +29.2 ps hold at SS, +11.2 ps
hold at FF in the flow's extraction; synthesis 12 s, routing 37 s).

Sign-off runs
-------------

The level's whole sign-off run (``signoff run signoff/wsched_lp.toml --out
build/signoff/wsched_lp -j 8 --release``) took 1,500 s, after release 1.3's
had released the lock::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  slack        42 of 42 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 495 s
   PASS  bench        16 of 16 items passed, 1016 s
   PASS  power        4 of 4 items passed, 1085 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  ir           3 of 3 items passed, 1213 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  clocks       16 of 16 items passed, 1499 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(lines cut: the other 15 checks passed as well). ``record`` held its
figures to the row of ``wsched_lp`` in ``runs/signoff.csv``: power 78.035
mW, setup +55.7 ps, hold +7.8 ps, 668,432 um of wire, 27.211 G lane-ops/s,
24.177 in the branch test, 6 cycles from select to issue. Sign-off's
mutants caught 29 of 30; the survivor is in ``runs/lp-01.rst``.

The grade's whole run (``wsched_fast``, 7 threads) took 2,578 s and gave
SIGNOFF PASS with 29 checks, and release 1.3's (``wsched_eco2``, 8 threads)
took 1,766 s and gave SIGNOFF PASS with 30, record among them in both.

The level's own checks
----------------------

In the same run, each seen to fail on its bad case: final floorplan in the
grade's form (core 202.500 x 135.000 um and die 208.980 x 139.320 um, release
1.3's; placed utilization 60.4%, SLVT 1.9% of 69,266 cells, 88 tied spare
flops out of the chains), the shift simulation through every chain (98,158
values, no error), insertion and skew at SS, TT and FF over 11,800 sinks
(212.3 to 267.5 ps and 55.1 ps at SS), the spare table and reach (14.71 um),
the gate-enable paths (macro gates +146.9 ps, register gates +87.1 ps at SS
in the flow's extraction), the feed points, and the four-state reset check of
the level's RTL and routed netlist (79 of 79 each). After the sign-off run:
drop at the sensor's pins VDDS 0.45% and VSS 1.39%; worst drop VDD 1.98%,
VSS 1.62%, VDDS 0.45%; the hand-off views read back with the model within
+0.95 / +0.47 / +0.43 ps of the flat block (+2.95 / +2.27 / +2.66 ps with a
port driver). Last, the level's LEF held release 1.3's size and all 618 pins
and 693 rectangles (``make lp-pin-check``, which fails on its moved pin), and
each of its Liberty views kept release 1.3's 6,274 pin figures and tables
(``make lp-views-compare``, which fails on its dropped arc), with new
figures; the largest change is ``iss_op[59]``'s fall transition at its
largest load (251.9 ps at SS, 294.9 at TT, 322.8 at FF). The grade's LEF and
views held release 1.3's pins and arcs as in ``runs/release-1.4.rst``.

The lane-PC harness
-------------------

On cores 11 to 14 after the grade, ``make lp-verify`` ran the harness as the
release commit has it::

   full, release 1.3: 1570 of 1570 runs pass, 6472608 commits judged, 4492115350 lane PCs compared
   full, patched: 1570 of 1570 runs pass, 6472608 commits judged, 4492115350 lane PCs compared
   full traces: 1570 of 1570 runs equal, 12925749 clk edges and 8585643 port changes compared
   directed traces: 20 of 20 runs equal, 173760 clk edges and 100389 port changes compared
   lp-coverage: 2775 of 2775 without the clock gates' test pins, which scan_en holds low in every run (100.0%)
   lp mutants: 24 killed, 1 equivalent, 0 survived, 0 in error of 25; equivalent: divergent_write_branch_lanes

Commit ``e116f0b``, after the release commit, added the check on the barrier
macros' enables and the 26th mutant; its own run is in
``runs/lp-verify-01.rst``. Nothing that the release builds or signs off
changed after ``4e687b1``: the later commits add that check, a summing
script for the power record, and records.

CI
--

``.ci/run`` took 799 s (13 min 19 s) on ``aafcf42``, in a fresh clone with
an empty build folder, an empty ``HOME`` and nothing but ``PATH`` from the
environment, beside the locked limits, against the 20 minute aim. The 850 MHz
half, with the level's steps after release 1.3's (its ``lock``, ``design``
and ``bench`` checks, its flow through global placement with its checks, the
equivalence of its placed netlist and the bad case, its early sign-off), took
798 s on cores 0 to 7; the grade's half, with the level's short port-trace
comparison and lane-PC check and their bad cases after the grade's steps,
took 434 s on cores 8 to 14::

   fast: ci steps passed in 434 s on cores 8-14
   850:  ci steps passed in 798 s on cores 0-7
   ci: make ci passed in 799 s
