place-01: first placement of the RTL
====================================

The first RTL file list that elaborated (``rtl/files.f``, 19 files) was
synthesized and placed with the flow at its state then: timing-driven global
placement, design repair and legal placement, with no timing repair after it.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - plan
   * - cells
     - 67,974
     - 48,000
   * - registers
     - 14,755
     -
   * - standard cell area
     - 9,421 um2
     - about 6,200 um2
   * - macro area (20 + 2 SRAMs, sensor)
     - 6,326 um2
     - 6,327 um2
   * - synthesis estimate of the clock
     - missed by 49 ps
     -

The design is 42% over the planned cell count, within the ceiling of 96,000.
The floorplan follows the netlist, so the core grew from the plan's
190 x 127 um to 213.0 x 142.0 um at 52% starting utilization.

Placement
---------

Setup WNS was +15.8 ps with no negative slack, and hold +21.0 ps. The worst
paths ran from warp context B's read data into the search's stage-3
candidates::

   u_branch.u_ctxb_ram.u_macro/rdata_out[34]  u_lanes.stage3_candidate[50]/D  15.8
   u_branch.u_ctxb_ram.u_macro/rdata_out[34]  u_lanes.stage3_candidate[39]/D  15.9

Context B stands at the north edge, and the resolution pass substitutes its
lanes in the read stage, so its data crosses most of the block's height before
the first search level. Scan chains were not stitched and the clock tree was
not built, so neither shift timing through the chains nor skew was judged.
