Lane first pass: grid, clock tree and routing
=============================================

This run took the face lane from a new floorplan grid through the clock tree,
global and detailed routing to the final database, GDS and views. It used the
early netlist (38,000 cells after placement, 4,058 scan flops, three SRAMs),
whose single-cycle MACs fail setup by about 2 ns at the slow corner. Those
paths belong to the RTL and are left out of the diagnosis below. The run was
made in a copy of the lane's build folder with the flow changes listed at the
end, on top of the committed placement flow.

Power grid
----------

The first grid with Metal5 straps over the logic stopped in pdngen::

   [WARNING PDN-0178] Remaining channel (9.6000, 7.3400) - (834.2400, 22.9000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east to west, like the Metal1 rails. In one grid pdngen takes
the next strap layer above the rails as the layer they must join, and a
horizontal strap never crosses a rail, so it found every rail unjoined and
its channel repair failed. With the rails joined to TopMetal1 and the Metal5
straps in the same grid, the result was the same (76 channels), and with the
rails joined to Metal5 the whole core was one channel. The grid had therefore
been cut back to rails, TopMetal1 straps and the SRAM grid.

The fix keeps the rails in the core grid, joined by via stacks to the
TopMetal1 straps (4 um every 75.6 um, the supply pins), and puts the Metal5
straps in a second grid of the same voltage domain that joins them to
TopMetal1 alone. Each 2 um strap is centred on a rail of its own net, VDD and
VSS five rows apart at a pitch of 37.8 um, so no rail's via stack meets a strap
of the other net. The SRAM grid is unchanged (Metal5 every 20 um across the
Metal4 pins).

.. list-table::
   :header-rows: 1

   * - Grid
     - Metal5 straps (VDD / VSS)
     - Metal5 length, VDD (um)
     - check_power_grid
   * - before (rails, TopMetal1, SRAM grid)
     - 15 / 15, over the SRAMs only
     - 9,383
     - connected
   * - after (second grid for Metal5)
     - 53 / 51
     - 29,947
     - connected, no PDN warning

Clock tree
----------

With no buffer list the tree builder chose ``sg13g2_buf_16`` for every
stage::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   Design area 832658 um^2 76% utilization.

The area rose by 71,000 um2 and legalization moved every cell (average
7.4 um, up to 568 um, HPWL +26%). We now offer ``sg13g2_buf_2``, ``_4`` and
``_8`` only and space the trunk's buffers 200 um apart, with clusters of eight
for the fanout limit. Legalization then moved cells 0.9 um on average (HPWL
+4%).

The constraints drive ``clk_core`` from ``sg13g2_buf_2``, and the tree's two
roots lie far from the pin, so the root net's slew was 0.414 ns at the first
root buffer. A buffer inserted beside the pin before the tree was skipped by
the builder (``CTS-0105 ... already has clock buffer``) and left 4,000 sinks
unbalanced, so the buffer now goes in right after the tree, in POST_CTS_TCL.
The root net from the pin, the trunk from that buffer and the nets of the
roots carry a rule of twice the minimum width and spacing on Metal4 and
Metal5, and global routing keeps every inner net of the tree on Metal4 and
Metal5. The SDC is read again after the tree, then setup and hold are repaired
and the cells legalized.

Figures from our own scripts at the slow corner, functional mode, late
arrival of the rising edge, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - SRAMs against the register mean (ns)
     - Worst clock slew (ns)
   * - default buffers, distance 100 um
     - 3.256
     - 0.755
     - +0.44 to +0.49
     - 0.414
   * - buffers 2/4/8, distance 200 um
     - 3.115
     - 0.745
     - +0.35 to +0.37
     - 0.413
   * - with the buffer at the pin (this run)
     - 2.988
     - 0.747
     - +0.32 to +0.39
     - 0.280
   * - lane share
     - 2.0
     - 0.2
     - within the skew
     - 0.4

The slew limit is met. Skew and insertion are not. The registers spread from
2.24 to 2.97 ns (10% to 90%: 2.36 to 2.82 ns), in two populations. Most
registers sit behind two levels of clock gates (a unit's gate, then the
inferred gates of its enables), and the builder balances the free and the
gated branches with chains of whole ``sg13g2_buf_8`` delay buffers (123 of
them, up to 15 in a row in front of an SRAM). That step is coarse, and it
also holds the SRAM clock pins about 0.35 ns after the register mean. Setting
``-balance_levels`` or ``-delay_buffer_derate 0`` left the tree unchanged, and
``-no_insertion_delay`` took the SRAMs 1.2 ns early (skew 1.79 ns). A trial
script that put a delay cell in front of each early leaf net chased its own
target and ended with 898 cells and 0.84 ns of skew, so it was dropped.

Timing repair
-------------

Hold was repaired with ``sg13g2_dlygate4sd3_1`` delay cells (466 after the
tree, 14 more at global route). The worst hold slack left is on an ``rx_``
input path into the skid register (-0.012 ns at global route). Setup repair
after the tree strung 35 ``rebuffer`` cells in a row onto one side path of the
moment accumulator (a placement estimate of -6.1 ns on that path); the repair
at global route removed 131 buffers again. Repair at global route spent over
ten minutes on the RTL's MAC endpoints without gain, so it now works on the
worst 5% of the failing endpoints only.

Routing
-------

Global routing finished with no overflow on any layer
(``abf_lane_congestion.png``). Metal2 is the fullest layer at 68%::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           77937         52903           67.88%             0 /  0 /  0
   Metal3          143531         84145           58.62%             0 /  0 /  0
   Metal4          191879         65771           34.28%             0 /  0 /  0
   Metal5          219339         43448           19.81%             0 /  0 /  0

The guides of the trunk nets lie on Metal4 and Metal5, with Metal1 to Metal3
only at their pins.

Detailed routing converged to no violation in seven iterations (10,024
after the first). Antenna repair then found five violations, added six
diodes, and the second pass ended clean as well::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

Fill used the plain fill cells only, and the GDS was streamed with the
flow's ``.lyt``. On the routed lane the trunk is on Metal4 and Metal5 at
0.40 um (the root net keeps 10.5 um of Metal3 from the pin at the die edge to
the core edge). After extraction our scripts give, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed lane
     - Lane share
     - Flat limit
   * - insertion (ns)
     - 3.233 (an SRAM)
     - 2.0
     - 5.1
   * - skew over registers and SRAMs (ns)
     - 1.092
     - 0.2
     - 0.6
   * - registers alone (ns)
     - 2.141 to 3.185, mean 2.533
     -
     -
   * - SRAMs against the register mean (ns)
     - +0.59 to +0.70
     - within the skew
     -
   * - clock slew, slow / fast, both modes (ns)
     - 0.354 / 0.251 (SRAM clock pins)
     - 0.4
     - 0.4

The delay chains in front of the SRAMs gained on the rest once the trunk was
on wide Metal4 and Metal5, so the SRAMs moved further from the mean than
placement showed.

Figures by stage
----------------

Slow and fast corners were loaded together in the flow's sessions. The tree
row is from the repair log after POST_CTS_TCL, the others from the stage
reports (the final one on extracted parasitics). WNS and TNS are dominated
by the RTL's MAC and moment accumulator paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area (um2)
   * - placement (new grid)
     - -2.297
     - -327.9
     - -0.420
     -
     -
     - 761,609
   * - clock tree and repair
     - -1.591
     - -225.5
     - -0.122
     -
     -
     - 805,946
   * - global route and repair
     - -2.983
     - -959.5
     - -0.013
     - 0
     -
     - 811,001
   * - final
     - -2.268
     - -583.1
     - -0.210
     -
     - 0
     - 811,034

The views were written for slow, typical and fast, each in its own session
from constraints without a driving cell on ``clk_core``. Their clock to
``tx_valid`` is 3.18, 2.02 and 1.37 ns. The LEF has its VDD and VSS pins on
TopMetal1.

What failed or went unchecked
-----------------------------

- Skew and insertion miss the lane's share (1.09 against 0.2 ns, 3.23
  against 2.0 ns), and skew misses the flat 0.6 ns as well. The SRAM clock
  pins are late, not early. The next step is a tree that does not balance
  the gated branches by delay chains, or fewer levels of gating.
- Hold at the fast corner is -0.210 ns after extraction, on a path into
  ``u_store/u_store_odd/u_macro``, where the late SRAM clock costs the most.
  The flow repairs hold only on estimated parasitics.
- 119 pins are over the 0.8 ns data transition after routing, most of them
  on the SRAM read and address nets (``u_store/place23181/A`` at 1.32 ns).
  The flow has no repair after detailed routing.
- The flow's own static IR report reads a worst drop of 4.87% on VDD and
  4.51% on VSS (0.5 mV on average) against the lane's 1.5%. Sign-off's
  analysis was not run.
- Setup misses by 2.27 ns on the RTL's paths. Repair after the tree strung
  rebuffer chains on some of them, and the worst final path still goes
  through the moment accumulator.
- The KLayout DRC and LVS decks and ``signoff run`` were not run on this
  lane. The router's own check is the DRC count above.
- The run used the early netlist. The flow has not yet been run end to end
  through make on a new netlist.
