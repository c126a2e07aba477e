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

<img src="runs/abf_top_capacity_layout.png" width="360" alt="abf_top routed at faef500, lanes as abstracts at the corners">

**Not signed off as a block.** The lane `abf_lane` is signed off: its whole
sign-off run gives SIGNOFF PASS (recorded at `3b39c0b`, setup +0.123 ns,
hold +0.017 ns). The top is not: it is still 1.35 times sign-off's size bar,
and its die misses the area goal (7.86 mm2 against 7.40 mm2) because its
spine was widened to 920 um for its clock tree. Its latest final database
(`faef500`, picture above) routes without opens and passes sign-off's LVS,
routing, parasitics, IR (0.161%), antenna, power, placement, macros and
levels checks, but reads setup -1.930 ns (436 endpoints), shift recovery
-0.959 ns, output setup -0.176 ns, 200 slew pins and a port skew of
0.615 ns; hold passes (+0.067 ns). DRC was not run on it. The spine's
global routing had converged only by detours, which more of each layer's
tracks removed, and the repair now reads each corner's SPEF as sign-off
does; what limits it now is that every reroute after a repair lengthens the
nets that the repair just mended (`runs/top_routing_capacity.rst`). These
figures come from `signoff run --only` on that database; no whole sign-off
run of the top was made on it. The top's earlier databases are kept in
`runs/top_wide_spine.rst` (`67696a0`) and `runs/top_first_route.rst`
(`fba4a54`, earlier solver).

