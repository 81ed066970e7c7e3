eco-01: change request 1 on the release 1.0 layout
==================================================

The ECO stage (``flow/eco.tcl`` with ``eco/edits.tcl``) ran on release 1.0's
routed database, rebuilt by ``make gds`` with its GDS equal to release 1.0's
(md5 ``355951f14733f3330acf2b9d573fcd2e``). Each run of the stage took 17 to
25 s at 8 threads, against about 3 minutes for the flow from the netlist to
the routed database.

First edits
-----------

The taps were found by simulating the routed netlist on 1,024 random register
values and matching each net against the signal wanted (``eco/taps.py``). The
address decode ``reg_address[7:3] == 0``, the known-address flag, the write
strobe, the alarm, the droop compare and the core reset all had a net of their
own near the register block, so the edits needed 20 gates and 3 flops.

The first version connected each new flop's QN to a new net for its scan link,
which cut it off its own logic: ``eco_droop_high_seen_n`` was left with one
pin. The window list found it, because the net had no wire, and the splice now
hangs the next flop's scan input on the new flop's own QN net.

The first whole sign-off run of the stage passed 29 checks, equivalence
against the resynthesized patched RTL and ``rtl`` against the patched RTL
among them, and failed only ``record``, which had no row for
``wsched_eco1`` yet::

   PASS  frozen       6 of 6 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  rtl          6 of 6 items passed, 559 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for wsched_eco1: run once with --record, and commit it
   figures: ... setup_slack_ns=0.038462 hold_slack_ns=0.009814 ...

Its frozen figures were 25 cells added and 50 nets rerouted, with no cell
moved, removed or resized. Two of the added cells were hold buffers on the new
scan links.

Second edits
------------

The window list of the first run held 16 windows, and two nets set its
extent. The read path tapped ``reg_valid`` at the output of an x11 inverter
whose net runs through eight windows, so the whole net was rerouted. It now
takes ``reg_valid`` inverted from the QN of its own flop, a net of 4 um beside
the register block, with a NOR2 in place of the AND2. The new flops were
placed at the centre of their logic alone, and the stage now places them
again with their scan neighbours once they are spliced, which shortened the
scan links to chains 0 and 4 by 2.2 and 0.5 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first edits
     - second edits
   * - cells added (hold buffers)
     - 25 (2)
     - 26 (3)
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 50
     - 51
   * - windows with a change
     - 16
     - 15
   * - fill cells removed, added, changed
     - 128, 31, 12
     - 152, 47, 25
   * - setup WNS SS, hold WNS FF (the stage's own timing)
     - +32.3 ps, +10.8 ps
     - +32.3 ps, +10.8 ps

The stage's timing after routing equals that of release 1.0's route stage
at both corners, because no path through the new cells comes near the worst.

One window stays out of reach
-----------------------------

Three of the new flops go into the chains of 1,327 flops, 0, 2 and 4. Chains
2 and 0 pass within 1 and 22 um of the register block, while chain 4 passes
no nearer than 29 um, east of the sensor. The scan link to chain 4 therefore
crosses the sensor on M6 or above, through window (8,4). That window holds no
logic cell and none of the 40 draws of release 1.0 reached it. The other 14
windows were each drawn by at least one of the seeds that had drawn them on
release 1.0, which were chosen from those draws and repeated on the ECO's
layout (``runs/drc-draws.rst``).
