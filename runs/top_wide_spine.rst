Top: the wider spine, its tree and global routing
=================================================

On the planned outline (spine 810 um) the top's 77,000 cells filled 75% of
the free sites, and its clock tree could not be legalized (``1f5342a``). The
spine is now 920 um wide (``54cee2c``), which makes the die 3070.56 x
2558.64 um (7.86 mm2, 6.2% over the die-area goal) and brings global
placement to 62% of the free sites. Every run below was made with ``make
BUILD=... TOP_LANE_VIEWS=... top-grt`` on 6 threads (12 for global routing)
in a clean worktree of the named commit, reading the lane fifth pass's views.
Timing is at the slow corner on placement parasitics.

.. image:: abf_top_wide_place.png
   :width: 480

The picture is the tree stage's database at ``5b3b62d`` with its placement
density (``flow/abf_top/layout_picture.tcl``).

::

   floorplan: die 3070.56 x 2558.64 um (7856458 um2, aspect 1.2001), spine 920.16 um, arms 411.60 um tall, top utilization 50.1%
   [INFO GPL-0019] Utilization:                    61.917 %
   [INFO GPL-0023] Placement target density:       0.6200

Tree
----

The tree now legalizes at the default reach in every run. The clock gates'
groups give 942 to 1,064 copies, and the builder adds about 1,000 balance
buffers. The top's registers are reached late, from 4.3 to 6.0 ns, because
the builder balances every branch to the deepest gated one: ten levels of
its H-tree (about 1.6 ns from its root), a gate, two levels, a second gate
and two more levels. The ungated branch gets a chain of up to 18 balance
buffers (1.9 ns) ahead of its root. ``post_cts.tcl`` then delays the lanes'
pins to the top's registers with up to 10 buffers on the trunk.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers, mean (ns)
     - Lane pins (ns)
     - Setup after repair (ns)
     - Hold after repair (ns)
   * - ``54cee2c``
     - 4.437
     - 1.844
     - -0.202 (19)
     - -0.044, 30 hold buffers
   * - ``7081640``
     - 5.421 (5.111 to 5.844)
     - 2.772
     - -0.141 (10)
     - +0.050, 2,819 hold buffers
   * - ``402dba7``
     - 5.449 (4.322 to 6.045)
     - 2.770
     - -0.014 (2)
     - -0.161, 156 hold buffers
   * - ``5b3b62d``
     - 4.665 (4.340 to 5.184)
     - 2.085
     - -0.141 (8)
     - +0.050, 1,922 hold buffers

At ``7081640`` the trunk's end fed a repair buffer that the builder had put
on the long net from the port to its roots, 1 mm north of the trunk's end,
and a second one from there, 0.72 ns in all. ``post_cts.tcl`` takes those
out since ``b6c91ca``. On the placement of ``7081640``, which ``5b3b62d``
repeats exactly, that brings the top's registers 0.76 ns earlier (mean 4.665
ns) and the lanes' pins to 2.085 ns. The run at ``402dba7`` had another
placement, whose tree the builder balanced to the same depth with 18 buffers
ahead of the ungated branch. The top's own registers still spread over
0.84 ns at placement, so flat skew (0.6 ns) is not met by this tree, and the
latest register (5.184 ns) is over the flat insertion of 5.1 ns.

Global routing
--------------

``54cee2c``: 255 overflows after 15 extra iterations, and the incremental
route after power recovery stops on any overflow::

   Metal2          268450        187675           69.91%             0 /  1 /  5
   Metal3          475873        337639           70.95%             2 /  0 / 41
   Metal4          667459        356745           53.45%             0 /  5 / 39
   Metal5          822876        297112           36.11%             3 /  0 / 160
   TopMetal1         117525         20231           17.21%             0 /  1 / 10
   Total          2352183       1199402           50.99%             5 /  7 / 255
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay at the arms' mouths, where the spine meets the band
between each arm's SRAMs (x 2000 to 2100 um and 1000 to 1100 um). 70 of its
207 gcells had no capacity at all. Their nets reach hold and input buffers
placed in the one row left between each arm SRAM's halo and the lane's
halo, under the SRAM's obstruction. The halo now runs on to the lane's halo
(``7081640``), and global routing gets 50 extra iterations.

