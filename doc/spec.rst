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
     - 328 MAC steps plus bubbles, at most 497
     - 30 for the pair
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
bank. At ``SOLVER_MACS`` = 2 each bank has its own engine. At 1 the single
engine serves both banks. Only these two values are built. One pipelined
Newton unit, shared by the engines, gives both the reciprocal square root
and the reciprocal.

Each engine has one complex MAC, one scaler (two 16-bit real multipliers
that scale a complex value by a real factor) and one finish path. The finish
path takes one result a cycle, from the accumulator or from the scaler, and
does every rounding, normalization and exponent step of the arithmetic
page. Only the block form of the weight record has four small shifters of
its own, because it writes a whole pair at once. A factor entry or a column
sum that leaves it is written into the slot in the same cycle. A result for
the engine's vector registers waits one cycle in a home register and is
written from there, because the rounding and the decoded write of the 1,024
vector flops do not fit into one cycle together.

Bank layout
~~~~~~~~~~~

Each lane of a bank owns a slot of 20 words, at word 0 for lanes 0 and 1 and
at word 32 for lanes 2 and 3. The slot holds the lower triangle row by row,
and every row starts on a word, so positions 2m and 2m+1 of a row share word
m. Row i starts at word 0, 1, 2, 4, 6, 9, 12 and 16 for i = 0 to 7. The
intake writes entry (k, i) of the covariance record, for k <= i, into row i
at position k with a masked half-word write, so a record takes 36 writes.
The low half of a word is the even position.

The factor is formed in place. The column sum of entry (i, j) waits in its
own position as ``c1`` until ``rho[j]`` is known, and the scaled ``l[i][j]``
then replaces it. The diagonal position keeps ``Cm[j][j]`` as it arrived.
The intake sums the trace ``T`` of each slot (17 bits) as the record
arrives, the shared loading multiplier forms ``load`` from ``T`` and
``DELTA`` two cycles after the solve starts, and the pivot sum of column j
adds ``load`` to the diagonal when it takes ``Cm[j][j]`` from the row
register. Only one engine starts in a cycle, so a start waits at most one
cycle for the multiplier.

Once the back solve has read column 0, the slot is free, and the engine
writes the final weights into words 0 to 15 of the same slot in block form,
beam b in words 4b to 4b + 3. The weight record is read from there. The gate
and face of the covariance header stay with the slot, and the fallback flag
and the four ``E[b]`` are kept for each slot when the solve ends (33 bits a
slot), so the next solve of the engine can start at once. The slot stays
taken until the record's last beat is read, which is before the lane can
send its next covariance record, so the other slot of the bank is never held
up by a waiting weight record. The bank's record reader sends one record at
a time, the lower lane's first when both wait. Words 20 to 31 and 52 to 63
are not used.

Where each value lives
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Home
     - Read by
   * - covariance, then ``c1`` and the factor
     - slot, in place
     - row registers, column stream, scaler
   * - pivot row ``j`` and the next one, later factor columns
     - two row registers of the engine
     - MAC
   * - ``a``, then ``y``, ``z`` and ``w`` with their exponents
     - vector registers of the engine, element pairs
     - vector read port
   * - forward and back sums before scaling
     - their own element in the vector registers
     - vector read port
   * - ``rho``, ``q``, reciprocal of each norm
     - engine registers
     - scaler, finish path
   * - final weights in block form
     - slot, words 0 to 15
     - weight record

The vector registers hold 16 element pairs (elements 2k and 2k+1 of one
beam, 64 bits) and an exponent of 12 bits for each element. They have one
read port, which gives one pair with both exponents a cycle, and one write
port from the home register behind the finish path. The steering vectors
are copied from the steering memory straight into them at the start of a
solve, one pair a word. The copy goes pair-major, so that every beam's first
pair arrives in the first four words. The steering words and the results
share the write data of each half of a pair, so the copy does not read a
word that would arrive in the same cycle as a result for the vectors.

Schedule of one face
~~~~~~~~~~~~~~~~~~~~

The MAC runs tasks from two ordered lists. A task is one sum, and once it has
started it keeps the MAC to its last step, since the accumulator is shared.
Between tasks the Cholesky list goes first, and the solve list fills the
cycles in which the next Cholesky task is not ready.

- **Cholesky list.** For j = 0 to 7, the pivot sum of column j and then the
  column sums of rows j+1 to 7.
- **Solve list.** The forward rows 0 to 7 with the four beams of a row in
  turn, the four norms, then the back rows 7 to 0 with the beams in turn.

.. list-table::
   :header-rows: 1

   * - Task
     - First operand
     - Second operand
     - Steps
   * - pivot sum of column j
     - row register, two entries a step (dual squares)
     - same entries
     - max(1, ceil(j/2))
   * - column sum (i, j)
     - column stream, row i of the slot, one word for two steps
     - row register (row j)
     - max(1, j)
   * - forward row i of one beam
     - row register (row i)
     - vector port, one pair for two steps
     - max(1, i)
   * - norm of one beam
     - vector port, one pair a step (dual squares)
     - same pair
     - 4
   * - back row i of one beam
     - row register (column i)
     - vector port, one pair for two steps
     - max(1, 7 - i)

The forward products run from ``k = i - 1`` down to 0, and the back products
from ``k = i + 1`` up to 7. The column stream takes the words of row i in
order, the word that holds the starting entry ``A[j][i]`` last, and takes a
word that holds only the starting entry beside the last product word. The
own term of a solve row (``a[b][i]`` or ``z[b][i]``) comes with the first
pair where that pair holds it. Otherwise it is read ahead into the own-term
register in a cycle that leaves the vector port free. No task has a step
without a product, except a task that has no product at all.

A norm step squares both elements of a pair. Their terms have exponents of
their own (``2 * y.e``), so the two parts of the step are aligned by separate
shifts and then both added into the real accumulator. This is exact, since
``align_sum`` truncates each term on its own.