**RTL freeze** is declared again at `758aea8`. The changes since the
freeze at `ce0acea` each have a reason from a report: six declarations moved
ahead of their use for the four-state check (`6e9040b`), the solver's
structurally long paths cut (`49add0e`, from the top's placement), and the
arithmetic units and the engine reduced in area (`53e12b6`, `758aea8`, from
sign-off's size item). The lane's RTL is unchanged since `24848c5`. Die areas: lane 1075.20 x
1073.52 um (1.154 mm2), top 3070.56 x 2558.64 um (7.856 mm2) since the spine
was widened (`54cee2c`).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at most 1,024 core cycles a gate and face | 912; schedule model 994 worst case | sign-off bench, `758aea8`; `model/abf_schedule.py` |
| solve latency | at most 512 cycles from the last covariance entry to the last weight, without contention | 510 at the lane ports | `tests/unit/run_top_directed.sh`, `df84107` |
| testbench | every run passes | top 17 of 17, lane 15 of 15; `tests/run_bench.sh` 13 of 13; directed runs 10 of 10; arithmetic units 3 of 3 | sign-off bench, `758aea8`; `make directed-top`, `make arith-units` |
| coverage | 90% of lines and branches | top 99.75%, 99.32%; lane 99.47%, 99.40% | sign-off, `758aea8`; lane, `3b39c0b` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 95%; lane 86.7% and 95% | sign-off, `758aea8` |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | setup +0.123 ns, hold +0.017 ns, both modes | lane sign-off, recorded, `3b39c0b` |
| core clock, top | as above, placed within 5% (-0.36 ns) | final database: setup -1.930 ns (436 endpoints), shift recovery -0.959 ns, hold +0.067 ns; after the tree -0.198 ns; without aging -1.414 ns | `signoff --only`, `faef500`; `make end-of-life-top`, `faef500` |
| size, top | 38,000 cells, sign-off bar 57,000 | 83,291 synthesized, 76,996 without buffers and ties | `signoff --only size`, `6b91de5` (RTL of `758aea8`) |
| size, lane | | 26,669 synthesized | lane fifth pass |
| lane die | at most 1,160,000 um2 | 1075.20 x 1073.52 um (1,154,249 um2) | lane fifth pass |
| top die | at most 7,400,000 um2, 1.2:1 | 3070.56 x 2558.64 um (7,856,458 um2), 62% of the free sites at placement; missed | floorplan, `54cee2c` |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | flat 1.101 ns, 5.427 ns; lane 0.471 ns, 2.986 ns (own check); top's port skew 0.615 ns against 0.5 ns | `make flat-timing`, `faef500`; lane, `make lane-checks`; `signoff --only clocks`, `faef500` |
| clock transition | 0.4 ns at every pin, 150 ps at typical at register pins | lane 143.6 ps at typical; top 272.6 ps at typical at 6 register pins, within 0.4 ns elsewhere | lane sign-off, `3b39c0b`; top `signoff --only clocks`, `faef500` |
| static IR drop | 1.5% | lane 0.092%; top 0.161% (VSS) | lane sign-off, `3b39c0b`; top `signoff --only ir`, `faef500` |
| grid current density | 70% of the kit's DC limits | lane 32.7% of that (VDD Metal1), top 27.4% (VSS Metal1), every row judged | `make grid-current-lane`, `3b39c0b`; `make grid-current-top`, `faef500` |
| power | | lane 19.1 mW, block 169.8 mW (four lanes with their own runs), at typical on the workload | lane sign-off, `3b39c0b`; top `signoff --only power`, `faef500` |
| DRC, LVS | clean | lane clean; top LVS clean, no opens, 0 router violations, DRC not run | lane sign-off, `3b39c0b`; top `signoff --only lvs,routing`, `faef500` |

`SOLVER_MACS` is 2. With one MAC the top synthesized to 55,206 cells at
`ce0acea`, under the bar, but the block then runs at half the gate rate
(1,988 cycles a gate by the model), which misses the throughput goal.

## Closed and open

Closed: the specification with the solver revision and its two reviews (R4
and R5 rows of the design review), the reference model and its schedule
count, the RTL of both levels bit-exact against the model, the testbench with
coverage and mutants passing at both levels, unit tests of the solver's
arithmetic, the constraints by mode, the lane signed off (SIGNOFF PASS,
`3b39c0b`), the top routed without opens and clean at LVS, IR and grid
current density on its wider outline (`faef500`), and the project's own
checks (flat timing, grid current density, end-of-life
timing, scan flush of both levels, four-state reset, clock and floorplan
checks), each with a failing self-test. `make views` builds the hand-off
views.

Open, each with its figure in `signoff/pending`:
- The top's size: 76,996 cells against the bar of 57,000, after three
  measured attempts. The two engine bodies hold about 42,300 cells with 8,320
  flops, against an inventory of about 8,400 cells each.
- The top's die: 7.86 mm2 against the goal of 7.40 mm2. On the planned
  outline the top's cells filled 75% of the free sites and its tree could not
  be legalized, so the spine is 920 um wide instead of 810 um.
- The top's tree: the builder balances every branch to the deepest gated
  one, and the top's registers spread from 3.731 to 4.699 ns in its slow
  view at `faef500`, with a port skew of 0.615 ns against 0.5 ns and six
  register clock pins over 150 ps at typical. The lane's own clock check
  also misses its shares (0.471 ns and 2.986 ns against 0.2 and 2.0 ns).
- The top's timing and electrical checks at `faef500`: setup -1.930 ns,
  shift recovery -0.959 ns (the reset trees are chains of small buffers),
  output setup -0.176 ns, 200 slew and 2 capacitance pins. Each reroute
  after a repair lengthens the nets just mended, because the cells that a
  repair adds are timed without wires. A sizing-only round, which keeps the
  extracted wires valid, was tried on a copy of the final database and read
  -0.959 ns at sign-off (`runs/top_routing_capacity.rst`); it is not yet a
  stage of the flow.
- DRC was not run on the top's final database, and the trunk nets lose
  their double width in the ECO, where they are routed again at the default
  width because incremental detailed routing broke them.
- Flat timing at `faef500` (`make flat-timing`): skew 1.101 ns and
  insertion 5.427 ns against 0.6 and 5.1 ns, setup -1.930 ns, and in shift
  -1.365 ns at 8,559 reset pins, most inside the lanes, whose shift
  constraints give the reset port half the shift period while the flat bound
  is 7.272 ns. Hold passes at every corner.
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
| `make own-checks` | the project's own checks: four-state reset, scan flush of both levels, lane clock checks, flat timing, grid current density, top floorplan, directed top runs, arithmetic unit tests (each check has a `-selftest` target or a broken-copy run that must fail) |
| `make end-of-life` | timing at the slow corner with and without the aging derate in both modes, and hold at the fast corner, for each level and flat |
| `make views` | the hand-off views of each level (below) |
| `make -C model cases` | regenerates the test vectors in `tests/cases/` |
| `tests/run_bench.sh` | the testbench in Verilator outside sign-off, also at `SOLVER_MACS` = 1 |
| `tests/unit/run_top_directed.sh` | the directed top runs |
| `tests/unit/run_arith.sh` | unit tests of the solver's multipliers, complex MAC and Newton unit |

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
