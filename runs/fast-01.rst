fast-01: the 950 MHz grade from synthesis to sign-off
=====================================================

The 950 MHz grade is release 1.3's RTL, with both change requests, synthesized
at 1,052 ps and laid out anew in ``build/fast`` by the 850 MHz stage scripts
with the grade's constraints (``constraints/fast``) and hooks
(``flow/fast``). The floorplan script places the macros as in release 1.0,
and the floorplan hook puts every signal pin where release 1.3 has it
(``flow/fast/pins.tcl``). The grid hook adds one M7 pair over each outer PC
column (``runs/fast-grid-01.rst``), and the route hook places release 1.2's
spare clusters before global routing (``runs/fast-spares-01.rst``). No RTL
change was needed, so there is no ``eco/fast.patch``: no timing report showed
a path class that the implementation could not close.

The layout signed off here is ``build/fast/final.def`` (sha256
``d5201ae14a19``), GDS md5 ``58d01a0992e67a00f4f69d7534ad4a87``, built from
commit ``b4cdbfd``. ``make fast-gds`` rebuilt it byte for byte after the
later commits, which change only documents and make targets.

Implementation
--------------

Synthesis targets the 1,052 ps clock with every threshold flavour offered and
took 12 s. It gave 59,615 cells, 10,924 of them registers, 14,158.4 um2, and
met the clock by its own estimate with 1 ps to spare. Its latest path runs
from the barrier sequencer's owner register to select's search (FLOW-046).
SLVT went on 5.3% of the netlist, LVT on 7.4%. Release 1.3's resynthesis at
1,176 ps had 59,039 cells and 14,116.9 um2, so the shorter period cost 0.3% of
area, and the starting utilization of the fixed core is 52.2%.

Each stage ran on 7 threads in about a minute or less. The stage logs give,
at SS in the flow's own view::

   place: 68052 cells without taps: RVT 50088, LVT 10738, SLVT 7226 (10.6% SLVT)
   place: setup WNS 65.7 ps, TNS 0.0 ps, hold WNS 21.0 ps at SS
   clock_tree: after repair slow setup WNS 35.1 ps, TNS 0.0 ps, hold WNS 36.3 ps, TNS 0.0 ps
   clock_tree: after repair fast setup WNS 251.6 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps
   route: global route slow setup WNS -72.1 ps, TNS -2201.2 ps, hold WNS 26.0 ps, TNS 0.0 ps
   route: global route repaired slow setup WNS 32.3 ps, TNS 0.0 ps, hold WNS 38.8 ps, TNS 0.0 ps
   route: 0 router violations after detailed routing
   route: routed slow setup WNS 45.3 ps, TNS 0.0 ps, hold WNS 39.3 ps, TNS 0.0 ps
   route: routed fast setup WNS 259.2 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps

Placed timing, with scan, clock gates, OCV and uncertainty in, had 65.7 ps to
spare, and global routing ended with no overflow after its extra passes, so
detailed routing started as planned. The first routed layout, without the
grid change and the spares, had already met every timing limit at sign-off
(+53.2 ps at SS, +9.8 ps hold at FF); the two later changes moved setup by
+2.8 ps and hold by +2.7 ps.

``runs/placement-fast.png`` is this layout's placement density with its 88
spare clusters, drawn by ``make build/fast/placement.png
LAYOUT_DIR=build/fast`` from its final DEF.

Hold was repaired by the flow's own repair after the tree and after global
routing. Of its 2,494 hold buffers, 2,482 are RVT and 12 SLVT. Whether any of
them lies on a near-critical setup path was not checked.

Sign-off
--------

``signoff run signoff/wsched_fast.toml --out build/signoff/wsched_fast -j 8
--record`` took 2,146 s and gave ``SIGNOFF PASS wsched_fast: 28 passed``.
Its figures are the row of ``wsched_fast`` in ``runs/signoff.csv``. Every
slack below is positive, so every TNS is 0. Release 1.3's figures are from
``runs/release-1.3.rst``.

