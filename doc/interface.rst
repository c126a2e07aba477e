Interface
=========

The block is seen through three streams and a register port. Snapshots
arrive on ``snap_`` in the fabric clock domain, moment records leave on ``mom_``
in the core domain, and software sets the loading, the steering vectors and the
hold bits through ``reg_``. Inside, each face lane talks to the top over a pair
of 64-bit links. The number formats are given in the arithmetic page of the
specification.

Top ports
---------

``abf_top`` has one parameter, ``SOLVER_MACS`` (1 or 2, default 2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - snapshot input clock, 100 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 25 MHz
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_reg_n``
     - in
     - 1 each
     - none
     - resets, active low, asserted asynchronously
   * - ``snap_tdata``
     - in
     - 64
     - ``clk_fabric``
     - two samples of one pulse (I0, Q0, I1, Q1, least significant first)
   * - ``snap_tvalid``, ``snap_tready``, ``snap_tlast``
     - in, out, in
     - 1 each
     - ``clk_fabric``
     - AXI4-Stream handshake and record end
   * - ``snap_tdest``
     - in
     - 2
     - ``clk_fabric``
     - face
   * - ``snap_tuser``
     - in
     - 16
     - ``clk_fabric``
     - gate number
   * - ``mom_tdata``
     - out
     - 64
     - ``clk_core``
     - moment record word
   * - ``mom_tvalid``, ``mom_tready``, ``mom_tlast``
     - out, in, out
     - 1 each
     - ``clk_core``
     - AXI4-Stream handshake and record end
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``clk_reg``
     - request and write enable
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in functional mode
     - shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - chain clock
     - bits 15:0 lane chains (lane n on 4n+3 .. 4n), 21:16 core chains of the top, 22 the ``clk_fabric`` chain, 23 the ``clk_reg`` chain

``scan_en`` and ``scan_mode`` are held low in functional mode.

Snapshot input
--------------

A snapshot record is the beats of one face and gate, ended by ``snap_tlast``.
Beat ``4p + k`` carries channels ``2k`` and ``2k + 1`` of pulse ``p``, so a
record is 64 beats. ``snap_tdest`` and ``snap_tuser`` hold the face and the
gate number on every beat.

A record starts with the first beat after ``snap_tlast``, after a reset of
either side of the input FIFO, or after a record was closed. It is good only
when it has exactly 64 beats, ``snap_tlast`` on the last and only on the last,
and the same face and gate on every beat. The face demultiplexer forwards a
record to its lane as the beats arrive, and closes it at the first beat that
breaks a rule:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``snap_tlast`` before beat 64
     - record aborted, the beat is dropped, the next beat starts a record
   * - beat 64 without ``snap_tlast``
     - record aborted, the next beat starts a record
   * - face or gate changes within the record
     - record aborted, the changed beat is dropped, the next beat starts a record
   * - first beat after a fabric reset, while a record is open
     - record aborted, this beat starts a new record
   * - fabric reset with a record open and no further beat
     - record aborted once every beat written before the reset has been read

An aborted record is removed from its lane's store, its slot is returned and
the abort counter is incremented. Records that arrived whole before a reset of
the fabric side are kept.

The demultiplexer starts a record to a lane only when it holds a credit for a
free slot of that gate's parity (see link protocol). While it waits, the whole
input waits, because the input is one stream. ``snap_tready`` is low while
either side of the input FIFO is in reset and while the FIFO is full.

Moment output
-------------

Each face and gate gives one record of eight 64-bit words on ``mom_``, with
``mom_tlast`` on the eighth. Records of one face leave in the order in which
their snapshot records arrived. The order
between faces is free, so the first word carries face and gate.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - gate number
   * - 0
     - 17:16
     - face
   * - 0
     - 18
     - fallback flag (conventional weights were used)
   * - 0
     - 23:19
     - covariance block exponent ``s``
   * - 0
     - 63:24
     - zero
   * - 1
     - 8b+7:8b
     - number of saturated beam samples of beam b (0 to 16)
   * - 1
     - 8b+39:8b+32
     - weight exponent ``E[b]`` of beam b, signed
   * - 2
     - 31:0, 63:32
     - ``P0`` of beams 0 and 1
   * - 3
     - 31:0, 63:32
     - ``P0`` of beams 2 and 3
   * - 4 + b
     - 31:0, 63:32
     - real and imaginary part of ``R1`` of beam b

The output stage sends at most one word every two cycles. ``mom_tready`` low
stops the output, and once the FIFO is full it stops the whole block, with no
record lost.

Link between top and lane
-------------------------

Each lane has a link from the top (``rx_``) and a link to the top (``tx_``),
both 64 bits with valid and ready. Every link signal is driven by a flop and
captured by a flop, with no logic between the flop and the lane port, so the
handshake has a latency. The receiver drives ready from a flop, and the sender
samples it into a flop. The sender raises valid only in a cycle that follows a
cycle in which it saw ready high, and a beat moves on every cycle in which
valid is high. A ready seen high in cycle n lets a beat onto the wire in cycle
n + 2, and that beat reaches the receiver's capture register in cycle n + 3.
The receiver therefore raises ready for the next cycle only if its buffer, its
capture register and the beats that its last three ready cycles may still
bring, together with one more, fit its buffer. With a five-entry buffer a link
carries about 0.83 beats a cycle when the consumer takes every beat, which is
more than the 0.73 beats a core cycle that the snapshot input can deliver.
Records are never interleaved on a link.

.. list-table::
   :header-rows: 1

   * - Link
     - Type
     - Record
     - Beats
   * - ``rx_``
     - 0
     - snapshot header
     - 1, then type 1
   * - ``rx_``
     - 1
     - snapshot data (the input beats unchanged)
     - 64, ``rx_last`` on the last
   * - ``rx_``
     - 2
     - weight record
     - 17, ``rx_last`` on the status beat
   * - ``rx_``
     - 3
     - abort of the open snapshot record
     - 1, ``rx_last`` high
   * - ``tx_``
     - 0
     - covariance record
     - 19, ``tx_last`` on the last
   * - ``tx_``
     - 1
     - moment record (the eight words above)
     - 8, ``tx_last`` on the last

The snapshot header beat holds the gate in bits 15:0 and the face in bits
17:16. The lane stores it and echoes the face in its covariance and moment
records, since the lane has no face input of its own.

The covariance record starts with a header beat (gate 15:0, face 17:16,
exponent ``s`` 22:18), followed by 18 data beats of two entries each, in the
order (0,0), (0,1) .. (0,7), (1,1) .. (1,7), .. (7,7). An entry is 32 bits, the
real part in the lower half. Data beat ``k`` (record beat ``k + 1``, ``k`` from
0 to 17) holds entry ``2k`` in bits 31:0 and entry ``2k + 1`` in bits 63:32.

The weight record has 16 weight beats, beat ``4b + k`` holding ``wm[b][2k]``
in bits 31:0 and ``wm[b][2k+1]`` in bits 63:32 (real part lower), and a status
beat with the gate in 15:0, the face in 17:16, the fallback flag in bit 18 and
``E[b]`` in bits ``8b+39:8b+32``. Bits that no field names, in every record
and header, are zero.

Credits and order
~~~~~~~~~~~~~~~~~

- ``rx_credit[0]`` pulses for one cycle when a slot of the even-gate SRAM is
  freed, and ``rx_credit[1]`` for the odd-gate SRAM. After reset the top holds
  four credits of each parity for every lane. A snapshot record spends one
  credit of its gate's parity at its header, so a header never waits on
  ``rx_``.
- A slot is freed when the beam unit has finished its gate, or when its
  record is aborted.
- A lane sends the covariance record of a gate only after the last weight beat
  of its previous gate has arrived, so at most one is outstanding and the
  solver's intake slot for the lane is always free.
- A lane accepts a weight record only when the weight set of that gate's
  parity is free. The set is freed when the beam unit has finished the
  previous gate of the same parity.
- Two slots of one parity can be freed in the same cycle (an abort and a
  finished gate). The lane then sends the second credit pulse in a later
  cycle, so no credit is lost.
- The lane holds one finished moment record, so the beam unit can finish a
  gate while ``tx_`` is busy.
- At a record boundary the top's link arbiter prefers a waiting weight record
  to a snapshot record. On ``tx_`` the lane prefers a waiting covariance record
  to a moment record.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
performs the access once, then raises ``reg_ack`` with ``reg_rdata`` valid. The
host drops ``reg_req``, and the block drops ``reg_ack``. Registers live in the
core domain, so an access takes a few cycles of each clock. An access takes
at most 20 ``clk_reg`` cycles from ``reg_req`` rising to ``reg_ack`` rising at
the rated clocks, when no reset meets it.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x0ABF0100
     - block identity and revision
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bits 3:0 ``HOLD`` for faces 0 to 3, bit 8 ``ENABLE`` (start new input records)
   * - 0x02
     - ``DELTA``
     - RW
     - 0
     - bits 15:0 loading factor ``delta``
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 ``HELD`` for faces 0 to 3
   * - 0x04
     - ``FLAGS``
     - RW1C
     - 0
     - bits 3:0 sticky fallback flag for faces 0 to 3
   * - 0x05
     - ``ABORTS``
     - RO, write clears
     - 0
     - records aborted by the framing rules, saturating at 2**32 - 1
   * - 0x06
     - ``RECORDS``
     - RO, write clears
     - 0
     - moment records whose last word has left on ``mom_``, saturating
   * - 0x08
     - ``STEER_ADDR``
     - RW
     - 0
     - bits 6:0 steering entry: face 6:5, beam 4:3, channel 2:0
   * - 0x09
     - ``STEER_DATA``
     - RW
     - none
     - steering entry at ``STEER_ADDR``, real part in 15:0 and imaginary part in 31:16, in units of 2**-14

Reads of other indices return zero and writes to them are ignored. Bits
that no field names read as zero, and writes to them are ignored.

While ``ENABLE`` is low the demultiplexer starts no new record. A record
already started is completed, and ``snap_tready`` falls once the input FIFO is
full. ``ENABLE`` is low after a core reset, so software writes ``DELTA``, and at
power-up the steering vectors, before it sets ``ENABLE``.

The solver reads ``DELTA`` once for each solve, when the solve starts. A gate
whose solve starts before a write completes uses the old value, and one that
starts after it uses the new value. To know which gate is the first with a new
value, software holds the faces before the write. Every
access to ``STEER_DATA`` increments ``STEER_ADDR`` afterwards, modulo 128, so a
face's 32 entries are written in one run.

Hold and steering updates
~~~~~~~~~~~~~~~~~~~~~~~~~

A face's steering vectors are changed only while the face is held. When
``HOLD`` is set, the solver finishes any solve of that face already started,
starts no new one, and keeps the face's next covariance in its intake slot.
``HELD`` reads one once no solve of the face is in progress, at most 512
``clk_core`` cycles after the write that sets ``HOLD`` completes (a face's
solve takes at most 497 cycles). Software then
writes the face's entries and clears ``HOLD``. Every gate is therefore solved
against one whole set, the old one or the new one.

Writes to a face that is not held are performed as well. A gate solved during
such a write can use a mix of old and new entries, and nothing marks it.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - steering access and a solver read of the steering memory in one cycle
     - the solver goes first, and the access completes a few cycles later
   * - ``FLAGS`` write of one and a new fallback of that face in one cycle
     - the flag stays set
   * - counter write and an increment in one cycle
     - the counter reads zero after the write, and the increment is lost
   * - ``HOLD`` set while the face's covariance is arriving
     - the solve of that covariance waits until ``HOLD`` is cleared
   * - ``HOLD`` set in the cycle in which a solve of that face starts
     - the solve goes on, and ``HELD`` rises when it ends
   * - ``DELTA`` written in the cycle in which a solve starts
     - that solve uses the old value, and the next one the new value
   * - snapshot and weight records waiting for one ``rx_``
     - the weight record goes first
   * - covariance and moment records waiting on one ``tx_``
     - the covariance record goes first
   * - moment records of several lanes waiting for the output FIFO
     - taken in turn (round robin), by whole record

Resets
------

The register reset asserts asynchronously and is released through a
synchronizer. The core reset is sampled on ``clk_core`` edges in both
directions: all core logic enters reset after the third ``clk_core`` edge
after ``rst_core_n`` falls, and leaves it on the fourth edge after
``rst_core_n`` rises, when the fall or rise meets the synchronizer's setup
time. A reset stage in front of each unit of the top and the lanes asserts
with the synchronized reset, so it changes neither the assertion nor the
minimum lengths below. The fabric reset is taken through a
two-flop synchronizer in both edges, so the snapshot input register and the
write side of the input FIFO stop on a ``clk_fabric`` edge and never feed a
half-reset value into a pointer. Every clock must run while a reset is low,
because the minimum lengths are counted in cycles. At power-up all three
resets must be asserted together, and they may be released in any order. A
reset of one domain alone does this:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 cycles of ``clk_fabric``
     - All core logic of the top and the lanes returns to idle, and records in
       flight are lost. Registers return to their reset values, and the
       steering entries are kept. The input FIFO is emptied, and
       ``snap_tready`` falls with the reset and is low until the reset has
       been released in both domains. A register access that the core
       performed before the reset is acknowledged after it and not performed
       again. One that it had not performed is held and performed once after
       the reset. A steering write is performed whole at its own entry or not
       at all.
   * - ``rst_fabric_n``
     - 4 cycles of ``clk_fabric``
     - The snapshot input register and the write side of the input FIFO
       return to idle, and ``snap_tready`` is low from the third
       ``clk_fabric`` edge after the reset falls at the latest, until at
       least two edges after it rises. A beat accepted before ``snap_tready`` falls belongs to the
       record that the reset cuts. Beats already in the FIFO
       are kept, and a record whose last beat was accepted at least four
       ``clk_fabric`` cycles before the reset fell is kept whole. A record
       whose last beat came later, but before ``snap_tready`` fell, is kept
       whole or aborted and counted. A record that was cut is aborted at its lane and counted. Nothing else changes.
   * - ``rst_reg_n``
     - 4 cycles of ``clk_reg``
     - ``reg_ack`` is low during the reset, and register contents are kept.
       An access that the host still holds after the reset is performed once:
       if the core performed it before or during the reset, ``reg_ack`` rises
       without a second access. An access whose request the host drops during
       the reset is performed once, without an acknowledge, if the port had
       passed it to the core domain, and not at all otherwise.

The register port samples ``reg_req`` during its reset as well, and a request
that is low at a ``clk_reg`` edge counts as dropped. A ``STEER_DATA`` access
that is performed after a core reset uses ``STEER_ADDR`` as the reset left
it, that is entry 0.

The core and register resets together return the register port to its power-up
state. They count as together when ``rst_reg_n`` is low at a ``clk_reg`` edge
and ``rst_core_n`` is low at some time in the two ``clk_reg`` cycles after
that edge. Within one ``clk_reg`` cycle of these bounds either outcome can
occur, and an overlap of two ``clk_reg`` cycles always counts. A request that
the host raised before the register reset fell and holds across both is then
neither performed nor acknowledged until the host drops it, because it may
have been performed before them. One raised less than one ``clk_reg`` cycle
after the fall is either refused in the same way or performed once after both
resets and acknowledged. A request raised later, while the resets are low or
after they end, is performed once after both resets have ended and is
acknowledged.

The core reset empties the input FIFO by resetting both of its pointers and
both synchronized pointer copies: the read side with the core domain, and the
write side through a copy of the core reset synchronized into ``clk_fabric``.
A fabric reset alone never moves a pointer or a pointer copy, so the core side
never sees a pointer step back and never reads a stale beat, and the write
side never overwrites a beat that has not been read. After a fabric reset the first beat written carries the
start-of-record bit, which closes a cut record at the demultiplexer. The
synchronized fabric reset is also brought into ``clk_core`` through a
two-flop synchronizer, where it sets a flag that stays set until the
demultiplexer takes the first beat written after the reset, which carries a
mark of its own through the FIFO, or closes the cut record. A start-of-record
bit alone does not clear the flag, because it can belong to a record written
before the reset that still waits for a credit. If no beat follows, the demultiplexer closes the record once the flag
is set, the reset has ended and the FIFO has been empty for four core cycles,
which covers the pointer synchronizer's latency. A beat that the write side
accepted before its synchronized reset took effect is still written, so it is
either part of a whole record or aborted with the record it was cut from.

``snap_tready`` rises at most 8 ``clk_fabric`` cycles after the later of the
core and fabric releases, once the input FIFO has room.

``mom_tvalid`` falls as soon as ``rst_core_n`` falls, and a record cut by the
reset ends without ``mom_tlast``. The first record after the reset starts at
word 0.

The first cycle after a reset's release accepts a transfer: a snapshot beat
in the first ``clk_fabric`` cycle after ``snap_tready`` rises, and a register
request in the first ``clk_reg`` cycle after ``rst_reg_n`` rises.
