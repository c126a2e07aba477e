Top: sixth placement, blocked pair gaps and setup repair in placement
=====================================================================

The top was synthesized and placed at ``d6055bd`` (RTL of ``52c9eab``,
unchanged from the fifth placement) with two flow changes: the pair gaps
are blocked but for a 25 um band at the outer SRAM's pins, and north and
south of the stack only the depth that the north and south units need is
open (``e0ab455``); and placement runs one setup repair after its resizing
(``flow/abf_top/post_resize.tcl``, ``d6055bd``). The lanes were read as
the lane second pass's views. Timing was read with
``flow/abf_top/report_place.tcl`` (slow corner, functional constraints,
OCV, aging derate, 220 ps of uncertainty, ideal clocks, placement
parasitics); the floorplan with ``scripts/check_floorplan.py --top``
(passes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth (``191d954``)
     - Sixth (``d6055bd``)
   * - setup WNS, TNS at slow
     - -1.03 ns, -13.28 ns
     - -0.40 ns, -1.08 ns
   * - failing endpoints
     - 51
     - 5, all in engine 1's ``u_scale_re``
   * - standard-cell utilization, starting and placed
     - 46.5%, 50.7%
     - 46.5%, 50.8%
   * - engine cells in the north gap, north of the stack, south gap, south of the stack
     - 2,492, 6,864, 2,577, 3,941
     - 17, 2,047, 585, 951
   * - engine cells between the strips
     - 56,644
     - 60,475

.. code-block:: text

   u_solver/g_job[1].u_engine/u_scale_re/partial[47]$_DFF_PN0_/D    6.69    7.09   -0.40 (VIOLATED)
   u_solver/g_job[1].u_engine/u_scale_re/partial[49]$_DFF_PN0_/D    6.68    7.01   -0.34 (VIOLATED)
   u_solver/g_job[1].u_engine/u_scale_re/partial[45]$_DFF_PN0_/D    6.72    7.00   -0.28 (VIOLATED)
   u_solver/g_job[1].u_engine/u_scale_re/partial[46]$_DFF_PN0_/D    6.70    6.75   -0.05 (VIOLATED)
   u_solver/g_job[1].u_engine/scaled_max[20]$_DFF_PN0_/D            6.66    6.67   -0.01 (VIOLATED)

The placement's own repair ended at +0.001 ns before detailed placement
(138 s); legalization and the report's single corner leave -0.40 ns, 0.04 ns
short of the -0.36 ns aimed for, at one engine's scaling multiplier. The
scan_mode net is unbuffered after placement as before (7.24 ns of slew),
which the tree stage's hook repairs. Global placement took 59 minutes.

Not run on this placement: the tree stage and global routing.
