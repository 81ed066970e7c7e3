Antlia-WSCHED plan
==================

Antlia-WSCHED (``wsched``) is the warp issue and reconvergence slice of a
data-center GPU shader core. Each of the chip's 144 shader cores holds two
slices of 32 warps. The slice keeps 32 warps of 32 lanes, picks one warp
instruction a cycle by greedy-then-oldest selection, issues it on the lanes at
the lowest PC of the warp's runnable (active and not waiting) lanes, and sends
it south to the operand collectors at 850 MHz, 27.2 G lane-ops/s. It also
hosts the core's droop and temperature sensor, a hard macro. The block is
built in ASAP7 and signed off as one hardened level, ``wsched``. No partition
is made inside it.

This plan is the specification of how the block is built. The ports and
registers, as you see them, are specified in ``doc/interface.rst``, and the
review of this plan is in ``doc/design_review.rst``.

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
     - 1.176 ns (850 MHz), or 1.052 ns (950 MHz) in release 1.4
       (``wsched_fast``)
     - every register but the ``ring_clk`` side of the ring node (the
       crossing's core side ``u_ring.u_cdc`` is on ``clk``), all 22 SRAMs
       (42 clock pins) and the sensor. From release 1.5, 37 of the 42 SRAM
       clock pins are reached through macro clock gates.
   * - ``ring_clk``
     - ring clock
     - 5.0 ns, 200 MHz
     - the ring node, asynchronous to ``clk``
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

Each domain has a separate reset synchronizer. Its flops are the only ones with
an asynchronous reset, because no ASAP7 scan flop has one. ``test_mode`` holds
the synchronizer outputs inactive.

The four register clock gates of release 1.0, on the S3 to S6 registers of the
lane datapath, OR the reset into their enables. Those registers are therefore
clocked during reset although they have no reset term. From release 1.5 the
gates of the banks that have a reset (each warp's active lanes, and its
uniform bit and warp PC) also OR the reset in, so that a gated bank still sees
it. The gates of the slot operand and head field flops, which have no reset,
do not, and neither do the macro clock gates.

The crossings between the domains are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - how it crosses
   * - request and acknowledge of the ring node's four-phase handshake
     - each through a two-flop synchronizer in the other domain
   * - request fields
     - held stable from the request until its acknowledge
   * - result fields
     - held until the request drops
   * - the core's synchronized reset
     - into the ring domain through a separate two-flop synchronizer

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
holds. An op can be cancelled until its commit.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - stage
     - work
     - change from release 1.5
   * - S0
     - eligibility of 32 warps from flops, greedy-then-oldest pick or a pass,
       reservation of credit, scoreboard entry and barrier bank, warp marked
       in flight
     -
   * - S1
     - addresses to the 16 PC macros and to warp context B, runnable-lane
       mask muxed from flops
     - the PC macros are read only for a warp that is not uniform
   * - S2
     - PC read data (about 220 ps at TT), resolution lane substitution, search
       level 1 (32 to 16)
     -
   * - S3
     - search levels 2 and 3 (16 to 4), within each bank
     -
   * - S4
     - search level 4, which ends with one candidate for each bank (lanes 0
       to 15 and 16 to 31), and level 5, the compare across the banks
     - a uniform warp's PC, from its flops, and its runnable lanes take the
       search's place, except in a resolution pass
   * - S5
     - lane mask and lowest PC registered, next PC (lowest PC plus one), the
       PC write lane set and the one next-PC word of the write data, context B
       data for a branch, instruction-buffer read address
     -
   * - S6
     - commit at the end edge: issue register, PC write under the lane set
       (each lane's write data muxed here between the resolution target and
       the next-PC word), context B write, slot freed, barrier hand-off,
       flush, fetch PC
     - the PC macros are written only for a warp that is or becomes
       divergent, and the warp's uniform bit and PC flops are written

The instruction-buffer macros are read in S5, so the 128-bit op rides no
pipeline register and goes from the macro straight into the issue register.
No old PC rides the pipeline. Each PC macro holds two lanes and is written
through ``sram_rf64x64_masked``, whose 64-bit bit mask sets the 32 bits of
each lane in the write lane set. The other lane and the lanes outside the set
keep their PCs. This holds from release 1.0.

Beside the search candidates, S3 to S5 carry only the resolution's fields.
These are the branch mask, the taken mask, the target and the branch PC plus
one (128 bits), with a resolve bit. From release 1.5 the stages also carry the
uniform bit, and S3 and S4 the runnable-lane mask. S6 holds the write lane
set, the taken mask, the target and the next-PC word (129 bits), and the
1,024 bits of write data are muxed from them. The S3 to S6 registers of the
lane datapath are clock-gated. Each stage's bank is gated by the search or
valid bit of the stage that loads it, ORed with the reset.

The fetch pipeline takes two cycles. In the first, a round-robin arbitration
picks a warp, and the winner addresses warp context A in the same cycle. In
the second, context A's read data and the 48-bit add of the code base and 16
times the fetch PC go into the ``fetch_`` registers. Responses are registered
at the edge and written in the next cycle into the instruction buffer and the
slot operand flops (class, pipe, write flag and destination, 15 bits for each
of a warp's two slots). A head's fields are loaded from its slot's flops at
its check.

One shared set of comparators compares each arriving response with the
entries of its warp. Each warp keeps a dependence mask for each of its two
slots, so every warp can check its head in the same cycle without dependence
comparators of its own. The comparators that each warp does have match the two
writeback releases.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - unit
     - job
     - added later
   * - intake
     - fetch arbitration and requests, fetch PCs, warp context A, stale slots,
       instruction buffer, slot operand flops and head fields, head pointer,
       flush
     -
   * - scoreboard
     - ``SB_ENTRIES`` entries a warp, arrival compare and dependence masks,
       head check, releases, cancels
     -
   * - select
     - eligibility, age order, greedy-then-oldest, S0 order of passes,
       credits, in-flight flags
     -
   * - issue
     - launch acceptance and hold, live and active-lane masks, the S1 to S6
       stage registers, cancel on the alarm, commit, issue register
     -
   * - lanes
     - PC macros, lowest-PC search, lane mask, PC write
     - each warp's uniform bit and warp PC (release 1.5)
   * - branch
     - warp context B, pending branches, resolution pass inputs
     -
   * - barrier
     - two banks, setup, arrive, exit re-check, release, waiting lanes
     -
   * - throttle
     - sensor, registered droop code and alarm, throttle counter
     - the alarm-stop register (release 1.3)
   * - ring
     - ring node and the crossing, with its core-clock side ``u_cdc``
     -
   * - registers
     - the core-domain register map ``u_regs``
     - ``EVENTS`` (release 1.1), ``THROTTLE`` bit 17 (release 1.3)

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 29 32

   * - use
     - macro
     - count
     - word and address
     - access
   * - lane PCs
     - fakeregfile_64x64 in ``sram_rf64x64_masked``
     - 16
     - lanes 2i and 2i+1 in one word, address = warp
     - read in S1, written at commit under a bit mask, 32 bits for each lane
       in the write lane set. From release 1.5, read only for a warp that is
       not uniform and written only for one that is or becomes divergent.
   * - instruction buffer
     - fakeregfile_64x64 in ``sram_rf64x64``
     - 2
     - op bits [63:0] and [127:64], address = warp and slot
     - written on a response, read in S5
   * - warp context A
     - fakeregfile_64x64 in ``sram_rf64x64``
     - 1
     - 48-bit code base, address = warp
     - written at launch acceptance, read in the fetch arbitration cycle
   * - warp context B
     - fakeregfile_64x64 in ``sram_rf64x64``
     - 1
     - branch PC plus one [31:0] and the branch's lane mask [63:32],
       address = warp
     - written at a branch's commit, read by the resolution pass in S1
   * - barrier masks
     - fakeram_256x64 in ``sram_sp256x64``
     - 2
     - participation [31:0] and arrival [63:32], warps 0 to 15 and 16 to 31,
       address = warp within its half and barrier
     - single port. A setup writes, and an arrive and each exit re-check read
       then write.

The 64-word macros use 32 words where the address is the warp. The wrapper
``sram_rf64x64_masked`` passes its 64-bit write mask to the macro, while
``sram_rf64x64`` ties every mask bit to 1 and writes whole words. In releases
1.0 to 1.4 every macro clock pin is on ``clk``. From release 1.5
(``eco/lp.patch``) the wrappers gate these macro clocks with
``macro_clock_gate`` (``ICGx4_ASAP7_75t_SL``), 37 gates in all:

- the read and write clocks of each PC macro,
- the read clock of context B, with the strong ``ICGx8DC_ASAP7_75t_SL``, and
  its write clock,
- the write clock of context A,
- the clock of each barrier macro.

The instruction buffer, the read clock of context A and the sensor stay
ungated. The macro simulation models are the project's own, with the kit's
pin names, because the kit's fakeregfile model has other ports. The macros
have only a typical timing view, so their timing carries a 10% derate, and
their figures are estimates.

The sensor ``droop_temp_sensor`` is 12 x 20 um with pins ``clk``,
``cfg[11:0]``, ``droop[5:0]``, ``alarm``, ``temp[9:0]``, ``VDDS`` and ``VSS``.
Its outputs are valid 280 ps after its clock pin at SS and are registered once
before use. Its views (LEF, Liberty for SS, TT and FF, stub, simulation model)
are in ``views/``.

Floorplan
---------

Data flows north to south. The pins are placed by edge:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - layer
     - pins
   * - north
     - M5
     - decoded ops and launches in, fetch requests out
   * - south
     - M5
     - issue port out, credit returns in, ``rst_n``, ``scan_en``,
       ``test_mode`` and scan chains 0 to 7, and ``clk`` at the middle of
       the edge
   * - east
     - M4
     - writeback releases and branch resolutions in
   * - west
     - M4
     - the ring, with ``ring_clk``, ``ring_rst_n`` and scan chain 8

The outline is 3:2, width to height, and sized for 52% starting utilization.
Starting utilization is the cell area of the synthesized netlist plus the
macro area, over the core area. The planned size gives the first estimate:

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

Until RTL freeze, the floorplan script derived the outline from the
synthesized area and snapped it to the placement grid. The freeze fixed it at
500 rows for releases 1.0 to 1.5. Release 1.6 sets 466 rows through the flow
variable ``FLOW_CORE_ROWS``.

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
``SB_ENTRIES``. Four scoreboard entries a warp came nearest the plan. A trial
synthesis gave 59,586 cells at 4, 63,498 at 6 and 68,020 at 8.

The PC macros form two banks, lanes 0 to 15 at the west edge of the core and
lanes 16 to 31 at the east edge. Each bank's outer column is flush with the
core's edge, and the four-macro columns are centred in height. Each bank is
two columns of four macros, 28 um each, with their pins facing the centre and
an 18 um logic channel between the columns. Each bank reduces its 16 lanes to
one candidate near its pins. The final compare, the lane mask and the issue
register are left to the timing-driven placement, because no region holds
them. In release 1.5 the lowest-PC register of S5 stood at about (53, 59) um,
west of the centre.

The instruction-buffer and context macros stand in one centred row 2 um under
the core's north edge, by the intake. From west to east they are context A,
the low and high halves of the buffer, and context B. The barrier macros stand
one above the other, from the banks' bottom edge, between the east bank and
the centre.

The sensor's centre is fixed at 40% of the die's width and 30% of its height
from the south-west corner, between the west bank and the centre. On the
208.98 x 139.32 um die of releases 1.0 to 1.5 that is (83.598, 41.776) um.
The sensor has a 3 um placement halo, and its LEF obstructs M1 to M5 over it,
so no signal crosses it below M6. The west bank's result crosses above it on
M6 and M7 or passes around the halo.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries clusters of unused cells, so that a change
after the base layers are taped out can be made in metal alone. A cluster holds
a scan flop, two each of ``NAND2``, ``NOR2``, inverter and buffer, one each of
``AO21``, ``OA21`` and ``XOR2``, and a tie cell that holds every input low. It
takes 4.97 um of row and 1.34 um2. Two clusters stand by the register block and
one each by the throttle, select, the scoreboard, the barrier control, the
credit counters and the ring node. The others fill in until every row site lies
within 15 um of a cluster, so that a metal-only change reaches one over a short
wire. A 14 um target leaves room for the cells' final places.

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

A spare flop has M2 across its whole width. Because the spares are added after
routing without moving a base wire, each flop needs 1.35 um of free row with no
M2 of the base above it. The dense logic just south of context B's macro has
none within 10 um, which is why the largest distance lies there.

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

The IR analysis takes 2.0 mW for each 64x64 macro, 4.0 mW for each 256x64 macro
and 1.5 mW for the sensor, about 50 mW before logic. The block therefore runs
near 3 W/mm2, and the upper grid must be dense. The limit is 2% static drop on
VDD, VSS and VDDS. At the shader core, the block's drop adds to the core's own,
so the core's grid must keep its share below what is left of the chip's budget.

Clock tree
----------

The core tree starts at the middle of the south edge, so that no sink is much
over 200 um from the port. Its trunk runs to the block centre on M5 and M6,
with LVT or SLVT buffers. The 43 clock pins of the 22 SRAMs and the sensor are
taken off before the tree is built and hung on the register tree rather than
on a separate macro tree. In releases 1.0 to 1.4 each macro gets an SLVT
``BUFx12f`` beside its pins, fed from the input of the nearest leaf
buffer (``flow/clock_tree.tcl``). From release 1.5 (``flow/lp/clock_tree.tcl``,
which release 1.6 also uses) the 37 macro clock gates of the RTL take the
places of those buffers, each alone on its macro pin. Only the two
instruction-buffer macros, the read clock of context A and the sensor keep a
buffer. The register banks' ``ICGx2_ASAP7_75t_R`` gates, 164 from release 1.5
and 4 in releases 1.0 to 1.4, stay on the tree, which balances them.
Insertion delay is at most 350 ps to every flop, SRAM and sensor clock pin,
with skew at most 80 ps, so that the neighbours' port timing holds. The ring
tree is separate and small.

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
     - 218 ps clock to output in the typical view, with a 10% derate, and
       50 ps of hold on every SRAM input
   * - input ports
     - registered at the edge. The 1,176 ps period less the 470 to 640 ps
       budget, uncertainty and skew leaves 400 to 600 ps of wire and
       buffering.
   * - sensor output
     - 280 ps after its clock pin, then one register
   * - cells
     - 48,000 planned, and ``SB_ENTRIES`` moves about 2,000 cells an entry
   * - SLVT
     - at most 35% of cells
   * - select to issue
     - 6 cycles of 8
   * - alarm to issue stop
     - 2 cycles of 4, from the sensor edge that launches the alarm
   * - throughput
     - one warp op of 32 lanes a cycle, 27.2 G lane-ops/s (30.4 G lane-ops/s
       at 950 MHz in release 1.4)

Timing exceptions
-----------------

Both modes carry the same kinds of exception, 11 in ``func`` and 10 in
``shift``, each written beside its reason in ``constraints/func.sdc`` and
``constraints/shift.sdc``. Release 1.4 has the same exceptions in
``constraints/fast/``, with 1052 ps in place of 1176. The case analysis
defines the mode. The resets and the crossings between ``clk`` and
``ring_clk`` keep a bound of one core period (one shift period for the
crossings in ``shift``) in place of a full false path, so sign-off still times
them. The false paths inside one clock are the reset holds and the functional
timing of ``scan_out``.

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
     - the same pins, inside ``clk`` and ``ring_clk``, whose input delay the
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
       and back (2 in each mode, 1176 ps in ``func`` and 10 ns in ``shift``)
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

The level is ``wsched``, configured by ``signoff/wsched.toml``, which includes
the locked limits in ``signoff/wsched.limits.toml``. The modes are ``func``
and ``shift``, the corners the kit's SS, TT and FF. The testbench's sustained
workload prints ``FIGURE lane_gops``, and every run prints the largest
select-to-issue and alarm-to-stop latencies it saw.

Compact level of release 1.6
----------------------------

The compact level ``wsched_compact`` is release 1.5's patched sources, with
no RTL change, laid out anew on a smaller 3:2 outline, so that the next
shader core can pack its slices closer. Its function, cycle behaviour,
clocks, modes, constraints, budgets, port list, pin edges and pin layers are
those of ``wsched_lp``. Its configuration ``signoff/wsched_compact.toml``
includes the locked ``signoff/wsched_compact.limits.toml``. The limits are
release 1.5's with two changes. The die area is bounded at 25,650 um2 in
place of the frozen outline, and the power at TT on the workload at 85 mW, so
that release 1.5's 78.04 mW is kept. The outline, the bump map and the drop
below are the level's own targets.

Outline
~~~~~~~

The outline keeps release 1.0's row rule. A row is 0.270 um high, a site is
0.054 um wide, and the core is 7.5 sites wide for every row, so N rows give a
core of 0.405 N x 0.270 N um, which is 3:2. The row count must be even, so
that 7.5 N is a whole number of sites. Margins of 3.24 um on the west and
east edges and 2.16 um on the south and north edges keep the die at 3:2. At
the planned 466 rows the core is 466 x 7.5 = 3,495 sites, or 188.73 um, wide
and 466 x 0.270 = 125.82 um high. The die is 188.73 + 6.48 = 195.21 um by
125.82 + 4.32 = 130.14 um, 25,404.6 um2, which is 12.7% below release 1.5's
29,115 um2.

Placed utilization bounds the shrink. Release 1.5's netlist has 14,360 um2 of
cells and macros (about 8,030 and 6,330 um2), and placement, the clock tree,
spares, hold buffers and repair grew it to 16,512 um2. Routing of this block
gets hard above 70% placed utilization, which is therefore the bound. With
the same growth the 466-row core of 23,746 um2 is placed at 16,512 / 23,746 =
69.5%, which leaves about 110 um2. A 464-row core is placed at 70.1%, so 466
rows is the smallest outline. If the level's placement grows more than
release 1.5's, or the drop target cannot be met, the outline goes to
468 rows, a die of 196.02 x 130.68 um and 25,616 um2. That is the last outline
under the ceiling, since 470 rows take 25,828 um2. The run record says which
outline was needed and why. You set the row count with ``COMPACT_ROWS``,
which is 466 unless you give it. Make passes it to the shared floorplan script
as ``FLOW_CORE_ROWS``, and the placement density as ``FLOW_PLACE_DENSITY``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 22 22

   * - rows
     - die
     - area
     - utilization, starting / placed
     - bump sites (VDD, VSS, VDDS)
   * - 500 (release 1.5)
     - 208.98 x 139.32 um
     - 29,115 um2
     - 52.5% / 60.4%
     - 24 (11, 11, 2)
   * - 464
     - 194.40 x 129.60 um
     - 25,194 um2
     - 61.0% / about 70.1%
     - 18 (8, 8, 2)
   * - 466 (planned)
     - 195.21 x 130.14 um
     - 25,405 um2, 12.7% less
     - 60.5% / about 69.5%
     - 18 (8, 8, 2)
   * - 468 (fallback)
     - 196.02 x 130.68 um
     - 25,616 um2, 12.0% less
     - 60.0% / about 68.9%
     - 18 (8, 8, 2)

The placed figures of the smaller outlines assume release 1.5's growth. The
final-floorplan check (``make compact-check-final``) holds the die to 3:2,
to the 25,650 um2 ceiling and to 70% placed utilization, and prints the
starting utilization without a bound.

The floorplan keeps release 1.0's data flow and macro roles. At a 125.8 um
core the PC columns leave about 7 um above and below. The barrier stack ends
about 3.4 um under context B, less than two halos, so no row survives between
them. The floorplan either keeps that or moves the north row or the barrier
macros, and the placement picture and congestion map show the choice. Every
signal pin keeps its name, edge, layer and shape and is placed anew on the
shorter edges. The supply pins keep their names and layers, since the straps
move and shorten. Spare clusters keep release 1.2's content and are counted
until every row site lies within 14 um of one, against the 15 um rule.

Sensor and bump map
~~~~~~~~~~~~~~~~~~~

The sensor keeps its rule of 40% of the die's width and 30% of its height
from the south-west corner. On this die that is 0.40 x 195.21 = 78.08 um and
0.30 x 130.14 = 39.04 um, and the centre lands at about (78.09, 39.04) um.
Its 3 um halo and its VDDS straps move with it, and no signal crosses it
below M6.

The bump map follows the sensor. Sites stand on a 40 um pitch, in a column
through the sensor's centre and in rows 20 um above and below it, and each
has a 16 um pad. The two sites beside the sensor, 20 um south and north of
its centre, feed VDDS. The others alternate between VDD and VSS like a
checkerboard. A site is laid wherever its pad reaches onto the die. On this
die the columns therefore stand at 78.09 + 40 k um for k = -2 to 3 (-1.91 to
198.09 um) and the rows at 19.04, 59.04 and 99.04 um. The rule lays 6 x 3 =
18 sites, of which 2 are VDDS and the other 16 split evenly into 8 VDD and
8 VSS. Release 1.5's die has a fourth row and 24 sites (11 VDD, 11 VSS and
2 VDDS).

A pad feeds the M9 straps of its net under it at points 2 um apart, the lowest
of them 6 um below the site. Those straps end at the core's top edge. On a 3:2
die of height H the fourth row stands at 0.30 H + 100 um, so it feeds only if
0.30 H + 94 <= H - 2.16, which needs H of about 137.4 um or more. Every 3:2
shrink therefore loses the fourth row, and with it every feed point above
105.04 um.

The edge columns' pads lie mostly outside the die. The west pad reaches in to
6.09 um, 2.85 um past the core's edge at 3.24 um. The east pad reaches in to
190.09 um, only 1.88 um short of the core's edge at 191.97 um. A strap in
the margin crosses no M8 strap and has no via down, so it feeds nothing. An
edge site therefore counts only when its pad covers an M9 strap of its net
that is tied by vias to the M8 straps. Because an edge column's pads
alternate between VDD and VSS, both nets need such a strap under each edge
pad. Either the M8 straps and their M8 to M9 vias are carried on through the
margin, or the edge straps are drawn narrow enough that both nets lie over
the core. The bump script (``flow/bump_sources.tcl``) counts a site only over
a tied strap and stops on a site that has none.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

Release 1.5's worst VDD drop is 1.98%. Fed from 8 VDD sites in place of 11,
its grid would give about 1.98 x 11 / 8 = 2.7%. With one edge strap left
untied, 7 live sites would give about 1.98 x 11 / 7 = 3.1%. These figures are
scalings of release 1.5's result, not analyses. The grid is redesigned for
the new bump map. The limit stays at 2% static drop, and the design aims at a
worst drop under 1.9% at VDD, VSS and VDDS and at the sensor's VDDS and VSS
pins.

The worst points lie where the feed is far. In release 1.5 they were the
clock leaf buffers by the north macros, 7.5 um from a feed point of the
fourth row. On this die the north strip, with the instruction buffer, the
contexts and their leaf buffers, is 20 um or more from any feed, so it is
strengthened first. Each step is chosen from the drop map: wider or denser M7
straps over the north strip and the PC columns, more via stacks from M2 to M5
where leaf buffers cluster, placement padding around those buffers, or the
north macro row drawn towards the top feed row. Tracks on M5 to M7 that the
grid takes come out of the routing, so each step is also judged at global
route.

The clock tree's buffers are among the worst points, so the drop of every
grid tried is measured after clock tree synthesis and legalization and
before detailed routing, with the new bump map's feed points. Because
sign-off's ``ir`` check reads extracted wires and stops on a layout without
routing, the flow's own static analysis (``make compact-grid-drop``) measures
the clock-tree stage. It takes each instance's power from a sign-off power run
and the macro power that the limits assume. Each grid is then routed and
measured again by sign-off's ``ir`` check run alone, and the whole sign-off
run gives the final figure.
