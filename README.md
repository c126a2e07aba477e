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

<img src="runs/abf_top_new_outline_place.png" width="360" alt="abf_top placed on the outline of the lanes and the spine, placement density, lanes as abstracts at the corners">

**Not signed off.** The lane is routed, and its whole sign-off run in both
modes fails only on setup (-0.378 ns), 28 slew violations and its mutant
score. The top's solver
was reworked after the first full pass so that it factors the covariance in
place in its banks. The top shrank from 133,836 to 88,035 cells and now
places on the outline of the lanes and the spine (7.30 mm2), but it is still
over sign-off's size bar and has not been routed since. The figures below
name their run and commit. The top's routed figures of the first pass
(`fba4a54`, earlier solver) are kept in `runs/top_first_route.rst` and are
not repeated here.

**RTL freeze** is declared again at `ce0acea` (solver reworked, with the
lane's rounding stage of `24848c5`). Commit `6e9040b` moves six declarations of the
solver ahead of their first use, with no change of logic, because the
four-state check's elaboration refused them. Later
RTL changes need a reason from a report, a review or a failing test. The top's
placement gives one: the banks' inputs are reached from the engine's read
request through the bank arbitration in one cycle, a path longer than the
period. Die areas at the freeze: lane 1075.20 x 1073.52 um (1.154 mm2), top
2960.64 x 2467.08 um (7.304 mm2).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at most 1,024 core cycles a gate and face | 894; schedule model 964 worst case | sign-off bench, `ce0acea` and lane fourth pass `fd1f71e`; `model/abf_schedule.py` |
| solve latency | at most 512 cycles from the last covariance entry to the last weight, without contention | 501 at the lane ports | `make directed-top`, `24944bc` |
| testbench | every run passes | top 17 of 17, lane 15 of 15; `tests/run_bench.sh` 13 of 13; directed runs 9 of 10 (`bank_phases` fails, 525 against 516 cycles) | sign-off bench, `ce0acea`, `fd1f71e`; `make directed-top` |
| coverage | 90% of lines and branches | top 99.75%, 99.23%; lane 99.47%, 99.40% | sign-off, `ce0acea`; lane fourth pass |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 95%; lane 80% and 95% | sign-off, `ce0acea`; lane fourth pass |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | setup -0.378 ns (shift -0.237 ns), hold +0.055 ns | lane fourth pass, sign-off, `fd1f71e` |
| core clock, top | as above, placed within 5% (-0.36 ns) | placed -0.70 ns (1,258 endpoints, bank inputs) | top on the new outline, `ce0acea` |
| size, top | 38,000 cells, sign-off bar 57,000 | 88,035 synthesized, 81,239 without buffers and ties | `signoff --only size`, `ce0acea` |
| size, lane | | 26,669 synthesized | lane fourth pass |
| lane die | at most 1,160,000 um2 | 1075.20 x 1073.52 um (1,154,249 um2) | lane fourth pass |
| top die | at most 7,400,000 um2, 1.2:1 | 2960.64 x 2467.08 um (7,304,136 um2), 62.5% of the top's own area | top on the new outline, `ce0acea` |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | lane 0.443 ns, 2.951 ns (own check); top not built | lane fourth pass, `make lane-checks` |
| clock transition | 0.4 ns at every pin, 150 ps at typical at register pins | lane 0.230 ns at slow, 128.7 ps at typical | lane fourth pass |
| static IR drop | 1.5% | lane 0.097% | lane fourth pass |
| grid current density | 70% of the kit's DC limits | lane 35.6% (VDD Metal1, every row judged) | `make grid-current-lane`, lane fourth pass |
| power | | lane 19.2 mW at typical on the workload | lane fourth pass |
| DRC, LVS | clean | lane clean | lane fourth pass |

`SOLVER_MACS` is 2. With one MAC the top synthesizes to 55,206 cells, under
the bar, but the block then runs at half the gate rate (1,928 cycles a gate),
which misses the throughput goal.

## Closed and open

Closed: the specification with the solver revision and its two reviews (R4
and R5 rows of the design review), the reference model and its schedule
count, the RTL of both levels bit-exact against the model, the testbench with
coverage in CI, the constraints by mode, the lane routed with clean DRC, LVS,
antenna and IR, and clock slew and SRAM inputs within their limits, and the
project's own checks (flat timing, grid current density, end-of-life timing,
scan flush of both levels, four-state reset, clock and floorplan checks),
each with a failing self-test. `make views` builds the hand-off views.

Open, each with its figure in `signoff/pending`:
- The top's size: 81,239 cells against the bar of 57,000. The two engine
  bodies hold 43,453 cells against an inventory of about 8,400 each.
- The top has not been taken through its tree, routing or sign-off since the
  solver was reworked. Its placement misses by 0.70 ns on a path through the
  bank arbitration that must be cut in the RTL, and its clock plan (gates
  split by register group, trunk on Metal4 and Metal5) has run only on a
  test top, where a second repair round after routing stopped on the trunk
  nets (DRT-0206).
- The lane's setup (-0.378 ns at the weight SRAM's write data, and the link
  inputs, which lose 0.40 ns of their 1.0 ns budget to the derated clock
  arrival), 28 slew violations, its skew and insertion (0.443 ns and
  2.951 ns against 0.2 and 2.0 ns), its trunk check and its mutant score.
- The directed run `bank_phases` (525 cycles against 516 at the ports).
- A stricter copy of the kit's antenna deck found five gates of the earlier
  top over a ratio of 200, which sign-off's antenna check does not see.

## Building and testing

The project needs the installed tools only: OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus,
KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutant checks, the lane through placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | every level from a clean checkout, the own checks, and the sign-off command on each level |
| `make own-checks` | the project's own checks: four-state reset, scan flush of both levels, lane clock checks, flat timing, grid current density, top floorplan, directed top runs (each check has a `-selftest` target that must fail on a broken input) |
| `make end-of-life` | timing at the slow corner with and without the aging derate in both modes, and hold at the fast corner, for each level and flat |
| `make views` | the hand-off views of each level (below) |
| `make -C model cases` | regenerates the test vectors in `tests/cases/` |
| `tests/run_bench.sh` | the testbench in Verilator outside sign-off, also at `SOLVER_MACS` = 1 |
| `tests/unit/run_top_directed.sh` | the directed top runs |

Views, none of them committed (LEVEL is `abf_lane` or `abf_top`):

| View | Path |
|---|---|
| GDS | `build/views/LEVEL/LEVEL.gds` |
| LEF | `build/views/LEVEL/LEVEL.lef` |
| Liberty | `build/views/LEVEL/LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist | `build/views/LEVEL/LEVEL.v` |
| SPEF | `build/views/LEVEL/LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` |
| SDC | `build/views/LEVEL/LEVEL.func.sdc`, `LEVEL.shift.sdc` |

`build/` is a link to a folder outside the checkout (for example under
`/var/cache`); a clean run makes an empty one. The specification is in `doc/`
(start with `doc/spec.rst`), and run records are in `runs/`.
