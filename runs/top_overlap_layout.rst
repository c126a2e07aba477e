Top: overlapping resets, and the layout built from an empty folder
==================================================================

The register port refused a request that the host raised during both
resets, or in the first ``clk_reg`` cycle after the register reset, when
the core reset overlapped it, so ``reg_ack`` never rose and a power-up that
released ``rst_reg_n`` before ``rst_core_n`` hung. We mended the RTL at
``7c5145a`` and built both levels again from an empty build folder, the
lane from a checkout of ``05ab473``, whose lane inputs no later commit
changes, and the top by the flow of ``2be9e0f`` (``make lane-final
lane-views``, then ``make top-final``), so that one commit's flow makes
the whole layout.

Cause and fix
-------------

The port marked a held request as seen while the port ran as soon as the
synchronized register reset level (``reg_live``) rose. The clear of an
overlap ends up to two ``clk_reg`` edges later, so the mark and the clear
met and the request was refused. One term, ``port_running`` (register
reset released, no clear being decided), now gates the mark, the start of
an access, the core side's flag and ``reg_ack``.

A trace of the directed run ``overlap_release`` on the port before the
mend (ID read, core released 40 ns after the register reset), at
successive ``clk_reg`` edges:

- ``reg_req`` high, ``reg_live`` low, ``both_sampled`` and ``port_clear``
  high;
- ``request_seen`` and ``reg_live`` high, ``both_sampled`` still high,
  ``before_reset`` set;
- ``port_clear`` and ``before_reset`` high, ``refused`` set, and no access
  starts while the request is held.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - ``7c5145a``
   * - ``overlap_release``, 96 trials and a power-up, each ``SOLVER_MACS``
     - 92 of 96 never acknowledged; the power-up hangs when ``rst_reg_n``
       is released first
     - 96 of 96, at most 9 ``clk_reg`` cycles from the later release to
       ``reg_ack``
   * - directed runs (``tests/unit/run_top_directed.sh``)
     - 34 runs
     - 36 of 36 (``b7a51d1``)
   * - mutants, ``signoff --only mutants``
     -
     - 25 of 30 (83.3%) at ``7c5145a``: the new term held at 1 survived;
       26 of 30 (86.7%) and 19 of 20 once ``reset_all`` held a write
       across both resets (``a406b21``)

The sign-off items lock, design, bench (17 of 17), coverage (99.75% of
lines, 99.32% of branches) and mutants pass at ``a406b21``
(``signoff run --only lock,design,bench,coverage,mutants``).

Flow changes before the build
-----------------------------

Read from the layout of ``ef6ba8d`` and tried on its stage databases in a
scratch folder (each stage run up to its legalization):

- ``electrical.tcl``: a register or gate at its largest size on a failing
  path gets an ``sg13g2_buf_8`` beside it where that makes its output's
  setup slack better and keeps hold; otherwise the buffer is removed.
  ``finish_re[3]`` of engine 1, an ``sg13g2_sdfrbpq_2`` on 324 fF of
  rerouted wire at 1.07 ns of slew, was buffered (-1.223 to -1.082 ns in
  the stage's timing), and two buffers that slowed their paths were
  removed again.
- ``electrical.tcl``: an output port over the margin names its net's
  driver. ``mom_tdata[24]`` (0.859 ns at sign-off) read 0.75 ns after its
  driver was sized up.
- ``clock_eco.tcl``: far loads that spread over more than 400 um are
  taken in groups that each fit the 400 um box. The branches
  ``clknet_6_30``, ``6_53`` and ``6_59`` of ``clk_core_regs``, which the
  rule had kept, now give five split buffers among the eight of that run.

The build
---------

The lane took 80 minutes. Its LEF and its three Liberty views are byte
for byte those of the earlier build at ``7fd0a4a``. Its GDS has the same
size, and 2,120 bytes differ from byte 16 on (the library's time stamp is
there); the structures were not compared.

The top's stages up to global routing use the same scripts as at
``ef6ba8d``, and its RTL differs only in the register port, yet the
placement came out far slower:

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing, slow)
     - RTL of ``ef6ba8d``
     - RTL of ``7c5145a``
   * - placement, after repair
     - -0.226 ns, 11 endpoints
     - -1.359 ns, 360 endpoints
   * - tree, after repair
     - -0.543 ns, 18 endpoints
     - -1.650 ns, 1,000 endpoints; 4,100 hold buffers (3,046 before)
   * - global routing
     - no overflow
     - no overflow

