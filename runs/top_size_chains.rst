Top: delay chains, slow drivers and the trunk's rule
====================================================

The top's final database of ``a8e767c`` (``runs/top_size_stage.rst``) read
setup -0.957 ns at slow in the functional mode, on a path from an engine's
``tag5[41]`` to its ``acc_re[1]`` through 37 buffers in series, 4.6 ns at
slow, with +2.01 ns of hold through them at fast. Its trunk nets had lost
their double width in the ECO, and its flat timing missed shift recovery by
0.969 ns at 3,836 reset pins inside the lanes. We changed the sizing stage
(``size.tcl``), added a stage that routes the trunk again
(``route_trunk.tcl``), tried a new reset bound in shift, and reran the last
stages by make on the same routed and repaired database.

Cause
-----

- **The chain.** The chain is written by the tree stage's repair
  (``post_cts.tcl``, ``repair_timing`` for setup and then hold): it is in
  ``4_cts.odb`` and not in ``4_1_tree.odb``, which is written just before
  the repair. All 37 cells were ``sg13g2_buf_1`` in a box of about 60 by
  46 um beside the accumulator flop, numbered in one run (``rebuffer55130``
  to ``rebuffer55168``), which are the names of the setup pass's
  rebuffering; the log does not show which pass built the chain. Its hold
  slack on the routed database is 4.8 ns at slow and 2.0 ns at fast, so it
  delays the path far more than hold needs. Removing it with
  ``remove_buffers`` on the routed database stopped in incremental global
  routing at ``a8e767c``::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

- **Slow drivers.** After sizing, the failing paths still carried cells
  with no larger size (``sg13g2_a221oi_1``, ``sg13g2_nand4_1``,
  ``sg13g2_xnor2_1``) driving 30 to 40 fF of wire at 0.55 to 0.65 ns of
  slew, up to 0.85 ns a stage.
- **The trunk.** Incremental detailed routing broke nets of the trunk's
  rule, so the ECO takes the rule off and routes the 25 trunk nets at the
  default width (``eco.tcl``). The project's trunk check on the final
  database of the first run below found 43 problems over the three clock
  pins, most of them 0.20 um wires on Metal4 and Metal5 where 0.40 um is
  due.
- **Shift reset bound.** The top's shift constraints bound each reset
  pin's paths by 7.272 ns, while the lane's shift constraints give its
  ``rst_core_n`` half the 40 ns shift period, so the lanes' reset trees,
  built to 20 ns, miss the flat bound.

Fix
---

- **Chains** (``b1bb8ad``). The functional session of the sizing stage
  finds runs of buffers or delay cells, each the only load of the one
  before, whose output fails setup and whose driver and last load lie
  within 100 um. It takes out the slowest cells while the worst hold path
  through the chain keeps 0.1 ns at both corners, with the cells' least
  delays taken off. The cells go out through direct database edits (each
  load moved to the input net), as the lane's route repair already does.
  The first trial took them out in the functional session after the
  parasitics were read. The timer then read hold at -0.34 ns, and OpenROAD
  stopped (Signal 11) in the next report, so the functional session only
  chooses, and the shift session takes them out before it reads the
  parasitics. Without the 100 um span, a first trial chose 110 cells in 57
  chains, most of them repeaters on long nets to the bank SRAMs.
- **Slow drivers** (``248fc0b``). Every driver on a failing path with over
  0.4 ns of slew, no larger size and 0.1 ns of hold gets an
  ``sg13g2_buf_4`` beside it in the shift session. Placed after sizing, the
  step stopped OpenROAD (Signal 11) right after the last sizing pass, so it
  now chooses before sizing and reads every path's pins before any
  property.
- **Trunk stage** (``5c3121e``). After the hold stage, the nets that
  carried the ``clock_trunk`` rule when global routing started take it
  back, their wires are taken up, and they are routed alone on Metal4 and
  Metal5 (global routing of those nets only, then detailed routing). A
  trial on a copy of the first run's hold database routed with 259
  violations after the first pass and none after the fourth, and no
  antenna violation. ``make own-checks`` now runs the trunk check on the
  top for each clock pin.
- **Shift reset bound** (``7d7362d``, ``ebef171``, taken back in
  ``30a7014``). Half the shift period from each reset pin passed the flat
  check in shift (+4.507 ns), but sign-off's ``sdc`` item failed on it::

    fail limits/shift: set_max_delay: 20 (at most 7.272)

  The locked limits hold every ``set_max_delay`` to the core period in
  each mode, so the 7.272 ns bound is back. A first version had timed the
  reset pins as inputs of their own clocks; the crossings' 7.272 ns bounds
  then took ``rst_fabric_n``'s 20 ns input delay, and the shift session
  read -18.28 ns.

Runs
----

Both runs are ``make top-final`` on the build folder of ``a8e767c``,
restarted at its ECO database (``-o`` on ``5_3_eco.odb`` and earlier).

