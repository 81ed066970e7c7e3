place-04: masked PC writes
==========================

The RTL now writes the PC macros through a masked wrapper
(``sram_rf64x64_masked``), so the old PCs no longer ride the pipeline to the
write. The file list has 21 files. The flow is that of ``place-03``.

.. list-table::
   :header-rows: 1

   * - figure
     - place-03
     - place-04
   * - cells after synthesis
     - 71,198
     - 59,586
   * - registers
     - 15,233
     - 10,916
   * - standard cell area
     - 9,746 um2
     - 7,931 um2
   * - core
     - 215.46 x 143.64 um
     - 202.50 x 135.00 um
   * - setup WNS at SS
     - +49.9 ps
     - +60.5 ps
   * - hold WNS at SS
     - +21.2 ps
     - +20.4 ps
   * - placed area
     - 17,992 um2
     - 15,831 um2

The macro area is 6,326 um2 as before, and the starting utilization 52.2%
after the row count was rounded to an even number. SLVT is 6.4% of the 67,279
placed cells. Shift met, with a setup WNS of 1,088 ps and hold of +20.4 ps.

Worst functional paths at SS, by unit, before the clock tree::

   top -> u_scoreboard     60.5  dec_warp_q[3]/QN -> u_scoreboard.g_warp[3].u_entries.dependence[5]/D
   u_intake -> u_intake    62.9  u_intake.u_ctxa_ram.u_macro/rdata_out[4] -> u_intake.fetch_addr[35]/D
   u_issue -> u_select     83.9  u_issue.active[562]/QN -> u_select.credit_count[11]/D
   u_lanes -> u_lanes      86.7  u_lanes.stage5_lowest[2]/QN -> u_lanes.write_branch_next[31]/D
   u_barrier -> u_select   89.2  u_barrier.g_bar_bank[1].u_sequencer.owner[1]/QN -> u_select.search_pending[20]/D
   u_branch -> u_lanes     97.9  u_branch.u_ctxb_ram.u_macro/rdata_out[15] -> u_lanes.stage3_pc[396]/D

The head check from the registered decode warp and the fetch address add after
warp context A's read are now the tightest. Context A's read carries the
macro's typical-only timing with the 10% derate, so that figure is an
estimate. ``place-04.png`` shows the cell density with the macros outlined.

The database passed ``make flow-ci``, ``make equivalence`` (equivalent, with
``scan_en`` held at 0) and ``signoff run --early`` with the scratch
configuration (verdict PARTIAL, every group run passing). ``design.json``
still listed the 19 files of the older RTL, so this run took ``rtl/files.f``
by ``RTL_LIST``. Scan chains were not stitched and no clock tree was built.
