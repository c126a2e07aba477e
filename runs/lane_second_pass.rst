Lane second pass: balanced clock tree and repair after routing
=============================================================

This run took the face lane from synthesis to GDS and views on the RTL with a
reset stage in front of every unit (``dcd7f34``), with the flow changes below,
and then through the whole sign-off command. The first routed pass and its
sign-off run (the lane first pass record and the lane's first whole sign-off
run) showed what to fix. Before the new RTL arrived we took the RTL of
``72155ad`` through the clock tree and global routing, and two of the causes
below were found on it.

The database is ``build/flow-lane/results/ihp-sg13g2/abf_lane/base/6_final.odb``
(GDS beside it), the views are in ``build/flow-lane/views`` and the sign-off
run is in ``build/so-lane-final``.

Clock tree
----------

The tree builder balances the gated branches against the free ones with
chains of whole ``sg13g2_buf_8`` (``delaybuf_*``), and its own delay model
overshoots. On the placed lane of ``72155ad`` it put ten delay buffers in front
of the free registers, up to twenty in front of the SRAMs, and sixteen in
front of a clock gate whose own subtree was 0.5 ns deep::

   delaybuf_69_clk_core/X ... delaybuf_84_clk_core/X    16 in a row, 0.103 ns each
   u_cov/_17314_/GCLK  arrival 2.661 ns, its registers 2.980 ns
   u_cov/record_info[4] (no delay chain above it)        2.266 ns

``clock_balance.tcl`` now runs after the tree (``post_cts.tcl``). The target is
the mean arrival of the registers that no chain delays. Each chain is
shortened from the root down, by whole buffers, as far as the earliest group
of sinks below it allows, and no chain is lengthened. Each pass is timed
afresh on placement parasitics.

Some gated nets (seven of ``72155ad``, five of ``dcd7f34``) had a first buffer
with a fanout of 16 or more, and the kit allows 8.
Such a buffer now gets twins beside it on the same input, and the loads are
shared out in groups of eight, so no branch gains a stage. Our first version
put the twins halfway to their loads, which loaded the clock gate's output to
0.399 ns of slew at the slow corner, 0.235 ns with the twins beside it.

.. list-table:: Tree at the slow corner (own scripts; placement parasitics unless routed)
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - SRAMs against the register mean (ns)
     - Worst clock slew (ns)
   * - first pass, routed
     - 3.233
     - 1.092
     - +0.59 to +0.70
     - 0.354
   * - stock tree, ``72155ad``
     - 3.116
     - 0.850
     - +0.27 to +0.45
     - 0.231 (typical)
   * - balanced, ``72155ad``
     - 2.553
     - 0.311
     - -0.04 to -0.07
     - 0.190 (typical)
   * - balanced, ``dcd7f34``
     - 2.682
     - 0.343
     - -0.03 to -0.08
     - 0.235
   * - balanced, ``dcd7f34``, routed
     - 2.819
     - 0.651
     - -0.07 to +0.33
     - 0.314
   * - lane share
     - 2.0
     - 0.2
     - within the skew
     - 0.4

The skew grew again in routing. The tree builder and our balancing both see
the straight distance between stages, and some stages sit on opposite sides
of an SRAM strip, which no layer crosses from north to south. Their nets run
round the strip's end::

   clkbuf_5_19_0_clk_core_regs  (518, 782)  arrival 2.448 ns, slew 0.199 ns
   clkbuf_leaf_9_clk_core_regs  (560, 567)  arrival 2.818 ns        (round u_store_odd)
   delaybuf_26_clk_core (578, 790) -> delaybuf_27_clk_core (566, 945)  0.262 ns (over u_store_even)

This is what leaves 49 register clock pins over sign-off's 150 ps at the
typical corner (``u_beam/pair[0]``, 267 ps) and the upper two SRAMs 0.31 and
0.33 ns late. It is not fixed yet. The next step is to balance again on
global-route parasitics, where the detours are known, and to keep each tree
stage on one side of a strip.

SRAM outputs
------------

In the first pass the placer left the wrapper registers 70 to 200 um from
their SRAM outputs, which drove up to 106 fF against the view's 64 fF. Each
output's register is now fixed under its pin before global placement (even
bits in the first row under the halo, odd bits in the next, since a scan flop
is 16.8 um wide and the pins stand 11.24 um apart) and released after it.
Sign-off's worst output load is now 10.2 fF, and the lane of ``72155ad``
placed at +0.16 ns instead of +0.03 ns.

Routing channels
----------------

With 14-row channels between the stacked SRAMs, global routing of
``72155ad`` overflowed at both ends of the channel between the snapshot
SRAMs (``abf_lane_second_grt.txt``). Every read and write net of the upper
SRAM runs along the channel to its ends. The channels now have 18 rows, and
the first route of ``dcd7f34`` was clean, but the incremental route after
timing repair overflowed by one track in four cells there (GRT-0232). A
region adjustment on the channels made the router underflow (GRT-0113) and
was dropped. Metal3 now gives up 40% of its tracks for pin access instead of
half, and every route of the pass ended with no overflow. The congestion map
is ``abf_lane_congestion.png``.

Repair after routing
--------------------

The flow had no repair after detailed routing, and the first lane ended with
180 pins over the transition limit. ``route_parasitics.tcl`` extracts the
routed lane in a session of its own, since extraction rewrites the router's
wires in memory and detailed routing then stops (DRT-1010).
``route_repair.tcl`` reads those parasitics, repairs transitions with a 5%
margin and timing, and routes again only the nets whose cells are new,
resized or moved. Two things are done there by script:

