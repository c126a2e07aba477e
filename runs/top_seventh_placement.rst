Top: seventh placement, one factor register per scaling multiplier
==================================================================

The sixth placement missed the -0.36 ns aimed for by 0.04 ns, at the partial
products of engine 1's scaling multiplier, whose factor register also drove
the second multiplier. Each scaling multiplier now has its own factor
register (``9080af4``), kept apart by its module boundary in synthesis. The
top was synthesized and placed again at ``27dab02`` (flow as in the sixth
placement, with the stage settings split into their own files), reading the
lane third pass's views. Timing was read with
``flow/abf_top/report_place.tcl`` (slow corner, functional constraints, OCV,
aging derate, 220 ps of uncertainty, ideal clocks, placement parasitics);
the floorplan with ``scripts/check_floorplan.py --top`` (passes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth (``d6055bd``)
     - Seventh (``27dab02``)
   * - setup WNS, TNS at slow
     - -0.40 ns, -1.08 ns
     - -0.19 ns, -1.03 ns
   * - failing endpoints
     - 5, engine 1's ``u_scale_re``
     - 9, all in ``u_solver/u_newton/u_refine``
   * - hold WNS (ideal clocks)
     - -0.61 ns
     - -0.26 ns
   * - die, standard-cell utilization starting and placed
     - 3351.84 x 2793.08 um, 46.5%, 50.8%
     - 3354.72 x 2795.40 um, 46.4%, 50.6%
   * - cells after placement
     - 133,492 instances (synthesis)
     - 136,063

.. code-block:: text

   u_solver/u_newton/u_refine/product[38]$_DFF_PN0_/D    6.67    6.85   -0.19 (VIOLATED)
   u_solver/u_newton/u_refine/product[44]$_DFF_PN0_/D    6.69    6.86   -0.17 (VIOLATED)
   u_solver/u_newton/u_refine/product[40]$_DFF_PN0_/D    6.69    6.84   -0.15 (VIOLATED)

The top now meets the -0.36 ns aimed for at placement. The worst path runs
from a partial product to the sum register of the reciprocal's refinement
multiplier, through 38 cells, and ends on five ``rebuffer`` cells in a row
(``sg13g2_buf_1``, 0.5 ns) that the placement's setup repair left on it.
The scaling multipliers no longer fail. The ``scan_mode`` net is unbuffered
after placement as before (9.3 ns of slew), which the tree stage's hook
repairs.

Before the placement, trials on the sixth placement's database decided the
tree and routing settings (builder only, placement parasitics, slow):

.. list-table::
   :header-rows: 1

   * - Trial
     - top clk_core sinks (earliest, median, latest)
   * - ``sg13g2_buf_2`` to ``sg13g2_buf_8``, 200 um apart (as before)
     - 5.11, 5.62, 6.64 ns
   * - ``sg13g2_buf_4`` to ``sg13g2_buf_16``, 400 um apart
     - 4.64, 5.01, 6.07 ns
   * - the same with ``-no_insertion_delay``
     - 2.25, 4.31, 5.79 ns

Without the balance the latest sink is still an engine register at 5.79 ns:
the root tree reaches engine 1's gate at 2.43 ns (ten buffer levels from the
port on the north edge), the engine's gated tree adds 1.6 ns in seven levels,
and synthesis's enable gate and its leaf tree 1.1 ns more. With the balance,
28 delay buffers (2.9 ns) stand ahead of the top's ungated registers, whose
latest sink is at the north edge. The new settings were taken
(``21fc508``). Global routing of that trial ended with 233 overflowing
gcells, at most 5 in one, all in one row where the solver's band meets the
spine beside lane 1's link pins (the fifth placement's had 3,118 to 4,508),
so global routing now goes on with them (``3b82435``).

Not run on this placement at the time of this record: the tree stage onward.
