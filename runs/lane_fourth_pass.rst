Lane: fourth pass, a tree planned for the SRAM strips
=====================================================

The lane was rebuilt from synthesis in a build folder of its own with ``make
BUILD=/var/cache/abf-build/lane-closure lane-final lane-views`` (8 threads), on
the RTL and scripts of this change, and then went through a whole sign-off
run (``signoff run`` on a copy of ``signoff/abf_lane.toml`` whose ``[files]``
point into that folder) and ``make lane-checks`` with the same ``BUILD``. The
third pass missed setup by 0.349 ns, mostly through 0.66 ns of clock skew, and
43 SRAM inputs were over their transition limit.

A first make of this pass left an open on the clock trunk and two net names
that clashed with cell names, both from the tree scripts; those scripts were
corrected, a chain's last scan flop that also feeds logic was given its own
buffer to ``scan_out`` (``fd1f71e``), and the lane was made again from the
floorplan on. The figures below are from that run, copied into ``build/`` and
signed off there with ``signoff run signoff/abf_lane.toml --record``. It does
not sign off: setup misses by 0.378 ns, 28 pins are over 0.8 ns of slew, the
mutant score is 80% against 85%, and the own skew and trunk checks fail.
Routing, LVS, DRC, antenna, IR, clock slew at typical and the SRAM inputs
pass.

Clock tree
----------

No layer below Metal5 crosses an SRAM strip from north to south, so a tree net
between a channel and the logic runs round a strip's end, which no placement
estimate sees. Three things made the third pass's tree uneven:

- Builder buffers placed in a channel drove leaves below the strips, and the
  other way round. The worst of these leaves reached 267 ps of clock slew at
  typical.
- Each inferred clock gate (``sg13g2_slgcp_1``) drives the root that the
  builder puts at the centre of the gate's branch. In a first trial of this
  pass's tree one gate drove 81 fF that way, 0.51 ns of transition at slow.
- The builder's delay chains overshoot, and only chains whose sinks were all
  late could be shortened.

The tree is now planned round the strips:

- ``clock_plan.tcl`` runs before the builder. It takes every register and SRAM
  clock pin in a channel off its clock net, and gives each side of each
  channel a buffer at the channel's mouth, beside the narrower strip's end,
  which drives that side's sinks. The builder sees the mouths as sinks on the
  logic side and builds the branch below each one inside its channel.
