Sign-off of the spare layout
============================

``make signoff-run`` with ``signoff/wsched_spares.toml`` ran on the layout of
``runs/spares-01.rst`` (final DEF sha256 ``3873d4bf50f7``, GDS md5
``e273001a44a142b3122bf8c258571aa3``), in the build of the checkout on 8
threads. The first run, of commit ``c28acf1``, gave::

   PASS  frozen       8 of 8 items passed, 320 s
   PASS  goals        12 of 12 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wsched_spares: run once with --record, and commit it
   SIGNOFF FAIL wsched_spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed. The second run, with ``--record``, on
the same layout in the same build, after commit ``a02d88d``, gave::

   PASS  frozen       8 of 8 items passed
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wsched_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in about 23 min, with two DRC draws and other jobs beside it on the machine. Its
figures equal the first run's, and ``runs/signoff.csv`` holds them.

Frozen and goals
----------------

``frozen`` compared the final DEF with release 1.1's: placement, clock tree,
netlist, logic, pins, pin order and outline showed 0 changes, and the except
list ``spare_*`` allowed 1,144 netlist changes, 88 in the clock tree (the
spare flops' tied clock pins) and 88 in the logic (the spare flops). The
goals held at 0 cells moved, removed and resized, 1,144 cells added and 88
nets rerouted, the 88 tie nets.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``runs/release-1.1.rst``)
     - release 1.2 (this run)
   * - setup WNS, ``func``, SS / TT / FF
     - +38.5 / +279.0 / +360.9 ps
     - +38.5 / +279.1 / +361.7 ps
   * - hold WNS, ``func``, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - setup WNS, ``shift`` (recovery of ``rst_n``), SS / TT / FF
     - +921.9 / +990.0 / +1,023.5 ps
     - +922.6 / +989.8 / +1,022.8 ps
   * - hold WNS, ``shift``, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - clock insertion over 10,668 sinks, SS / TT / FF (``make clocks``)
     - 201.9-251.0 / 153.0-189.7 / 126.7-159.9 ps
     - the same
   * - clock skew, SS / TT / FF (``make clocks``)
     - 49.1 / 36.7 / 33.3 ps
     - 49.2 / 36.7 / 33.3 ps
   * - hand-off models less the flat block, SS / TT / FF (``make handoff-check``)
     - +0.99 / -0.43 / +0.38 ps, +2.53 ps with a port driver
     - +0.99 / -0.43 / +0.38 ps, +2.54 ps with a port driver
   * - Liberty figures against release 1.1's at common index points, SS / TT / FF (``make views-compare``)
     -
     - 1.0 / 0.65 / 0.46 ps at most, all on ``iss_mask[23]`` clock to output; LEF equal byte for byte
   * - mean arrival at the port registers, ``clk`` / ``ring_clk``
     - 205 / 94, 156 / 68, 130 / 54 ps
     - the same
   * - port skew of ``clk`` at SS, clock slew at TT
     - 19.5 ps, 44.8 ps
     - the same
   * - static drop, VDD / VSS / VDDS
     - 1.74 / 1.69 / 0.45%
     - the same
   * - drop at the sensor's VDDS / VSS pins (``make sensor-ir``)
     - 0.45 / 1.56%
     - the same
   * - power at TT on the workload
     - 165.8 mW
     - 165.8 mW
   * - placed cells, cell area
     - 70,046
     - 71,190, 9,783.1 um2
   * - wire length, vias
     -
     - 688,811 um, 879,032

The setup figures at TT and FF, and the recovery of ``rst_n`` at every
corner, moved by at most 0.8 ps, and hold did not move. The worst paths are
those of release 1.1. The tie wires run beside base wires that had no
neighbour there before. Comparing the SS extraction of both layouts, 2,909
base nets changed, 71 clock leaf nets among them: 2,763 gained up to 0.17 fF
each, and 146 lost up to 0.08 fF where a tie wire came between them and a
base neighbour. The paths' delays and their clocks' arrivals
moved by those fractions of a picosecond, and so did the clock skew at SS
and the models' clock-to-output times. The largest model change, 1.0 ps on
``iss_mask[23]`` at SS, is the clock to output of a port whose register's
output net (``_000574_``) gained 0.08 fF, 12% of its capacitance, beside a
tie wire; the models still agree with the flat block of this layout within the
figures above. The spare cells are neither clock
sinks nor on any timed path, since every input is tied and every output open.
The power and drop figures do not move at the shown precision: 88 tie cells
and 1,056 logic cells with constant inputs add only leakage.
