Top: placement after the solver's timing cuts, and the tree in the arms
=======================================================================

The top's placement at ``ce0acea`` missed by 0.70 ns on 1,258 endpoints, most
of them on paths that were structurally longer than the period (bank inputs
from the engine's load sequencer, the finish stage into the vector
registers). The solver was changed in the RTL for them (``49add0e``) and its
arithmetic units were made smaller (``53e12b6``). The top was then
synthesized and placed from committed files with ``make BUILD=...
TOP_LANE_VIEWS=... top-cts`` on 6 threads, from a clean checkout of
``df84107``, whose RTL is that of ``49add0e``. The lanes are the fourth
pass's views (``fd1f71e``). Timing is from ``flow/abf_top/report_place.tcl``
at the slow corner with ideal clocks, OCV, the aging derate and uncertainty,
on placement parasitics.

.. image:: abf_top_timing_cut_place.png
   :width: 480

Placement
---------

::

   floorplan: die 2960.64 x 2467.08 um (7304136 um2, aspect 1.2001), spine 810.24 um, arms 320.04 um tall, top utilization 61.2%
   [INFO GPL-0019] Utilization:                    70.316 %
   tns max -1.48
   wns max -0.35
   u_solver/g_bank[1].u_bank/u_macro/A_DIN[34]            7.63    7.98   -0.35 (VIOLATED)
   u_solver/g_bank[1].u_bank/u_macro/A_DIN[45]            7.54    7.76   -0.22 (VIOLATED)
   u_solver/g_job[1].u_engine/recip_mantissa[2]/D         6.66    6.86   -0.20 (VIOLATED)
   u_solver/g_job[1].u_engine/home_value[2]/D             6.66    6.86   -0.20 (VIOLATED)
   failing endpoints listed: 11
        6  u_solver/g_bank[1].u_bank
        5  u_solver/g_job[1].u_engine

