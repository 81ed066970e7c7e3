place-03: timing repair in the placement stage
==============================================

The placement stage now repairs setup on the placed wires
(``repair_timing -setup``) and legalizes again, so the select loop is repaired
before the clock tree stage. The RTL had moved again (71,198 cells, 15,233
registers, 9,746 um2 of cells), so the stage was run on the same power-grid
database with and without the repair:

.. list-table::
   :header-rows: 1

   * - placement stage
     - setup WNS
     - TNS
     - hold WNS
     - SLVT
     - area
   * - without timing repair
     - -1.7 ps
     - -1.9 ps
     - +21.2 ps
     - 6.8%
     - 17,974 um2
   * - with timing repair
     - +49.9 ps
     - 0
     - +21.2 ps
     - 6.1%
     - 17,992 um2

The repair resized 36,060 cells, 28,306 of them to another threshold voltage,
which left fewer SLVT cells, and put in 546 buffers for 567 that it removed. The core
is 215.46 x 143.64 um (die 221.94 x 147.96 um), 51.9% at the start and 58% once
placed. Shift met, with a setup WNS of 1,084 ps and hold of +21.2 ps.

Worst functional paths at SS, by unit::

   u_lanes -> u_lanes       49.9  u_lanes.stage3_candidate[135]/QN -> u_lanes.stage4_candidate[52]/D
   u_issue -> u_intake      58.6  u_issue.warp[29]/QN -> u_intake.fetch_started[31]/D
   top -> u_scoreboard      63.9  dec_warp_q[3]/QN -> u_scoreboard.g_warp[9].u_entries.dependence[7]/D
   u_issue -> u_issue       82.4  u_issue.active[401]/QN -> u_issue.pipe[1]/D
   u_select -> u_select     99.0  u_select.search_pending[11]/QN -> u_select.credit_count[10]/D
   u_barrier -> u_select   117.3  u_barrier.g_bar_bank[1].u_sequencer.owner[3]/QN -> u_select.search_pending[26]/D
   u_branch -> u_lanes     130.1  u_branch.u_ctxb_ram.u_macro/rdata_out[56] -> u_lanes.stage3_candidate[427]/D

The search levels 2 and 3 between the stage-3 and stage-4 candidates are now
the worst, with 50 ps to spare before the clock tree, its skew and routed
wires.

The same database passed ``make flow-ci`` (both modes' constraints, macro
legality, supplies, the floorplan check and its bad case), ``make equivalence``
(equivalent, with ``scan_en`` held at 0 and the open scan inputs tied low in
the copy) and ``signoff run --early`` (lock, placement, sdc, constrained and
exceptions pass, verdict PARTIAL) with a scratch configuration, since
``signoff/wsched.toml`` did not exist yet. Not checked: scan chains, which are
not stitched, and anything after the clock tree.
