release-1.3: make signoff from a clean checkout of the release commit
====================================================================

The candidate for release 1.3 is commit ``3a82014``: release 1.2's layout
with change request 2, ``THROTTLE`` bit 17, wired from 23 spare cells in
metal and vias only (``runs/eco2-01.rst``). Its clean-checkout release run
has not finished, so release 1.3 is not yet released.

Clean-checkout runs
-------------------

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

The second run started at 09:24. By the stop it had rebuilt releases 1.0,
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
final DEF sha256 ``4ebe7fcbe798`` in both builds. It had not reached the whole sign-off run, the hand-off views or their
comparison with release 1.2's when the session stopped.

Release bars in the working build
---------------------------------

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
resynthesis and patched sources, which the clean run rebuilds. The clean run
of ``3a82014`` stays open until it passes.