The scaler takes one value a cycle. It scales ``c1`` by ``rho[j]``, each
forward and back sum by ``rho[i]`` and each ``y`` by its beam's reciprocal.
It takes the factor entries of the oldest column first, then a waiting
forward or back sum (one a beam at most, the lowest beam first), then the
``z`` values by row from 7 down. A ``c1`` comes from the slot, except the
entry ``(j+1, j)``, which waits in the pivot entry register because it is on
the column recurrence. Every other input comes through the vector port.

Once a beam's last weight is in, its four pairs are read from the vector
port, each element is shifted right by ``Eb - e`` (at most 16), and the pair
is written into the slot two cycles after its read. A beam whose norm was
zero writes zeros.

The port's pair is chosen with the decision and read in the next cycle from
registered selects, where the MAC's operand stage, the scaler's multipliers
and the own-term register take it. The exponents of a MAC step's terms only
matter at the alignment, so their differences and clamps are formed beside
the MAC's first two stages.

The scaler and the MAC share the finish path. A MAC sum reaches it 7 cycles
after the last step's decision, and a scaled value 3 cycles after its
decision, so the scaler does not issue into a cycle that a MAC sum has
taken. The vector port goes to the MAC first, then to the scaler, the
own-term register and the block form.

.. list-table::
   :header-rows: 1

   * - Latency, from the decision
     - Cycles
   * - bank read to its word in the engine
     - 3
   * - last MAC step to ``c1`` in the slot
     - 9
   * - last MAC step to a sum in the vector registers
     - 10
   * - scaling to a factor entry in the slot
     - 5
   * - scaling to ``y``, ``z`` or ``w`` in the vector registers
     - 6
   * - last pivot step to ``rho``, Newton unit included
     - 17
   * - last norm step to the reciprocal
     - 18

Each new entry ``l[j+1][j]`` is written into the next row register as it
leaves the finish path, and into the slot in the same cycle. The two row
registers take turns. Row j+1 is loaded from the slot while column j runs,
and in the back solve column i-1 is loaded while row i runs. A load starts
once every task that reads the register's old row has issued its last step.
In the slot, position j of row j+1 still holds ``A[j][j+1]`` until the new
entry is written, so a word of the load that returns after the new entry
must not overwrite it. The register therefore drops that half of a returned
word once the new entry is in, and the pivot of column j+1 waits until both
the load's last word and the new entry have arrived.

Bank accesses for one face:

.. list-table::
   :header-rows: 1

   * - Access
     - Words
     - When
   * - pivot rows into the row registers
     - 20 reads
     - row j+1 during column j, once ``l[j+1][j-1]`` is written
   * - column stream
     - 50 reads
     - in task order, a word once its entries before column j are written
   * - ``c1`` waiting in place
     - 21 writes and 21 reads
     - write from the finish path, read back when the scaler takes it (the
       seven entries ``(j+1, j)`` wait in the pivot entry register instead)
   * - factor entries
     - 28 writes
     - from the finish path
   * - factor columns for the back solve
     - 28 reads
     - column i-1 during back row i
   * - final weights in block form
     - 16 writes
     - from the finish path, once a beam's last weight is known
   * - intake of the bank's other lane
     - 36 writes
     - any time
   * - weight record of the bank's other face
     - 16 reads
     - any time

The engine therefore makes 184 accesses of its own in about 480 cycles, and
the other lane and the other face add 52.

Bank arbitration
~~~~~~~~~~~~~~~~

A write from the finish path cannot wait, so it always takes the port.
Otherwise the engine's read goes first, unless the intake of a lane or the
weight record has waited 16 cycles. These other requesters take turns among
themselves. A wait is counted for each access and restarts at its grant, so the second entry of
an intake word starts from zero. While one of them is overdue, the engine
issues no factor entry and no block-form pair, so at most the 4 writes
already issued and a run of column sums from the MAC (6 at most, in column
0) still come ahead of it. The
engine's reads are prefetches (row loads, the column stream and ``c1``), so
a refused read delays no decision that is already made.

The engine's read request is combinational and comes late in the cycle, so
the port's inputs are built to let it in at the last level only:

- the turn among the other requesters is taken from their requests and
  waits, which are registered, before the engine's grant is known,
- the write data and the mask come from the engine's write or from the
  intake, since they are ignored on a read,
- the engine's grant only chooses the address and sets the enable and the
  write strobe.

.. list-table::
   :header-rows: 1

   * - Requester
     - Longest wait, model worst case
     - Longest wait, solver testbench
     - Bound
   * - engine read
     - 3 cycles
     - 3 cycles
     - 2 cycles after the overdue requests, plus a run of its own writes
   * - intake of a lane
     - 16 cycles
     - 17 cycles
     - 16 + 10 + 2 = 28 cycles
   * - weight record
     - 17 cycles
     - 17 cycles
     - 16 + 10 + 2 = 28 cycles

The intake holds one record word and writes its two entries, so a waiting
intake stops only its own lane's ``tx_``. The weight record requests the bank
only when its queue has room, so a lane that does not take its record never
holds the bank.

Cycle count
~~~~~~~~~~~

The reference model's schedule count (``model/abf_schedule.py``) runs the
rules above cycle by cycle, with the bank port, the vector port, the finish
path and the Newton unit as resources. It counts from the start of a solve
to the last block-form write. The worst case is taken over the start of the
bank's other lane's intake (every cycle of the solve) and of the other
face's weight record (none, or every fourth cycle of the solve), with the
other engine's steering copy and one register access ahead of this one (17
cycles), one cycle of wait at the Newton unit on every request and one at
the loading multiplier. The intake writes and the record reads as fast as
the port lets them, which packs their accesses most densely. After a failed
pivot the sweep takes every second and every eighth cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - MAC steps
     - Alone
     - Worst case
   * - normal solve
     - 328
     - 484
     - 495 (intake from cycle 0, weight record from cycle 52)
   * - failed pivot at column 7
     -
     - 348
     - 376

Two cycles pass from the last block-form write to the engine's next start
(the selection of the next slot and its start pulse), so a face takes at
most 497 cycles of its engine, against 512. At ``SOLVER_MACS`` = 2 an engine
serves two faces a gate, 994 cycles against 1,024. At 1 it serves four,
1,988 cycles against 2,048, so the block runs at half the gate rate and the
stores fill until the credits hold the input back.

