Top: the lanes' reset share, useful skew and an electrical stage
================================================================

The top's final database of ``30a7014`` (``runs/top_size_chains.rst``)
read setup -0.737 ns at slow in the functional mode (213 endpoints), 4 SRAM
input pins over their slew limit, and, in the flat check, shift recovery
-0.969 ns at 3,829 reset pins inside the lanes and two lane clock pins at up
to 0.422 ns of slew. We changed the sizing, hold and trunk stages, added an
electrical stage, and ran the last stages again on the same routed and
repaired database (the build folder of ``faef500`` restarted at its ECO
database), twice.

Cause
-----

- **Shift recovery inside the lanes.** In shift, ``rst_core_n`` runs from
  its port through the top's bypassed reset stage and each lane's to the
  lanes' reset pins within the bound of 7.272 ns. Timed alone, the top sees
  only each lane's pin, where the lane's timing view puts a setup time of
  -0.752 ns at slow, so the top passed while the flat path did not. On the
  flat path of ``30a7014`` the top took 3.057 ns from the port to
  ``u_lane2/rst_core_n`` through eight cells (an ``sg13g2_buf_2`` at the
  port, ``sg13g2_buf_4`` repeaters and the reset stage's two NAND gates),
  and the lane took 4.856 ns from its pin to ``buffer_lag[231]`` and
  0.328 ns of recovery there.
- **Skew on the worst path.** On the worst path, from one engine's
  ``read_select[12]`` to its scaler's adder register, the capturing
  register's clock arrived 0.236 ns before the launching one's. The cells
  on the failing paths were at their largest size.
- **SRAM pins.** Three steering data pins passed the flow's slew check and
  failed sign-off's by up to 0.023 ns; a bank's ``A_BM[2]`` stayed over its
  limit behind an ``sg13g2_o21ai_1`` with 0.097 ns of slack, which the
  sizing stage's 0.3 ns buffering threshold left alone.
- **Lane clock slew.** The two nets from the trunk's end to the lanes'
  clock pins (``clock_lanes_east_clk`` and ``clock_lanes_west_clk``, about
  380 um to each lane) were routed at double width by the trunk stage, and
  the added capacitance put the slew at ``u_lane3``'s clock entry buffer at
  0.422 ns (0.099 ns at the driver's output).

Fix
---

- **Sizing stage** (``e51780e``). The shift session bounds ``rst_core_n``
  to each lane's pin by 7.272 - 5.184 = 2.088 ns, written as 1.336 ns
  against the lane's view. This is the flow's own budget, not a mode
  constraint. A trial on the ECO database of ``30a7014`` resized 15 cells on
  those paths and reached +0.106 ns (the port buffer to ``sg13g2_buf_8``,
  the repeaters to ``sg13g2_buf_8`` and ``sg13g2_buf_16``; 1.967 ns to
  ``u_lane2/rst_core_n``). SRAM input pins are held to 0.55 ns of slew,
  and a driver that is neither a buffer nor a delay cell and has no larger
  size gets a buffer beside it when it has 0.03 ns of setup slack.
- **Useful skew in the hold stage** (``ce6edda``, ``2c7e63a``, ``5100729``;
  ``skew.tcl``). Before the hold repair, each register that captures a
  failing setup path gets a buffer on its leaf clock net when the paths it
  launches keep 0.1 ns, its data and reset hold paths keep 0.1 ns over
  both corners, and its late clock arrival stays under a ceiling. The scan
  inputs do not count, since a short scan path carries no functional path
  and the hold repair pads it. A register whose own launched paths leave
  it too little room has the registers that capture those paths clocked
  later with it. Up to six rounds, one buffer each. A trial on the sizing
  result of ``30a7014`` went from -0.736 ns (212 endpoints, TNS -29.2 ns)
  to -0.662 ns (61 endpoints, TNS -8.6 ns) before hold repair. In that
  trial ``report_wns`` once read -8.14 ns after several rounds of edits
  without a timing report between them, while ``report_checks`` read
  -0.662 ns; the stage now reports the worst slack after every round.
- **Trunk stage** (``f73f1b0``). The lanes' two branch nets keep the
  default width; the 23 other trunk nets take the rule back as before.
- **Electrical stage** (``847a3b6``, ``electrical.tcl``, new stage
  ``5_6_electrical``; the trunk stage becomes ``5_7_trunk``). On the hold
  stage's extracted result, every pin is held to 90% of the 0.8 ns data
  limit and every SRAM input to 0.55 ns at slow: a driver with a larger
  size takes it, unless that leaves under 0.04 ns of hold at its outputs; a
  logic cell with no larger size gets an ``sg13g2_buf_4`` beside it; a
  buffer at its largest size on a net of at most three loads gets an
  ``sg13g2_buf_16`` halfway to its loads unless a load holds under 0.15 ns
  of hold. The nets of new, resized or moved cells are routed again.

Runs
----

Both runs start from the ECO database of the build folder of ``faef500``,
the one that ``30a7014`` finished, and run the last stages with the same
commands that make gives for them (``make -n top-final`` in a worktree of the
commit), since make there would also rebuild the lane's folder, whose
stamps name another checkout.

The first run (flow of ``f73f1b0``: the sizing changes, useful skew without
a ceiling, the lane branches at the default width) printed::

  size shift BEFORE
  wns max -1.37
  size shift AFTER
  wns max 0.00
  size: 566 cells resized in both sessions or moved
  skew: round 1, 203 failing endpoints, worst -0.740 ns, 144 leaf nets with registers that have room, 126 registers taken for the launch room of others
  skew: round 5, 53 failing endpoints, worst -0.549 ns, 35 leaf nets with registers that have room, 38 registers taken for the launch room of others
  skew: 449 buffers inserted in all
  [INFO RSZ-0032] Inserted 87 hold buffers.
  hold: 802 nets routed again
  trunk: 2 lane branches keep the default width: clock_lanes_west_clk clock_lanes_east_clk

Its whole sign-off run was stopped by the machine's memory limit (the
kernel ended the sign-off process while the flat end-of-life check ran
beside its DRC) after 21 checks. Of those, slack read -0.537 ns (54
endpoints, TNS -7.74 ns), electrical 20 slew pins over at slow: five
clock-gate scan enables (``SCE``) of one engine up to 0.942 ns against
0.8 ns, the enables (``GATE``) of five clock gates of one link receiver and
one engine just over it, a bank data pin (``A_DIN[39]``, 0.640 ns at slow
and over at typical and fast) and three steering data pins. Those nets had
the same cells and drivers as at ``30a7014``; they had been routed again
since sizing. Clocks, crossings, equivalence, bench, coverage, power and
macros passed. The flat check read shift recovery +0.082 ns and no clock
pin over 0.4 ns (0.382 ns), but skew 1.293 ns and insertion 5.591 ns: the
delayed adder registers of one engine had become the flat design's latest
clock pins.

A second try put the skew ceiling at 5.0 ns (``2c7e63a``) and was stopped
in the hold stage, since the worst path stayed at -0.740 ns: late arrivals
carry the OCV and aging derates, and the top's registers already reach
about 4.9 ns.

The second run (flow of ``5100729``: ceiling at 5.4 ns, electrical stage)
starts from the first run's sizing result, since ``size.tcl`` did not
change, and printed::

  skew: round 1, 203 failing endpoints, worst -0.740 ns, 144 leaf nets with registers that have room, 126 registers taken for the launch room of others
  skew: round 6, 53 failing endpoints, worst -0.549 ns, 0 leaf nets with registers that have room, 0 registers taken for the launch room of others
  skew: 444 buffers inserted in all
  [INFO RSZ-0032] Inserted 86 hold buffers.
  hold: 795 nets routed again
  electrical: 458 pins over the margin, 103 drivers
  electrical: keeps u_solver/_5045_: sg13g2_o21ai_1, no larger size, setup slack -0.291520 ns
  electrical: 81 drivers resized, 21 buffers inserted, 1 kept
  electrical: 267 nets routed again

The electrical stage's detailed routing ended at no violation after three
antenna rounds (15 and 3 diodes), and the trunk stage's at none.

Its whole sign-off run (``signoff run --record -j 7``, run alone on the
machine) ended ``SIGNOFF FAIL abf_top (not signed off): 23 passed; failed: drc, lvs, levels; open: size, slack, electrical, goals; not applicable: frozen, rebuilt, faults, record``. Its DRC failed because one KLayout deck was
ended by the machine's memory limit (``klayout exited with -9: no output``,
the kernel's log names the deck's process), with no marker read; the run
itself peaks near the machine's 47 GB, and DRC was not run again. Its
levels check failed (``abf_lane: no run of its own has judged this GDS``),
and its lvs check stopped with an error::

  error inside/abf_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The build folder of these runs held no sign-off report of the lane, which
