Top: fifth placement, SRAM pairs apart, and the lanes' own clock trunk
=====================================================================

The top was synthesized and placed at ``191d954`` (RTL of ``52c9eab``): the
engine's shift computation is split over two MAC stages, the SRAMs of each
stacked pair stand 80 um apart instead of 40, and the die height lies on the
5 nm grid. The lanes were read as the routed lane's views of the lane's
second pass. The placed top was timed with ``flow/abf_top/report_place.tcl``
(slow corner, functional constraints, OCV, aging derate, 220 ps of
uncertainty, clocks ideal, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth (``ec37926``)
     - Fifth (``191d954``)
   * - die
     - 3348.00 x 2789.89 um
     - 3351.84 x 2793.08 um (9.362 mm2)
   * - instances after synthesis
     - 133,213
     - 133,492
   * - standard-cell utilization, starting and placed
     - 46.4%, 51.0%
     - 46.5%, 50.7%
   * - setup WNS, TNS at slow
     - -0.45 ns, -2.78 ns
     - -1.03 ns, -13.28 ns
   * - failing endpoints
     - 13
     - 51
   * - the shift computation into ``tag2`` (now ``clamp_tag``)
     - -0.45 ns
     - -0.28 ns
   * - hold WNS (placement, ideal clocks)
     - -0.42 ns
     - -0.34 ns

The shift computation is off the top of the list: its worst endpoint reads
-0.28 ns. The worst paths now start at high-fanout registers of engine 1
and run through placement's buffer trees of ``sg13g2_buf_1`` cells:

.. code-block:: text

   -1.026 g_job[1].u_engine/u_scale_re/partial[22]/D <- g_job[1].u_engine/scale_factor[6]/Q
   -0.724 g_job[1].u_engine/u_scale_im/partial[47]/D <- g_job[1].u_engine/scale_factor[10]/Q
   -0.570 g_bank[1].u_readout/shift[92]/D            <- g_job[1].u_engine/fallback_mode/Q
   -0.281 g_job[1].u_engine/clamp_tag[55]/D          <- g_job[1].u_engine/shift_tag[68]/Q
   -0.268 g_job[0].u_engine/vector[854]/D            <- g_job[0].u_engine/scale4_shift[2]/Q

On the worst path 1.5 ns go to three ``sg13g2_buf_1`` fanout buffers behind
``scale_factor[6]`` (slews up to 0.70 ns) ahead of 5.5 ns of partial-product
logic. The same path in engine 0 has +0.79 ns of slack, so the miss comes
from the unsized buffer tree that placement's repair left, not from the
logic's depth. Placement runs no timing repair. Two fixes stand open:
``scale_factor`` and ``fallback_mode`` registered once for each of their
loads (kept apart in synthesis), or a timing repair within placement.

Global placement took 61 minutes (6 threads), the whole placement 66.

The tree stage
--------------

The tree and global-routing stages were run as ORFS's ``do-cts`` and
``do-5_1_grt`` on the placed database with the settings of
``flow/abf_top/top.mk``, not through ``make``: the stage stamps hash all of
``config.mk``, so adding the tree hook there would have synthesized and
placed the top again.

The first tree of this placement (``pre_cts.tcl`` and ``post_cts.tcl`` at
``3250928``) takes the lanes' clock pins off the builder's sinks and gives
them an H-shaped trunk of ``sg13g2_buf_16`` cells from the port:

.. code-block:: text

   lane trunk: port at 2257.4 2792.7, halfway buffer at 2257.4 1803.9, centre at 1675.9 1396.5, pairs at y 1892.6 and 900.5
   lane trunk: lane pins at 1.562 ns, lane registers near 3.783 ns, top registers at 7.059 ns (slow)
   lane trunk: 24 delay buffers; lane registers near 7.022 ns, top registers at 7.006 ns, gap 0.016 ns (slow)

The lanes' pins are now reached at 1.56 ns (3.4 to 3.8 ns through the
builder's tree). The top's own tree, however, clocks its registers at
7.06 ns on average with placement parasitics: the builder balances the
latencies of 331 gated branches (two levels of gates in the engines: the
engine's own gate, then the gates that synthesis gives each enable of at
least 8 registers) with 581 delay buffers (``CTS-0036``), up to 14 in a row
on one branch, and each ``sg13g2_slgcp_1`` adds 0.5 to 0.6 ns. The lanes'
trunk is then delayed by 24 buffers to match. Flat insertion is therefore
about 7 ns against 5.1 ns. The cause is the depth of the gated branches and
their balance, not the distance to the lanes.

After the tree, before repair: setup -1.69 ns at 4,026 endpoints (the
spread of the gated branches). The stage's repair (37 minutes, 6 threads)
took setup to -0.507 ns at 221 endpoints (TNS -21.6 ns, worst at bank B's
read register) with 154 buffers and 675 cells resized, and hold to within
its 0.05 ns margin less 0.046 ns with 4,900 hold buffers (+1.8% area).

The tree stage's database timed again with ``report_place.tcl``
(``CLOCKS=propagated``, functional constraints, slow corner only) and its
clocks with ``flow/abf_top/report_clock.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (``3250928``)
   * - setup WNS, TNS, failing endpoints
     - -0.76 ns, -94.5 ns, 769 (486 in engine 1)
   * - hold WNS
     - +0.05 ns
   * - top clk_core sinks (16,304)
     - 6.25 to 8.05 ns, mean 7.01 ns
   * - lane clock pins
     - 4.80 to 4.81 ns (lane registers about 1.9 to 2.5 ns later)
   * - delay buffers in the trees
     - 619
   * - worst transition
     - 1.08 ns at the steering SRAM's ``A_DIN[41]`` (limit 0.60)

The worst setup endpoint here is ``u_solver/slot_trace[70]`` (-0.76 ns),
read with the slow corner alone; the flow, which times slow and fast
together, stopped at -0.507 ns. Flat insertion is about 8 ns and the top's
own skew 1.8 ns, against 5.1 and 0.6 ns.

The same builder settings on the fourth placement with
``-no_insertion_delay`` (no latency balance, no ``CTS-0036`` delay buffers)
clock the top's 16,210 clk_core sinks at 2.91 to 7.88 ns (median 5.94 ns,
placement parasitics). The deepest gated branches therefore reach almost
8 ns on their own; the balance only lifts the rest to them.

