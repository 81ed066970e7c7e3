clock-01: macros hung on the register tree
==========================================

The clock tree stage disconnects the 43 clock pins of the 22 SRAMs and the
sensor, builds both trees from LVT and SLVT buffers, and then hangs the macros
on the register tree. The first way hung each macro pin straight on the
nearest leaf net. The outer west PC macros stood up to 38 um from any leaf
buffer, because their pins face a channel with few flops, so those leaves ran
late and the SRAMs later still::

   326.48 source latency u_lanes.g_pc_bank[0].u_pc_ram.u_macro/rclk ^
  -172.00 target latency u_lanes.stage3_pc[9]$_DFF_P_/CLK ^

Each macro then got a buffer of its own beside its clock pins, fed from the
input of the nearest leaf buffer. With a buffer of the leaf's own size the
macros were still 80 ps behind the earliest flop at SS, because the macro pins
load it more than a leaf's flops and its input wire is long. An SLVT
``BUFx12f`` closed the gap.

.. list-table::
   :header-rows: 1

   * - macro clocks at SS (estimated wires)
     - insertion
     - skew
   * - on the nearest leaf net
     - up to 326 ps
     - over 130 ps
   * - own buffer, leaf size
     - 191.8 to 273.3 ps
     - 81.6 ps
   * - own SLVT BUFx12f
     - 193.6 to 246.1 ps
     - 52.5 ps

The trunk's rule first asked for double width and double spacing on M5 and M6.
The router cannot keep the width there and wrote 4,427 um of the
trunk as tapers, so the rule now has double spacing alone. Hold repair after
the tree added 2,845 buffers, and the stage ended at +50.1 ps setup and
+23.6 ps hold at SS and +15.0 ps hold at FF. The insertion and skew figures
are estimates, since the SRAMs have a typical view alone.
