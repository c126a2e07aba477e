Top: build from an empty folder, and the route repair's stuck reroute
====================================================================

Both levels were built again from an empty build folder by ``make top-final``
on a new machine, with the RTL of ``447611e`` (the netlist of ``7c5145a``).
The flow is that of ``c8196d5`` with three changes to make and reporting
only, none of which alters a database:

- ``04cb626``: the top's detailed route is a make target of its own
  (``5_2_route_detailed.odb``), so that a stopped or changed route repair
  starts again from it instead of routing the top again.
- ``aefcf5b``: the top's synthesis waits for the routed lane's views at every
  corner. The first start stopped in ``synth_odb.tcl`` with
  ``cannot read file .../flow-lane/views/abf_lane_fast.lib``, because only
  the slow view and the LEF were prerequisites.
- ``d232883``: each pass of the route repair's reroute writes its violations
  (``-drc_report_iter_step 1``).

The lane
--------

The lane took 98 minutes from an empty folder to its GDS (8 threads). Its
whole sign-off run at ``d232883`` (``signoff run signoff/abf_lane.toml -j 4``,
not recorded) ended::

   SIGNOFF PASS abf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.123 ns and hold +0.017 ns, as at ``3b39c0b``.

The top up to its route repair
------------------------------

Every figure up to the route repair's reroute repeats the build by the flow
of ``c8196d5`` (``runs/top_dead_ends.rst``) exactly.

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - Time
     - Result (flow's timing, slow)
   * - synthesis (6)
     - 1.8 min
     -
   * - global placement, resizing, detailed placement (6)
     - 20.5, 4.1 and 1.0 min
     - -0.495 ns, 11 endpoints, TNS -4.0 ns
   * - tree stage with its repair (6)
     - 20.4 min
     - 2,895 hold buffers; 4,259 new or moved cells legalized, 1,956 beyond
       20 um, farthest 217.9 um; 78 resizes undone, 12 buffers bypassed
   * - global routing (12)
     - 5.4 min
     - no overflow
   * - detailed routing (12)
     - 61.7 min
     - 0 violations
   * - route repair, before its repair
     -
     - -1.77 ns, TNS -852.3 ns, hold -0.48 ns
   * - route repair, after its repair
     - 9 min
     - -0.727 ns, 43 endpoints, TNS -14.7 ns; hold +0.050 ns; 1,288
       resizes, 409 pin swaps, 446 hold buffers

The repair's legalization moved 1,858 cells, by 0.4 um on average and at most
209.3 um, and 4,294 nets were routed again.

Where the reroute sticks
------------------------

The reroute converges for a few passes and then stops in one corner:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations (log)
     - Markers in the pass's report
     - Of them in x 1000 to 1200 um, y 1400 to 1600 um
     - Pass ended
   * - 0
     - 38,975
     - no report
     -
     -
   * - 1
     - 15,152
     - 13,055
     - 5,569
     - 05:09
   * - 2
     - 13,593
     - 12,936
     - 5,585
     - 05:15
   * - 3
     - 7,615
     - 7,615
     - 5,188
     - 05:35
   * - 4
     - 5,874
     - 5,874
     - 4,761
     - 05:57
   * - 5
     - 5,602
     - 5,602
     - 4,761
     - 06:20

Elsewhere the violations fall to a few hundred, but in that window they
stay, and each pass takes over 20 minutes with 2 to 3 threads busy. Most
markers are shorts on Metal2 (7,638 of 12,936 in the second pass), and the
densest 20 um square (x 1120 um, y 1460 um) held 684 of them.

That window is the spine's north-west corner, where the west arm's bank SRAM
(``u_solver/g_bank[0].u_bank/u_macro``, x 280 to 1064 um, y 1406 to
1470 um) ends beside the spine and lane 0
(from y 1485 um) closes it from above. On the detailed-routed database the
cells whose origin lies in x 1100 to 1180 um, y 1400 to 1500 um have
7,791 um2 of area, against 8,000 um2 of window. The nets with the most markers are engine 0's, its clock
leaves among them (``clknet_2_1__leaf_...gated_clk_part17``), and the
repair's worst hold endpoint was that bank SRAM's ``A_ADDR[2]``, whose
hold buffers go into the same corner.

What was not done
-----------------

- The reroute had not converged when this was written, and make was left
  running. No stage after the route repair, no sign-off, no equivalence
  check and none of the project's own checks ran on this layout.
- The corner was not yet relieved. What the figures point to is room in
  the spine's corners beside the bank SRAMs' ends (a partial blockage held
  through the tree and the repairs, or hold buffers for the SRAM inputs
  placed along the SRAM's edge instead of at its corner), and neither was
  tried. Either changes the floorplan or the tree stage, so the top would
  be built again from there.
