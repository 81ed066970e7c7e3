Antlia-WSCHED design review
===========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives its failing case, its
severity, the fix that went into the plan or the reason for none, and the
testbench run or layout run that covers it. Runs named ``+test=...`` are runs
of ``wsched_tb``. A second review of the plan added the findings R12 to R16.
The review of the spare cells of release 1.2 added S1 to S7, and that of
release 1.3's metal-only change T1 to T4, that of the 950 MHz grade G1
to G5, that of the lower-power level P1 to P5, that of the compact level
A1 to A4, and the hand-off review of release 1.6 H1 to H7. Their tables stand
ahead of the second review's, because the patch of release 1.1 adds that
release's own review at the end of this file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The head load needed a second read of the 1R instruction-buffer macro.
       A warp's op at p+1 sits only in word (w,1), so full rate needed two
       reads a cycle and issue fell to 0.5 a cycle.
     - high
     - The intake keeps the register fields of both slots in flops; the macro
       is read once, for the issued op.
     - ``+test=workload`` (``FIGURE lane_gops`` at 27.2 or more)
   * - R2
     - An exit inside a convergence region hung the warp: lanes 16 to 31
       branch away and exit, lanes 0 to 15 arrive and wait, and arrival never
       equals participation.
     - high
     - Exited lanes are kept per warp; a barrier releases when every
       participant still active has arrived; an exit re-checks the barriers
       with waiting lanes.
     - ``+test=diverge``, exits inside a barrier region in both orders
   * - R3
     - Pipeline holds broke the 8-cycle select-to-issue cap: four resolutions
       in a row each held S0 to S5 a cycle, and an alarm froze ops for about
       15 cycles.
     - high
     - No stage holds. Resolutions and launches are passes started at S0; the
       alarm blocks picks and cancels uncommitted ops.
     - ``+test=alarm`` (resolution burst, launch burst, 20-cycle alarm)
   * - R4
     - Barrier ops and exits reserved a pipe credit that never came back, so
       four exits drained pipe 0.
     - high
     - Only ops that issue south take a credit.
     - ``+test=credits``
   * - R5
     - Each branch cost a hold and a search pass, so a loop of seven plain ops
       and a branch ran at 21.8 G lane-ops/s.
     - medium
     - The resolution pass carries the search and the PC write, so a branch
       costs one extra slot.
     - ``+test=workload`` and ``+test=branch_loop``
   * - R6
     - Greedy-then-oldest fell back to oldest-first, because the last picked
       warp is always in flight in the next cycle.
     - medium
     - The greedy warp keeps priority while in flight and loses it only on
       another stall.
     - ``+test=pick_order``, against the reference model cycle by cycle
   * - R7
     - The SRAM read and three search levels did not fit S2 at SS.
     - high
     - Seven stages: read and one level, then two levels a stage, lane mask,
       commit.
     - placed timing at SS, PC macro outputs to the search registers
   * - R8
     - Warp context A held the 48-bit code base and the 32-bit launch mask in
       one 64-bit word.
     - low
     - Context A holds the code base; the launch mask goes to the active-lane
       flops.
     - ``+test=pick_order``, launch with all-ones base and mask
   * - R9
     - Clearing releases in their own cycle did not fit the 640 ps input
       budget.
     - medium
     - Every input is registered at the edge; releases apply the next cycle.
     - placed timing at SS from every input port
   * - R10
     - With a synchronous internal reset the handshake outputs stayed active
       up to two edges into reset, and a launch taken there was erased.
     - medium
     - Handshake outputs are ANDed at the port with the asynchronously
       asserted reset of their domain.
     - ``+test=resets``, assertion sweep over a cycle with valid inputs high
   * - R11
     - A core reset alone in mid-traffic let credits, releases and responses
       from running neighbours corrupt the new state.
     - medium
     - The core-domain neighbours share the core reset; the integration rules
       say so and the bench's neighbour models follow it.
     - ``+test=resets``, core reset in mid-traffic and a launch right after
   * - S1
     - A launch and a resolution in one cycle competed for S0.
     - low
     - S0 takes the resolution pass first; the slice holds one accepted
       launch.
     - ``+test=alarm``, launch and resolution bursts together
   * - S2
     - A warp slot could be reused while a late release was still coming.
     - low
     - A slot is free only when its lanes have exited, its entries are
       released, no branch is pending and no fetch is outstanding.
     - ``+test=diverge``, retirement and relaunch
   * - S3
     - A cancelled head could be lost if its slot were freed at pick.
     - low
     - A slot is freed at commit, so a cancelled op stays the head.
     - ``+test=scoreboard``, cancelled predecessor
   * - S4
     - Alarm-to-stop had no start point.
     - low
     - It counts from the sensor edge that launches the alarm.
     - ``+test=alarm``
   * - S5
     - Cutting VSS over the sensor with VDD would leave its VSS pins open.
     - low
     - Only the VDD straps are cut out over the sensor.
     - grid and IR checks of the routed block
   * - S6
     - The clock entry point and tree cells were open.
     - low
     - The clock enters at the middle of the south edge with LVT or SLVT
       tree buffers.
     - insertion and skew script on the routed block
   * - S7
     - Scan could toggle the sensor's configuration.
     - low
     - ``test_mode`` holds the sensor's configuration pins at 0.
     - ``+test=ring`` and the scan shift simulation
   * - S8
     - A clock gate could keep a bank from seeing reset.
     - low
     - Clock-gate enables include the reset.
     - ``+test=resets``

