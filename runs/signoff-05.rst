Sign-off of the metal-only layout
=================================

``make signoff-run`` with ``signoff/wsched_eco2.toml`` and ``--record`` ran on
the layout of ``runs/eco2-01.rst`` (final DEF sha256 ``4ebe7fcbe798``, GDS md5
``caa095a5d3e8f032ce878adb8f741af4``), in the build of commit ``511c1ad`` on 8
threads, with DRC draws beside it on the machine. It took 30 min::

   PASS  frozen       9 of 9 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 681 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wsched_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Two earlier runs failed. The first, on the layout whose used flops kept
their spare names (``build/signoff/wsched_eco2-try1``), failed ``rtl`` and the
bench, coverage, mutants and gate-level runs of the old testbench, whose
``+test=ring`` reads THROTTLE with bit 17 held at 0 (``runs/eco2-01.rst``).
The second, with the flops renamed to register names without the netlist's
escaped brackets, stopped in ``power`` and ``ir``::

   ERROR power        0 of 1 items passed, 1202 s
           error run: the parasitics do not fit the layout (instance u_ring.frame_data\[17\]$_DFFE_PP_:SI not found)

The stage now writes ``u_ring.frame_data\[17\]$_DFFE_PP_`` as the netlist's
other bus registers are written, which changes names only.

Frozen, goals and equivalence
-----------------------------

``frozen`` compared the final DEF with release 1.2's: ports, netlist, clock
tree, placement, base layers, pins, pin order and outline showed 0 changes
outside the 33 names of the except list, and every name on the list matched
a change. The goals held at 5 cells added and 5 removed (the five used flops
under their register and spare names), 0 moved, 0 resized and 56 nets
rerouted, the stage's count. ``equiv`` and ``rtl`` proved all 10,924
registers, 263 outputs and 3,043 macro inputs, the five new registers
included.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``runs/release-1.2.rst``)
     - release 1.3 (this run)
   * - setup WNS, ``func``, SS / TT / FF
     - +38.5 / +279.1 / +361.7 ps
     - +38.5 / +282.4 / +363.6 ps
   * - hold WNS, ``func``, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - setup WNS, ``shift`` (recovery of ``rst_n``), SS / TT / FF
     - +922.6 / +989.8 / +1,022.8 ps
     - +922.3 / +989.8 / +1,023.1 ps
   * - hold WNS, ``shift``, SS / TT / FF
     - +22.1 / +19.5 / +9.8 ps
     - +22.1 / +19.5 / +9.8 ps
   * - clock insertion, SS / TT / FF (``make clocks``)
     - 201.9-251.0 / 153.0-189.7 / 126.7-159.9 ps over 10,668 sinks
     - the same over 10,671 sinks
   * - clock skew, SS / TT / FF (``make clocks``)
     - 49.2 / 36.7 / 33.3 ps
     - the same
   * - clock slew at TT, port skew of ``clk`` at SS
     - 44.8 ps, 19.5 ps
     - the same
   * - drop VDD / VSS / VDDS (``ir``)
     - 1.74 / 1.69 / 0.45%
     - the same
   * - drop at the sensor's VDDS / VSS pins (``make sensor-ir``)
     - 0.45 / 1.56%
     - the same
   * - power at TT, workload
     - 165.85 mW
     - 165.85 mW
   * - wire length
     - 688,811 um
     - 689,102 um
   * - timed endpoints
     - 49,585
     - 49,605

The worst setup path at SS (context B's read data into the stage-3
candidates) and every hold figure are release 1.2's. The worst setup figures
at TT and FF moved by +3.3 and +1.9 ps and the recovery of ``rst_n`` by 0.3
ps, on paths far from the change; they moved with the extraction of the
nets beside the 56 rerouted ones, as the tie nets moved them in release 1.2,
and were not traced further. The three core flops add three sinks to leaves
53, 85 and 89 of ``clk``, which moved no insertion or skew figure by 0.1 ps.
The 20 more timed endpoints come with the five flops. The stop paths from ``u_throttle.alarm_stop`` are not among the worst
at any corner.

Hand-off views
--------------

``make handoff`` wrote the views from this run's extraction, ``make
handoff-check`` read them back, and ``make views-compare`` compared them with
release 1.2's, written the same way from release 1.2's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - LEF
     - ``d9d9e6ed``
     - equal to release 1.2's, byte for byte
   * - Liberty pins and arcs
     - 6,274 pin figures and tables at each corner
     - the same 6,274 pin figures and tables at each corner
   * - largest change at shared index points, SS / TT / FF
     - against release 1.1: 1.0 / 0.65 / 0.46 ps
     - against release 1.2: 3.16 ps (``ring_out_data[1]`` clock to output) / 5.36 ps / 6.26 ps
       (``ring_clk`` minimum period)
   * - model less flat block, SS / TT / FF
     - +0.99 / -0.43 / +0.38 ps
     - +0.99 / -0.43 / +0.38 ps
   * - the same with a port driver, largest
     - +2.54 ps
     - +2.53 ps

The two ring registers add sinks to leaves 6 and 8 of ``ring_clk`` and new
paths on that clock, so the ring's minimum period in the models grows by up
to 6.3 ps, to about 0.52 ns against the 5 ns period, and ``ring_out_data[1]``
leaves 3.2 ps earlier at SS.

``runs/placement.png`` is this layout's placement density with the 88 spare
clusters and the 23 spares used in green, drawn by ``make readme-picture``
from its final DEF.
