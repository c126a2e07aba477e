Lane: fifth pass, hold cells on failing paths and the clock trunk
=================================================================

The lane was rebuilt from synthesis in a build folder of its own with ``make
BUILD=/var/cache/abf-build/lane5 LANE_THREADS=6 lane-final lane-views``. The
lane RTL is that of ``fd1f71e``, unchanged. ``LANE_THREADS`` is new (default
8) and sets the flow's ``NUM_CORES`` and the thread count of the lane's own
OpenROAD scripts. The lane was then signed off with ``signoff run`` on a copy
of ``signoff/abf_lane.toml`` whose ``[files]`` point into that folder (``-j
6``), and checked with ``make lane-checks`` on the same ``BUILD``.

The make did not run through as committed. The second round of the repair
after routing stopped on DRT-0206 (a connectivity break on
``clknet_0_clk_core``), so the lane was first finished from the first round's
database. That lane (run A below) failed routing, DRC and LVS on the same
net, which the first round had already left in two pieces.
``route_trunk.tcl`` now routes every clock net with the double-width rule
again on its own after the repair. It was run by hand on the first round's
database, and fill, final, GDS, picture and views followed with ``make`` and
``-o`` on the stages before (run B). The Makefile now runs one repair round
and then the trunk step. The second round ended with::

   Error: checkConnectivity break, net clknet_0_clk_core
   [ERROR DRT-0206] checkConnectivity error.

The lane does not sign off. In run B, setup misses by 0.371 ns in func and
0.152 ns in shift, and 4 pins are over 0.8 ns of slew. The record check fails
on the bench's cycle count, which comes from the top. Routing, DRC, LVS,
antenna, IR, clocks, mutants and the own trunk check pass. The own skew and
insertion checks fail as before.

Weight SRAM write path
----------------------

In the fourth pass the worst path ran from ``u_rx/u_link/read_index[0]``
through a chain of eight ``sg13g2_buf_1`` (2.9 ns), which the placement's
repair made of the decoded read index, and two
``sg13g2_dlygate4sd3_1`` (0.67 and 0.99 ns at slow) to ``A_DIN[5]`` of the
weight SRAM. The SRAM clock was not the cause: it arrived 0.18 ns after the
mean, which helps setup here. Timed on the fourth pass's sign-off
parasitics, hold at the end of that path had +1.52 ns at slow and +0.55 ns
at fast at the weight SRAM, and +1.06 ns and +0.41 ns at the snapshot SRAM,
which shares the net. The second cell alone was worth 0.85 ns of that at
slow and 0.34 ns at fast. Both cells went in at the tree stage, where on
placement estimates the SRAM data inputs missed hold by up to 0.47 ns before
repair (``u_store/u_store_odd/u_macro/A_DIN[40]``). Once routed, the 194 fF
net from the link's multiplexer to the three SRAM strips gave most of that
delay itself.

``route_repair.tcl`` now weighs every delay cell on a path that fails setup,
once the lane is extracted. Its hold is timed at both corners through the
cell, and the cell's own delay at each corner is read from the earliest
arrivals at its pins. It is taken out where hold keeps 20 ps without it, and
otherwise swapped for the smallest of ``sg13g2_buf_1``, ``dlygate4sd1`` and
``dlygate4sd2`` that keeps 20 ps. The flow times both corners in one session
with the slow corner's aging derate, so its fast-corner capture clock is
4.5% too late. That share of the capture clock's latency is given back.
Every choice is made before the first cell goes, and at most one cell is
taken out of each hold path, because a net that loses a cell has no
parasitics for its new loads until it is routed again. Tried on the fourth
pass's final database, the trim took out one cell of the write path and made
64 link input cells smaller in 25 s.

In this pass the trim did not touch the write path, because the flow's own
extraction read it as passing. Sign-off extracts the slow corner with the
capacitance 12% above the rules that the flow uses, and there the path
misses by 0.283 ns in run A with both cells in place (``hold13890``, 0.70 ns,
and ``hold13891``, 1.08 ns). The trim should weigh paths against a setup margin
that covers that difference, or the flow should extract each corner as
sign-off does.