.. list-table:: Worst slack in ps (TNS 0 everywhere)
   :header-rows: 1

   * - mode and check
     - 1.3 SS
     - 1.3 TT
     - 1.3 FF
     - grade SS
     - grade TT
     - grade FF
   * - ``func`` setup
     - +38.5
     - +282.4
     - +363.6
     - +56.0
     - +215.6
     - +279.0
   * - ``func`` hold
     - +22.1
     - +19.5
     - +9.8
     - +39.6
     - +23.0
     - +12.5
   * - ``shift`` setup and recovery
     - +922.3
     - +989.8
     - +1,023.1
     - +735.7
     - +824.9
     - +870.0
   * - ``shift`` hold
     - +22.1
     - +19.5
     - +9.8
     - +39.6
     - +23.0
     - +12.5

For information, the grade's fmax at SS is 1 / (1.052 - 0.056) ns, 1,004 MHz.

Worst paths by unit
-------------------

``make unit-paths`` times each unit's registers and macro inputs with the
whole sign-off run's extraction of one corner (``flow/unit_paths.tcl``). Its
figures run 2 to 4 ps below sign-off's, which credits common clock paths the
script leaves out.

.. list-table:: Worst setup at SS into each unit, ps, and the grade's path
   :header-rows: 1

   * - unit
     - 1.3
     - grade
     - grade's worst path
   * - ``u_lanes``
     - +36.8
     - +55.1
     - context B read data to ``stage3_pc``
   * - ``u_issue``
     - +67.8
     - +55.8
     - ``active`` to ``op_class``
   * - ``u_intake``
     - +73.5
     - +59.6
     - ``request_slot`` to ``fetch_pc``
   * - ``u_select``
     - +72.1
     - +64.7
     - barrier owner to ``search_pending``
   * - ``u_regs``
     - +76.2
     - +69.4
     - ``active`` to ``error_bits``
   * - ``u_scoreboard``
     - +53.0
     - +75.1
     - ``dec_warp_q`` to ``dependence``
   * - ``u_barrier``
     - +81.3
     - +84.6
     - sequencer owner to ``waiting``
   * - output ports
     - +117.9
     - +94.0
     - core reset to ``iss_valid``
   * - ``u_throttle``
     - +203.5
     - +127.1
     - ``head_info`` to ``hold_count``
   * - ``u_branch``
     - +255.1
     - +223.2
     - ``lane_mask`` to context B write data

The worst path of release 1.3, context B's read data into the stage-3
candidates, gained 18 ps in spite of the 124 ps shorter cycle: its logic after
the SRAM moved to LVT and SLVT. Hold at FF is worst into ``u_intake`` (+12.4
ps, a scan path) in the grade and into ``u_lanes`` (+9.8 ps) in release 1.3.

Thresholds, cells and area
--------------------------

``flow/vt_report.py`` gives each logic cell the unit of the first register,
macro or output port that its output reaches.

.. list-table:: Logic cells without fill, taps and ties
   :header-rows: 1

   * - figure
     - 1.3
     - grade
   * - cells
     - 70,790
     - 71,545
   * - RVT
     - 93.6%
     - 83.3%
   * - LVT
     - 4.8%
     - 11.5%
   * - SLVT
     - 1.6%
     - 5.2% (limit 35%)
   * - cell area at sign-off
     - 9,783.1 um2
     - 9,813.1 um2
   * - placed utilization
     - 59.5%
     - 59.6% (limit 70%)
   * - wire length
     - 689,102 um
     - 678,824 um

