Top: first routed pass, from a clean build
==========================================

Both levels were built again from committed files in an empty build folder
at ``fba4a54``: ``make lane-place``, ``make lane-views lane-final``, then for
the top ``make top-lane-abstract`` and ``make top-place`` against the placed
lane's abstract (``TOP_LANE_VIEWS`` set to it), and ``make top-final`` with
the routed lane's views from the tree onward. Global routing repairs nothing
from ``fba4a54`` on. This record covers the top; the lane's rebuild gave the
third pass's figures again (setup -0.349 ns, hold +0.064 ns at sign-off,
recorded in ``runs/signoff.csv``).

Stage times (ORFS logs; placement and tree on 6 threads, routing on 12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis (top, lanes as Liberty cells)
     - 2.2 min
   * - global placement, resizing, detailed placement
     - 32.5, 5.0 and 0.9 min
   * - tree stage with its repair
     - 9.6 min
   * - global routing, no repair
     - 11.2 min
   * - detailed routing with two antenna rounds
     - 53.8 min
   * - final report and GDS
     - 7.2 min

Placement
---------

Placement read the placed lane's timing views, in which the lanes' scan
inputs carry an unrouted lane's setup, so its repair stopped at -2.18 ns on
``u_lane2/scan_in[1]``; the tree stage onward read the routed lane's views.
Die 3354.72 x 2795.40 um as in the seventh placement.

Tree
----

The tree stage now takes each SRAM clock off the builder's macro tree and
hangs it beside its read register's leaf (``06b611a``). Clock figures from
``flow/abf_top/report_clock.tcl`` on ``4_cts.odb`` (slow, placement
parasitics):

.. code-block:: text

   top clk_core sinks: 16338, earliest 4.751 ns, mean 5.310 ns, latest 6.382 ns
     (latest u_out_fifo/u_sram/read_data[31])
   lane clock pins u_lane0..3/clk_core: 3.117 to 3.120 ns
   delay buffers in the clock trees: 400

After the stage's repair (flow's view, both corners): setup -0.146 ns on 15
endpoints (engine 1's ``scale_re``), hold -0.086 ns against its 0.05 ns
margin with 15 hold buffers.

Routing
-------

Global routing ended without overflow (12 threads, 4.6 min of routing after
pin access):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          405989        245476           60.46%             0 /  0 /  0
   Metal3          715181        430240           60.16%             0 /  0 /  0
   Metal4         1007294        344720           34.22%             0 /  0 /  0
   Metal5         1229052        358656           29.18%             0 /  0 /  0
   TopMetal1       173869         18360           10.56%             0 /  0 /  0
   Total          3531385       1397452           39.57%             0 /  0 /  0

The usage map is ``abf_top_congestion.png``. Detailed routing converged in
its first iterations: 43,292 violations after iteration 0, then 9,335,
7,877, 182, 45, 11 and 0. The antenna rounds found 98 violations (127
diodes) and then 3 (3 diodes), and ended with none. Wire length 10.16 m,
1,108,889 vias. Without the builder's rule on its root nets and without the
repair buffers of global routing, the first iterations took 7 min each, where
those of the earlier tree took about 35.

Sign-off
--------

``signoff run signoff/abf_top.toml --record`` on this layout, the whole run
in both modes. Its checks and figures are in ``abf_top_first_route.txt``.

The run took about 92 minutes on 10 jobs; its DRC alone ran 88. It ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, placement, grid, corners, constrained, exceptions, sdc,
       goals
     - pass
   * - routing, antenna, parasitics, power (172.3 mW at typical), IR (0.21%
       on VDD, 0.19% on VSS), LVS
     - pass; they failed only on their pending rows, now removed
   * - DRC
     - one M4.b spacing at (1978.23, 0.09), on the south edge
   * - crossings
     - 776 crossings without an entry; the top's sign-off configuration now
       lists the specification's schemes, and ``--only crossings`` on this
       layout then passes
   * - macros
     - the lane abstract in the database differs from the routed lane's in
       its obstructions (below)
   * - setup at slow, func
     - -2.907 ns, 2,710 of 35,505 endpoints (engine 1's ``u_factor_re`` to
       ``u_scale_re``)
   * - hold at slow
     - -2.636 ns, 1,304 endpoints (bank 0's readout into engine 0's scan
       inputs); -0.859 ns at fast
   * - removal, recovery
     - -1.31 ns at the links' reset stages; -1.95 ns in shift
   * - clocks
     - port skew 2.19 ns at slow; clock slew 543 ps at typical on 331 pins
   * - electrical
     - 1,274 slew, 16 capacitance and 52 fanout violations at slow
   * - size, levels
     - open as before; the lane's own run fails on its slack, clocks and
       electrical rows

The figures were recorded in ``runs/signoff.csv`` (``--record``).

The worst clock path at slow, read on the routed database with its SPEF,
shows what sets the late arrivals: each engine's clock gate
(``sg13g2_slgcp_1``) drives 0.21 pF of routed wire to the root buffer that
the builder put at the centre of the engine's registers, with a slew of
1.32 ns and a delay of 1.18 ns (0.107 pF, 0.64 ns with placement
parasitics), and ten delay buffers then balance the registers' branch
against the synthesized gates below. The same holds for the synthesized
gates: the worst clock slew, 2.47 ns at slow, is at the input of a builder
root behind one of them.

Own checks on this layout
-------------------------

- Flat timing (``make flat-timing``, both netlists and both SPEFs, each mode
  and corner in a session of its own) read what sign-off read: setup
  -2.907 ns and hold -2.636 ns at slow, hold -0.859 ns at fast; flat
  ``clk_core`` skew 3.294 ns and insertion 8.110 ns, 362 of 64,125 clock
  pins over 0.4 ns at slow. It fails with 18 misses.
- Scan flush at the routed database (``scripts/scan_flush.py`` on
  ``6_final.odb`` of both levels): all 24 chains, 36,240 flops, pass.
- Top floorplan (``scripts/check_floorplan.py --top`` on ``6_final.odb``):
  passes.
- Grid current density (``scripts/check_grid_current.py`` on sign-off's
  current files of this run): every judged segment within 70%, worst a
  Metal1 rail of VDD at 47.3% of the kit's limit; it fails because 7 TopVia1
  rows of VSS and 317 Via4 rows of VDD match no via in the database.
- A stricter copy of the kit's antenna deck, which does not count a driver
  that only a higher metal joins, found five gates over a ratio of 200, the
  worst at 333.9 at (2268.4, 975.9) and one at 232.3. Sign-off's antenna
  check passes; these gates are listed as a weakness and not yet mended.

Second routed pass: clock gates moved
-------------------------------------

A second pass (flow of ``b9e7241``: ``make top-final`` from the floorplan)
moved each of the 335 clock gates to the mean position of what it clocks
before the tree was built (86 mm of moves in all), and was meant to take
the routed lane's LEF at the floorplan. It was judged with flat timing and
with ``signoff run --only placement,macros,routing,antenna,parasitics,
corners,slack,clocks,electrical,lvs,crossings``; DRC, power and the
function checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - placement repair (flow)
     - -2.18 ns (placed lane's views)
     - -0.42 ns, ``u_newton/u_refine``
   * - tree stage: top sinks earliest, mean, latest (placement parasitics)
     - 4.75, 5.31, 6.38 ns
     - 5.21, 6.01, 7.02 ns
   * - tree stage: hold buffers, setup after repair
     - 15, -0.146 ns
     - 5,050, -0.286 ns
   * - detailed routing, antenna rounds
     - 0 violations; 127 and 3 diodes
     - 0 violations; 111 and 18 diodes
   * - setup, hold at slow (sign-off)
     - -2.907 ns (2,710), -2.636 ns
     - -3.362 ns (3,590), -2.609 ns
   * - flat skew, insertion at slow
     - 3.294 ns, 8.110 ns
     - 3.436 ns, 8.824 ns
   * - clock pins over 0.4 ns at slow (flat)
     - 362
     - 393, worst 2.56 ns at a builder root
   * - slew violations at slow (sign-off)
     - 1,274
     - 1,465
   * - routing, antenna, LVS, crossings
     - pass
     - pass
   * - macros
     - lane obstructions differ
     - lane obstructions differ

The move made the tree later and wider. The builder does not put a
branch's root at the mean of its sinks: on the routed second pass the gate
of engine 1's ``u_factor_im`` stands at (2017.9, 601.0) um and its root at
(2048.6, 1077.3) um, and the net between them was routed 1,729 um long, since
the tree's nets are held to Metal4 and Metal5. The macros check failed
again because the lane's LEF enters the top's database at synthesis
(``1_synth.odb``), which the second pass did not rerun.

What it decided
---------------

- The lane's whole LEF is now stamped at the top's synthesis, so that a
  changed abstract builds the top again from there (``top.mk``). Not yet
  run.
- The clock gates stay where placement puts them (the move is taken out of
  ``pre_cts.tcl``); the committed flow is the first pass's with the LEF
  stamp. A gate belongs beside the root that the builder gives its branch,
  which is known only after the tree, and the gate's branch nets need the
  lower metals too; neither is tried yet.
- The routed top needs repair on extracted wires (slew, capacitance, hold),
  as the lane has, before its timing says much beyond the clock tree.
