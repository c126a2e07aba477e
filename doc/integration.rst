Integration notes
=================

``abf_top`` is delivered as one hard block. It contains the four face lanes,
the shared solver, the input and output streams and the register port, and it
needs from the chip only its three clocks, three resets, the scan pins and one
supply pair. It is built with ``SOLVER_MACS`` = 2, which keeps the full gate
rate. Function, ports, record formats and registers are given in the
interface page, and sizes, budgets and the floorplan in the block's
specification.

Views
-----

``make views`` builds every view of both levels from the final databases,
under ``build/views/abf_lane/`` and ``build/views/abf_top/``. None is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the top with the four lanes merged in
   * - LEF
     - abstract with outline, pins, supply pins and routing obstructions
   * - Liberty
     - boundary timing of the block, one file for each corner (slow at 1.08 V
       and 125 C, typical and fast), each written in a timer session of its
       own
   * - netlist
     - Verilog of the top and of the lane, with the lanes as instances of
       ``abf_lane``
   * - SPEF
     - extracted parasitics of both levels, one set for each corner
   * - SDC
     - constraints of the block for each mode, ``func`` and ``shift``

Placement
---------

The outline is taken from the floorplan run, which is listed in ``runs/``.
The block must be placed R0 or MY, so that its north pins face the snapshot
source and the register host and its south pins face the product generator.
It uses every routing layer up to TopMetal2 over its whole outline, so chip
signals must route around it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``clk_core``, ``clk_fabric``, ``clk_reg``, ``rst_core_n``,
       ``rst_fabric_n``, ``rst_reg_n``, ``snap_*``, ``reg_*``, ``scan_en``,
       ``scan_mode``, ``scan_in[23:0]``
   * - south
     - ``mom_*``, ``scan_out[23:0]``

Every signal pin is on Metal4, within the spine and at least 10 um from the
lanes, and keeps 1 um clear of each TopMetal1 strap's via stack at the edge.
``clk_core`` stands at the middle of the north edge, above the clock trunk.
Inputs are timed as driven by ``sg13g2_buf_2`` and outputs as loaded with
10 fF. The chip should place a buffer of that strength beside each pin. The
input and output delays that the block is closed to are in the specification,
section Timing budgets.

Clocks
------

``clk_core`` (137.5 MHz), ``clk_fabric`` (100 MHz) and ``clk_reg`` (25 MHz)
need no phase relation, and the block synchronizes every crossing itself. The
insertion delay from each clock pin to the registers is inside the block and
is included in its Liberty model, so the chip balances its own tree against
the block's pin. Clock transitions at the pins must stay within 0.4 ns.

``clk_fabric`` and ``clk_reg`` may stop between transfers while their resets
are high. Each clock may run below its rated frequency, in any ratio to the
others. Each reset then lasts at least four cycles of the slowest clock, and
the throughput figures hold at the rated frequencies.