The worst path at the tree runs inside engine 1, from ``finish_right[0]``
to ``home_value[13]`` (8.0 ns with ideal clocks), and ends in 0.9 ns of
buffers on the way to a register that was placed far from its logic.
Each engine's 34,000 cells spread over most of one half of the spine: the
standard deviation of engine 1's cell positions is 316 by 480 um, against
305 by 463 um at ``ef6ba8d``. With no setup margin in the engines, a small
change in the netlist moves the worst paths by a nanosecond. We read the
tree's figure only after make had started detailed routing, and let the
build go on, because a new placement would not reach the later stages in
this session.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing, slow)
     - RTL of ``ef6ba8d``
     - RTL of ``7c5145a``
   * - detailed routing
     - 0 violations, 289 antenna diodes, 8.03 m of wire
     - 0 violations, 274 antenna diodes, 8.17 m of wire; 82 minutes
   * - before the route repair
     - -2.14 ns
     - -3.62 ns, TNS -1,634 ns
   * - route repair's own timing
     - -1.458 ns, 34 endpoints
     - -2.475 ns, 378 endpoints; 349 hold buffers

With propagated clocks and placement parasitics, the tree's database
(``4_cts.odb``, after the tree stage's hold repair) reads -2.72 ns at
741 endpoints, 326 in engine 0 and 312 in engine 1, against -1.24 ns at
133 endpoints for the RTL of ``ef6ba8d``. Both engines are slower, not
one branch of the tree. Of the solver's register clock pins that a
partial read of the tree (10,426 of the top's pins) reached, the 3,666
behind two clock gates in series arrive at 4.41 to 4.91 ns (mean
4.65 ns), the 2,954 behind one gate at 4.45 to 5.11 ns (mean 4.80 ns)
and the 264 ungated ones at 5.18 to 5.70 ns (mean 5.42 ns). The builder's
latency balance (805 delay buffers) leaves the nested gates' registers
about 0.15 ns early and the ungated ones about 0.6 ns late, a spread of
1.3 ns inside the solver. The worst path of the final layout of
``ef6ba8d``'s RTL had its capturing register, behind two gates, clocked
0.99 ns before the launching one.

To see what the tree stage's repair costs, we ran its setup repair alone
on this build's tree (``4_1_tree.odb``) in a scratch folder, legalized,
and timed again with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree database
     - Setup at slow
     - Hold at fast
   * - before the repair
     - -1.88 ns, TNS -587 ns
     -
   * - setup repair, its own timing
     - -1.650 ns
     -
   * - setup repair, then legalized
     - -2.72 ns, TNS -442 ns
     - -1.67 ns; 877 data, 1,683 scan and 404 other pins under 0.05 ns
   * - the flow's repair (setup and 4,100 hold buffers), legalized
     - -2.72 ns, TNS -587 ns
     -

The hold buffers cost TNS but not the worst path. The tree itself
legalizes without loss (-1.88 ns before and after). After the setup
repair, legalization moved six of the repair's wire buffers
(``sg13g2_buf_8``) by 81 to 352 um, since they had been put where the
spine's rows were full, and one of them made engine 1's ``acc_re[1]`` the
worst endpoint (-2.72 ns). The next endpoints stayed where the repair had
left them (``home_value[13]`` -1.65 to -1.66 ns). So the legalization
costs one path about 1 ns, as the routed stages did on the layout of
``a6d57a2`` before ``legalize.tcl``, and the rest of the loss against
``ef6ba8d``'s RTL is the placement itself. The hold misses of up to
1.67 ns at fast come from the tree's spread inside the solver (above).

What was not done
-----------------

- The top's stages after the route repair, its sign-off and the
  project's own checks have not run on this build. The build continues
  in its folder, and ``make top-final`` at ``2be9e0f`` resumes from the
  last stage that it finished.
- The cause of the slower placement was not removed. The measured
  effects are the tree stage's legalization of repair buffers in the full
  spine, which the stages after routing already undo by net length
  (``legalize.tcl``) and the tree stage does not, and the clock spread
  between gated and ungated solver registers. They are the next work.
