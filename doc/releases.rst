Antlia-WSCHED release notes
===========================

Every release run is ``make signoff`` with ``SIGNOFF_FLAGS=--release``, from a
clean checkout of the release commit with an empty build folder. It rebuilds
the GDS of every earlier release byte for byte. The items that are still open
are listed in the README with their figures, and an item that left that list
is named here with its reason. Each release's commit, level, configuration
and GDS md5 are these:

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 52

   * - release
     - commit
     - level and configuration
     - GDS md5
   * - 1.0
     - ``d166991``
     - ``wsched``, ``signoff/wsched.toml``
     - ``355951f14733f3330acf2b9d573fcd2e``
   * - 1.1
     - ``fdb1482``
     - ``wsched_eco1``, ``signoff/wsched_eco1.toml``
     - ``b091f7dae9b94df8cb698d7dc558e91a``
   * - 1.2
     - ``2272577``
     - ``wsched_spares``, ``signoff/wsched_spares.toml``
     - ``e273001a44a142b3122bf8c258571aa3``
   * - 1.3
     - ``21125ba``
     - ``wsched_eco2``, ``signoff/wsched_eco2.toml``
     - ``caa095a5d3e8f032ce878adb8f741af4``
   * - 1.4
     - ``e4dbd84``
     - ``wsched_fast``, ``signoff/wsched_fast.toml``
     - ``58d01a0992e67a00f4f69d7534ad4a87``
   * - 1.5
     - ``4e687b1``
     - ``wsched_lp``, ``signoff/wsched_lp.toml``
     - ``11340e27507330bf15d3906ad3278875``
   * - 1.6
     - ``664609e``
     - ``wsched_compact``, ``signoff/wsched_compact.toml``
     - ``f5e29c84c86c482d26290bb29cbbd874``

Release 1.0
-----------

The record is ``runs/release-1.0.rst``, with the closure run in
``runs/signoff-02.rst`` and the DRC draws in ``runs/drc-draws.rst``.

Release 1.0 is the block, built from the RTL frozen at ``312e597``
(``doc/plan.rst``, RTL freeze) and signed off with ``signoff/wsched.toml``.
The release run gave SIGNOFF PASS with 29 checks in 29 min 34 s. The release
closed the specification and the reviews, the RTL at full size, the reference
model and the testbench, the constraints of both modes with the 21 timing
exceptions listed, synthesis, scan, the clock trees, routing, GDS, the power
grid with VDDS on dedicated bumps, the hand-off views for each corner and mode
read back by ``make handoff-check``, and the integration notes
(``doc/integration.rst``). It also closed the project's own checks (command
check, scan shift simulation, four-state reset check, clock insertion and
skew, final floorplan with its scan rules and SLVT share, drop at the
sensor's pins, hand-off check, DRC window count), each seen to fail on its
bad input in ``tests/cases/`` or on a damaged copy. The 43 DRC draws covered
251 of the die's 294 windows.

Departures from the plan:

- Synthesis gave 59,016 cells, 23% over the planned 48,000, at
  ``SB_ENTRIES`` = 4. Of the accepted settings, 4 to 8, that one comes
  nearest the plan. The design was neither padded nor cut to change the
  count.
- The clock trunk's non-default rule has double spacing only, because the
  router could not keep double width on M5 and M6 (``runs/clock-01.rst``,
  open in the README).
- LVS of ``wsched_pg.v`` and equivalence with ``scan_en`` at 1 were not run
  (both open in the README).

Release 1.1
-----------

The record is ``runs/release-1.1.rst``, with the stage in
``runs/eco-01.rst`` and the sign-off in ``runs/signoff-03.rst``.

Release 1.1 is change request 1, a sticky record of alarm and throttle
episodes in the ``EVENTS`` register at ring address 0x07. It is needed because
firmware that polls
``SENSOR`` over the ring misses episodes shorter than the time between its
reads. The change is ``eco/eco1.patch`` and a
gate-level ECO on release 1.0's routed database (``eco/README.rst``). The ECO
placed three scan flops and 20 gates in free sites beside the register block,
with every other cell locked, added three hold buffers, and routed 51 nets
again. Its goals were at most 36 cells added and 60 nets rerouted. The
release run gave SIGNOFF PASS for ``wsched_eco1`` with 30 checks in 50 min
9 s. It closed the taps and mutants of the change (9 of 9) and the GDS sum of
release 1.0.

