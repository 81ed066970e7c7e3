Metal-only stage of release 1.3
===============================

``flow/eco2.tcl`` wires change request 2 from the spares of release 1.2
(``make eco2``), on 8 threads. Every run below read the same database,
release 1.2's, rebuilt by make from its sources with its GDS equal to the
release's (md5 ``e273001a44a142b3122bf8c258571aa3``). The stage holds every
wire that it does not reroute as special wiring, as the spare stage did, and
compares each such net's wiring with release 1.2's afterwards.

Before the edits
----------------

The alarm flop's chain link, traced as the final-floorplan check walks it,
runs through the buffer at the root of the alarm's tree::

   eco2: before the edits the alarm flop's link meets u_issue.op_class\[17\]$_DFF_P_/SI
         through rebuffer9228 (BUFx3_ASAP7_75t_R), _062130_ (INVx1_ASAP7_75t_R)

``_062130_`` is the inverter that makes the true alarm (``_014248_``) for the
SENSOR sample (``_080948_``) and the EVENTS set (``eco_alarm_rise_nand``). A
gate on the tree's root would therefore have put the gated alarm on the chain
link and on both observing loads, so all three move to the raw output.

``make eco2-paths`` reads release 1.2's layout with its own sign-off
extraction (``signoff --only parasitics`` of ``wsched_spares``), the
functional constraints and sign-off's 5% derate, one corner a session, and
reports the worst path through each load pin of the nets that the change
taps. The worst of each net:

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 10 32

   * - net
     - signal
     - setup SS, ps
     - hold FF, ps
     - worst setup path
   * - ``_009192_``, ``net9228``, ``_014248_``
     - the alarm flop's output and its tree
     - +123.8
     - +45.2
     - alarm to ``u_barrier.g_bar_bank[1].u_sequencer.state[0]``
   * - ``_032820_``
     - the alarm flop's next state
     - +575.1
     - +134.9
     - core reset to the alarm flop
   * - ``_033059_``
     - read-data bit 17, the result register's next state
     - +471.1
     - +41.0
     - ``reg_address[7]`` to ``result_data[17]``
   * - ``_032794_``, ``_032653_``
     - THROTTLE write and hold
     - +313.9
     - +83.7
     - core reset to ``u_regs.threshold[0]``
   * - ``_025210_``, ``_010315_``
     - address 2 decode, request valid
     - +314.5
     - +34.5
     - ``reg_valid`` to ``u_regs.error_bits[0]``
   * - ``_013189_``, ``net4458``, ``_000512_``
     - frame load, request launch, ring byte 1 bit 1
     - +4,259.4
     - +44.0
     - on ``ring_clk``
   * - ``net3722``
     - synchronized request start
     - +545.1
     - +143.4
     - ``reg_valid`` to ``reg_write_data[16]``

Of the alarm's loads, the stop paths through ``rebuffer9228``,
``_062130_`` and ``_076364_`` have the least slack, +123.8 ps. The SENSOR
sample has +852.5 ps, the EVENTS set +781.2 ps and the chain link +954.3 ps.
``make eco2-taps`` proves on 1,024 random register states that each of these
nets carries the signal named in ``eco/taps2.txt``.

The pin-access test of the spare stage, run by the stage on release 1.2's
wiring before any edit, found at least one free M2 track at every used
output, one at ``spare_2_ao21_1``, ``spare_57_nor2_1``, ``spare_57_inv_2``
and ``spare_1_nand2_1``. In the third run below it found none at
``spare_57_buf_1``, which was passed over.

Write data bit 17
-----------------

The plan tapped write data bit 17 near the register block, but no such net
exists. Synthesis of release 1.0 dropped every write data bit that no
register took, in the ring's frame register, its request register and the
core's capture register alike (bits 12 to 15 and 17 to 31). Resynthesis of
both patches keeps the three registers for bit 17, so the stage builds them
from spare flops, each with an enable multiplexer of ``OA21``, ``NAND2`` and
an inverter: the frame register in cluster 7 on the frame load, the request
register in cluster 0 on the request launch, and the capture register in
cluster 1 on the synchronized request start. The change then uses 23 spares
and five flops in place of the plan's 12 cells and one flop.

First run: the gate at the alarm flop
-------------------------------------

The first structure put the bit's flop in cluster 2, the throttle's, and an
inverter and ``NAND2`` of cluster 57, 7 um from the alarm flop, in front of
the tree's root. The stage's own timing at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - setup WNS, slow
     - worst path
   * - release 1.2
     - +32.2 ps
     - elsewhere
   * - bit flop in cluster 2
     - -72.9 ps
     - bit flop, 13.2 fF on its x1 output, 176 ps, then the gate
   * - bit flop in cluster 57, next to the gate
     - -10.1 ps
     - alarm flop, 6.9 fF on its x1 output, 139 ps, then the gate
   * - stop register in cluster 57
     - +32.2 ps
     - elsewhere