The solver's unit testbench (``tests/unit/abf_solver_tb.sv``) measures 495
cycles from the last covariance beat to the status beat on every normal case,
at ``SOLVER_MACS`` = 2 and 1, and 175 to 316 cycles on the failed-pivot
cases. The top testbench's sustained workload measures a
``cycles_per_gate`` of 912.

The 156 cycles without a MAC step in the normal case are the column
recurrence of the first columns, where little other work is ready between
one pivot and the next, and the back rows 7 to 4, where each row waits for
the weights of the row before it to reach the vector registers.

Latency
~~~~~~~

From the last covariance beat that the solver takes to the last beat of the
weight record it gives, the unit testbench measures 495 cycles on every
normal case without contention. The time splits as follows:

- 4 cycles for the last record word's second write, the slot's selection
  and the start,
- about 469 cycles of the solve, up to its last block-form write,
- about 22 cycles for the record's 16 reads and its status beat, at one
  read a cycle behind the bank latency of 2.

The top's directed latency run (``tests/unit/run_top_directed.sh latency``)
measures 510 cycles from the last covariance beat on ``tx_`` to the last
weight word on ``rx_``, against the statement of work's 512 from a gate's
last covariance entry to its last weight written back. The lane's own
capture and weight write come on top of that figure.

The count is tight, and the model gives the cost of each register that the
schedule adds:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cycles alone
   * - as specified
     - 484
   * - one row register instead of two
     - 546
   * - no pivot entry register
     - 484
   * - no own-term register (an extra step for the own term)
     - 496

A column queue in registers instead of ``c1`` in place gives 487, and a
third row register 487, so neither is built. Since the vector registers are
written one cycle after the finish path, the pivot entry register no longer
shortens the solve alone. Its effect on the worst case has not been counted.

Engine flops
~~~~~~~~~~~~

Every value that can wait in the slot waits there. The registers below are
the ones that the schedule needs.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Why a register
   * - vector pairs
     - 1,024
     - the four beams interleave, and every MAC and scaler cycle reads a pair
   * - vector exponents
     - 384
     - one for every element, read with its pair
   * - two row registers
     - 512
     - four entry pairs each (a pivot row with its diagonal, or a factor
       column), read every MAC step
   * - column stream
     - 194
     - three words in flight against the bank latency of 3
   * - pivot entry, returned ``c1`` and own term
     - 115
     - the pivot entry is on the column recurrence, ``c1`` waits there for
       ``rho``, and the own term saves a MAC step on half the solve rows
   * - ``rho``, ``q``, reciprocals, norm offsets, flags
     - 280
     - every row of both solves and every scaling of a beam read them
   * - forward and result exponent maxima
     - 96
     - running maxima for ``E`` and the block exponent
   * - decision, operand and MAC input registers
     - about 285
     - the step's operands, the partner element of the pair just read and
       the MAC's inputs
   * - tags and starting values beside the MAC
     - about 430
     - kind, beam, row, exponent and shifts of each step, five stages
   * - align, accumulator and finish path
     - about 330
     - one result a cycle
   * - home register of the vectors
     - 57
     - the result, its exponent, beam, row and kind, between the finish path
       and the vector write
   * - scaler input and tags
     - about 120
     - input, factor and three tag stages
   * - sequencers, counters and bank read tags
     - about 175
     -
   * - block-form pair and shifts
     - about 80
     - one pair between the port and the bank
   * - engine, without MAC and multipliers
     - 4,158
     - area pass synthesis (``synth_stat.txt``), 4,207 at ``df84107``

The MAC adds 397 flops, the scaler's two multipliers 272 and their factor
registers 30 (area pass synthesis). The beam slots,
the column queue and the factor registers of the first pass are gone. The
first pass had 5,092 flops in the engine module alone, so the revision saves
about 1,100 flops, and with them the random read trees over the factor, the
second vector read port and the queue.

Pivot failure and hold
~~~~~~~~~~~~~~~~~~~~~~

A pivot that is not positive after loading (an all-zero gate, for example)
gives the conventional weights for that face and gate, flagged in the weight
and moment records and in a sticky status bit. The engine issues nothing new
once the finish path has seen the pivot, lets the pipeline drain, copies the
steering vectors again and runs one step for each element (``y`` is ``a``
normalized), then the norms and the scaling. The weights are then ``z``. The
worst case is a failure at column 7, 367 cycles in the model.

``HOLD`` of a face lets the solver finish the solve it has started, parks the
face's next covariance in its intake slot and reports ``HELD``.

The MAC is pipelined for the slow corner. Each real product is formed from
eight radix-4 Booth rows of 18 bits, whose signs are inverted in place
against one constant row, so that no row is sign-extended. The four products
are summed over three stages: each product's rows to a sum and a carry row,
the products of each part to another such pair, and one carry-propagate
addition for each part. No stage holds more than a tree of 3:2 compressors or
one 34-bit addition. After synthesis the worst ``clk_core`` setup slack
at the slow corner is +0.56 ns with ideal clocks.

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