Spare cells review
------------------

The plan for the spare cells of release 1.2, with its sketch of release 1.3,
was reviewed against the approach, the flow's scripts and a model of the
floorplan, and then against its text. The table keeps the seven faults found.
The plan was fixed before the stage was written. Two of its rows were
corrected with the plan of release 1.3. The plan's stage paragraph had asked
for every site within 10 um of a cluster, against the 15 um rule of its own
count paragraph and of S3, and 15 um is the rule. The covers of S4 and S7 had
asked for bad cases of the sign-off command's frozen check, which the project
does not write, and they are the release 1.3 sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop with ``CLK``, ``SI`` and ``SE`` tied fails the final
       check twice, since it is on no chain and its scan enable comes from a
       tie cell, so ``make check-final`` and ``make signoff`` fail.
     - high
     - Both scan rules leave out a flop only when it is named as a spare and
       every input is tied.
     - ``make check-final`` on the spare layout (88 spare flops left out);
       ``make check-final-scan-case``, where a functional flop off its chain,
       one with its enable on a tie cell and a spare-named flop with a live
       input must fail; ``make check-final-spare``
   * - S2
     - The ECO stage cannot carry spares. It hangs every new flop on one
       clock leaf, splices only into the shortest chains, one flop each, so
       the second spare stops it, and places a cell at the centre of its
       placed neighbours, which a tied spare does not have.
     - high
     - A stage of its own, ``flow/spares.tcl``, with targets chosen by
       coverage and placed with the base locked, and tied clock and scan
       pins.
     - the stage's log of each cluster's target and place;
       ``make check-final``
   * - S3
     - The count did not meet the coverage. At 20 um about half the sites are
       over 10 um from a spare, a 10 um rule needs about 150 clusters, and
       centroid placement misses it at 10.2 um before legalization.
     - medium
     - Clusters by the control units, then at the farthest site until every
       site is within 14 um, against a rule of 15 um; those by the register
       block and the throttle lie within 10 um of the nets that release 1.3
       taps.
     - ``make spares-distance`` on the final DEF (14.96 um) and
       ``make spares-distance-case``; the stage's log of the distances to the
       tapped nets (4.22 um at most)
   * - S4
     - A metal-only release cannot be shown with release 1.1's frozen table,
       because hold repair inserts buffers, refill moves fill, and placement
       compares only base cells by name.
     - medium
     - Release 1.3 keeps base layers with fill, inserts and refills nothing,
       and fixes hold through spare buffers, two a cluster.
     - release 1.3's sign-off run, whose frozen check holds base layers
       with fill and whose goals hold cells added, removed, moved and resized
       at 0; the project writes no bad case of the command's own checks
   * - S5
     - A used spare keeps its spare name, so equivalence by name cannot pair
       it, and renamed, it counts as one cell removed and one added, which
       release 1.1's goal of none removed fails.
     - medium
     - Release 1.3's goals bound cells added and removed at the number
       renamed, and resized and moved at 0.
     - release 1.3's frozen, goals, equiv and rtl checks. The used spares
       keep their names, and each used flop's output net takes its
       register's name, so no goal counts a rename.
   * - S6
     - Clusters in the windows that no draw of release 1.0 reached would be
       drawn about 1% of the time per draw, and the tie nets change the wire
       counts that rank the draw, so release 1.1's seeds draw other windows.
     - medium
     - No cluster in those windows where the coverage allows, each one that
       must go there listed, and a full set of draws on the spare layout.
     - the stage keeps every cell half a micron out of those windows; one
       cluster, at the north-east corner, had to go in (20,13);
       ``make drc-windows`` on the draws of the spare layout
   * - S7
     - One ``[frozen]`` table has one except list. A renamed spare must be
       excepted for placement and the clock tree, and that except then hides
       it from base layers, so a used spare moved by one site passes.
     - medium
     - Base layers are held with no except, either with the spares keeping
       their names where equivalence pairs them by function, or by a second
       configuration that holds base layers alone; release 1.3 settles
       which.
     - release 1.3's sign-off run. The used spares keep their names, so
       ``cells_moved`` and ``cells_resized``, which count every cell by
       name, excepted ones included, are held at 0, and base layers hold the
       rest; equivalence pairs each new flop by its output net's name.