Cluster 2 lies 15.4 um from the alarm flop, not the 2 um that the plan took
from the distance to the alarm net's pins, so the bit's output crossed some
40 um to its loads. With the flop beside the gate, the alarm flop itself
drove the gate, the observing loads and the chain link 7 um away, and the
path to the tree's root arrived 128.5 ps later than in release 1.2, against
the plan's estimate of 30 ps and a slack of 123.8 ps. An output buffer of
cluster 57 for the observing loads had no free M2 track (``spare_57_buf_1``),
so a ``NAND2`` with both inputs on the alarm served as the inverter there.

Second structure: the stop register
-----------------------------------

The plan's second structure applies. A spare flop of cluster 57, on the
nearest ``clk`` leaf, registers the alarm flop's next state with the bit's
next state (an inverter and a ``NOR2``) and drives ``rebuffer9228`` as the
alarm flop did. The bit's flop and its write multiplexer with synchronous
reset return to cluster 2, and its paths now end at flops' D. The alarm flop
keeps the SENSOR sample and the EVENTS set through an inverter of cluster 57,
and the chain link straight from its output::

   eco2: after the edits the alarm flop's link meets u_issue.op_class\[17\]$_DFF_P_/SI
         through spare_57_inv_2 (INVx2_ASAP7_75t_R)

The walk passes the inverter and finds no scan input behind it. The stage's
timing at the slow corner is release 1.2's, +32.2 ps setup and +23.4 ps hold
(fast: +341.8 and +10.8 ps). The stop paths from the stop register keep
+59.0 ps there, its D +178.3 ps, and the bit's paths +202.3 ps.

The five flops splice into the nearest link of a chain of their clock: the
bit into chain 2 before ``u_barrier.waiting[102]``, the stop register into
chain 3 before ``u_issue.live[2]``, the capture register into chain 1 before
``u_ring.u_cdc.result_data[23]``, and the frame and request registers into
chain 8 before ``u_ring.pending`` and ``u_ring.slot_data[0][31]``. The core
chains hold 1,327 to 1,329 flops, within two of each other. Chain 6, the
shortest, passes 58 um from the nearest new flop, so none went there.
Chain 8 is the only chain of ``ring_clk`` and takes two.

The register-level check against the RTL
----------------------------------------

The first whole sign-off run of the stop-register layout (``--out
build/signoff/wsched_eco2-try1``) passed ``equiv`` with each used flop's
output net named after its register, but ``rtl`` failed::

   FAIL  rtl          3 of 6 items passed, 1410 s
         fail registers: 5864 of 10551 registers' next states differ from the RTL: ...

``u_throttle.alarm_stop``, ``u_regs.stop_disable`` and
``u_ring.frame_data[17]`` differed, and everything behind the stop with
them. The check takes a net named after a register as the register's value,
and a spare flop has only the inverted output. The request and capture
registers, whose data come from another renamed flop, passed because both
sides were inverted alike. The plan's fallback applies: each used flop takes
its register's instance name from the resynthesized netlist, its output net
a name of the change, and the frozen table lists both names. ``equiv`` and
``rtl`` then pass as full proofs (``build/eco2b/so``, 188 s), and the goals
hold cells added and removed at exactly 5. A move of those five flops would
be seen by neither base layers nor ``cells_moved``; the GDS comparison below
covers it.

The stage
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - spare cells used
     - 23 of five clusters, ``doc/used_spares.csv``
   * - nets with changed pins, routed again
     - 56, 23 of them new
   * - base nets held, with changed wiring afterwards
     - 71,896, 0
   * - router violations
     - 0
   * - cells inserted, removed, moved, resized
     - 0, 0, 0, 0 (5 renamed)
   * - fill touched
     - none
   * - run time
     - 40 s on 8 threads
   * - GDS md5, rebuilt twice in two folders
     - ``b126395995ba6da01107bd4138744456``

``make base-layers`` compares the GDS with release 1.2's by XOR on the 16
layers below M1 that the kit's layer map lists and the cells draw (well,
fin, active, select, threshold, gate, gate cut, trench, local interconnect,
V0 and the cell boundary, 13.9 million polygons): all are the same.
M2 to M7 and V1 to V6 differ, and M1 does not. The check fails on a copy of
release 1.2's GDS with one gate shape moved by 20 nm
(``make base-layers-case``).

``make eco2-windows`` finds the change in 20 of the 294 DRC windows, (8,4)
among them, which no draw of release 1.1 reached.

Not run here: the figures of the whole sign-off run are in
``runs/signoff-05.rst``.
