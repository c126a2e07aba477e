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

<img src="runs/abf_top_mend_layout.png" width="360" alt="abf_top with the RTL of ef6ba8d, routed by the flow of 2163191's stages, lanes as abstracts at the corners">

**Not signed off as a block.** The top's RTL changed in three steps since
the layout of `da5a59b`: at `a6d57a2` the register port and the steering
memory keep an access whole over a reset of either domain and the core
reset asserts on a `clk_core` edge, at `ef6ba8d` the port also holds
overlapping resets and power-up at minimum reset lengths
(`runs/top_register_reset.rst`), and at `7c5145a` it takes a request
raised during both resets or just after the register reset
(`runs/top_overlap_layout.rst`). The layout of the current RTL is being
built by the flow of `1f732cc`, from its floorplan on, in the build folder
where the flow of `2be9e0f` built the lane and the top from empty
(`runs/top_dead_ends.rst`). That first build placed at -1.359 ns and
reached -1.650 ns after the tree: the arms' dead ends beyond their SRAMs
held about 2,000 engine cells 800 to 1,000 um from the spine, and the
tree stage's repair had strung chains of up to 47 buffers. With the dead
ends blocked the top places at -0.495 ns on 11 endpoints (flow's timing,
slow, ideal clocks); the tree stage now takes the chains out between two
setup repairs and legalizes only the repair's own cells; its repair's
own timing reads -0.442 ns on 10 endpoints (-1.650 ns on 1,000 before),
and global routing has no overflow. Detailed routing and the later stages
of this build had not finished when this was written, and no sign-off has
run on it.

The layout of the RTL of `ef6ba8d` (picture) was built by the stages of
several commits, and the one-off ECO `flow/abf_top/eco/orient.tcl`, which
runs at `2163191` on that database only and is outside make and CI,
flipped 66 cells that an earlier form of the legalization had left in the
wrong orientation (`runs/top_reset_layout.rst`). Its whole sign-off run,
stopped before routing, IR, gate simulation, the RTL checks and mutants
reported, read setup at slow -1.143 ns at 167 endpoints, 31 slew pins over
0.8 ns and 8 register clock pins over 150 ps at typical, and passed
placement, structure, antenna, grid, equivalence, crossings, parasitics,
corners, sdc, constraints, exceptions, macros, power, LVS and DRC
(`runs/abf_top_mend_signoff.txt`). The layout, timing and sign-off figures
of the top in the table are those of `da5a59b` unless a row names another
commit. Its function figures (testbench, coverage, mutants) are of the
current RTL.

The lane `abf_lane` is signed off: its whole
sign-off run gives SIGNOFF PASS (recorded at `3b39c0b`, setup +0.123 ns,
hold +0.017 ns). At `a6d57a2` the lane was built again from an empty build
folder (`make lane-views`, 70 minutes), and its whole sign-off run, whose
testbench runs the lane inside the top's RTL, gave SIGNOFF PASS with the
same setup, hold and power (19.1 mW); so did its whole run at `7fd0a4a`,
with the top's RTL of `ef6ba8d`. The
top is not. Its whole sign-off run at `da5a59b`, recorded in
`runs/signoff.csv`, ends with
`SIGNOFF OPEN abf_top (not signed off): 27 passed; open: size, slack, goals; not applicable: frozen, rebuilt, faults, record`
(`runs/abf_top_split_signoff.txt`): every check that is not on the pending
list passes, DRC (862 rules) and LVS included. Three items stay open:

- size: 76,996 cells against sign-off's bar of 57,000;
- the die: 7.86 mm2 against the goal of 7.40 mm2, since the spine was
  widened to 920 um for the clock tree;
- functional setup at slow: -0.526 ns (52 endpoints; 0.056 ns and 1
  endpoint without the aging derate), in the engines' logic.

