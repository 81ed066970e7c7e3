# Antlia-WSCHED

Antlia-WSCHED (`wsched`) is the warp issue and reconvergence slice of a
data-center GPU shader core, built in ASAP7 for 850 MHz at the slow corner
(SS, 0.63 V, 100 C). It holds 32 warps of 32 lanes, picks one warp
instruction a cycle by greedy-then-oldest selection, issues it on the lanes at
the lowest PC of the warp's runnable lanes, and hosts the core's droop and temperature
sensor. It has 22 SRAM macros and one sensor macro and is handed off as one
hardened block. Four levels are signed off in the current release, and the
chip team takes one of them for each speed grade and outline:

| speed grade and outline | level | release | configuration | hand-off views | record |
|---|---|---|---|---|---|
| 850 MHz, full outline (die 208.98 x 139.32 um) | `wsched_eco2` | 1.3 | `signoff/wsched_eco2.toml` | `build/eco2/handoff` | `runs/release-1.3.rst` |
| 950 MHz grade (1,052 ps at SS), the same outline and pins | `wsched_fast` | 1.4 | `signoff/wsched_fast.toml` | `build/fast/handoff` | `runs/fast-01.rst`, `runs/release-1.4.rst` |
| lower-power 850 MHz, the same outline and pins | `wsched_lp` | 1.5 | `signoff/wsched_lp.toml` | `build/lp/handoff` | `runs/lp-01.rst`, `runs/release-1.5.rst` |
| 850 MHz, 3:2 die of 195.21 x 130.14 um, pins placed anew on the same edges | `wsched_compact` | 1.6 | `signoff/wsched_compact.toml` | `build/compact/handoff` | `runs/compact-01.rst`, `runs/release-1.6.rst` |

`wsched_lp` and `wsched_compact` add `eco/lp.patch` to release 1.3's RTL. The
patch gates the SRAM clocks by access and keeps a uniform warp's PC in flops.
`doc/integration.rst` tells you how to place, power, clock and constrain each
level in the shader core.

<img src="runs/placement-compact.png" width="420" alt="Placement density of the routed wsched_compact: PC banks in four columns west and east, context and instruction-buffer macros north, barrier macros east of centre, sensor in red, 73 spare clusters in magenta">

*Routed cell density of `wsched_compact`, the current hand-off, in 3 um bins. The PC banks stand west and east, the contexts and instruction buffers north and the barrier macros east of centre. The sensor is drawn in red and the 73 spare clusters in magenta (`runs/compact-01.rst`).*

## Targets and results

Each figure names its record under `runs/`. The targets are each level's locked
limits (`signoff/*.limits.toml`), or else those of the plan (`doc/plan.rst`)
and sign-off. SRAM timing, clock insertion at the SRAM pins, power and drop are
estimates, because they rest on the kit's typical-only SRAM views and the
specification's macro power.

