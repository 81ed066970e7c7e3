Runs
====

``runs.csv`` has one row a run. Timing is at the slow corner (SS, 0.63 V,
100 C) in the functional mode, with ideal clocks and placement parasitics until
the clock tree is built. Hold is at SS as well. Area is the placed instance
area, standard cells and macros, in um2. Overflow and DRC count global and
detailed routing, so they stay ``n/a`` until a run routes. A run whose RTL was
not committed has ``uncommitted`` in the commit column. Each run that decided
something has a record of its own, ``RUN.rst``.
