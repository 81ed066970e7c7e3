compact-01: the compact outline of release 1.5, from synthesis to its whole sign-off run
=======================================================================================

The level ``wsched_compact`` is release 1.5's lower-power level, with no RTL
change, laid out on a 3:2 outline of 466 rows: a die of 195.21 x 130.14 um
(25,404.6 um2, 12.7% less than release 1.5's 29,115 um2) and a core of
188.73 x 125.82 um. It is built in ``build/compact`` from release 1.5's
sources in ``build/lp/src`` and signed off with
``signoff/wsched_compact.toml``, which includes the locked
``signoff/wsched_compact.limits.toml`` first.

Every figure here comes from one build on 2026-12-25 in the working checkout
at commit ``84e8b91``, whose sources, hooks and stage scripts are those of
the release: ``make compact-gds`` on cores 0 to 7 with 8 threads, ``make
compact-checks compact-bumps-current compact-xcheck compact-xcheck-case``,
the whole sign-off run (``make signoff-run`` with the level's settings and
``SIGNOFF_FLAGS=--record``), ``make compact-after-signoff``, ``make
compact-pin-check compact-views-compare compact-ports`` with their bad cases,
the power breakdown (``make -f tools/lp_activity.mk lp-power-parts`` pointed
at the level's run) and the gate-enable paths with sign-off's extraction
(``make compact-paths-final
COMPACT_PATHS_SPEF=build/signoff/wsched_compact/parasitics/SS.spef``). The
layout's GDS md5 is ``f5e29c84c86c482d26290bb29cbbd874``, the same in a
second build in another folder. The release run repeats them from a clean
checkout (``runs/release-1.6.rst``).

Outline
-------

The outline is the planned one, 466 rows. The level placed no more than
release 1.5 did: its routed cells and macros take 69.5% of the core, 16,503
um2, against release 1.5's 16,512 um2 at 60.4% of its larger core, so the
468-row fallback was not needed, and the drop stayed within the aim with
margin. ``make compact-check-final``::

   ok    die 195.210 x 130.140 um is 3:2
   info  starting utilization 60.4%, without a bound for the level
   ok    placed utilization 69.5% is at most 70%
   ok    SLVT on 2.9% of 69669 cells, at most 35%
   ok    die area 25404.6 um2 is at most 25,650 um2
   info  core 188.730 x 125.820 um, 466 rows

The floorplan is release 1.0's script with its row count edited as it is
read (``flow/compact/stage.tcl``), so the macros keep release 1.0's rules:
the PC columns 6.9 um from the core's south and north edges, the north row
2 um under the core's top, and the barrier stack from the banks' bottom edge.
The barrier stack ends 3.4 um under context B, which leaves no row between
them. That was kept: the congestion map below shows the channel between the
barrier macros, context B and PC15 among the busier places of the block, but
under half of its tracks used, and the router left no violation. The pins
are placed anew by the floorplan's edge rules (``doc/pins_compact.csv``).
Placement runs at a target density of 0.70 (``COMPACT_DENSITY``), since
release 1.5's 0.60 lies below the share of the smaller core's free rows that
the cells take.

Power grid and bumps
--------------------

The bump rule lays 18 sites on this die, 8 ``VDD``, 8 ``VSS`` and 2
``VDDS``, against release 1.5's 11, 11 and 2 (``make compact-bumps``). The
edge columns' pads reach 2.85 um into the core on the west and 1.88 um on the
east. The level's grid hook (``flow/compact/power_grid.tcl``) redraws the
core grid with three changes:

- A pair of 0.6 um M9 straps of both nets within 2 um of each of the
  core's west and east edges, tied to M8 like the others, so that every edge
  pad covers one tied strap of its net. The regular M9 pairs (2.0 um, 6.0 um
  pitch) stand between them.
- M8 straps 0.99 um wide with 0.5 um spacing on a 2.98 um pitch, VSS first,
  in place of release 1.5's 2.0 um straps with 1.0 um spacing. The logic M9
  straps in the ``VDDS`` band below the sensor end 6.8 um above the die's
  edge, and release 1.5's M8 pitch left no whole M8 strap of one net or the
  other under those stubs, so the grid stage stopped on them (PSM-0069).
  Straps under 1 um wide need half the spacing, so each net keeps a third of
  M8.
- The logic M6 straps shifted so that a ``VSS`` strap runs on the sensor's
  middle ``VSS`` pin, 8.5 um above its edge, and the others clear its
  ``VDDS`` pins. With release 1.5's M6 offset two of the four straps across
  the sensor were cut back at its ``VDDS`` pins, and the sensor's ground
  current left its keep-out through two M6 straps.

Each grid was measured after the clock tree, before detailed routing, by the
flow's own static analysis (``make compact-grid-drop``, with release 1.5's
sign-off instance powers and the limits' macro power), then routed and
measured by sign-off's ``ir`` check run alone with the level's feed points
(``signoff run signoff/wsched_compact.toml --only ir -D layout=FOLDER``).
Sign-off's ``ir`` check stops on a layout without routing ("extraction found
no routed net"), so it could not measure the clock-tree stage itself. On
release 1.5's routed layout the flow's analysis gives VDD 1.94%, VSS 1.56%
and VDDS 0.37%, against sign-off's 1.98%, 1.62% and 0.45%.

.. list-table:: Grid steps, worst drop (VDD / VSS / VDDS) and global route use
   :header-rows: 1
   :widths: 22 26 26 26

   * - grid
     - after the clock tree (flow analysis)
     - routed (sign-off ``ir``)
     - tracks used at global route
   * - edge pairs with release 1.5's M8
     - grid stage stopped: two VSS M9 stubs under the sensor untied
     - -
     - -
   * - M8 1.6 um, 0.6 um apart
     - not measured
     - routed with 71 M8 spacing faults (1.6 um straps need 1.0 um)
     - 28.15%
   * - M8 0.99 um, 0.5 um apart
     - 1.53% / 1.82% / 0.37%, VSS at the sensor's pin
     - 1.60% / 1.83% / 0.45%, VSS at the sensor's pin (12.8 mV), VDD at
       ``clock_macro_buffer_3`` (91.2, 123.4)
     - 28.15%
   * - M6 on the sensor's VSS pin (released)
     - 1.52% / 1.56% / 0.37%, VSS at ``clock_macro_buffer_3`` (92.2, 123.1)
     - 1.38% / 1.48% / 0.45%, VDD at ``clock_macro_buffer_2`` (103.95,
       122.31), VSS at ``dec_op_q[61]`` (91.39, 123.12)
     - 28.11%

The north strip, with the instruction buffer, the contexts and their leaf
buffers, holds the worst ``VDD`` and ``VSS`` points, 25.5 and 27.6 um from
the nearest feed, as the plan expected. At 1.38% and 1.48% it sits under the
1.9% aim, so no M7 strap was added there and the north row stays in place.
The whole sign-off run gives the same drop::

   drop: VDD  worst 9.65 mV (1.38%) at clock_macro_buffer_2 (103.95, 122.31), 25.5 um from the nearest VDD feed point
   drop: VSS  worst 10.38 mV (1.48%) at dec_op_q[61]$_DFF_P_ (91.39, 123.12), 27.6 um from the nearest VSS feed point
   drop: VDDS worst 3.17 mV (0.45%) at u_throttle.u_sensor (78.09, 40.54), 12.5 um from the nearest VDDS feed point
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.2 mV, 1.46% of 0.700 V (at most 2.0%)

Sign-off
--------

The whole run took 1,835 s (30 min 35 s) on cores 0 to 7, with a DRC draw
and CI steps of the level on other cores beside it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  lvs          7 of 7 items passed, 305 s
   PASS  slack        42 of 42 items passed, 373 s
   PASS  bench        16 of 16 items passed, 443 s
   PASS  power        4 of 4 items passed, 814 s
   PASS  routing      5 of 5 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  ir           3 of 3 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  clocks       16 of 16 items passed, 1827 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wsched_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lines cut: the other 15 checks passed as well). The goals: 27.211 G
lane-ops/s, 6 cycles from select to issue, 2 from alarm to stop, die area
25,405 um2 (at most 25,650) and 77.886 mW (at most 85). Sign-off's mutants
caught 29 of 30 and 20 of 20 in control; the survivor is release 1.5's
mutant 28, which the lane-PC harness kills (``runs/lp-verify-01.rst``).

Timing
------

.. list-table:: Worst slack in sign-off, ps (register, output and recovery checks)
   :header-rows: 1

   * - check
     - release 1.5
     - compact level
   * - setup, func, SS / TT / FF
     - +55.7 / +265.9 / +348.4
     - +48.7 / +286.9 / +356.4
   * - hold, func, SS / TT / FF
     - +25.8 / +16.8 / +7.8
     - +35.2 / +23.6 / +11.5
   * - setup, shift, SS / TT / FF
     - +833.7 / +931.4 / +979.2
     - +795.0 / +903.6 / +959.2
   * - hold, shift, SS / TT / FF
     - +25.8 / +16.8 / +7.8
     - +35.2 / +23.6 / +11.5

The worst setup path at SS is in the lanes, ``stage3_pc[257]`` to
``stage4_pc[89]``; shift setup is bound by the recovery of ``rst_n``. The
flow started detailed routing with no overflow and +26.7 ps at SS after its
global-route repair, and its own extraction read +34.0 ps setup at SS and
+12.3 ps hold at FF after routing, so no ECO stage was needed.

.. list-table:: Worst setup at SS by unit, ps (``make unit-paths`` on sign-off's extraction)
   :header-rows: 1

   * - unit
     - release 1.5
     - compact level
   * - lanes
     - +52.6
     - +42.7
   * - scoreboard
     - +79.5
     - +51.9
   * - intake
     - +62.6
     - +61.1
   * - select
     - +74.1
     - +67.0
   * - regs
     - +98.6
     - +72.8
   * - issue
     - +68.6
     - +87.3
   * - barrier
     - +97.0
     - +93.3
   * - ports
     - +85.9
     - +164.5
   * - throttle
     - +248.3
     - +225.1
   * - branch
     - +409.0
     - +468.9

The gate-enable paths keep a timing class of their own (``make
compact-paths-final`` with sign-off's SS extraction): macro gates +180.8 ps
setup at SS and +92.5 ps hold at FF over 37 enables, register gates +85.1
ps and +84.8 ps over 164, and context B's read into the stage-3 candidates
+49.4 ps at SS (release 1.5: +162.3 / +105.0, +103.9 / +72.3 and +55.7 ps).

Clock tree
----------

``make compact-clocks`` over the 11,800 sinks, the 37 gated macro pins among
them:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.5, insertion / skew
     - compact level, insertion / skew
   * - SS
     - 212.3 to 267.5 / 55.1 ps
     - 239.1 to 307.3 / 68.3 ps
   * - TT
     - 159.2 to 203.8 / 44.6 ps
     - 177.2 to 233.1 / 55.9 ps
   * - FF
     - 130.9 to 172.5 / 41.6 ps
     - 142.1 to 192.9 / 50.8 ps

The tree keeps release 1.0's structure and release 1.5's 37 macro gates
beside their macros. It is later and wider here, within the 350 and 80 ps
limits. Sign-off's clock slew is 44.5 ps at TT (limit 60) and the port skew
of ``clk`` 24.2 ps at SS (limit 58.8).

Area and wires
--------------

.. list-table:: Cell area by class, um2 (``flow/cell_classes.py`` on each routed DEF, fill left out)
   :header-rows: 1

   * - class
     - release 1.5
     - compact level
   * - synthesized logic
     - 8,707.9
     - 8,720.8
   * - clock gates (37 macro, 164 register)
     - 57.2
     - 57.2
   * - clock tree
     - 104.4
     - 88.7
   * - spares
     - 118.0 (88 clusters)
     - 97.9 (73 clusters)
   * - hold buffers
     - 324.8
     - 390.1
   * - setup and slew repair
     - 664.2
     - 642.6
   * - port buffers
     - 44.1
     - 45.0
   * - taps and end caps
     - 152.7
     - 146.4
   * - all cells
     - 10,173.3
     - 10,188.6

The macros add 6,326.1 um2 in both. Synthesis gives 56,640 cells in both;
the level has 69,669 cells placed (SLVT 2.9%) against release 1.5's 69,266
(1.9%). Routed wire is 649,891 um in sign-off's count (release 1.5 668,432
um), and global routing used 28.11% of the tracks on M2 to M7 against 24.56%,
with no overflow.

.. figure:: placement-compact.png

   Placement density of the routed level in 3 um bins (lightest 15 to 35%,
   then 35 to 55%, 55 to 75% and darkest over 75%), with the 73 spare
   clusters in magenta (``make compact-record-pictures``).

.. figure:: congestion-compact.png

   Share of the routing tracks on M2 to M7 that the routed signal wires take
   in each 3 um bin (lightest 15 to 25%, then 25 to 35%, 35 to 45% and
   darkest over 45%), from the same DEF. The most used bin takes 65%.

Spares and ports
----------------

The route hook placed 73 clusters of release 1.2's content until every
sample of the rows lay within 14 um of one; ``make compact-spares-distance``
finds every row site within 14.30 um (median 6.74 um), and fails with
cluster 8 taken out (17.55 um). ``doc/spare_cells_compact.csv`` lists the
949 cells.

64 of the 615 port nets have a cell more than 40 um from the pin, against
112 in release 1.5 and 71 in release 1.3 (``make compact-ports``). The worst
output transition at the Liberty's largest load at SS is ``iss_op[120]``'s,
735.9 ps falling and 894.9 ps rising, against release 1.5's ``iss_op[59]``,
761.9 ps and 915.9 ps. ``iss_op[59]`` itself falls in 511.2 ps here.

Power
-----

``flow/power_parts.tcl`` repeated sign-off's power analysis on the level's
run, and its total equals sign-off's (``power: total 77.886, sign-off
77.886``, 230,584 instances compared, none different).

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - part
     - release 1.5
     - compact level
   * - clock tree (buffers and inverters, macro clock buffers, clock gates)
     - 4.162
     - 3.976 (3.812, 0.077, 0.087)
   * - register clock pins
     - 8.198
     - 8.195
   * - other logic
     - 1.827
     - 1.861
   * - logic leakage
     - 0.039
     - 0.045
   * - macro views, dynamic and leakage
     - 11.473 and 2.836
     - 11.473 and 2.836
   * - macro power of the limits
     - 49.5
     - 49.5
   * - total
     - 78.035
     - 77.886

Hand-off views
--------------

``make handoff-check`` with the level's settings read the views back: the
model in the harness less the flat block within +0.76 / +0.43 / +0.40 ps at
SS / TT / FF, +2.43 / -1.65 / +1.87 ps with a port driver (release 1.5:
+0.95 / +0.47 / +0.43 and +2.95). ``make compact-pin-check`` held the LEF to
release 1.5's 618 pin names, the 615 signal pins' edges (north 271, south
224, east 98, west 22), layers and shapes, and the supply pins' names and
layers; it fails on a copy with ``dec_valid`` on the south edge and
``iss_op[3]`` on M4. ``make compact-views-compare`` found release 1.5's 6,274
pin figures and tables at each corner, with new figures; the largest change
at SS is ``iss_op[59]``'s fall transition at the largest load, 761.84 ps to
511.2 ps.

Checks
------

Each seen to fail on its bad case: the final floorplan in the level's form,
the floorplan at placement, the scan rules (73 tied spare flops left out),
the shift simulation (98,158 values, no error), the four-state reset check
of the routed netlist (79 of 79), insertion and skew, the bump sites (8, 8
and 2; the case unties the east VDD edge strap and the script stops at the
site (198.09, 59.04)), the feed points in the configuration, the grid drop
after the clock tree, the spare table and reach, the pin check, the views
comparison, the port scripts and the hand-off check. The placed netlist is
proved equal to release 1.5's sources (``make compact-equivalence``, which
fails with ``iss_valid`` inverted); sign-off's ``equiv`` proves the
synthesized and routed netlists.