Metal-only change review
------------------------

The plan of release 1.3, change request 2 made in metal only, was reviewed
against the requirements, the RTL, the spare table, the run records and the
sign-off command's rules for the frozen table and for pairing registers. The
table keeps the four faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The alarm flop is on a core chain, and the next flop's ``SI`` hangs
       on its output net or behind a buffer of that net's tree. With the
       gate driving the tree, that flop shifts in the gated value, so with
       the bit at 1 the chain breaks, the final check's walk ends at no scan
       input and the shift simulation fails. The tree cells whose driver
       changes also fail the frozen netlist item unless excepted.
     - high
     - The alarm flop's link is traced before any edit and stays on the raw
       output with the observing loads, and the tree cells whose driver
       changes are on the except list.
     - the stage's log of the link before and after the edits;
       ``make check-final`` and ``make scan-sim`` on the 1.3 layout; the
       frozen netlist item
   * - T2
     - A bit flop from a register-block cluster, some 20 um from the gate,
       puts the bit's own path through an inverter and 25 um of wire into
       the stop tree, which can lose 15 to 25 ps that a slack table of
       release 1.2's paths never shows, and sign-off setup fails after the
       stage is built.
     - medium
     - The bit's flop and multiplexer come from the throttle's cluster by the
       alarm flop, and the bit's new paths are estimated with the alarm's
       before the structure is chosen.
     - the run record's slack table before the edit and the stage's timing
       of both structures (``runs/eco2-01.rst``): the gate at the alarm flop
       cost 128.5 ps, so the stop register was built; setup at SS in the 1.3
       sign-off run
   * - T3
     - In the fallback, a second flop that registers ``alarm AND NOT bit``
       from the bit's flop shifts every edge of the bit by one cycle against
       the specification, which the bench catches while equivalence passes,
       and two new flops spliced by distance can both land in chain 2,
       leaving 1,330 flops against 1,327.
     - medium
     - The fallback's gate takes the bit's next state, the output of its
       write multiplexer, and no core chain takes more than one new flop.
     - the cases of ``+test=alarm`` that set and clear the bit during an
       alarm, and at the alarm's rise and fall; ``make check-final`` chain
       lengths (1,327 to 1,329); the stop register of release 1.3 takes the
       bit's next state
   * - T4
     - The spare stage cleared M2 tracks only over tied inputs and tie
       outputs, so a chosen spare's output may have no free track, and
       routing with every other wire held stops on a pin without access.
     - low
     - Every used output is first shown reachable by the pin-access test
       against release 1.2's wiring, and an unreachable cell is passed over
       for another.
     - the stage's log of the test for each used output; the table of used
       spares

950 MHz grade review
--------------------

