release-1.6: make signoff from a clean checkout of the release commit
====================================================================

Release 1.6 is commit ``664609e``: the compact level ``wsched_compact``
(``runs/compact-01.rst``), release 1.5's sources laid out on a 3:2 outline of
466 rows and signed off with ``signoff/wsched_compact.toml``, beside releases
1.0 to 1.5, which were rebuilt and whose levels were signed off again in the
same run.

Release run
-----------

``make signoff`` ran in a fresh clone of ``664609e`` in ``/work``, beside the
locked limits, with an empty build folder linked to an empty folder under
``/var/cache``, an empty ``HOME`` and ``SIGNOFF_FLAGS=--release``. Release
1.3's chain, the lower-power level and then the compact level ran on cores 0
to 7 with 8 threads, the grade and then the lower-power level's lane-PC
harness on cores 8 to 14, and the four whole sign-off runs took turns. It
started at 07:54:25 UTC on 2026-12-25 and exited 0 at 10:43:33 UTC (10,148 s,
2 h 49 min).

A first run of commit ``c5018e0`` started at 07:14:16 and stopped at
``eco-mutants``: ``eco/mutants.py`` took the macro models from
``signoff/wsched_block.toml`` alone, which no longer held them once the
shared settings had moved to ``signoff/wsched_shared.toml``. Commit
``664609e`` makes it follow the file's includes, and ``make
eco-mutants-case`` passed on it before the second run.

The earlier releases came out byte for byte, and each comparison failed on a
copy with one byte changed::

   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   eco2: GDS md5 caa095a5d3e8f032ce878adb8f741af4, release 1.3 caa095a5d3e8f032ce878adb8f741af4
   fast: GDS md5 58d01a0992e67a00f4f69d7534ad4a87, release 1.4 58d01a0992e67a00f4f69d7534ad4a87
   lp: GDS md5 11340e27507330bf15d3906ad3278875, release 1.5 11340e27507330bf15d3906ad3278875

The configurations of releases 1.0 to 1.3 resolved as at release 1.3, and
those of releases 1.4 and 1.5 as at release 1.5 (``make configs-same``, which
fails on its bad case). The compact level's GDS md5 is
``f5e29c84c86c482d26290bb29cbbd874``, the same as the working build's in
``runs/compact-01.rst``, with the same stage results (routed +34.0 ps setup at
SS and +12.3 ps hold at FF in the flow's extraction).

Sign-off runs
-------------

The compact level's whole run (``signoff run signoff/wsched_compact.toml
--out build/signoff/wsched_compact -j 8 --release``) took about 2,240 s after
the lower-power level's had released the lock::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 356 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  ir           3 of 3 items passed, 1287 s
   PASS  clocks       16 of 16 items passed, 2234 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wsched_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(lines cut: the other 22 checks passed as well). ``record`` held its figures
to the level's row in ``runs/signoff.csv``: 77.886 mW, setup +48.7 ps, hold
+11.5 ps, die 25,404.6 um2, 649,891 um of wire, 27.211 G lane-ops/s. The
lower-power level's run gave SIGNOFF PASS with 29 checks, the grade's with 29
and release 1.3's with 30, ``record`` among them in each.

The compact level's own checks
------------------------------

In the same run, each seen to fail on its bad case: the final floorplan in
the level's form (die 195.21 x 130.14 um, 25,404.6 um2 under the 25,650 um2
ceiling, starting utilization 60.4%, placed 69.5%), the bump sites (8
``VDD``, 8 ``VSS`` and 2 ``VDDS``, each over a strap tied to M8), the grid's
drop after the clock tree by the flow's analysis (VDD 1.52%, VSS 1.56%, VDDS
0.37%), the feed points, the shift simulation, the four-state reset check of
the routed netlist, insertion and skew at SS, TT and FF over 11,800 sinks,
the spare table and reach (14.30 um, 73 clusters), the gate-enable paths, and
the equivalence of the placed netlist with release 1.5's sources. After the
sign-off run::

   drop: VDD  worst 9.65 mV (1.38%) at clock_macro_buffer_2 (103.95, 122.31), 25.5 um from the nearest VDD feed point
   drop: VSS  worst 10.38 mV (1.48%) at dec_op_q[61]$_DFF_P_ (91.39, 123.12), 27.6 um from the nearest VSS feed point
   drop: VDDS worst 3.17 mV (0.45%) at u_throttle.u_sensor (78.09, 40.54), 12.5 um from the nearest VDDS feed point
   sensor-ir: ok u_throttle.u_sensor/VDDS drop 3.2 mV, 0.45% of 0.700 V (at most 2.0%)
   sensor-ir: ok u_throttle.u_sensor/VSS drop 10.2 mV, 1.46% of 0.700 V (at most 2.0%)

The hand-off views read back within 5 ps of the flat block. Last, the
level's LEF held release 1.5's 618 pin names, its 615 signal pins' edges
(north 271, south 224, east 98, west 22), layers and shapes, and its supply
pins' names and layers (``make compact-pin-check``, which fails on its bad
case); its Liberty views kept release 1.5's 6,274 pin figures and tables
(``make compact-views-compare``); 64 of its port nets have a cell more than
40 um from the pin, against 112 in release 1.5, and its worst output
transition at the largest load at SS is 735.9 ps falling at ``iss_op[120]``,
against 761.9 ps at ``iss_op[59]`` (``make compact-ports``).

The lane-PC harness ran as in release 1.5 (1,570 runs of each RTL passed,
traces equal; 25 of 26 mutants killed, 1 equivalent).

CI
--

``.ci/run`` took 702 s (11 min 42 s) on ``84e8b91``, in a fresh clone with an
empty build folder, an empty ``HOME`` and nothing but ``PATH`` from the
environment, beside the locked limits, against the 20 minute aim::

   fast: compact: ci steps passed in 245 s on cores 8-14
   fast: ci steps passed in 682 s on cores 8-14
   850:  ci steps passed in 702 s on cores 0-7
   ci: make ci passed in 702 s

The compact level's steps, after the grade's and the lower-power level's
harness on cores 8 to 14, are its ``lock`` and ``design`` checks, its flow
through global placement with its floorplan and bump checks, the equivalence
of its placed netlist with release 1.5's sources and its bad case, and its
early sign-off. Its RTL is release 1.5's, so the lower-power level's bench run
stands for it in CI; the level's whole sign-off runs the bench again.
