Top: tree and routing of the seventh placement
==============================================

The tree stage ran on the seventh placement (``27dab02``) with the tree
settings of ``21fc508`` (``sg13g2_buf_4`` to ``sg13g2_buf_16`` up to 400 um
apart), reading the lane third pass's views. It took 23 minutes on 6
threads. Clock figures come from ``flow/abf_top/report_clock.tcl`` on the
stage's database (slow, placement parasitics, functional constraints).

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth placement (``3250928``)
     - Seventh placement (``21fc508``)
   * - top clk_core sinks, earliest, mean, latest
     - 6.25, 7.01, 8.05 ns
     - 5.18, 5.84, 6.82 ns
   * - SRAM clock pins
     - not read
     - 5.87 to 6.48 ns
   * - lane clock pins (lane registers about 2.2 ns later)
     - 4.80 ns
     - 3.52 ns
   * - delay buffers (builder, and the lanes' trunk)
     - 581 and 24
     - 489 and 13
   * - setup after the stage's repair (flow's view, both corners)
     - -0.507 ns, 221 endpoints
     - -0.575 ns, 85 endpoints, TNS -13.6 ns
   * - hold after repair, with its 0.05 ns margin
     - -0.046 ns, 4,900 hold buffers
     - -0.193 ns, TNS -1.33 ns, 597 hold buffers

The flat insertion is now about 6.8 ns (top) and 5.7 to 6.0 ns (lane
registers) against 5.1 ns, and the top's own spread 1.64 ns against 0.6 ns.
By unit the engines' registers sit lowest (median 5.58 and 5.74 ns, from
5.18 ns), and the ungated registers of the links, FIFOs and solver bank
around 6.2 ns, with the steering SRAM's read register latest at 6.82 ns:

.. code-block:: text

   unit gen_link[0].u_rx                n   409 min 6.00 med 6.35 max 6.40
   unit u_out_fifo                      n   294 min 6.03 med 6.31 max 6.73
   unit u_solver/g_job[0].u_engine      n  5745 min 5.43 med 5.74 max 6.66
   unit u_solver/g_job[1].u_engine      n  5745 min 5.18 med 5.58 max 6.58
   unit u_solver/u_newton               n   407 min 5.94 med 6.31 max 6.74
   unit u_solver/u_steering             n    65 min 6.04 med 6.78 max 6.82

The worst setup endpoint after repair is bank B's read register, behind an
SRAM clocked 0.18 ns after it. A trial on a copy of the stage's database
hung each SRAM's clock pin on a buffer beside the leaf buffer of its read
register, in place of the builder's macro tree: the SRAM pins then sit 0.06
to 0.19 ns from their read registers, and TNS at slow (sign-off's functional
constraints, placement parasitics) went from -59.2 ns to -49.0 ns, with hold
at -0.28 ns before repair. It is not in the flow yet.

Global routing
--------------

The first global routing of this tree did not end: each time its 30 extra
iterations left overflow (down to 5 gcells in the second round), it dropped
the tree builder's non-default rule on the root nets crossing an
overflowing gcell and started the iterations again. It was stopped after
90 minutes, in its fourth round. The builder's rule is now dropped on its 794
nets before global routing, where the trunk keeps its own double-width rule,
and global routing stops after 15 extra iterations (``57bcd7b``).