The first run (flow of ``ebef171``: chains, slow drivers, 20 ns reset
bound) printed::

  size: chain of 37 to u_solver/g_job[1].u_engine/rebuffer55130, hold 4.841/1.967 ns at slow/fast, 37 taken out (4.003/1.630 ns)
  size: chain of 2 to u_solver/place36790, hold 0.760/0.322 ns at slow/fast, 1 taken out (0.110/0.044 ns)
  size: 98 slow drivers on failing paths to be buffered in the shift session
  size: 441 cells resized in the functional mode
  size: 54 chain cells taken out
  size: 107 buffers inserted after drivers with no larger size
  size: 1114 nets routed again
  [INFO RSZ-0032] Inserted 27 hold buffers.
  hold: 54 nets routed again

Ten chains lost 54 cells. Detailed routing of the changed nets started at
521 violations and ended at none. Its whole sign-off run (``signoff run
--record`` at ``ebef171``) ended ``SIGNOFF FAIL abf_top (not signed off):
25 passed; failed: sdc; open: size, slack, electrical, goals``; DRC (862
rules), LVS, routing, antenna, IR, clocks, bench, coverage, mutants and
gate simulation passed.

The second run (flow of ``30a7014``: chains, slow drivers, trunk stage,
7.272 ns reset bound) reran the sizing stage from the ECO database with
the same choices (ten chains, 54 cells, 98 slow drivers, 107 buffers). Its
shift session read recovery at -0.96 ns before sizing and 0.00 ns after,
as at ``a8e767c``. The hold stage found 23 endpoints and inserted 29
buffers. The trunk stage printed::

  trunk: 25 nets take the clock_trunk rule again
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_lanes_east_clk

Detailed routing ended at no violation and the antenna check at none. The
router's warning concerns its own capacity model: read from the final
database, that net's wires on Metal4 and Metal5 (2,092 um) are 0.40 um
wide, with 70 um on Metal2 and Metal3 at its pins. One trunk net below the
checked levels, ``clock_trunk_3_clk``, took 105 um of TopMetal1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item, sign-off at slow unless named
     - ``a8e767c`` (whole run at ``1547bf6``)
     - first run, ``ebef171``
     - second run, ``30a7014``
   * - setup, func
     - -0.957 ns, 248 endpoints, TNS -34.5 ns
     - -0.782 ns, 208 endpoints, TNS -29.07 ns
     - -0.737 ns, 213 endpoints, TNS -28.62 ns
   * - worst path
     - ``tag5[41]`` to ``acc_re[1]`` through the chain
     - ``read_select[12]`` to the scaler's adder (``u_scale_re``), 16
       logic stages and 8 buffers after a four-level fanout tree
     - the same path, -0.737 ns
   * - setup, shift
     - +0.052 ns (recovery)
     - +4.507 ns (20 ns reset bound)
     - +0.042 ns (recovery, 7.272 ns bound)
   * - hold, slow and fast
     - +0.110 ns, +0.067 ns
     - +0.057 ns, +0.067 ns
     - +0.088 ns, +0.067 ns
   * - slew pins over, slow / fast
     - 11 / 0
     - 14 / 1 (worst an SRAM ``A_BM[2]`` at 0.679 ns against 0.595 ns)
     - 4 / 0 (worst the same ``A_BM[2]`` at 0.631 ns)
   * - port skew, clock slew at typical
     - 0.417 ns, 139.1 ps
     - 0.412 ns, 139.1 ps
     - 0.398 ns, 139.1 ps
   * - trunk check, problems over three pins
     - not run
     - 43
     - 11 (every wire on Metal4 and Metal5 at 0.40 um)
   * - verdict of the whole run
     - open: size, slack, electrical, goals
     - failed: sdc; open: size, slack, electrical, goals
     - open: size, slack, electrical, goals

The second run's worst paths are in ``runs/abf_top_chains_paths.txt``, and
its layout picture is ``runs/abf_top_chains_layout.png``.

What is left
------------

The second run's whole sign-off ends ``SIGNOFF OPEN abf_top (not signed off): 26 passed; open: size, slack, electrical, goals; not applicable: frozen, rebuilt, faults, record``
(``runs/abf_top_chains_signoff.txt``): every check passes but the size, the
die-area goal, functional setup and 4 slew pins.

- The setup misses lie in the engines' logic: ``read_select[12]`` of one
  engine sets the three worst endpoints (-0.74 to -0.60 ns), and the rest,
  from -0.44 ns, start at ``finish_right`` and the readout's ``count`` and
  end at the bank SRAMs' data inputs and the engines' row registers. The
  cells on them are at their largest size. Without the aging derate 3
  endpoints miss, by at most 0.260 ns (``make end-of-life-top``).
- The 4 slew pins are SRAM inputs: a bank's ``A_BM[2]`` behind an
  ``sg13g2_o21ai_1`` with no larger size, and three steering data pins that
  the flow's extraction reads within the limit.
- The trunk stage costs the flat clock: skew 1.132 ns and insertion
  5.428 ns (1.027 and 5.357 ns at ``ebef171``), and two clock pins in the
  lanes read up to 0.422 ns of slew against 0.4 ns (``make
  flat-timing``). The likely cause is the added capacitance of the wider
  wires on the lanes' long trunk nets; it was not isolated, and a repeater
  on those nets was not tried.
- The typical and fast Liberty views of this database give ``clk_core`` a
  longest clock tree path shorter than its shortest, which the views of
  ``a8e767c`` did not; the cause was not found.
- Flat shift recovery still misses by 0.969 ns at 3,829 lane reset pins.
