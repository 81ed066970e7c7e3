# Antlia-WSCHED

Antlia-WSCHED (`wsched`) is the warp issue and reconvergence slice of a
data-center GPU shader core, built in ASAP7 for 850 MHz at the slow corner
(SS, 0.63 V, 100 C). It holds 32 warps of 32 lanes, picks one warp
instruction a cycle by greedy-then-oldest selection, issues it on the lanes at
the warp's lowest active PC, and hosts the core's droop and temperature
sensor. It has 22 SRAM macros and one sensor macro, and is signed off as one
hardened level.

![Placed wsched, cell density over the macros](runs/place-04.png)

## Targets and results

Figures come from commit `10a2fc6` (RTL of `912c7d9`), placed at SS with ideal
clocks. Nothing is routed yet, so no figure below is signed off.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func | 0 ps, 5% OCV, 35 ps uncertainty | +49.6 ps WNS, 0 TNS, placed | `runs/place-05.rst` |
| hold at SS, func | 0 ps, 8 ps uncertainty | +20.6 ps, placed | `runs/place-05.rst` |
| shift mode at SS | met | +1,093 ps setup, +20.6 ps hold, placed | `runs/place-05.rst` |
| throughput | 27.2 G lane-ops/s | 27.211 | testbench `+test=workload` |
| select to issue | 8 cycles at most | 6 | testbench, every run |
| alarm to issue stop | 4 cycles at most | 2 | testbench `+test=alarm` |
| cells | 48,000 planned, 96,000 ceiling | 59,941 (10,916 registers) | synthesis, `runs/place-05.rst` |
| SLVT share | 35% of cells at most | 5.7%, placed | `runs/place-05.rst` |
| starting utilization | 52%, outline 3:2 | 51.8%, core 203.31 x 135.54 um | `runs/place-05.rst` |
| clock insertion and skew | 350 ps, 80 ps | not built yet | |
| static IR drop | 2% on VDD, VSS, VDDS | not run yet | |
| DRC, LVS, antennas | clean | not routed yet | |

`SB_ENTRIES` is 4, the setting within the accepted 4 to 8 that comes nearest
the planned 48,000 cells. The count is still 25% over the plan at that
setting, and the design is neither padded nor cut to change it.

## Status

Closed: the specification and review (`doc/`), the RTL at full size, the
reference model and the testbench (eleven runs that pass in both
simulators), the constraints of both modes, synthesis, floorplan, scan flop
swap, power grid and placement, equivalence of the placed netlist with the
RTL, and the early sign-off run of the placed design.

Open, each listed in `signoff/pending` or below:

- Mutants: 25 of 30 caught, against 26 needed.
- Scan stitching, the clock trees, routing, GDS, the power and IR analysis,
  and a whole sign-off run.
- Coverage in CI, which starts at RTL freeze.

## Using the repository

The project needs the `signoff` command installed on the machine, which is
its sign-off, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff lock`, the specification checks, testbench and mutants under
`signoff`, the flow from synthesis through global placement with its checks
(`make flow-ci`), the equivalence of the placed netlist with the RTL, and the
early sign-off run of the placed DEF. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run in both simulators |
| `make synth`, `make place` | synthesis, and the flow through placement |
| `make early` | early sign-off of the placed DEF |
| `make equivalence` | placed netlist against the RTL |
| `make check-floorplan` | placed design against the floorplan and scan targets |

Results go under `build/`, which you can make a link to a folder of your own.

| folder | contents |
|---|---|
| `doc/` | plan, interface specification, review table |
| `rtl/` | the RTL, one module a file, listed in `rtl/files.f` |
| `model/`, `tb/` | the reference model and the testbench |
| `views/` | the sensor's views and the macro simulation models |
| `constraints/` | SDC by mode |
| `flow/` | the layout flow, one Tcl script a stage |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's own checks must fail on |
