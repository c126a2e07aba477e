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

<img src="runs/abf_top_chains_layout.png" width="360" alt="abf_top routed at 30a7014, lanes as abstracts at the corners">

**Not signed off as a block.** The lane `abf_lane` is signed off: its whole
sign-off run gives SIGNOFF PASS (recorded at `3b39c0b`, setup +0.123 ns,
hold +0.017 ns). The top is not: it is still 1.35 times sign-off's size bar,
and its die misses the area goal (7.86 mm2 against 7.40 mm2) because its
spine was widened to 920 um for its clock tree. Its latest final database
(`30a7014`, picture above) was built by make from the routed and repaired
database of `faef500` (whose later scripts differ from `a8e767c` only in a
comment) through the flow's last stages: sizing on extracted wires, which
now also trims delay chains on failing paths and buffers slow single-size
drivers, hold, and a new stage that gives the clock trunk its double-width
rule back (`runs/top_size_chains.rst`). A whole sign-off run at `30a7014`
on that database, recorded, ends with `SIGNOFF OPEN abf_top (not signed off): 26 passed; open: size, slack, electrical, goals; not applicable: frozen, rebuilt, faults, record`
(`runs/abf_top_chains_signoff.txt`). Functional setup misses by 0.737 ns
(213 endpoints, 0.260 ns and 3 endpoints without the aging derate), in the
engines' logic, and 4 SRAM input pins are over their slew limit; clocks,
shift recovery, hold, antenna, LVS, routing, IR, DRC (862 rules, no
marker), bench, coverage, mutants and gate simulation pass. The top's
earlier databases are kept in `runs/top_size_stage.rst` (`a8e767c`),
`runs/top_routing_capacity.rst` (`faef500`), `runs/top_wide_spine.rst`
(`67696a0`) and `runs/top_first_route.rst` (`fba4a54`, earlier solver). No
`make signoff` from a clean checkout has been run on this flow (it rebuilds
both levels, longer than one working session), and no release is made.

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
| throughput | at most 1,024 core cycles a gate and face | 912; schedule model 994 worst case | sign-off bench, `758aea8` and whole top sign-off, `30a7014`; `model/abf_schedule.py` |
| solve latency | at most 512 cycles from the last covariance entry to the last weight, without contention | 510 at the lane ports | `tests/unit/run_top_directed.sh`, `df84107` |
| testbench | every run passes | top 17 of 17, lane 15 of 15; `tests/run_bench.sh` 13 of 13; directed runs 10 of 10; arithmetic units 3 of 3 | sign-off bench, `758aea8`; `make directed-top`, `make arith-units` |
| coverage | 90% of lines and branches | top 99.75%, 99.32%; lane 99.47%, 99.40% | whole top sign-off, `30a7014` (as at `758aea8`); lane, `3b39c0b` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 95%; lane 86.7% and 95% | sign-off, `758aea8`; the top again in the whole sign-off, `30a7014` |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | setup +0.123 ns, hold +0.017 ns, both modes | lane sign-off, recorded, `3b39c0b` |
| core clock, top | as above, placed within 5% (-0.36 ns) | final database: setup -0.737 ns (213 endpoints), shift recovery +0.042 ns, hold +0.067 ns; after the tree -0.198 ns; without aging -0.260 ns | whole sign-off, `30a7014`; `make end-of-life-top`, `30a7014` |
| size, top | 38,000 cells, sign-off bar 57,000 | 83,291 synthesized, 76,996 without buffers and ties | `signoff --only size`, `6b91de5` (RTL of `758aea8`) |
| size, lane | | 26,669 synthesized | lane fifth pass |
| lane die | at most 1,160,000 um2 | 1075.20 x 1073.52 um (1,154,249 um2) | lane fifth pass |
| top die | at most 7,400,000 um2, 1.2:1 | 3070.56 x 2558.64 um (7,856,458 um2), 62% of the free sites at placement; missed | floorplan, `54cee2c` |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | flat 1.132 ns, 5.428 ns; lane 0.471 ns, 2.986 ns (own check); top's port skew 0.398 ns against 0.5 ns | `make flat-timing`, `30a7014`; lane, `make lane-checks`; whole sign-off, `30a7014` |
| clock transition | 0.4 ns at every pin, 150 ps at typical at register pins | lane 143.6 ps at typical; top 139.1 ps at typical and within 0.4 ns at its own pins; flat 2 pins in the lanes at up to 0.422 ns | lane sign-off, `3b39c0b`; whole sign-off, `30a7014`; `make flat-timing`, `30a7014` |
| static IR drop | 1.5% | lane 0.092%; top 0.179% (VSS), 0.143% (VDD) | lane sign-off, `3b39c0b`; whole sign-off, `30a7014` |
| grid current density | 70% of the kit's DC limits | lane 32.7% of that (VDD Metal1), top 27.5% (VSS Metal1), every row judged | `make grid-current-lane`, `3b39c0b`; `make grid-current-top`, `30a7014` |
| power | | lane 19.1 mW, block 169.9 mW (four lanes with their own runs), at typical on the workload | lane sign-off, `3b39c0b`; whole sign-off, `30a7014` |
| DRC, LVS | clean | lane clean; top clean at DRC (862 rules) and LVS, no opens, 0 router violations | lane sign-off, `3b39c0b`; whole sign-off, `30a7014` |

