Spare stage on release 1.1
==========================

``flow/spares.tcl`` adds spare clusters to release 1.1's routed database
(``make spares``), in the build of the checkout, on 8 threads. Each run below
read the same database, rebuilt by make from release 1.1's sources with its
GDS equal to release 1.1's (md5 ``b091f7dae9b94df8cb698d7dc558e91a``). The
router must leave every base wire as it is, so the stage holds each base
net's wiring as special wiring while it routes the tie nets, and compares
every base net's wiring with release 1.1's afterwards.

First run: pins shut in
-----------------------

With the clusters placed in the nearest free sites, detailed routing stopped
before its first pass::

   [ERROR DRT-0073] No access point for spare_4_sdfh_1/CLK (SDFHx1_ASAP7_75t_R). 13 pins have none

Release 1.1's M2 wires run over the fill that the spares replace, and a held
wire cannot move out of a pin's way. The stage now places a cell only where
M2 tracks cross each of its tied M1 pins clear of the base's M1, M2, V1 and
V2 shapes.

Second run: shorts on the flop's own M2
---------------------------------------

The tie nets routed, but 157 violations named a spare cell or tie net: 111
shorts, 26 end-of-line keep-outs, 11 end-of-line spacings, 5 corner spacings
and 4 metal spacings. The scan flop has M2 across its whole width, and the
base's M2 over ten of the flops shorted to it. The rest were tie wires
squeezed between held wires where a pin had a single clear track.

The stage now also keeps every M2 and V1 shape of a cell clear of the base's
wiring, and asks for two clear tracks a pin, falling back to one only where
no place within reach has two. The XOR2 of a cluster is ``XOR2xp5``, whose
pins are on M1, since ``XOR2x1`` has its pins on M2.

Third run: no place for the flop
--------------------------------

With a clearance of 36 nm above and below the flop's M2, every flop place
near select and the scoreboard was refused, because wires on the next tracks
were counted as touching. A clearance of 18 nm, the M2 spacing, left such
places open. Output pins, which stay open, no longer need a clear track.

Fourth run: sampling
--------------------

The stage routed 66 clusters with no violation that named a spare, and no
base net changed. ``make spares-distance`` on the final DEF then failed::

   spares: FAIL largest site-to-cluster distance 28.8 um at (91.881, 76.005) over 15 um

The stage sampled every fourth row object, but the rows are cut round the
macros, so whole row segments were never sampled. It now samples every fourth
row height, all segments of it.

Fifth run: windows that no draw reached
---------------------------------------

89 clusters met the reach (14.96 um at worst), but ``make spares-windows``
listed changes in four windows that no DRC draw of release 1.0 reached:
(3,0), (19,12) and (20,0), where cells of a cluster beside them reached over
the window's edge, and (20,13). The stage judged a cell by its centre. It now
keeps every cell, with half a micron round it for its tie wires, out of those
windows, unless no other place lies within 10 um each way of the site that the
cluster serves.

Final run
---------

The run of commit ``c10904a`` gave::

   spares: 88 clusters, every sample within 14.82 um of one
   spares: 88 tie nets of 24 inputs each
   spares: legalization moved 0 of 1144 spare cells
   spares: cluster 0 lies 4.18 um from the address decode
   spares: cluster 1 lies 2.31 um from the write strobe
   spares: cluster 2 lies 2.18 um from the registered alarm
   spares: 0 router violations after detailed routing, 875321 overlaps of held vias with their own net's
   spares: 0 base nets changed wiring
   spares: routed slow setup WNS 32.2 ps, TNS 0.0 ps, hold WNS 23.4 ps, TNS 0.0 ps
   spares: routed fast setup WNS 341.8 ps, TNS 0.0 ps, hold WNS 10.8 ps, TNS 0.0 ps

and ``make spares-distance``::

   spares: PASS largest site-to-cluster distance 14.96 um at (142.155, 103.545), within 15 um

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares
   * - logic cells placed
     - 70,046
     - 71,190
   * - spare clusters, cells
     - 0
     - 88, 1,144 (88 flops, 176 each of NAND2, NOR2, inverter and buffer, 88 each of AO21, OA21, XOR2 and TIELO)
   * - fill cells removed, added
     -
     - 4,270, 302
   * - nets rerouted
     -
     - 88, the tie nets
   * - windows changed
     -
     - 113 of 294, one of them, (20,13), in the list of windows that no draw reached
   * - setup WNS at SS, stage's own timing
     - +32.3 ps
     - +32.2 ps
   * - hold WNS at FF, stage's own timing
     - +10.8 ps
     - +10.8 ps

The cluster in (20,13) serves the die's north-east corner, where the four
windows (19,12), (19,13), (20,12) and (20,13) are all on the list. The worst
site, 14.96 um from a cluster, lies in the dense scoreboard logic just south
of context B's macro, where no flop place is free of the base's M2 within
10 um. The setup slack at SS moved by 0.1 ps, from the coupling of the tie
wires to their neighbours. The 875,321 overlaps are the held copies of the
base's vias on the base's own vias, and go with the copies.

The same run on one thread, in a folder of its own, wrote a byte-identical
final DEF (sha256 ``3873d4bf50f7``), both before and after the stage came to
read the wiring with ``dbWirePathItr``. The stage took 45 s against 2 min
15 s for the whole flow to GDS.
