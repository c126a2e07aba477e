Top: sizing, clock and hold stages after the ECO
================================================

The final top of ``faef500`` (``runs/top_routing_capacity.rst``) read setup
-1.930 ns, shift recovery -0.959 ns, 200 slew pins, a port skew of 0.615 ns
and six register clock pins over 150 ps at typical. A sizing-only round,
tried outside make on a copy of its ECO database, had read -0.959 ns. This
record follows the stages that now end the top's flow after the ECO
(``flow/abf_top/top.mk``):

- ``5_4_size`` (``size.tcl``, ``clock_eco.tcl``): a functional session
  sizes for setup on extracted wires and sizes up the drivers of nets over
  their slew or capacitance limit; a shift-mode session applies those sizes,
  sizes the reset paths that only the shift constraints time, makes two
  clock changes, legalizes, routes the changed nets again and fills.
- ``5_5_hold`` (``hold.tcl``): hold is repaired on the extracted wires of
  that result, and the nets it changed are routed again.

Each stage has its own stamp, so a change to one of its scripts reruns it
and what follows. The runs below were made by ``make top-final`` on the
build folder of ``faef500``, restarted from its ECO database
(``5_3_eco.odb``, with ``-o`` on the earlier results, whose scripts differ
from ``a8e767c`` only in a comment); each was judged by ``signoff run
--only`` on its final database. The third run is the flow of ``a8e767c``
(excerpt in ``runs/abf_top_size_signoff.txt``).

Cause: what no stage before saw
-------------------------------

- **Shift recovery.** The flow's constraints keep ``scan_mode`` at its
  functional value, so no stage before the last one times the path from
  ``rst_core_n`` through the bypassed reset stages to the 15,358 reset pins,
  which the shift constraints bound by 7.272 ns. Placement's repair had
  built the engines' reset nets as chains of ``sg13g2_buf_1``. The shift
  session of ``size.tcl`` reads the shift constraints and sizes those paths.
- **Slew.** The repair buffers that the ECO adds (``sg13g2_buf_1`` with
  eight loads) are timed without wires until they are routed; the ECO's
  reroute then gives them wires up to 1 mm long. Sizing their drivers up on
  extracted wires keeps every wire valid.
- **Clock slew and port skew.** The tree builder placed the two branch
  buffers under ``clkbuf_5_31_0_clk_core_regs`` 725 to 1,030 um west of
  their loads at the east edge (the output FIFO and the east link
  receiver), so their output wires were long, and ``mom_tvalid`` was
  clocked through one more buffer on that wire.

Runs
----

.. list-table::
   :header-rows: 1

   * - Item, sign-off at slow unless named
     - ``faef500``
     - first run of the stage
     - second run
     - third run, ``a8e767c``
   * - setup, func
     - -1.930 ns, 436 endpoints, TNS -73.5 ns
     - -0.953 ns, 240, TNS -33.6 ns
     - -0.955 ns, 248, TNS -33.8 ns
     - -0.957 ns, 248, TNS -34.5 ns
   * - output setup
     - -0.176 ns
     - passes
     - passes
     - passes (+0.866 ns)
   * - recovery, shift
     - -0.959 ns, 895 endpoints
     - -0.052 ns, 63
     - -0.030 ns, 21
     - passes (+0.052 ns)
   * - hold
     - +0.067 ns (fast)
     - -0.0003 ns at fast, 1 endpoint
     - -0.069 ns at slow, 1 endpoint
     - passes (+0.067 ns at fast, +0.110 ns at slow)
   * - slew / capacitance pins over
     - 200 / 2
     - 27 / 0
     - 5 / 0
     - 11 / 0
   * - port skew, ``clk_core``
     - 0.615 ns
     - 0.613 ns
     - 0.519 ns
     - 0.417 ns (passes)
   * - register clock pins over 150 ps, typical
     - 6 (272.6 ps)
     - 6 (271.9 ps)
     - 3 (205.8 ps)
     - none (worst 139.1 ps)
   * - antenna
     - passes
     - not run
     - 1 net (ratio 422.9 against 200, Metal3)
     - passes

.. image:: abf_top_size_layout.png
   :width: 480

The picture is the third run's final database (``layout_picture.tcl``).
Global routing is that of ``faef500``, whose usage map is in the record of
the top's routing capacity; the stages route only the nets they change.

What each run changed, and what its result showed:

1. **First run** (sizing and driver upsizing only, no cell added): 441
   cells resized in the functional session, 35 more for the reset paths in
   the shift session, 961 nets routed again. Setup kept the trial's gain;
   shift recovery fell from 895 to 63 endpoints, with the flow reading 0 and
   sign-off -0.052 ns. One SRAM address path lost 0.3 ps of hold at fast
   behind an upsized buffer. The first attempt of this run had upsized only
   the drivers of nets whose names carry no escaped brackets, because the
   driver was looked up by the timer's name in the database; it was stopped,
   and the driver is now found through the timer's objects, and a pin that
   cannot be matched stops the stage.
