Top: fourth placement, and the tree and global routing of the third
===================================================================

Fourth placement
----------------

The top was synthesized and placed again at ``ec37926``, whose only change
is the engine's decoded shift amounts. It was read as the third placement
was, now with the routed lane's own timing views (``lane_second_pass``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third (``8af5dde``)
     - Fourth (``ec37926``)
   * - die
     - 3348.48 x 2790.30 um
     - 3348.00 x 2789.89 um
   * - standard-cell utilization, starting and placed
     - 46.4%, 50.9%
     - 46.4%, 51.0%
   * - setup WNS, TNS at slow
     - -0.38 ns, -2.97 ns
     - -0.45 ns, -2.78 ns
   * - failing endpoints
     - 25
     - 13, all in the two engines
   * - recovery WNS
     - +2.27 ns
     - +2.45 ns

The normalizing shifters are off the list. The worst path now runs from
``shift_tag`` through the engine's shift computation into ``tag2`` (5.3 ns
of logic and 1.4 ns of fanout buffers behind ``shift_tag[68]``), and the
rest through the scaling choice into ``scale_im`` and ``read_product``. The
placed top is therefore 0.09 ns short of the -0.36 ns aimed for. A further
register in the shift computation would take it there, at the cost of
another cycle of the engine's pipeline and another placement.

.. code-block:: text

   u_solver/g_job[1].u_engine/tag2[16]$_DFF_PN0_/D          6.69    7.15   -0.45 (VIOLATED)
   u_solver/g_job[1].u_engine/tag2[18]$_DFF_PN0_/D          6.69    7.12   -0.43 (VIOLATED)
   u_solver/g_job[0].u_engine/scale_im[10]$_DFFE_PN0P_/D    6.63    6.90   -0.27 (VIOLATED)

The scan_mode net is again unbuffered after placement (8.78 ns of slew at
the demultiplexer's reset stage). The tree stage's hook now buffers it.

Tree of the third placement (trial)
-----------------------------------

The third placement went through the committed tree stage with the lane's
views from its own tree stage. Repair after the tree took setup from
-1.38 ns (3,153 endpoints) to -0.55 ns (88 endpoints, TNS -9.9 ns, the worst
at bank B's read register) and fixed hold at every endpoint with 4,049
buffers (+1.3% area). The tree itself is too deep:

- 27 delay buffers (2.5 ns) stand ahead of the top's register tree, whose
  own depth is another 2.1 ns, so the top's registers are clocked at about
  5.5 ns at slow with placement parasitics;
- the lanes' clock pins are reached at 3.44 to 3.77 ns, so with the lane's
  own 2.14 to 2.45 ns its registers lie near 6 ns;
- both are over the flat insertion limit of 5.1 ns. The builder balances
  every branch to the lanes' registers and to the gated branches, and the
  lane's tree is longer than its share (2.82 against 2.0 ns after routing).

Global routing of the third placement (trial)
---------------------------------------------

Global routing ran both rounds of 30 extra iterations and stopped with
``GRT-0116`` after 58 minutes. What is left is small and in two places:
105 gcells overflow by 1 to 3 tracks (96 horizontal), all at the pin rows of
the stacked SRAMs, around y = 2340 um (the steering memory over bank A) and
y = 430 to 500 um (bank B over the output FIFO). The 40 um gap between the
SRAMs of a pair (``PAIR_GAP``) is too small for their pins' wiring. The
solver's region itself routes at 51% utilization.

.. list-table::
   :header-rows: 1

   * - Overflow
     - gcells
   * - 1
     - 85
   * - 2
     - 17
   * - 3
     - 3

Next steps
----------

- Widen the gap between the SRAMs of each pair, or turn the outer SRAM of
  each pair so that the two pin rows do not share a channel.
- Build the top's tree from the lanes' pins outward with a trunk of its own,
  and bring the lane's insertion to its share, so that flat insertion stays
  within 5.1 ns.
- One more register in the engine's shift computation.

Not run: detailed routing, GDS and sign-off of the top.
