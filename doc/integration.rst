Antlia-WSCHED integration
=========================

Antlia-WSCHED (`wsched`) is the warp issue and reconvergence slice of the
shader core, delivered to you as one hardened ASAP7 block for 850 MHz at the
slow corner. It contains 22 SRAM macros and the core's droop and temperature
sensor, and it takes the decoded ops and launches from the front end on its
north edge, issues south to the operand collectors, takes writeback releases
and branch resolutions on its east edge and sits on the register ring on its
west edge. This guide gives what you need to place, power, clock, constrain
and test the block in the shader core. The ports and their cycle behaviour
are in ``doc/interface.rst``.

Release 1.4 adds a 950 MHz grade of the same block, and release 1.5 a
lower-power layout of the 850 MHz block for the same slot (see their
sections). Release
1.3 is the layout of release 1.0 with one ECO, change request 1,
which adds the ``EVENTS`` register at ring address 0x07 (release 1.1), with
88 clusters of spare cells for changes made in metal alone (release 1.2),
and with change request 2, the alarm-stop disable in ``THROTTLE`` bit 17,
wired from those spares in metal and vias (release 1.3). See the sections of
those names below. Unless another run is named, every figure here comes from
``runs/signoff-05.rst``, the whole sign-off run of the metal-only layout with
the verdict SIGNOFF PASS, and ``runs/release-1.3.rst`` repeats them from a
clean checkout of the release commit with the release bars. Figures of
release 1.2, commit ``2272577``, are in ``runs/release-1.2.rst``, of release
1.1, commit ``fdb1482``, in ``runs/release-1.1.rst``, and of release 1.0,
commit ``d166991``, in ``runs/release-1.0.rst``.

Views
-----

``make handoff`` writes the views of the routed block into
``build/eco2/handoff/``, and ``make handoff-check`` reads them back in a
session of its own, as a shader-core top would.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - view
     - file
     - contents and how it is written
   * - layout
     - ``wsched.gds``
     - the merged GDS of ``make gds``, copied. The SRAMs and the sensor have
       no layout in the kit, so they stay empty cells that you fill from
       their own layouts.
   * - abstract
     - ``wsched.lef``
     - outline, signal and supply pins, obstructions, written from the
       routed database in one layout session of ``make handoff``
   * - timing models
     - ``wsched_slow.lib``, ``wsched_typical.lib``, ``wsched_fast.lib``
     - one model a corner, each written in a session of its own with that
       corner alone loaded, from the sign-off extraction of that corner and
       from ``constraints/func.sdc`` read without the port drivers
   * - netlist
     - ``wsched.v``
     - the routed netlist without taps, fillers and decaps, written in the
       same session as the abstract
   * - netlist for LVS
     - ``wsched_pg.v``
     - the routed netlist with the supply pins, taps, fillers and decaps
       included, because the decaps hold devices
   * - parasitics
     - ``wsched_slow.spef``, ``wsched_typical.spef``, ``wsched_fast.spef``
     - the extraction that the whole sign-off run (``make signoff-run``)
       gives each corner, copied
   * - constraints
     - ``wsched_func.sdc``, ``wsched_shift.sdc``
     - each mode's constraints as the layout session wrote them after
       reading ``constraints/func.sdc`` or ``constraints/shift.sdc`` with
       the clock tree built
   * - RC record
     - ``views.txt``
     - which extraction each view carries
   * - sensor
     - ``droop_temp_sensor.lef``, ``droop_temp_sensor_ss.lib``,
       ``droop_temp_sensor_tt.lib``, ``droop_temp_sensor_ff.lib``,
       ``droop_temp_sensor_stub.v``, ``droop_temp_sensor_model.sv``
     - copied from ``views/``

The models and the SDC files are written without port drivers, because the
shader core drives the ports with its own cells and a written driver would
name one corner's library. They carry the block's clock
tree on ``clk`` and ``ring_clk`` as clock tree path arcs. The model writer
leaves out path exceptions given with ``-to`` or ``-through``, so the models
keep arcs to ``scan_out`` that the block's functional constraints make false.
Keep ``scan_out`` false in your functional constraints (see Scan). The model
also turns ``rst_n`` and ``ring_rst_n`` into recovery arcs against their
clocks and drops the block's bound of one core period on them, so give both
resets a constraint of your own at the core (see Resets).

The two SDC files are for timing the block flat, from its netlist and one
corner's SPEF. Their port delays refer to a register clock pin inside the
block, so they do not belong in the core's constraints. The models cover the
functional mode alone, so time scan shift at the core with the block flat.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - corner
     - voltage, temperature
     - RC in the model and SPEF
     - largest difference of the model from the flat port timing
   * - slow
     - 0.63 V, 100 C
     - sign-off's SS extraction; the kit has one set of extraction rules, so the three SPEF files are identical
     - +0.99 ps (``fetch_valid``, clock to output); +2.53 ps with a port driver
   * - typical
     - 0.70 V, 25 C
     - sign-off's TT extraction; the kit has one set of extraction rules, so the three SPEF files are identical
     - -0.43 ps (``iss_pc[18]``, earliest output); +1.93 ps with a port driver
   * - fast
     - 0.77 V, 0 C
     - sign-off's FF extraction; the kit has one set of extraction rules, so the three SPEF files are identical
     - +0.38 ps (``scan_out[4]``, clock to output); +2.14 ps with a port driver