- Timing repair puts no hold buffer on a net driven by a port, and
  ``insert_buffer`` crashes on one. The link inputs, which missed hold by up
  to 0.11 ns in the first sign-off run, each get a delay cell in front of their
  port register.
- ``scan_mode`` is held by case analysis, so repair leaves its net alone, and
  it now reaches 12 reset-stage pins. It gets a buffer for each group of 8.

In the flow's session (slow and fast loaded together) the repair took setup
from -0.43 to -0.09 ns and hold from -0.14 to -0.02 ns, repaired 45 slews and
4 fanouts, added 201 hold cells, and 1,663 nets were routed again to no
violation (``abf_lane_second_route.txt``). The "before" figures already
include the new delay cells on the link inputs, unrouted.

Power grid
----------

The 8 TV1.a errors sat where a Metal5 strap on the core's top rail was cut
in half at the core edge, and its TopVia1 array overlapped the rail's own.
``pdn.tcl`` now moves the strap pattern up by two rows where it would end on an
edge rail. The kit's deck found no error in the new GDS.

The flow's 4.87% drop in the first pass came from its vectorless activity,
which pushed up to 0.44 mW into single product registers of the moment unit
and dropped 51 mV on one Metal1 rail. With a uniform activity of 0.15 the same
layout read 0.50%. Sign-off's analysis on the workload's activity gives 0.073%
(0.875 mV at 19.4 mW) against the lane's 1.5%.

Figures by stage
----------------

From the flow's own reports at ``dcd7f34`` (slow and fast in one session; the
tree row is after its repair, the final row on extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area (um2)
   * - placement
     - -0.04
     - -0.13
     -
     -
     -
     - 729,242
   * - clock tree and repair
     - +0.001
     - 0
     - -0.088
     -
     -
     - 765,906
   * - global route and repair
     - -0.19
     - -5.80
     - -0.098
     - 0
     -
     - 774,580
   * - detailed route and repair
     - -0.09
     - -0.18
     - -0.02
     - 0
     - 0
     -
   * - final
     - -0.19
     - -1.80
     -
     -
     - 0
     - 779,229

Before and after
----------------

.. list-table:: Sign-off (first whole run against this run)
   :header-rows: 1

   * - Item
     - First pass
     - Second pass
   * - setup, slow (ns)
     - -2.594 (early netlist), 705 endpoints
     - -0.477 func, 102 endpoints, TNS -16.08; -0.357 shift
   * - hold (ns)
     - -0.122 (fast)
     - +0.066
   * - port register skew (ns, at most 0.5)
     - 0.668
     - 0.278
   * - register clock slew, typical (ps, at most 150)
     - 222, 33 pins
     - 267, 49 pins
   * - data transition, slow
     - 180 pins over
     - 57 pins over, all SRAM inputs against their 0.595 ns
   * - capacitance, fanout
     - 8 and 5 pins over
     - none
   * - DRC
     - 8 TV1.a
     - 0
   * - static IR drop (at most 1.5%)
     - not run (workload failed on the old netlist)
     - 0.073%
   * - LVS, routing, antennas, grid
     - pass
     - pass

Worst paths
-----------

The worst setup path (``abf_lane_second_paths.txt``) starts at
``u_beam/shifted[3]`` and ends at ``u_beam/sample_re[5]`` through the beam
rounding, 6.98 ns of data, with its launch clock 0.44 ns later than its capture
clock. A ``sg13g2_buf_2`` there drives 265 fF. In shift mode the worst is
``rx_data[63]``: its delay cell and a repair buffer drive 44 fF to a port
register placed far from its pin, whose clock comes 0.2 ns before the mean.

What failed or went unchecked
-----------------------------

- Setup misses by 0.477 ns on 102 endpoints in functional mode and by 0.357 ns
  in shift mode, mostly through clock skew from the tree nets that detour
  round the SRAM strips.
- 57 SRAM input pins exceed their own 0.595 ns at slow, mostly address and
  write-enable nets of the hold cells in front of them. The repair after
  routing times the cells it adds without wires, so one round leaves some. The
  committed scripts add a second round and replace a link input's delay cell by
  a buffer where setup fails and hold has room. Both were tried on a copy of
  this routed lane (``build/flow-lane/scratch-eco2``): 5 link inputs eased,
  191 nets routed again, and in the flow's session setup went from -0.09 to
  -0.08 ns, hold from -0.02 to -0.01 ns and the pins over their transition
  limit from 13 to 5 (``A_ADDR[4]`` of the even SRAM still 0.82 ns). The
  delivered database has one round of the earlier script, and sign-off was not
  run on the copy.
- The flow's parasitics (the flow's extraction rules) read 10 pins over their
  transition limit where sign-off, at maximum RC, reads 57, so the repair after
  routing needs more margin on the SRAM inputs than it has.
- 49 register clock pins exceed 150 ps at typical, and the lane's skew (0.651
  ns) and insertion (2.819 ns) miss the shares of 0.2 and 2.0 ns. The clock
  trunk check also fails: the root net keeps 13.3 um of Metal3 from the pin,
  and two second-level nets 5.3 and 3.4 um.
- The bench fails ``test=registers`` (the solve went on past HOLD with the new
  DELTA), which also stops coverage and mutants and fails the gate-level run
  of that test. This is outside the lane's flow.
- The pending rows ``abf_lane:structure``, ``power``, ``ir``, ``drc`` and
  ``rtl`` no longer matched a failure, which failed those checks. They have
  since been removed. The run was not recorded.
- The flow's own report still uses vectorless activity for its drop (0.90% on
  VDD, 1.26% on VSS).