The top's Liberty views of its final database built by the flow of
``da5a59b`` (the commands of ``make views-top``, each corner in a session of
its own, run on that database's build folder) give these clock tree paths
from the pin to the top's own registers, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 3.702 to 4.736
     - 2.403 to 3.030
     - 1.651 to 2.092
   * - ``clk_fabric``
     - 0.758 to 0.877
     - 0.484 to 0.569
     - 0.333 to 0.393
   * - ``clk_reg``
     - 0.671 to 0.681
     - 0.426 to 0.437
     - 0.289 to 0.299

The views' clock ports are driven ideally, and each view carries its
corner's own late derate. The views of ``30a7014`` gave ``clk_core`` 3.705 to 4.594 ns at
slow, and at typical and fast a longest path shorter than its shortest; the
views of ``da5a59b`` do not, and the cause of that earlier reading was not
found.

The lanes' registers lie behind the lanes' clock pins by the lane's own tree.
At the tree stage of that run (slow, placement parasitics) the trunk reached
the lanes' pins at 2.085 ns and the lanes' registers near 4.541 ns, against
4.661 ns for the mean of the top's registers. The spread of ``clk_core`` is
over the block's skew limit; see Limits not met.

Resets and power-up
-------------------

Each reset may be asserted and released at any time, and the block takes it
into each of its domains through its own synchronizers, so the chip needs no
reset synchronizer for the block.
The effect of each reset alone and its minimum length are in the interface
page, section Resets.

At power-up:

1. Hold ``scan_en``, ``scan_mode`` and ``reg_req`` low. ``scan_en`` and
   ``scan_mode`` stay low in functional mode.
2. Start the three clocks.
3. Assert ``rst_core_n``, ``rst_fabric_n`` and ``rst_reg_n`` together, with
   the clocks running, and hold each for at least its minimum length. Four
   ``clk_reg`` cycles cover all three.
4. Release the resets in any order. ``snap_tready`` stays low until both the
   core and the fabric reset are released, and a register request made
   earlier waits until the core reset is released.
5. Through the register port, read ``ID``, write ``DELTA``, write all 128
   steering entries (``STEER_ADDR`` set to 0, then 128 writes of
   ``STEER_DATA``), and then set ``ENABLE``.

``ENABLE`` must come last, because the steering memory has no reset and a
solve before step 5 would use whatever it holds.

A core reset alone returns every register to its reset value, so software
must repeat the ``DELTA`` and ``ENABLE`` writes of step 5 afterwards. The
steering entries are kept. A write that is acknowledged during or after a
core reset may have been performed before it, and then reads its reset
value. A ``STEER_DATA`` write lands once, at its own entry if it was
performed before the reset, and otherwise at entry 0, where ``STEER_ADDR``
points after the reset. Records in flight are lost, and the gate numbers
in the moment records show which. A fabric reset alone costs at most the
record that it cuts, which is aborted and counted in ``ABORTS``.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - 15:0
     - lane chains, lane n on bits 4n+3 to 4n
     - ``clk_core``
   * - 21:16
     - top chains
     - ``clk_core``
   * - 22
     - top chain
     - ``clk_fabric``
   * - 23
     - top chain
     - ``clk_reg``

Shift runs with ``scan_en`` and ``scan_mode`` high and every clock at
25 MHz. ``scan_mode`` bypasses the reset synchronizers, so in test the resets
act straight from their pins. Every chain stays in one clock domain and the
block has no lockup latches. A chip that joins chains of different clocks
must add its own. Every clock gate is open while ``scan_en`` is high.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, waits for
``reg_ack``, takes ``reg_rdata`` on a read, drops ``reg_req`` and waits for
``reg_ack`` to fall before the next access. The register map is in the
interface page, section Register port.

- ``ABORTS`` and ``RECORDS`` are read and cleared by a write. An increment
  that meets the clearing write is lost.
- ``FLAGS`` holds a sticky fallback flag for each face and is cleared by
  writing ones.
- To change ``DELTA`` at a known gate, hold every face first, so that no
  solve is in progress while it changes.

A face's steering vectors are changed under ``HOLD``:

1. Read ``CONTROL``, set the face's ``HOLD`` bit, keep ``ENABLE`` and the
   other bits, and write it back.
2. Read ``STATUS`` until the face's ``HELD`` bit is one.
3. Write ``STEER_ADDR`` with the face's first entry, which is the face number
   times 32.
4. Write the 32 entries to ``STEER_DATA``, beam 0 channel 0 first and beam 3
   channel 7 last. The address steps after every access.
5. Clear the face's ``HOLD`` bit.

Every gate of the face is then solved against one whole set, old or new.
While the face is held its gates are stored and wait, and the other faces go
on. The store holds eight gates of the face, which covers an update at the
port's rate of a few hundred nanoseconds an access. A hold kept much longer
fills the store and stops the whole input, which resumes without loss when
``HOLD`` is cleared. Steering writes to a face that is not held are
performed, but a gate solved meanwhile can use a mix of old and new entries
and is not marked.

Throughput and latency
----------------------

- Each face completes one gate every 1,024 ``clk_core`` cycles, sustained,
  which is 7.45 us. The workload run prints the measured figure as
  ``FIGURE cycles_per_gate``.
- The input needs 256 beats on ``snap_`` for each gate time, 64 for each
  face, in gate-major order. A record that stops halfway holds its lane's
  link, so the weights of that face, and those of the other face of its
  solver bank (faces 0 and 2, or 1 and 3), wait behind it. The fabric should send
  each record's 64 beats without long gaps.
- The output carries four records of eight words for each gate time, at most
  one word every two cycles. Records of one face leave in the order in which
  their snapshot records arrived, and the faces in any order. ``mom_tready`` may be held low, and once the output
  FIFO (32 records) is full the whole block stops, with no record lost.
- From a record's last input beat to the last word of its moment record,
  the cycle budget gives about 1,500 to 2,300 ``clk_core`` cycles (11 to
  17 us) without back-pressure. This is an estimate until a run measures it.
- An aborted record gives no moment record.

End-of-life timing
------------------

The timing targets apply at end of life, that is at the slow corner with OCV
and the aging derate of the specification's section Timing budgets. To show
what aging costs, ``make end-of-life`` times each level and the flat design a
second time at the slow corner with the aging term taken out, in both modes,
and adds hold at the fast corner. Each corner and derate runs in a timer
session of its own on the final database, with the flow's extraction scaled
to the corner as sign-off scales it. The run without aging reads a run-time
copy of the mode's constraints in which the slow corner's late cell derate is
that of the other corners. The committed constraints are not changed.

The lane's figures come from the signed-off lane (rebuilt at ``402dba7``,
constraints of ``3b39c0b``, ``make end-of-life-lane``), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slow, with aging
     - Slow, without aging
     - Taken by aging
     - Fast
   * - ``func``
     - setup
     - 0.123
     - 0.471
     - 0.348
     -
   * - ``func``
     - hold
     - 0.048
     - 0.163
     - 0.115
     - 0.017
   * - ``shift``
     - setup
     - 0.538
     - 0.673
     - 0.136
     -
   * - ``shift``
     - hold
     - 0.048
     - 0.163
     - 0.115
     - 0.017