The register reset asserts asynchronously into its synchronizer, and so do
the core reset's copies in ``clk_fabric`` (the FIFO's write side), in
``clk_reg`` (the register port's view of it) and in ``clk_core`` for
``mom_tvalid``, which falls at once as a stream master's valid must. The
fabric reset is taken through a two-flop synchronizer in both edges, as the
interface page describes. The core reset itself is sampled as a level by a
two-flop synchronizer and passes one more flop (``abf_core_reset``), so it
asserts as well as releases on a ``clk_core`` edge. The steering memory and
the register port keep their contents over a core reset, and a reset that
cleared a flop between two edges could hand them a half-cleared address or
command. The lanes take the top's synchronized core reset. What each reset
does alone, and its minimum length, are given in the interface page.

The same block gives a run flag, low from the edge before the core reset
asserts until the edge after the reset stages release. It holds the steering
macro's enable low and stops the core side of the register port, so neither
acts while a unit that it depends on is in reset or entering it. Scan mode
bypasses the synchronizer but not the run flag.

The register port keeps its handshake over a reset of either domain alone:

- The command registers (write flag, index and data) lie in ``clk_reg``. They
  load only as the port starts an access, which it does only once the core
  side has dropped the acknowledge of the last one, so they never change
  while the core side may copy them.
- The register reset clears only ``reg_ack`` at once. The rest of the
  ``clk_reg`` logic sees it as a level through a synchronizer, starts no
  access while it is low and keeps sampling ``reg_req``, so a request that
  is low at a ``clk_reg`` edge counts as dropped.
- The core side holds its state while the core reset runs and while the
  register side is in reset. It keeps its record of a performed access until
  the register side has taken the acknowledge, so a performed access is
  acknowledged after a reset of either domain and never performed again.
- A steering write is done on the edge at which the macro takes it.
- Both sides are cleared only when the core and register resets are low
  together at a ``clk_reg`` edge, with the core reset seen through its
  copy in ``clk_reg`` (power-up). The register side decides, and the core
  side clears when that decision reaches it, so the two sides never
  disagree. After a clear the port does not take a request that the host
  raised before the register reset and still holds, because it may have
  been performed already. One raised more than one ``clk_reg`` cycle after
  the reset fell is taken.
  The register side counts a request as held from before only if it saw
  it in a cycle in which the port ran, that is with the register reset
  released and no clear being decided. The synchronized register reset
  rises up to two ``clk_reg`` edges before the clear ends, so it alone
  would count a request raised just after the release as held from
  before.
- The flag that holds the core side falls with the register reset pin, so
  at power-up the core side waits before a core reset of minimum length has
  ended, and rises only once the register reset is over and any clear done.

Behind the core synchronizer every unit on ``clk_core`` has a reset stage of
its own (``abf_reset_stage``), one flop that asserts with its input and
releases on the next clock edge. The synchronized reset then drives only the
stages and the lane ports, and each stage drives one unit of at most about
3,000 flops, so no reset tree crosses the solver. The stages are:

- In the top, one each for the input FIFO's read side, the demultiplexer,
  the arbiter and receiver of each lane's links, the moment collector, the
  output FIFO and the registers.
- In the solver, one for its shared units, one for each bank with its weight
  record, and two for each engine (its vector and row registers, and the
  rest).
- In each lane, one for each unit (link receive, store, covariance, beam,
  moment and link transmit).

Every core flop that a reset clears therefore enters reset after the same
edge, and leaves it on the same edge, one ``clk_core`` cycle after the
synchronizer. A stage never delays the assertion, so the minimum lengths do
not change. The synchronizers and the register port's core side have no
reset of their own.

Each minimum length is four cycles of the slowest clock that the reset must
clear. Four cycles let a two-flop synchronizer in that domain sample the
asserted level whatever the phase of the assertion. For the fabric reset they
also exceed the demultiplexer's wait of four core cycles for an empty FIFO,
which closes a record cut by the reset. The core reset reaches ``clk_fabric``
through the FIFO's write side, so its slowest clock is ``clk_fabric``. The
register reset only reaches ``clk_reg`` logic.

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

Each lane port takes at most 1.0 ns of wire and buffers inside the lane,
port to first flop and last flop to port. The port flop's setup or
clock-to-output and the derate on the lane's own clock path are rows of the
table above, so the lane also keeps its half of each, 0.45 ns and 0.275 ns.
The lane's constraints therefore give each link port 5.327 ns outside
(7.272 - 0.22 - 1.0 - 0.45 - 0.275). The top has about 4.4 ns for up to
1.2 mm of buffered wire, and the flat timing check times each link whole.

Up to the fifth lane pass the lane's constraints gave 6.052 ns outside
(7.272 - 0.22 - 1.0), which charged the port flop's setup of about 0.34 ns
and about 0.39 ns of clock derate inside the lane to the port's 1.0 ns of
wire. The 26 link inputs then missed setup by up to 0.187 ns with 0.445 ns of
wire and buffers, and no useful skew could recover it without breaking hold
at the fast corner (``abf_lane:slack`` in the pending list of ``d0d446f``).
Timed with 5.327 ns, the same routed lane has 0.123 ns of setup slack
(``signoff --only timing`` on the lane fifth pass database).

Clock tree
~~~~~~~~~~

The limits are flat, over every register and SRAM clock pin of the top and
the lanes at the slow corner: insertion at most 5.1 ns and skew at most
0.6 ns. Clock slew is at most 0.4 ns at every pin of the tree at every
corner and mode, and 150 ps at typical at register clock pins. The trunks
from the root into each partition, and the first two buffer levels inside
it, run on Metal4 and Metal5 at twice the minimum width.

We split the skew as 0.2 ns inside a lane, 0.2 ns inside the top and 0.2 ns
between the top's registers and the lanes'. The top's registers must
therefore be clocked within 0.2 ns of the lanes' register arrival, which is
the lane's clock pin arrival plus the lane's own insertion. The lane's slow
view gives that insertion as its clock tree paths, 1.92 to 2.52 ns (lane
rebuild at ``fba4a54``), and we plan it at 2.3 ns. The latest register must
stay within 5.1 ns, so with the 0.2 ns offset and 0.1 ns to spare the lane
pins must be reached by 5.1 - 2.3 - 0.2 - 0.1 = 2.5 ns.

The top's clock is built in this order:

- **Clock gates.** Before the tree, each gate's registers are split into
  groups no wider than 200 um, by halving the longer side of their spread.
  Every group past the first gets a copy of the gate on the same clock,
  enable and test enable, and each gate is placed in the middle of its
  group. The builder roots a gated branch in the middle of its sinks, so the
  net from the gate to that root stays short.
- **Builder's tree.** The tree is built from ``clk_core`` with
  ``sg13g2_buf_4`` to ``sg13g2_buf_16`` at most 200 um apart, and leaves of
  at most 8 sinks, the Liberty fanout limit. The lanes' and the SRAMs' clock
  pins are taken off its sinks, because it would balance the top's
  registers against the lanes' insertion with delay ahead of the whole tree.
- **Fanout.** The builder's root buffer of some gated branches drives 16
  or 32 buffers of the next level, over the Liberty fanout limit of 8. The
  loads of every tree buffer that drives more than 8 are split into groups
  of at most 8 by halving the longer side of their spread, and each group
  gets an ``sg13g2_buf_8`` at its middle (74 buffers on 33 nets at
  ``33e5aea``), ahead of the balance.
- **Trunk.** ``clk_core`` enters at the middle of the north edge. A chain of
  ``sg13g2_buf_16`` at most 400 um apart runs down the spine to the point
  between the four lane clock pins, which face the centre. There the trunk
  drives the builder's root, moved to that point, and one side buffer for
  each pair of lanes at the spine's edge, about 340 um from each lane pin.
- **Balance.** The lanes' register arrival and the mean of the top's
  register arrivals are timed at slow, and a chain of ``sg13g2_buf_4`` goes
  between the trunk's end and the builder's root (or ahead of the side
  buffers, should the top be the later) until the gap is under half a
  buffer's delay.
- **SRAM clocks.** Each SRAM's clock pin hangs on a buffer beside the leaf
  buffer of the register that captures its read data, on the SRAM's pin
  side. After routing, the hold stage's useful skew may clock an SRAM later
  by a buffer ahead of its clock pin, where its read paths keep 0.1 ns of
  setup slack and the hold at its inputs allows.
- **Far branches.** After routing, the sizing stage reads the built tree.
  Where one of the builder's buffers has loads more than 300 um away that
  include a register clock pin, and those loads lie within a box of 400 um
  half-perimeter, the buffer moves to the middle of that box if they are
  all its loads, and otherwise a new ``sg13g2_buf_8`` there drives them.
  The long wire then ends at a buffer input, which is judged against
  0.4 ns, and not at a register clock pin, which is judged against 150 ps
  at typical.
- **Layers.** The trunk, the balancing chain, the side buffers' nets, the
  builder's first two levels and the first two levels of ``clk_fabric`` and
  ``clk_reg`` carry the rule of twice the minimum width and spacing, and
  only these nets are held to Metal4 and Metal5. Global routing applies one
  layer range to every clock net above the leaves, so all clock nets are
  first routed on Metal2 to TopMetal1 like signals, and the trunk's nets are
  then routed again on their own on Metal4 and Metal5. Held to Metal4 and
  Metal5, one gate's branch on the first routed pass ran 1,729 um for 476 um
  of distance.

As built in the top's latest final database (flow of ``5100729``, whose
last three stages the flow of ``da5a59b`` ran again without changing the
tree): the
tree stage split 33 of the builder's nets with 74 fanout buffers, put 5
delay buffers ahead of the lanes' side buffers, and reached the lanes' pins
at 2.085 ns, the lanes' registers near 4.541 ns and the top's registers at
a mean of 4.661 ns (slow, placement parasitics). After routing, the clock
changes of the sizing stage moved the two branch buffers under
``clkbuf_5_31_0_clk_core_regs`` to their loads at the east edge and clocked
``mom_tvalid`` from its branch net, and the useful skew of the hold stage
put 444 buffers on leaf nets, so that the capturing registers of failing
setup paths are clocked later, each no later than 5.4 ns at slow. The ECO
routes the 25 trunk nets again at the default width, because incremental
detailed routing broke them at twice the width, and the last stage gives
23 of them the rule back and routes them alone on Metal4 and Metal5; the
lanes' two branch nets keep the default width. Sign-off reads a port skew
of 0.396 ns and a worst register clock slew of 139.1 ps at typical (whole
run at ``da5a59b``; 0.389 ns at ``5100729``), and the flat design reads a
skew of 1.133 ns and an insertion of 5.425 ns, over the limits, with no
clock pin over 0.4 ns (0.382 ns). The latest flat
clock pin is an engine register that the useful skew clocked later; at
``30a7014``, before it, the flat figures were 1.132 ns and 5.428 ns with
two lane clock pins at up to 0.422 ns, and at ``ebef171``, before the trunk
stage, 1.027 ns and 5.357 ns.
The tree's figures are in the README's table and the records of the sizing
stage and of the chains and trunk.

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
     - 5.327
     - 1.725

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
- **Die.** The lanes sit at the corners and the spine between them is
  920 um wide, so W = 2 x lane width + 920 um and H = W / 1.2. W is snapped
  up to the 0.48-um site grid and H to the 0.42-um horizontal track grid, so
  that the east lanes' pins fall on the top's tracks. The die-area goal is
  7.40 mm2, which this outline misses (see below).