.. list-table:: SLVT in the grade by unit
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share of the unit
     - share of all SLVT
   * - ``u_select``
     - 6,300
     - 1,193
     - 18.9%
     - 31.8%
   * - ``u_lanes``
     - 14,076
     - 937
     - 6.7%
     - 25.0%
   * - ``u_intake``
     - 15,770
     - 642
     - 4.1%
     - 17.1%
   * - ``u_issue``
     - 8,844
     - 395
     - 4.5%
     - 10.5%
   * - ``u_barrier``
     - 10,979
     - 251
     - 2.3%
     - 6.7%
   * - ``u_scoreboard``
     - 10,698
     - 227
     - 2.1%
     - 6.1%
   * - clock tree
     - 354
     - 59
     - 16.7%
     - 1.6%
   * - the rest
     - 4,524
     - 43
     - 1.0%
     - 1.1%

SLVT went to select's one-cycle loop, the PC read into the lowest-PC search in
``u_lanes``, the fetch and issue registers' cones and the scoreboard's
dependence cones. The 1,056 spare cells are RVT.

Clock
-----

``make fast-clocks`` (``flow/report_clock.tcl``) over the 10,671 sinks:

.. list-table::
   :header-rows: 1

   * - corner
     - 1.3 insertion
     - 1.3 skew
     - grade insertion
     - grade skew
   * - SS
     - 201.9 to 251.0 ps
     - 49.2 ps
     - 205.3 to 250.7 ps
     - 45.5 ps
   * - TT
     - 153.0 to 189.7 ps
     - 36.7 ps
     - 153.5 to 188.6 ps
     - 35.1 ps
   * - FF
     - 126.7 to 159.9 ps
     - 33.3 ps
     - 123.9 to 154.6 ps
     - 30.6 ps

Drop
----

Sign-off's static drop with the grade's macro power (2.24, 4.48 and 1.68 mW),
from ``runs/fast-grid-01.rst`` for the layout without the grid change and
from the whole sign-off run for the final layout (limit 2%):

.. list-table::
   :header-rows: 1

   * - net or pin
     - 1.3 grid
     - grade's grid
     - margin
   * - VDD, PC bank 8
     - 1.93%
     - 1.71%
     - 0.29%
   * - VSS, ``clock_macro_buffer_5``
     - 1.99%
     - 1.74%
     - 0.26%
   * - VDDS
     - 0.51%
     - 0.51%
     - 1.49%
   * - sensor VDDS pin
     - 0.51%
     - 0.51%
     - 1.49%
   * - sensor VSS pin
     - 1.74%
     - 1.73%
     - 0.27%

The worst VSS point, a macro clock buffer at a row end beside the
``u_ib_ram_hi`` halo, is fed over 4.5 um of rail, and its figure moves by
about 2 mV with the cells beside it (``runs/fast-grid-01.rst``).

Power at TT
-----------

Sign-off's power check with the workload's activity
(``python3 flow/power_summary.py``), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - 1.3 dynamic
     - 1.3 leakage
     - grade dynamic
     - grade leakage
   * - logic cells
     - 17.33
     - 0.030
     - 19.51
     - 0.066
   * - SRAM and sensor views
     - 96.15
     - 2.836
     - 107.49
     - 2.836
   * - sign-off's total, with the macro power that the views lack
     - 165.85
     - 
     - 185.34
     - 

Hand-off views
--------------

``make handoff-check`` passed on the grade's views in ``build/fast/handoff``
(model against flat block within 5 ps at every corner, both SDC files clean,
LEF and GDS pins on their edges). ``make fast-pin-check`` found release 1.3's
size and all 618 pins, layers and 693 rectangles in the grade's LEF.
``make fast-views-compare`` found the same 6,274 pin figures and tables in
each corner's Liberty view as in release 1.3's, with nearly every figure
changed. The largest changes are input constraints of ports whose path moved
(``br_taken[11]`` setup from -57.0 to +98.3 ps at SS) and the fall
transition of ``iss_pc[27]`` at FF (396.1 to 505.8 ps).

Not checked here
----------------

The DRC deck's draws and the windows with new supply shapes are in
``runs/release-1.4.rst``. The drop is static, from the specification's macro
power, as for release 1.3.