The top's final database (picture above) comes from the routed and
repaired database of `faef500`, through the flow's last stages: the
sizing, useful skew and hold stages of `5100729`, then the electrical,
trunk and final stages of `da5a59b` (`runs/top_electrical_split.rst`). The
electrical stage now gives a buffer's far loads a repeater of their own,
which cleared the 9 scan enable slew pins of `5100729`
(`runs/top_skew_electrical.rst`). The project's flat timing check still
misses the flat clock skew and insertion. The top's
earlier databases are kept in `runs/top_size_chains.rst` (`30a7014`),
`runs/top_size_stage.rst` (`a8e767c`), `runs/top_routing_capacity.rst`
(`faef500`), `runs/top_wide_spine.rst` (`67696a0`) and
`runs/top_first_route.rst` (`fba4a54`, earlier solver).

No `make signoff` from a clean checkout has completed on this flow. It
rebuilds both levels: about 1.5 hours for the lane (80 minutes at `7c5145a`) and 7 to 8 for the top,
then the own checks and both sign-off runs. No release is made.

**RTL freeze** is declared again at `758aea8`. The changes since the
freeze at `ce0acea` each have a reason from a report: the register port and
reset mend (`a6d57a2` and `ef6ba8d`, from accesses performed twice over a reset), six declarations moved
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
| testbench | every run passes | top 17 of 17, lane 15 of 15; `tests/run_bench.sh` 13 of 13; directed runs 36 of 36; arithmetic units 3 of 3 | top: `signoff --only lock,design,bench,coverage,mutants`, `a406b21`; lane sign-off, `758aea8`; `tests/run_bench.sh`, `a406b21`; `tests/unit/run_top_directed.sh`, `b7a51d1`; `make arith-units` |
| coverage | 90% of lines and branches | top 99.75%, 99.32%; lane 99.47%, 99.40% | top, `a406b21`; lane, `3b39c0b` and `da5a59b` |
| mutants | 85% of 30, 70% of 20 in control | top 86.7% and 95%; lane 86.7% and 95% | top, `a406b21`; lane, `758aea8` |
| core clock, lane | 7.272 ns at 1.08 V, 125 C, with OCV and aging | setup +0.123 ns, hold +0.017 ns, both modes | lane sign-off, recorded, `3b39c0b` |
| core clock, top | as above, placed within 5% (-0.36 ns) | final database: setup -0.526 ns (52 endpoints), shift setup and recovery +0.366 ns, hold +0.070 ns slow and +0.057 ns fast; after the tree -0.198 ns; without aging -0.056 ns. Layout of the RTL of `ef6ba8d`: setup -1.143 ns (167 endpoints), hold +0.053 ns fast | whole sign-off, `da5a59b`; `make end-of-life-top`, `da5a59b`; whole sign-off run from `2163191`, items finished |
| size, top | 38,000 cells, sign-off bar 57,000 | 83,291 synthesized, 76,996 without buffers and ties; 77,368 with the reset mend | `signoff --only size`, `6b91de5` (RTL of `758aea8`); whole sign-off run from `2163191` |
| size, lane | | 26,669 synthesized | lane fifth pass |
| lane die | at most 1,160,000 um2 | 1075.20 x 1073.52 um (1,154,249 um2) | lane fifth pass |
| top die | at most 7,400,000 um2, 1.2:1 | 3070.56 x 2558.64 um (7,856,458 um2), 62% of the free sites at placement; missed | floorplan, `54cee2c` |
| clock skew, insertion | 0.6 ns, 5.1 ns flat (lane share 0.2, 2.0) | flat 1.133 ns, 5.425 ns; lane 0.471 ns, 2.986 ns (own check); top's port skew 0.396 ns against 0.5 ns | `make flat-timing`, `da5a59b`; lane, `make lane-checks`; whole sign-off, `da5a59b` |
| clock transition | 0.4 ns at every pin, 150 ps at typical at register pins | lane 143.6 ps at typical; top 139.1 ps at typical and within 0.4 ns at its own pins; flat within 0.4 ns at every pin (0.382 ns). Layout of the RTL of `ef6ba8d`: 8 register pins over, worst 194.8 ps | lane sign-off, `3b39c0b`; whole sign-off, `da5a59b`; `make flat-timing`, `da5a59b`; whole sign-off run from `2163191`, items finished |
| static IR drop | 1.5% | lane 0.092%; top 0.178% (VSS), 0.144% (VDD) | lane sign-off, `3b39c0b`; whole sign-off, `da5a59b` |
| grid current density | 70% of the kit's DC limits | lane 32.7% of that (VDD Metal1), top 27.5% (VSS Metal1), every row judged | `make grid-current-lane`, `3b39c0b`; `make grid-current-top`, `da5a59b` |
| power | | lane 19.1 mW, block 171.1 mW (four lanes with their own runs), at typical on the sustained workload | lane sign-off, `3b39c0b`; whole sign-off, `da5a59b` |
| DRC, LVS | clean | lane clean; top clean (862 rules, LVS 12 of 12), no opens, 0 router violations. Layout of the RTL of `ef6ba8d`: LVS 12 of 12, DRC 3 of 3 | lane sign-off, `3b39c0b`; whole top sign-off, `da5a59b`; whole sign-off run from `2163191`, items finished |