`SOLVER_MACS` is 2. With one MAC the top synthesized to 55,206 cells at
`ce0acea`, under the bar, but the block then runs at half the gate rate
(1,988 cycles a gate by the model), which misses the throughput goal.

## Closed and open

Closed: the specification with the solver revision and its two reviews (R4
and R5 rows of the design review), the reference model and its schedule
count, the RTL of both levels bit-exact against the model, the testbench with
coverage and mutants passing at both levels, unit tests of the solver's
arithmetic, the constraints by mode, the lane signed off (SIGNOFF PASS,
`3b39c0b`), the top's clocks, shift recovery, hold, antenna, LVS, routing,
IR and grid current density on its wider outline (whole sign-off run at
`30a7014`), and the project's own checks (flat timing, grid current
density, end-of-life timing, scan flush of both levels, four-state reset,
clock and floorplan checks), each with a failing self-test. `make views`
builds the hand-off views.

Open, each with its figure in `signoff/pending`:
- The top's size: 76,996 cells against the bar of 57,000, after three
  measured attempts. The two engine bodies hold about 42,300 cells with 8,320
  flops, against an inventory of about 8,400 cells each.
- The top's die: 7.86 mm2 against the goal of 7.40 mm2. On the planned
  outline the top's cells filled 75% of the free sites and its tree could not
  be legalized, so the spine is 920 um wide instead of 810 um.
- The top's functional setup at `30a7014`: -0.737 ns (213 endpoints, TNS
  -28.62 ns). The sizing stage now takes out the 37 buffers in series that
  the tree stage's repair had left on the worst path of `a8e767c`
  (-0.957 ns), and buffers the slow single-size drivers on failing paths.
  The misses left lie in the engines' logic: the worst starts at one
  engine's `read_select[12]`, whose fanout tree alone takes 0.95 ns, and
  runs 16 logic stages to its scaler's adder. Aging takes 0.477 ns of it.
  4 slew pins remain, all at SRAM inputs: a bank's `A_BM[2]` behind an
  `sg13g2_o21ai_1` that has no larger size, and three steering data pins
  that the flow's extraction reads within the limit and sign-off up to
  0.023 ns over.
- The top's tree as the flat design sees it (`make flat-timing`): skew
  1.132 ns and insertion 5.428 ns against 0.6 and 5.1 ns; the
  builder balances every branch to the deepest gated one. The lane's own
  clock check also misses its shares (0.471 ns and 2.986 ns against 0.2 and
  2.0 ns).
- Flat timing in shift: recovery -0.969 ns at 3,829 of the lanes' reset pins,
  whose shift constraints give the lane's reset port half the shift period
  while the block's bound is 7.272 ns. Half the shift period at the top
  passed the flat check but failed sign-off's limit on `set_max_delay`
  (at most 7.272 ns in every mode), so it was taken back.
- The top's clock trunk: a new last stage routes the 25 trunk nets again at
  twice the minimum width on Metal4 and Metal5 (every checked wire there is
  0.40 um), but the trunk check still finds 11 problems, pin access of 4 to
  8 um on Metal2 and Metal3 and two short `clk_reg` delay nets with no wire
  on Metal4 or Metal5. Since that stage, flat skew and insertion are
  0.105 and 0.071 ns larger, and two clock pins in the lanes (the worst at
  `u_lane3`'s clock entry buffer) read up to 0.422 ns of slew against
  0.4 ns, most likely from the added capacitance of the wider wires on the
  lanes' long trunk nets.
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
| `make own-checks` | the project's own checks: four-state reset, scan flush of both levels, lane clock checks, the top's trunk, flat timing, grid current density, top floorplan, directed top runs, arithmetic unit tests (each check has a `-selftest` target or a broken-copy run that must fail) |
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
