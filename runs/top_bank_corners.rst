Top: room in the spine's corners beside the bank SRAMs, and a setup-only route repair
=====================================================================================

The build from an empty folder at ``d232883`` (``runs/top_clean_build.rst``)
stopped in the route repair's reroute, with most of its violations in the
spine's north-west corner, where bank SRAM 0 ends beside the spine and
lane 0 closes the corner from above. Two changes to the flow address that
corner, and both levels were built again from an empty build folder by
``make top-final``:

- ``694036b``, floorplan: each bank SRAM's end beside the spine gets a
  keep-out (a placement blockage with its rows cut) 100 um into the spine,
  from 10 um below the SRAM's pin halo to 15 um above the lane's halo. The
  floorplan stage printed x 1075.20 to 1175.20 um (west) and x 1895.36 to
  1995.36 um (east), y 1393.16 to 1503.12 um. No stage can place a cell
  there, so the tree stage, the repairs and the ECO stages put their buffers
  elsewhere, and the corner's Metal2 serves the wires that pass through.
- ``1ace2fc``, route repair: the repair mends setup only. Hold is mended by
  the ECO stage and again by the hold stage, and the 446 hold buffers of the
  earlier repair gathered at the bank SRAMs' address inputs in the same
  corner. A trial of the earlier build's repair without hold, on a scratch
  copy and not recorded, reached the same -0.727 ns and its reroute fell
  from 28,585 to 2,748 violations by its third pass, where the recorded
  reroute stood at 7,615.

The RTL is that of ``447611e`` (the netlist of ``7c5145a``); no RTL changed.

The lane
--------

The lane took 64 minutes from an empty folder to its views (8 threads).
Its whole sign-off run (``signoff run signoff/abf_lane.toml -j 4
--record``, 20 minutes) ended::

   SIGNOFF PASS abf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.123 ns and hold +0.017 ns, as before; its power reads
19.111 mW against 19.106 mW in the earlier record.

The top
-------

Figures are the flow's own timing at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global placement, resizing, detailed placement
     - the resizer's last repair ends at 0.000 ns; cells whose origin lies
       in x 1100 to 1180 um, y 1400 to 1500 um: 318 um2 of 8,000 um2
       (7,791 um2 in the earlier build)
   * - tree stage with its repair
     - -0.179 ns (TNS -1.7 ns) before the hold repair; 2,421 hold buffers;
       2,690 new or moved cells legalized, 1,069 beyond 20 um, farthest
       259.1 um; 49 resizes undone, 33 buffers bypassed
   * - global routing
     - no overflow; Metal2 61.9%, Metal3 52.0% of their resources
   * - detailed routing
     - 0 violations after three antenna rounds (77.6 min at 12 threads);
       the last 131 markers of its fifth pass all lay in x 1100 to 1200 um,
       y 1500 to 1600 um
   * - route repair, before its repair
     - -3.42 ns, TNS -574.75 ns, hold -0.16 ns
   * - route repair, after its repair (setup only)
     - -0.651 ns at 55 endpoints, TNS -13.4 ns; 219 resizes and 139 buffers
       for slew and fanout, 989 resizes and 408 pin swaps for setup; 3,192
       nets routed again

Where the reroute sticks now
----------------------------

The reroute went the way of the earlier one, one corner further north:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations (log)
     - Markers in the pass's report
     - Of them in x 1100 to 1200 um, y 1500 to 1600 um
     - Pass ended
   * - 0
     - 38,457
     - no report
     -
     -
   * - 1
     - 19,339
     - 13,700
     - 6,598
     - 09:33
   * - 2
     - 18,106
     - 13,524
     - 5,963
     - 09:41
   * - 3
     - 12,838
     - 12,418
     - 8,391
     - 10:21

The third pass took 40 minutes on about one thread, and its markers in that
window rose, so make was stopped in the fourth pass. Most markers are again
Metal2 shorts and spacing (9,289 of 12,418 in the third pass), on engine 0's
nets and its gated clock leaves. The 20 um squares at x 1130 to 1150 um,
y 1500 to 1560 um, just above the free corner's top edge (y 1503.12 um) and
east of its east edge (x 1175.20 um), hold the most.

Why the corner fills
--------------------

Cell area whose origin lies in a window, against the window's area (the
window x 1075 to 1400 um, y 1380 to 1800 um includes the free corner's
11,000 um2):