``make handoff-check`` holds the abstract against the kit's technology LEF and
the die of the routed layout, with one pin for each port on the edge and
layer given under Outline and pins. It holds the GDS to the top cell
``wsched`` and the abstract's outline and pins. It times each corner's model
in a small shader-core harness against the flat routed block with that
corner's SPEF, and it reads each mode's SDC against the netlist with no
unmatched object. The differences in the table are the largest over the 1,220
setup, hold and clock-to-output times of the 611 timed ports at each corner,
model in the harness less the flat block, of release 1.3's views; the check
holds them within 5 ps, twice the table interpolation seen with a port
driver. The views are written from the metal-only layout that
``runs/signoff-05.rst`` signed off, and ``runs/release-1.3.rst`` wrote and
checked them again from a clean checkout.

Outline and pins
----------------

The die is 208.98 x 139.32 um and the core 202.5 x 135.0 um, which is 500 rows
of 0.27 um and 3,750 sites of 0.054 um. The core stands 3.24 um in from the
west and east edges and 2.16 um from the south and north edges, which keeps
the die at 3:2 and puts the core's origin on the row grid and the M4 tracks.
The abstract has no ``SYMMETRY`` statement. Place the block in R0, with its
north edge towards the front end. A rotation by 90 degrees would put the M4
pins on the north and south edges, across the layer's direction.

Signal pins stand at least 5 um from the corners. The counts below are taken
from ``build/eco2/handoff/wsched.lef``, written by ``make handoff`` from the
routed layout, and they agree with the pin lists of ``flow/floorplan.tcl``
and the port widths of ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 66

   * - edge
     - layer
     - inputs
     - outputs
     - ports
   * - north
     - M5
     - 215
     - 56
     - ``dec_valid``, ``dec_warp``, ``dec_op``, ``dec_ready``,
       ``launch_valid``, ``launch_base``, ``launch_mask``, ``launch_ready``,
       ``fetch_valid``, ``fetch_warp``, ``fetch_addr``
   * - south
     - M5
     - 18
     - 206
     - ``clk`` (at the middle of the edge), ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``credit_return``, ``iss_valid``, ``iss_op``, ``iss_mask``,
       ``iss_pc``, ``iss_warp``
   * - east
     - M4
     - 98
     - 0
     - ``wb_valid``, ``wb_warp0``, ``wb_warp1``, ``wb_reg0``, ``wb_reg1``,
       ``br_valid``, ``br_warp``, ``br_taken``, ``br_target``
   * - west
     - M4
     - 12
     - 10
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_frame``,
       ``ring_out_data``, ``ring_out_frame``, ``scan_in[8]``,
       ``scan_out[8]``

That is 615 signal pins in all. The supply pins are the block's M9 straps:
38 straps each of ``VDD`` and ``VSS``, 2.0 um wide on a 6.0 um pitch a net,
and two ``VDDS`` straps 1.6 um wide over the sensor, at x 77.798 to 79.398 um
and 83.798 to 85.398 um, from y 13.776 to 69.776 um. The abstract obstructs
M1 to M9 over the whole outline, so no wire of the core crosses the block.
Signals inside it route on M2 to M7.

Supplies and bumps
------------------

``VDD`` and ``VSS`` come from the core's grid through the bumps on the block's
M9 straps. ``VDDS`` feeds the sensor alone and comes from two dedicated bumps
through its own straps on M9 to M7. ``VSS`` is shared with the sensor. The
models put ``VDDS`` at the voltage of ``VDD`` at every corner.

The block assumed a bump grid of 40 um pitch with 16 um pads, laid out by
``flow/bump_sources.tcl`` (``make bumps``) on the routed layout, and the feed
points of those pads are the ones listed under ``[power]`` in
``signoff/wsched.toml``. ``make bumps-current`` confirmed in the sign-off run
that the configuration lists the feed points of this layout. The sites, in
block coordinates of their centres, are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - y \\ x, um
     - 3.598
     - 43.598
     - 83.598
     - 123.598
     - 163.598
     - 203.598
   * - 141.776
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 101.776
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 61.776
     - VSS
     - VDD
     - VDDS
     - VDD
     - VSS
     - VDD
   * - 21.776
     - VDD
     - VSS
     - VDDS
     - VSS
     - VDD
     - VSS

That is 11 ``VDD``, 11 ``VSS`` and 2 ``VDDS`` sites, with 133, 133 and 28
feed points. The column at x 83.598 um runs through the sensor's centre, and
the two ``VDDS`` sites stand 10 um off its south and north edges. The north
row stands 2.456 um beyond the north edge and feeds the straps under the
inner part of its pads. These sites are the block's assumption. Chip
integration must confirm them, and if the chip's bumps stand elsewhere the
drop must be analysed again with their feed points.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit
   * - power at TT, testbench workload (estimate)
     - 165.9 mW
     - reported
   * - of it in the macros (estimate)
     - 148.5 mW
     - reported
   * - static drop, ``VDD`` (estimate)
     - 1.74%
     - 2%
   * - static drop, ``VSS`` (estimate)
     - 1.69%
     - 2%
   * - static drop, ``VDDS`` (estimate)
     - 0.45%
     - 2%
   * - drop at the sensor's ``VDDS`` pin (estimate)
     - 0.45%, 3.2 mV
     - 2%
   * - drop at the sensor's ``VSS`` pin (estimate)
     - 1.56%, 10.9 mV
     - 2%

