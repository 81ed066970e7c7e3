Change request 1: sticky droop events
=====================================

Release 1.1 adds the EVENTS register at ring address 0x07. Bit 0 records the
start of an alarm episode and bit 1 the start of a throttle episode, and
firmware clears them by writing 1. SENSOR is sampled every cycle, while a ring
access takes some tens of core cycles, so firmware that only polls SENSOR
misses episodes shorter than the time between its reads. The specification
(``doc/interface.rst`` after the patch) gives the exact rules.

The change is made on the routed release 1.0 layout, commit ``d166991``. Its
RTL and scripts stay as they are, so that ``make`` rebuilds that layout byte
for byte, and everything of the change lives here or in its own stage.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``eco1.patch``
     - RTL, specification, design review, model, testbench and
       ``design.json`` of the patched design. ``make eco-src`` applies it to
       a copy in ``build/eco/src``, which every later step reads.
   * - ``edits.tcl``
     - the gate-level edits: three scan flops and 20 gates, as OpenROAD
       netlist commands, read by the ECO stage ``flow/eco.tcl``
   * - ``taps.txt``
     - the nets of the release 1.0 netlist that the edits tap, with the
       signal that each carries
   * - ``taps.py``
     - checks each tap by simulating the release 1.0 netlist on random
       register values (``make eco-taps``)

The edits take the address decode, the write strobe, the alarm, the droop
compare and the core reset where they already run near the register block.
They decode 0x07, widen the known-address flag, clear on a write of 1, set
each bit on the rise of its condition, and OR the two bits into read data
bits 1:0 ahead of the result register of the ring crossing. The new flops are
named as the resynthesized RTL names them, so that the equivalence check pairs
them.

The ECO stage locks every base cell, clears fill where the new cells go,
legalizes them, splices each new flop into its own 1,327 chain where that
chain passes nearest it, and repairs timing on the new cells and the nets
whose pins changed. Only those nets lose their wires before the incremental
routing. It saves ``build/eco/final.odb`` with its DEF, GDS and SPEF, and
``make eco-windows`` lists the 10 um windows that hold an added cell or a
rerouted net.

The sign-off configuration is ``signoff/wsched_eco1.toml``. Its ``[frozen]``
table holds the layout to release 1.0's placement, clock tree, pins and
outline, with the new flops and the replaced fill listed as exceptions.

Change request 2: alarm-stop disable, in metal only
===================================================

Release 1.3 adds bit 17 of ``THROTTLE``, alarm-stop disable. While it is set,
the registered alarm neither holds op picks nor cancels ops, and SENSOR,
EVENTS and the throttle behave as before. ``doc/interface.rst`` after both
patches gives the exact rules. The change is made on the routed release 1.2
layout, commit ``2272577``, from its spare cells, in metal and vias only: no
cell is inserted, removed, moved or resized, and no filler is touched.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``eco2.patch``
     - RTL, specification, model, testbench and ``design.json`` of change
       request 2, applied after ``eco1.patch``; ``make eco2-src`` builds the
       copy in ``build/eco2/src``
   * - ``edits2.tcl``
     - the connections of the 23 used spares, by instance and pin, with the
       role of each and the register names that the five used flops take,
       read by ``flow/eco2.tcl``
   * - ``taps2.txt``
     - the nets of the release 1.2 netlist that the edits tap, with the
       signal that each carries (``make eco2-taps``)
   * - ``mutants2.txt``
     - mutants of the change, each of which the patched testbench must kill
       (``make eco2-mutants``)

Synthesis of release 1.0 dropped every write data bit that no register took,
so bit 17 of the write data exists nowhere in the layout. The edits build its
path again from spares: the ring's frame and request registers for bit 17,
the core's capture register, and the ``THROTTLE`` bit, each a spare flop with
its enable multiplexer. A stop register beside the alarm flop registers the
sensor's alarm with the bit's next state and drives the alarm's buffer tree
toward select and issue, while the SENSOR sample, the EVENTS set and the
alarm flop's chain link keep the raw alarm. A gate on the alarm flop's output
was tried first and cost the stop paths 130 ps (``runs/eco2-01.rst``).

Each used flop is renamed to its register's name in the resynthesized
netlist, because the register-level check against the RTL takes a net named
after a register as its value, and a spare flop has only an inverted output.
The table of used spares, ``doc/used_spares.csv``, gives each cell's cluster,
spare name, name in the layout, role and nets.
