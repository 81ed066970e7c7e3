Runs
====

``runs.csv`` has one row a run. Timing is at the slow corner (SS, 0.63 V,
100 C) in the functional mode, with ideal clocks and placement parasitics until
the clock tree is built. Hold is at SS as well until the clock tree, and from
then on the worst of SS and FF. A run that reached sign-off gives its figures
from ``signoff run``, the functional mode's setup at SS and its worst hold.
Area is the placed instance area, standard cells and macros, in um2. Overflow
and DRC count global and detailed routing, so they stay ``n/a`` until a run
routes. The commit column names the commit of the RTL, and a run whose RTL was
not committed has ``uncommitted`` there. Each run that decided something has a
record of its own, ``RUN.rst``.

``signoff.csv`` holds the figures of the last whole sign-off run, as
``signoff run --record`` wrote them.

``drc-draws.rst`` records the further draws of the DRC deck over the routed
layout and the windows that they cover, for the layouts of releases 1.0 to 1.3
and of the compact level. ``release-1.0.rst`` to ``release-1.6.1.rst`` record
the runs of the releases. ``eco-01.rst`` records the ECO stage of release 1.1
and ``signoff-03.rst`` its whole sign-off run. ``spares-01.rst`` records the
spare stage of release 1.2 and ``signoff-04.rst`` its whole sign-off run.
``eco2-01.rst`` records the metal-only stage of release 1.3 and
``signoff-05.rst`` its whole sign-off run. ``fast-01.rst`` records the 950 MHz
grade of release 1.4 from synthesis to its whole sign-off run, with its
comparison against release 1.3, and ``fast-grid-01.rst``, ``fast-
spares-01.rst`` and ``fast-bench-01.rst`` its grid change, its spare clusters
and its testbench. ``lp-power-01.rst`` breaks release 1.3's power into parts
and plans the lower-power level. ``lp-verify-01.rst`` records the level's
port-trace comparison with release 1.3's RTL, its lane-PC check, directed
runs, coverage and mutants, ``lp-verify-02.rst`` the same harness in the two-
state simulator, and ``lp-01.rst`` the level from synthesis to its whole sign-
off run, with its comparison against release 1.3. ``compact-01.rst`` records
the compact level of release 1.6. ``branch-power-01.rst`` gives the power of
releases 1.3, 1.5 and 1.6 by part on the branch test beside the workload, and
``stage-inputs-01.rst`` the flow variables and stage inputs of release 1.6.1.
``reset-bench-01.rst`` gives every level's function checks, four-state reset
checks, lane-PC harness and whole sign-off runs with the testbench's least
core reset of 16 cycles. ``meet-bench-01.rst`` gives the testbench, the
lane-PC harness, the function checks of releases 1.0 to 1.2 and the whole
sign-off runs with the bench whose ``meet`` run repeats its loops until a
fetch request has met a flush. ``clean-checkout-01.rst`` gives the runs of
``make signoff`` in clean checkouts with and without a ``build`` link.
The rows of the ECO, the spare stage and the metal-only stage give the stage's
own timing after routing, and its area is that of the placed cells and macros
as sign-off counts them.