The placement is within 5% of the period (-0.36 ns). The same make, run
before in a build folder of its own, gave the same figures. The load
sequencer's paths to the banks no longer fail, and the finish stage now
fails only into the registers that it still writes directly. The worst path
runs from engine 1's ``finish_right`` through three ``sg13g2_buf_1`` (1.2 ns
of fanout buffering), the right shift and the bank's write data to the
macro's ``A_DIN``, whose pin stands in the east arm::

   finish_right[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        0.429    0.429
   place48713/X (sg13g2_buf_1)                            0.307    0.943
   place48711/X (sg13g2_buf_1)                            0.336    1.610
   u_bank/place37968/X (sg13g2_buf_8)                     0.183    7.831
   u_bank/u_macro/A_DIN[34]                               0.150    7.980
   library setup time                                    0.578    7.630
                                                                 -0.351   slack (VIOLATED)

Tree stage
----------

The tree stage split the clock gates (307 gates, 746 copies for groups wider
than 200 um), and the builder inserted 953 delay buffers for ``clk_core``.
Legalization then failed::

   [INFO DPL-0034] Detailed placement failed on the following 106 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 106 cells lie in the west arm, 51 of them engine 0's vector registers
and 42 of them the builder's ``sg13g2_buf_16``, several on one site. The arm
beyond the SRAMs is a dead end 270 um long, reached only through the
channels round the SRAMs, and the placer had filled it like the spine: its
routability mode raised the target density from 0.71 to 0.93 to make up for
the cells that it inflated, and many 40 um bins of the arms and the spine
stood at 99%.

A second placement with the routability mode off and a density of 0.73 (a
run-time copy of ``place.mk``, not committed) spread the cells evenly, but
it placed worse (-0.44 ns, 37 endpoints) and its tree stage failed the same
way, on 160 cells, again all in the arms (the east arm's channel and the
west arm's end).

The spine legalized in both. The arms are now held to 50% of their free
sites by partial placement blockages from ``floorplan.py``, and the builder's
buffers stop at ``sg13g2_buf_8`` (``6b91de5``). This raises the spine's share
of the cells: global placement reads 75.0% of the free sites instead of
70.3%.

Arms at half density
--------------------

The top of ``6b91de5``, whose RTL is that of the engine's area pass
(``758aea8``, 83,291 cells), was made the same way. Its detailed placement
failed at once::

   [INFO DPL-0034] Detailed placement failed on the following 5726 instances:

The detailed placer reads a partial blockage as a full one, so the cells
that global placement had put in the arms had nowhere to go. The arms'
blockages are now taken out after global placement, together with the hold
on the read registers (``720fd1b``; ``4fc2cb4`` keeps the keep-outs, which a
first version also took out). The failed database was mended with that step
on the resized placement and finished from detailed placement by hand with
the flow's own targets. Placed at slow with ideal clocks::

   tns max -2.40
   wns max -0.17
   failing endpoints listed: 36
       27  u_solver/g_job[1].u_engine
        3  u_solver/g_job[0].u_engine
        3  u_solver
        2  u_solver/g_bank[1].u_bank
        1  gen_link[0].u_rx

The worst endpoints are engine 1's load sequencer (``load_remaining``,
``load_word``, ``stream_column``), 0.17 ns short.

The tree stage then split the gates into 1,315 copies, and the builder
inserted 1,501 delay buffers. Legalization failed on 36 flops at the spine's
edge beside a lane halo, within its default reach of 500 sites and 100
rows. With a reach of 600 um across and 800 um along the spine
(``pre_cts.tcl`` at ``1f5342a``) every cell was placed, but only by moving
the cells round the tree's new ones::

   [INFO DPL-0005] Max displacement: +/- 1250 sites horizontally, +/- 211 rows vertically.
   Diamond Move Success:         109247 (100.00%)
   average displacement       26.3 u
   max displacement          490.5 u
   original HPWL         7764714.0 u
   legalized HPWL       11375254.6 u
   delta HPWL                   46 %
   balance: 8 delay buffers; lane pins at 2.413 ns, lane registers near 4.850 ns, top registers at 5.026 ns, gap -0.176 ns (slow)

The tree itself, written before the repair (``4_1_tree.odb``, post_cts.tcl
of ``aa97d6c``) and read by ``flow/abf_top/report_clock.tcl``::

   top clk_core sinks: 14484, earliest 4.540 ns, mean 5.026 ns, latest 5.932 ns
   lane clock pin u_lane0/clk_core: 2.407 ns
   delay buffers in the clock trees: 1509

The top's registers spread over 1.39 ns against the flat skew of 0.6 ns, and
the latest is over the flat insertion of 5.1 ns. With propagated clocks,
``report_place.tcl`` read setup at -7.03 ns on 2,044 endpoints, worst from
``u_solver/round_robin`` to ``start_trace`` through ``sg13g2_buf_1`` and
gates driving 0.05 to 0.09 pF each, with 0.5 to 0.75 ns of slew: the
legalization had pulled the solver's control apart. The repair that follows
the tree took setup to -2.13 ns on 2,689 endpoints and added 2,755 hold
buffers in 15 minutes, and the legalization after it failed on 18 cells at
the north and south edges. The wider reach was taken back (``07bdb9e``), so
the stage fails plainly rather than degrade the placement.

The cause is the spine's density. At 75% of its free sites, with the arms
held to half, there is no room for about 1,300 gate copies, 1,500 delay
buffers, the leaf buffers and the hold buffers. The tree needs the spine at
about the density at which it was first built on the earlier solver (46% of
the top's area), that is a smaller top or a larger die.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``df84107``
     - ``6b91de5`` to ``1f5342a``, arms at 50%
   * - cells at synthesis
     - 85,682
     - 83,291
   * - placement utilization (free sites)
     - 70.3%
     - 75.0%
   * - WNS at slow, ideal clocks
     - -0.35 ns
     - -0.17 ns (36 endpoints)
   * - tree stage
     - DPL-0036, 106 cells
     - DPL-0036, 36 cells; with a wider reach legalized at +46% wire length,
       skew 1.39 ns, setup -7.03 ns before repair

Not run: routing and sign-off of these placements.
