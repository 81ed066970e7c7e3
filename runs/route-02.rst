route-02: upper grid for the drop, on the frozen RTL
====================================================

This run takes the frozen RTL (commit ``312e597``, 59,039 cells after
synthesis, core 202.5 x 135.0 um, die 208.98 x 139.32 um) through the whole
flow and a whole sign-off run, with the grid and bump feed of this record and
the fixes of ``route-01``. ``route-02.png`` shows the routed block on M4 to M7,
with the macros, the power straps and the clock trunk.

Drop
----

In ``route-01`` the drop was 27 mV even right under a VDD bump, and 69 mV at
the east bank's outer PC macros. The block draws 166 mW, most of it in the
SRAMs, and each pad fed its net at one point on 1.6 um M9 straps of 0.4 ohm a
square. Three changes were judged one at a time with ``signoff run --only ir``
on a scratch copy of the configuration:

.. list-table::
   :header-rows: 1

   * - grid and feed
     - worst VDD drop
     - worst VSS drop
   * - ``route-01``: M8, M9 1.6 um on 10.8 um, one point a strap under each pad
     - 68.9 mV (9.84%)
     - 59.3 mV (8.47%)
   * - M8, M9 2.0 um on 6.0 um (the widest the layers take), points every
       2 um along each strap under a pad
     - 26.7 mV (3.81%)
     - not kept
   * - and M5 straps over the SRAMs on a 1.08 um pitch, joined to M6
     - 19.9 mV (2.84%)
     - not kept
   * - and M7 0.544 um on 5.4 um, SRAM straps 0.216 um, the row of pads
       2.5 um beyond the north edge
     - 12.2 mV (1.74%)
     - 11.8 mV (1.69%)

After the second step the worst points were the SRAMs' own pins, 9 mV below
the cells beside them, and the cells along the north edge, 37 um from the last
row of bumps. The third step gave the SRAMs' M4 pin stripes five times the
crossings and the north edge the pads that reach over it. VDDS dropped 3.2 mV
(0.45%) at the sensor's pin in every step. The bump sites are those of
``flow/README.rst``: 11 VDD, 11 VSS and 2 VDDS sites, with 133, 133 and 28 feed
points on M9.

Sign-off
--------

The flow ended with no router violation, no global-route overflow and, on its
own extraction, +32.3 ps setup and +23.4 ps hold at SS and +10.8 ps hold at
FF. ``signoff run signoff/wsched.toml --record`` then gave SIGNOFF PASS, with
every check passed or not applicable. A first whole run on this layout failed
one item, because the ``scan_in`` budget of 0 ns in ``func`` is not a budget::

   FAIL  sdc   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more:
               [0, 0] ns against the mean clock arrival at SS (max above 0)

The chain inputs now take the tightest functional budget, 470 ps, in
``constraints/func.sdc`` and under ``[[timing.port]]``, and the flow and the
whole run were repeated. Excerpts of that run::

   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  ir           3 of 3 items passed
           note: static, with ideal supplies: VDD at the 133 points of power.sources;
                 VDDS at the 28 points of power.sources; VSS at the 133 points of power.sources
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PASS wsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
     - +38.5 ps
     - +279.0 ps
     - +360.9 ps
     - +22.1 ps
     - +19.5 ps
     - +9.8 ps
   * - shift
     - +921.9 ps
     - +990.0 ps
     - +1,023.5 ps
     - +22.1 ps
     - +19.5 ps
     - +9.8 ps

TNS was 0 in both modes at every corner. The worst paths::

   setup, func, SS   +38.5 ps  u_branch.u_ctxb_ram.u_macro -> u_lanes.stage3_pc[238]$_DFF_P_
   setup, func, SS   +38.7 ps  u_branch.u_ctxb_ram.u_macro -> u_lanes.stage3_pc[239]$_DFF_P_
   hold, func, FF     +9.8 ps  u_lanes.stage3_taken[26]$_DFF_P_ -> u_lanes.stage4_taken[26]$_DFF_P_
   hold, func, FF    +10.6 ps  u_lanes.stage3_taken[27]$_DFF_P_ -> u_lanes.stage4_taken[27]$_DFF_P_

Context B's read data into the stage-3 candidates stays the tightest setup
path, as at placement. It rests on the macro's typical-only view with a 10%
derate, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
   * - cells after synthesis
     - 59,918
     - 59,016
   * - placed cells, fill and taps aside
     - 70,692
     - 70,020
   * - cell and macro area
     - 15,975 um2
     - 15,988 um2
   * - utilization
     - 58.5%
     - 59.0%
   * - SLVT share (own check)
     - 2.7%
     - 1.6%
   * - power at TT (estimate)
     - 165.9 mW
     - 165.9 mW
   * - worst drop VDD, VSS, VDDS
     - 9.84%, 8.47%, 0.45%
     - 1.74%, 1.69%, 0.45%
   * - drop at the sensor's VDDS, VSS pins
     - 0.59%, 5.24%
     - 0.45%, 1.56%
   * - clk insertion, skew at SS (own check)
     - 250.4 ps, 52.6 ps
     - 251.0 ps, 49.1 ps
   * - clk insertion, skew at TT
     - 191.3 ps, 45.3 ps
     - 189.7 ps, 36.7 ps
   * - clk insertion, skew at FF
     - 158.9 ps, 40.8 ps
     - 159.9 ps, 33.3 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0

The own checks passed on this layout and failed on their bad cases:
``make scan-sim`` (88,921 values checked through the nine chains),
``make clocks``, ``make check-final`` and ``make sensor-ir``. Sign-off's own
clock figures were 43.4 ps of skew, 205 ps of mean latency, 44.8 ps of clock
slew at TT and 19.5 ps of port skew. The SRAMs' figures (timing, power, clock
pin load) rest on typical-only views and assumed power, so the drop, the power
and the macro paths are estimates. DRC ran on a sample of 59 windows. Not run:
a second DRC draw (``--seed``), and the hand-off models in a timing run of the
shader core.
