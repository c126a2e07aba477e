Top trial placement
===================

The first placement of ``abf_top`` used the top RTL at commit ``d840e3c``
(first-pass solver) and a lane abstract written from the lane's placed
database, before the lane had a clock tree. The floorplan script sized the
die from the lane abstract (1062.72 x 1058.40 um), the 810 um spine and the
top's cell area at 56%.

.. image:: abf_top_place.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2988.00 x 2489.78 um (7.44 mm2, 1.2:1)
   * - top cells after placement
     - 102,365 (87,250 without buffers), of which the two solver engines hold 31,796 and 33,166
   * - placement density
     - 63.7%
   * - global placement overflow
     - 0.19
   * - setup WNS, TNS (slow corner, ideal clocks)
     - -1.67 ns, -25.8 ns
   * - SRAM read (output FIFO)
     - +0.52 ns
   * - link, top to lane (``rx_data``)
     - +1.54 ns
   * - ``mom_`` outputs
     - +2.97 ns

From the report of the worst paths:

.. code-block:: text

   u_lane2/scan_in[2] (abf_lane)           3.29    4.97   -1.67 (VIOLATED)
   u_solver/g_job[1].u_engine/s5_re[32]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.69    8.20   -1.51 (VIOLATED)

Diagnosis
---------

- The worst path is not real. The lane abstract came from a database with no
  clock tree, so its clock pin carries 1.2 pF and the views give a 2.66 ns
  clock path and negative clock-to-output times. Lane-to-top paths and hold
  at the top can be judged only from an abstract written after the lane's
  clock tree.
- The solver miss of -1.51 ns is the first-pass engine's term adder. The
  second-pass engine removes it (synthesis slack +0.66 ns).
- 13,355 slew violations sat on ``scan_en`` and ``scan_mode``, because the
  flow read the functional SDC, which holds both by case analysis. The flow
  now reads ``abf_top.flow.sdc``, which leaves them free.
- The top has about 2.7 times its 38,000-cell planned size, almost all in
  the solver.

Not run: clock tree, routing, hold repair and the drop analysis of the top.
An early sign-off run on the placed database gave SIGNOFF PARTIAL with lock,
exceptions, constrained and sdc passing.
