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

With only the trunk's rule left, global routing of the same tree ended
without overflow after 13 extra iterations, in 8.6 minutes after 7.4 minutes
of pin access (12 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          405989        247327           60.92%             0 /  0 /  0
   Metal3          715181        436973           61.10%             0 /  0 /  0
   Metal4         1007294        349738           34.72%             0 /  0 /  0
   Metal5         1229052        369158           30.04%             0 /  0 /  0
   TopMetal1       173869         19366           11.14%             0 /  0 /  0
   Total          3531385       1422562           40.28%             0 /  0 /  0

The builder's double-spacing rule on about 800 root and branch nets, which
the router honours only on Metal4 and Metal5 where the tree's nets are
kept, was the cause of the overflow in the trial and the first run. The
repair that follows global routing found 178 slew and 3 fanout violations
and repaired them. Its setup repair stayed at -0.835 ns (global-routing
parasitics, bank B's read register behind its late SRAM clock) and brought
the failing endpoints from 2,498 to 1,974 with 362 buffers and 771 cells
resized; hold repair then met its 0.05 ns margin with 177 hold buffers. The
stage took 107 minutes, most of it in the setup repair.

Detailed routing started on this database at ``3d26a08`` (24 iterations at
most, two antenna rounds), run as ORFS targets on the stage's results,
because ``make`` would have synthesized the top again after the freeze
commit's comment change. On 12 threads its first iterations left 50,099
violations (iteration 0, about 35 minutes after pin access) and 10,126
(iteration 1); it had not ended when this record was written, so there is no
routed database, GDS or sign-off run of the top yet.

SRAM clocks in the flow
-----------------------

The SRAM-clock trial is now in the tree hooks: ``pre_cts.tcl`` takes the
four SRAM clock pins off the builder's sinks, and ``post_cts.tcl`` gives
each a ``sg13g2_buf_8`` on the net that feeds the leaf buffer of its read
register, before the lanes' balance. The whole tree stage was run again with
it on the seventh placement, in a folder of its own (3 threads, 23 minutes):

.. list-table::
   :header-rows: 1

   * - After the stage's repair (flow's view)
     - Builder's macro tree
     - SRAM beside its read register
   * - setup
     - -0.575 ns, 85 endpoints, TNS -13.6 ns
     - -0.264 ns, 16 endpoints, TNS -1.8 ns
   * - worst setup endpoint
     - bank B's read register
     - ``u_newton/u_refine/product[44]``
   * - hold, with its 0.05 ns margin
     - -0.193 ns, 597 hold buffers
     - -0.143 ns, TNS -0.95 ns, 328 hold buffers

The detailed routing under way was started from the database with the
builder's macro tree, so it does not have this change.