- **Spine and arms.** The height that the lanes leave between north and
  south is an arm of the top on each side, as long as a lane is wide. Each
  arm holds two of the top's 784.48-um strips, lying east to west at the
  spine's end of the arm, so that no strip lies across the spine.

The first syntheses replaced the plan's estimates. The lane came out at
26,812 cells (CI lane flow at ``91f1f9b``) and, rebuilt at ``fba4a54``, is
1,075.20 x 1,073.52 um, set by its cell area rather than by the weight SRAM.
The plan's spine was 810 um, which gives a die of 2,960.64 x 2,467.08 um
(7.30 mm2) and a top area of 2.69 mm2 for a top of about 38,000 cells at 35 to
40% (estimate). The reworked solver left the top at about 77,000 cells (see
"Cells by unit"), which filled 75.0% of that outline's free sites at global
placement (top placement at ``1f5342a``). The clock tree's buffers, gate
copies and balance delays then found no legal sites in the spine (DPL-0036),
and a wider legalization reach moved cells 26 um on average, raised the wire
length by 46% and left setup at -7.03 ns. We therefore widened the spine to
920 um. The floorplan script now gives 2 x 1,075.20 + 920 = 3,070.40 um, or
3,070.56 um on the site grid, and 3,070.56 / 1.2 = 2,558.80 um, or
2,558.64 um on the track grid. The die is 7.86 mm2 (7,856,458 um2) at an
aspect of 1.2001, 6.2% over the goal, with a spine of 920.16 um and arms of
411.60 um. The top's cells and SRAMs use 50.1% of its own area of 3.24 mm2
(floorplan stage of the top at ``54cee2c``), above the 45% at which it has
routed before. The goal miss follows from the size miss and is listed with it.