| target | value | `wsched_eco2` (1.3) | `wsched_fast` (1.4) | `wsched_lp` (1.5) | `wsched_compact` (1.6) |
|---|---|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps with `clk` at 1,176 ps (`wsched_fast` 1,052 ps) and `ring_clk` at 5 ns, 35 ps uncertainty and 5% OCV | +38.5 / +282.4 / +363.6 ps, TNS 0 (signoff-05) | +56.0 / +215.6 / +279.0 ps, TNS 0 (fast-01) | +55.7 / +265.9 / +348.4 ps, TNS 0 (lp-01) | +48.7 / +286.9 / +356.4 ps, TNS 0 (compact-01) |
| hold, func and shift, SS / TT / FF | 0 ps, 8 ps uncertainty | +22.1 / +19.5 / +9.8 ps (signoff-05) | +39.6 / +23.0 / +12.5 ps (fast-01) | +25.8 / +16.8 / +7.8 ps (lp-01) | +35.2 / +23.6 / +11.5 ps (compact-01) |
| setup, shift (recovery of `rst_n`), SS / TT / FF | 0 ps at 10 ns on every clock | +922.3 / +989.8 / +1,023.1 ps (signoff-05) | +735.7 / +824.9 / +870.0 ps (fast-01) | +833.7 / +931.4 / +979.2 ps (lp-01) | +795.0 / +903.6 / +959.2 ps (compact-01) |
| port budgets | `dec_`, `fetch_` 530, `launch_` 470, `iss_`, `credit_`, `br_` 590, `wb_` 640 ps, ring 2.5 ns, `BUFx2` driver, 4 fF (`wsched_fast` 475, 421, 528, 573 ps) | met, sign-off `constrained` 19 of 19 (release-1.3) | met, `constrained` 19 of 19 (release-1.4) | met in `slack` and `constrained` (lp-01) | met, `slack` 42 of 42 (compact-01) |
| static IR drop, VDD / VSS / VDDS | 2%, with 2.0, 4.0 and 1.5 mW a 64x64 macro, 256x64 macro and sensor (`wsched_fast` 2.24, 4.48, 1.68 mW) | 1.74 / 1.69 / 0.45% (signoff-05) | 1.71 / 1.74 / 0.51% (fast-01) | 1.98 / 1.62 / 0.45% (lp-01) | 1.38 / 1.48 / 0.45%, 18 bump sites (compact-01) |
| drop at the sensor's VDDS / VSS pins | 2% | 0.45 / 1.56% (signoff-05) | 0.51 / 1.73% (fast-01) | 0.45 / 1.39% (lp-01) | 0.45 / 1.46% (compact-01) |
| cells | 96,000 at most (48,000 planned) | 59,562 after synthesis, 71,190 placed, 23 of the 1,144 spares used (lp-01, eco2-01) | 59,615 after synthesis (fast-01), 71,945 placed, 1,144 of them spares (fast-spares-01) | 56,640, 69,266 placed, 1,144 of them spares (lp-01) | 56,640, 69,669 placed, 949 of them spares (compact-01) |
| die area | 29,114 to 29,116 um2 (`wsched_compact` 25,650 um2 at most, with 3:2 and 70% placed in its own check) | 208.98 x 139.32 um, 29,115 um2, frozen (signoff-05) | release 1.3's core and die (release-1.4) | release 1.3's core, die and pins (lp-01) | 195.21 x 130.14 um, 25,404.6 um2, 69.5% placed (compact-01) |
| power at TT, workload | reported (`wsched_lp` 110 mW, `wsched_compact` 85 mW at most) | 165.85 mW (signoff-05) | 185.34 mW (fast-01) | 78.035 mW (lp-01) | 77.886 mW (compact-01) |
| power at TT, branch test | reported | 165.216 mW (meet-bench-01) | not measured | 85.411 mW (meet-bench-01) | 85.237 mW, over the 85 mW that sign-off judges on the workload (meet-bench-01) |
| throughput, workload | 27.2 G lane-ops/s (`wsched_fast` 30.4) | 27.211 (signoff-05) | 30.418 (release-1.4) | 27.211 (lp-01) | 27.211 (compact-01) |
| select to issue, alarm to issue stop | 8 and 4 cycles at most | 6 and 2, with `THROTTLE` bit 17 clear (fast-bench-01) | 6 and 2 (fast-bench-01) | 6 and 2 (lp-01) | 6 and 2 (compact-01) |
| clock insertion and skew, SS / TT / FF | 350 and 80 ps at most | 251.0 / 189.7 / 159.9 ps, skew 49.2 / 36.7 / 33.3 ps, 10,671 sinks (release-1.3) | 250.7 / 188.6 / 154.6 ps, skew 45.5 / 35.1 / 30.6 ps, 10,671 sinks (fast-01) | 267.5 / 203.8 / 172.5 ps, skew 55.1 / 44.6 / 41.6 ps, 11,800 sinks (lp-01) | 307.3 / 233.1 / 192.9 ps, skew 68.3 / 55.9 / 50.8 ps, 11,800 sinks (compact-01) |
| clock slew at TT, port skew of `clk` at SS | 60 ps and 58.8 ps (`wsched_fast` 52.6 ps) | 44.8, 19.5 ps (signoff-05) | 42.4, 19.7 ps (fast-01) | 42.0, 19.8 ps (lp-01) | 44.5, 24.2 ps (compact-01) |
| SLVT share | 35% of cells at most | 1.6% (lp-01) | 5.2% (release-1.4) | 1.9% (lp-01) | 2.9% (compact-01) |
| spare reach | every row site within 15 um of a cluster | 14.96 um, 88 clusters (release-1.3) | 14.11 um, 88 (release-1.4) | 14.71 um, 88 (lp-01) | 14.30 um, 73 (compact-01) |
| scan chains | every flop on a chain, core chains within 2 flops | 1,327 to 1,329 a core chain, 294 on `ring_clk`, 83 tied spare flops out (release-1.3) | 1,328 to 1,329, 294, 88 out (fast-01) | 1,469 to 1,470, 294, 88 out (lp-01) | 1,469 to 1,470, 294, 73 out (compact-01) |
| router violations, DRC, LVS | none, signals on M7 and below | 0, 0 markers in the 238 of 294 windows drawn, clean (drc-draws, release-1.3) | 0, 0 markers in 245 of 294, clean (release-1.4) | 0, 0 markers in 222 of 294, clean (lp-01) | 0, 0 markers in 237 of 280 (drc-draws), clean (compact-01) |
| frozen base | `wsched_eco2`: 5 cells added and 5 removed (renames), 0 moved, 0 resized, 56 nets rerouted | the same, with every layer below M1 equal to release 1.2's (signoff-05, eco2-01) | - (a new layout) | - (a new layout) | - (a new layout) |
| timing exceptions | each with its reason | 21 (signoff-05) | 21 (fast-01) | 21 (lp-01) | 21 (compact-01) |
| hand-off models | within 5 ps of the flat block | +0.99 / -0.43 / +0.38 ps, +2.53 ps with a port driver (release-1.3) | +0.83 / -0.40 / +0.39, +2.50 ps (release-1.4) | +0.95 / +0.47 / +0.43, +2.95 ps (lp-01) | +0.76 / +0.43 / +0.40, +2.43 ps (compact-01) |
| testbench, coverage | 12 runs and 40 s at most, 90% of lines and branches | 12 runs, 100% and 99.7% (meet-bench-01) | 12 runs at `+period_ns=1.052`, 100% and 99.7% (meet-bench-01) | 12 runs, 100% and 99.7% (meet-bench-01) | 12 runs, 100% and 99.7% (meet-bench-01) |
| mutants | 85% of 30 and 70% of 20 in control, all of a change request | 30 of 30, 20 of 20, 11 of 11 of change request 2 (meet-bench-01) | 30 of 30, 20 of 20 (meet-bench-01) | 29 of 30, 20 of 20 (meet-bench-01) | 29 of 30, 20 of 20 (meet-bench-01) |