2. **Second run**: a resize is taken back when it brings hold at the cell's
   outputs under 0.04 ns (none was); drivers with no larger size and 0.3 ns
   of setup slack get an ``sg13g2_buf_8`` beside them (nine); the clock
   buffer of ``clknet_6_62`` moves to its loads and ``mom_tvalid`` is tapped
   from that net. Slew fell to 5 pins. But the buffers beside hold delay
   cells made their SRAM data paths faster, the reroute shortened one such
   net (220 to 194 fF), and hold at slow missed by 0.069 ns; the moved clock
   buffer's output still ran back 840 um to the builder's dummy load
   (``clkload34``), so the port skew fell only to 0.519 ns; and one scan
   enable net, routed again, broke the antenna ratio on Metal3.
3. **Third run**: a buffer for an SRAM pin over its limit sits beside the
   pin, not the driver; the moved clock buffers take their dummy loads and
   diodes with them, and the sibling branch buffer (``clknet_6_63``) moves
   too; the shift session aims 0.1 ns above zero; antenna repair runs up to
   three rounds; and the hold stage follows. The shift session resized or moved 507 cells in
   all and routed 1,015 nets again, with three antenna rounds (7, then 1,
   then 0 violations); the hold stage found 24 endpoints under 0.05 ns,
   inserted 25 hold buffers and routed 50 nets again. Sign-off's routing
   check passes. Only functional setup and 11 slew pins remain: the clocks
   check, shift recovery, hold and antennas now pass.

The worst setup path
--------------------

The worst functional path after sizing runs from an engine's ``tag5[41]``
to ``acc_re[1]`` through 37 buffers in series (``rebuffer55130`` to
``rebuffer55168``), each driving only the next, 4.6 ns at slow, all within
70 um of the endpoint. The hold slack
through the chain at fast is +2.01 ns (``report_checks -path_delay min
-through`` on the second run's database with sign-off's fast SPEF), so the
chain is not needed for hold; removing it would leave about 0.3 ns of hold
and take the path out of the misses, which leaves the next path at
-0.838 ns (an engine's ``read_select`` to its scaler's adder). Removing the
chain in the sizing stage was tried: under incremental global routing
``remove_buffers`` stopped on ``GRT-0703`` (no routed segment reaches the
pin position), and without it the global router has no route for the merged
net. The design has 152 cells of that name and this is the only chain longer
than two.

Where the chain comes from: it is already in the tree stage's database
(``4_cts.odb``, the same 37-cell chain), and not in the tree written just
before that stage's repair (``4_1_tree.odb``, where no two such buffers are
in series); it is among the 138 buffers that the repair in ``post_cts.tcl``
inserted (``RSZ-0040``). The later repair round and the ECO inserted no setup buffer
at all: their rebuffering failed on each try (``RSZ-0075 makeBufferedNet
failed``, 1,001 times in each log, on ``_18398_``, ``tag5[41]`` and
``rebuffer55128`` among others), and they only resized cells and swapped
pins. A trial of the ECO with ``-skip_buffering`` on its setup repair,
started on a copy of the build, therefore wrote a database of the same size
and the same timing before sizing (-1.93 ns, TNS -73.64 ns) and was stopped
in its sizing stage. The fix belongs in the tree stage's setup repair
(``post_cts.tcl``), which reruns routing; it is the next attempt.

Whole sign-off run
------------------

The whole sign-off run at ``1547bf6`` on the third run's database, with
``--record`` and 8 jobs, took 55 minutes (DRC the longest, 3,282 s with the
kit's extra rules) and ends ``SIGNOFF OPEN abf_top (not signed off): 25
passed; open: size, slack, electrical, goals; not applicable: lock, frozen,
rebuilt, faults, record`` (excerpt in ``runs/abf_top_whole_signoff.txt``).
The lock check is N/A there only because that checkout had no copy of the
locked limits beside it. DRC ran 862 rules without a marker, LVS compared
224,719 instances and 111,031 nets without a fault, IR is 0.179% on ``VSS``
and 0.143% on ``VDD``, power 169.9 mW, and bench, coverage, mutants (86.7%
and 95%), gate simulation, equivalence, crossings and the constraint checks
pass. The open items are those of ``signoff/pending``: size, functional
setup, 11 slew pins and the die-area goal.

Limits of the stages
--------------------

- Sizing cannot mend a path whose cells are at their largest size; the
  flow then reads -0.92 ns and sign-off about -0.95 ns in the functional
  mode, mostly in the engines' datapaths and the input FIFO's read.
- The flow reads hold about 0.03 ns better than sign-off; the hold stage
  aims 0.05 ns above zero for that reason.
- The drivers left over their slew limit are flip-flops (``sg13g2_sdfrbpq_2``
  has no larger size) and gates whose paths have no setup slack for a
  buffer.