The latest final top (flow of ``da5a59b``) holds 2,028,369 um2 of its own
cells and SRAMs (sign-off's figure) on its 7.85 mm2 core, with 8.16 m of
routed wire.

.. code-block:: text

               north: clk_core (middle), clk_fabric, clk_reg, rst_*, snap_*, reg_*, scan_*
        +--------------------+------------------------------+--------------------+
        | [   u_weights    ] | snap_ registers, input FIFO, | [   u_weights    ] |
        |  [ u_store_even ]  | register port                |  [ u_store_even ]  |
        |  [ u_store_odd  ]  |              | trunk         |  [ u_store_odd  ]  |
        |  u_lane0   R0      | link registers, arbiters     |     u_lane1   MY   |
        |      rx tx scan  > |              |               |<  rx tx scan       |
        +--------------------+                              +--------------------+
        |   [ bank A, R0   ] | engine 0   Newton   engine 1 | [ bank B, R0    ]  |
        | engine 0 bank side | demultiplexer, collector     | engine 1 bank side |  412 um
        |   [ steering, MX ] |                              | [ output FIFO, MX] |
        +--------------------+                              +--------------------+
        |      rx tx scan  > | link registers, arbiters     |<  rx tx scan       |
        |  u_lane2   MX      |                              |     u_lane3 R180   |
        |  [ u_store_odd  ]  | output stage, mom_ registers |  [ u_store_odd  ]  |
        |  [ u_store_even ]  |                              |  [ u_store_even ]  |
        | [   u_weights    ] |                              | [   u_weights    ] |
        +--------------------+------------------------------+--------------------+
              1,075.20 um              920.16 um                 1,075.20 um
               south: mom_*, scan_out

Cells by unit
~~~~~~~~~~~~~

The tables below are taken from the synthesis report (``synth_stat.txt``)
of the flow's synthesis script. The first pass is the top of the first routed
pass at ``fba4a54``. The revision is the solver of the "Solver" section,
synthesized with the same script and settings before it was committed
(solver revision synthesis). The rework is the same solver after the engine's
read ports and exponent arithmetic were rewritten on top of ``2b8a5dd``,
synthesized again with the same script and settings on one thread (engine
rework synthesis). The arithmetic column is ``ce0acea`` with the MAC, the
multipliers and the Newton unit rewritten as below (committed as
``53e12b6``), synthesized with the same script and settings on one thread
(arithmetic synthesis). Its flops are those of that synthesis. The
``df84107`` column is that commit, with the solver's timing cuts, and the
area pass is ``758aea8``, both
synthesized with the same script and settings on one thread (area pass
synthesis). The lane is the lane rebuild at ``fba4a54``. Cells include
buffers and ties.

.. list-table::
   :header-rows: 1

   * - Unit of the top
     - First pass, cells
     - Revision, cells
     - Rework, cells
     - Arithmetic, cells
     - Arithmetic, flops
     - ``df84107``, cells
     - Area pass, cells
     - Area pass, flops
     - Share
   * - engines, two, without MAC and scaler
     - 79,117
     - 48,432
     - 43,453
     - 43,505
     - 8,304
     - 44,375
     - 42,276
     - 8,320
     - 
   * - complex MACs, two
     - 21,017
     - 14,436
     - 14,432
     - 12,534
     - 794
     - 12,536
     - 12,580
     - 794
     - 
   * - scalers, two (four multipliers)
     - 8,040
     - 6,244
     - 6,256
     - 5,864
     - 612
     - 5,864
     - 5,592
     - 604
     - 
   * - one engine with its MAC and scaler
     - 54,116
     - 34,638
     - 31,934
     - 30,840
     - 4,855
     - 31,398
     - 30,243
     - 4,859
     - about 13,000
   * - Newton unit
     - 6,760
     - 6,052
     - 6,053
     - 5,196
     - 449
     - 5,232
     - 5,245
     - 449
     - 
   * - loading multiplier
     - 2,071
     - 1,752
     - 1,752
     - 1,660
     - 101
     - 1,660
     - 1,589
     - 98
     - 
   * - weight records, two
     - 3,897
     - 1,758
     - 1,761
     - 1,761
     - 668
     - 1,761
     - 1,761
     - 668
     - 
   * - rest of the solver (intake, banks, steering, jobs)
     - 3,637
     - 4,982
     - 5,029
     - 4,997
     - 917
     - 4,945
     - 4,939
     - 912
     - 
   * - rest of the top (input, demultiplexer, links, output, registers)
     - 9,305
     - 9,307
     - 9,307
     - 9,309
     - 3,587
     - 9,309
     - 9,309
     - 3,587
     - 
   * - top
     - 133,844
     - 92,963
     - 88,043
     - 84,826
     - 15,432
     - 85,682
     - 83,291
     - 15,432
     - 38,000, never above 57,000

.. list-table::
   :header-rows: 1

   * - Unit of the lane
     - Cells
     - Flops
   * - covariance
     - 10,709
     - 1,902
   * - beam
     - 8,752
     - 783
   * - moment
     - 4,896
     - 1,265
   * - link receive
     - 1,034
     - 426
   * - snapshot store
     - 1,001
     - 304
   * - link transmit
     - 451
     - 77
   * - lane
     - 26,848
     - 4,757

The lane's estimate of about 15,000 cells is replaced by its 26,848, and the
top's by the 83,291 of the area pass. The top is still over its ceiling and
over the hard bar, and most of the excess is in the two engines. The same synthesis
with ``SOLVER_MACS`` = 1 gives 55,206 cells (engine rework synthesis), which
is under the bar but misses the throughput. Of the 88,043 cells, 6,795 are
buffers that ABC inserts and the floorplan stage removes again
(``REMOVE_ABC_BUFFERS``), but the size check counts the synthesized netlist,
so they count against the bar.

- **Engine.** The module of engine 0 has 21,144 cells, of which 4,158 are
  flops, 1,797 buffers and 114 clock gates (area pass synthesis). Its
  storage is 2,112 of the flops: 1,024 vector bits, 384 exponent bits, 512
  row-register bits and the 192 bits of the column stream. The rest of the
  flops are the MAC, finish and block-form pipelines. The logic is mainly
  the vector read port (16 pairs with their exponents), the row-register
  reads, two three-input 36-bit accumulators, the shifters (alignment,
  starting value, finish and block form) and about 30 adders and comparators
  of 3 to 36 bits. The flow maps every adder and comparator to a Kogge-Stone
  carry tree, which roughly doubles their size against a ripple carry.
- **What the rework changed.** The vector port and the row registers are
  read through one-hot selects that are registered with the decision, and
  the column stream and the diagonal entry through decoded selects. The MAC
  operands are formed once for the kinds that share a pattern, the exponent
  stage has one difference per operand for every kind, one comparator serves
  the largest exponents of ``y`` and ``w``, the starting value enters the
  accumulator as its third input, so the alignment stage has no adder, and
  the constant clamps test the upper bits only. Each engine body lost about
  2,500 cells, and the cycle counts of the unit testbench and the directed
  top runs are unchanged.
- **Area pass.** ``758aea8`` removes logic that
  carried no information. The arithmetic is bit-exact, and the cycle counts
  of the unit testbench (both MAC counts) and of the ten directed top runs
  are those of ``df84107``. The engine body alone, mapped like the flow, goes
  from 22,284 to 21,173 cells.

  - A row register only ever holds rows of its own parity, so the newest
    entry of its row, which comes from the finish path, always lands in the
    other half of a word. The bypass is decoded for those seven positions
    only, and the other nine lose their select between the factor entry and
    the returned word (954 cells an engine, engine alone).
  - The scaling factor is never negative. Each scaler multiplier takes it as
    15 bits unsigned, so its top Booth digit needs no negation (272 cells for
    the two scalers).
  - Eight diagonals of at most 16,383 sum to less than ``2**17``, so the
    loading multiplier takes 17 bits of the trace (71 cells).
  - Only the partner element of a pair is held for the next step of a task,
    not the whole pair (44 flops an engine). The finish shifter's right
    amount (at most 20), the starting value's shift (only sign bits from 31
    on) and the block form's shift (only sign bits from 15 on) each lose a
    bit. Together these save 157 cells an engine, engine alone.

  A register for each row register's diagonal, in place of the eight-way
  select of the pivot's starting value, saved no cells and added 32 flops, so
  it is not built. Nor is a MAC input register of 64 bits spread to both
  operands after the register. It saves 181 cells and 126 flops for the two
  engines, but its select drives 96 loads ahead of the MAC's first stage,
  and that family loses 0.8 ns in the wire-free OpenSTA report of its
  synthesis.

