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

<img src="runs/abf_top_layout.png" width="360" alt="abf_top, first routed pass, lanes as abstracts at the corners">

**Not signed off.** The function is closed. Both levels are routed to GDS and
have had a whole sign-off run in both modes. The lane fails on timing, clock
slew and SRAM input transitions only. The routed top passes LVS, routing,
antenna, IR and power, has one DRC marker, and misses timing by far: its
clock tree reaches 8.1 ns of insertion and 3.3 ns of skew flat, against 5.1
and 0.6 ns. The figures below come from the clean rebuild at `fba4a54` (top
first routed pass, lane rebuild) unless a row names another run and commit.

**RTL freeze** is declared at commit `3d26a08`. Its RTL is
that of `9080af4` (one factor register per scaling
multiplier), which the routed top was built from, and differs
from it only in two comments. Later RTL changes need a reason from a report,
a review or a failing test. Die areas at the freeze: lane 1075.20 x 1073.52
um (1.154 mm2), top 3354.72 x 2795.40 um (9.378 mm2).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at most 1,024 core cycles a gate and face | 868 | CI and sign-off bench, `fba4a54` |
| testbench | every run passes | 17 of 17 items (top), 15 of 15 (lane); `tests/run_bench.sh` 13 of 13 | whole sign-off runs, `fba4a54`; RTL freeze commit |
| coverage | 90% of lines and branches | top 99.75% lines, 99.39% branches; lane 99.47%, 99.40% | CI, `84858c6`; lane, sign-off at `82de2a8` |
| mutants | 85% of 30, 70% of 20 in control | both levels pass | whole sign-off runs, `fba4a54` |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | -0.349 ns setup at slow (-0.250 ns in shift), hold +0.064 ns | lane rebuild, sign-off, `fba4a54` |
| core clock, top | as above, placed within 5% (-0.36 ns) | routed: setup -2.907 ns, hold -2.636 ns at slow; after the tree -0.146 ns in the flow; placed -0.19 ns | top first routed pass, sign-off, `fba4a54`; seventh placement, `27dab02` |
| size | about 79,000 cells in all | 26,845 a lane, 133,836 in the top | sign-off, `fba4a54` |
| lane die | near-square at 56% starting utilization | 1075.20 x 1073.52 um (1.154 mm2) | lane rebuild |
| top die | 1.2:1 | 3354.72 x 2795.40 um (9.378 mm2), 46.4% starting utilization | top first routed pass |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | flat 3.294 ns, 8.110 ns at slow; lane alone 0.66 ns, 2.29 ns | flat timing check, top first routed pass; lane rebuild, sign-off |
| clock transition | 0.4 ns (150 ps at typical at register pins in sign-off) | flat: 362 of 64,125 clock pins over 0.4 ns at slow (worst 2.47 ns); lane 267 ps at typical on 49 pins | flat timing check; lane rebuild, sign-off |
| static IR drop | 1.5% | top 0.21% (VDD), lane 0.073% | sign-off, `fba4a54` |
| power | | 172.3 mW at typical on the workload, lanes included | top first routed pass, sign-off |
| DRC, LVS | clean | lane clean; top LVS clean, one M4.b marker on the south edge | sign-off, `fba4a54` |

`SOLVER_MACS` is 2. With one MAC the solver misses the throughput, and the
solver alone still synthesizes to about 69,000 cells, so no setting comes
near 79,000 cells while the throughput holds.

## Closed and open

Closed: the specification and reference model, the RTL of both levels
bit-exact against the model, the testbench with coverage and mutants in CI,
the throughput, the constraints by mode, both floorplans, both levels through
GDS with a whole sign-off run, the lane with clean DRC, LVS, antenna and IR,
the top with clean LVS, routing, antenna and IR and its crossings listed, and
the project's own checks (flat timing, grid current density, scan flush of
both levels, four-state reset, clock and floorplan checks), each with a
failing self-test.

Open, each with its figure in `signoff/pending`:
- The top's clock tree. Flat, `clk_core` reaches 8.1 ns of insertion and
  3.3 ns of skew at slow (limits 5.1 and 0.6 ns), and 362 clock pins are
  over 0.4 ns. The clock gates (`sg13g2_slgcp_1`) drive up to 0.21 pF of
  routed wire to the roots that the tree builder gives their branches, and
  the tree's nets, held to Metal4 and Metal5, detour. Moving each gate to
  the mean of its sinks before the tree made it worse (second routed pass,
  `b9e7241`) and was taken out again.
- The top's timing: setup -2.907 ns and hold -2.636 ns at slow, mostly from
  that skew, with 1,274 slew violations; global routing repairs nothing, and
  the routed top has no repair on extracted wires yet.
- The top's database holds the placed lane's abstract, whose obstructions
  differ slightly from the routed lane's (sign-off's macros check): it
  enters at the top's synthesis, which is now stamped with the lane's LEF
  but not yet rerun. One M4.b spacing marker sits on the south edge.
- The lane misses setup at slow by 0.349 ns (0.250 ns in shift), mostly
  through clock skew from tree nets that detour round the SRAM strips, and
  43 SRAM inputs exceed their transition limit.
- The top is 3.5 times its planned cells, almost all in the solver, whose
  factor and vectors sit in registers to meet the cycle budget.
- The grid current check fails on via rows that it cannot match to a via
  (7 TopVia1 and 317 Via4 rows at the top, 6 TopVia1 rows in the lane);
  every segment it judges is within 70% (worst 47.3%).
- A stricter copy of the kit's antenna deck finds five gates of the top over
  a ratio of 200 (worst 333.9), which sign-off's antenna check does not see.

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
