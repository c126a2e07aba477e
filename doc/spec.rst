Adaptive beamformer specification
=================================

The block is the adaptive Capon beamformer and moment processor of a
four-face weather radar back end. For every face and range gate it takes 16
pulses of eight subarray channels from the DRAM corner turn, estimates their
covariance, solves for four minimum-variance beams and returns the lag-0 power
and lag-1 autocorrelation of each beam. It is built in IHP SG13G2 for a
137.5 MHz core clock (7.272 ns) and closed at the long-life grade, with every
timing target met at the slow corner (1.08 V, 125 C).

We build it in two levels. The face lane does the work on one face's samples.
It is hardened once and placed four times. The top holds what the faces
share, which is the input, the solver, the output and the register port.
Ports, record formats and registers are given in the interface page, and
every number format in the arithmetic page. The cell counts and areas given
as estimates are the plan's, and the section on sizes gives what synthesis
made of them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top level, module and sign-off configuration
     - ``abf_top``, with parameter ``SOLVER_MACS`` (built for 1 and 2, default 2)
   * - lane, module and sign-off configuration
     - ``abf_lane``, placed as ``u_lane0`` to ``u_lane3`` for faces 0 to 3
   * - clocks
     - ``clk_core`` 137.5 MHz, ``clk_fabric`` 100 MHz, ``clk_reg`` 25 MHz
   * - resets
     - ``rst_core_n``, ``rst_fabric_n``, ``rst_reg_n``
   * - modes
     - ``func``, and ``shift`` with every clock at 25 MHz and ``scan_en`` high
   * - port prefixes
     - ``snap_``, ``mom_``, ``reg_`` and ``scan_`` at the top, ``rx_``, ``tx_`` and ``scan_`` at the lane
   * - throughput line of the workload run
     - ``FIGURE cycles_per_gate N``

The three clocks are asynchronous to each other. The lane sees ``clk_core``
only, so every clock crossing is in the top.

Data flow
---------

Each face must complete one gate every 1,024 core cycles, sustained. That is
7.45 us, against the 8 us per gate that 1,000 gates of 16 pulses at a 2 kHz
PRF allow. For one face and gate the work goes as follows:

1. The 64 beats of the snapshot record are registered on ``clk_fabric``,
   cross into ``clk_core`` through the input FIFO and are sent by the face
   demultiplexer to the lane of ``snap_tdest``, behind a header beat.
2. The lane writes the gate into the snapshot SRAM of the gate's parity.
3. The covariance unit reads the gate back, forms the 36-entry upper triangle,
   rounds it to 16-bit block floating point and sends it to the solver on
   ``tx_``.
4. The solver loads the diagonal, factors the matrix, solves the four beams
   against the face's steering vectors and returns a weight record on ``rx_``.
5. The beam unit reads the stored gate a second time and applies the four
   weight vectors, giving 64 beam samples.
6. The moment unit accumulates power and lag-1 products as the beam samples
   appear, and the lane sends an eight-word moment record on ``tx_``. The top
   queues it in the output FIFO, which drains onto ``mom_``.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Work for one face and gate
     - Cycles
     - Spare of 1,024
   * - store write
     - header and 64 data words
     - 65
     - 959
   * - covariance
     - 8 diagonal entries of 16 squares at two a cycle, then 28 off-diagonal
       entries of 16 complex MACs
     - 512
     - 512
   * - solver, one MAC
     - schedule below, two faces on each MAC
     - 372 plus bubbles, at most 512
     - none for the pair
   * - beam
     - 4 beams x 8 channels x 16 pulses
     - 512
     - 512
   * - moment
     - runs beside the beam unit
     - 0
     - 
   * - ``rx_`` link
     - 65 snapshot beats and 17 weight beats
     - 82
     - 942
   * - ``tx_`` link
     - 19 covariance beats and 8 moment beats
     - 27
     - 997
   * - input FIFO read (top, four faces)
     - 256 beats
     - 256
     - 768
   * - output FIFO port (top, four faces)
     - 32 writes and 32 reads
     - 64
     - 960

Every unit keeps at least half the gate time spare except the solver, which
sets the throughput.

Lane
----

The lane is about 15,000 cells (estimate).

- **Link ends.** ``rx_`` brings snapshot headers, snapshot data, weight
  records and aborts. ``tx_`` returns covariance and moment records. Both are
  registered at the port through skid buffers (``abf_skid``), so every lane
  port other than clock, reset and the scan controls is driven by or captured
  in a flop with no logic between.
