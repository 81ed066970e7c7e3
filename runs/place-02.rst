place-02: select loop missed at placement
=========================================

With the RTL of the next hour (69,850 cells, 15,234 registers), the same flow
placed the design with a setup WNS of -92.7 ps and a TNS of -2,305 ps at SS,
against the target of -59 ps. Hold was +21.4 ps. The shift mode met.

The failing paths all start at a barrier bank's sequencer state and end in the
select unit's credit counters and the issue unit's op class, the one-cycle
select loop across all 32 warps::

   u_barrier.g_bar_bank[0].u_sequencer.state[2]/QN  u_select.credit_count[6]/D   -92.7
   u_barrier.g_bar_bank[0].u_sequencer.state[2]/QN  u_select.credit_count[5]/D   -84.7
   u_barrier.g_bar_bank[0].u_sequencer.state[2]/QN  u_regs.error_bits[2]/D       -76.1
   u_barrier.g_bar_bank[0].u_sequencer.state[2]/QN  u_issue.op_class[1]/D        -72.4

Synthesis had estimated the loop as met by 3 ps, so the placed wires decide
it. Placement ran no timing repair after legalization, and SLVT stood at 6.8%
of the cells, far under the 35% allowed. ``place-03`` adds that repair.
