Antlia-WSCHED plan
==================

Antlia-WSCHED (`wsched`) is the warp issue and reconvergence slice of a
data-center GPU shader core. Each of the chip's 144 shader cores holds two
slices of 32 warps. The slice keeps 32 warps of 32 lanes, picks one warp
instruction a cycle by greedy-then-oldest selection, issues it on the lanes at
the warp's lowest active PC, and sends it south to the operand collectors at
850 MHz, 27.2 G lane-ops/s. It also hosts the core's droop and temperature
sensor, a hard macro. The block is built in ASAP7 and signed off as one
hardened level, `wsched`. No partition is made inside it.

This page is the specification of how the block is built: its clocking,
pipeline, memories, floorplan and budgets. What you see at the ports and
registers is in ``doc/interface.rst``. The review of this plan is in
``doc/design_review.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - name
     - kind
     - value
     - reaches
   * - ``clk``
     - core clock
     - 1.176 ns, 850 MHz
     - every register but the ring node, all 22 SRAMs, the sensor
   * - ``ring_clk``
     - ring clock
     - 5.0 ns, 200 MHz
     - the ring node; asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - active low
     - asynchronous assertion, two-flop release, then synchronous
   * - ``ring_rst_n``
     - ring reset
     - active low
     - the same, in the ring domain
   * - ``func``
     - mode
     - both clocks at their periods
     - the main mode
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - scan shift, ``scan_en`` = 1 and ``test_mode`` = 1

Each domain has its own reset synchronizer, whose flops are the only ones with
an asynchronous reset, because no ASAP7 scan flop has one. ``test_mode`` holds
the synchronizer outputs inactive. Clock-gate enables include the reset, so a
gated bank still sees it. The only crossing between the domains is the ring
node's four-phase request and acknowledge, with the request fields held
stable while they cross.

Scan uses the kit's SDFH flops, which have only a QN output, so the chains
invert. There are eight core chains and one ring chain on ``scan_in[8:0]``
and ``scan_out[8:0]``, and no chain mixes clocks or ends on a synchronizer's
first stage. The flops are swapped after the floorplan and stitched by
location after the first global placement.

Pipeline
--------

One op or pass starts in S0 each cycle and commits at the end of S6. The
select-to-issue latency is six cycles, from the edge that registers the pick
to the edge that loads the issue register, against eight allowed. No stage
ever holds. An op can be cancelled until its commit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - S0
     - eligibility of 32 warps from flops, greedy-then-oldest pick or a pass;
       credit, scoreboard entry and barrier bank reserved; warp in flight
   * - S1
     - addresses to the 16 PC macros and to warp context B; runnable-lane
       mask muxed from flops
   * - S2
     - PC read data (about 220 ps at TT), resolution lane substitution, search
       level 1 (32 to 16)
   * - S3
     - search levels 2 and 3 (16 to 4), within each bank
   * - S4
     - search levels 4 and 5, across the banks
   * - S5
     - lane mask, next PC, PC write data, context B data for a branch,
       instruction-buffer read address
   * - S6
     - commit at the end edge: issue register, PC write under the lane set,
       context B write, slot freed, barrier hand-off, flush, fetch PC

The instruction-buffer macros are read in S5, so the 128-bit op rides no
pipeline register and goes from the macro straight into the issue register.
The old PCs (1,024 bits) ride S3 to S6, because each PC macro holds two lanes
and has no write mask, so a write must carry the other lane's old PC. These
banks are clock-gated by their stage's valid bit.

