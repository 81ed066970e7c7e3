route-01: first routed block and whole sign-off run
===================================================

The flow ran from placement through the clock trees, routing, fill and the GDS
merge for the first time (``make gds``), and ``signoff run`` judged the routed
block as a whole. The RTL was that of ``place-05`` (59,918 cells after
synthesis). The router left no violation, and global routing ended without
overflow. Timing at the end of the flow, on extracted wires:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
   * - SS
     - +44.7 ps
     - +15.4 ps
   * - FF
     - +353.7 ps
     - +10.0 ps

Sign-off's timing agreed within 20 ps on setup and 11 ps on hold:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +62.9 ps
     - +281.1 ps
     - +368.8 ps
     - +9.3 ps
     - +7.5 ps
     - +4.5 ps
   * - shift
     - +883.8 ps
     - +963.4 ps
     - +1,005.2 ps
     - +9.3 ps
     - +7.5 ps
     - +4.5 ps

TNS was 0 everywhere. Placement, structure, design, grid, equiv, rtl, LVS,
DRC (0 markers beyond the stock blocks' classes), routing, clocks (skew
40.0 ps, latency 210 ps, clock slew 42.3 ps at TT, port skew 22.6 ps),
constrained, exceptions, gatesim, bench and coverage passed. The run failed on
these checks::

   FAIL  crossings    fail unlisted/func: 97 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold15353/Y 0.3939 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 9.8383 % (at most 2), 68.9 mV at u_lanes.g_pc_bank[9].u_pc_ram.u_macro
                      fail drop/VSS: 8.4729 % (at most 2), 59.3 mV at u_lanes.g_pc_bank[9].u_pc_ram.u_macro
   FAIL  sdc          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns
   FAIL  mutants      fail pending/all: nothing fails under the pending row wsched:mutants:all: remove the row
   ERROR record       error run: runs/signoff.csv has no row for wsched: run once with --record

Diagnosis and fixes:

- The crossings are the ring node's handshake, its held request and result
  fields, and the two reset synchronizers. They are now listed under
  ``[[crossing]]`` with their schemes and reasons.
- A hold buffer on a long wire broke the slow corner's slew limit once the
  wires were extracted. The routing stage now runs ``repair_design`` with a
  20% slew margin before its timing repair on the global routes.
- The functional input delay of 0 on ``scan_in`` now has its own
  ``[[timing.port]]`` entry in the ``func`` mode.
- The drop was 27 mV even right under a VDD bump. The whole block draws
  165.9 mW (148.5 mW of it in the macros, whose Liberty and assumed power are
  estimates), about 5.7 W/mm2, and each bump fed its M9 straps at one point
  through 1.6 um straps on a 10.8 um pitch. ``route-02`` widens the upper grid
  and feeds each pad along its straps.
- The mutant row was left in ``signoff/pending`` by the bench's owners. The
  bench in the working tree now catches every drawn mutant.

The drop at the sensor's pins read from this run's files
(``make sensor-ir``) was 4.1 mV (0.59%) on VDDS and 36.7 mV (5.24%) on VSS.
Power, IR and the macro timing rest on the SRAMs' typical-only views and
assumed power, so they are estimates.
