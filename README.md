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

<img src="runs/abf_top_skew_layout.png" width="360" alt="abf_top routed by the flow of 5100729, lanes as abstracts at the corners">

**Not signed off as a block.** The lane `abf_lane` is signed off: its whole
sign-off run gives SIGNOFF PASS (recorded at `3b39c0b`, setup +0.123 ns,
hold +0.017 ns). The top is not: it is still 1.35 times sign-off's size bar,
and its die misses the area goal (7.86 mm2 against 7.40 mm2) because its
spine was widened to 920 um for its clock tree. Its latest final database
(picture above) was built by the flow of `5100729` from the routed and
repaired database of `faef500`, through the flow's last stages: sizing on
extracted wires, useful skew and hold, a new electrical stage, and the
trunk stage (`runs/top_skew_electrical.rst`). A whole sign-off run at
`5100729` on that database, recorded, ends with `SIGNOFF FAIL abf_top (not signed off): 23 passed; failed: drc, lvs, levels; open: size, slack, electrical, goals; not applicable: frozen, rebuilt, faults, record`
(`runs/abf_top_skew_signoff.txt`). Its DRC failed because one of its
KLayout decks was ended by the machine's memory limit (exit -9, no
output), not on a marker, and DRC was not run again; lvs and levels failed
because that build folder held no sign-off report of the lane. With the
lane's report linked in, `signoff run --only lvs` passed 12 of 12 on the
same database. Functional setup misses by
0.523 ns (53 endpoints; 0.053 ns and 1 endpoint without the aging derate),
in the engines' logic, and 9 pins of one engine's scan enable distribution
are over the 0.8 ns slew limit by up to 0.019 ns; clocks, shift recovery
(now also in the flat design), hold, antenna, routing, IR, power, bench,
coverage, mutants and gate simulation pass. `runs/signoff.csv` keeps the
figures of `30a7014`: this run's power figure (94.6 mW) counts the lanes by
their Liberty views only, for want of the lane's report. The top's
earlier databases are kept in `runs/top_size_chains.rst` (`30a7014`),
`runs/top_size_stage.rst` (`a8e767c`), `runs/top_routing_capacity.rst`
(`faef500`), `runs/top_wide_spine.rst` (`67696a0`) and
`runs/top_first_route.rst` (`fba4a54`, earlier solver). No `make signoff`
from a clean checkout has been run on this flow (it rebuilds both levels,
longer than one working session), and no release is made.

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
| core clock, top | as above, placed within 5% (-0.36 ns) | final database: setup -0.523 ns (53 endpoints), shift recovery +0.337 ns, hold +0.078 ns slow and +0.057 ns fast; after the tree -0.198 ns; without aging -0.053 ns | whole sign-off, `5100729`; `make end-of-life-top`, `5100729` |
| size, top | 38,000 cells, sign-off bar 57,000 | 83,291 synthesized, 76,996 without buffers and ties | `signoff --only size`, `6b91de5` (RTL of `758aea8`) |
| size, lane | | 26,669 synthesized | lane fifth pass |
| lane die | at most 1,160,000 um2 | 1075.20 x 1073.52 um (1,154,249 um2) | lane fifth pass |
| top die | at most 7,400,000 um2, 1.2:1 | 3070.56 x 2558.64 um (7,856,458 um2), 62% of the free sites at placement; missed | floorplan, `54cee2c` |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | flat 1.133 ns, 5.428 ns; lane 0.471 ns, 2.986 ns (own check); top's port skew 0.389 ns against 0.5 ns | `make flat-timing`, `5100729`; lane, `make lane-checks`; whole sign-off, `5100729` |
| clock transition | 0.4 ns at every pin, 150 ps at typical at register pins | lane 143.6 ps at typical; top 139.1 ps at typical and within 0.4 ns at its own pins; flat within 0.4 ns at every pin (0.382 ns) | lane sign-off, `3b39c0b`; whole sign-off, `5100729`; `make flat-timing`, `5100729` |
| static IR drop | 1.5% | lane 0.092%; top 0.179% (VSS), 0.144% (VDD) | lane sign-off, `3b39c0b`; whole sign-off, `5100729` |
| grid current density | 70% of the kit's DC limits | lane 32.7% of that (VDD Metal1), top 27.5% (VSS Metal1), every row judged | `make grid-current-lane`, `3b39c0b`; `make grid-current-top`, `5100729` |
| power | | lane 19.1 mW, block 169.9 mW (four lanes with their own runs) at `30a7014`; the run at `5100729` counted the lanes by their Liberty views only, at typical on the workload | lane sign-off, `3b39c0b`; whole sign-off, `5100729` |
| DRC, LVS | clean | lane clean; top clean at DRC (862 rules) at `30a7014`, DRC not judged at `5100729` (a deck ended by the memory limit), LVS 12 of 12 in a run of its own, no opens, 0 router violations | lane sign-off, `3b39c0b`; whole sign-offs, `30a7014` and `5100729`; `signoff --only lvs`, `5100729` |

`SOLVER_MACS` is 2. With one MAC the top synthesized to 55,206 cells at
`ce0acea`, under the bar, but the block then runs at half the gate rate
(1,988 cycles a gate by the model), which misses the throughput goal.

## Closed and open

Closed: the specification with the solver revision and its two reviews (R4
and R5 rows of the design review), the reference model and its schedule
count, the RTL of both levels bit-exact against the model, the testbench with
coverage and mutants passing at both levels, unit tests of the solver's
arithmetic, the constraints by mode, the lane signed off (SIGNOFF PASS,
`3b39c0b`), the top's clocks, shift recovery (now also in the flat
design), hold, antenna, LVS, routing, IR and grid current density on its
wider outline (whole sign-off run at `5100729`), and the project's own checks (flat timing, grid current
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
- The top's functional setup: -0.523 ns (53 endpoints, TNS -7.70 ns). The
  hold stage now clocks the capturing registers of failing paths later
  where their other paths leave room (useful skew), which took the misses
  from 213 endpoints to 53 (-0.737 ns at `30a7014`). The worst starts at
  one engine's `read_select[12]`, whose fanout tree alone takes 0.95 ns,
  and its capturing adder register has no more room; 25 misses end at the
  bank SRAMs' data inputs, whose clock pins also time the read data. Aging
  takes 0.470 ns of it.
- Slew: 9 pins of one engine's scan enable distribution are over 0.8 ns by
  up to 0.019 ns, on a 1,383 um net to five clock gates that the new
  electrical stage sized up once. The SRAM input pins of `30a7014` are
  within their limits.
- The top's tree as the flat design sees it (`make flat-timing`): skew
  1.133 ns and insertion 5.428 ns against 0.6 and 5.1 ns; the builder
  balances every branch to the deepest gated one, and the useful skew
  clocks some engine registers later, up to 5.4 ns, just under the lanes'
  latest registers. The lane's own clock check also misses its shares
  (0.471 ns and 2.986 ns against 0.2 and 2.0 ns).
- The top's clock trunk: the trunk stage routes the 23 trunk nets again at
  twice the minimum width on Metal4 and Metal5 (every checked wire there is
  0.40 um), but the trunk check still finds 11 problems, pin access of 4 to
  8 um on Metal2 and Metal3 and two short `clk_reg` delay nets with no wire
  on Metal4 or Metal5. The lanes' two branch nets below the trunk's end
  keep the default width, since at double width they put two clock pins in
  the lanes over 0.4 ns.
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
