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

<img src="runs/abf_top_place.png" width="360" alt="abf_top placed, lanes as abstracts at the corners">

**Not signed off.** The function is closed; the layout is not. Figures below
name the commit and run that made them.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at most 1,024 core cycles a gate and face | 836 | sign-off bench, workload, `368d5fd` |
| testbench | every run passes | 12 of 12 | sign-off bench, `368d5fd` |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | sign-off coverage, `368d5fd` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | sign-off mutants, `368d5fd` |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | +0.03 ns at placement (ideal clocks) | CI lane flow, `91f1f9b` |
| core clock, top | as above | -2.23 ns setup, -1.10 ns recovery at placement | top second placement, `1c0ac21` |
| size | about 79,000 cells in all | 26,812 a lane, 131,092 in the top (with its macros) | synthesis, `91f1f9b` and `1c0ac21` |
| lane floorplan | near-square at 56% starting utilization | 1043 x 1043 um core at 56% | lane placement, `91f1f9b` |
| top outline | 1.2:1, channels of at most 25 um | 2988 x 2490 um; the lane gap holds a 373-um arm of the solver | top placement, `1c0ac21` |
| clock skew, insertion | 0.6 ns, 5.1 ns (lane share 0.2, 2.0) | lane 1.09 ns, 3.23 ns | lane first pass (early netlist) |
| clock transition | 0.4 ns | lane 0.354 ns at slow | lane first pass (early netlist) |
| static IR drop | 3% a rail (lane share 1.5%) | lane 4.87% on VDD (flow's own report) | lane first pass (early netlist) |
| DRC, LVS | clean | lane: 8 TV1.a errors; LVS clean | lane's first whole sign-off run |

`SOLVER_MACS` is 2. With one MAC the solver serves both banks in turn and
runs at half the gate rate, which misses the throughput target, and the
solver alone still synthesizes to 69,181 cells, so no setting comes near
79,000 cells while the throughput holds.

## Closed and open

Closed: the specification and reference model, the RTL of both levels
bit-exact against the model, the testbench with its coverage and mutants,
the throughput, the constraints by mode with their early sign-off checks,
the floorplans of both levels, and the CI checks.

Open, each with its figure in `signoff/pending`:
- The top misses setup at placement in the solver's MAC and recovery on the
  core reset tree, and it has no clock tree, routing or GDS yet.
- The top is 3.4 times its planned cells, almost all in the solver, whose
  factor and vectors sit in registers to meet the cycle budget.
- The lane has been routed only from an early netlist: its clock skew,
  hold, slew, IR drop and one DRC rule miss. The current lane RTL places with
  positive slack but is not yet routed.
- Flat timing across both levels and the grid current-density report are not
  written yet. RTL freeze has not been declared.

## Building and testing

The project needs the installed tools only: OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus,
KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutant checks, the lane through placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | every level from a clean checkout, the own checks, and the sign-off command on each level |
| `make four-state`, `make scan-flush-lane`, `make lane-checks` | the project's own checks (each has a `-selftest` target that must fail on a broken input) |
| `make -C model cases` | regenerates the test vectors in `tests/cases/` |
| `tests/run_bench.sh` | the testbench in Verilator outside sign-off, also at `SOLVER_MACS` = 1 |

`build/` is a link to a folder outside the checkout (for example under
`/var/cache`); a clean run makes an empty one. The specification is in `doc/`
(start with `doc/spec.rst`), and run records are in `runs/`.
