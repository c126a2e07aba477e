Top: layout of the register port mend, with legalization that stays local
=========================================================================

The layout of the top's current RTL (that of ``ef6ba8d``, unchanged since).
Its database was built by the stages of ``ef6ba8d``'s flow up to global
routing, which no later commit changes, then by the flow of ``7fd0a4a``
from detailed routing to the hold stage and by the flow of ``2c93e1e`` from
the electrical stage on. The rule that undoes a resize after legalization
changed between the two (below), so the build folder's stamps of the ECO,
sizing and hold stages are those of ``7fd0a4a``, and ``make top-final`` at
``2c93e1e`` would run those stages again.

What the layout of ``a6d57a2`` showed
-------------------------------------

The layout of ``a6d57a2`` (``runs/top_register_reset.rst``) was read with
sign-off's reports, the flow's stage logs and the databases of each stage:

- **Resizes moved far.** Every stage after routing legalizes its new and
  resized cells with all other cells locked. Within 25 um of the east link
  receivers 100 to 105% of the spine's sites hold cells (87% at its
  centre). The electrical stage resized
  ``gen_link[3].u_rx/u_receive/storage[216]`` to ``sg13g2_sdfrbpq_2``, and
  the legalizer took it 249 um: its scan net to an engine's
  ``finish_re[29]`` then ran 562 um, and three of the 13 slew pins over the
  limit (1.154, 1.130 and 1.058 ns) were on it. The sizing stage had moved
  58 resized cells over 20 um and 30 over 50 um.
- **Repeaters on a lane.** The electrical stage put repeaters halfway from a
  spine driver to loads in a lane's channel, which lay over the lane; the
  legalizer took them 121 to 404 um. Split repeaters behind an
  ``sg13g2_buf_1``, ``sg13g2_buf_4`` or ``sg13g2_buf_8`` read 0.83 to 0.90 ns
  at their own inputs, since the stage did not also size the driver, and a
  repeater halfway behind a delay cell read 0.88 ns.
- **Clock branches far from their loads.** The sizing stage's clock ECO moved
  two branch buffers by name, those of the tree of ``faef500``. On this tree
  they were near their loads, and four other branch buffers stood 650 to
  1,270 um from their loads in the east channel, with registers on their
  nets. Those registers were the 7 clock pins over 150 ps (up to 295.7 ps).
- **A delay cell on the worst path.** The worst setup path (-1.102 ns) ran
  through one ``sg13g2_dlygate4sd3_1`` of 0.691 ns, put in by an earlier
  hold repair ahead of a bank SRAM's ``A_DIN[48]``, where sign-off read
  0.558 ns of hold at fast with the cell in it. The sizing stage took delay
  cells out of chains of two or more only.
- **Bank SRAMs clocked early.** Each bank SRAM was clocked 0.74 ns before
  the engine registers that write it, with +0.73 and +0.87 ns on its read
  paths.

Flow changes
------------

- ``legalize.tcl``, shared by the ECO, sizing, hold and electrical stages:
  a resize whose nets the legalizer lengthens by over 40 um goes back to its
  old size and place, and a new buffer whose nets grow as much is made one
  size smaller where its stage put it (``9bd1847``, ``2c93e1e``).
- ``clock_eco.tcl``: the builder's buffers with far loads that include a
  register move to them, or a new buffer drives them (``9bd1847``).
- ``electrical.tcl``: a buffer is sized up after its far loads are split
  off, a delay cell's repeater goes beside it, and a repeater that would
  land on a lane or a macro moves back toward its driver (``9bd1847``).
- ``size.tcl``: a single delay cell on a failing path counts as a chain
  (``152f74e``).
- ``skew.tcl``: an SRAM is clocked later like a register where its reads and
  input hold leave room (``7fd0a4a``).

Each was first run on the databases of ``a6d57a2``:

.. list-table::
   :header-rows: 1

   * - Change
     - Stage database of ``a6d57a2``
     - Measured
   * - Undo a resize moved far (first form, 20 um of movement)
     - hold result, electrical stage up to legalization
     - 12 resizes undone, none left beyond 20 um (farthest 19.6 um, against
       249.2 um)
   * - Repeaters kept off the lanes
     - same
     - farthest new cell 237.5 um from its place, against 404.0 um
   * - Undo by net length (40 um)
     - hold result, three resizes by hand
     - the registers moved 153 and 249 um undone (nets 507 and 1,295 um
       longer); a buffer moved 8 um kept
   * - Clock ECO by rule
     - ECO result
     - 5 branch buffers moved, 4 far groups split off, every register clock
       pin of the 7 over the limit among their loads
   * - Single delay cells
     - ECO result, sizing stage's functional session
     - 43 delay cells chosen to come out, 22 kept that share a hold path
   * - SRAM skew
     - sizing result, hold stage's useful skew
     - both banks one buffer later in the first round; worst endpoint -1.138
       to -1.027 ns; 253 failing endpoints after the second round, against
       281

