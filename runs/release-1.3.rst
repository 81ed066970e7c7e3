release-1.3: make signoff from a clean checkout of the release commit
====================================================================

Release 1.3 is commit ``21125ba``: release 1.2's layout with change request
2, ``THROTTLE`` bit 17, wired from 23 spare cells in metal and vias only
(``runs/eco2-01.rst``). Its sources, scripts and limits are those of the
earlier candidate ``3a82014``; the two commits between them change only the
run records and the README. The third clean-checkout run below gave SIGNOFF
PASS for ``wsched_eco2`` and finished every step of ``make signoff``.

Release run
-----------

``make signoff`` ran in a fresh clone of ``21125ba``, beside the locked
limits, with an empty build folder linked to an empty folder under
``/var/cache``, an empty ``HOME``, ``SIGNOFF_FLAGS=--release``, and 8
threads pinned to cores 0 to 7. It started at 14:04:18 UTC on 2026-12-24 and
exited 0 at 15:40:17 UTC (96 minutes). The earlier releases came out byte
for byte, and each comparison failed on a copy with one byte changed::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3

Release 1.3's layout is byte for byte the one that ``runs/signoff-05.rst``
signed off: GDS md5 ``caa095a5d3e8f032ce878adb8f741af4``, final DEF sha256
``4ebe7fcbe798``, and ``doc/used_spares.csv`` written again unchanged. The
own checks passed in that run, and each failed on its bad case:

- the change's mutants: 11 killed, 0 survived, 0 not built of 11;
- the metal-only stage: 0 untouched base nets with changed wiring;
- spare reach of the unused spares: largest 14.96 um at (142.155, 103.545),
  99th percentile 12.55 um, median 6.78 um, 0 sites over 15 um;
- base-layer XOR against release 1.2: 16 base layers the same, 12 of 27
  layers at M1 and above differ (information only);
- scan: 9 chains, 1,327 to 1,329 flops on ``clk`` and 294 on ``ring_clk``,
  shift simulation through every chain;
- ``check-final``: 83 tied spare flops left out, the 5 used spare flops
  judged as functional flops;
- clock: insertion 201.9-251.0 / 153.0-189.7 / 126.7-159.9 ps over 10,671
  sinks, skew 49.2 / 36.7 / 33.3 ps at SS / TT / FF.

The whole sign-off run (``signoff run signoff/wsched_eco2.toml --out
build/signoff/wsched_eco2 -j 8 --release``) took 1,574 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        42 of 42 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  bench        16 of 16 items passed, 636 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  drc          3 of 3 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  constrained  19 of 19 items passed, 1573 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` held its figures to the row of ``wsched_eco2`` in
``runs/signoff.csv``: setup +38.5 ps, hold +9.8 ps, power 165.85 mW, 689,102
um of wire.

After it, in the same run:

- drop: VDD 1.74%, VSS 1.69%, VDDS 0.45%; at the sensor's pins VDDS 0.45%
  and VSS 1.56% (estimates, as in ``runs/signoff-05.rst``);
- hand-off views written, one corner a session, and ``handoff-check``
  passed: the model in the harness less the flat block +0.99 / -0.43 /
  +0.38 ps without a port driver, +2.53 / +1.93 / +2.14 ps with one;
- compared with release 1.2's views, rebuilt from its own sign-off
  parasitics in the same run: the LEF is equal; each Liberty view keeps its
  6,274 pin figures and tables, the largest change 3.16 ps (SS,
  ``ring_out_data[1]``), 5.36 ps and 6.26 ps (TT, FF, ``ring_clk`` minimum
  period);
- the sign-off run's own DRC draw: 0 markers in 59 windows, 6 of the 20
  changed windows among them (the draws of ``runs/drc-draws.rst`` reach 18).

Earlier attempts
----------------

``make signoff`` ran in a fresh clone of ``3a82014``, beside the locked
limits, with an empty build folder and ``SIGNOFF_FLAGS=--release``, 8 threads
pinned to cores 0 to 7 (the mutant checks on cores 8 to 11).

The first run started at 07:30 UTC on 2026-12-24. It rebuilt the three
earlier layouts with their GDS sums checked, ran the metal-only stage and
the own checks, and reached the whole sign-off run, where the machine's disk
filled at about 08:33 and ``exceptions``, ``clocks``, ``constrained``,
``drc`` and ``goals`` ended in errors. The disk held the DRC draws of
releases 1.2 and 1.3 and several earlier build folders, which were then
removed.

The second run started at 09:24. By the time it was stopped it had rebuilt releases 1.0,
1.1 and 1.2 byte for byte and passed every own check up to the base-layer
comparison::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   mutants: 11 killed, 0 survived, 0 not built of 11
   eco2: 0 untouched base nets changed wiring
   eco2: stage took 30 s
   eco2: doc/used_spares.csv is the stage's table

Its metal-only layout is byte for byte the one signed off in
``runs/signoff-05.rst``: GDS md5 ``caa095a5d3e8f032ce878adb8f741af4`` and
final DEF sha256 ``4ebe7fcbe798`` in both builds. It had not reached the
whole sign-off run, the hand-off views or their comparison with release
1.2's when it was stopped.

Release bars in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the second run, ``signoff run signoff/wsched_eco2.toml --release``
ran in the working build of the same commit (``--out
build/signoff/wsched_eco2-release``), on the layout that
``runs/signoff-05.rst`` signed off (DEF sha256 ``4ebe7fcbe798``, GDS md5
``caa095a5``), the same files that the clean run rebuilt. It ran from 10:02
to 10:30 UTC and exited 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 469 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` held the 22 main figures to the row of ``wsched_eco2`` in
``runs/signoff.csv``; setup +38.5 ps and hold +9.8 ps, power 165.85 mW and
689,102 um of wire are those of ``runs/signoff-05.rst``.

This is not the clean-checkout run: it reused the working build's layout,
resynthesis and patched sources, which the clean run rebuilds. The clean run of
``21125ba`` above closed it.
