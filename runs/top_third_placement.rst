Top: third placement, with the three-stage MAC and the reset stages
===================================================================

The top was synthesized and placed at ``8af5dde`` (RTL of ``dcd7f34``): the
solver's MAC in three carry-save stages, a register between the engine's
register-file read and the operand select, a reset stage in front of every
unit, and the die grown to start at 45% utilization. The lanes were read as
the abstract of the placed lane of the same RTL, whose outline
(1075.20 x 1073.52 um) the floorplan took.

Timing was read in OpenSTA at the slow corner with the functional
constraints, OCV, the aging derate and 220 ps of uncertainty, clocks ideal
at the top. The lane's timing views were those of the lane's tree stage:
the abstract of the placed lane has no clock tree, and its arcs put the
lanes' scan inputs 2.18 ns short.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second (``1c0ac21``)
     - Third (``8af5dde``)
   * - die
     - 3139.20 x 2615.74 um
     - 3348.48 x 2790.30 um
   * - standard-cell utilization, starting and placed
     - 57.7%, 65.0%
     - 46.4%, 50.9%
   * - setup WNS, TNS at slow
     - -2.23 ns, -202.2 ns
     - -0.38 ns, -2.97 ns
   * - failing endpoints
     - not counted
     - 25, all in the two engines
   * - recovery WNS
     - -1.10 ns
     - +2.27 ns
   * - overflowed tiles in placement's routing estimate
     - 53%
     - 45%

.. code-block:: text

   u_solver/g_job[0].u_engine/vector[105]$_DFFE_PN0P_/D    6.65    7.03   -0.38 (VIOLATED)
   u_solver/g_job[0].u_engine/vector[489]$_DFFE_PN0P_/D    6.68    6.93   -0.25 (VIOLATED)
   u_solver/g_job[1].u_engine/tag2[19]$_DFF_PN0_/D         ...            -0.13 (VIOLATED)

The MAC and the reset tree are off the list. Every remaining miss starts at
the engine's ``finish_shift`` and runs through the normalizing shifters into
the vector registers, or through the shift computation into ``tag2``. On the
worst one, 2.3 ns go to a chain of eight fanout buffers behind
``finish_shift[0]`` ahead of the shifters' sign test. Commit ``ec37926``
registers both shift directions apart, and the fourth placement is built
from it.

- The scan_mode net stays unbuffered in placement (10.26 ns of slew at a
  link reset stage), because the flow holds it at its functional value and
  placement's repair skips a constant net. The tree stage now gives it a
  buffer tree of its own (``flow/abf_top/post_cts.tcl``).
- Placement's routing estimate still finds overflow on 45% of its tiles,
  half of the total overflow of the second placement (886 against 1,867).
  Whether global routing converges is not yet known.

Not run: clock tree, routing and sign-off of this placement.
