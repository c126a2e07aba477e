Top: second placement, with the second-pass solver
===================================================

The top was synthesized and placed again at commit ``1c0ac21`` (the solver's
second pass, 433 cycles a solve), on the same floorplan script and the same
lane abstract as the trial placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (``d840e3c``)
     - Second (``1c0ac21``)
   * - synthesized cells of the top
     - 95,040
     - 131,092
   * - placed standard cells
     - 102,365
     - 139,122
   * - standard-cell utilization
     - 63.7%
     - 62.5%
   * - setup WNS, TNS at slow (ideal clocks)
     - -1.67 ns, -25.8 ns
     - -2.23 ns, -202.2 ns
   * - recovery WNS
     - +0.06 ns
     - -1.10 ns

The worst paths, from an OpenSTA session on the placed database
(``abf_top_place_worst_paths.txt``):

.. code-block:: text

   u_solver/g_job[1].u_engine/u_mac/partial_low[46]$_DFF_PN0_/D    6.70    8.93   -2.23 (VIOLATED)
   u_solver/g_job[0].u_engine/u_mac/term_re[31]$_DFF_PN0_/D        6.71    8.15   -1.44 (VIOLATED)
   u_solver/g_job[0].u_engine/u_mac/partial_low[58]$_DFF_PN0_/RESET_B    6.72    7.82   -1.10 (VIOLATED)

Diagnosis:

- The MAC's partial products (a 16 by 9 multiply in one stage) met timing
  with +0.66 ns at synthesis but miss by up to 2.23 ns once placed, because
  the second engine's operand registers are spread over the solver's region.
  The fix belongs in the RTL: another register in the partial products or a
  narrower slice, and the operand registers kept beside the MAC.
- The recovery miss is the core reset's tree: the placer built a chain of
  16 weak buffers from the reset synchronizer to the solver's 30,000 flops.
  A reset stage of its own in each large unit, released by the synchronized
  reset, cuts the tree into local ones.
- Hold of -2.39 ns and the lane paths come from the lane abstract, which has
  no clock tree, as in the trial placement.
- The top is 3.4 times its planned 38,000 cells. The second-pass solver holds
  the factor and the solve vectors in registers, which bought the cycles.

Not run: clock tree, routing and sign-off of the top.