``7081640``: the overflow fell from 140 gcells after 10 iterations to 101
after 30, 18 of them without capacity, nearly all at the east arm's mouth.
The run was stopped at iteration 39. The east arm held 4,727 cells (1,215 of
the solver, 1,172 of the output FIFO and 1,172 of lane 1's link receiver),
over a thousand of them beyond the SRAMs' outer ends, and 702 nets crossed
its mouth.

``402dba7`` kept the arms' dead ends free of cells. The solver's cells that
had sat there moved to the west arm's mouth, and the overflow rose to 902
gcells after 10 iterations and 780 after 20, 246 of them without capacity
and most of them over lane 0's corner beside its link pins. The run was
stopped, and the dead ends are open again (``a801e0c``).

Metal1 to Metal4 stop at the SRAMs, so only Metal5 and TopMetal1 cross the
strips, and Metal3 is the band's main horizontal layer at the mouths. Global
routing had kept half of Metal3's tracks for pin access (adjustment 0.5), and
from ``5b3b62d`` it keeps 30%, as it does of Metal4 to TopMetal1 at 15%. The
placement's own adjustments (0.3 on every layer) are unchanged, so the
placement is that of ``7081640``.

``5b3b62d``: with the placement of ``7081640`` and 70% of Metal3, global
routing converged after 25 extra iterations (33 gcells over after 10, 6 after
20) in 5 minutes 15 seconds of routing::

   Metal2          268644        197704           73.59%             0 /  0 /  0
   Metal3          651821        410326           62.95%             0 /  0 /  0
   Metal4          667739        337267           50.51%             0 /  0 /  0
   Metal5          823048        194372           23.62%             0 /  0 /  0
   TopMetal1         117663         18098           15.38%             0 /  0 /  0
   Total          2528915       1157767           45.78%             0 /  0 /  0

.. image:: abf_top_wide_congestion.png
   :width: 400

The map is global routing's usage at ``5b3b62d`` (``post_global_route.tcl``).
The lanes and the SRAMs read as full, since they block the lower layers.
Most of the spine runs at 80 to 100% of its tracks, so the solver's routing
has little room anywhere, not only at the arms' mouths.

Detailed routing
----------------

``make ... top-final`` on the same worktree went on from that global
routing. Detailed routing on 12 threads took 49 minutes and ended clean
after the antenna repair's reroutes::

   [INFO DRT-0199]   Number of violations = 38511.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 9047.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 8409781 um.
   Total number of vias = 848825.

On the extracted wires, before the first repair round, setup reads -2.705 ns
(TNS -313.5 ns) and hold -0.879 ns at slow. The worst setup path ends at
bank A's ``A_DIN[9]``. Its driver, ``u_solver/_5974_`` (``sg13g2_o21ai_1``),
stands 96 x 68 um from its only load, but the routed net carries 0.272 pF,
more than a millimetre of wire, so the gate takes 3.16 ns with a 4.05 ns
slew::

   u_solver/_5973_/Y (sg13g2_inv_1)                          0.083   11.013
   u_solver/_5974_/Y (sg13g2_o21ai_1)      0.272 pF  4.048   3.158   14.171
   u_solver/g_bank[0].u_bank/place35430/X (sg13g2_buf_16)    1.024   15.195
   u_solver/g_bank[0].u_bank/u_macro/A_DIN[9]                        15.237
   library setup time                                        0.711   12.532
                                                                    -2.705 slack

Both ends lie at the west arm's mouth, where global routing converged only
by detours, and the SRAM's clock comes off the ungated branch, whose
``clkbuf_4_4_0_clk_core_regs`` drives 0.367 pF there. The worst hold path
is the same pairing seen from the other side: bank B's ``A_DIN[19]`` needs
0.932 ns of hold at slow, and the SRAM's clock (5.49 ns, on the ungated
branch) is 1.5 ns later than that of the register that launches the data
(3.99 ns, behind a gate). The first repair round found 356 slew, 24 fanout
and 4 capacitance violations and 790 setup endpoints, and ended at setup
-2.011 ns (24 endpoints) and hold -0.341 ns with 156 hold buffers; the
rebuffering of the worst net failed (RSZ-0075).