The drop is static, from ideal supplies at the feed points, as a share of
0.700 V. The block's drop adds to the core's own, so the core's grid must
keep its share below what is left of the chip's budget.

Clock
-----

``clk`` (1.176 ns) enters at the middle of the south edge and ``ring_clk``
(5.0 ns) on the west edge. They are asynchronous to each other. The tree
inside the block adds the insertion below, from the ``clk`` pin to the late
arrival of the rising edge at every sink. These are the ``clock:`` lines of
``make clocks`` and its table of macro pins in ``runs/signoff-02.rst``,
which releases 1.1 and 1.2 repeat within 0.1 ps.
Sign-off's ``clocks`` check gives the mean arrival at the port registers, to
which the port budgets below refer: ``clk`` 205, 156 and 130 ps at SS, TT and
FF, and ``ring_clk`` 94, 68 and 54 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 26 18

   * - corner
     - insertion, 10,668 sinks
     - skew
     - 22 SRAMs (estimate)
     - sensor
   * - SS
     - 201.9 to 251.0 ps
     - 49.2 ps
     - 204.8 to 230.2 ps
     - 206.0 ps
   * - TT
     - 153.0 to 189.7 ps
     - 36.7 ps
     - 156.9 to 179.2 ps
     - 154.6 ps
   * - FF
     - 126.7 to 159.9 ps
     - 33.3 ps
     - 131.7 to 152.9 ps
     - 127.2 ps

The port budgets are counted from the mean clock arrival at the block's
registers. They hold when the neighbours' registers are clocked at that same
time, so balance the core's tree so that the ``clk`` pin of the block leads
the neighbours' sinks by the block's own insertion at each corner. The models'
clock tree path arcs on ``clk`` give that insertion to your tree builder.

