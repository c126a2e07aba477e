Top: trial of the tree and global routing on the second placement
=================================================================

Before the RTL changes of ``dcd7f34`` reached the top, we tried the top's new
tree and routing stages (``flow/abf_top``) on the placed database of the top's
second placement (``1c0ac21``). The lanes were read from the views of the
lane's first routed pass, whose outline and pins match the abstract that the
top was placed with. Two settings differed from the committed flow, and the
run is kept as a trial only: the repair after the tree was left out (it had
run for 20 minutes at -1.17 ns with 6,089 failing endpoints, all in the MAC
that ``dcd7f34`` rebuilds), and so was the repair after global routing.

Tree
----

The tree builder took the lanes' clock pins as macro sinks with the
insertion delay of the lane's view, and balanced everything to the lanes'
internal registers:

- 570 delay buffers on ``clk_core`` (``CTS-0036``), 29 of them in one chain
  ahead of the register tree;
- lane pins reached at 2.89 ns (eight of the delay buffers in front of each
  lane), the top's registers at up to 6.30 ns at slow with placement
  parasitics, over the flat limit of 5.1 ns;
- a hold miss of -0.26 ns from ``u_lane1/tx_data[5]`` into the top's link
  receiver.

The lane's view in that trial carried the first pass's internal insertion of
1.90 to 2.89 ns (skew 1.09 ns). The tree depth follows the lane's own
insertion, so the top's figures depend on the second lane pass.

.. code-block:: text

   2.87 ^ delaybuf_157_clk_core/X (sg13g2_buf_8)
   2.89 ^ u_lane1/clk_core (abf_lane)
   ...
   3.99 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_8)
   6.30 ^ gen_link[1].u_rx/u_receive/port_data[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.26   slack (VIOLATED)

Global routing
--------------

With the adjustments of ``pre_global_route.tcl`` (Metal2 0.65, Metal3 0.5,
0.15 above), the router found overflow on its first pass and ran all 30 of
its extra iterations without clearing it. It then took the non-default rule
off 43 clock nets of the solver and started another 30 iterations. We stopped
it there, after 62 minutes. During placement the router's estimate had
already shown overflow on 53% of the tiles at a density of 70%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - After adjustment and blockages
   * - Metal2
     - 960,556
     - 311,233 (-67.6%)
   * - Metal3
     - 1,158,864
     - 555,206 (-52.1%)
   * - Metal4
     - 965,384
     - 773,604 (-19.9%)
   * - Metal5
     - 1,164,692
     - 955,176 (-18.0%)
   * - TopMetal1
     - 207,280
     - 135,002 (-34.9%)

Decision
--------

The top's die now starts at 45% utilization instead of 56%
(``flow/abf_top/floorplan.py``), which gives the solver's register files
about 30% more room (4.84 against 3.71 square millimetres outside the lanes). The third placement (``top_third_placement``)
uses it. Detailed routing was not tried on this database.
