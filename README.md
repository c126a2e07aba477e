# Adaptive beamformer and moment processor

This block forms four adaptive (Capon) beams for each face of a four-face
weather radar and returns lag-0 power and lag-1 autocorrelation for every
beam. Snapshots of 16 pulses by 8 channels arrive gate by gate from the DRAM
corner turn. Each face lane estimates the covariance and applies the weights,
and a shared solver in the top loads, factors and solves the covariance in
16-bit block floating point. The target is IHP SG13G2 at 137.5 MHz, closed at
long-life grade. There are two levels: `abf_lane`, hardened once and placed
four times, and `abf_top` with the solver, the snapshot input, the moment
output and the register port.

<img src="runs/abf_top_place.png" width="360" alt="abf_top, sixth placement, lanes as abstracts at the corners">

**Not signed off.** The function is closed. The lane is routed and has had a
whole sign-off run, which fails on timing and transitions only. The top is
placed within 5% of the period, has its clock tree and routes globally
without overflow. It has no detailed routing, GDS or sign-off run yet. Figures below are from commit `06b611a` and earlier, each naming
the run and commit that made it.

**RTL freeze** is declared at commit `3d26a08`. Its RTL is
that of `9080af4` (one factor register per scaling
multiplier), which the top's seventh placement was built from, and differs
from it only in two comments. Later RTL changes need a reason from a report,
a review or a failing test. Die areas at the freeze: lane 1075.20 x 1073.52
um (1.154 mm2), top 3354.72 x 2795.40 um (9.378 mm2).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at most 1,024 core cycles a gate and face | 868 | CI, sign-off bench, `84858c6` |
| testbench | every run passes | 17 of 17 items (top), 15 of 15 (lane); `tests/run_bench.sh` 13 of 13 | CI, `84858c6`; RTL freeze commit |
| coverage | 90% of lines and branches | top 99.75% lines, 99.39% branches; lane 99.47%, 99.40% | CI, `84858c6`; lane, sign-off at `82de2a8` |
| mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30), 95%; lane 86.7% (26 of 30), 95% | sign-off `--only mutants` at `82de2a8` with the testbench of the next commit |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | -0.349 ns setup at slow (-0.250 ns in shift), hold +0.064 ns, routed | lane third pass, sign-off, RTL `dcd7f34`, flow `d6055bd` |
| core clock, top | as above, placed within 5% (-0.36 ns) | -0.19 ns at placement (9 endpoints); after the fifth placement's tree -0.507 ns in the flow, -0.76 ns at slow alone, hold +0.05 ns | top seventh placement, `27dab02`; fifth, `3250928` |
| size | about 79,000 cells in all | 26,845 a lane, 133,492 instances in the top | synthesis, `dcd7f34` and `191d954` |
| lane die | near-square at 56% starting utilization | 1075.20 x 1073.52 um (1.154 mm2) | lane second pass |
| top die | 1.2:1 | 3354.72 x 2795.40 um (9.378 mm2), 46.4% starting utilization | top seventh placement |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | lane 0.66 ns, 2.29 ns at slow (sign-off); top's tree: own registers 5.18 to 6.82 ns, lanes' registers about 5.7 to 6.0 ns (placement parasitics) | lane third pass; top seventh placement's tree, `21fc508` |
| clock transition | 0.4 ns (150 ps at typical at register pins in sign-off) | lane 267 ps at typical on 49 pins | lane third pass, sign-off |
| static IR drop | lane 1.5% | 0.073% | lane third pass, sign-off |
| DRC, LVS | clean | lane clean | lane third pass, sign-off |

`SOLVER_MACS` is 2. With one MAC the solver misses the throughput, and the
solver alone still synthesizes to about 69,000 cells, so no setting comes
near 79,000 cells while the throughput holds.

## Closed and open

Closed: the specification and reference model, the RTL of both levels
bit-exact against the model, the testbench with coverage and mutants in CI,
the throughput, the constraints by mode, both floorplans, the lane through
GDS with clean DRC, LVS, antenna and IR, and the project's own checks (flat
timing, grid current density, scan flush of both levels, four-state reset,
clock and floorplan checks), each with a failing self-test.

Open, each with its figure in `signoff/pending`:
- The lane misses setup at slow by 0.349 ns (0.250 ns in shift), mostly
  through clock skew from tree nets that detour round the SRAM strips, and
  43 SRAM inputs exceed their transition limit (lane third pass, routed
  from the committed scripts).
- The top's clock tree is too deep and too wide: its own registers are
  clocked at 5.18 to 6.82 ns and the lanes' at about 5.7 to 6.0 ns, against
  a flat 5.1 ns of insertion and 0.6 ns of skew (seventh placement's tree).
  The deepest branches are the engines' two levels of gating under a root
  tree that crosses the die from the north edge.
- After the tree the top misses setup by 0.264 ns (16 endpoints, with each
  SRAM clocked beside its read register, `06b611a`) and hold by 0.14 ns
  with margin; at global route of the earlier tree, -0.835 ns.
- The top's global routing ends without overflow (seventh placement, once
  the tree builder's own rule is dropped from its root nets), but the top
  has no detailed routing, GDS or sign-off run yet, so flat timing cannot
  run.
- The top is 3.5 times its planned cells, almost all in the solver, whose
  factor and vectors sit in registers to meet the cycle budget.
- The grid current check fails on six TopVia1 rows of the lane that it cannot
  match to a via; every segment it judges is within 70%.

## Building and testing

The project needs the installed tools only: OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus,
KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutant checks, the lane through placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | every level from a clean checkout, the own checks, and the sign-off command on each level |
| `make own-checks` | the project's own checks: four-state reset, scan flush of both levels, lane clock checks, flat timing, grid current density, top floorplan (each has a `-selftest` target that must fail on a broken input) |
| `make -C model cases` | regenerates the test vectors in `tests/cases/` |
| `tests/run_bench.sh` | the testbench in Verilator outside sign-off, also at `SOLVER_MACS` = 1 |

`build/` is a link to a folder outside the checkout (for example under
`/var/cache`); a clean run makes an empty one. The specification is in `doc/`
(start with `doc/spec.rst`), and run records are in `runs/`.
