Top: placement on the outline of the lanes and the spine
========================================================

The top was synthesized and placed from committed files at ``ce0acea`` with
``make BUILD=... TOP_LANE_VIEWS=... top-place`` (6 threads), on the reworked
solver (factor formed in place in its bank) and the new outline. The lanes
were the rebuild at ``fba4a54`` (their views). Timing below is from
``flow/abf_top/report_place.tcl`` at the slow corner with ideal clocks, OCV,
the aging derate and uncertainty, on placement parasitics.

.. image:: abf_top_new_outline_place.png
   :width: 480

Outline and size
----------------

::

   floorplan: die 2960.64 x 2467.08 um (7304136 um2, aspect 1.2001), spine 810.24 um, arms 320.04 um tall, top utilization 62.5%
   floorplan: the top's cells need 62.5% of its area, over 45%, so placement will not fit

The die is within the goal of 7,400,000 um2. The top still synthesizes to
88,035 cells, and sign-off's size item counts 81,239 without buffers and
ties, against a bar of 57,000 (``signoff run --only size`` on this
netlist). Its cells fill 62.5% of the top's area, well over the 45% at which
the top has routed, so the placement is dense throughout the spine (picture,
placement density) and this database is not taken on to the tree.

Timing
------

::

   tns max -237.63
   wns max -0.70
   u_solver/g_bank[0].u_bank/u_macro/A_BM[51]  7.63  8.33  -0.70 (VIOLATED)
   u_solver/g_bank[0].u_bank/u_macro/A_ADDR[1] 7.39  8.08  -0.69 (VIOLATED)
   failing endpoints listed: 1258
      94  u_solver/g_bank[0].u_bank
      70  u_solver/g_bank[1].u_bank
     580  u_solver/g_job[0].u_engine
     514  u_solver/g_job[1].u_engine

The worst paths end at the banks' inputs. They start at the engine's load
sequencer (``load_index``), decide the engine's read request, pass the
bank's arbitration (wait counts, overdue flag, grant) and the address and
mask multiplexer, and reach the macro's ``A_BM`` and ``A_ADDR`` with 7.9 ns
of logic and wire, against 6.4 ns that the macro's setup time of 0.58 ns
leaves. The path is structurally too long, so placement cannot close it. The
fix is in the RTL: the engine's read request must come from a register, or
the bank's inputs must be registered beside its pins, with the schedule
model's bank latency raised by one cycle to match. The next worst endpoints
are the engines' vector registers, fed from the finish path (-0.50 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh placement (``27dab02``)
     - This placement (``ce0acea``)
   * - die
     - 3354.72 x 2795.40 um (9.378 mm2)
     - 2960.64 x 2467.08 um (7.304 mm2)
   * - cells at synthesis
     - 133,836
     - 88,035
   * - top utilization
     - 46.4% (starting)
     - 62.5%
   * - WNS at slow, ideal clocks
     - -0.19 ns
     - -0.70 ns (limit -0.36 ns)
   * - failing endpoints
     - 9
     - 1,258

An earlier placement of the first reworked netlist (``2b8a5dd``, 92,963
cells, 63.6%) read -0.38 ns with 581 failing endpoints, worst in engine 1's
``final_amount``. The engine changes of ``ce0acea`` left the bank inputs as
the worst paths.

Tree stage
----------

The tree stage was started on this placement (``make ... -o 3_place.odb
top-cts``) to try the clock plan on the real netlist. It split the clock
gates and then stopped in the builder's legalization::

   clock gates: 305 gates, 681 copies for groups wider than 200 um
   [INFO DPL-0034] Detailed placement failed on the following 253 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 253 cells are engine 0's vector registers and their select flops, with
one of the builder's buffers: at 62.5% of the top's area the spine has no
free site left near them for the 681 gate copies and the tree's buffers. The
clock plan therefore waits for a smaller top.

Not run: routing and sign-off of this placement; the lane's fourth
pass views (the top read the rebuild at ``fba4a54``).