- ``post_cts.tcl`` then drives each gate's output from a buffer beside the
  gate, takes out the root buffer that the builder puts below each mouth
  (the mouth's only load, a stage that adds 0.1 ns and nothing else) and
  shortens the delay chains as before.
- ``clock_leaves.tcl`` balances the leaves, the cells that drive register or
  SRAM clock pins, against the arrival that 75% of the sinks reach. The
  highest stage whose leaves are all early gets buffers in front of it, and,
  before routing, a stage whose leaves are all late moves one delay buffer up
  its chain. It runs after the tree on placement parasitics, and again in each
  round of the repair after routing, on extracted ones.

::

   clock plan: 2 channels, 24 mouth buffers
   clock gates: 19 gate outputs driven from beside the gate
   clock plan: 21 mouth roots taken out
   clock balance: 70 of 4760 sinks behind no delay chain, mean arrival 2.511 ns
   clock balance: 83 delay buffers removed
   clock leaves: 1019 leaves from 2.426 to 2.902 ns, target 2.619 ns
   clock leaves: 55 buffers added, 3 stages moved up a delay, now 2.546 to 2.847 ns

A first try of this pass (the same flow without the allowance below) routed
with the channel branches late. At slow on the flow's extraction, the 151
sinks of the upper channel averaged 2.67 ns and the 135 of the lower channel
2.61 ns, against 2.46 ns for the logic, and ``check_clock_skew.py`` read
0.425 ns of skew. Against the rest of the tree, the channel branches came out
0.18 to 0.27 ns later once routed than placement estimates put them. The tree
step now balances them 0.2 ns early. That brought the lower channel into line
(2.54 ns mean), but the upper one still averages 2.66 ns and sets the skew.

Rounding stage
--------------

The third pass's worst path ran from ``u_beam/shifted`` to ``sample_re``
through ``abf_beam_round``, with 6.86 ns of data at slow (sign-off)::

   u_beam/shifted[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.538   3.254
   u_beam/u_round/_310_/Y (sg13g2_nand4_1)                0.547   4.965
   u_beam/u_round/_504_/Y (sg13g2_nand2_2)                0.145   8.298
   u_beam/sample_re[5]$_DFFE_PN0P_/D                      0.018   9.574
                                                                 -0.349   slack (VIOLATED)

The data alone is longer than the 6.69 ns that the period leaves after setup
and uncertainty, so no tree can close it. The stage was a 51-bit increment
followed by a 51-bit compare. ``abf_beam_round.sv`` now reads the saturation
from the shifted bits (the rounded value fits 16 bits exactly when the shifted
value lies in [-65537, 65534]) and increments only the low 17 bits. The old
and new modules were proven equal with Yosys ``sat -prove`` on a miter, for
every input whose two top bits agree, as the shifter's sign extension makes
them. Without that assumption the proof fails at 2^50 - 1, where the old
increment wraps. No path through the stage is among the failing ones now.

The latency is unchanged, and so is the cycle count. The lane unit bench
(``tests/unit/run_lane.sh``) passed its 5 runs, and ``signoff run
signoff/abf_lane.toml --only lock,design,bench`` passed 15 of 15 items, as did
the top's 17 of 17, at 868 cycles a gate against the specification's 1,024.

SRAM inputs
-----------

``floorplan.py`` puts a ``sg13g2_buf_2`` under every switching SRAM input
(data, address and enables), 190 in all, in the third row below the halo,
fixed through global placement like the wrapper registers. The net from the
buffer to the pin is dont_touch, so the hold cells go in front of the buffer.
No SRAM pin is over its 0.595 ns now.

The die is fixed at 1075.20 x 1073.52 um in ``floorplan.py``. The new
rounding stage made the netlist slightly smaller, and the size step would
otherwise have shrunk the die. The starting utilization is 55.7%.

Shift mode
----------

The link ports keep the functional split of 1.0 ns inside the lane in shift.
The same port flops and tree serve both modes, and the sign-off configuration
holds the shift budget of those ports to 38.78 ns outside, so the half-period
split would need that entry changed as well. The reason is now written in
``abf_lane.shift.sdc``.

Before and after
----------------

Sign-off figures at slow unless stated. The third pass is the clean rebuild
at ``fba4a54``; the fourth is the make at ``fd1f71e`` (whole sign-off run and
``make lane-checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - setup, func
     - -0.349 ns, 99 endpoints (``u_beam/shifted`` to ``sample_re``)
     - -0.378 ns, 75 endpoints (``u_rx/u_link/read_index[0]`` to the weight
       SRAM's ``A_DIN[5]``, then the link inputs)
   * - setup, shift
     - -0.250 ns, 69 endpoints
     - -0.237 ns, 69 endpoints (``rx_data[28]`` at its port register)
   * - hold
     - +0.064 ns
     - +0.055 ns (fast, ``tx_ready``)
   * - clock skew (lane share 0.2 ns)
     - 0.660 ns
     - 0.480 ns (0.443 ns by ``make lane-checks``)
   * - clock latency (sign-off's mean arrival)
     - 2.287 ns
     - 2.480 ns
   * - latest clock arrival (lane share 2.0 ns)
     - 2.82 ns
     - 2.951 ns (``make lane-checks``)
   * - port register skew
     - 0.442 ns
     - 0.380 ns
   * - clock slew at typical, register pins (at most 150 ps)
     - 267 ps, 49 pins over
     - 128.7 ps, none over
   * - clock slew at slow, every tree pin (at most 0.4 ns)
     - not recorded
     - 0.230 ns (``make lane-checks``, pass in both modes and corners)
   * - pins over their slew limit
     - 43, mostly SRAM inputs (``A_ADDR`` up to 0.924 ns against 0.595 ns)
     - 28, no SRAM input (``u_beam/_14688_/B1`` 0.963 ns against 0.8 ns)
   * - mutants
     - pass
     - 24 of 30 (80%, bar 85%)
   * - DRC, LVS, routing, antenna
     - pass
     - pass
   * - IR drop
     - 0.073%
     - 0.097%
   * - own trunk check
     - fail (13.3 um of Metal3 from the pin)
     - fail (``clk_core`` has no Metal4 or Metal5 wire, 4.3 um of Metal3 on
       ``clknet_0_clk_core``)

Of the mutant survivors, four were read as not observable at the top's ports
(a gate-number bit that only the lane's own ``tx_`` shows, a register that is
always loaded before it is read, a clock gate whose registers have their own
enables, a two-stage pipe that any legal reset flushes), and two are
catchable by tests not yet written (a covariance release during a stalled
last beat, an even credit freed in the same cycle as an abort). This is a
reading of the RTL, not a proof.

The figures by stage and the worst paths below are from the first make of
this pass, before the corrections.

Figures by stage
----------------

From the flow's own reports (slow and fast in one session).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement
     - -0.02
     - -0.16
     -
     -
   * - tree and repair
     - +0.004
     - 0
     - -0.129 (link inputs)
     -
   * - global route and repair
     - -0.14
     - -1.60
     -
     - 0
   * - route, second repair round
     - -0.15
     - -3.45
     - -0.07
     - 0
   * - final
     - -0.15
     - -3.50
     -
     -

The global route ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           80547         51988           64.54%             0 /  0 /  0
   Metal3          180062         89499           49.70%             0 /  0 /  0
   Metal4          196945         52051           26.43%             0 /  0 /  0
   Metal5          227834         34087           14.96%             0 /  0 /  0

Worst paths
-----------

The worst path in func is a write of the weight SRAM from the link's storage.
The hold repair put two ``sg13g2_dlygate4sd3_1`` on it, for the SRAM's hold
of up to 1.16 ns, and a ``sg13g2_buf_1`` drives 53 fF to the input buffer::

   u_rx/u_link/read_index[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.471   3.020
   u_rx/u_link/place10673/X (sg13g2_buf_1)                       0.540   6.793
   hold13760/X (sg13g2_dlygate4sd3_1)                            0.981   9.115
   place10092/X (sg13g2_buf_1)                                   0.550  10.251
   u_beam/u_weights/u_macro_A_DIN_5__drive/X (sg13g2_buf_2)      0.269  10.520
                                                                        -0.304   slack (VIOLATED)

Every other failing endpoint is a link input's port register. The input delay
counts from the mean clock arrival with the late derate (2.54 ns), and the port
register captures with the early derate (2.14 ns), which leaves 0.40 ns of the
1.0 ns budget on the clock alone. The hold cell and the port buffer take
0.41 ns, and the register's setup 0.34 ns::

   6.0520    8.5896 v input external delay
   0.3018    8.9777 v rx_data_28__hold/X (sg13g2_dlygate4sd1_1)
   0.1104    9.0881 v input555/X (sg13g2_buf_1)
   9.4072 ^ u_rx/u_link/port_data[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  -0.2385   slack (VIOLATED)

The layout is ``abf_lane_fourth_layout.png``.

What failed or went unchecked
-----------------------------

- LVS and the routing check find ``clk_core_trunk13230`` in two pieces, and
  sign-off's extraction reaches only two of its three pins. No cell on the
  trunk moved after global routing, so its wire was routed again only where
  a script destroyed it, which the leaf balance did when it moved a stage up
  a delay in the repair after routing. The cause was not established further.
  ``clock_leaves.tcl`` now moves stages only while their nets have no wire,
  which keeps that step to the tree stage. An attempt to route the trunk again
  by hand on the final database did not converge (815 Metal1 and Metal2
  spacing markers in each pass of the router) and was stopped.
- The buffers that ``post_cts.tcl`` puts beside the clock gates took the same
  name as their nets (``u_beam/clock_gate_drive13234``), so sign-off's netlist
  did not read, and rtl, structure, crossings, equiv, power, ir and gatesim
  ended with errors. The nets now have a name of their own.
- Neither correction has been through the flow, since a pass from the tree
  takes about 50 minutes.
- The clock skew is 0.470 ns at sign-off (0.416 ns by ``make lane-checks``),
  set by the upper channel's branches (up to 2.83 ns). The 3,882 sinks of the logic below the strips lie between 2.41 and
  2.61 ns.
- The latest arrival misses the lane's share of 2.0 ns, as in every pass, and
  ``make lane-checks`` fails on that and on the clock port's 13.3 um of
  Metal3 (the trunk check), also as before.
- The link inputs miss by up to 0.24 ns in both modes. With the clock's own
  derate taking 0.40 ns, the 1.0 ns inside the lane does not cover a hold cell,
  a port buffer and the register's setup.
- 48 pins are over 0.8 ns at slow. Seven are antenna diodes, which the
  antenna repair adds after the last timing repair. The cause of the worst
  (``u_beam/_14702_``, 1.23 ns) was not examined.
- ``scan_out[0]`` and ``scan_out[1]`` are driven straight from the last flop of
  their chains, which also feeds logic, so sign-off finds no port buffer. In
  the third pass they had buffers. ``scan.py`` should
  give each chain end a buffer of its own.
- Mutants caught 24 of 30 (80%, at least 85%). None of the six survivors is
  in the rounding stage (moment, link, covariance, beam tags, store and the
  moment unit's clock gate).
- The pending row ``abf_lane:clocks`` no longer matches a failure and fails
  the clocks check, which otherwise passes. The rows for slack and electrical
  still match, with new figures.
- The record check fails on the bench's 894 cycles a gate against the 868
  recorded, and on the wire length. The bench runs through the top, whose RTL
  in the working tree had changed since the bench run of 868 above, and the
  lane's RTL outside the rounding stage is unchanged.
- In both tries the repair after routing was not completed by ``make``. In the
  first try the second round stopped at its last report line, because the
  script was edited while the round ran. In the second, the second round
  stopped on a name that the first round's buffers already held. It was run
  again by hand after ``clock_leaves.tcl`` was corrected, followed by the
  recipe's own fill, final, GDS, picture and view steps (``make`` with ``-o``
  on the stages before).
- The top has not read the new views.
