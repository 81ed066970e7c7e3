signoff-01: make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``e6cec73`` with an empty
build folder, 8 threads pinned to cores 0 to 7: synthesis, the flow to GDS,
the project's own checks with their bad cases, the whole sign-off run and the
drop at the sensor's pins. It took 26 min 33 s and exited 0. Every figure
equals that of ``route-02``, so the flow repeats exactly from committed files.

::

   xcheck: good case (RTL): 79 passed, 0 failed
   scan: chain 0 holds 1327 flops ... chain 8 holds 292 flops
   check: every target met
   clock: slow insertion 201.9 to 251.0 ps over 10665 sinks, skew 49.1 ps
   clock: typical insertion 153.0 to 189.7 ps over 10665 sinks, skew 36.7 ps
   clock: fast insertion 126.7 to 159.9 ps over 10665 sinks, skew 33.3 ps
   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.9 mV, 1.56% of 0.700 V (at most 2.0%)

This run judged the testbench with the directed cases R12 to R14, which the
whole run of ``route-02`` had not: bench, gate-level simulation (three random
starts and all ones, on the synthesized and the final netlist), coverage and
mutants all passed.

Clock insertion at each SRAM and the sensor
-------------------------------------------

From ``make clocks`` on this layout, late arrival of the rising edge of
``clk`` at the macro's clock pins, with the SRAMs' typical-only views. Every
flop lies between these figures and the limits: 350 ps of insertion and
80 ps of skew at each corner.

.. list-table::
   :header-rows: 1

   * - macro (latest of its clock pins)
     - SS
     - TT
     - FF
   * - ``u_lanes.g_pc_bank[0].u_pc_ram.u_macro``
     - 221.5 ps
     - 173.1 ps
     - 148.1 ps
   * - ``u_lanes.g_pc_bank[1].u_pc_ram.u_macro``
     - 212.6 ps
     - 165.5 ps
     - 140.9 ps
   * - ``u_lanes.g_pc_bank[2].u_pc_ram.u_macro``
     - 216.0 ps
     - 165.5 ps
     - 138.6 ps
   * - ``u_lanes.g_pc_bank[3].u_pc_ram.u_macro``
     - 213.2 ps
     - 165.5 ps
     - 140.6 ps
   * - ``u_lanes.g_pc_bank[4].u_pc_ram.u_macro``
     - 220.0 ps
     - 171.6 ps
     - 146.5 ps
   * - ``u_lanes.g_pc_bank[5].u_pc_ram.u_macro``
     - 211.3 ps
     - 164.2 ps
     - 139.5 ps
   * - ``u_lanes.g_pc_bank[6].u_pc_ram.u_macro``
     - 214.6 ps
     - 164.0 ps
     - 136.9 ps
   * - ``u_lanes.g_pc_bank[7].u_pc_ram.u_macro``
     - 210.8 ps
     - 163.0 ps
     - 137.9 ps
   * - ``u_lanes.g_pc_bank[8].u_pc_ram.u_macro``
     - 229.4 ps
     - 178.4 ps
     - 152.0 ps
   * - ``u_lanes.g_pc_bank[9].u_pc_ram.u_macro``
     - 226.4 ps
     - 175.0 ps
     - 148.6 ps
   * - ``u_lanes.g_pc_bank[10].u_pc_ram.u_macro``
     - 230.2 ps
     - 179.2 ps
     - 152.9 ps
   * - ``u_lanes.g_pc_bank[11].u_pc_ram.u_macro``
     - 219.3 ps
     - 172.0 ps
     - 146.8 ps
   * - ``u_lanes.g_pc_bank[12].u_pc_ram.u_macro``
     - 225.8 ps
     - 174.5 ps
     - 148.1 ps
   * - ``u_lanes.g_pc_bank[13].u_pc_ram.u_macro``
     - 221.3 ps
     - 169.7 ps
     - 143.0 ps
   * - ``u_lanes.g_pc_bank[14].u_pc_ram.u_macro``
     - 225.9 ps
     - 174.6 ps
     - 148.2 ps
   * - ``u_lanes.g_pc_bank[15].u_pc_ram.u_macro``
     - 217.1 ps
     - 169.7 ps
     - 144.5 ps
   * - ``u_barrier.g_bar_bank[0].u_bar_ram.u_macro``
     - 211.2 ps
     - 162.8 ps
     - 137.9 ps
   * - ``u_barrier.g_bar_bank[1].u_bar_ram.u_macro``
     - 216.4 ps
     - 161.8 ps
     - 132.5 ps
   * - ``u_branch.u_ctxb_ram.u_macro``
     - 218.9 ps
     - 168.7 ps
     - 141.3 ps
   * - ``u_intake.u_ctxa_ram.u_macro``
     - 204.8 ps
     - 156.9 ps
     - 131.7 ps
   * - ``u_intake.u_ib_ram_hi.u_macro``
     - 209.7 ps
     - 162.0 ps
     - 137.3 ps
   * - ``u_intake.u_ib_ram_lo.u_macro``
     - 209.6 ps
     - 161.8 ps
     - 136.9 ps
   * - ``u_throttle.u_sensor``
     - 206.0 ps
     - 154.6 ps
     - 127.2 ps

In this run the bad case of the clock check wrote its report over the real
one, ``reports/clock_slow.rpt``, while its log and the check itself were
right. The bad case now writes ``clock_slow_case.rpt``, and the figures above
come from a rerun of ``make clocks`` on the same layout.