- In func the worst setup path lies in the beam unit's multiplier
  (``u_beam/op_weight`` to ``u_beam/partial_low``), with or without aging. In
  shift it is the link input ``rx_data[56]`` into its port register, whose
  budget inside the lane is 1.0 ns of wire with the flop's share of setup and
  derate (1.725 ns).
- Hold at the slow corner loses 0.115 ns to aging, because the late derate
  also lengthens the capture clock. Hold is tightest at the fast corner, at
  the link input ``rx_type[0]``.
- The aged figures equal those of the lane's sign-off run, so the sessions
  read the design as sign-off reads it. The lane's tables, with the worst
  path of each check, are kept in ``runs/abf_lane_end_of_life.txt``.
- The top alone (``make end-of-life-top``) and the flat design
  (``make end-of-life-flat``, the lanes' parasitics joined to the top's) were
  timed the same way on the top's latest final database (built by the flow
  of ``da5a59b``), in ns:

  .. list-table::
     :header-rows: 1

     * - Level
       - Mode
       - Check
       - Slow, with aging
       - Slow, without aging
       - Fast
     * - top
       - ``func``
       - setup
       - -0.526
       - -0.056
       - -
     * - top
       - ``func``
       - hold
       - 0.070
       - 0.232
       - 0.057
     * - top
       - ``shift``
       - recovery
       - 0.366
       - 0.640
       - -
     * - flat
       - ``func``
       - setup
       - -0.526
       - -0.056
       - -
     * - flat
       - ``func``
       - hold
       - 0.070
       - 0.209
       - 0.057
     * - flat
       - ``shift``
       - recovery
       - 0.092
       - 0.390
       - -

- Aging takes 0.470 ns of the top's functional setup. The worst functional
  path is the same at both levels, from an engine's ``read_select``
  register to its scaler's adder; without the aging derate one endpoint
  misses, by 0.056 ns. In shift the release of ``rst_core_n`` through the
  top's and the lanes' bypassed reset stages now meets the block's bound of
  7.272 ns in the flat design too (+0.092 ns at a lane's reset pins): the
  top's flow holds its own share of that bound to each lane's reset pin.
  Hold at fast is tightest inside an engine (0.057 ns).
  The excerpts are ``runs/abf_top_end_of_life.txt`` and
  ``runs/abf_flat_end_of_life.txt``.

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
is joined to ``VDD`` inside. The supply pins are the TopMetal2 straps of the
top's grid (102 pin shapes for each net), and the chip grid joins them on
TopMetal2. The block's own static IR drop, from these pins to any cell, is
0.178% on ``VSS`` and 0.144% on ``VDD`` at the sustained workload (the whole
sign-off run at ``da5a59b`` on its final top, supplies ideal at the pins),
and the chip's drop up to the pins comes on top of it. The block drew
171.1 mW at typical on that workload in the same run, the four lanes counted
with their own runs (19.1 mW each). The grid current density reaches 27.5% of 70% of the kit's DC
electromigration limits (``VSS`` on Metal1, ``make grid-current-top`` on the
same database), and 32.7% in the lane.

Limits not met
--------------

The block is not signed off. These limits are missed at the last runs, and
``signoff/pending`` carries each with its run and commit. The figures of
the top below are those of its final database built by the flow of
``da5a59b``, before the register port's reset mends. The current RTL is
in no finished layout, so no figure below is of it.

- The top has 76,996 cells without buffers and ties against sign-off's bar
  of 57,000 (ceiling 38,000), at ``6b91de5``, after three measured attempts
  at its size.
- The top's die is 3070.56 x 2558.64 um (7.86 mm2) against the goal of
  7.40 mm2, because its spine was widened from 810 to 920 um for its clock
  tree (``54cee2c``).
- The top's latest final database (built by the flow of ``da5a59b``)
  misses functional setup by 0.526 ns (52 endpoints) at slow, in the
  engines' logic. Output setup, shift recovery, hold and the electrical
  limits pass at every corner. The output
  ports' timing in the Liberty views holds only at the block's own late
  paths as built.
- The top's clock trunk is at twice the minimum width on Metal4 and Metal5,
  but the trunk check finds 11 places where it runs on Metal2 or Metal3
  for longer than a pin access, two of them short ``clk_reg`` delay nets
  with no wire on Metal4 or Metal5.
- The flat design (the lanes joined to the top) reads a ``clk_core`` skew
  of 1.133 ns against 0.6 ns and an insertion of 5.425 ns against 5.1 ns.
  The top's registers that capture its worst setup paths are clocked later
  on purpose (useful skew), up to 5.4 ns at slow, just under the lanes'
  latest registers. No clock pin is over 0.4 ns of slew.
- The lane passes sign-off, but its clock reaches 2.986 ns of insertion
  with 0.471 ns of skew against its shares of 2.0 and 0.2 ns of the flat
  budget (own clock check on the signed-off lane).

Status
------

The outline, chain lengths, timing, IR drop, current density, power and the
measured throughput come from the runs in ``runs/``, and the README gives
them against the targets. Until a full sign-off run passes at both levels,
the README lists what is still open.