- **Snapshot store.** ``u_store_even`` and ``u_store_odd`` (256x48) hold
  even and odd gates. A 48-bit word is two 24-bit samples, so a gate fills 64
  words and each SRAM has four gate slots. The one port of each SRAM serves
  the writer, the covariance reader and the beam reader, and a write wins.
  A header only arrives for a slot that is free, because the top spends a
  credit for it (see flow control).
- **Covariance unit.** One complex MAC whose accumulator closes in one
  cycle. The diagonal entries are formed first, so the block exponent is
  known before any off-diagonal entry is rounded. The 36 rounded entries wait
  in a covariance buffer, so the next gate can start before the solver has
  taken this one.
- **Beam unit.** One complex MAC. ``u_weights`` (64x64) holds two weight
  sets of 16 words, one for even and one for odd gates. The unit applies the
  per-beam exponent ``E[b]`` from the weight record's status beat.
- **Moment unit.** Power and lag-1 autocorrelation of each beam over the 16
  pulses, on its own small multipliers. One finished moment record is
  buffered.

Top
---

The top is about 19,000 cells (estimate).

- **Input.** The ``snap_`` port is registered on ``clk_fabric`` and feeds an
  asynchronous FIFO with Gray pointers into ``clk_core``. A start-of-record
  bit travels with every beat.
- **Face demultiplexer.** It applies the framing rules of the interface
  page, sends a header and the data beats of a good record to its lane, and
  sends an abort when a record breaks a rule. It holds the credits of every
  lane and parity. It is placed south of the top's north SRAM strips, so only
  the FIFO's output stream has to cross them.
- **Link arbiters.** Each ``rx_`` carries snapshot records from the
  demultiplexer and weight records from the solver. Each ``tx_`` is split by
  record type into the solver intake and the moment collector. Arbitration is
  by whole record.
- **Solver.** See below.
- **Output.** The moment collector takes whole records from the four lanes
  in turn into a 256x64 FIFO. The FIFO has one port, so ``mom_`` carries at
  most one word every two cycles. The ``mom_`` registers sit at the south
  pins.
- **Register port.** A four-phase request and acknowledge on ``clk_reg``,
  synchronized into ``clk_core``, where the registers live.

Solver
------

The solver has two working banks and a steering memory, all 64x64. The
steering memory holds 4 faces x 4 beams x 8 channels of 16-bit complex
entries, two to a word, which fills its 64 words. Bank A serves lanes 0 and
2, and bank B lanes 1 and 3. The input is gate-major, so the faces of one
gate finish their covariance in face order about 90 cycles apart (64 beats at
100 MHz). With this pairing two neighbouring faces never wait for the same
bank.

Each bank holds an 18-word intake slot for each of its two lanes (36 entries,
two to a word) and a 16-word vector area for the four beams, 52 of its 64
words. The engine reads the covariance from the slot once and keeps the
factor and the solve vectors with their exponents in its own registers, since
a single-port bank could not serve the operands of one MAC a cycle. The final
weights go to the vector area, from which the weight record is read. One
pipelined Newton unit, shared by both banks, gives both the reciprocal square
root and the reciprocal. At
``SOLVER_MACS`` = 2 each bank has its own complex MAC. At 1 the single MAC
serves both banks. Only these two values are built.

The work for one face, in issue cycles of one MAC, is below. A dual step
issues two real-by-complex products or two squared magnitudes in one cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Operations
     - Issue cycles
   * - Cholesky dot products
     - 56 complex MACs
     - 56
   * - Cholesky diagonal sums
     - 28 squared magnitudes, dual
     - 14
   * - column scaling by the reciprocal square root
     - 28 real-by-complex, dual
     - 14
   * - forward solve, four beams interleaved
     - 112 complex MACs and 32 scalings, dual
     - 128
   * - squared norm of each beam
     - 32 squared magnitudes, dual
     - 16
   * - scaling by the reciprocal of the norm
     - 32 real-by-complex, dual
     - 16
   * - back solve, four beams interleaved
     - 112 complex MACs and 32 scalings, dual
     - 128
   * - total
     - 
     - 372