.. list-table::
   :header-rows: 1

   * - Database
     - x 1075 to 1200 um, y 1500 to 1620 um
     - x 1075 to 1400 um, y 1380 to 1800 um
     - spine centre, x 1200 to 1900 um, y 1000 to 1400 um
   * - placed (``3_place.odb``)
     - 55.8%
     - 64.6%
     - 67.2%
   * - after the tree stage (``4_cts.odb``)
     - 82.2%
     - 82.1%
     - 77.0%
   * - routed (``5_2_route_detailed.odb``)
     - 83.7%
     - 82.9%
     - 77.1%

The tree stage adds 17.5 points of cells round the north-west corner and
10 points in the spine's centre. Of the 23,959 um2 that it added in the
larger window, 17,000 um2 are clock cells: sg13g2_buf_8 branches of engine 0's
split clock gates and of lane link 0's receiver, 109 copies of their clock
gates, and 93 of the balance delay buffers, with 284 hold buffers
(4,638 um2). Only 55 cells moved in from outside. The whole top's tree has
6,459 buffers of 152,350 um2, 846 of them balance delay buffers
(19,955 um2). The free corner therefore moved the full rows north rather
than emptying them: round the corner the spine holds engine 0's registers,
whose gated clocks the tree serves with many small branches.

The east corner, the mirror window x 1670 to 1995 um, y 1380 to 1800 um,
went from 61.1% to 67.6% in the tree stage, 8,756 um2 added. The clock
buffers in the two windows after the tree stage:

.. list-table::
   :header-rows: 1

   * - Clock buffers of
     - North-west window
     - North-east window
   * - engine 0
     - 374 (8,822 um2)
     - 17 (401 um2)
   * - engine 1
     -
     - 136 (3,208 um2)
   * - balance delay
     - 87 (2,052 um2)
     - 41 (967 um2)
   * - link receiver 0 or 1
     - 68 (1,604 um2)
     - 1 (24 um2)
   * - ungated clk_core
     - 49 (1,156 um2)
     - 48 (1,132 um2)

Engine 0's registers gather round the north-west corner, where engine 1's
spread further from the north-east one, and the tree's branches follow
them.

A trial of a density limit round the corners
--------------------------------------------

One relief was tried on a scratch copy, outside make's build folder and not
in the flow: the same flow with a partial blockage at 45% of the free
sites over x 1075.20 to 1425.20 um (and 1645.36 to 1995.36 um in the east),
y 1393.16 to 1835.12 um, round each free corner, which, like the arms'
partial blockages, serves global placement only. The netlist and the lane
are those of the build above. Judged at the tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build above
     - Trial
   * - global placement's timing-driven worst slack
     - -0.229 ns
     - -1.145 ns
   * - placed, x 1075 to 1400 um, y 1380 to 1800 um
     - 64.6%
     - 30.9%
   * - placed, spine centre
     - 67.2%
     - 75.0%
   * - after the tree stage, x 1075 to 1400 um, y 1380 to 1800 um
     - 82.1%
     - 39.3%
   * - after the tree stage, spine centre
     - 77.0%
     - 86.1%
   * - tree stage, before its hold repair
     - -0.179 ns, TNS -1.7 ns
     - -0.71 ns, TNS -7.98 ns
   * - hold buffers; cells legalized (beyond 20 um, farthest)
     - 2,421; 2,690 (1,069, 259.1 um)
     - 4,003; 4,290 (1,982, 354.7 um)
   * - global routing
     - no overflow
     - no overflow

Global placement kept the held windows at about 31 to 34%, well under the
limit, and put the cells in the spine's centre, which the tree stage then
filled to 86%; paths grew longer and the hold repair needed 65% more
buffers. That limit is not taken into the flow. What the figures point to
is the tree's area round engine 0's registers (the clock cells above)
rather than the placement's: fewer and smaller branch buffers on engine 0's
split clock gates, or the balance delay buffers kept out of the spine's
crowded part, would leave room without moving the logic. Neither was
tried.

What was not done
-----------------

- No stage after the route repair ran on either database, and no sign-off,
  equivalence check or own check ran on a layout of this RTL.
- The whole pipeline from an empty build folder on this machine is the
  lane to its views (64 minutes) and its sign-off (20 minutes), the top to
  its route repair (2.1 hours), the route repair, six stages after it that
  took about 2.7 hours on the earlier builds, and the top's whole sign-off
  (about 100 minutes at 4 jobs).

Excerpts: ``runs/abf_top_bank_corners_drc.txt`` (the reroute's markers per
pass and the repair's timing) and ``runs/abf_top_bank_corners_congestion.png``
(global routing's congestion map of the build above).
