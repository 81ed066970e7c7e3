signoff-03: the ECO's whole sign-off run
========================================

``make signoff-run SIGNOFF_FLAGS=--record`` ran ``signoff/wsched_eco1.toml``
on the ECO's layout of ``runs/eco-01.rst`` (second edits), built in the
working checkout at commit ``e59e466`` from release 1.0's rebuilt layout, 8
threads on cores 0 to 7, ending at 19:15 UTC on 2026-12-23. The verdict
was SIGNOFF PASS with 29 checks passed, and the run wrote the 20 figures of
``wsched_eco1`` into ``runs/signoff.csv``. The own checks of the layout ran
just before it: ``check-final``, ``scan-sim`` and ``clocks`` with their bad
cases, and ``bumps-current``.

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS wsched_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: cells_added 26, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 51

Every timing, clock and drop figure equals release 1.0's to the last digit
given. The worst paths are those of release 1.0, and no path through the new
cells is near them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``runs/release-1.0.rst``)
     - ECO (this run)
   * - setup WNS, func, SS / TT / FF
     - +38.5 / +279.0 / +360.9 ps
     - +38.5 / +279.0 / +360.9 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - setup WNS, shift, SS / TT / FF
     - +921.9 / +990.0 / +1,023.5 ps
     - +921.9 / +990.0 / +1,023.5 ps
   * - clock insertion, SS / TT / FF (``make clocks``)
     - 201.9-251.0 / 153.0-189.7 / 126.7-159.9 ps over 10,665 sinks
     - the same over 10,668 sinks
   * - skew, SS / TT / FF
     - 49.1 / 36.7 / 33.3 ps
     - 49.1 / 36.7 / 33.3 ps
   * - static drop, VDD / VSS / VDDS
     - 1.74 / 1.69 / 0.45%
     - 1.74 / 1.69 / 0.45%
   * - registers, synthesized cells
     - 10,916, 59,016
     - 10,919, 59,190 (the patched RTL resynthesized)
   * - placed cells, cell area
     - 70,020, 9,662.0 um2
     - 70,046, 9,665.0 um2
   * - wire length
     - 687,884 um
     - 688,175 um
   * - power at TT, workload
     - 165.9 mW
     - 165.8 mW
   * - testbench runs, coverage of lines and branches, mutants
     - 11, 100% and 99.7%, 30 of 30 and 20 of 20
     - 12, 100% and 99.7%, 30 of 30 and 20 of 20

The bench's cycle count rose from 9,408 to 9,514 because every run now reads
``EVENTS`` at its end. The synthesized cell count is that of the patched RTL
resynthesized for the equivalence check, which is not the layout's netlist.