A budget is the time that the neighbour takes outside the block in one
1.176 ns cycle. For an input it is the latest arrival at the pin after the
clock edge, and for an output the time that the neighbour needs after the pin
before the next edge. The hold side of every budget is 0 ps. In the
functional mode (``constraints/ports.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 18 12 46 12 12

   * - interface
     - edge
     - ports
     - in, ps
     - out, ps
   * - decoded ops
     - north
     - ``dec_valid``, ``dec_warp``, ``dec_op``, ``dec_ready``
     - 530
     - 530
   * - fetch
     - north
     - ``fetch_valid``, ``fetch_warp``, ``fetch_addr``
     -
     - 530
   * - launch
     - north
     - ``launch_valid``, ``launch_base``, ``launch_mask``, ``launch_ready``
     - 470
     - 470
   * - issue
     - south
     - ``iss_valid``, ``iss_op``, ``iss_mask``, ``iss_pc``, ``iss_warp``
     -
     - 590
   * - credits
     - south
     - ``credit_return``
     - 590
     -
   * - writeback
     - east
     - ``wb_valid``, ``wb_warp0``, ``wb_warp1``, ``wb_reg0``, ``wb_reg1``
     - 640
     -
   * - branch
     - east
     - ``br_valid``, ``br_warp``, ``br_taken``, ``br_target``
     - 590
     -
   * - register ring, on ``ring_clk``
     - west
     - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``,
       ``ring_out_frame``
     - 2,500
     - 2,500
   * - scan inputs
     - south, west
     - ``scan_in``
     - 470
     -

Fetch takes the budget of the decoded ops because the same front end takes
both. Every input is registered at the block's edge and every output leaves
from a register, so the block's side of each path is one register, its port
buffering and its wires. The resets are bounded by one core period from the pin to their loads
and carry no hold check.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer. Behind the synchronizer every register is
reset synchronously, so the clock of the domain must run while its reset is
low.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears the warps, pipeline, scoreboard, credits (to 8 a pipe), fetch
       state, held launch, error bits and core registers. ``dec_ready``,
       ``launch_ready``, ``iss_valid`` and ``fetch_valid`` fall with the pin
       and stay low until the third ``clk`` edge after it rises.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - clears the ring node and its delay line. ``ring_out_frame`` falls
       with the pin, and the node takes frames again from the third
       ``ring_clk`` edge after it rises.

The two resets are independent, so either may be asserted or released first.
The core runs on through a ring reset, and the ring runs on through a core
reset and answers an access meanwhile with status 1. The front end, the
operand collectors and the branch unit must share ``rst_n`` with the block,
so that a core reset also clears the fetches, credits, releases and
resolutions in flight between them.

Inside the block each reset pin reaches only the asynchronous clear pins of
its synchronizer. The block's constraints bound that path to one core period
(1,176 ps, with clock latency ignored) and leave its hold check to the
synchronizer. The timing models give a recovery arc instead, so constrain
both reset pins in the core the same way.

Scan
----

The block has nine chains of SDFH scan flops (drives x1 to x3), stitched by
location after the first placement. The four flops of the two reset
synchronizers, which have an asynchronous reset, stay out of the chains.
``scan_en`` and ``test_mode`` must be 1 for the whole shift and 0 in
functional operation. They are not synchronized inside
the block. ``test_mode`` holds the reset synchronizers inactive and the
sensor's configuration inputs at 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - chains
     - clock
     - flops
     - pins
   * - 0 to 7
     - ``clk``
     - 1,329 in chains 1 to 3, 1,327 in chain 6, 1,328 in the others
     - ``scan_in[7:0]``, ``scan_out[7:0]``, south edge
   * - 8
     - ``ring_clk``
     - 294
     - ``scan_in[8]``, ``scan_out[8]``, west edge

Shift runs at 100 MHz, with both clocks at 10 ns, and each scan port has
4.0 ns of the period outside the block (``constraints/shift.sdc``). The
functional ports keep their functional budgets in shift. The longest chain
has 1,329 flops, so one load or unload takes 1,329 shift cycles, 13.29 us.
The flops have only a QN output and repair put inverters on some chain links,
so a chain inverts its data link by link. The chain order and the inversion
of each link are written by ``make scan-sim`` into
``build/eco2/scan/chains/chains.txt``, which is not one of the views. That
shift simulation passed on the routed netlist.

Outside shift, each ``scan_out`` bit carries the state of its chain's last
flop, which is a functional register, so the bit changes with the block's
operation. The neighbour must never sample ``scan_out`` in functional mode.
It is untimed there and is timed only in shift, on the clock of its chain.
In functional mode ``scan_in`` carries nothing, but it is timed with a 470 ps
budget, so drive it from a register or a constant.

Rules for the neighbours
------------------------

- The front end must hold 64 outstanding fetch requests, two for each of the
  32 warps, and answer the requests of one warp in order. ``dec_ready`` is
  high whenever the core is out of reset, and every response is accepted.
- The operand collectors must read an op's sources before any later op of
  the same warp slot writes back, also across an exit and a new launch into
  the slot. The scoreboard orders writes after writes and reads after writes
  but not writes after reads, because credits name only a pipe and releases
  only a destination.
- The branch unit sends at most one resolution a cycle, and only for a
  branch that has issued.
- Each of the six pipes starts with 8 credits after reset and returns one
  pulse on ``credit_return`` for each credit.

Sensor
------

The sensor ``u_throttle.u_sensor`` is 12 x 20 um and stands in R0 at
(77.598, 31.776) um, centred at (83.598, 41.776) um, which is 40% of the
die's width and 30% of its height (``flow/floorplan.tcl``). Its keep-out is a
3 um halo, from (74.598, 28.776) to (92.598, 54.776) um, with no cell in it.
The sensor's LEF obstructs M1 to M5 over it, so no signal crosses it below M6.
The logic ``VDD`` straps are cut out over the sensor and its halo, while the
``VSS`` straps run on and reach its ``VSS`` pins. All of this lies inside the
block, so the keep-out asks nothing of your layout beyond the two ``VDDS``
bumps above it.

The sensor's 12 configuration inputs ``cfg[11:0]`` are driven by the
``SENSOR_CFG`` register (address 0x03, reset 0), which you write over the
register ring. ``test_mode`` holds them at 0. The droop code, alarm and
temperature code can be read in ``SENSOR`` (0x04), and ``EVENTS`` (0x07)
records the start of each alarm and throttle episode until firmware clears
it, so that episodes shorter than the time between two ring reads are seen.
The alarm stops issue two
cycles after the sensor launches it, unless ``THROTTLE`` bit 17 is set
(release 1.3), and the throttle, enabled at reset with a
threshold of 48 and an interval of 4 (``THROTTLE`` at 0x02, reset
0x00010430), holds op picks to one in N cycles while the droop code is at or
above the threshold.

The sensor's views are handed off with the block because its netlist
instantiates the sensor. Its Liberty gives the outputs 280 ps after its clock
pin at SS. The stub has the ports alone. The simulation model takes its
outputs from a package ``sensor_bench_pkg`` (``tb/sensor_bench_pkg.sv`` in
the testbench), so your simulation must compile that package or one with the
same name and members.

Release 1.1
-----------

Release 1.1 adds the ``EVENTS`` register at ring address 0x07 (change request
1, ``eco/README.rst``). Bit 0 is set when the registered alarm rises and bit 1
when the throttle engages, each until firmware writes 1 to clear it. Read
``EVENTS`` and write back the value that you read, so that an episode that
starts between the read and the write is kept. A read or write of 0x07 is
answered with status 0, and 0x08 and above still answer status 2. No port,
port budget, pin, bump or other register changes.

The change is an ECO on release 1.0's routed layout: three scan flops, 20
gates and three hold buffers, in free sites beside the register block. No
cell of release 1.0 moved, and the outline, pins, pin order and clock tree
are release 1.0's (sign-off's ``frozen`` check). The three flops sit on the
clock leaf net of the register block and were spliced into chains 0, 2 and
4, which now hold 1,328 flops each. Chain 6 keeps 1,327.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.0
   * - ``wsched.lef``
     - none, byte for byte
   * - ``wsched.gds``
     - the new cells, fill around them and 51 rerouted nets
   * - ``wsched.v``, ``wsched_pg.v``
     - the new cells and their connections
   * - ``wsched_slow.lib``, ``wsched_typical.lib``, ``wsched_fast.lib``
     - written again from the ECO's layout; the largest difference from the
       flat block is +0.99 ps at SS (+0.98 ps in release 1.0), and the
       typical and fast figures are unchanged
   * - ``wsched_*.spef``, ``wsched_func.sdc``, ``wsched_shift.sdc``
     - written again from the ECO's layout
   * - sensor views
     - none

