Lane: first whole sign-off run
==============================

The whole sign-off command ran once on the lane from its first back-end pass
(the routed database of the lane first pass record). That layout was built
from an early netlist, before the multipliers were split into registered
partial products, before the link endpoints replaced the skid buffer and
before the moment record's word 0 took its final form. The run therefore
judges a layout that is older than the RTL, and several failures come from
that alone. It was made with a copy of the lane's configuration whose
``[files]`` pointed at that database.

Verdict: ``SIGNOFF FAIL abf_lane``, 18 checks passed. Passed: lock, design,
size, placement, antenna, bench, crossings, grid, coverage, equiv,
parasitics, corners, macros, exceptions, constrained, sdc, routing, lvs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -2.594 ns at slow (705 endpoints), recovery -0.668 ns, hold -0.122 ns at fast
     - single-cycle MACs of the early netlist, the reset tree, hold into the SRAM address pins after extraction
   * - clocks
     - port register skew 0.668 ns against 0.5, clock slew 222 ps at typical against 150
     - the tree's skew of 1.09 ns (lane first pass record)
   * - electrical
     - 180 pins over 0.8 ns at slow, SRAM outputs at 106 fF against the view's 64 fF, fanout 16 on two clock buffers
     - no repair after routing, the SRAM views' capacitance limit, gated clock buffers
   * - drc
     - 8 TV1.a (TopVia1 width) at one place
     - the grid's TopVia1 where Metal5 and TopMetal1 straps meet
   * - gatesim, rtl, power, ir
     - the netlist does not match the RTL (word 0 of the moment record)
     - layout older than the RTL
   * - mutants
     - 22 of 30 caught at the lane (the top's run catches 26 of 30 and 20 of 20)
     - survivors inside the lane that the top's ports do not show
   * - structure
     - ``scan_mode`` unread
     - the lane has no reset synchronizer, so nothing reads it
   * - record
     - no row in ``runs/signoff.csv``
     - the run was not recorded

The failing items, as the command printed them, are in
``abf_lane_signoff_failures.txt``. Not run: the same command on a layout of
the current RTL, and the top's whole run.