The build
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (flow's timing)
     - Notes
   * - tree (``4_cts``), ``ef6ba8d``
     - -0.543 ns
     - placement parasitics
   * - global routing, ``ef6ba8d``
     -
     - no overflow
   * - detailed routing
     -
     - 0 violations, 289 antenna diodes; 77 minutes
   * - route repair
     - -2.14 ns before, -1.458 ns in the repair's own timing (34 endpoints)
     - 531 hold buffers
   * - ECO
     - -2.69 ns before, -1.408 ns in the repair's own timing
     - 51 resizes undone (20 um rule)
   * - sizing
     - -2.56 ns before (functional session)
     - 598 resizes; 255 chain cells out, one of them a single delay cell;
       118 resizes undone (20 um rule), 23 new buffers made smaller; clock
       ECO: 3 branch buffers moved, 3 far groups split off
   * - hold
     - -1.63 ns before
     - 474 useful-skew buffers, 140 hold buffers
   * - electrical
     - -1.63 ns before
     - 589 pins over the stage's margin at 129 drivers; 90 drivers resized,
       72 buffers inserted (one repeater for 6 far loads of ``fanout60604``),
       9 resizes undone (40 um of net), 6 new buffers made smaller; 304 nets
       routed again
   * - orientation ECO (``eco/orient.tcl``, ``2163191``)
     -
     - 66 cells flipped to their rows' orientation and their nets routed
       again, 0 violations; none left flipped
   * - trunk and final, ``2163191``
     -
     - final report passes its supply connectivity check

The first final report, before the orientation ECO, stopped on PSM-0069:
the first form of the undo had put 66 cells back at their old places with
the orientation of the row that the legalizer had taken them to, so their
VDD pins lay on the VSS rail. ``legalize.tcl`` restores the orientation as
well since ``2163191``.

The sizing stage's undo at 20 um of movement, the first form of the rule,
hurt this build: it undid 118 resizes, among them ``fanout60604``
(``sg13g2_buf_8`` back to ``sg13g2_buf_1``, moved 28 um), which drives
396 fF to one engine's clock gate enables. Its 2.49 ns of slew set the worst
setup path at the hold stage, -1.626 ns at slow, from that engine's
``phase[2]`` to ``u_gate/u_cell_part17/GATE``, where the flow of
``a6d57a2`` had read -1.14 ns. The rule weighs net length since
``2c93e1e``, which the electrical stage used.

Timing read before sign-off
---------------------------

On the flow's extraction of the first final pass (``6_1_fill.odb`` with
its ``6_final.spef``, one corner's RC, before the orientation ECO), with
the functional constraints, an OpenSTA session found 6 data pins over the 0.8 ns slew limit at slow (at most
0.99 ns, in one engine and a readout's scan input) and 8 register clock
pins over 150 ps at typical (at most 195 ps), under
``clknet_6_59__leaf_clk_core_regs`` and ``clknet_6_30__leaf_clk_core_regs``,
whose far loads the clock ECO left alone since they spread over 405 and
904 um, and under one gated leaf of ``u_collector``. Sign-off's figures
follow once its whole run is recorded.

Sign-off
--------

``signoff run signoff/abf_top.toml --record -j 4`` from a checkout of
``2163191`` (``runs/abf_top_mend_signoff.txt``, worst path and slew pins in
``runs/abf_top_mend_paths.txt``):

- setup at slow in func: -1.143 ns at 167 of 32,843 endpoints, TNS
  -32.33 ns (layout of ``a6d57a2``: -1.102 ns at 143, TNS -40.07 ns). The
  worst path runs from one engine's ``tag5[41]`` to its ``acc_re[35]``,
  6.97 ns from clock to data; the capturing register sits behind two clock
  gates in series and is clocked at 4.121 ns against the launching
  register's 5.107 ns. The bank SRAMs' data inputs are no longer the worst;
- electrical: 31 slew pins over 0.8 ns at slow (13 on the layout of
  ``a6d57a2``), worst 1.101 ns at two inputs behind one engine's
  ``finish_re[3]``, and 1.086 ns at a readout's scan input; 12 of the rest
  are antenna diodes and 6 clock gate enables on one engine's net;
- clocks: 8 of 15,374 register clock pins over 150 ps at typical, worst
  194.8 ps (295.7 ps at 7 pins on the layout of ``a6d57a2``), under the two
  branches whose far loads spread over more than 400 um and one gated leaf;
- hold: +0.053 ns at fast (hold reports);
- pass: placement, structure, antenna, grid, equivalence, the testbench (17
  of 17), crossings (13 of 13), parasitics, corners, coverage, sdc,
  constraints, exceptions, macros, power, LVS (12 of 12) and DRC (3 of
  3);
- not reported when this record was written, about 5,600 s into the run:
  routing, IR, gate simulation, the RTL checks and mutants, so the run has
  no verdict here.

The flow changes did not make the layout better overall. Its clock pins
are less far over the limit (194.8 against 295.7 ps), but it has more slew
pins over (31 against 13), since the sizing stage's first undo rule left
other nets weak (above), and setup is where it was. What is left for the next build: the rule by net length
from the ECO stage on, which this build used only in its electrical stage,
and the clock gates in series inside the engines.