## Releases

| release | commit | record | content |
|---|---|---|---|
| 1.0 | `d166991` | `runs/release-1.0.rst` | the block, signed off with `signoff/wsched.toml` |
| 1.1 | `fdb1482` | `runs/release-1.1.rst` | change request 1, the `EVENTS` register at ring address 0x07, as an ECO on release 1.0's layout (`wsched_eco1`) |
| 1.2 | `2272577` | `runs/release-1.2.rst` | 88 clusters of spare cells on release 1.1's layout, for changes in metal alone (`wsched_spares`) |
| 1.3 | `21125ba` | `runs/release-1.3.rst` | change request 2, `THROTTLE` bit 17 (alarm-stop disable), wired from 23 spares in metal and vias only (`wsched_eco2`) |
| 1.4 | `e4dbd84` | `runs/release-1.4.rst` | the 950 MHz grade: release 1.3's function synthesized at 1,052 ps and laid out anew on its outline and pins (`wsched_fast`) |
| 1.5 | `4e687b1` | `runs/release-1.5.rst` | the lower-power 850 MHz level: release 1.3's function with `eco/lp.patch`, laid out anew on its outline and pins (`wsched_lp`) |
| 1.6 | `664609e` | `runs/release-1.6.rst` | the compact level: release 1.5's sources on a 3:2 die of 195.21 x 130.14 um with a grid for 18 bump sites (`wsched_compact`) |
| 1.6.1 | `747b232` | `runs/release-1.6.1.rst` | hand-off clean-up, with every GDS as released: the README, plan corrections, flow variables in place of script edits, stage inputs, DRC draws of the compact level and branch-test power |

`doc/releases.rst` gives each release's content, departures from plan and
release run. Each release run rebuilt the earlier releases' GDS byte for byte.
Since release 1.6.1 the specification gives `rst_n` a minimum length of 16
`clk` cycles (was 4) and states nine more cases that it had left open or
misstated. The locked testbench resets the core for 16 cycles, and its
`meet` run launches its loops again, up to six rounds, until a fetch request
has met a flush. No RTL, constraint or layout changed, every GDS is as
released, and each level's whole sign-off run passed again with the new bench
(`runs/meet-bench-01.rst`). In a clean checkout without a `build` link,
where `build/` is a folder of the checkout, `make signoff` no longer stops at
the ECO mutant check, and a bad case's output shows what its check caught as
`caught:` lines (`runs/clean-checkout-01.rst`). These changes are in no release yet.