DRC draws
---------

The level's grid differs from release 1.5's in every window (M8 pitch, M6
offset, edge straps), so every window counts as changed. Sign-off's draw and
three further draws (``make drc-draws`` with the level's settings,
``DRC_SEEDS="1 2 3" DRC_THREADS=3``, 609 s each) gave 0 markers and covered
152 of the die's 280 windows::

   drc-windows: s3 pass 0 markers, 56 windows, 25 new, 152 of 280 covered, def 54541956f6dd
   drc-windows: 152 of 280 windows checked, 128 left

The draws picked no window of column 0 and one of column 19, (19,11), the
outer PC columns, which hold the edge straps. So 27 of the 28 windows with
edge straps were not drawn, and 128 windows stay undrawn in all (48 of them
without logic cells).

What limits a further shrink
----------------------------

Placed utilization binds first. The level places at 69.5% at 466 rows; the
same cells would take 69.9% of a 464-row core and 70.5% of a 462-row one,
so any growth beyond this layout's leaves no legal outline below 466 rows.
The drop comes next: the north strip is 25 to 28 um from a feed and would
move further once the row count fell below the next bump row, and the edge
pads already feed only one 0.6 um strap each. The spare reach (14.30 um of
15) and the tracks of the channel beside the barrier stack have little room
left, while timing (+48.7 ps at SS) and the clock (307.3 of 350 ps, 68.3 of
80 ps) have some.

Open
----

- 27 of the 28 DRC windows with edge straps, and 101 other windows, were not
  drawn.
- The drop after the clock tree comes from the flow's analysis, since
  sign-off's ``ir`` cannot read an unrouted layout.
- Sign-off's mutant 28 survives its locked bench, as in release 1.5.
- 64 port nets have a cell more than 40 um from their pin.
- The floorplan and placement stages edit the shared scripts' text as they
  read them (row count and density), and the route hook runs part of release
  1.5's hook from a heading on; a change to those lines stops the stage.