The plan of the 950 MHz grade (release 1.4) and its limits were reviewed
against the requirements, the flow, the constraints, the sign-off
configurations, the testbench and the run records. The scaled port budgets
and macro power, the drop on release 1.3's grid, the worst path's shortfall,
the throughput of one issue a cycle, the unchanged cycle latencies and the
ring crossing at the new clock ratio held. These five findings did not.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The final-floorplan check holds the starting utilization to 52% plus
       or minus 0.5% of the fixed core, which leaves release 1.3's netlist
       about 38 um2. Synthesis at 1,052 ps could add more than that and fail
       a correct grade in CI and at sign-off.
     - high
     - For the grade the check holds the core and die to release 1.3's sizes
       and prints the starting utilization without a bound. The 70% bound
       on placed utilization stays, and the 850 MHz levels keep their 52%
       check.
     - ``make fast-check-final`` and its bad case
       ``tests/cases/final_bad_outline.tcl``, and ``fast-check-floorplan``
       in CI. The grade's netlist started at 52.2%, so only the bad case
       exercises the size rule.
   * - G2
     - The grid over the outer PC columns puts new shapes in window columns
       0 and 20, which release 1.0's draws of the DRC deck seldom reached, so
       a spacing or enclosure error there could pass with 0 markers.
     - high
     - The new straps reuse the core grid's M7 width, spacing and pitch and
       its via stacks. After the grade's sign-off, draws by seed run until
       every window with a new supply shape is drawn, up to about 100, and
       any window left is listed.
     - ``make drc-draws`` and ``make drc-windows`` on the grade, with the
       windows of ``flow/grid_windows.py``; ``runs/release-1.4.rst``
   * - G3
     - The grade's period, grid and spare step would sit in files that
       release 1.0's build reads, and its build folder and cores would be
       shared, so release 1.0's GDS would lose its sum or two builds would
       race.
     - medium
     - The grade's constraints are in ``constraints/fast``, its steps in the
       hooks of ``flow/fast``, and both are passed by make variables whose
       empty defaults leave the 850 MHz flow as it was. It builds in
       ``build/fast`` on cores of its own.
     - ``make signoff``, which checks the GDS sums of releases 1.0 to 1.2 and
       release 1.3's md5, each with a bad case, and ``make configs-same``
   * - G4
     - Every level included the shared block configuration, whose modes name
       the 850 MHz constraints and whose own budgets ask 470 ps of the scan
       inputs and of every port in shift, so the grade's ``sdc`` check would
       fail or the grade would be timed at 1,176 ps.
     - medium
     - The modes and the project's own budgets are in a file per grade
       (``signoff/wsched_850.toml`` with 470 ps, ``signoff/wsched_950.toml``
       with 421 ps). The shared file keeps the macros, crossings, inserted
       ports and feed points, and the configurations of releases 1.0 to 1.3
       resolve as before.
     - the grade's early sign-off in CI, the ``sdc`` and ``constrained``
       checks of its whole sign-off, and ``make configs-same`` with its bad
       case
   * - G5
     - CI proved only release 1.0's netlist and read only its design file, so
       a grade patch that inverted a compare, or a grade design file left at
       1.176 ns, would stay green until ``make signoff``.
     - low
     - CI adds equivalence of the grade's placed netlist with its sources, and
       the grade's ``lock``, ``design`` and ``bench`` checks, beside release
       1.0's steps on cores of their own.
     - ``.ci/run``; ``make fast-equivalence-case`` fails on a netlist with
       ``iss_valid`` inverted

Lower-power level review
------------------------