## Open items

- `make signoff` in a clean checkout without a `build` link has not been seen to its end. The run of `405b6e0` passed every step that it reached in its first 2 h 58 min: the GDS of releases 1.0 to 1.5 as released, SIGNOFF PASS for `wsched_fast` and `wsched_eco2`, both simulators' lane-PC harness and the checks of `wsched_lp` up to its whole sign-off run, which was running when this README was written. The compact level, the pin and view comparisons and the branch-test power were not reached (`runs/clean-checkout-01.rst`).
- In `make ci`, the lane-PC harness's bad cases on `tests/cases/lp_wrong_pc.patch` and `tests/cases/lp_never_uniform.patch` still print the FAIL lines of their runs, 17 in CI's run of `405b6e0`, each after a label that names the patch, and not as `caught:` lines (`runs/clean-checkout-01.rst`).
- `wsched_compact` DRC covered 237 of the die's 280 windows in sign-off's draw and 28 more, with 0 markers. The 43 undrawn windows include 26 of the 28 edge-strap windows, (0,0) to (0,12) and (19,0) to (19,10), (19,12) and (19,13). 37 of the 43 hold no logic cell and 37 lie over a macro for more than half their area (`runs/drc-draws.rst`).
- `flow/handoff_check.tcl` still reads the pin lists of `flow/floorplan.tcl` as text to compare them with the LEF, though it runs none of it (`flow/README.rst`).
- The branch test runs 12,133 to 12,231 cycles on the three netlists with the same ops, and the cause was not examined (`runs/branch-power-01.rst`).
- `wsched_compact` is placed at 69.5% utilization against the 70% bound, and its spare reach is 14.30 um against 15 um (`runs/compact-01.rst`).
- In `wsched_compact`, 64 port nets have a cell more than 40 um from the pin. The worst output transition at the largest load is 735.9 ps, falling, at `iss_op[120]` (`runs/compact-01.rst`).
- Sign-off's mutant 28 survives the locked bench of `wsched_compact` and `wsched_lp`, 29 of 30 (96.7%, against a bar of 85%). The lane-PC harness kills it in 54 of its 82 short runs (`runs/compact-01.rst`, `runs/lp-01.rst`).
- On the branch test `wsched_compact` draws 85.237 mW at TT, 0.237 mW over its 85 mW power limit, which sign-off judges on the workload alone (77.890 mW). The PC banks, context B and the barrier macros take 7.86 mW of it (`runs/meet-bench-01.rst`; 85.232 mW in `runs/branch-power-01.rst`, before the bench's least core reset became 16 cycles).
- The worst VDD drop of `wsched_lp` is 1.98%, 0.02 points under the 2% limit, at a clock leaf buffer between the instruction buffers at the north edge (`runs/lp-01.rst`).
- `eco/lp.patch` has no proof against release 1.3's RTL, whose state differs. Equal port traces over 1,570 runs and the lane-PC check stand in for it (`runs/lp-verify-01.rst`).
- The harness's assertion on partial arrives into a uniform warp has not fired on any bad input, but its exit half has (`runs/lp-verify-01.rst`).
- The warp PC flops of `wsched_lp` stand beside the S5 register that reads them (centre (47.8, 35.0) um) because the placer put them there. No placement rule holds them (`runs/lp-01.rst`).
- In `wsched_lp`, 112 port nets have a cell more than 40 um from the pin (71 in release 1.3). The clock to output of `iss_op[59]` is 426.7 ps against 363.1 ps, within its budget (`runs/lp-01.rst`).
- `wsched_lp` DRC covered 222 of 294 windows in sign-off's draw and nine more, with 0 markers. The other 72 are undrawn, 47 of them without logic cells (`runs/lp-01.rst`).
- The floorplan check of `wsched_lp` takes the grade's form. Its test that `scan_en` reaches every clock gate follows only buffers, inverters and delay cells. The clock-tree stage's gate-master check was seen failing on release 1.3's netlist, which is not kept in `tests/cases/` (README at `4482918`).
- In `wsched_fast`, 22 DRC draws reached 5 of the 28 windows with new M7 supply shapes. The other 23 are undrawn: (0,0) to (0,12), (20,0) to (20,2), (20,4) to (20,6), (20,8) to (20,10) and (20,13) (`runs/release-1.4.rst`).
- The worst VSS drop of `wsched_fast` is 1.74%, at a macro clock buffer at a row end beside the `u_ib_ram_hi` halo. The buffer is fed over 4.5 um of rail, and the figure there moves by about 2 mV with the cells beside it (`runs/fast-grid-01.rst`).
- The throughput of `wsched_fast` is 30.418 G lane-ops/s, exactly one issue a cycle, against the 30.4 limit that only sign-off's `goals` judges. The locked bench's floor is 27.2 (`runs/fast-bench-01.rst`).
- In `wsched_fast`, 12 of the 2,494 hold buffers are SLVT. Whether any of them lies on a near-critical setup path was not checked (`runs/fast-01.rst`).
- Release 1.3's changed windows (3,2) and (8,4) were drawn by no draw of any release. Of its 20 changed windows, 21 draws reached 18, with 0 markers (`runs/drc-draws.rst`).
- Release 1.2's changed windows (0,1) and (20,13) are undrawn, and 43 windows were drawn by none of release 1.0's 43 draws (`runs/drc-draws.rst`).
- The spare reach of release 1.3's layout is 14.96 um, within the 15 um rule but over the 14 um aim. Near the five used clusters the nearest unused flop, inverter or `OA21` is up to 19.6 um away (`runs/release-1.3.rst`, `doc/integration.rst`).
- Unused spare cells are not tested by scan until they are used (`doc/integration.rst`, Release 1.2).
- The bump sites (11, 11 and 2 on the full outline, 8, 8 and 2 on the compact) are the block's assumption and must be confirmed by chip integration (`doc/integration.rst`, Supplies and bumps).
- The clock trunk's non-default rule has double spacing only, because the router cannot keep double width on M5 and M6 (`runs/clock-01.rst`).
- Equivalence is proved with `scan_en` at 0. The scan paths rest on the gate-level shift simulation (`runs/signoff-02.rst`).
- The netlist with supply pins for the integrator's LVS, `wsched_pg.v`, has not been through an LVS run here (`runs/release-1.0.rst`).
- The timing models turn the reset bound into recovery arcs, so the shader core must constrain `rst_n` and `ring_rst_n` itself (`doc/integration.rst`, Resets).
- The SRAM macros have a typical view only, which is used at every corner with a 10% derate. SRAM timing, power and drop are therefore estimates (`doc/integration.rst`, Estimates).

Items closed or settled since the last README are listed, with the reason, in
`doc/releases.rst`. `signoff/pending` has no row.

## Build, test and sign-off

You need the project's sign-off tool, the `signoff` command, installed on the
machine, together with the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions. Results go under `build/`,
which may be a folder of the checkout or a link to an empty folder elsewhere.

The test command, which CI runs through `.ci/run`, is:

    make ci

`.ci/run` sets a separate home directory and checks the kit and flow paths. It
installs `make`, `rsync`, `python3`, `git` and `patch` where they are missing,
stops if `signoff` or the two-state simulator is missing, and runs `make ci`, on
shared cores when the machine has fewer than 15. CI passed in 1,639 s on `405b6e0`, in a fresh clone
without a `build` link and with an empty `HOME`, on cores 8 to 12 beside a
`make signoff` run; that is over the 20 minute aim, which it met with 896 s on
`155fa0d` on all 15 cores. `make ci` makes the patched sources of releases 1.3 and 1.5, then
runs two halves side by side, each check with its bad case where it has one:

| cores | checks |
|---|---|
| 0 to 7 | `signoff lock`, the specification checks, bench, coverage and mutants of release 1.3's design, the command check, the search for script reads, the four-state reset checks, the flow through global placement with its checks, equivalence of the placed netlist and early sign-off, then `wsched_lp`'s `lock`, `design` and `bench` checks, flow, equivalence and early sign-off |
| 8 to 14 | the same for `wsched_fast`, the lane-PC harness's short runs (`make lp-verify-ci`), and `wsched_compact`'s steps with its bump check (`make compact-ci`) |

`make signoff` gives every result from a clean checkout. It builds releases 1.0
to 1.3 stage by stage, holds each to its released GDS md5, and runs release
1.3's own checks, whole sign-off run and hand-off views. After them it builds
`wsched_lp` and `wsched_compact` from synthesis, with `wsched_fast` and the
lane-PC harness beside them on cores 8 to 14. The GDS of `wsched_fast`,
`wsched_lp` and `wsched_compact` are held to releases 1.4, 1.5 and 1.6. Last, it
compares each level's LEF pins and Liberty arcs with its source release's, and
measures the branch test's power by part (`make branch-power`). A release run adds
`SIGNOFF_FLAGS=--release`. You rebuild an earlier release with `make signoff` in
a checkout of its commit.

Every check that has a bad case runs it beside the real one. A bad case
shows what its check caught as lines that start with `caught:`, and ends with a
line saying that the check fails on it, as it must. The mutant checks list
each killed mutant with the bench failure that killed it. In the output of
`make signoff`, any other FAIL or ERROR outside an echoed command line is a
failing check, and make ends with `***` and a non-zero exit. `make ci` keeps
one exception, listed under Open items.

| target | what it does |
|---|---|
| `make signoff-compact`, `make signoff-lp`, `make signoff-fast` | one level from synthesis: layout, own checks, whole sign-off run, drop, worst paths by unit, hand-off views |
| `make compact-gds`, `make lp-gds`, `make fast-gds` | one level through the GDS, in `build/compact`, `build/lp`, `build/fast`, with the compact outline set by `COMPACT_ROWS` (466) |
| `make gds`, `make eco`, `make spares`, `make eco2` | release 1.0's layout and the stages of releases 1.1, 1.2 and 1.3 on it, in `build/flow`, `build/eco`, `build/spares`, `build/eco2` |
| `make signoff-base`, `make signoff-eco1`, `make signoff-spares` | releases 1.0 to 1.2 signed off again under `build/signoff` |
| `make compact-checks`, `make lp-checks`, `make check-final`, `make clocks`, `make scan-sim` | own checks of a level's layout. The first two run their bad cases. The others have a `-case` target and read release 1.3's layout unless `LAYOUT_DIR` says otherwise |
| `make compact-pin-check`, `make lp-pin-check`, `make fast-pin-check`, `make views-compare` | LEF pins and Liberty arcs against the earlier release's |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back as the shader core does |
| `make lp-verify` | port traces against release 1.3's RTL, lane-PC check, directed runs, coverage and mutants (`runs/lp-verify-01.rst`) |
| `make drc-draws DRC_SEEDS="..."`, `make drc-windows`, `make drc-window-contents` | further draws of the sign-off DRC deck, one folder a seed, the windows that they cover, and what each window left holds |
| `make branch-power` | sign-off's power check on the branch test of releases 1.3, 1.5 and 1.6, by part beside the workload (`runs/branch-power-01.rst`) |
| `make script-reads` | fails on a flow script that runs another script's text; a level sets the shared scripts' values through flow variables (`flow/README.rst`) |
| `make configs-same`, `make bench`, `make early`, `make equivalence` | in turn: the configurations of releases 1.0 to 1.5 resolved as at releases 1.3 and 1.5, every testbench run in both simulators, early sign-off of the placed DEF, and the placed netlist against the RTL |
| `make readme-picture`, `make compact-record-pictures` | release 1.3's placement picture into `runs/placement.png`, and the compact level's picture and congestion map into `runs/` |

## Tools

Everything that names the team's synthesis, layout, simulation and equivalence
tools lives in `tools/`, with its notes in `tools/README.rst`. The flow and the
constraints reach the tools only through that folder.

## Figures

Each figure above comes from the record named beside it. The release run of
release 1.6.1 (commit `747b232`, `runs/release-1.6.1.rst`) rebuilt every level
from a clean checkout and signed the four levels off again. After it,
`make signoff` ran on the tree of `3338129`, with the testbench's least core
reset of 16 cycles and its repeated `meet` loops, in a build folder that held
the results of `runs/reset-bench-01.rst` (`runs/meet-bench-01.rst`). It
rebuilt every GDS as released and gave SIGNOFF PASS for the four levels. The
testbench, coverage, mutant and branch-test figures above come from it; its
workload power lay within 0.005 mW of the figures above (`wsched_compact`
77.890 mW). The runs of `a4c8f28` and `405b6e0` in clean checkouts
(`runs/clean-checkout-01.rst`) rebuilt the GDS of releases 1.0 to 1.5 as
released; in the second, the whole sign-off runs of `wsched_eco2` and
`wsched_fast` gave the workload power above (165.854 and 185.343 mW). Neither
run reached its end. The open items
are those of `405b6e0` and the records before it.