The fetch pipeline takes two cycles: a round-robin arbitration, then warp
context A's read and the 48-bit add into the ``fetch_`` registers. Responses
are registered at the edge and written into the instruction buffer and the
head operand flops in the next cycle. Each warp's scoreboard has its own
comparators, so every warp can check its head in the same cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - job
   * - intake
     - fetch arbitration and requests, stale slots, instruction buffer, head
       operand flops, head pointer, flush
   * - scoreboard
     - ``SB_ENTRIES`` entries a warp, head check, releases, cancels
   * - select
     - eligibility, age order, greedy-then-oldest, S0 order of passes,
       credits, in-flight flags
   * - lanes
     - PC macros, lowest-PC search, lane mask, PC write
   * - branch
     - warp context B, pending branches, resolution pass inputs
   * - barrier
     - two banks, setup, arrive, exit re-check, release, waiting lanes
   * - throttle
     - sensor, registered droop code and alarm, throttle counter
   * - ring
     - ring node, crossing, core-domain registers

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - use
     - macro
     - count
     - word and access
   * - lane PCs
     - fakeregfile_64x64
     - 16
     - lanes 2i and 2i+1 in one word, address = warp; read in S1, written at
       commit
   * - instruction buffer
     - fakeregfile_64x64
     - 2
     - op bits [63:0] and [127:64], address = warp and slot; written on a
       response, read in S5
   * - warp context A
     - fakeregfile_64x64
     - 1
     - 48-bit code base, address = warp; written at launch, read by fetch
   * - warp context B
     - fakeregfile_64x64
     - 1
     - branch PC and lane mask, address = warp; written at a branch's commit,
       read by the resolution pass
   * - barrier masks
     - fakeram_256x64
     - 2
     - participation [31:0] and arrival [63:32]; warps 0 to 15 and 16 to 31;
       address = warp and barrier; read then written

The 64-word macros use 32 words where the address is the warp. The macro
simulation models are the project's own, with the kit's pin names, because
the kit's fakeregfile model has other ports. The macros have only a typical
timing view, so their timing carries a 10% derate, and their figures are
estimates.

The sensor ``droop_temp_sensor`` is 12 x 20 um with pins ``clk``,
``cfg[11:0]``, ``droop[5:0]``, ``alarm``, ``temp[9:0]``, ``VDDS`` and ``VSS``.
Its outputs are valid 280 ps after its clock pin at SS and are registered once
before use. Its views (LEF, Liberty for SS, TT and FF, stub, simulation model)
are in ``views/``.

Floorplan
---------

Data flows north to south. The decoded ops and launches enter at the north
edge, the issue port leaves at the south edge, writeback releases and branch
resolutions enter at the east edge, and the ring uses the west edge. ``clk``
enters at the middle of the south edge.

The outline is 3:2, width to height, sized for 52% starting utilization, the
cell area of the synthesized netlist plus the macro area over the core area.
The planned size gives the first estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - 48,000 cells at about 0.13 um2
     - about 6,200 um2
   * - 20 x fakeregfile_64x64 (8.36 x 28.0 um)
     - 4,682 um2
   * - 2 x fakeram_256x64 (16.72 x 42.0 um)
     - 1,405 um2
   * - sensor (12 x 20 um)
     - 240 um2
   * - core at 52%
     - about 24,200 um2, 190 x 127 um

The floorplan script derived the outline from the synthesized area and
snapped it to the placement grid until RTL freeze, which fixed it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that registers the ring input pins in the
delay-line process. Later RTL changes need a reason from a report, a review
or a failing test. Synthesis of the frozen RTL at SS gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - cells (``SB_ENTRIES`` = 4)
     - 59,039, of them 10,916 registers
   * - cell area
     - 7,914.5 um2
   * - macro area (LEF outlines)
     - 6,326.1 um2
   * - core at 52% and 3:2
     - 202.500 x 135.000 um, 500 rows of 0.27 um
   * - die, with the core margins
     - 208.980 x 139.320 um
   * - starting utilization
     - 52.1%

The cell count is 23% over the planned 48,000 at the smallest accepted
``SB_ENTRIES``. Four scoreboard entries a warp came nearest the plan: a trial
synthesis gave 59,586 cells at 4, 63,498 at 6 and 68,020 at 8.

The PC macros form two banks beside the centre: lanes 0 to 15 on the west side
and lanes 16 to 31 on the east side. Each bank is two columns of four macros,
28 um each, with their pins facing the centre and a logic channel between the
columns. Each bank reduces its 16 lanes to one candidate near its pins, and
the final compare, the lane mask and the issue register sit at the south
centre. The instruction-buffer and context macros stand near the north edge
by the intake. The barrier macros stand between the east bank and the centre.