Next steps for the tree
-----------------------

- Make the gated branches shallow: one gate level in the engines (the
  engine's own gate and synthesis's enable gates stack today), or a higher
  ``CLOCK_GATE_MIN_REGISTERS``, and a strong buffer after each
  ``sg13g2_slgcp_1``.
- Keep the builder from balancing every gated branch against the deepest
  with delay buffers, and balance the top's registers as one group against
  the lanes with the trunk's chain, as now.
- Then the lanes' trunk can stay short (1.56 ns to the pins), for about
  3.8 ns of flat insertion.

Early sign-off on the tree stage's database
-------------------------------------------

``signoff run signoff/abf_top.toml --early .../4_cts.odb`` (``3250928``):
lock, exceptions (3 of 3), constrained (19 of 19) and sdc (24 of 24) pass,
105,470 endpoints timed; the reset ports are timed by their maximum delay
alone.

Global routing
--------------

Global routing (12 threads) started from the tree stage's database and
went into the router's extra iterations. The overflowing gcells in its
congestion reports did not converge, and the run was stopped after 20
minutes, 10 iterations into the second round of 30:

.. list-table::
   :header-rows: 1

   * - Extra iterations
     - Overflowing gcells
   * - first round, 5, 10, 15, 20, 25
     - 4,600 (about), 4,508, 3,278, 3,118, 3,172
   * - second round, 5, 10
     - 3,271, 4,265

The report after 10 extra iterations of the first round lists 4,508
overflowing gcells, nearly all
vertical with a capacity of 1 to 3 tracks, over the SRAM strips (x 1283 to
2068 um; y 200 to 600 and 2200 to 2460 um). Counted by net, most belong to
the engines (their nets and gated-clock nets), then to the output FIFO,
the steering memory, bank masks and ``delta``. The placer has put engine
cells into the 80 um gaps between the SRAMs of each pair and beyond the
strips, so their nets cross the strips, where only TopMetal1 runs upright.
Cells of the two engines in the spine of the placed database: 2,492 in the
north gap, 6,864 north of the steering memory, 2,577 in the south gap,
3,941 south of the output FIFO, against 56,644 between the strips.
The third placement's 40 um gaps held fewer cells and overflowed only at
the pin rows (105 gcells). The gaps need a placement blockage that leaves
room only for the outer SRAM's own read registers and hold buffers, or a
fence that keeps the engines between the strips.