The plan of the lower-power 850 MHz level (release 1.5, ``wsched_lp``) and
its limits were reviewed against the requirements, release 1.3's RTL with
both patches, the SRAM models and Liberty, the clock and sign-off records and
the model. The views' clock-pin power (1.345 pJ an edge, 4.57 mW per 64x64
macro at 850 MHz), the 49.5 mW of fixed macro power, the estimate of about
80 mW, the absence of partial arrives and exits in a uniform warp, and the
cancel before commit held. These five findings did not.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A uniform warp's resolution pass took the warp PC at S5, but a branch
       op's S6 writes no PC, so a loop branch at PC 20 taken by every lane
       to PC 8 left the warp at 20 and fetch restarted at the branch, and
       ``branch_loop`` would hang. A split that set the bit with the lowest
       PC also left the warp PC one behind what release 1.3 writes.
     - high
     - A resolution pass of a uniform warp searches the pending-branch word
       and S5 takes the search result. The bit stays only when the taken
       bits under the branch mask are all set or all clear. Every S6 writes
       into the warp PC what release 1.3 writes into the issued lanes.
     - ``+test=branch_loop``, ``make lp-trace`` (port traces against release
       1.3's RTL), and ``make lp-directed`` with the lane-PC check on uniform
       taken and not-taken resolutions
   * - P2
     - A gate beside each macro's clock pins adds 91 to 102 ps (``ICGx2`` at
       SS into 25 fF) on 42 sinks that release 1.3 pulls 80 ps early with a
       ``BUFx12f``, so skew reaches about 130 ps and context B's read
       (+38.5 ps) goes negative. Balanced early instead, the gate leads the
       registers by about 100 ps and its enable, which carries the
       registered alarm, is about 60 ps short.
     - high
     - Each gate is an SLVT ``ICGx4`` that takes the buffer's place on the
       tree, with insertion and skew estimated at SS before layout
       (``runs/lp-power-01.rst``: 54.9 ps of skew); context B's read clock
       takes an ``ICGx8DC`` for its read into the stage-3 candidates. Only
       the 37 clock pins idle in the workload or the branch test are gated.
     - ``make lp-clocks`` over every sink, gated macro pins included, and
       the gate-enable class at SS (``make lp-gate-paths``)
   * - P3
     - Gating per-warp banks turns the load conditions of select's pick,
       the scoreboard allocate, the barrier owner and fetch into
       gate-enable paths, which lose about 100 ps at SS against release
       1.3's +53.0, +73.5 and +81.3 ps into the scoreboard, intake and
       barrier.
     - medium
     - A bank is gated only where its load condition kept at least 100 ps at
       SS in release 1.3's layout. The head operand slots, checked head
       fields and active lanes qualify (+153 to +197 ps). Fetch PCs
       (+79.2 ps), scoreboard entries, barrier state and select keep their
       muxes.
     - ``make -f tools/lp_activity.mk lp-bank-slack`` and its table in
       ``runs/lp-power-01.rst``; placed and sign-off timing by unit
   * - P4
     - The rule that a uniform warp's live lanes read back the warp PC
       cannot be checked, since the banks are stale by design. Port traces
       of the locked runs alone miss a warp that never turns uniform, which
       changes no port, and logic for a partial arrive or exit in a uniform
       warp would be dead and its mutants unkillable.
     - medium
     - A lane-PC check at every commit against the model's lane PCs (the
       warp PC in a uniform warp, the bank words otherwise), port traces on
       many further seeds, the impossible case asserted in the bench rather
       than handled in the RTL, and a directed run that asserts no PC-bank
       clock edge after launch in straight-line code.
     - ``make lp-trace-case`` and ``make lp-lane-case`` fail on
       ``tests/cases/lp_wrong_pc.patch``, ``make lp-directed-case`` on
       ``tests/cases/lp_never_uniform.patch``; mutants of the lanes unit
       (``make lp-mutants``)
   * - P5
     - Gating each macro by its read enable keeps the PC banks at
       ``stage1_read`` and ``stage6_pc_write``, which are high on every
       plain op, so the PC banks keep their 73.1 mW and the total is about
       152 mW.
     - high
     - The PC banks' gate enables are the uniform-qualified read and write,
       and their clock edges are counted in the RTL workload run before
       layout.
     - ``make -f tools/lp_activity.mk lp-activity-patched`` (0 PC-bank edges
       in the workload), and sign-off's ``power_mw`` goal

The level's layout (``runs/lp-01.rst``) came out with 55.1 ps of skew at SS
over 11,800 sinks, context B's read into the stage-3 candidates at +55.7 ps
in sign-off, the macro gate enables at +162.3 ps and the register gate
enables at +103.9 ps at SS, no PC-bank, context B or barrier clock edge in the
RTL workload run, and 78.04 mW at TT.

Smaller points taken into the plan: the level runs after the 850 MHz chain
on its cores, since the grade must keep its 7 threads; CI adds the level's
early sign-off; the launch pass writes no bank, so S5 keeps the banks'
unwritten words out and the four-state check sees no unknown; and each macro
keeps its ``ren``, ``wen`` or ``ce`` pin on the gate's enable, so that in
shift the macros write only when release 1.3's would.

Compact level review
--------------------