The sensor's centre is fixed at 40% of the width and 30% of the height from
the south-west corner, about (76, 38) um, between the west bank and the issue
logic. It has a 3 um placement halo, and its LEF obstructs M1 to M5 over it,
so no signal crosses it below M6. The west bank's result crosses above it on
M6 and M7 or passes around the halo.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries clusters of unused cells, so that a change
after the base layers are taped out can be made in metal alone. A cluster
holds a scan flop, two each of ``NAND2``, ``NOR2``, inverter and buffer, one
each of ``AO21``, ``OA21`` and ``XOR2``, and a tie cell that holds every input
low: 4.97 um of row, 1.34 um2. Two clusters stand by the register block and
one each by the throttle, select, the scoreboard, the barrier control, the
credit counters and the ring node. The others fill in until every row site
lies within 15 um of a cluster, so that a metal-only change reaches one over
a short wire. A 14 um target leaves room for the cells' final places.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - clusters
     - 88, 1,144 cells
   * - spare area
     - 118 um2, 0.4% of the core
   * - fill of release 1.1 before the spares
     - 8,311 um2
   * - largest distance from a row site to a cluster
     - 14.96 um

A spare flop has M2 across its whole width, and the spares are added after
routing without moving a base wire, so each flop needs 1.35 um of free row
with no M2 of the base above it. The dense logic just south of context B's
macro has none within 10 um, which is why the largest distance lies there.

Metal-only change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 wires 23 spares of five clusters into ``THROTTLE`` bit 17 in
metal and vias. The plan expected about 12 cells around the alarm flop, but
bit 17 of the write data is missing from the layout, since synthesis of
release 1.0 dropped every write data bit that no register took. The ring's
frame and request registers and the core's capture register for that bit are
therefore built again from spare flops by the ring node and the register
block.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - register
     - cluster
     - cells
   * - ``u_ring.frame_data[17]``
     - 7
     - flop on ``ring_clk``, enable multiplexer from ``OA21``, ``NAND2`` and
       inverter
   * - ``u_ring.request_data[17]``
     - 0
     - the same, on the request launch
   * - ``u_ring.u_cdc.reg_write_data[17]``
     - 1
     - the same, on the synchronized request start
   * - ``u_regs.stop_disable`` (bit 17)
     - 2
     - flop, write multiplexer with synchronous reset from ``AO21``, ``NOR2``
       and inverter
   * - ``u_throttle.alarm_stop``
     - 57
     - flop that registers the sensor's alarm with the bit's next state, from
       an inverter and ``NOR2``, and an inverter that takes the raw alarm to
       the SENSOR sample and the EVENTS set
   * - read-back
     - 0
     - ``NOR2`` read decode, inverter and ``AO21`` into read-data bit 17

The stop register is the plan's second structure. A gate at the alarm flop,
the first structure, made the flop's x1 output drive three loads 7 um away,
and the stop paths lost 130 ps at the slow corner against 124 ps of slack in
release 1.2. The stop register drives the alarm's buffer tree as the alarm
flop did, and the stop paths keep 59 ps by the stage's own timing. The five
new flops go into chains 1, 2, 3 and twice into chain 8, the only chain of
``ring_clk``, so the core chains hold 1,327 to 1,329 flops. Chain 6, the
shortest, passes 58 um from the nearest new flop.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, light M7 straps and wide M8
and M9 straps, fed at bump points on M9. VDD and VSS bumps are taken on a
40 um pitch. The sensor's VDDS comes from two dedicated bumps through its own
M9 to M7 straps, and the logic VDD straps are cut out over the sensor and its
halo. VSS is shared, so its straps run on over the sensor and reach its VSS
pins.

Any two points above the sensor are at most 23 um apart, so two bumps on the
40 um grid cannot both stand above it. Two neighbouring sites of the bump
grid next to the sensor are therefore given to VDDS, and VDDS's upper straps
run from both to the sensor. Those two sites are not counted as VDD or VSS
sources in the IR analysis.

The IR analysis takes 2.0 mW for each 64x64 macro, 4.0 mW for each 256x64
macro and 1.5 mW for the sensor, about 50 mW before logic, so the block runs
near 3 W/mm2 and the upper grid must be dense. The limit is 2% static drop on
VDD, VSS and VDDS. At the shader core, the block's drop adds to the core's
own, so the core's grid must keep its share below what is left of the chip's
budget.

Clock tree
----------