Every timing, clock and drop figure of this guide is the same in both
releases, with 10,668 clock sinks in place of 10,665.

Release 1.2: spare cells
------------------------

Release 1.2 is release 1.1's layout with 88 clusters of unused cells, so that
a later change can be made in metal and vias alone once the base layers are
taped out. Nothing else changes: no cell of release 1.1 is moved, resized or
removed, no existing net gains a pin or loses a wire, and the function,
ports, pins, clock tree and scan chains are release 1.1's.

Each cluster holds 13 cells:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - cell
     - count
     - typical use in a metal-only change
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register bit, with a ``NOR2`` for its synchronous reset
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - decode and enables, or a multiplexer from three ``NAND2``
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - polarity
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - a hold or drive fix, since no cell can be added
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 1 each
     - a read-data OR, a set-over-clear
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - an edge detect or a compare
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the cluster low

The cells of cluster C are named ``spare_C_ROLE_N`` (for example
``spare_17_nand2_1``) and ``spare_C_tie``, and its tie net ``spare_C_low``.
Every input, the flop's ``CLK``, ``D``, ``SI`` and ``SE`` included, is on the
tie net, and every output is open. A spare flop is therefore neither a clock
sink nor on a scan chain. ``doc/spare_cells.csv`` lists each cell with its
master, the lower-left corner of its place in um and its orientation. It is
written by the spare stage (``flow/spares.tcl``).

Two clusters lie beside the register block, between the address decode, the
write strobe and the read-data register, and one beside the throttle and the
registered alarm, each within 4.3 um of those nets. One cluster each lies by
select, the scoreboard, the barrier control, the credit counters and the ring
node, and the rest were added at the row site farthest from any cluster until
every site lies within 15 um of one (14.96 um at worst, ``make
spares-distance``). The spare flop's M2 and the cells' pins must keep clear of
release 1.1's wiring, so no cluster lies in the dense logic just south of
context B's macro. No spare cell lies in a macro's or the sensor's halo.

To use a spare in a metal-only change, take the input off the tie net and
route it to its signal, and route the output to its loads. A spare flop also
needs its ``CLK`` on the nearest leaf net of its clock (``clk``, or
``ring_clk`` by the ring node), a link into the nearest chain of that clock,
so that the core chains stay within two flops of each other, its ``SE`` on
the chain's enable, and a ``NOR2`` from the same cluster for a synchronous
reset, because no scan flop of the kit has one. The spares are not tested by
scan until they are used, and an unused spare draws only leakage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.1
   * - ``wsched.lef``
     - none, byte for byte (``make views-compare``)
   * - ``wsched.gds``
     - the spare cells, their tie nets and the fill around them
   * - ``wsched.v``, ``wsched_pg.v``
     - the spare cells and their tie nets
   * - ``wsched_slow.lib``, ``wsched_typical.lib``, ``wsched_fast.lib``
     - written again from the spare layout, with release 1.1's pins and arcs;
       at the index points that both releases' tables share, figures moved
       by 1.0 ps at most at SS, 0.65 ps at TT and 0.46 ps at FF, all on
       ``iss_mask[23]``'s clock to output (``make views-compare``); the
       largest difference from the flat block is +0.99 ps at SS, +2.54 ps
       with a port driver
   * - ``wsched_*.spef``, ``wsched_func.sdc``, ``wsched_shift.sdc``
     - written again from the spare layout
   * - sensor views
     - none

The tie wires add a fraction of a femtofarad to some base nets beside them,
so the setup slack at TT and FF and the recovery slack of ``rst_n`` moved by
at most 0.8 ps, and the clock skew at SS by 0.1 ps (``runs/signoff-04.rst``).
Hold, the drop and every other figure of this guide are release 1.1's.

Release 1.3: alarm-stop disable in metal only
---------------------------------------------

Release 1.3 adds bit 17 of ``THROTTLE`` (0x02), alarm-stop disable, read and
write, reset 0, so the register still resets to 0x00010430. While the bit is
set, the registered alarm neither holds op picks nor cancels ops, and the
throttle, SENSOR bit 6, the EVENTS alarm bit and the sensor behave as before.
Set it during bring-up if a falsely tripping alarm stops issue. A core reset
clears it, and a ring write during a core reset is answered with status 1
and leaves it 0. ``doc/interface.rst`` gives the cycle of each edge. No port,
port budget, pin, bump or other register changes.

The change is made from release 1.2's spare cells in metal and vias only. No
cell was inserted, removed, moved or resized and no filler touched, and
every layer below M1 of the GDS equals release 1.2's: ``make base-layers``
compares the two by XOR on the 16 layers that the kit's layer map lists
below M1 and the cells draw, from the wells to V0 and the cell boundary, and
found no difference in 13.9 million polygons. M2 to M7 and V1 to V6 differ,
M1 does not. If the base layers of release 1.2 are taped out, release 1.3
needs new masks for M2 to M7 and V1 to V6 alone.