sign-off looks for under ``build/signoff``; the lane's signed-off run
(``3b39c0b``, the same GDS and netlist by their hashes) was linked in, and
``signoff run --only lvs`` with its own output folder then passed 12 of 12
items on the same database. The run's power figure (94.6 mW) counts the
lanes by their Liberty views only, for the same reason, so its record in
``runs/signoff.csv`` is not kept. DRC took 161 minutes, against 52 at
``30a7014``; the cause was not looked into.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item, sign-off at slow unless named
     - ``30a7014`` (whole run)
     - first run, ``f73f1b0`` (stopped whole run)
     - second run, ``5100729`` (whole run)
   * - setup, func
     - -0.737 ns, 213 endpoints, TNS -28.62 ns
     - -0.537 ns, 54 endpoints, TNS -7.74 ns
     - -0.523 ns, 53 endpoints, TNS -7.70 ns
   * - setup without the aging derate (``make end-of-life-top``)
     - -0.260 ns, 3 endpoints
     - -0.067 ns, 1 endpoint
     - -0.053 ns, 1 endpoint
   * - shift recovery, top / flat
     - +0.042 ns / -0.969 ns (3,829 lane pins)
     - +0.282 ns / +0.082 ns
     - +0.337 ns / +0.082 ns
   * - hold, slow and fast
     - +0.088 ns, +0.067 ns
     - +0.076 ns, +0.057 ns (end-of-life check)
     - +0.078 ns, +0.057 ns (end-of-life check)
   * - slew pins over, slow / typical / fast
     - 4 / 0 / 0
     - 20 / 1 / 1
     - 9 / 0 / 0 (all on the scan enable's tree, worst 0.819 ns against 0.8 ns)
   * - flat skew, insertion, clock pins over 0.4 ns
     - 1.132 ns, 5.428 ns, 2
     - 1.293 ns, 5.591 ns, 0 (worst 0.382 ns)
     - 1.133 ns, 5.428 ns, 0 (worst 0.382 ns)
   * - port skew, clock slew at typical
     - 0.398 ns, 139.1 ps
     - passed (figures not kept)
     - 0.389 ns, 139.1 ps
   * - trunk check, problems over three pins
     - 11
     - 11
     - 11
   * - verdict of the whole run
     - open: size, slack, electrical, goals
     - stopped after 21 checks
     - failed: drc (a deck ended by the memory limit), lvs and levels (no lane report; lvs passed 12 of 12 in a run of its own); open: size, slack, electrical, goals

The second run's worst paths are in ``runs/abf_top_skew_paths.txt``, its
sign-off excerpt in ``runs/abf_top_skew_signoff.txt`` and its layout
picture is ``runs/abf_top_skew_layout.png``. The flat check, the end-of-life
reports and the grid check are renewed in ``runs/abf_flat_timing.txt``,
``runs/abf_top_end_of_life.txt``, ``runs/abf_flat_end_of_life.txt`` and
``runs/abf_top_grid_current.txt``.

What is left
------------

- **Setup.** 53 endpoints miss by up to 0.523 ns. The worst starts at one
  engine's ``read_select[12]``, as before, and ends at its scaler's adder
  register ``g_column[17].x``, which took one skew buffer and is still
  clocked 0.111 ns before the launching register. It takes no more: on the
  sizing result of ``30a7014`` the paths it launches into the scaler's
  ``product`` registers held 0.21 ns, and those registers' own launched
  paths less. Three stages of the engine's logic in a row are full, and
  what is left is its logic depth, with the fanout tree of ``read_select``
  (0.95 ns) at the start; ``read_select`` itself is the endpoint of the
  readout's ``count`` paths (-0.337 ns), so it cannot be clocked earlier. Without
  the aging derate one endpoint misses, by 0.053 ns. The bank SRAMs' data
  inputs (``A_DIN``, 25 endpoints, up to -0.359 ns, from the readouts'
  ``count`` and the engines' ``finish_right``) are not clocked later, since
  their clock pins also time the read data.
- **Slew.** 9 pins of the scan enable's distribution in one engine are
  over 0.8 ns by up to 0.019 ns: the sizing stage's net to five clock
  gates spans 1,383 um behind an ``sg13g2_buf_4``, which the electrical
  stage sized up once; its reroute left it just over. A net of more than
  three loads gets no repeater from the stage.
- **Flat clock.** Skew 1.133 ns and insertion 5.428 ns: the latest pin is
  now an engine register clocked later by the useful skew, up to the
  ceiling (checked before each buffer), and the earliest an engine's vector
  register. The lane's own tree still spreads 0.471 ns.
- **Trunk check.** 11 problems, as before: pin access over 3 um on Metal2
  and Metal3 and two short ``clk_reg`` delay nets with no wire on Metal4 or
  Metal5.