Link inputs
-----------

A link input has 1.0 ns inside the lane. Of that, the late-derated
reference register against the early-derated port register takes 0.34 to
0.39 ns, and the scan flop's setup 0.34 ns. With the port buffer, about
0.21 ns, a path without a delay cell meets setup by about 0.07 ns, but then
hold at fast has only about 0.01 ns, because the same derates take 0.1 ns
there. The fourth pass gave every link input a ``dlygate4sd1`` (0.30 ns at
slow), and its own easing step, which swapped a cell for a buffer when hold
read more than 0.05 ns, eased none: the flow's fast corner reads hold about
0.05 ns worse than sign-off.

The trim above now decides each link input's cell on hold with the derate's
share given back. In the first repair round 62 of the 69 cells became
``sg13g2_buf_1``. The link inputs that miss fell from 69 to 16, and the worst
from -0.237 ns to -0.135 ns (run A). Rerouting the trunk moved the clock a
little, and run B has 24 misses, the worst -0.152 ns, with hold at fast
+0.017 ns. The worst of them keep a ``dlygate4sd1``. The window is too
narrow to close by the choice of cell alone. Each nanosecond less insertion
at slow gives about 0.15 ns of setup and 0.04 ns of hold, and a wider share
of the period inside the lane would close it too.

New worst path
--------------

The worst path in func now runs from ``u_beam/op_weight[19]`` to
``u_beam/partial_high[65]`` (12 endpoints, run B, sign-off at slow)::

   Fanout   Cap     Slew     Delay      Time
                  0.0407    0.0018    2.9636 ^ u_beam/op_weight[19]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     1  101.2452  0.0997    0.2040    3.5547 ^ u_beam/place11780/X (sg13g2_buf_8)
     8   96.5820  0.6138    0.6045    4.1592 ^ fanout13849/X (sg13g2_buf_1)
     8   53.1916  0.3427    0.5347    4.6939 ^ fanout13848/X (sg13g2_buf_1)
                  0.0755    0.0011    9.7559 v u_beam/partial_high[65]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                  0.0451    0.0023    9.7632 ^ u_beam/partial_high[65]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                     -0.3706   slack (VIOLATED)

The two ``sg13g2_buf_1`` were put in by ``repair_design`` in the repair after
routing. After ``read_spef`` the resizer has no parasitics of its own, so it
sized them for no wire::

   repair_design -verbose -cap_margin 15 -slew_margin 15 -match_cell_footprint
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0035] Found 2 fanout violations.

In a timing session on run A's sign-off parasitics, ``sg13g2_buf_4`` in
their place takes the path to +0.23 ns. The launching register also sits in the
upper channel on the branch of a synthesized clock gate of ``u_beam``, which
arrives 0.47 ns after the capturing register. The same missing parasitics
explain the slew misses below.

Clock tree
----------

- The entry buffer now stands 30 um inside the edge instead of 10 um, and
  the port's net runs 27.1 um on Metal4 and Metal5 (none before). In run A
  the trunk check still failed on ``clknet_0_clk_core``, with pieces of 4.3
  and 7.2 um on Metal3. Routed again on its own (run B), that net has 1.4 um
  off the trunk layers, and the check passes.
- ``post_global_route.tcl`` balances the leaves again on global-route
  parasitics. It raised the earliest leaves from 2.302 to 2.428 ns and moved
  9 stages up their delay chains, but the latest leaf stayed at 2.914 ns.
  Routed, the leaves spread from 2.376 to 2.969 ns before the route repair
  padded the early ones, so the global routes do not show all of the
  channel branches' delay either.