A MAC serves two faces in each gate time, so a face may take 512 cycles.
That leaves 140 cycles of bubbles. They go to the eight pivot recurrences
(the last diagonal sum of a column, the reciprocal square root and the
pivot's own scaling, before the next column can start), to the phase changes,
and to the first rows of each solve, where interleaving the four beams does
not yet cover the latency of a row's result. On average a pivot recurrence
with its share of the rest must fit in about 17 cycles. The reference model
counts the schedule, bubbles included, and the budget holds while the count
stays at or below 512.

At ``SOLVER_MACS`` = 2 the two MACs finish all four faces within 1,024
cycles, which is the gate rate. At ``SOLVER_MACS`` = 1 the four faces need up
to 2,048 cycles, so the block runs at half the gate rate and the stores fill
until the credits hold the input back.

The engine overlaps the Cholesky with the forward solve and interleaves the
beams. A solve takes 449 cycles from the last covariance beat to the weight
record's status beat, in the solver's unit testbench on every case, and the
testbench measures 868 core cycles a gate and face for the whole block.

The MAC is pipelined for the slow corner. The values read for a step are
registered before its operands are formed, and the four real products are
then summed over three stages: each product's rows to a sum and a carry row,
the products of each part to another such pair, and one carry-propagate
addition for each part. No stage holds more than a tree of 3:2 compressors or
one 34-bit addition.

A pivot that is not positive after loading (an all-zero gate, for example)
gives the conventional weights for that face and gate, flagged in the weight
and moment records and in a sticky status bit. ``HOLD`` of a face lets the
solver finish the solve it has started, parks the face's next covariance in
its intake slot and reports ``HELD``.

Flow control and deadlock
-------------------------

Every wait in the block must point toward the output. The rules below keep
it so, and each of them needs a bench case with the lanes and the output
stalled.

- **Per-parity credits.** A lane pulses ``rx_credit[0]`` when a slot of its
  even-gate SRAM is freed and ``rx_credit[1]`` for its odd-gate SRAM. The top
  starts with four credits of each parity for every lane and starts a
  snapshot record only with a credit of that gate's parity, which the header
  spends. A record without a credit waits in the top, never on ``rx_``, so a
  weight record can always reach its lane. One shared count is not enough,
  because after an aborted gate the parities stop alternating, and a header
  would then wait on ``rx_`` for the other SRAM while blocking the weights
  that would free it.
- **One covariance record in flight.** A lane sends a gate's covariance only
  after the last weight beat of its previous gate has arrived. The lane's
  intake slot in the solver is then free, so ``tx_`` never waits on a solve.
- **Weight sets.** A lane takes a weight record only when the set of that
  parity is free. The set is freed when the beam unit finishes the previous
  gate of that parity, which needs only stored samples and a free moment
  buffer.
- **Moment buffer.** One finished moment record is held in the lane, so the
  beam unit can finish a gate while ``tx_`` is busy.
- **Record arbitration.** Records are never interleaved on a link. At a
  boundary a waiting weight record goes before a snapshot record on ``rx_``,
  and a covariance record before a moment record on ``tx_``.
- **Back-pressure.** ``mom_tready`` low can stop the whole block once the
  output FIFO is full. That is ordinary flow control, and the block resumes
  without loss. A face held for longer than its store covers stops the input
  in the same way.

The input is one stream, so a record that waits for a credit holds back the
records of every other face behind it. That is safe, because the credit it
waits for depends only on gates already inside the block and on the output.

Clocks and resets
-----------------

Every clock crossing is in the top and goes through the synchronizer
wrappers:

- The input FIFO crosses from ``clk_fabric`` to ``clk_core`` with Gray
  pointers through two-flop synchronizers.
- The register port crosses between ``clk_reg`` and ``clk_core`` with a
  four-phase handshake. Only the request and the acknowledge are
  synchronized, and address and data are stable while they cross.
- Each domain has its own reset synchronizer, and a copy of the core reset is
  synchronized into ``clk_fabric`` for the write side of the input FIFO.

Every reset asserts asynchronously and is released through its synchronizer.
The lanes take the top's synchronized core reset. What each reset does alone,
and its minimum length, are given in the interface page.

Behind the core synchronizer every unit on ``clk_core`` has a reset stage of
its own (``abf_reset_stage``), one flop that asserts with its input and
releases on the next clock edge. The synchronized reset then drives only the
stages and the lane ports, and each stage drives one unit of at most about
3,000 flops, so no reset tree crosses the solver. The stages are:

- In the top, one each for the input FIFO's read side, the demultiplexer,
  the arbiter and receiver of each lane's links, the moment collector, the
  output FIFO and the registers.
- In the solver, one for its shared units, one for each bank with its weight
  record, and two for each engine (its factor, vectors and queue, and the
  rest).
- In each lane, one for each unit (link receive, store, covariance, beam,
  moment and link transmit).

Every core flop therefore leaves reset on the same edge, one ``clk_core``
cycle after the synchronizer. A stage never delays the assertion, so the
minimum lengths do not change.

Each minimum length is four cycles of the slowest clock that the reset must
clear. Four cycles let a two-flop synchronizer in that domain sample the
asserted level whatever the phase of the assertion. For the fabric reset they
also exceed the demultiplexer's wait of four core cycles for an empty FIFO,
which closes a record cut by the reset. The core reset reaches ``clk_fabric``
through the FIFO's write side, so its slowest clock is ``clk_fabric``. The
register reset only clears ``clk_reg`` logic.

Only the core reset moves the input FIFO's pointers. It resets the read side
with the core domain and the write side through its copy in ``clk_fabric``.
A fabric reset alone leaves both pointers and the beats already in the FIFO
in place, so the read side never sees a pointer step back. The demultiplexer
then closes a cut record at the next beat's start-of-record bit, or after
seeing the reset and four empty FIFO cycles when no beat follows.

Scan and clock gating
---------------------

Scan is full, and every flop is a scan flop. Chains stay within one clock
domain, so no lockup latch is needed. No chain ends on the first stage of a
synchronizer, to avoid a port that is driven straight from a flop sampling
another domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - lane, each of four
     - 4
     - ``clk_core``
   * - top
     - 6
     - ``clk_core``
   * - top
     - 1
     - ``clk_fabric``
   * - top
     - 1
     - ``clk_reg``

The top brings the 16 lane chains out beside its own 8, so ``scan_in`` and
``scan_out`` are 24 bits wide. Chain lengths come from the scan step.

Clock gates are ``sg13g2_slgcp_1``, which the flow releases from the kit's
``dont_use`` list. Whole units (covariance, beam, moment, the solver's
datapaths and the FIFOs) are gated through the ``abf_clock_gate`` wrapper,
and synthesis infers gates for register enables. The test enable ``SCE`` of
every gate, wrapped or inferred, is driven by ``scan_en``, so every gate is
open in shift and the enable logic is tested in capture. ``scan_mode`` does
nothing but bypass the reset synchronizers and the reset stages.

Timing budgets
--------------

Setup is timed at the slow corner with maximum RC, and hold at the slow and
fast corners. OCV is 5% early and late on cells and nets, and aging adds 5%
late on cells at the slow corner, so late cell delays (SRAMs included) are
derated by 1.10. Uncertainty is 220 ps for setup and 50 ps for hold in both
modes.

SRAM read
~~~~~~~~~

Access at the slow corner is 5.26 to 5.56 ns, or 5.79 to 6.12 ns derated.
The margin of a read is 7.272 - 0.22 - 6.12 = 0.93 ns, and the wrapper flop's
setup (0.38 to 0.47 ns at slow) leaves about 0.5 ns before clock OCV. Every
macro output therefore goes straight into its wrapper register, which the
floorplan script places beside the macro's pins.

Hold at the SRAM inputs is up to 1.16 ns for the address and 1.18 ns for data
and mask, at slow and at real clock slew. The SRAM clock pins get no advance
and stay inside the skew budget. Hold is repaired with about two delay cells
on each SRAM input (about 190 pins a lane), which the cell estimates include.

Links
~~~~~

Lane and top meet flop to flop, with no logic on either side.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 7.272
   * - setup uncertainty
     - -0.22
   * - derate on the unshared clock path
     - -0.55
   * - skew between top and lane registers
     - -0.2
   * - setup and clock-to-output, together
     - about -0.9
   * - left for wire
     - about 5.4

Each lane port takes at most 1.0 ns inside the lane, port to first flop and
last flop to port. The lane's constraints therefore give each link port
6.052 ns outside (7.272 - 0.22 - 1.0). The top has about 4.4 ns for up to
1.2 mm of buffered wire.

Clock tree
~~~~~~~~~~

- Insertion delay is at most 5.1 ns flat. We plan 4.0 ns, 2.0 ns from
  ``clk_core`` to the lane pins and 2.0 ns inside a lane.
- Skew is at most 0.6 ns flat. We plan 0.2 ns inside a lane, 0.2 ns inside
  the top and 0.2 ns between the top's registers and the lanes'.
- The trunks from the root into each partition, and the first two buffer
  levels inside it, run on Metal4 and Metal5 at twice the minimum width.
- The lanes' clock pins are not sinks of the top's tree builder, which would
  balance the top's registers against the lanes' own insertion with delay
  ahead of the whole tree. They get a trunk of their own from the port: a
  buffer beside the port, one halfway, one at the centre of the four pins
  and one for each pair of lanes. The top's tree and this trunk are then
  balanced by a chain of buffers against the middle of the lane's clock
  tree paths in its slow view.
- The top's tree is built from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` up to
  400 um apart, since its root and the solver's gated branches cross
  millimetres from the clock port on the north edge. Leaves take at most 8
  sinks, the Liberty fanout limit.
- Each SRAM's clock pin leaves the builder's macro tree and hangs on a
  buffer beside the leaf buffer of the register that captures its read data.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, as sign-off
defines them. Counted from the clock port instead, the ``mom_`` outputs would
lose the whole insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (ns)
     - Inside the block (ns)
   * - ``snap_``
     - ``clk_fabric``, 10 ns
     - 4.5
     - 5.28
   * - ``mom_``
     - ``clk_core``, 7.272 ns
     - 3.3
     - 3.75
   * - ``reg_``
     - ``clk_reg``, 40 ns
     - 16
     - 23.78
   * - lane ``rx_``, ``tx_``
     - ``clk_core``, 7.272 ns
     - 6.052
     - 1.0

The inside figure is the period less the setup uncertainty and the outside
delay, before derates.

Power and signal integrity
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Static IR drop is at most 3% on each rail for the block. The drops of the
  two levels add, so the lane takes 1.5% and the top 1.5%.
- Grid current density stays within 70% of the kit's DC electromigration
  limits.
- Transitions are at most 0.8 ns on data nets and 0.4 ns on clock nets, at
  every corner and mode. The clock limit is measured on the final layout at
  every pin of the clock tree.

Floorplan
---------

The die is 1.2:1, wider than tall. The lanes sit at its four corners, flush
with the north and south edges, and the top takes the spine between them.

Sizes
~~~~~

- **Lane width.** The weight SRAM is 784.48 um wide. With room at its ends
  and the core margin, the lane is about 830 um wide.
- **Lane height.** Starting utilization is 56%, taken as standard-cell area
  plus macro area over core area. The three lane SRAMs are about 192,000 um2
  (2 x 596.48 x 118.78 plus 784.48 x 64.36), and the cells are estimated at
  about 282,000 um2. That needs about 846,000 um2, so the lane is about
  830 x 1,020 um (0.85 mm2, estimate), near square.
- **Die.** Two lanes, the 25-um channel between them and the core margin
  give a height of about 2,110 um. At 1.2:1 the width is about 2,530 um
  (5.3 mm2, estimate).
- **Spine.** The top's 784-um strips lie horizontally, so the spine must be
  at least 810 um wide. The die leaves it about 870 um. It holds about
  350,000 um2 of cells and 245,000 um2 of SRAM (estimates). If the lanes come
  out shorter than the outline needs, the spare height becomes a horizontal
  arm of the top across the centre for the solver.

The first syntheses replaced these estimates. The lane came out at 26,812
cells (CI lane flow at ``91f1f9b``), so its core is 1,043 x 1,043 um at 56%,
set by the cell area rather than by the weight SRAM. The top came out at
131,092 cells with its macros (top second placement at ``1c0ac21``), almost
all of them in the solver. The floorplan script derives the die from these:
two lanes of 1,058 um and the 25-um gap need 2,142 um of height, the lanes and
an 810-um spine need 2,935 um of width, and the top's area at 56% needs more
than the spine holds, so the die is 2,988 x 2,490 um (7.44 mm2) at 1.2:1 with
a 373-um arm of the top between the north and south lanes.

.. code-block:: text

               north: clk_*, rst_*, snap_*, reg_*, scan_en, scan_mode, scan_in
        +--------------------+------------------------------+--------------------+
        | [   u_weights    ] | snap_ registers, input FIFO  | [   u_weights    ] |
        |  [ u_store_even ]  | register port                |  [ u_store_even ]  |
        |  [ u_store_odd  ]  | [ steering SRAM 64x64     ]  |  [ u_store_odd  ]  |
        |                    | [ bank A 64x64            ]  |                    |
        |  u_lane0   R0      | demultiplexer, arbiters,     |     u_lane1   MY   |
        |      rx tx scan  > | solver, moment collector     |<  rx tx scan       |
        +--------------------+                              +--------------------+  25 um
        |      rx tx scan  > |                              |<  rx tx scan       |
        |  u_lane2   MX      | [ bank B 64x64            ]  |     u_lane3 R180   |
        |  [ u_store_odd  ]  | [ output FIFO 256x64      ]  |  [ u_store_odd  ]  |
        |  [ u_store_even ]  | output stage, mom_ registers |  [ u_store_even ]  |
        | [   u_weights    ] |                              | [   u_weights    ] |
        +--------------------+------------------------------+--------------------+
              ~830 um            >= 810 um (~870)              ~830 um
               south: mom_*, scan_out

Placement
~~~~~~~~~

- **Lane orientation.** ``u_lane0`` is R0, ``u_lane1`` MY, ``u_lane2`` MX
  and ``u_lane3`` R180. Each lane's link, clock and scan pins then face the
  spine, at the end nearest the die's horizontal centre line.
- **Inside the lane.** The three SRAM strips are stacked at the lane's outer
  end with their pins toward the logic, and the logic runs from the strips to
  the link pins in data-flow order. The weight SRAM is outermost. Metal5 runs
  east to west and TopMetal1 carries the lane's grid, so no signal can cross
  a strip from north to south. The weight SRAM's signals pass the ends of the
  596-um snapshot SRAMs, where about 100 um is free on each side. The other
  way round, the snapshot SRAMs' signals would have about 20 um at the weight
  SRAM's ends.
- **Inside the top.** The four strips stack in the middle of the spine with
  their pins toward the solver and the output logic. Signals that cross a
  strip from north to south use TopMetal1 above it (about 300 free tracks
  over a strip) or the gaps at its ends. They are the input stream, the
  register bus, scan, clocks and resets, about 200 signals, and the flow
  keeps TopMetal1 over the strips free for them. The two SRAMs of each
  stacked pair stand 80 um apart: the outer SRAM's pins face the back of
  the inner one, and at 40 um global routing of the third placement
  overflowed along those pin rows (runs, top third placement). Only a
  25 um band beside the outer SRAM's pins is open to cells in the gap, and
  north and south of the stack only the depth that the north and south
  units need: left open, both filled with engine cells whose nets crossed
  the strips (runs, top fifth placement).
- **Macros.** All 16 SRAMs are placed R0, MX, MY or R180, never turned by 90
  degrees. Their supply pins are on Metal4 and are crossed by Metal5 straps.
  ``A_DLY`` is tied to 1 and the BIST inputs are tied inactive.
- **Channel.** The north and south lanes are 25 um apart. The channel is
  plain, with no cells in it.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
     - Supply pins
   * - lane
     - Metal1 to Metal5
     - Metal5, TopMetal1
     - TopMetal1
   * - top
     - Metal1 to TopMetal1
     - TopMetal1, TopMetal2
     - TopMetal2

The top joins the lanes' TopMetal1 supply pins from TopMetal2. Above the
SRAM strips the double-width clock trunks and the buses share Metal5, which
is the main routing risk at both levels.

Grade changes in the flow
-------------------------

The long-life grade tightens the kit in four ways. A script makes a run-time
copy of the platform under ``build/`` before the first step and edits only
that copy. It stops with an error when a value it must change is not where it
expects, so a change in the installed kit cannot pass unnoticed. Every edit
only tightens.

- **Aging derate.** Late cell delays at the slow corner get 5% on top of
  OCV. The derate is set in the constraints of each mode, which read the
  corner's role from sign-off.
- **Transitions.** The copy's Liberty limits are capped at 0.8 ns, so
  synthesis and repair see the data limit. The constraints add the 0.4-ns
  limit on clock paths, which our own script measures on the final layout.
- **Clock trunks.** The clock tree step routes the trunks and the first two
  buffer levels of each partition on Metal4 and Metal5 with a rule of twice
  the minimum width. One of our sign-off scripts reads their layers and
  widths back from the routed design.
- **Current density.** The DC current density limits of the copy's
  technology LEF are scaled by 0.70, so the grid analysis reports against the
  tightened limits.

The same copy releases ``sg13g2_slgcp_1`` from ``dont_use``.