The core tree starts at the middle of the south edge, so that no sink is much
over 200 um from the port. Its trunk runs to the block centre on M5 and M6,
with LVT or SLVT buffers. The SRAM clock pins are hung on the register tree
rather than on a separate macro tree. Insertion delay is at most 350 ps to
every flop, SRAM and sensor clock pin, with skew at most 80 ps, so that the
neighbours' port timing holds. The ring tree is separate and small.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - budget
   * - logic per stage at SS
     - about 1,000 ps of the 1,176, after 35 ps uncertainty, the 5% derate
       and flop overhead
   * - one search level
     - 250 to 420 ps at SS, so two levels a stage and one in the read stage
   * - SRAM read
     - 218 ps clock to output in the typical view, with a 10% derate; 50 ps
       of hold on every SRAM input
   * - input ports
     - registered at the edge; 1,176 ps less the 470 to 640 ps budget, less
       uncertainty and skew, leaves 400 to 600 ps of wire and buffering
   * - sensor output
     - 280 ps after its clock pin, then one register
   * - cells
     - 48,000 planned; ``SB_ENTRIES`` moves about 2,000 cells an entry
   * - SLVT
     - at most 35% of cells
   * - select to issue
     - 6 cycles of 8
   * - alarm to issue stop
     - 2 cycles of 4, from the sensor edge that launches the alarm
   * - throughput
     - one warp op of 32 lanes a cycle, 27.2 G lane-ops/s

Timing exceptions
-----------------

Both modes carry the same kinds of exception, 11 in ``func`` and 10 in
``shift``, each written beside its reason in ``constraints/func.sdc`` and
``constraints/shift.sdc``. The case analysis defines the mode. The resets and
the crossings between ``clk`` and ``ring_clk`` keep a bound of one core period
(one shift period for the crossings in ``shift``) in place of a full false
path, so sign-off still times them. The false paths inside one clock are the
reset holds and the functional timing of ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 9 27 24 40

   * - mode
     - exception
     - covers
     - reason, and what backs it
   * - ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode`` (2)
     - every scan mux and the synchronizer bypasses
     - Defines the mode. The shader core holds both at 0 outside scan
       (``doc/interface.rst``, Integration rules).
   * - ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and on ``test_mode`` (2)
     - the same
     - Defines the mode. The tester holds both at 1 for the whole shift.
   * - ``func``
     - ``set_false_path -to scan_out[*]`` (1)
     - the last flop of each chain to its ``scan_out`` port, inside ``clk``
       (bits 0 to 7) and ``ring_clk`` (bit 8)
     - Outside scan shift ``scan_out`` carries a functional register's output
       that the shader core never samples (``doc/interface.rst``,
       Integration rules). The same paths are timed in ``shift`` with a
       4.0 ns budget. Backed by that integration rule, since the sampling
       happens outside the block.
   * - both
     - ``set_max_delay -ignore_clock_latency 1176 -from rst_n``, and the same
       from ``ring_rst_n`` (2 in each mode)
     - the reset pin to the asynchronous clear pins of its synchronizer
     - Assertion is asynchronous and release is resynchronized, so the pin
       needs only to reach every load within one core period.
   * - both
     - ``set_false_path -hold -from rst_n``, and the same from ``ring_rst_n``
       (2 in each mode)
     - the same pins; inside ``clk`` and ``ring_clk``, whose input delay the
       resets take only so that every input has a clock
     - The removal check of an asynchronous clear has no meaning for a
       release that the two synchronizer flops resample. Backed by the
       sign-off ``crossings`` check, which proves that each reset pin reaches
       only its two-flop synchronizer (``[[crossing]]`` entries of scheme
       ``reset`` in ``signoff/wsched.toml``), and by the testbench run
       ``+test=resets``, which pulls each reset at several phases of its
       clock and checks every port against the reference model afterwards.
   * - both
     - ``set_max_delay -ignore_clock_latency`` from ``clk`` to ``ring_clk``
       and back (2 in each mode; 1176 ps in ``func``, 10 ns in ``shift``)
     - every transfer of the ring node's handshake
     - Each transfer passes a two-flop synchronizer or is held until
       acknowledged, so the bound keeps a bus within one sample of its flag.
       Between two clocks, backed by the ``crossings`` check's
       ``synchroniser`` and ``qualified`` entries.
   * - both
     - ``set_false_path -hold`` from ``clk`` to ``ring_clk`` and back (2 in
       each mode)
     - the same transfers
     - Hold across asynchronous clocks is left to the synchronizer, as for
       the bound above.

Sign-off
--------

The level is `wsched`, configured by ``signoff/wsched.toml``, which includes
the locked limits in ``signoff/wsched.limits.toml``. The modes are ``func``
and ``shift``, the corners the kit's SS, TT and FF. The testbench's sustained
workload prints ``FIGURE lane_gops``, and every run prints the largest
select-to-issue and alarm-to-stop latencies it saw.