The plan of the compact level (release 1.6, ``wsched_compact``) and its
limits before they were locked were reviewed against the requirements, the
whole plan, and release 1.5's floorplan, grid and bump scripts and records.
The 466-row core of 188.73 x 125.82 um and die of 195.21 x 130.14 um
(25,404.6 um2), the sensor's centre at (78.09, 39.04) um, the bump rule's
18 sites on that die and 24 on release 1.5's, the fit of the 22 macros and
the sensor, and the timing, clock, scan and power held. These four findings
did not. The plan was fixed, and the area ceiling was raised before the
limits were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The plan let the drop alone bound the shrink, but placed utilization
       bounds it too. Release 1.5 grew from 14,360 to 16,512 um2 in
       placement, which is 69.5% of a 466-row core, 110 um2 under the 70%
       bound, and 70.1% at 464 rows. The first ceiling, 25,450 um2, shut out
       468 rows, so any growth beyond release 1.5's left no legal outline.
     - medium
     - Placed utilization is named as a limit. The plan is 466 rows with
       468 rows (25,616 um2) as the fallback, the ceiling was locked at
       25,650 um2, and the plan no longer invites an outline under 466 rows.
     - ``make compact-check-final`` (die 3:2, the 25,650 um2 ceiling, 70%
       placed utilization, starting utilization printed) and sign-off's
       ``die_area_um2`` goal
   * - A2
     - An edge pad covers too little of the core for straps of both nets,
       since the east pad reaches in only to 190.09 um and the core ends at
       191.97 um. A strap in the margin crosses no M8 strap, so it has no via
       down, yet the bump script would still put feed points on it. With one
       net at 7 or 6 live sites the drop is about 3.1%.
     - medium
     - An edge strap counts only when it is tied to M8, either by M8 straps
       and M8 to M9 vias carried through the margin or by narrower edge
       straps over the core. The bump script counts only tied straps, fails
       on an untied one, and is seen to fail once.
     - ``make compact-bumps``, where ``flow/bump_sources.tcl`` counts a site
       only over a strap tied to M8, stops on a site without one and writes
       a table of live sites per net, and its bad case
       ``make compact-bumps-case`` (``tests/cases/bump_untied_edge.tcl``
       leaves one edge strap untied), and sign-off's ``ir``
   * - A3
     - Measuring each grid on the first placed layout misses the worst
       points, because release 1.5's worst VDD and VSS points are a clock
       leaf buffer and a macro clock buffer, both inserted by the clock tree
       stage.
     - medium
     - Each grid's drop is measured after clock tree synthesis and
       legalization and before detailed routing, with the new bump map's
       feed points.
     - the table of grid steps in ``runs/compact-01.rst``: each grid's drop
       after the clock tree by the flow's static analysis (``make
       compact-grid-drop``, with its bad case ``make
       compact-grid-drop-case``), the same grid routed and measured by
       sign-off's ``ir`` check run alone (``signoff run
       signoff/wsched_compact.toml --only ir -D layout=FOLDER --out ...``),
       and ``ir`` in the whole sign-off run
   * - A4
     - Counting spare clusters until every site is within 15 um leaves no
       room for legalization. Release 1.2 counted to 14 um for that reason,
       and release 1.5's reach measured 14.71 um after placement.
     - low
     - Clusters are counted to 14 um and checked at 15 um.
     - ``make compact-spares-distance`` (every row site within 15 um of a
       cluster) and ``make compact-spares-distance-case``

Smaller points were taken into the plan as well. The pin check holds the
level's signal pins to the names, edges, layers and shapes of release 1.5's
LEF and its supply pins to their names and layers only, since the VDDS straps
move with the sensor (``make compact-pin-check``, with its bad case ``make
compact-pin-check-case``). Once the fourth bump row is lost the north strip
is 20 um or more from any feed, so it is the first place to strengthen, and
the table of grid steps in ``runs/compact-01.rst`` covers it. The barrier
stack ends 3.4 um under context B, less than two halos, and the placement
picture and congestion map in ``runs/compact-01.rst`` show the floorplan's
choice.
The RTL is release 1.5's, so CI's bench run of ``wsched_lp`` stands for the
level (``make ci`` in the README), and the level's whole sign-off runs the
bench again. A row of the plan's table for a 190.35 um wide die was wrong,
since the rule lays 18 sites there too and the bump script stops on a pad
with no tied strap, and it was taken out. The drop figures in the plan are
scalings of release 1.5's results, not analyses.

Hand-off review
---------------

