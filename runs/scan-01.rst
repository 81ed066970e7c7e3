scan-01: chains stitched after global placement
================================================

The placement stage now stitches the scan chains right after global
placement (``flow/scan_stitch.tcl``). The 10,620 ``clk`` flops are cut into
eight strips of equal count from west to east, and each strip runs north
through its western half and back south through its eastern half. The 292
``ring_clk`` flops form chain 8. The three ``sync_2ff`` first stages are put
right ahead of their second stages.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock
   * - 0 to 7
     - 1,327 or 1,328
     - ``clk``
   * - 8
     - 292
     - ``ring_clk``

The first check of the stitched database failed in three places::

   FAIL: check_setup in func: unconstrained endpoint u_lanes.stage3_pc[155]$_DFF_P_/SI
   FAIL: supply pin scan_in_buffer_6/VDD is unconnected
   FAIL  chain 1 runs from scan_in[1] to  through 324 flops

The functional SDC had a false path from ``scan_in[*]``, which left the first
scan input of each chain with no timed path. It was removed, so the chain
inputs keep their delay of 0 against their clock in ``func`` as well. The new
port buffers were created without their supplies, so the stitch now calls
``global_connect``. The chain tracer of ``flow/check_floorplan.tcl`` took the
last buffer on a net rather than searching through the buffers that repair
adds, compared a list with a name, and called each gated clock net a clock of
its own. It now searches through buffers and inverters for exactly one scan
input or the chain's port, and follows each clock pin back to its port.

With those fixes the placed design passed ``make flow-ci``, with every chain
from its ``scan_in`` to its ``scan_out`` on one clock, no chain ending on a
synchronizer's first stage, and core chains of 1,327 to 1,328 flops. Setup WNS
at SS was +53.5 ps against +49.6 ps in ``place-05``. The singular form of the
unconstrained endpoint warning (one endpoint) also had to be accepted by
``flow/ci_checks.tcl``, or its bad case lost the ``iss_valid`` line.

The shift simulation of the routed netlist (``make scan-sim``) later found that
repair had put inverter pairs and single inverters on 63 chain links, so the
chain file carries the inversions of each link and the testbench counts them.
