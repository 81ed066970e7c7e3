clean-checkout-01: make signoff from a clean checkout without a build link
=========================================================================

``make signoff`` exited with 2 in a clean checkout of ``a4c8f28``. This
record gives the cause, the change and the runs that followed. No RTL,
constraint, limit or layout changed.

Cause
-----

In a fresh clone with no ``build`` link, make creates ``build/`` as a folder
of the checkout. ``eco/mutants.py``, which ``make eco-mutants`` runs inside
the 850 MHz half of ``make signoff``, refused any build folder inside the
repository. Run alone in a fresh clone of ``a4c8f28``, as that target runs
it, it exited 1 with::

   the build folder /tmp/t43/build/eco/mutants is inside /tmp/t43

That half of the run stops there, while the other half (the 950 MHz grade
and the lane-PC harness) runs to its end, so the output ends with the
harness's lines and then ``make: *** [Makefile:366: signoff] Error 2``. The
error line of the failing target names no FAIL. The FAIL lines that the
output does hold came from bad cases, each followed by a line saying that
its check fails on it, as it must: the damaged hand-off views
(``tests/cases/handoff_bad_views.py``) give the ``no_such_cell/D``,
``dec_valid`` and port-driver lines.

Changes
-------

- ``eco/mutants.py`` takes a build folder inside the repository's own
  ``build`` folder. It still refuses one elsewhere in the repository, the
  build folder itself and one inside the sources: in a fresh clone it
  stopped on ``rtl/x``, on ``build`` and on ``build/eco/src/x`` with
  ``--sources build/eco/src``, and went on with ``build/eco/mutants``.
- A bad case shows what its check caught as ``caught: ...`` lines, without
  the words FAIL and ERROR, through ``flow/caught.py``; the four-state reset
  checks' bad cases and the scan shift case show only their failed checks,
  not their whole logs. ``caught.py`` fails on a missing log or when no line
  matches; ``make caught-case`` (in ``make flow-ci``) passed, and failed on
  a display that always passes and on one that fails with another message.
- A first version of the display was a shell script, ``flow/caught.sh``.
  The first run below stopped on it in ``make flow-commands`` (``neither
  Tcl, SDC, make, Python nor documentation``), and it became
  ``flow/caught.py``; ``make flow-commands``, ``script-reads`` and their bad
  cases then passed.

Run with a build link, ``a4c8f28``
----------------------------------

A fresh clone of ``a4c8f28`` in ``/work``, ``build`` linked to an empty
folder under ``/var/cache``, an empty ``HOME`` and nothing but ``PATH`` and
the kit, flow and Python paths in the environment, ran ``make signoff`` from
20:32 UTC on 2026-12-26. It was stopped by hand at 23:02, in the four-state
reset checks of ``wsched_lp``, to free the cores for the runs below. Up to
there no check failed: the GDS of releases 1.0 to 1.5 came out with their
released md5, ``wsched_fast`` (29 passed) and ``wsched_eco2`` (30 passed)
gave SIGNOFF PASS, 44 bad cases failed as they must, and the lane-PC harness
passed its full, directed, coverage and mutant sets in the four-state
simulator and its full and directed sets in the two-state one.

Run without a build link, ``405b6e0``
-------------------------------------

A fresh clone of ``e72bafa`` in ``/work`` with no ``build`` link ran ``make
signoff`` from 23:03 and stopped at ``make flow-commands`` as above. A fresh
clone of ``405b6e0``, set up the same way, ran it from 23:08:38 UTC.
``build/`` was made by the run as a folder of the checkout.

By 02:07, when this record was written, it had passed every step that it
reached, with no check failed:

- configurations of releases 1.0 to 1.5 resolved as at releases 1.3 and 1.5;
- GDS md5 as released: 1.0 ``355951f1...``, 1.1 ``b091f7da...``, 1.2
  ``e273001a...``, 1.3 ``caa095a5...``, 1.4 ``58d01a09...``, 1.5
  ``11340e27...``, each comparison failing on a copy with one byte changed;
- ECO mutants 9 of 9 and 11 of 11 killed, in ``build/eco/mutants`` and
  ``build/eco2/mutants`` inside the checkout, each with its equivalent-mutant
  case failing as it must;
- four-state reset checks 79 of 79 on the RTL and on the grade's routed
  netlist, the bad RTL 6 and the bad netlist 33 failed;
- SIGNOFF PASS ``wsched_fast`` (29 passed) and ``wsched_eco2`` (30 passed),
  with workload power 185.343 and 165.854 mW and 100% of the mutants, then
  the drop at the sensor, the hand-off checks and the view comparisons of
  release 1.3;
- lane-PC harness, four-state: full set 1,570 of 1,570 on each RTL with
  1,570 traces equal, directed 20 of 20, coverage 2,775 of 2,775 without the
  clock gates' test pins, lanes-unit mutants 25 killed, 1 equivalent, 0
  survived; two-state: full set 1,570 of 1,570 and directed 20 of 20 on each
  RTL, traces equal;
- ``wsched_lp`` from synthesis: GDS as released, its own checks and bad
  cases, its four-state reset checks; its whole sign-off run had started.

47 bad cases had failed as they must. Outside echoed command lines and the
evidence of killed mutants, no line of the output held FAIL or ERROR. The
compact level, the pin and view comparisons of the three later levels and
the branch-test power were not reached; the run had not ended when the
changes landed, and whether it ends is not recorded here.

CI
--

CI_By 02:07, when this record was written, it had passed every step that it
reached, with no check failed:

- configurations of releases 1.0 to 1.5 resolved as at releases 1.3 and 1.5;
- GDS md5 as released: 1.0 ``355951f1...``, 1.1 ``b091f7da...``, 1.2
  ``e273001a...``, 1.3 ``caa095a5...``, 1.4 ``58d01a09...``, 1.5
  ``11340e27...``, each comparison failing on a copy with one byte changed;
- ECO mutants 9 of 9 and 11 of 11 killed, in ``build/eco/mutants`` and
  ``build/eco2/mutants`` inside the checkout, each with its equivalent-mutant
  case failing as it must;
- four-state reset checks 79 of 79 on the RTL and on the grade's routed
  netlist, the bad RTL 6 and the bad netlist 33 failed;
- SIGNOFF PASS ``wsched_fast`` (29 passed) and ``wsched_eco2`` (30 passed),
  with workload power 185.343 and 165.854 mW and 100% of the mutants, then
  the drop at the sensor, the hand-off checks and the view comparisons of
  release 1.3;
- lane-PC harness, four-state: full set 1,570 of 1,570 on each RTL with
  1,570 traces equal, directed 20 of 20, coverage 2,775 of 2,775 without the
  clock gates' test pins, lanes-unit mutants 25 killed, 1 equivalent, 0
  survived; two-state: full set 1,570 of 1,570 and directed 20 of 20 on each
  RTL, traces equal;
- ``wsched_lp`` from synthesis: GDS as released, its own checks and bad
  cases, its four-state reset checks; its whole sign-off run had started.

47 bad cases had failed as they must. Outside echoed command lines and the
evidence of killed mutants, no line of the output held FAIL or ERROR. The
compact level, the pin and view comparisons of the three later levels and
the branch-test power were not reached; the run had not ended when the
changes landed, and whether it ends is not recorded here.