Departures:

- A first release run on ``9bccd11`` ended with SIGNOFF FAIL, because
  ``make signoff`` did not build the resynthesized patched netlist.
  ``fdb1482`` makes it.
- The draws reached 14 of the ECO's 15 windows. Window (8,4), over the
  sensor, stays undrawn (open in the README with release 1.3's windows).

Release 1.2
-----------

The record is ``runs/release-1.2.rst``, with the stage in
``runs/spares-01.rst`` and the sign-off in ``runs/signoff-04.rst``.

Release 1.2 adds 88 clusters of 13 spare cells to release 1.1's routed
database (``flow/spares.tcl``), for changes in metal and vias once the base
layers are taped out. A cluster holds a scan flop, two each of ``NAND2``,
``NOR2``, inverter and buffer, one each of ``AO21``, ``OA21`` and ``XOR2``,
and a tie cell. Two clusters stand by the register block and one each by the
throttle, select, the scoreboard, the barrier control, the credit counters
and the ring node. The rest fill in until every row site lies within 15 um of
a cluster (14.96 um). The tie nets were routed with every wire of release 1.1
held, so no base cell or net changed. ``doc/spare_cells.csv`` lists the
cells. The release run gave SIGNOFF PASS for ``wsched_spares`` with 30 checks
in 57 min 24 s. It closed the spare reach, the cluster table, the comparison
of the views with release 1.1's, and the GDS sum of release 1.1.

Departures:

- A first release run on ``c5860d4`` stopped at ``make check-final-spare``,
  whose case had been written on release 1.1's layout. ``2272577`` fixes it.
- The stage paragraph of the plan asked for a reach of 10 um, against the
  15 um rule of the same plan. The project follows 15 um. The item was moved out of the
  README's open list as closed, because the plan and the review now state
  15 um.
- The reach, 14.96 um, is over the 14 um aim, and cluster 13 had to go into
  window (20,13). Windows (0,1) and (20,13) stay undrawn (both open in the
  README).

Release 1.3
-----------

The record is ``runs/release-1.3.rst``, with the stage in
``runs/eco2-01.rst`` and the sign-off in ``runs/signoff-05.rst``.

Release 1.3 is change request 2, the alarm-stop disable in ``THROTTLE``
bit 17, for bring-up. While the bit is set, the registered alarm neither
holds op picks nor cancels ops, but ``SENSOR``, ``EVENTS`` and the throttle
still see it. The change is made on release 1.2's routed database in metal
and vias only (``flow/eco2.tcl``, ``eco/edits2.tcl``). It wires up 23 spare
cells of five clusters. No cell is inserted, removed, moved or resized, no
filler is touched, and every layer below M1 of the GDS is equal to release
1.2's (``make base-layers``). ``doc/used_spares.csv`` lists the used cells.
The release run of 96 min gave SIGNOFF PASS for ``wsched_eco2`` with 30
checks. Its sources, scripts and limits are those of the candidate
``3a82014``, whose two release runs stopped, one on a full disk and the other
by hand. The release closed the taps and mutants of the change (11 of 11),
the table of used spares, the base-layer XOR, the four-state reset check of
both patched RTLs, and the GDS sum of release 1.2.

Departures from the plan, each in ``runs/eco2-01.rst``:

- Write data bit 17 does not exist in the layout, because synthesis of
  release 1.0 dropped it. The ring's frame and request registers and the
  core's capture register for the bit were therefore built from spare flops.
  The change took 23 spares and five flops, not about 12 cells and one flop.
- The plan's second structure, a stop register, was built, because a gate at
  the alarm flop cost the stop paths 128.5 ps against 123.8 ps of slack. The
  throttle's cluster 2, which holds the bit, lies 15.4 um from the alarm
  flop, not about 2 um. Cluster 57, 7.1 um away, holds the stop register.
- The five used flops take their registers' names, the plan's fallback,
  because sign-off's ``rtl`` check reads a net named after a register as its
  value and a spare flop has only an inverted output. A move of those flops
  would be seen by ``make base-layers`` alone.
- The new flops went into chains 1, 2 and 3 and twice into chain 8, not into
  chain 6, which passes 58 um from the nearest of them. The core chains hold
  1,327 to 1,329 flops.
- The draws reached 18 of the 20 changed windows. Windows (3,2) and (8,4)
  stay undrawn (open in the README).

Release 1.4
-----------

The record is ``runs/release-1.4.rst``, with the level in
``runs/fast-01.rst``, the grid in ``runs/fast-grid-01.rst``, the spares in
``runs/fast-spares-01.rst`` and the bench in ``runs/fast-bench-01.rst``.

Release 1.4 is the 950 MHz grade ``wsched_fast``. Release 1.3's patched sources
are synthesized at 1,052 ps with LVT and SLVT where timing needs them (5.2%
SLVT). The grade is laid out anew in ``build/fast`` by the 850 MHz stage
scripts, with separate constraints (``constraints/fast``, port budgets scaled
by 1,052/1,176) and hooks (``flow/fast``). The hooks place every signal pin
where release 1.3 has it, add an M7 supply pair over each outer PC column, and
place release 1.2's 88 spare clusters before routing
(``doc/spare_cells_fast.csv``). The grade's modes and budgets are in
``signoff/wsched_950.toml``. Releases 1.0 to 1.3 take theirs from
``signoff/wsched_850.toml`` and resolve as before (``make configs-same``). The
settings reach the shared scripts only through make variables whose empty
defaults leave the 850 MHz flow unchanged. The release run gave SIGNOFF PASS
for ``wsched_fast`` with 29 checks and for ``wsched_eco2`` with 30, in 2 h 3
min. CI took 433 s on ``e4dbd84``. The release closed the grade's own sign-off
(28 checks in ``runs/fast-01.rst``), review findings G1 to G5, and the grade's
own checks, each seen to fail on its bad input (final floorplan in the grade's
form, LEF pin check, shift simulation, four-state reset check of RTL and routed
netlist, insertion and skew, drop at the sensor's pins, spare reach and table,
the grid hook's bad case, hand-off check, Liberty comparison).

Departures:

- No RTL change was needed, so there is no ``eco/fast.patch``.
- Finding G2 planned DRC draws until every window with a new supply shape was
  drawn, up to about 100. At about 20 minutes a draw, they stopped at 22,
  which reached 5 of the 28 windows (open in the README).
- The four-state reset check of the grade runs its testbench at 1.176 ns.
  The item was moved out of the README's open list. The netlist runs without
  timing, so the period only spaces the events, and the check sees the same
  cycles at either clock (``runs/fast-bench-01.rst``).

Release 1.5
-----------

The record is ``runs/release-1.5.rst``, with the level in ``runs/lp-01.rst``,
the power in ``runs/lp-power-01.rst`` and the harness in
``runs/lp-verify-01.rst``.

Release 1.5 is the lower-power 850 MHz level ``wsched_lp``. Release 1.3
spends 96 of its 166 mW in the clock pins of the SRAM views, which take every
edge. The level adds ``eco/lp.patch`` to release 1.3's sources. The patch
adds the following:

- a clock gate, enabled by the access, in place of the clock buffer at each
  of the 37 macro clock pins that the workload or the branch test leaves
  idle,
- a uniform bit and a warp PC in flops for each warp, so that a uniform warp
  reads and writes no PC bank,
- gates on the per-warp banks whose load conditions had 100 ps to spare at
  SS.

The level's hooks (``flow/lp``) keep release 1.3's pins and grid, place
release 1.2's 88 spare clusters before routing (``doc/spare_cells_lp.csv``),
end the scan chains on flops known after reset, and build the level's clock
tree with each macro gate where release 1.3's macro clock buffer stood.
The level draws 78.035 mW at TT on the workload, against release 1.3's
165.85 mW and the goal of 110 mW. The release run gave SIGNOFF PASS for
``wsched_lp`` and ``wsched_fast`` with 29 checks and for ``wsched_eco2`` with
30, in 2 h 39 min. CI took 799 s on ``aafcf42``. The release closed the
level's own sign-off (28 checks in ``runs/lp-01.rst``), the port-trace
comparison and lane-PC check, review findings P1 to P5, and the level's own
checks, each seen to fail on its bad input (final floorplan, LEF pin check
and Liberty comparison against release 1.3, shift simulation, four-state
reset check of RTL and routed netlist, insertion and skew over every sink,
the macro gates' places, spare reach and table, drop at the sensor's pins,
hand-off check).

Departures:

- Sign-off's mutant 28 survives the locked bench (29 of 30). The harness's
  check on the barrier macros' enables, which kills it, and a 26th harness
  mutant came in ``e116f0b``, after the release commit (open in the README).
- The branch test's power was not measured, because sign-off's power check
  reads the workload alone (open in the README).
- Equivalence cannot prove the patch against release 1.3's RTL, whose state
  differs. The port traces and the lane-PC check of finding P4 stand in for
  it, in the four-state simulator only (open in the README).

Release 1.6
-----------

The record is ``runs/release-1.6.rst``, with the level in
``runs/compact-01.rst``.

Release 1.6 is the compact level ``wsched_compact``. It lays release 1.5's
sources out, with no RTL change, on a 3:2 outline of 466 rows. The die is
195.21 x 130.14 um (25,404.6 um2, 12.7% less than release 1.5's) and the
core 188.73 x 125.82 um. The pins are placed anew on release 1.5's edges,
layers and shapes (``doc/pins_compact.csv``). The grid is redrawn for the 18
bump sites that fit (8 ``VDD``, 8 ``VSS``, 2 ``VDDS``). It has a 0.6 um M9
pair of both nets, tied to M8, at each of the core's west and east edges
under the edge pads, and M8 straps 0.99 um wide on a 2.98 um pitch. Its M6
straps are shifted so that a ``VSS`` strap runs on the sensor's middle
``VSS`` pin. Placement runs at a density of 0.70, and 73 spare clusters are
counted to 14 um (``doc/spare_cells_compact.csv``). The level's limits are
release 1.5's, with the die at most 25,650 um2 and the power at most 85 mW.

The release run gave SIGNOFF PASS for ``wsched_compact``, ``wsched_lp`` and
``wsched_fast`` with 29 checks and for ``wsched_eco2`` with 30, in 2 h
49 min. A first run on ``c5018e0`` stopped at ``eco-mutants``, which
``664609e`` fixes. CI took 702 s on ``84e8b91``. The release closed the
level's own sign-off (28 checks in ``runs/compact-01.rst``), review findings
A1 to A4, and the level's own checks, each seen to fail on its bad input
(final floorplan in the level's form, bump sites counted only over straps
tied to M8, the grid's drop after the clock tree, LEF pin check and Liberty
comparison against release 1.5's, shift simulation, four-state reset check of
the routed netlist, insertion and skew, spare reach and table, drop at the
sensor's pins, port distances and output transitions, equivalence of the
placed netlist, hand-off check).

Departures:

- The planned 466 rows held, and the 468-row fallback was not needed.
- Release 1.5's M8 pitch left no whole M8 strap under the M9 stubs of the
  ``VDDS`` band and stopped the grid stage. The M8 straps were
  therefore narrowed. Release 1.5's M6 offset cut two straps back at the
  sensor's ``VDDS`` pins, so the M6 straps were shifted.
- At 1.38% and 1.48% the north strip stayed under the 1.9% aim, so no M7
  strap was added there and the north row stayed in place. The barrier stack
  ends 3.4 um under context B, and that was kept.
- The grid's drop after the clock tree comes from the flow's own static
  analysis (``make compact-grid-drop``). The item was moved out of the
  README's open list, because this is the plan's method (``doc/plan.rst``,
  Power grid and drop, and finding A3). Sign-off's ``ir`` stops on a layout
  without routing. Each grid was also routed and measured by sign-off's
  ``ir``, and the whole sign-off run gives the figures that count.
- The draws covered 152 of the die's 280 windows. Of the 28 edge-strap
  windows, 27 stay undrawn (open in the README).

Release 1.6.1
-------------

The record is ``runs/release-1.6.1.rst``. Release 1.6.1 is a hand-off
clean-up of release 1.6. It changes no RTL, constraint, limit or layout, and
every level's GDS is release 1.6's.

- The README is rewritten to its short form, and the release history and
  departures are these notes.
- The plan was read against ``rtl/`` and ``eco/`` and 36 statements were
  corrected (finding H2 of ``doc/design_review.rst``).
- The row count and placement density of the shared stage scripts are flow
  variables (``FLOW_CORE_ROWS``, ``FLOW_PLACE_DENSITY``), the grade's spare
  step stops at ``spare_cluster_count`` where a level sets it, and release
  1.5's port buffer step is a file of its own. No flow script runs another's
  text, which ``make script-reads`` checks (``runs/stage-inputs-01.rst``).
- The ECO source copies hold the RTL, model, testbench and specification
  only, and each synthesis stamp hashes the sources of its file list, so an
  edit of a document redoes no stage (``runs/stage-inputs-01.rst``).
- 25 further DRC draws of the compact level cover 237 of its 280 windows with
  0 markers (``runs/drc-draws.rst``).
- The branch test's power is measured by part for releases 1.3, 1.5 and 1.6
  (``runs/branch-power-01.rst``) and ``make signoff`` repeats it.
- ``make compact-gds-check`` holds the compact level to release 1.6's GDS.
- The lane-PC harness is built and run in the two-state simulator as well
  (``runs/lp-verify-02.rst``).

The release run of ``747b232`` (``make signoff`` with
``SIGNOFF_FLAGS=--release`` from a clean clone) rebuilt every earlier release
byte for byte, held the compact level to release 1.6's GDS
(``f5e29c84c86c482d26290bb29cbbd874``) and gave SIGNOFF PASS for
``wsched_compact``, ``wsched_lp`` and ``wsched_fast`` with 29 checks and for
``wsched_eco2`` with 30, in 3 h 6 min. The two-state harness run came after
the release commit.

These items left the README's open list with it:

- The compact level's stage scripts no longer edit release 1.0's scripts or
  run part of release 1.5's hook from its text, and release 1.5's spare count
  is a flow variable, not a text substitution (H3).
- An edit of ``doc/`` no longer changes any source copy's hash, and an edit of
  ``tb/`` copies the sources again without synthesizing (H4).
- The lane-PC harness runs in both simulators (H7).
- The branch test's power is measured (H6). It leaves a new open item, since
  the compact level's branch-test figure is over its power limit.

After release 1.6.1
-------------------

These changes are on the main line and in no release yet. No RTL,
constraint, limit or layout changed, and every level's GDS is as released
(``runs/reset-bench-01.rst``, ``runs/meet-bench-01.rst``,
``runs/clean-checkout-01.rst``).

- The specification gives ``rst_n`` a minimum length of 16 ``clk`` cycles
  (was 4), longer than three ``ring_clk`` periods, so that no ring write
  crossing at a core reset lands after it. The integration guide's Resets
  table says the same. The specification also states the request that waits
  behind a crossing ring access, the throttle interval in force for each
  gap, and seven cases it had left open (``doc/interface.rst``).
- The locked testbench resets the core for 16 cycles wherever it tests the
  least reset, and fails any ring write that lands after a core reset that
  began while it crossed. The bench, coverage and mutant checks of every
  level, the gate-level runs of the four levels signed off, and the
  four-state reset checks passed with it.
- The locked testbench's ``meet`` run launches the second burst's loops and
  barrier-heavy programs again, up to six rounds, while no fetch request has
  met a flush. A run that met one in the first round runs as before. Every
  run of the lane-PC harness passes with it, and ``signoff/pending`` has no
  row.
- In a clean checkout without a ``build`` link, where ``build/`` is a folder
  of the checkout, ``make signoff`` no longer stops at the ECO mutant check,
  which takes a build folder inside the repository's own ``build`` folder.
  That run has not been seen to its end (``runs/clean-checkout-01.rst``).
- A bad case shows what its check caught as ``caught:`` lines, without the
  words FAIL and ERROR, so that these words in the output of a passing
  ``make signoff`` stand only in echoed commands and in the evidence of
  killed mutants. The lane-PC harness's bad cases in ``make ci`` still print
  their runs' FAIL lines.
