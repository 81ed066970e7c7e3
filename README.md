# Antlia-WSCHED

Antlia-WSCHED (`wsched`) is the warp issue and reconvergence slice of a
data-center GPU shader core, built in ASAP7 for 850 MHz at the slow corner
(SS, 0.63 V, 100 C). It holds 32 warps of 32 lanes, picks one warp
instruction a cycle by greedy-then-oldest selection, issues it on the lanes at
the warp's lowest active PC, and hosts the core's droop and temperature
sensor. It has 22 SRAM macros and one sensor macro, and is signed off as one
hardened level.

![Routed wsched on M4 to M7: PC banks west and east, buffer and context macros north, barrier macros east of centre, sensor south-west of centre](runs/route-02.png)

## Targets and results

The figures come from `make signoff` run from a clean checkout of commit
`e6cec73` (`runs/signoff-01.rst`): the flow to GDS, the project's own checks
and the whole sign-off run, verdict SIGNOFF PASS with 29 checks passed. It
repeated every figure of `runs/route-02.rst`. SRAM timing, power and drop rest
on the kit's typical-only SRAM views and the specification's power
assumptions, so those figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps, 5% OCV, 35 ps uncertainty | +38.5 / +279.0 / +360.9 ps, TNS 0 | sign-off `slack` |
| hold, func, SS / TT / FF | 0 ps, 8 ps uncertainty | +22.1 / +19.5 / +9.8 ps | sign-off `slack` |
| setup and hold, shift | met | +921.9 ps setup, +9.8 ps hold | sign-off `slack` |
| clock insertion delay | 350 ps at most | 251.0 ps worst at SS over all flop, SRAM and sensor pins; each SRAM in `runs/signoff-01.rst` | `make clocks` |
| clock skew | 80 ps at most | 49.1 ps SS, 36.7 ps TT, 33.3 ps FF | `make clocks` |
| static IR drop | 2% | VDD 1.74%, VSS 1.69%, VDDS 0.45% | sign-off `ir` |
| drop at the sensor's pins | 2% | VDDS 0.45%, VSS 1.56% | `make sensor-ir` |
| SLVT share | 35% of cells at most | 1.6% of 70,020 | `make check-final` |
| throughput | 27.2 G lane-ops/s | 27.211 | testbench `+test=workload` |
| select to issue | 8 cycles at most | 6 | testbench, every run |
| alarm to issue stop | 4 cycles at most | 2 | testbench `+test=alarm` |
| cells | 48,000 planned, 96,000 ceiling | 59,016 after synthesis, 70,020 placed | sign-off `size`, `placement` |
| outline | 3:2 at 52% starting utilization | core 202.5 x 135.0 um at 52.1%, die 208.98 x 139.32 um | `doc/plan.rst`, RTL freeze |
| router violations, DRC, LVS | none | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| power at TT, workload | reported | 165.9 mW, of it 148.5 mW in the macros | sign-off `power` |
| coverage | 90% of lines and branches | 100% and 99.7% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | sign-off `mutants` |

`SB_ENTRIES` is 4, the setting within the accepted 4 to 8 that comes nearest
the planned 48,000 cells. The count stays 23% over the plan at that setting,
and the design is neither padded nor cut to change it.

## Status

The RTL is frozen at commit `312e597` (`doc/plan.rst`, RTL freeze).

Closed: the specification and both reviews (`doc/`), the RTL at full size,
the reference model and the testbench, the constraints of both modes,
synthesis, scan, the clock trees, routing, GDS, the power grid with VDDS on
its own bumps, a whole sign-off run with the verdict SIGNOFF PASS, and the
project's own checks (scan shift simulation, four-state reset check, clock
insertion and skew, final floorplan and SLVT share, drop at the sensor's
pins), each seen to fail on its bad input in `tests/cases/`.

Open:

- The hand-off views (`make handoff`) are written but not yet read back at
  the shader core.
- The bump sites (`flow/README.rst`) are this block's assumption and need
  confirming by chip integration.
- The DRC deck ran on a sample of the die's windows (59 of 294), as sign-off
  draws them; no second draw was run.
- The clock trunk's non-default rule has double spacing only, because the
  router could not keep double width on M5 and M6.
- Equivalence is proved with `scan_en` at 0; the scan paths rest on the
  gate-level shift simulation.

`signoff/pending` is empty.

## Using the repository

The project needs the `signoff` command installed on the machine, which is
its sign-off, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff lock`, the specification checks, testbench, coverage and
mutants under `signoff`, the four-state reset check, the flow from synthesis
through global placement with its checks (`make flow-ci`), the equivalence of
the placed netlist with the RTL, and the early sign-off run of the placed DEF.
Other targets:

| target | what it does |
|---|---|
| `make signoff` | every result from a clean checkout to GDS, the own checks, then the whole sign-off run |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC for chip integration |
| `make bench` | every testbench run in both simulators |
| `make gds` | the flow through routing and the GDS merge |
| `make early` | early sign-off of the placed DEF |
| `make equivalence` | placed netlist against the RTL |

Results go under `build/`, which you can make a link to a folder of your own.

| folder | contents |
|---|---|
| `doc/` | plan, interface specification, review table |
| `rtl/` | the RTL, one module a file, listed in `rtl/files.f` |
| `model/`, `tb/` | the reference model and the testbenches |
| `views/` | the sensor's views and the macro simulation models |
| `constraints/` | SDC by mode |
| `flow/` | the layout flow, one Tcl script a stage, and the own checks |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and sign-off figures |
| `tests/cases/` | inputs that the project's own checks must fail on |