- **Share.** The share of about 13,000 cells for one engine with its MAC and
  scaler leaves about 3,900 for the body once the MAC (6,290) and the scaler
  (2,796 with its factor registers) are counted, which is still less than
  the body's 4,158 flops alone. Even at the body's inventory of about 8,400
  cells the top would come to about 57,800, so the engine bodies hold the top
  over the bar, and the arithmetic units cannot bring it under by
  themselves.
- **MAC.** Radix-4 Booth rows without sign extension. The rows of the two
  products of a pair go into one Dadda tree by bit column, whose first five
  levels of full and half adders leave at most three bits a column at the
  first register. The second stage adds both pairs, or the imaginary pair
  alone, in at most three more levels, and the third holds the two 34-bit
  adders. It has 6,267 cells with 397 flops. The first pass sign-extended
  every row to 34 bits (10,510 cells), and the rework reduced whole rows,
  with a half adder wherever the rows of a group did not overlap (7,217
  cells, 438 flops).
- **Multipliers.** The scalers, the Newton unit and the loading use one
  multiplier module with the same Booth rows and the same kind of tree. A
  scaler's multiplier takes its value straight from the vector port, so it
  registers after two levels, at most four bits a column (1,448 cells with
  137 flops for 16 by 16 bits), and the others after the whole tree.
  The loading multiplier is used once a solve and could share the Newton
  unit's first multiplier, whose widths fit the trace and ``DELTA``, to save
  about 1,600.
- **Newton unit.** The step multiplies the seed by ``u - 2**31`` (for the
  reciprocal by ``4 * (u - 2**29)``) and adds the seed back after the shift,
  which gives the same bits. Over every mantissa of the arithmetic page that
  factor fits 25 bits signed, so the step's multiplier is 15 by 25 bits
  rather than 15 by 32. The unit has 5,196 cells with 449 flops, and its
  latency is still 8 cycles.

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
- **Inside the top.** Bank A serves lanes 0 and 2, whose link pins flank
  the west arm, and bank B lanes 1 and 3 beside the east arm. Each bank lies
  at the top of its arm with its pins to the south. Below it, with its pins to
  the north, lie the steering SRAM in the west arm and the output FIFO in the
  east arm. The band between each pair holds their read registers and the
  engine's bank side, and opens onto the spine, where the rest of the solver
  lies between the two banks. The spine holds no strip, so the clock trunk,
  the links and the input and output streams run down it without crossing
  one. Placed across the spine on either side of the centre line, the banks
  would stand between the north and south lanes' links and the solver.
- **Read registers.** The register that each SRAM output feeds is found from
  the output's net, not by name, and held beside its pin through global
  placement, even bits in the first free row and odd bits in the next. It is
  released for repair and legalization.
- **Link repeaters.** After global placement each link net longer than
  350 um gets an ``sg13g2_buf_4`` every 350 um or less along its route, level
  with the lane pin into the spine and then to its register, ahead of
  placement's repair.