The floorplan check on the placed top at ``5b3b62d`` (``scripts/check_floorplan.py
--top``) passes every item but two: the starting utilization is 55.4%, over
the 45% at which the top has routed before, and the die is over its goal::

   FAIL top: starting utilization 55.4% is over 45%
   FAIL top: the die is 7856458 um2, over the goal of 7400000 um2

Repair rounds and ECO
---------------------

Each repair round extracts the routed top, repairs it and routes the
touched nets again. The reroutes stay clean, but they lengthen nets again
through the full spine, so the extracted slack at the start of each round is
worse than at the end of the one before:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at the start (ns)
     - Setup after repair (ns)
     - Hold after repair (ns)
   * - first repair round
     - -2.705
     - -2.011 (24)
     - -0.341, 156 hold buffers
   * - second repair round
     - -3.81
     - -0.961 (73, ``u_collector/word_data[22]``)
     - +0.050, 220 hold buffers
   * - ECO stage, first round
     - -4.09 (152 slew pins)
     - -1.087 (78)
     - +0.050

The ECO stage then aborted in OpenROAD (Signal 6, an assertion in its
timing graph, under ``sta::Properties::getProperty``) in the walk over the
hold paths that mends leftover hold endpoints with delay cells. The same walk
aborts on the lane's final database in a session of its own, so the pass is
dropped (``67696a0``) and leftover hold endpoints are left to the report.
The stage runs again from the second repair round's database. What these figures show is that
the top cannot close by repair on this placement: the spine is used at 80 to
100% of its tracks, so every rerouted net detours, and the clock's ungated
branch puts the SRAMs 1.5 ns after the gated registers that feed them.

Final database
--------------

The restarted ECO stage ran both rounds: the first read -4.09 ns and left
-1.087 ns, the second read -1.70 ns and left -1.080 ns (28 endpoints,
``u_collector/word_data[22]``), hold +0.050 ns, and its reroute ended with no
violation. Fill, the final database and the GDS followed
(``6_final.odb``, ``6_final.gds`` at ``67696a0``).

.. image:: abf_top_wide_layout.png
   :width: 480

Sign-off on the final database
------------------------------

``signoff run signoff/abf_top.toml --only
slack,clocks,electrical,size,macros,placement,routing`` on that database
(excerpt in ``runs/abf_top_wide_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, slow, func
     - -2.231 ns, 997 endpoints (``gen_link[0].u_rx`` to a collector clock gate)
   * - recovery, slow, shift
     - -2.689 ns from ``rst_core_n``
   * - hold, fast
     - +0.066 ns
   * - port skew, ``clk_core``, slow
     - 0.860 ns against 0.5 ns
   * - slew, slow
     - 499 pins over (worst 2.626 ns at the output FIFO's ``A_DIN[4]``)
   * - routing
     - 2 clock nets open (``clknet_1_0_0_clk_core``, ``clknet_0_clk_fabric``)
   * - macros, placement
     - pass
   * - size
     - 76,996 cells against 57,000

Sign-off's extraction at slow is 12% heavier than the flow's, so setup reads
1.15 ns worse than the flow's last figure. The two open clock nets are new
defects of the ECO's reroutes and have not been traced. DRC, LVS, IR,
antennas and the function checks were not run on this database.