23 spare cells of clusters 0, 1, 2, 7 and 57 are used, listed by cluster,
spare name, name in the layout, role and nets in ``doc/used_spares.csv``:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - register, name in the layout
     - cluster
     - use
   * - ``u_regs.stop_disable$_SDFF_PP0_``
     - 2
     - ``THROTTLE`` bit 17, with its write multiplexer and synchronous reset
   * - ``u_throttle.alarm_stop$_SDFF_PP0_``
     - 57
     - the stop of picks and ops: the sensor's alarm with bit 17's next
       state, registered, into the alarm's buffer tree toward select and
       issue
   * - ``u_ring.frame_data\[17\]$_DFFE_PP_``, ``u_ring.request_data\[17\]$_DFFE_PP_``
     - 7, 0
     - write data bit 17 on ``ring_clk``, which synthesis of release 1.0 had
       dropped
   * - ``u_ring.u_cdc.reg_write_data\[17\]$_DFFE_PP_``
     - 1
     - write data bit 17, taken into the core domain
   * - read-back
     - 0
     - bit 17 into read-data bit 17 of ``THROTTLE``

The five flops took their registers' names, so a netlist reader finds them
as it finds every other register. They are clock sinks of leaves 53, 85 and
89 of ``clk`` and 6 and 8 of ``ring_clk``, and sit on chains 1, 2, 3 and 8.
The other 1,121 spares and 83 spare flops stay tied and unused, and every
row site still lies within 14.96 um of a cluster with unused cells. For a
flop, an inverter or an ``OA21``, the nearest unused one can now lie up to
19.6 um away near the five used clusters (``make spares-distance-unused``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.2
   * - ``wsched.lef``
     - none, byte for byte (``make views-compare``)
   * - ``wsched.gds``
     - metal and vias of 56 nets, and five instance names
   * - ``wsched.v``, ``wsched_pg.v``
     - the connections of the used spares and the five flops' names
   * - ``wsched_slow.lib``, ``wsched_typical.lib``, ``wsched_fast.lib``
     - written again, with release 1.2's pins and arcs; at the index points
       that both releases' tables share, figures moved by 3.16 ps at most at
       SS (``ring_out_data[1]`` clock to output) and by 5.36 and 6.26 ps at
       TT and FF (``ring_clk``'s minimum period, about 0.52 ns against its
       5 ns period)
   * - ``wsched_*.spef``, ``wsched_func.sdc``, ``wsched_shift.sdc``
     - written again from the metal-only layout
   * - sensor views
     - none

Timing at SS, hold at every corner, clock insertion and skew and the drop
are release 1.2's. Setup at TT and FF moved by +3.3 and +1.9 ps
(``runs/signoff-05.rst``).

Release 1.4: the 950 MHz grade
------------------------------

The 950 MHz grade is a separate layout of release 1.3's function for a core
clock of 1,052 ps at SS. Its abstract drops into the 850 MHz grade's slot:
you place, power and wire it as release 1.3, and only its timing views, port
budgets and power differ. ``make signoff`` writes its views into
``build/fast/handoff/``, in the same set of files as release 1.3's, and reads
them back with ``make handoff-check``. Its figures are in
``runs/fast-01.rst``.

These stay as in release 1.3:

- the outline, 208.98 x 139.32 um, and every pin's name, layer, shape and
  place (``make fast-pin-check`` holds the LEF to release 1.3's),
- the sensor's place, halo and ``VDDS`` straps, the macro orientations, the
  M8 and M9 straps, the supply pins and the bump sites,
- the registers, the ring map, the resets and their lengths in cycles, the
  latencies in cycles, and the scan chains (eight core chains and the ring
  chain, shifted at 100 MHz).

These differ:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 850 MHz grade (release 1.3)
     - 950 MHz grade (release 1.4)
   * - ``clk`` period at SS
     - 1,176 ps
     - 1,052 ps
   * - budgets of ``dec_`` and ``fetch_``
     - 530 ps
     - 475 ps
   * - budget of ``launch_``
     - 470 ps
     - 421 ps
   * - budgets of ``iss_``, ``credit_`` and ``br_``
     - 590 ps
     - 528 ps
   * - budget of ``wb_``
     - 640 ps
     - 573 ps
   * - scan inputs in ``func``, every port in ``shift``
     - 470 ps
     - 421 ps
   * - timing views
     - ``build/eco2/handoff/wsched_*.lib``
     - ``build/fast/handoff/wsched_*.lib``, the same pins and arcs with new
       figures
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/fast/func.sdc``, ``constraints/fast/shift.sdc``
   * - power at TT, workload (estimate)
     - 165.9 mW
     - 185.3 mW
   * - macro power in the drop analysis
     - 2.0, 4.0 and 1.5 mW a 64x64, 256x64 macro and sensor
     - 2.24, 4.48 and 1.68 mW
   * - worst static drop (estimate)
     - VDD 1.74%, VSS 1.69%, VDDS 0.45%
     - VDD 1.71%, VSS 1.74%, VDDS 0.51%
   * - SLVT share
     - 1.6%
     - 5.2%

The ring stays at 200 MHz with 2.5 ns each way, so the ring ports' budgets
are unchanged. The grade adds an M7 supply pair over each outer PC column
inside the block, which changes nothing at its boundary. The grade has its
own 88 spare clusters (``doc/spare_cells_fast.csv``), placed before routing
with the same content as release 1.2's, so a metal-only change of the grade
is made from that table, not from ``doc/spare_cells.csv``.

Release 1.5: the lower-power level
----------------------------------

The lower-power level ``wsched_lp`` is a third layout of release 1.3's
function at 850 MHz (1,176 ps at SS), for the same slot. It gates the SRAM
macros' clocks by access, keeps a warp's PC in flops while all its lanes
share one PC, and gates per-warp register banks by warp, so that it draws
78.04 mW at TT on the workload where release 1.3 draws 165.85 mW. ``make
signoff`` writes its views into ``build/lp/handoff/``, in the same set of
files as release 1.3's, and reads them back with ``make handoff-check``. Its
figures are in ``runs/lp-01.rst``, and the comparison of its behaviour with
release 1.3's in ``runs/lp-verify-01.rst``.

These stay as in release 1.3:

- the outline, 208.98 x 139.32 um, and every pin's name, layer, shape and
  place (``make lp-pin-check`` holds the LEF to release 1.3's),
- the sensor's place, halo and ``VDDS`` straps, the macro places and
  orientations, the M8 and M9 straps, the supply pins and the bump sites,
- the registers, the ring map, the resets and their lengths, the latencies
  and the throughput, with every output port's value in every cycle: the
  port traces of the two RTLs were equal over 1,570 bench runs, which stand
  in for a proof that the equivalence check cannot give, since the two RTLs
  hold different state,
- the constraints (``constraints/func.sdc``, ``constraints/shift.sdc``) and
  every port budget, the clocks and the shift frequency,
- the Liberty views' pins and arcs (``make lp-views-compare``), with new
  figures.

These differ:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.3
     - lower-power level
   * - power at TT, workload (estimate)
     - 165.85 mW
     - 78.04 mW
   * - SRAM clock pins
     - on the free-running tree, through a ``BUFx12f`` at each macro
     - 37 of the 43 macro and sensor clock pins behind a clock gate
       (``ICGx4_ASAP7_75t_SL``, ``ICGx8DC_ASAP7_75t_SL`` on context B's read
       clock) in the buffer's place, enabled by the macro's own access; the
       instruction buffer, context A's read clock and the sensor stay on
       buffers
   * - register clock gates
     - 4
     - 164 (warp PCs, head operands, checked head fields, active lanes)
   * - clock sinks, insertion and skew at SS / TT / FF
     - 10,671; 201.9 to 251.0, 153.0 to 189.7, 126.7 to 159.9 ps; 49.2, 36.7,
       33.3 ps
     - 11,800; 212.3 to 267.5, 159.2 to 203.8, 130.9 to 172.5 ps; 55.1, 44.6,
       41.6 ps
   * - timing views
     - ``build/eco2/handoff/wsched_*.lib``
     - ``build/lp/handoff/wsched_*.lib``, the same pins and arcs with new
       figures; the largest change is ``iss_op[59]``, whose output buffer
       stands 72 um from its pin (clock to output 427 ps against 363 ps at
       SS with the smallest load)
   * - scan chains 0 to 7
     - 1,327 to 1,329 flops
     - 1,469 to 1,470 flops, so a load or unload takes 1,470 shift cycles
       (14.70 us at 100 MHz)
   * - worst static drop (estimate)
     - VDD 1.74%, VSS 1.69%, VDDS 0.45%
     - VDD 1.98%, VSS 1.62%, VDDS 0.45%
   * - drop at the sensor's pins (estimate)
     - VDDS 0.45%, VSS 1.56%
     - VDDS 0.45%, VSS 1.39%
   * - SLVT share
     - 1.6%
     - 1.9%
   * - spare cells
     - ``doc/spare_cells.csv``, 23 of them used by release 1.3
     - ``doc/spare_cells_lp.csv``, 88 clusters placed before routing, none
       used

The macro power in the drop analysis stays the specification's fixed 2.0,
4.0 and 1.5 mW a 64x64, 256x64 macro and sensor, so the drop does not fall
with the power. Code whose warps diverge reads and writes the PC banks as
release 1.3 does, so its power lies between the two figures; the branch
test's was not measured.

The clock gates' test enable is ``scan_en``. While ``scan_en`` is 1 every
gate passes the clock, so the macros take every shift edge as in release
1.3, and each macro's read, write and chip enables are driven by the same
signals as its gate's enable, so the macros write in shift only when release
1.3's would. In capture (``scan_en`` at 0) a gated macro is clocked only in a
cycle that accesses it. The level's scan patterns must be made for its own
chains; release 1.3's chain order does not apply. A metal-only change of
the level is made from ``doc/spare_cells_lp.csv``.

Release 1.6: the compact outline
--------------------------------

The compact level ``wsched_compact`` is release 1.5's lower-power level laid
out again on a smaller die, for a shader core that packs its slices closer.
Its RTL, function, cycle behaviour, constraints, budgets and port list are
release 1.5's, and so are each signal pin's edge, layer and shape. ``make
signoff`` writes its views into ``build/compact/handoff/`` and reads them back
with ``make handoff-check``. Its figures are in ``runs/compact-01.rst``.

The die is 195.21 x 130.14 um (25,404.6 um2, 12.7% less than release 1.5's)
and the core 188.73 x 125.82 um, 466 rows of 0.27 um and 3,495 sites of
0.054 um, with release 1.5's margins of 3.24 and 2.16 um. Place the block in
R0 as before. The pins are placed anew along the shorter edges, so take their
places from the level's LEF, or from ``doc/pins_compact.csv`` (name, edge,
layer, centre and size, written by ``make compact-pin-table``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - layer
     - pins
     - span of the pin centres
   * - north
     - M5
     - 271
     - x 45.084 to 111.132 um
   * - south
     - M5
     - 224
     - x 5.052 to 163.548 um, ``clk`` at x 97.596 um
   * - east
     - M4
     - 98
     - y 5.052 to 124.380 um
   * - west
     - M4
     - 22
     - y 5.052 to 69.756 um

The sensor's centre is at (78.09, 39.04) um, 40% and 30% of the die, and the
bump grid follows it with release 1.5's rule. The die holds three rows of six
sites, because a fourth row would need a die about 137.4 um high. Every site
below feeds only M9 straps of its net that are tied by vias to the M8 straps
(``make compact-bumps``). The edge sites' pads lie mostly off the die, and
each covers one narrow strap of each net (0.6 um wide) that the grid draws
within 2 um of the core's west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - site row, y
     - x -1.91 um
     - x 38.09 um
     - x 78.09 um
     - x 118.09, 158.09 and 198.09 um
   * - 99.04 um
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``, ``VDD``, ``VSS``
   * - 59.04 um
     - ``VSS``
     - ``VDD``
     - ``VDDS``
     - ``VDD``, ``VSS``, ``VDD``
   * - 19.04 um
     - ``VDD``
     - ``VSS``
     - ``VDDS``
     - ``VSS``, ``VDD``, ``VSS``

That is 8 ``VDD``, 8 ``VSS`` and 2 ``VDDS`` sites, against release 1.5's 11,
11 and 2, with 119, 105 and 28 feed points. Connect a pad of your bump map to
every M9 strap of its net beneath it. On the smaller map the worst static
drop is 1.38% on ``VDD``, 1.48% on ``VSS`` and 0.45% on ``VDDS`` (estimate),
and at the sensor's pins 0.45% on ``VDDS`` and 1.39% on ``VSS``, against the
2% limit.

These stay as in release 1.5:

- the RTL, the registers, the ring map, the resets, the latencies and the
  throughput (27.211 G lane-ops/s), since the sources are release 1.5's,
- the constraints and every port budget, the clocks and the shift frequency,
- each signal pin's name, edge, layer and shape, and the supply pins' names
  and layers (``make compact-pin-check`` holds the LEF to release 1.5's),
- the macro roles: the PC banks on the west and east edges, the instruction
  buffer and contexts along the north edge, the barrier macros between the
  east bank and the centre, the clock at the middle of the south edge,
- the 37 macro clock gates and 164 register clock gates, the scan chains'
  lengths and the spare cluster's content,
- the Liberty views' pins and arcs (``make compact-views-compare``), with
  new figures.

These differ:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.5
     - compact level
   * - die, core
     - 208.98 x 139.32 um, 202.5 x 135.0 um
     - 195.21 x 130.14 um, 188.73 x 125.82 um
   * - pin places
     - release 1.3's
     - placed anew on the same edges (``doc/pins_compact.csv``)
   * - bump sites (``VDD``, ``VSS``, ``VDDS``)
     - 24 (11, 11, 2)
     - 18 (8, 8, 2)
   * - supply straps on M9
     - 2.0 um, every 6.0 um a net
     - 2.0 um, every 6.0 um a net, with a 0.6 um pair of both nets at each
       edge; M8 straps 0.99 um wide every 2.98 um a net
   * - spare cells
     - ``doc/spare_cells_lp.csv``, 88 clusters
     - ``doc/spare_cells_compact.csv``, 73 clusters
   * - clock insertion and skew at SS / TT / FF
     - 212.3 to 267.5, 159.2 to 203.8, 130.9 to 172.5 ps; 55.1, 44.6,
       41.6 ps
     - 239.1 to 307.3, 177.2 to 233.1, 142.1 to 192.9 ps; 68.3, 55.9,
       50.8 ps
   * - worst static drop (estimate)
     - VDD 1.98%, VSS 1.62%, VDDS 0.45%
     - VDD 1.38%, VSS 1.48%, VDDS 0.45%
   * - drop at the sensor's pins (estimate)
     - VDDS 0.45%, VSS 1.39%
     - VDDS 0.45%, VSS 1.46%
   * - timing views
     - ``build/lp/handoff/wsched_*.lib``
     - ``build/compact/handoff/wsched_*.lib``, the same pins and arcs with
       new figures; the worst output transition at the largest load at SS is
       ``iss_op[120]``'s, 735.9 ps falling, against ``iss_op[59]``'s 761.9 ps
   * - SLVT share
     - 1.9%
     - 2.9%

The level's scan chains are release 1.5's in length (1,469 and 1,470 flops,
294 on ``ring_clk``) but stitched anew by place, so its patterns must be made
for its own chains. A metal-only change of the level is made from
``doc/spare_cells_compact.csv``.

Estimates
---------

The SRAM macros have only a typical timing view, used at every corner with a
10% derate. The timing of every SRAM path rests on it, including the worst
setup path at SS (+38.5 ps, context B's read data into the stage-3
candidates), and so do the SRAMs' clock pin loads and the insertion at their
pins. The power figures rest on the same views and on the specification's
power assumptions, and the drop rests on the power. The timing models inherit
all of it. Every figure marked estimate in this guide is one of these, and
each stands until the SRAMs have a timing view at every corner.