- The latest leaves are on the branch of ``u_beam/_15227_``, a synthesized
  gate below the ``u_beam`` module gate, whose mouth buffer feeds channel 1
  from the east. No delay chain lies above that branch, so no stage can move
  up, and its depth (two gates, a gate driver and the mouth's subtree) sets
  the insertion.

Slew
----

The repair after routing now keeps 15% of slew and capacitance margin
instead of 5%, since sign-off's slow corner reads the wires 12% heavier.
Pins over 0.8 ns fell from 28 to 4, but the worst, ``u_beam/_14688_/B1``
driven by ``u_beam/_14687_``, is still over (1.017 ns). The flow's own
report shows it at 0.92 ns after the repair, which did not fix it for want of
wire parasitics (EST-0027 above).

Before and after
----------------

Sign-off figures at slow unless stated. The fourth pass is the make at
``fd1f71e``. Run A is this pass's lane finished from the first repair round,
run B the same lane after ``route_trunk.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Run A
     - Run B
   * - setup, func
     - -0.378 ns, 75 endpoints
     - -0.380 ns, 29 endpoints
     - -0.371 ns, 37 endpoints (12 from ``u_beam/op_weight[19]``, the weight
       SRAM's ``A_DIN[5]`` at -0.273 ns, 24 link inputs)
   * - setup, shift
     - -0.237 ns, 69 endpoints
     - -0.135 ns, 16 endpoints
     - -0.152 ns, 24 endpoints (``rx_data[46]``)
   * - hold
     - +0.055 ns
     - +0.011 ns (fast)
     - +0.017 ns (fast, ``rx_type[0]``), +0.050 ns at slow
   * - clock skew, sign-off
     - 0.480 ns
     - 0.506 ns
     - 0.517 ns
   * - clock skew, latest arrival (``make lane-checks``, lane share 0.2 and
       2.0 ns)
     - 0.443 ns, 2.951 ns
     - 0.460 ns, 2.949 ns
     - 0.463 ns, 2.980 ns
   * - clock latency (sign-off's mean arrival)
     - 2.480 ns
     - 2.472 ns
     - 2.493 ns
   * - port register skew
     - 0.380 ns
     - 0.404 ns
     - 0.417 ns
   * - clock slew at typical, register pins
     - 128.7 ps
     - 143.9 ps
     - 143.9 ps
   * - clock slew at slow, every tree pin (``make lane-checks``)
     - 0.230 ns
     - 0.243 ns
     - 0.249 ns
   * - pins over 0.8 ns of slew
     - 28 (0.963 ns)
     - 4 (1.017 ns)
     - 4 (1.017 ns)
   * - own trunk check
     - fail (``clk_core`` without Metal4 or Metal5)
     - fail (``clknet_0_clk_core`` 4.3 and 7.2 um on Metal3)
     - pass
   * - routing, DRC, LVS
     - pass
     - fail (``clknet_0_clk_core`` open at ``delaybuf_173_clk_core/A``, two
       M5.d markers on it)
     - pass
   * - IR drop
     - 0.097%
     - 0.092%
     - 0.092%
   * - mutants
     - 24 of 30
     - pass
     - pass

Figures by stage
----------------

From the flow's own reports (slow and fast in one session, nominal
extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement
     - -0.01
     - -0.01
     -
     -
   * - global route, after repair
     - -0.20
     - -3.85
     -
     - 0
   * - global route, after the leaf balance
     - -0.33
     - -5.25
     - -0.16
     - 0
   * - routed, before the repair
     - -0.16
     - -5.05
     - -0.14
     -
   * - routed, repair round 1 (extracted again)
     - -0.17
     - -2.49
     - -0.01
     -
   * - final, run B
     - -0.19
     - -3.39
     -
     -

The global route ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           80547         52015           64.58%             0 /  0 /  0
   Metal3          180062         91023           50.55%             0 /  0 /  0
   Metal4          196945         52460           26.64%             0 /  0 /  0
   Metal5          227834         34032           14.94%             0 /  0 /  0

Worst link input
----------------

Every link input that misses in run B has the same form. The reference
register of the input delay is ``u_cov/off_buffer[471]``, and the figures are
sign-off's at slow in shift::

   2.6719 ^ u_cov/off_buffer[471]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   41.4519 v input external delay
   0.2598   41.7215 v rx_data_46__hold/X (sg13g2_dlygate4sd1_1)
   0.1434   41.8649 v input575/X (sg13g2_buf_1)
            42.2825 ^ u_rx/u_link/port_data[46]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.2200   42.0625   clock uncertainty
  -0.3493   41.7132   library setup time
  -0.1524   slack (VIOLATED)

The layout is ``abf_lane_fifth_layout.png``.

What failed or went unchecked
-----------------------------

- The second repair round stopped three times on DRT-0206 at
  ``clknet_0_clk_core``: once as committed, once with pads kept off routed
  trunk nets, and once with the trunk's cells held in place. Neither
  change helped, and neither was kept. The lane finished from the first
  round already had the net open, so the second round's check found a break
  that was there before it. Its cause inside the router was not found.
- ``route_trunk.tcl`` routed 269 clock nets again, every clock net that
  the tree builder or the trunk rule gave a non-default rule, not only the
  four trunk nets. It converged in one run with no violation. It has not run
  inside a whole make.
- The Makefile now runs one repair round. The cells that round adds are timed
  without wires until they are routed, and the link inputs' delay cells go
  in before the extraction that the round reads, so the round decides on
  parasitics that do not match those nets.
- The cause of the route repair's weak buffers and leftover slew
  (EST-0027) was found but not fixed.
- The chain of placement buffers on the decoded read index (ten cells,
  3.9 ns in run B) was not worked on.
- The own skew and insertion checks fail as before.
- Mutants pass now, so the pending rows ``abf_lane:mutants`` and
  ``lane_clock_trunk`` no longer match a failure. The record check fails on
  the bench's 912 cycles a gate against the 894 recorded. The bench runs
  through the top, whose RTL in the working tree has changed, and the lane's
  RTL has not.
- Comments in ``post_cts.tcl``, ``post_global_route.tcl`` and
  ``route_repair.tcl`` were reworded after the run. The code is the code that
  ran, so a make in the same folder will run again from the tree stage.
- The top has not read this pass's views.

ECO
---

The lane now has an ECO stage between the trunk step and the fill
(``flow/abf_lane/eco.tcl``, ``make lane-eco``). Each corner is extracted in a
session of its own with ``scripts/extract_corner.tcl``, with the capacitance
scaled by 1.12 at slow and 0.88 at fast as sign-off scales it, and the ECO
session reads both SPEF files. On run B's routed database that session read
-0.371 ns of setup and 4 pins over 0.8 ns, which are sign-off's figures for
run B.

Every edit swaps a master and keeps the nets, so the extracted wires stay
valid for the next edit. Each candidate cell is timed at both corners and is
kept where it gains at least 5 ps (total negative slack, or slew on the
driven net for the slew step), hold through the cell keeps 0.03 ns at slow
and at fast, and no slew or capacitance violation is added. The session takes
the slow corner's aging derate at fast too, so its hold at fast is a little
pessimistic. The ECO made these changes on run B::

   eco: u_rx/u_link/hold13890 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1, setup gain 0.273 ns
   eco: 1 of 9 delay cells on failing paths made lighter
   eco: fanout13849 sg13g2_buf_1 -> sg13g2_buf_16, setup gain 1.729 ns
   eco: 19 drivers on failing paths resized
   eco: u_beam/_14687_ sg13g2_nand2b_1 -> sg13g2_nand2b_2, slew gain 0.462 ns
   eco: place10125 sg13g2_buf_4 -> sg13g2_buf_16, slew gain 0.356 ns
   eco: 54 nets routed again

The other 18 drivers are seven gates of ``u_beam`` one drive up (28 to
127 ps each), and ten link input buffers and the ``sg13g2_buf_1`` in front
of ``rx_data[18]``, each made ``sg13g2_buf_2`` or ``sg13g2_buf_4`` (5 to
17 ps each). The second delay cell of the write path (``hold13891``) and the link
inputs' delay cells stayed, because no lighter cell kept hold at 0.03 ns or
gained 5 ps. The 22 resized cells were legalized with every other cell
locked (40.2 um at most), and one antenna repair added 2 diodes.

The first run of the stage left the two double-width trunk nets open, though
no cell on them had changed, and the detailed router reported no violation::

   fail opens: 2 of 32758 signal nets open: clk_core_trunk13229 (clock_entry13230/X on Metal1
   at 1044.890 180.530 um does not reach clkbuf_0_clk_core/A), clknet_0_clk_core
   (delaybuf_173_clk_core/A on Metal1 at 830.000 610.678 um does not reach
   clkbuf_1_0__f_clk_core/A)

In that run setup read -0.151 ns in both modes (12 endpoints, link inputs),
no pin was over the slew limit, and routing, LVS and parasitics failed on
those two nets. ``eco.tcl`` now takes up the wires of every clock net with a
non-default rule after the incremental route and routes them again on their
own, as ``route_trunk.tcl`` does after the repair.

With the trunk routed again (269 clock nets, 938 router violations down to
none), ``make BUILD=/var/cache/abf-build/lane5 LANE_THREADS=6 -o ... lane-final
lane-views`` ran through with ``-o`` on every stage up to the trunk step, and
the stage took 23 minutes on 6 threads. Sign-off (run D, ``signoff run`` with
``-j 6``) then passed routing, LVS, DRC, antenna and parasitics, and no pin
was over the slew limit. Setup misses by 0.187 ns in both modes, only at link inputs::

   fail setup/func/slow_1p08V_125C: -0.18735 ns (at least 0), rx_data[56] to
   u_rx/u_link/port_data[56]$_DFF_PN0_/D; 26 of 9788 endpoints miss, by 1.514 ns in all

The beam path and the weight SRAM's ``A_DIN[5]`` pass. The link inputs read
worse than in run B (-0.152 ns, 24 endpoints), because routing the trunk
again moved the clock (latest arrival 2.980 to 2.986 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - ECO, trunk open (run C)
     - ECO, trunk routed again (run D)
   * - setup, func
     - -0.371 ns, 37 endpoints
     - -0.151 ns, 12 endpoints (link inputs)
     - -0.187 ns, 26 endpoints (link inputs)
   * - setup, shift
     - -0.152 ns, 24 endpoints
     - -0.151 ns
     - -0.187 ns, 26 endpoints
   * - hold
     - +0.017 ns (fast)
     - not judged (clock nets open)
     - +0.017 ns (fast, ``rx_type[0]``, no edited cell), +0.048 ns at slow
   * - pins over 0.8 ns of slew
     - 4 (1.017 ns)
     - 0
     - 0
   * - routing, LVS
     - pass
     - fail (two trunk nets open)
     - pass
   * - DRC
     - pass
     - not run (stopped)
     - pass
   * - antenna
     - pass
     - pass
     - pass
   * - own checks (``make lane-checks``)
     - skew 0.463 ns, insertion 2.980 ns, trunk pass
     - not run
     - skew 0.471 ns, insertion 2.986 ns (fail as before), clock slew and
       trunk pass
   * - flow's final report (nominal extraction)
     - WNS -0.19 ns, TNS -3.39 ns
     - WNS -0.18 ns, TNS -1.42 ns
     - WNS -0.22 ns, TNS -2.90 ns

What failed or went unchecked in the ECO:

- The link inputs are not closed. The ECO made ten of their buffers
  stronger for 5 to 17 ps each, which the clock's move after the trunk
  reroute more than took back.
- The trunk nets break in every incremental route on this lane, and neither
  ``design_is_routed`` nor the router's own check saw it in run C. Only
  sign-off's routing and LVS checks find it.
- ``fanout13849`` and ``place10125`` became ``sg13g2_buf_16``, and one of the
  22 cells moved 40.2 um in legalization. The edits were weighed on the wires
  as routed before the ECO, and their new routes were judged only by
  sign-off.
- Hold at fast is judged in a session with the slow corner's aging derate, so
  the 0.03 ns kept through each edited cell is a little pessimistic.
- The ECO's edits take about 6 minutes, because each candidate master is
  timed with a full search of the total negative slack.