- **Halos.** An SRAM keeps 3 um free on its pin edge and 6 um on the others,
  and its halo runs on up to the spine, so that no sliver of row without a
  supply strap is left at its end. Each lane keeps 3 um.
- **Pins.** ``clk_core`` enters at the middle of the north edge, above the
  trunk. Every TopMetal1 strap drops a via stack to the edge row's Metal1
  rail, so pins keep 1 um clear of each strap on the north and south edges.
  On the first routed pass a Metal4 pin stood 0.055 um from such a stack
  (M4.b at 1978.23, 0.09).
- **Macros.** All 16 SRAMs are placed R0, MX, MY or R180, never turned by 90
  degrees. Their supply pins are on Metal4 and are crossed by Metal5 straps.
  ``A_DLY`` is tied to 1 and the BIST inputs are tied inactive.
- **Changes after routing.** The ECO, sizing, hold and electrical stages
  legalize only the cells that they add, resize or move, with every other
  cell locked. The spine is nearly full where it meets the lanes' channels,
  so a resize there can find its nearest free sites far away: on the layout
  of ``a6d57a2`` one link receiver register went 249 um. A resize that the
  legalizer takes more than 20 um goes back to its old size and place, and a
  new buffer taken that far is made one size smaller where its stage put it.
  A repeater that would land on a lane or a macro is moved back toward its
  driver until it is clear of them.
- **Arms.** The north and south lanes are 320.04 um apart, so there is no
  channel between them. Each arm has rows and holds an SRAM and cells. The
  arms are reached only round their SRAMs, and the end beyond the SRAMs is a
  dead end about 270 um long. Global placement holds the arms to half of
  their free sites by a partial blockage, which is taken out afterwards
  because the detailed placer reads it as a full one. Without it, the tree
  stage failed on cells in the arms (``runs/`` record of the top's placement
  after the timing cuts). With it, the spine holds 75% of its free sites,
  which leaves the tree no room (same record).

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

The top's global routing keeps 45% of Metal2's tracks, 20% of Metal3's and
10% of those above for pin access. With 65%, 30% and 15% it converged in the
spine only by detours (345 nets over 200 um beyond their pins' box, one net
1,882 um long for 253 um of distance), and those nets carried most of the
final top's slew and setup misses at ``67696a0``; the record of the top's
routing capacity gives the trials. Once routed, the top is repaired on a
SPEF for each corner scaled as sign-off scales it, with every clock net held
untouched, and each net whose cells or terminals changed is routed again.
After one repair round and one ECO round, four last steps work on the
extracted wires of the routed top (the record of the sizing stage), and a
fifth routes the clock trunk again:

- **Sizing.** Delay chains on failing paths are trimmed first. A chain is
  a run of buffers or delay cells, each the only load of the one before,
  whose driver and last load lie within 100 um; it loses its slowest cells
  while the worst hold path through it keeps 0.1 ns at both corners. The
  tree stage's repair had left 37 buffers in series (4.6 ns at slow) on
  one engine's path into its accumulator. Cells are then resized for setup
  in the functional mode, and the drivers of nets over their slew or
  capacitance limit, and of SRAM inputs over 0.55 ns, are sized up; a
  resize that would leave under 0.04 ns of hold at the cell's outputs is
  taken back. A driver with no larger size gets a buffer beside it when it
  is a logic cell with 0.03 ns of setup slack, or a buffer with 0.3 ns,
  or beside the SRAM pin that is over its limit, and a ``sg13g2_buf_4``
  when it lies on a failing path with over 0.4 ns of slew. A second session
  reads the shift constraints, under which ``rst_core_n`` reaches every
  reset pin through the bypassed reset stages within 7.272 ns, and sizes
  those paths, which the flow's constraints (``scan_mode`` held functional)
  hide from every earlier step. It also bounds the paths to each lane's
  reset pin by the top's share of the flat bound: the lane takes 4.856 ns
  from its pin to its latest reset pin and 0.328 ns of recovery there,
  which leaves the top 2.088 ns (a bound of 1.336 ns against the lane's
  view, whose setup time at the pin is -0.752 ns). This is a budget of the
  flow, not part of the mode's constraints.
- **Clock changes.** The two branch buffers under
  ``clkbuf_5_31_0_clk_core_regs``, which the tree builder placed up to
  1,030 um from their loads at the east edge, move to their loads with the
  builder's dummy load, and ``mom_tvalid`` is clocked from its branch net
  instead of through one more buffer (port skew).
- **Useful skew and hold.** The sizing stage's reroute changes the wires of
  the nets it touches, so hold is repaired on its extracted result, 0.05 ns
  above zero. Before that repair, each register that captures a failing
  setup path is clocked later by a buffer on its leaf net where the paths
  it launches keep 0.1 ns, its data and reset inputs keep 0.1 ns of hold,
  and its late clock arrival stays under 5.4 ns at slow, just under the
  lanes' latest registers, so that no delayed register sets the flat
  design's latest arrival. A register whose own launched paths are short
  of room has their capturing registers clocked later with it. The scan
  inputs are left to the hold repair.
- **Electrical.** The hold stage's reroute changes wires too, so the slew
  and capacitance limits are mended once more on its extracted result,
  with every pin held to 90% of the 0.8 ns data limit and every SRAM input
  to 0.55 ns. A buffer whose loads lie further than 400 um from it gets a
  repeater for those loads, halfway from it to their centre, when they keep
  0.15 ns of hold: one size more did not cover the 1,386 um scan enable net
  of one engine, which came out over its limit after the stage's own
  reroute. Otherwise the driver takes a larger size, or a buffer beside it
  (a logic cell), or a repeater halfway to its loads (a buffer at its
  largest size driving at most three loads with 0.15 ns of hold).
- **Trunk.** The ECO routes the trunk nets at the default width, because
  incremental detailed routing broke them at their rule. Once every other
  net has its last wire, the 23 trunk nets take the double-width rule back
  and are routed alone on Metal4 and Metal5. The two branch nets from the
  trunk's end to the lanes' clock pins keep the default width: at double
  width they put two clock pins inside the lanes over 0.4 ns of slew.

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