`SOLVER_MACS` is 2. With one MAC the top synthesized to 55,206 cells at
`ce0acea`, under the bar, but the block then runs at half the gate rate
(1,988 cycles a gate by the model), which misses the throughput goal.

## Closed and open

Closed: the specification with the solver revision and its two reviews (R4
and R5 rows of the design review), the reference model and its schedule
count, the RTL of both levels bit-exact against the model, the testbench with
coverage and mutants passing at both levels, unit tests of the solver's
arithmetic, the constraints by mode, the lane signed off (SIGNOFF PASS,
`3b39c0b`, again at `a6d57a2` and `7fd0a4a`), and at the top, on the
layout of the RTL before the reset mend, every sign-off check but size,
setup and the die's goal (whole run at `da5a59b`): clocks, electrical
limits, shift recovery (also in the flat design), hold, antenna, DRC, LVS,
routing, IR, power, equivalence, gate simulation, mutants and coverage. On
the layout of the RTL of `ef6ba8d` the clock and electrical limits are open as
well (below). Grid current
density and the project's own checks (flat timing, grid current density,
end-of-life timing, scan flush of both levels, four-state reset, clock and
floorplan checks) run, each with a failing self-test. `make views` builds
the hand-off views.

Open, each with its figure in `signoff/pending`:
- The top's layout of the current RTL (`7c5145a`) is being built by the
  flow of `1f732cc` and has not been signed off (`runs/top_dead_ends.rst`):
  -0.495 ns after placement and -0.442 ns in the tree stage's repair, in
  the flow's timing. The layout of `ef6ba8d`'s
  RTL missed setup by 1.143 ns and had 31 slew pins and 8 register clock
  pins over their limits (`abf_top:slack`, `abf_top:electrical`,
  `abf_top:clocks`), where the restarted database of `da5a59b` met the
  electrical and clock limits. The project's own checks (flat timing,
  the trunk check, grid current density, end-of-life timing) have not
  run on either new layout; their rows in `signoff/pending` are of
  `da5a59b`.
- The top's size: 77,368 cells against the bar of 57,000 (76,996 before
  the reset mend), after three measured attempts. The two engine bodies hold about 42,300 cells with 8,320
  flops, against an inventory of about 8,400 cells each.
- The top's die: 7.86 mm2 against the goal of 7.40 mm2. On the planned
  outline the top's cells filled 75% of the free sites and its tree could not
  be legalized, so the spine is 920 um wide instead of 810 um.
- The top's functional setup: -0.526 ns (52 endpoints, TNS -7.51 ns,
  whole run at `da5a59b`). The hold stage clocks the capturing registers
  of failing paths later where their other paths leave room (useful skew),
  which took the misses from 213 endpoints to 53 (-0.737 ns at `30a7014`).
  The worst starts at one engine's `read_select[12]`, whose fanout tree
  alone takes 0.95 ns, and its capturing adder register has no more room;
  24 misses end at the bank SRAMs' data inputs, whose clock
  pins also time the read data. Aging takes 0.470 ns of it.
- The top's tree as the flat design sees it (`make flat-timing`): skew
  1.133 ns and insertion 5.425 ns against 0.6 and 5.1 ns; the builder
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
| `make signoff` | every level from a clean checkout, the own checks, and the sign-off command on each level, at `SIGNOFF_JOBS` cores (4); `SIGNOFF_FLAGS=--record` or `--release` is passed on |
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
