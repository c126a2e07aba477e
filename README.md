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

**Not signed off as a block.** The lane `abf_lane` is signed off: its
whole sign-off run gives SIGNOFF PASS (setup +0.123 ns, hold +0.017 ns),
first recorded at `3b39c0b` and last recorded from an empty build folder at
`1ace2fc` (`runs/signoff.csv`), and also from empty ones at `a6d57a2` and
`d232883`. The top `abf_top` is not.

- The RTL in the tree is that of `7c5145a` with one comment changed at
  `447611e` (same netlist). It holds the register port's mend for
  overlapping resets, and it is in no finished layout. Its latest build
  from an empty build folder by `make top-final`, by the flow of `1ace2fc`
  (the spine's corners beside the bank SRAMs kept free, and a route repair
  for setup only), reached -0.651 ns at 55 endpoints after the route
  repair's repair, but the repair's reroute stuck again, now just north of
  the free corner: 12,418 violations after its third pass, 8,391 of them
  in x 1100 to 1200 um, y 1500 to 1600 um (`runs/top_bank_corners.rst`).
  No stage after it, no sign-off and none of the project's own checks has
  run on a layout of this RTL.
- The last finished layout of the top holds the RTL of `ef6ba8d`, without
  that mend. It was built by the stages of several commits, with the
  one-off ECO `flow/abf_top/eco/orient.tcl`, which runs at `2163191` on
  that database only and is outside make and CI. Its whole sign-off run
  read setup -1.143 ns at 167 endpoints, 31 slew pins over 0.8 ns and 8
  register clock pins over 150 ps at typical
  (`runs/abf_top_mend_signoff.txt`; picture).
- The last whole sign-off run with the electrical and clock limits met is
  that of `da5a59b`, on a layout of the RTL from before the register
  port's reset mends (`runs/abf_top_split_signoff.txt`). It ended
  `SIGNOFF OPEN abf_top (not signed off): 27 passed; open: size, slack, goals`.
  Setup missed by 0.526 ns at 52 endpoints, and DRC (862 rules) and LVS
  passed. The table gives its figures unless a row names another run.

No `make signoff` from a clean checkout has completed on this flow. It
rebuilds both levels (on this machine about 1.1 hours for the lane to its
views, and 2.1 hours more for the top up to its route repair), then the own
checks and both sign-off runs. No release is made.

The RTL freeze is declared at `758aea8`, after the freeze at `ce0acea`
had been followed by declarations moved for the four-state check
(`6e9040b`), the solver's timing cuts (`49add0e`) and its area passes
(`53e12b6`, `758aea8`). Since `758aea8` only the register port has changed,
each time from a report of an access performed twice or refused over a
reset (`a6d57a2`, `ef6ba8d`, `7c5145a`), and one comment (`447611e`). The
lane's RTL is unchanged since `24848c5`.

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

Closed: the specification with its two reviews (design review rows R4 and
R5), the reference model and its schedule count, the RTL of both levels
bit-exact against the model, the testbench with coverage and mutants at
both levels, unit tests of the solver's arithmetic, the constraints by
mode, and the lane's sign-off. On the top's layout of `da5a59b` every
sign-off check passed but size, setup and the die's goal. The project's own
checks (flat timing, grid current density, end-of-life timing, scan flush
of both levels, four-state reset, clock and floorplan checks) each run with
a failing self-test. `make views` builds the hand-off views.

Open, each with its figure and attempts in `signoff/pending`:

- The top's layout of the current RTL is not finished or signed off: the
  route repair's reroute sticks in the spine's north-west corner, where the
  tree stage fills the rows round engine 0's registers
  (`runs/top_bank_corners.rst`). The project's own checks have not run on
  it.
- Functional setup at slow: -0.526 ns at 52 endpoints on the layout of
  `da5a59b`, in the engines' logic; aging takes 0.470 ns of it.
- Size: 77,368 cells without buffers and ties against sign-off's bar of
  57,000, after three measured attempts.
- The die: 7.86 mm2 against the goal of 7.40 mm2, since the spine was
  widened from 810 to 920 um for the tree (`54cee2c`).
- The clock tree as the flat design sees it: skew 1.133 ns and insertion
  5.425 ns against 0.6 and 5.1 ns (`make flat-timing`, `da5a59b`). The
  lane's own tree misses its shares (0.471 ns and 2.986 ns against 0.2 and
  2.0 ns).
- The top's clock trunk: 11 places where it runs on Metal2 or Metal3 for
  longer than a pin access (`make top-trunk`, `da5a59b`).
- A stricter copy of the kit's antenna deck found five gates of an earlier
  top over a ratio of 200, which sign-off's antenna check does not see.
- Design review row R3-4 (`snap_tready` cleared asynchronously by the
  fabric reset) is open.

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