Release 1.6 was read as the chip team reads it at hand-off: the README, the
plan, the compact level's record and release record, its placement picture
and congestion map, ``flow/compact/`` and the lanes unit's RTL. No flow was
run for the reading. The layout and its sign-off held. The findings below are
in the documents, the flow's structure and the records' coverage, and release
1.6.1 fixes them without changing any RTL, constraint, limit or layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The README had grown to 46,370 characters, with four pictures, a
       140-line release section and a 216-line status section, where a short
       README that opens with the design, one picture and a table of targets
       is asked for.
     - low
     - The README is rewritten to 173 lines with the compact
       level's picture, a targets table with one column per level and a
       release table. The release history and each release's departures
       moved to ``doc/releases.rst``. Every open item stayed in the README's
       list or went to the release notes with its reason.
     - ``README.md`` and ``doc/releases.rst`` at the release commit
   * - H2
     - The plan said that the old PCs (1,024 bits) ride S3 to S6 because a PC
       macro holding two lanes has no write mask. The lanes unit writes the
       16 PC macros through ``sram_rf64x64_masked`` with a mask for each
       lane, as it has since release 1.0, so no old PC rides the pipeline.
     - medium
     - The plan was read against ``rtl/`` and the patches in ``eco/`` section
       by section, and 36 statements were corrected (pipeline, units,
       memories, floorplan, clocking). The main ones are listed below the
       table.
     - ``doc/plan.rst`` against ``rtl/`` and ``eco/*.patch``
   * - H3
     - The compact level ran the shared floorplan and placement scripts from
       an edited copy of their text, and its route hook ran release 1.5's
       hook from a comment heading to its end. Release 1.5's hook did the
       same to the grade's spare step. A changed comment or line break in a
       shared script would change or stop another level's build.
     - medium
     - ``FLOW_CORE_ROWS`` and ``FLOW_PLACE_DENSITY`` carry the row count and
       density, with release 1.0's 500 and 0.60 as defaults, and
       ``spare_cluster_count`` stops the grade's spare step at release 1.2's
       88 for release 1.5. The port buffer step is
       ``flow/lp/port_buffers.tcl``, which both hooks source.
     - ``make script-reads`` (0 of 62 scripts) and its bad cases, every
       level rebuilt byte for byte (``runs/stage-inputs-01.rst``)
   * - H4
     - An edit under ``doc/`` changed the hash of release 1.1's and 1.3's
       source copies, so make synthesized releases 1.5 and 1.6 again.
     - low
     - The copies hold the RTL, model, testbench and ``doc/interface.rst``
       alone, and each synthesis stamp hashes the sources of its file list.
     - ``runs/stage-inputs-01.rst``: document edits ran nothing, an RTL edit
       of the lanes unit redid the lower-power synthesis alone
   * - H5
     - Sign-off's draw and three seeds covered 152 of the compact level's 280
       windows, and 27 of the 28 windows that hold the new edge straps were
       not drawn.
     - medium
     - Seeds 4 to 28 were drawn, five at a time, until five draws in a row added
       no window. They cover 237 of 280 windows with 0 markers. 43 stay
       undrawn, 26 of the edge-strap windows among them, and each is listed
       with its macros, straps, cells and wire. No marker was found, so no
       layout changed.
     - ``runs/drc-draws.rst``, compact level section
   * - H6
     - The power of ``wsched_lp`` and ``wsched_compact`` was measured on the
       workload only, in which the PC banks, context B and the barrier macros
       see no clock edge. Code whose warps diverge clocks them.
     - medium
     - Sign-off's power check ran on the branch test for each level, with the
       same analysis on each routed layout, and the breakdown by part stands
       beside the workload's. Release 1.3 draws 165.214 mW, release 1.5
       85.406 mW and release 1.6 85.232 mW, which is 0.232 mW over the level's
       85 mW limit, judged on the workload (77.886 mW). That stays open.
     - ``runs/branch-power-01.rst``
   * - H7
     - Nine items had been carried in the open list since earlier releases
       without a statement of what would close them.
     - low
     - Each is closed by a run or kept with its reason in the table below.
       The harness now runs in both simulators, and the other eight stay
       open, since each needs the chip, the kit or a change of the released
       layouts.
     - the table below

The plan's main corrections (H2) are these. No old PC rides the pipeline in
any release, since the PC macros are written under a bit mask. Search level 4
ends with one candidate for each bank and only level 5 compares across the
banks. The scoreboard compares each arriving response once, in a shared set
of comparators, and each warp keeps a dependence mask for each slot. The issue
unit and the register map are units of their own. Context B holds the branch
PC plus one. From release 1.5, 37 macro clock gates take the places of the
macro clock buffers, and 164 register clock gates stand where release 1.0 has
4. The PC banks stand at the west and east core edges, and the sensor's centre
is (83.598, 41.776) um on the full outline.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - carried item
     - state
     - what would close it
   * - bump sites to confirm
     - 11 ``VDD``, 11 ``VSS`` and 2 ``VDDS`` sites on the full outline and 8,
       8 and 2 on the compact one are the block's assumption
       (``doc/integration.rst``, Supplies and bumps). ``make bumps-current``
       holds each configuration to its layout's straps.
     - kept: the chip's bump map, and sign-off's ``ir`` run again with its
       feed points
   * - clock trunk spacing rule
     - The trunk rule doubles the spacing on M5 and M6 but not the width,
       which the router cannot keep (``runs/clock-01.rst``). Every level meets
       its insertion, skew and slew limits with it.
     - kept: a router that keeps the width. The change would alter every
       released layout, so it cannot come in a release that keeps each GDS.
   * - equivalence with ``scan_en`` at 0
     - Scan is inserted by the layout flow, so the RTL has no scan path, and
       sign-off proves the netlists with ``scan_en`` and ``test_mode`` at 0.
       The gate-level shift simulation of every chain, with its bad case,
       covers the scan paths in each release run.
     - kept: an equivalence run of the scanned netlist against a reference
       with the same chains and ``scan_en`` free
   * - ``wsched_pg.v`` without LVS
     - The netlist with supply pins is written with every hand-off, but the
       kit has no deck that compares such a netlist with a GDS. Sign-off's
       ``lvs`` traces the GDS against the database.
     - kept: the chip team's LVS of the block against ``wsched_pg.v``
   * - reset recovery arcs
     - The timing models turn the one-period bound on ``rst_n`` and
       ``ring_rst_n`` into recovery arcs, so the shader core must constrain
       both resets (``doc/integration.rst``, Resets).
     - kept: the chip's constraints of both resets, an integration check
   * - typical-only SRAM views
     - The kit's SRAM views are typical only and are used at every corner
       with a 10% derate, so SRAM timing, power and drop are estimates.
     - kept: SRAM views at every corner, with each level signed off again
   * - warp PC flops placed without a rule
     - In ``wsched_lp`` the warp PC flops stand beside the S5 register that
       reads them, where the placer put them (``runs/lp-01.rst``). Their
       paths meet setup in each level's sign-off.
     - kept: a placement region in the level's hook, which would change the
       GDS of releases 1.5 and 1.6
   * - no proof of the lower-power patch against release 1.3's RTL
     - The two RTLs hold different state (a uniform warp's PC in flops), so
       equivalence cannot pair them. Port traces equal over 1,570 runs and
       the lane-PC check stand in (``runs/lp-verify-01.rst``).
     - kept: a sequential proof at the ports with a map from the warp PC
       flops to the PC bank words of a uniform warp
   * - the harness on one simulator
     - Closed. The harness was built in the two-state simulator and ran 1,570
       runs of each RTL with equal traces and 0 lane-PC problems, the
       directed runs and the bad cases (``runs/lp-verify-02.rst``).
     - ``make lp-verify-2state``, in ``make signoff``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - A barrier release started a search pass while an op of the warp was in
       flight. The pass read PCs before the op's write, refetched that op, and
       the next op never ran.
     - high
     - From the pick of a barrier op until the end of its bank operation the
       warp takes no op pick, and its search pass starts only once nothing of
       the warp is in flight.
     - ``+test=diverge``, case R12: the scenario above in 24 warps, every
       lane's ops checked once each
   * - R13
     - The barrier-busy test at S0 missed ops already in the pipeline, so two
       arrivals of one half met at the single-port macro and one was lost.
     - high
     - A barrier op reserves its bank at the pick, and the bank stays
       reserved until the operation ends or the op is cancelled.
     - ``+test=diverge``, case R13: barrier ops of one half meeting at their
       bank, after arrives and after exits with re-checks
   * - R14
     - Flushes let a warp have three or more fetches outstanding, beyond any
       front end sized for two a warp.
     - medium
     - A flushed slot stays stale until its response arrives, so a warp never
       has more than two requests outstanding; the front end holds 64.
     - ``+test=branch_loop``, case R14: slow answers after every branch,
       with the front end checking two requests a warp and 64 in all in
       every cycle
   * - R15
     - A later op could overwrite a register that an earlier op had yet to
       read in its operand collector.
     - medium
     - None in the slice, which cannot see when sources are read. The
       integration rules require the collectors to read an op's sources
       before any later op of the warp slot writes back.
     - integration check at the shader core
   * - R16
     - Two VDDS bumps cannot both stand above the sensor on a 40 um bump
       pitch.
     - medium
     - Two neighbouring bump sites next to the sensor are given to VDDS, with
       its upper straps run to both, and removed from the VDD and VSS
       sources.
     - grid and IR checks of the routed block
