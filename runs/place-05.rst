place-05: paths handed to the RTL
=================================

This run closes the session's placement work on the RTL of ``rtl/files.f``
(21 files) with the flow as committed. Synthesis gave 59,941 cells, 10,916
registers and 7,955 um2 of cells beside the 6,326 um2 of macros. The core is
203.31 x 135.54 um (die 209.79 x 139.86 um) at 51.8%, 58% once placed, and the
sensor's centre stands at 40.00% and 30.01% of the die.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - TNS
     - hold WNS
   * - func, SS
     - +49.6 ps
     - 0
     - +20.6 ps
   * - shift, SS
     - +1,093.1 ps
     - 0
     - +20.6 ps

Worst functional paths at SS, by unit, from ``reports/timing_func.rpt``::

   u_lanes -> u_lanes       49.6  u_lanes.stage3_pc[289]/QN -> u_lanes.stage4_pc[68]/D
   u_core_reset -> port     64.5  u_core_reset.stage_two/QN -> dec_ready
   u_throttle -> u_select   73.0  u_throttle.alarm/QN -> u_select.credit_count[15]/D
   u_issue -> u_lanes       78.5  u_issue.pass_kind[3]/QN -> u_lanes.stage3_pc[122]/D
   u_issue -> u_intake      79.6  u_issue.warp[27]/QN -> u_intake.fetch_started[11]/D
   top -> u_scoreboard      83.8  dec_warp_q[1]/QN -> u_scoreboard.g_warp[31].u_entries.dependence[6]/D
   u_branch -> u_lanes     106.9  u_branch.u_ctxb_ram.u_macro/rdata_out[7] -> u_lanes.stage3_pc[292]/D

The search's levels 2 and 3 stay the worst. The core reset synchronizer drives
``dec_ready`` at the north edge through its gate within the 530 ps budget with
64 ps to spare, so the synchronizer's place matters once the tree adds skew.

``make flow-ci``, ``make equivalence`` (equivalent) and ``make early`` with the
scratch configuration (PARTIAL, all five groups pass) ran on this database.
With ``signoff/wsched.toml`` as it stands, the early run fails ``sdc``: no
``[[timing.port]]`` gives the ``fetch_`` outputs their 530 ps in ``func``, and
none covers the port delays of the ``shift`` mode. Hold at FF, the clock tree
and the scan chains were not run.
