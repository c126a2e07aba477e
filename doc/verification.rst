Verification
============

Reference model
---------------

The reference model in ``model/abf_model.py`` is plain Python 3 with the
standard library only. It follows the arithmetic page of the specification
step by step, on Python integers, so every intermediate value is exact and
every shift, rounding and saturation is written out as the specification
states it. It works at record level:

.. list-table::
   :header-rows: 1

   * - Function
     - Input
     - Output
   * - ``frame``
     - beat stream (data, face, gate, ``tlast``, fabric reset before the beat)
     - good records as (face, gate, 64 beats) and the abort count
   * - ``lane_covariance``
     - snapshot header and 64 data beats
     - covariance record, 19 beats
   * - ``solver_record``
     - covariance record, ``delta``, 128 steering entries
     - weight record, 17 beats
   * - ``lane_moments``
     - snapshot header, 64 data beats and weight record
     - moment record, 8 words
   * - ``top``
     - beat stream, ``delta`` and steering entries
     - moment records of the good records, in arrival order, and the abort count

``solve`` also returns the solver's intermediate values (pivots, ``q``,
``rho``, the factor and the floating values of every beam), which the
generator writes to a trace file for debugging the solver RTL.

The model checks the bounds that the specification states and raises
``BoundError`` when one is violated: the covariance accumulator widths, the
mantissa ranges after the block exponent, the trace and the loaded diagonal,
the 36-bit pivot and column accumulators, the input ranges of the reciprocal
square root and the reciprocal, the 34-bit limit on solve terms, 12-bit signed
exponents, the 32-bit beam accumulator, and the widths of ``P0`` and ``R1``.
It also counts every saturation of a column entry or a factor entry, which the
specification allows but which no case has shown so far. A violated bound
stops case generation.

The widest values seen over all generated cases are given here in signed
bits. The aligned solve sum is the only accumulator whose width the
specification does not state. It reaches 34 bits in the cases, and 36 bits
hold it for any input (eight terms of at most 2**31 each). The accuracy run
also solves 3,000 rank-deficient or noise-free gates with ``delta`` at most 2
(1,947 solved, 1,053 fell back). They stay within the same widths and
saturate no column or factor entry.

.. list-table::
   :header-rows: 1

   * - Value
     - Stated limit
     - Widest seen
   * - pivot and column accumulators
     - 36
     - 30
   * - solve term
     - 34
     - 32
   * - aligned solve sum
     - not stated
     - 34
   * - solver exponents
     - 12
     - 9
   * - beam accumulator
     - 32
     - 30

Accuracy
~~~~~~~~

``make -C model accuracy`` measures the two function units over every input
and the solved weights against floating-point Capon weights. The result of
the reciprocal square root depends on ``m`` only through ``m >> 14``, so both
ends of every block of 2**14 inputs cover every ``m``.

.. list-table::
   :header-rows: 1

   * - Function
     - Inputs
     - Max error (LSB)
     - RMS error (LSB)
   * - ``rsqrt`` against 2**29 / sqrt(m)
     - every ``m`` in [2**28, 2**30)
     - -3.47 (at ``m`` = 276742144)
     - 0.56
   * - ``recip`` against 2**29 / n
     - every ``n`` in [2**14, 2**15)
     - -2.88 (at ``n`` = 16640)
     - 0.87

The clamp to 32767 is never reached. The largest result of ``rsqrt`` is
32765 and that of ``recip`` is 32766.

For the weights we draw 300 gates (plane waves on a look direction, an
optional second source and noise, at four amplitude scales) with ``delta``
from 0 to 0xFFFF. Eight fall back. The weights of the others are compared
with floating-point Capon weights of the same loaded 16-bit matrix, which
isolates the solver's own arithmetic. The last two columns compare those
floating-point weights with the ones of the unrounded covariance, which is
the cost of the block exponent alone.

.. list-table::
   :header-rows: 1

   * - Loading
     - Beams
     - Solver error, max
     - Solver error, RMS
     - Block exponent, max
     - Block exponent, RMS
   * - ``delta`` = 0
     - 184
     - 0.151
     - 0.043
     - 0.448
     - 0.135
   * - ``delta`` from 0x0040 to 0xFFFF
     - 984
     - 0.091
     - 0.012
     - 0.594
     - 0.047

Errors are relative, as ``|w - w_float| / |w_float|`` over the eight weights
of a beam. In units of the beam's mantissa LSB (``2**E[b]``) the largest
error of one weight part is 4854 with no loading and 2609 with loading (RMS
1216 and 323). The solver therefore adds less error than the 16-bit block
format of the covariance already carries.

Solver schedule
~~~~~~~~~~~~~~~

``model/abf_schedule.py`` runs the schedule of the specification's "Solver"
section cycle by cycle, with the bank port, the vector read port, the finish
path and the Newton unit as resources, and counts from the start of a solve
to its last block-form write. It sweeps the start of the other lane's intake
and of the other face's weight record over every cycle of the solve, and
adds the gap of 2 cycles between two solves on one engine.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Limit
   * - one face alone
     - 484
     -
   * - one face, worst phase of intake and record, with the gap
     - 497
     - 512
   * - one gate at ``SOLVER_MACS`` = 2
     - 994
     - 1,024
   * - one gate at ``SOLVER_MACS`` = 1
     - 1,988
     - 2,048
   * - fallback at column 7, alone and worst
     - 348, 376
     -

The figures are from the model at ``49add0e``, where vector results reach
their registers one cycle after the finish stage. The longest waits at the
bank port in the worst case are 3 cycles for the engine, 16 for the intake
and 17 for the weight record. At the same commit the solver's unit
testbench measures 495 cycles from the last covariance beat to the status
beat on every normal case, and the top's workload run 912 core cycles a
gate (sign-off bench).

Test vectors
------------

``make -C model cases`` writes every file in ``tests/cases/`` from fixed
seeds, so the files only change when the model or the generator changes. All
files are ``$readmemh`` text. The first line of each is a comment that marks
it as generated, and further ``//`` comment lines name each case. Words are
64 bits (16 hex digits) unless stated otherwise. Snapshot data is built from
plane waves at the steering directions, interferers and Gaussian noise, with
each part saturated to 12 bits.

Steering entries
~~~~~~~~~~~~~~~~

``solver_steering.hex`` holds 128 words of 32 bits, entry
``face * 32 + beam * 8 + channel``, real part in 15:0 and imaginary part in
31:16, in units of 2**-14. The beams are unit-modulus phase ramps of an
eight-element uniform line with half-wavelength spacing, magnitude 16383,
looking at -36, -12, 12 and 36 degrees plus 2.5 degrees per face. Beam 3 of
face 3 is all zero, which exercises the zero-norm rule of the solver. The
solver and lane vectors both use this set.

Solver vectors
~~~~~~~~~~~~~~

``solver_cases.hex`` starts with one word that gives the number of cases
``N``. Case ``n`` follows in 37 words from word ``1 + 37 * n``:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``delta`` in 15:0, face in 17:16
   * - 1 to 19
     - covariance record as the lane sends it (header, then 18 entry beats)
   * - 20 to 36
     - expected weight record (16 weight beats, then the status beat)

The cases cover plane waves with noise on each face, strong interferers 3 to
6 degrees from a look direction, equal channel powers at full scale
(diagonal mantissa 16368, and ``Dmax`` of exactly 2**27) with ``delta`` 0 and
0xFFFF, all-zero gates, ``delta`` in mid-range, and rank-deficient gates with
``delta`` 0 (rank 1, rank 3, a copied channel, a silent channel). One
rank-deficient gate keeps every pivot positive, so the solves run with a
pivot of 12 bits. ``solver_trace.txt`` lists, for every case, the loading,
the pivots ``D``, ``q``, ``rho``, the factor ``l`` and each beam's ``y``,
``z`` and ``w`` as (real, imaginary) mantissas with their exponents.

Lane vectors
~~~~~~~~~~~~

``lane_cases.hex`` starts with the number of gates ``N``. Gate ``n`` follows
in 109 words from word ``1 + 109 * n``:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - snapshot header beat (gate in 15:0, face in 17:16)
   * - 1 to 64
     - snapshot data beats
   * - 65 to 83
     - expected covariance record
   * - 84 to 100
     - weight record to send to the lane
   * - 101 to 108
     - expected moment record

The four upper bits of every 16-bit sample container are random, because the
lane must ignore them. Gate numbers are consecutive, so the parities
alternate. Most weight records come from the model's solver with the
steering set above. The last three gates carry random weight mantissas with
chosen exponents (3, -10, -17, -40, then 127, -128, -33, -16 with the
fallback flag, then -14, -15, -20, -1), which drive the beam outputs into
saturation, to zero, and through both ends of the shift range.

Top-level cases
~~~~~~~~~~~~~~~

Each top-level case is one file, ``top_NAME.hex``, of 64-bit words at fixed
addresses (``@`` lines). Unused words are zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0x0000
     - number of input beats in 31:0, number of expected records in 63:32
   * - 0x0001
     - expected ``ABORTS`` count in 31:0, ``delta`` in 47:32, a second ``delta`` in 63:48 (case ``same_cycle`` only)
   * - 0x0002
     - steering update: bit 0 present, face in 2:1, trigger beat index in 63:32
   * - 0x0003
     - output stall: start in 31:0 and length in 63:32, in ``clk_core`` cycles after the first beat is accepted (length 0 for none)
   * - 0x0004
     - expected sticky ``FLAGS`` in 3:0
   * - 0x0040 to 0x00BF
     - the 128 steering entries, in 31:0
   * - 0x00C0 to 0x00DF
     - the updated face's 32 new entries
   * - 0x0100 + 2i
     - ``snap_tdata`` of beat ``i``
   * - 0x0101 + 2i
     - control of beat ``i`` (below)
   * - 0x4000 + 16r
     - expected record ``r``: eight words, then eight words of its alternative

The control word of a beat holds ``snap_tuser`` in 15:0, ``snap_tdest`` in
17:16, ``snap_tlast`` in 18, a fabric reset before the beat in 19, "no beat"
in 20 and the number of idle ``clk_fabric`` cycles before the beat in 47:32.
The testbench drives ``snap_tvalid`` low for the idle cycles and then holds
the beat until it is accepted.

Before the first beat the testbench writes ``DELTA``, the 128 steering
entries from ``STEER_ADDR`` 0 and ``CONTROL.ENABLE``. At the end, ``ABORTS``
and ``FLAGS`` must read as the header gives, and ``RECORDS`` as the number of
expected records.

The expected records are listed in the order in which their snapshot records
arrive. Records of one face must leave in that order, and the order between
faces is free, so the testbench matches each record by the face in bits
17:16 of its first word. A record passes when it equals its first eight words
or its alternative. Both are the same except in the steering update and in
case ``same_cycle``.

Bit 19 asks for a fabric reset of the minimum length (4 ``clk_fabric``
cycles) once every earlier beat has been accepted and at least 4 more
``clk_fabric`` cycles have passed, so no accepted beat is still in the input
register. Bit 20 marks an entry that is only that reset, with no beat after
it, and it is always the last entry.

For the steering update, the testbench sets ``HOLD`` of the face as soon as
the trigger beat has been accepted, waits for ``HELD``, writes the 32 new
entries from ``STEER_ADDR`` = face times 32, and clears ``HOLD``, while the
input keeps running. Gates of that face whose first beat comes at or after
the trigger beat list the new set only. The four gates before them list both
sets, and earlier gates the old set only. The input of this case is paced
with two idle cycles before every beat, a little slower than the block, so
no more than a few gates are in flight at the trigger.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Records
     - Aborts
     - Content
   * - ``workload``
     - 3072
     - 48
     - 0
     - 12 gates a face, gate-major, at the full input rate
   * - ``stall``
     - 3072
     - 48
     - 0
     - the same pattern, with ``mom_tready`` low for 12,000 cycles from cycle 3,000
   * - ``framing``
     - 1594
     - 20
     - 10
     - a missing ``snap_tlast``, an early one, a face change and a gate change in mid-record, a stray beat of another face, 70 beats ending in ``snap_tlast``, a lone ``snap_tlast`` beat, between good records with 0 to 2 idle cycles
   * - ``fabric_reset``
     - 642
     - 9
     - 2
     - a fabric reset within a record, one between records, and one after a cut record with no beat after it
   * - ``zero``
     - 1536
     - 24
     - 0
     - eight all-zero gates spread over the faces, with idle gaps
   * - ``fullscale_delta0``
     - 1024
     - 16
     - 0
     - equal channel powers at full scale, and a constant -2048 gate (``Dmax`` = 2**27) that falls back, ``delta`` 0
   * - ``fullscale_deltamax``
     - 1024
     - 16
     - 0
     - the same gates with ``delta`` 0xFFFF, where none falls back
   * - ``steer_update``
     - 2560
     - 40
     - 0
     - a new steering set for face 2, tilted by 1.5 degrees, from gate 6 of 10
   * - ``outoforder``
     - 1536
     - 24
     - 0
     - gates 1 to 4 of faces 1 and 3 are all zero, so those faces finish before faces 0 and 2
   * - ``credits``
     - 2280
     - 35
     - 1
     - face 0 held from its first gate while the others run, gate 5 ended at beat 40, so the even slots hold gates 0, 2, 4 and 6 and the odd slots 1, 3 and 7 when gate 8 arrives, then a new steering set and ``HOLD`` cleared
   * - ``exponents``
     - 1792
     - 28
     - 0
     - noise-only gates and gates with an interferer at 0.99 squared correlation to a look direction, whose weight exponents differ by three or more, a face with steering of magnitude 1/32 that saturates its beams, an all-zero beam, and pairs of same-parity gates
   * - ``rounding``
     - 512
     - 8
     - 0
     - two gates of face 0 with the same sample on every channel, which fall back at ``delta`` 0, and beam 0 steered by entries of 2**-14, so that the beam multiplies each sample by 16383 and real parts of 1025 and 1026 give outputs from 2**24 to 2**24 + 32767, which must saturate
   * - ``same_cycle``
     - 128
     - 2
     - 0
     - one gate of face 0 twice: record 0 lists the gate at ``delta`` 0x0400 and at the second ``delta`` 0x4000, and record 1 with the last steering entry of face 0 old and turned by -90 degrees, which the update area holds
   * - ``norm_pairs``
     - 1024
     - 16
     - 0
     - four gates a face at ``delta`` 0. Beam 0 of faces 0 and 2 steers with 1 on channel 0 and 16383 on channel 1, and channel 0 of their gates is loud (sigma 500 to 2000) and the others quiet (14 to 40), so ``y[0]`` and ``y[1]`` of beam 0 lie 20 exponents apart (-35 and -15) in every gate and no pivot fails

Testbench
---------

The testbench ``tb/abf_top_tb.sv`` drives ``abf_top`` at its ports only. It
was written from the interface and arithmetic pages of the specification, and
it takes the input beats and the expected moment records from the top-level
cases above. Each run is chosen by ``+test=NAME`` (with ``+seed=N`` where it
draws random points) and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and
the first error. The workload run also prints ``FIGURE cycles_per_gate N``.

Clocks and resets
~~~~~~~~~~~~~~~~~

- ``clk_core`` runs at ``+period_ns`` (7.272 ns when it is absent),
  ``clk_fabric`` at 10 ns and ``clk_reg`` at 40 ns, with unrelated phases.
- At power-up the three resets are asserted together for 250 ns. Every later
  reset is held for exactly its minimum length: 40 ns for ``rst_core_n`` and
  ``rst_fabric_n``, 160 ns for ``rst_reg_n``.
- Ports are sampled at the clock edge and driven 0.2 ns after it. A
  nonblocking assignment in an initial block runs as a blocking one in
  Verilator, so driving at the edge would race with the design's flops.

Stimulus
~~~~~~~~

- The snapshot driver plays a case's beat stream with its idle cycles and
  holds each beat until it is taken. A fabric reset that the case asks for is
  placed at a random point at least four ``clk_fabric`` cycles after the last
  beat was taken.
- Runs that need more traffic than a case holds send its records again under
  new gate numbers. Their expected records differ only in the gate field of
  word 0, because the gate number takes no part in the arithmetic.
- A reset of either side of the input FIFO ends the upstream's record. The
  driver drops the rest of a record that the reset cut, and it offers the
  first beat of the next record before ``snap_tready`` rises, so that the beat
  is taken in the first cycle in which ``snap_tready`` is high.
- The register host makes one four-phase access at a time. After
  ``rst_reg_n`` it raises its next request at the instant of the release.
- ``mom_tready`` is held high, held low for a stall, or toggled in random
  bursts of up to 2,500 cycles low.

Checks
~~~~~~

- Every moment record is matched by the face and gate in its word 0. It must
  equal the model's record or its alternative, bit for bit. An unknown key, a
  second copy and a record that a reset or a framing error removed all fail,
  and every expected record must arrive. Records of one face must leave in
  the order in which their snapshot records went in.
- At a core reset, every record that had a beat taken and had not come out
  is lost, and it must not appear later. At a fabric reset, a record that was
  cut must not appear and counts one abort.
- ``ABORTS``, ``RECORDS``, ``FLAGS`` and ``STATUS`` are read at the end of
  each phase of a run and compared with what the scoreboard saw.
- At the ports: ``mom_`` holds its word while ``mom_tready`` is low,
  ``mom_tlast`` is on word 7 only, ``snap_tready`` is low at every
  ``clk_fabric`` edge while either reset of the FIFO is asserted,
  ``mom_tvalid`` is low while ``rst_core_n`` is, and ``reg_ack`` is low while
  ``rst_reg_n`` is. ``reg_ack`` never rises without a request or while
  ``rst_core_n`` is asserted, and never falls while the request is high.
- A run fails when nothing moves on the input or the output for 20,000 core
  cycles while records are still expected, and a watchdog ends every run at a
  fixed simulated time.

The throughput figure is taken from the arrival cycles of the records in the
workload run. The first four records of each face carry the pipeline fill and
are skipped. The figure is the largest, over the faces, of the mean interval
between the remaining eight records of a face, rounded up, and the run fails
above 1,024 cycles.

Where the specification leaves a point open, the testbench takes these
readings:

- A register access is pending from the rise of ``reg_req`` until
  ``reg_ack`` rises. The ports do not show when the core performs it, so a
  write pending when ``rst_core_n`` asserts may read its value after the
  reset (performed after it) or zero (performed before it, and cleared).
  It must read its value when the reset came within one ``clk_reg`` period
  of the request, before the request can have crossed into ``clk_core``,
  and zero when ``reg_ack`` rose before or during the reset.
- A beat taken less than two ``clk_fabric`` cycles before a fabric or core
  reset may still sit in the snapshot input register, which the reset
  clears. A record whose last beat is that close to a fabric reset may
  therefore come out or be aborted, and a core reset may leave one abort
  from such a beat.
- While ``ENABLE`` is low the demultiplexer starts no record, and the input
  waits. No record is dropped.
- Bits of a register beyond its named fields are not checked.

``tests/run_bench.sh`` builds the testbench with Verilator in
``build/bench`` and runs every plusargs entry of the design file, or only
the runs named on its command line. With no arguments it also builds a
second model with ``SOLVER_MACS`` = 1 and runs ``+test=stall`` on it. The
testbench passes no parameter to ``abf_top``, so that model is built from a
copy of the top with the other default. The script takes the SRAM models
from the PDK, with ``FUNCTIONAL`` defined, and a behavioural model of the
clock gate cell.

Test plan
---------

The runs below are the design file's bench entries. Together they take about
23 s in Verilator on the RTL (sign-off's ``rtl_simulation_s`` gave 22.6 s),
after a build of about 2 minutes. The review
cases DR-6 to DR-11 concern scan, timing and layout, and are covered by the
scan shift simulation and the sign-off runs rather than by this testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Case ``workload``, 48 records gate-major at the full input rate, with
       ``mom_tready`` high
     - Every record, and at most 1,024 core cycles per gate and face in
       steady state (``FIGURE cycles_per_gate``)
     - Throughput, R2-4, activity for power
   * - ``stall``
     - Case ``stall`` twice, 96 records. ``mom_tready`` goes low 3,000
       cycles after the first beat is taken, for the case's 12,000 cycles and
       on until the input has stood still for 1,024 ``clk_fabric`` cycles,
       then high. Then 32 records of case ``zero`` fill the output FIFO with
       ``mom_tready`` low, and face 0 sends all-zero gates while face 2 sends
       gates with signal. Each of 32 tries lets 8 words out, which admits a
       record of face 0, and another 8 words 90 + n cycles later on try n,
       which admits one of face 2. Then face 0 also sends gates with signal,
       and 48 paired tries, 1,400 cycles apart, let 8 words out and another
       8 words k cycles later on try k (k from 0 to 47), which admits one
       record of each face, face 2's first
     - The stall reaches ``snap_tready``. After release every record comes
       out once and matches, and the block never stops moving. In the tries,
       each lane's covariance record waits in its ``tx_`` behind a moment
       record. In the first tries face 2's covariance record meets the bank
       traffic of face 0's fallback solve. In the paired tries both lanes of
       bank A send their covariance records together, and on some tries face
       0's last beat waits 20 to 30 cycles with its next gate's diagonal
       done, so a buffer released before that beat is sent gives a wrong
       record of face 0 (see Known weaknesses). Every record matches. Also
       run at ``SOLVER_MACS`` = 1 by ``tests/run_bench.sh``
     - DR-1, R2-1, covariance buffer held until its last beat is sent
   * - ``fullscale``
     - Cases ``fullscale_delta0`` and then ``fullscale_deltamax``, with
       ``DELTA`` written in between. Then case ``exponents`` at ``delta`` 0:
       face 2 alternates noise-only gates (``|w|`` about 0.125) with gates
       that hold an interferer at a squared correlation of 0.99 with one look
       direction (``||w||**2`` about 12.5), so every gate's ``E[b]`` differs
       by 3 or more from both gates before it. Face 1 steers with vectors of
       magnitude 1/32, and face 3 has an all-zero beam. Ahead of these, each
       face in turn gets two gates of each parity in a row, the second all
       zero, whose fallback weights arrive while the first gate still holds
       their set. Last, case ``rounding``, whose beam 0 of face 0 gives
       outputs from 2**24 to 2**24 + 32767
     - Every record bit for bit, the fallback flag of the constant gate at
       ``delta`` 0 and none at 0xFFFF. A beam unit that took the exponent of
       another gate or parity gives a power wrong by a factor of 64 or more.
       Beam outputs saturated to both limits and their count in word 1, and
       ``E[b]`` = -128 with zero power. A lane that took weights into a set
       still in use gives a wrong first gate of the pair. An output just
       above 2**24 saturates, although its low 24 bits alone would fit
     - DR-2, R2-4
   * - ``outoforder``
     - Case ``outoforder``, with ``HOLD`` of face 0 set after the second
       record for 3,000 cycles once ``HELD`` reads one. Then every face is
       held, one gate of each is parked, and one write clears all four
       bits, so both engines start within a cycle of each other
     - Face, gate and flags of every record, order within each face, at least
       one record that leaves after a record of a later gate, ``FLAGS``.
       ``HELD`` reads 0xF while the four gates are parked
     - DR-3
   * - ``steer_update``
     - Case ``steer_update``. ``HOLD`` is set when the trigger beat is taken,
       the 32 new entries are written once ``HELD`` reads one, and ``HOLD`` is
       cleared, with the input running. Then case ``credits``: face 0 is held
       before its first gate while the other faces run. Its gates 0 to 4, 6
       and 7 are stored and gate 5 ends early, so the even slots hold gates 0,
       2, 4 and 6 and the odd slots 1, 3 and 7, and gate 8 needs an even
       slot. Once the input has stood still for 1,024 ``clk_fabric`` cycles,
       face 0 gets a new set and ``HOLD`` is cleared
     - Every gate of the face matches one whole set, and no gate uses the old
       set after an earlier one used the new set. In the second case, the
       other faces' 24 records come out while face 0 is held, ``HELD`` stays
       set, and then every good record comes out once with the new set. A
       single credit count for both parities sends gate 8 onto ``rx_``, where
       it blocks the weights that would free its slot
     - DR-4, R2-1
   * - ``framing``
     - Case ``framing``, then five 10-beat records of face 0 ending in
       ``snap_tlast`` at even gates, more than the lane's even slots, then two
       good even-gate records of face 0. Then sixteen 6-beat even-gate
       records of face 0, each after 0 to 15 idle cycles, so that a header
       spends a credit in the cycle in which an abort returns one. Then 24
       good even-gate records of face 0. Each is followed by 2-beat
       even-gate records, ``snap_tlast`` on beat 2 and 0 to 2 idle
       ``clk_fabric`` cycles apart, until its moment record is out, so that
       an abort frees an even slot in the cycle in which the beam unit frees
       another. Last, face 0 is held and nine good records of gates 0x2C0 to
       0x2C8 are sent
     - Only good records come out, ``ABORTS`` reads 15 and ``RECORDS`` 22,
       then 31, and then the number of short records sent. The held face
       takes its first eight records at once, four of each parity, so no
       credit was lost, not even when two slots of one parity were freed in
       one cycle, and the ninth waits in the top until ``HOLD`` is cleared
     - DR-5, R2-1
   * - ``reset_core``
     - 48 records. At a random point after the second record a ``DELTA``
       write starts, and ``rst_core_n`` asserts 1 to 60 ns after its request.
       Then ``scan_mode`` is raised, with ``scan_en`` low, and 24 more records
       are sent, and ``rst_core_n`` asserts once 8 to 16 of them have been
       taken, while the covariance units are busy
     - Lost records never appear. The write completes once after the reset
       and ``DELTA`` reads its value, every other register reads its reset
       value, and the record offered as ``snap_tready`` rises is taken then
       and comes out. Traffic after the reset matches. In scan mode the reset
       reaches every unit without its synchronizer and stage, and the same
       checks hold
     - DR-5, R2-3, core reset alone
   * - ``reset_fabric``
     - Case ``fabric_reset``, then 16 records with ``rst_fabric_n`` asserted
       at a random beat, then 40 records with ``rst_fabric_n`` asserted in
       mid-record while the input has stood still for 64 cycles behind a
       held face 0, so that the first beat after the reset meets the cut
       record in the FIFO. Then face 0 is held again and sent nine records,
       and ``rst_fabric_n`` cuts the ninth while its first beat waits in the
       FIFO for a credit, far longer than the reset. No beat follows. ``HOLD`` is cleared, and once every
       earlier record is out, 8 more records are sent. Last, gates 0xB01
       and 0xB03 of case ``exponents`` (face 0, the second all zero) are
       sent, and gate 0xB04 follows 300 cycles later, 150 cycles later on
       each new try, until its header is caught behind the waiting weight
       record of gate 0xB03. ``rst_fabric_n`` then cuts it, and no beat
       follows until the other two are out
     - ``ABORTS`` reads the case's count, then the count of cut records.
       Whole records are kept, the record offered as ``snap_tready`` rises
       comes out, ``DELTA`` and ``CONTROL`` are kept. A record cut while
       waiting for a credit or behind a weight record is aborted and counted
       once the FIFO has drained, with no later beat, and the records before
       and after it come out. The run fails when no try catches a header
     - DR-5, R2-2, R2-3, fabric reset alone
   * - ``reset_reg``
     - 16 records. A ``STEER_DATA`` write that rewrites an entry with its own
       value is cut by ``rst_reg_n`` at a random point, and ``STEER_ADDR`` is
       read in the first ``clk_reg`` cycle after the release
     - The write took effect at most once (``STEER_ADDR`` moved by 0 or 1),
       ``CONTROL``, ``DELTA``, ``RECORDS`` and eight steering entries are
       kept, and the traffic is unaffected
     - DR-5, register reset alone
   * - ``reset_all``
     - The three resets together in mid-traffic, each at its minimum length,
       with ``ID`` read in the first ``clk_reg`` cycle after. Then sweeps: a
       core reset at every core cycle of a ``DELTA`` write, a register reset
       at every core cycle of a ``STEER_DATA`` write, and a fabric reset and
       then a core reset at 0 to 12 core cycles after a record's last beat
       has been taken. Between the sweeps, a ``DELTA`` write that the host
       holds after its acknowledge across core and register resets low
       together for 6 ``clk_reg`` cycles, and for 40 cycles after them
     - Reset values, traffic after the resets, the write outcome of each
       sweep step (a write pending at a core reset reads as the reading
       above gives, a completed one reads zero, a write cut by a register
       reset counts at most once), no acknowledge for the held write and
       ``DELTA`` at its reset value after it,
       and after each core reset a record that must come out
     - R2-2, R2-3, resets together and at every cycle of a crossing
   * - ``registers``
     - Every register after power-up, writes to every register and to unused
       indices, the steering window, ``ENABLE`` low for 4,000 cycles with
       records waiting, case ``zero``, one aborted record. Then case
       ``same_cycle`` in trials that start a whole number of clock repeats
       apart (the least common multiple of the three periods, 36.36 us), so
       that the clocks meet in the same phases in every trial. A trial sends
       one gate of face 0, delayed by 0 to 5 ``clk_fabric`` cycles (the
       point), and 117 ``clk_reg`` cycles after its start one register
       write: ``HOLD`` of face 0, or the second ``DELTA``, or the new value of
       the last steering entry of face 0 (points 0 to 2 only). On the current
       RTL the writes of points 0 to 5 reach the core 2, 1 and 0 cycles after
       and 2, 3 and 5 cycles before the cycle in which the solver takes the
       face
     - Reset values, RW and RO, unused indices read zero and change nothing,
       ``STEER_ADDR`` increments and wraps at 128, 128 entries read back,
       ``HELD`` of idle held faces, no record while ``ENABLE`` is low,
       fallback flags in the records and in ``FLAGS``, ``FLAGS`` cleared by
       writing one, ``RECORDS`` and ``ABORTS`` cleared by a write. At each
       point, the solve waits for ``HOLD`` exactly when the gate uses the new
       ``DELTA`` (the table of requests on one resource in the interface
       page), and the points straddle the start. A steering write during the
       solver's copy lands once and reads back, the gate uses the old or the
       new entry, and the points straddle the copy of that entry
     - DR-4, same-cycle outcomes
   * - ``random``
     - Case ``stall`` under new gate numbers, with 0 to 3 more idle cycles
       before every beat and ``mom_tready`` in random bursts
     - Every record once and matching, order within each face
     - DR-1

Directed solver and input reset runs
------------------------------------

``tests/unit/abf_top_directed_tb.sv`` drives ``abf_top`` at its ports like
the top testbench, and also reads the ``rx_`` and ``tx_`` ports of
``u_lane0`` to ``u_lane3``. The solver's timing is seen there. Sign-off's
bench may not reach inside the design, so these runs are kept out of the
design file and run from ``tests/unit/run_top_directed.sh``, which builds
with Verilator on one thread. Every moment record is checked bit for bit
against the model, and the records come from the cases ``workload``,
``fullscale_deltamax``, ``exponents`` and ``norm_pairs`` under fresh gate
numbers. In every run ``mom_tvalid`` must be low at each ``clk_core`` edge
while ``rst_core_n`` is low and 1 ps after it falls, ``snap_tready`` must be
low at each ``clk_fabric`` edge while ``rst_core_n`` is low, and the first
word on ``mom_`` after a core reset must be word 0 of a record.

The solve itself is not visible at the ports, so we use these rules:

- A solve's port interval runs from the last covariance beat on ``tx_`` to
  the first weight beat on ``rx_``. It bounds the solve only when the solve
  started at that beat on an idle engine, so each directed try places its
  records by the times of one record alone and then checks from the ports
  that the engine was idle. The bound is 516 cycles, 512 plus the ``tx_``
  capture register and the weight record's first bank read.
- A bank reads one weight record at a time. When a face's first weight beat
  comes within 40 cycles after the other face's record, the interval may
  hold that wait, and the try is reported apart and not held to the bound.
- Two beats of one covariance record on ``tx_`` may be at most 45 cycles
  apart, two intake writes that each wait at most 20 cycles, plus the
  link's ready latency. Within a weight record, the top may leave at most
  24 cycles in a row without a beat while the lane's ready allows one, a
  wait of 20 cycles, the bank read of 3 and the send register. Both
  are checked in every run but the reset runs. The engine's own read
  waits cannot be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 38 32 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``record_wait``
     - Eight tries. Face 0's weights become ready while a snapshot record to
       lane 0 is on ``rx_`` (the record's header 10 or 40 cycles before),
       and face 2's covariance record ends 2 to 64 cycles after face 0's
       solve has ended, before face 0's weight record leaves. Records go at
       the full input rate
     - Face 2's port interval at most 516 (``FIGURE
       record_wait_solve_cycles``). At least six tries must meet the case.
       Face 0's waiting record follows the snapshot record within 24 cycles
     - R4-3
   * - ``bank_phases``
     - Fifteen tries in which face 2's previous weight record is held on
       ``rx_2`` by a snapshot record until cycle -24 to 88 of face 0's
       solve, and lane 2's next covariance record follows it. Then 16 gates
       a face gate-major at the full input rate
     - Face 0's port interval at most 516 in each try. In the sustained part,
       ``FIGURE cycles_per_gate`` at most 1,024, and an estimate of each solve
       at most 516. The estimate starts a solve at its last covariance beat
       or at the bank's previous weight record, and can read low by that
       record's own bank wait
     - worst phases of the schedule count, throughput
   * - ``phase_sweep``
     - The tries of ``bank_phases`` with the weight record held, paused in
       mid-record where needed, until every fourth cycle from -32 to 500
       (``+stride=N``). Then lane 2's intake alone, every fourth cycle from
       52 to 508
     - Face 0's port interval at most 516 where no record waited for the
       other. No stretch of cycles 0 to 480 longer than 3N + 4 without a try
       of each kind
     - R5-1, R5-4 and R5-5 (at the ports)
   * - ``engine_offset``
     - Face 1 is parked under ``HOLD`` and released so that engine 1 starts
       from about 40 cycles before face 0's solve to 20 after, in steps of
       about 2, while face 2's weight record is held to just before or
       about 15 cycles into face 0's solve
     - Face 0's port interval at most 516. The offsets reached are printed
     - the other engine's steering copy and the shared Newton unit
   * - ``loading``
     - Case ``fullscale_deltamax`` (trace 130,944 and ``DELTA`` 0xFFFF), with
       every face held while its covariance arrives and one write that
       clears the four ``HOLD`` bits, three times
     - Every record bit for bit. The first weight beats of faces 0 and 1 are
       printed
     - R5-2
   * - ``status_beat``
     - Face 0's weight record waits behind a snapshot record that pauses for
       about 800 cycles, while face 2 solves a gate that falls back, then one
       with other ``E[b]``
     - Both records bit for bit, and face 0's record left after face 2's
       solve could end
     - R5-3
   * - ``latency``
     - One record of each face alone
     - Last covariance beat on ``tx_`` to the last weight word on ``rx_``
       at most 512 (``FIGURE latency_alone_cycles``). The lane's own capture
       and SRAM write come on top
     - R5-6
   * - ``norm_pairs``
     - Case ``norm_pairs``
     - Every record bit for bit
     - R5-7
   * - ``steer_reset``
     - A ``STEER_DATA`` write for entry 0x25, with ``reg_req`` high, and
       ``rst_core_n`` low for 4 ``clk_fabric`` cycles 2 ns after the request
     - The write completes once after the reset at ``STEER_ADDR`` 0, which
       then reads 1, as the reset table of the interface page gives. Entries
       0 and 0x25 are printed
     - R5-8
   * - ``steer_core_reset_sweep``
     - Held ``STEER_DATA`` writes at entries 0x29, 0x2E and 0x55 and held
       reads at 0x29, with ``rst_core_n`` low for 4 ``clk_fabric`` cycles
       from 60 ns before ``reg_req`` rises to 80 ns after an access without
       a reset is acknowledged, in steps of 1.5 ns (762 writes, 254 reads).
       Both ``SOLVER_MACS`` values
     - One rise of ``reg_ack`` for each access. A write is performed once,
       at its own entry before the reset (``STEER_ADDR`` then reads 0) or at
       entry 0 after it (``STEER_ADDR`` reads 1), and no other entry changes,
       also while the reset is low. A read returns its own entry with
       ``STEER_ADDR`` at 0, or entry 0 with ``STEER_ADDR`` at 1
     - R5-8
   * - ``steer_reg_reset_sweep``
     - The same sweep with ``rst_reg_n`` low for 4 ``clk_reg`` cycles from
       180 ns before ``reg_req`` rises, writes at entries 0x2B and 0x46 and
       reads at 0x2B, the host holding ``reg_req`` until ``reg_ack`` (668
       writes, 334 reads). Then 94 writes at 0x46 in which the host drops
       ``reg_req`` in mid-reset and raises a new write in the first
       ``clk_reg`` cycle after the reset, starts 3 ns apart. Both
       ``SOLVER_MACS`` values
     - A held access is performed once at its own entry, so ``STEER_ADDR``
       steps once, and ``reg_ack`` rises once. The dropped write is
       performed at most once, and always when it was acknowledged, and the
       new write exactly once after it
     - R5-8
   * - ``command_reset_skew``
     - A ``STEER_DATA`` write of 0x00001234 at entry 0x2A. ``rst_reg_n``
       falls 0.35 ns before to 0.15 ns after the ``clk_core`` edge at which
       the core copies the command, as a dry run dates it, and more than
       0.3 ns from a ``clk_reg`` edge, and the host drops ``reg_req`` with
       it. Of the command register bits that the reset moves, one or two, or
       those of whole registers, keep their old value for 0.2 ns (43 late
       sets, 301 trials). Both ``SOLVER_MACS`` values
     - ``CONTROL``, ``DELTA`` and every other steering entry unchanged. The
       write is performed at most once, and always when the core copied it
       before the reset. Entry 0x2A holds its old value or 0x00001234, and
       ``STEER_ADDR`` (0x2A or 0x2B) agrees
     - R5-8
   * - ``steer_macro_reset_skew``
     - Held ``STEER_DATA`` writes at entries 0x2C, 0x33 and 0x6A, with
       ``rst_core_n`` falling 0.3 ns before to 0.1 ns after each of the 36
       ``clk_core`` edges of the access (10 offsets, 360 trials). A steering
       macro enable or write that the reset moves keeps its old value for
       0.2 ns, while the address, data and mask follow the reset. Both
       ``SOLVER_MACS`` values
     - While the reset is low no entry but the target changes, and the
       target holds its old value or the written one. Afterwards the
       outcomes of ``steer_core_reset_sweep``
     - R5-8
   * - ``overlap_reset_sweep``
     - A ``STEER_DATA`` write at entry 0x2D, 0x51 or 0x6B, held until
       ``reg_ack`` or 40 ``clk_reg`` cycles after the later release, meets
       both resets in 30 shapes. ``rst_core_n`` is low for 40 ns at 0 to
       120 ns into a ``rst_reg_n`` low for 160 ns, or low for 100 ns with
       ``rst_reg_n`` falling 80 ns before it to 120 ns after it rose, or
       falls 20 ns before to 120 ns after the end of ``rst_reg_n``. The
       first fall moves from 40.05 ns before ``reg_req`` to 10 ns after an
       access without a reset is acknowledged, in steps of 7.3 ns, so that
       no pin changes in the time step of a ``clk_reg`` edge (1,200 trials).
       Both ``SOLVER_MACS`` values
     - The write lands at most once, at its own entry or at entry 0, no other
       entry changes, and ``reg_ack`` rises at most once and only for a
       performed write. Each trial is judged together or apart by the rule
       of the interface page, from the pins and the ``clk_reg`` edges, and
       left unjudged with a pin within 1 ns of an edge. A write held across
       resets that count as together is neither acknowledged nor written at
       entry 0, and with the resets apart it is written once and
       acknowledged. Then a read of ``STEER_ADDR`` (1 after a write at entry
       0, else 0) and a new write complete within 20 ``clk_reg`` cycles, the
       write at that entry. The outcomes are counted (``FIGURE overlap_*``)
     - R6-1, R6-2
   * - ``overlap_release``
     - ``rst_core_n``, ``rst_reg_n`` and in two trials of three
       ``rst_fabric_n`` fall together, 5.05, 20.05 or 35.05 ns after a
       ``clk_reg`` edge, and ``rst_reg_n`` rises 160 ns later. A read of
       ``ID`` or a write of ``DELTA`` is raised in the first ``clk_reg``
       cycle after that rise, with ``rst_core_n`` released 20 ns before to
       100 ns after it (54 trials), or two ``clk_reg`` cycles after the
       fall, with ``rst_core_n`` released 0 to 100 ns after ``rst_reg_n``
       (42 trials). The host holds ``reg_req`` until ``reg_ack`` or for
       1.6 us. Then a power-up with the three resets released in one of six
       orders (drawn from the ``SOLVER_MACS`` value) and an ``ID`` read
       raised as ``rst_reg_n`` rises. Both ``SOLVER_MACS`` values
     - One rise of ``reg_ack`` for each request, with the reset value of
       ``ID`` or with the write done, and exactly one access performed,
       after both releases. A fresh read of ``DELTA`` returns the written
       value (``FIGURE overlap_release_*``)
     - R6-8
   * - ``power_up_minimum``
     - All three resets low from time 0 with the clocks running, ``reg_req``
       low, ``rst_core_n`` and ``rst_fabric_n`` released at 40 ns and
       ``rst_reg_n`` at 160 ns. A read of ``CONTROL`` starts in the first
       ``clk_reg`` cycle after the release, the other registers are read,
       and then the block is configured and one record of each face is sent.
       Both ``SOLVER_MACS`` values from zero, and
       ``power_up_minimum/random`` from random flop and memory values (a
       model built with ``--x-initial unique --x-initial-edge``, run with
       ``+verilator+rand+reset+2`` at seeds 1 to 8, with the first
       ``clk_reg`` edge at 0.5 to 39.5 ns, and at seeds 336 and 17611)
     - ``reg_ack`` low at every ``clk_reg`` edge before the first request.
       The first access is acknowledged within 20 ``clk_reg`` cycles
       (``FIGURE power_up_first_access_cycles``). ``ID``, ``CONTROL``,
       ``DELTA``, ``STATUS``, ``FLAGS``, ``ABORTS``, ``RECORDS`` and
       ``STEER_ADDR`` read their reset values, and no steering entry in the
       macro changes from the release to the end of these reads. After
       configuration every entry holds its written value, the records match,
       ``RECORDS`` reads 4 and ``ABORTS`` 0
     - R6-4
   * - ``mom_reset_valid``
     - Case ``workload``, four records at a time. ``rst_core_n`` falls while
       word 0 to 7 of a record is offered on ``mom_``, 0.5 to 7.3 ns after
       a ``clk_core`` edge, with ``mom_tready`` high or holding the word for
       three cycles, and stays low for 40 or 93.7 ns (80 resets). The first
       record after each reset comes out before the next reset. Both
       ``SOLVER_MACS`` values
     - The checks of every run on ``mom_tvalid``, ``snap_tready`` and the
       first word after a reset, whose bits 63:24 must be zero. That record
       matches bit for bit. Records that had entered the block never come
       out, and the ones not yet started do. At least 40 resets cut a record
       after its first word (``FIGURE mom_reset_cut_records``)
     - R6-7
   * - ``fabric_reset_phase``
     - 57 trials. ``rst_fabric_n`` falls 9 ns before to 9 ns after the
       ``clk_fabric`` edge that takes beat 1, beat 31 or the last beat of a
       record, on the edge itself and 1 ps either side of it, and 40.5 to
       70.5 ns after the last beat. A whole record follows each trial
     - A record cut in mid-record, or before its last beat was taken, never
       comes out. One cut at its last beat comes out whole or not at all, and
       ``ABORTS`` equals the cut records plus those that did not come out.
       The records after the trials come out. ``snap_tready`` is low from
       the third ``clk_fabric`` edge of each reset
     - R3-4

The fabric reset run shows only the outcome of each ordering of
``rst_fabric_n`` against the ``clk_fabric`` edge in a simulation without
delays. It shows no metastability and no setup or hold window, neither in
the input register nor in an upstream register that samples
``snap_tready``. At an offset of 0 the simulator picks one order of the
reset and the edge, and the other order is not run.

``tests/unit/run_top_directed.sh`` at the committed solver (``c2b9afc``)
and at the reworked solver as it stood in the working copy, before its
commit, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Committed solver
     - Reworked solver
   * - ``record_wait``
     - fails, 531 cycles (face 0's record waited 79 cycles)
     - solve 501, fails on a weight record stall of 25 cycles
   * - ``bank_phases``
     - fails, 541 with the record held to cycle 80, 881 cycles a gate
     - solve 514, 943 cycles a gate, estimate 501, fails on a stall of 25
   * - ``phase_sweep``
     - fails, 954 with the record held to the end of the solve
     - solve 514, and 514 for the intake alone, 517 where a record waited
       for the other face's record, fails on a stall of 25
   * - ``engine_offset``
     - passes, 492
     - passes, 509
   * - ``loading``, ``status_beat``, ``norm_pairs``, ``steer_reset``,
       ``fabric_reset_phase``
     - pass
     - pass
   * - ``latency``
     - passes, 459
     - fails, 519
   * - covariance beats apart, longest weight record stall
     - 3 to 5, 0 to 1
     - 25 to 32, 6 to 25

The ``latency`` run and the weight record stall fail on the reworked solver
and stay in as misses. The stall is one cycle over the 24 that the
arbitration bound, the bank read and the send register give, so either a
record read waited 21 cycles or the reader has a stage that the
specification does not count.

On the committed solver the port intervals grow with the time that the
other face's weight record stays in the bank, so a face's solve waits for
that record to leave. On the reworked solver face 2's record in
``status_beat`` left only after face 0's, 300 to 500 cycles after its solve
could have ended, because the bank reads one record at a time. A row
register that took a stale entry (review case R5-4) would show at the ports
only as a wrong record, and every record of ``phase_sweep`` matched.

Each check was seen to fail once on a scratch copy that was not kept: at
``SOLVER_MACS`` = 1 (1,901 cycles a gate, and face 0's interval 1,465 in
``engine_offset``), with the ``DELTA`` register missing bit 15, with
``STEER_ADDR`` not incremented, with one expected word of ``norm_pairs``
changed, with ``E[0]`` of a status beat forced, with a lane's ``tx_ready``
forced low for 80 cycles and its ``rx_valid`` for 40, and with the input
register taking a beat on the edge after ``snap_tready`` had fallen.

Arithmetic units
----------------

The solver's multiplier, complex MAC and Newton unit each have a unit
testbench whose reference is written from the arithmetic page, not from the
RTL. ``tests/unit/run_arith.sh`` (``make arith-units`` among the own checks) builds them with Verilator on one thread in
``build/arith`` (or ``$ARITH_BUILD``), runs them and prints one PASS or FAIL
line for each. A testbench passes only when it ends with its own
``UNIT PASS`` line. ``$ARITH_RTL`` points the script at another copy of the
three unit files.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Inputs
     - Reference
     - Result
   * - ``abf_solver_multiplier_tb.sv``
     - the four shapes that the solver places (18 x 16 unsigned, 16 x 16
       signed with two levels ahead of the register, 16 x 17 unsigned, 15
       unsigned by 25 signed), every pair of corner operands (zero, one, all
       ones, the extremes, powers of two and their neighbours), then random
       ones, 150,000 products a shape
     - exact product at a latency of 2
     - pass, no miss
   * - ``abf_solver_mac_tb.sv``
     - 200,000 terms in random order, in the engine's operand patterns for
       pivot, column, forward, back and norm steps and with no products,
       parts drawn from the extremes, powers of two and random values
     - complex products, conjugates and squared magnitudes, negated as each
       step needs, at a latency of 3
     - pass, no miss
   * - ``abf_solver_newton_tb.sv``
     - every ``m >> 14`` of the square root once (49,152, with a random
       ``q`` of 7 or more and random low bits), every pivot below 2**14 with
       its ``q`` (16,383), every norm mantissa (16,384), in random order with
       gaps
     - seed and step formulas of the arithmetic page, the tag and kind, and a
       latency of 8
     - pass, no miss

The results are from ``tests/unit/run_arith.sh`` on the units of commit
``53e12b6``.

Own layout checks
-----------------

These scripts cover what the sign-off command does not measure. Each has a
self-test in ``flow/checks.mk`` that feeds it a broken copy of its input and
must see it fail.

Scan flush
~~~~~~~~~~

``scripts/scan_flush.py`` traces every chain from ``scan_in`` to
``scan_out`` through buffers and inverters in the placed netlist, then shifts
a random pattern through all chains at once in Verilator and compares every
bit that comes out. Cells are modelled from the kit's Liberty functions. The
clock gate is written out as its latch, because Verilator takes no
statetable. Every flop starts from a random value.

Only the cells that shifting depends on are simulated: the fan-in of every
flop's clock, reset, scan input and scan enable, of every gate's clock and
test enable, and of ``scan_out``. Functional data inputs and the gates'
functional enables are tied low, so a gate opens only through ``scan_en`` and
a flop whose scan enable is low loads a constant and breaks its chain. A net
in that fan-in with no driver fails the run. The self-test swaps the scan
inputs of two flops of one chain and ties one gate's test enable low.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Cells simulated
     - Shift cycles
     - Run time
   * - lane, placed
     - 4
     - 4,123
     - 5,614 of 37,943
     - 2,094
     - 33 s (2 min 27 s in Icarus)
   * - top with its four lanes, placed
     - 24
     - 32,711
     - 46,322 of 290,898
     - 5,158
     - 3 min (53 min in Icarus)

Both levels pass on the placed databases of the top's second placement and
the lane it was built with, on two build jobs.

Grid current density
~~~~~~~~~~~~~~~~~~~~

Sign-off's ir step writes, for each supply net, the current of every resistor
of its solver (``ir/NET.current.csv``, in amperes, between two nodes given by
layer and position in um). ``scripts/check_grid_current.py`` reads these files
with the routed database and the kit's technology LEF, and holds every
segment to 70% of the kit's ``DCCURRENTDENSITY``. It reads the kit's LEF and
not the graded platform copy, so the margin is applied once, in the check.

- A row on one layer is a wire segment. Its width is that of the net's shape
  that holds both nodes, measured across the segment. Where the nodes lie on
  two shapes, the narrower one counts.
- A row between two layers is a via. The net's via there gives the number of
  cuts, and the current is shared evenly over them.
- A row into a cell or macro pin is listed but not judged. The solver puts
  the instance's whole current on one node of its pin, so the row says
  nothing of the pin's own metal. The rail segments on either side carry the
  same current and are judged.

.. list-table::
   :header-rows: 1

   * - Layers
     - Kit limit
     - Check fails above
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
     - 10.5, 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1, TopVia2
     - 1.4, 10 mA a cut
     - 0.98, 7 mA a cut

The report gives the worst segment of each layer with its share of the kit's
limit. The check also fails on a missing file, a line it cannot read, an
unknown layer, a node on no shape of the net, a via that is not in the
database, and a net with no wire segment or no current at all.
``make grid-current`` runs sign-off's ir step on each level and then the
check. The self-test sets one segment of the lane to 75% of its limit, and
removes a file, empties one, renames a layer and cuts a line.

The lane's second pass gave the first current files from sign-off's own ir
step, on the workload's activity. Every segment that the check can judge is
within 70% of the kit's limit, the worst a Metal1 rail at 17.4%. The check
still fails, because six TopVia1 rows of VDD name nodes at which the
database holds no TopVia1 of VDD, so their cuts cannot be counted. Whether
that is the check's matching of nodes to vias or a gap in the grid has not
been settled. TopMetal1 carries nothing at the lane level, because its pins
are the sources there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst segment
     - Share of kit limit
   * - Metal1
     - 0.077 mA over 0.44 um (VDD rail)
     - 17.4%
   * - Via1 to Via4
     - 0.085 mA over 10 cuts
     - 2.1%
   * - Metal5
     - 0.022 mA over 2.0 um
     - 0.6%
   * - TopVia1
     - 0.085 mA over 4 cuts
     - 1.5%

An earlier estimate on the lane's first routed pass, at the flow's default
switching activity instead of the workload's, had put the Metal1 rails at
243%. Default activity is far above the workload's, so that figure is not
carried forward.

Top floorplan
~~~~~~~~~~~~~

``scripts/check_floorplan.py --top`` holds the placed top to its floorplan:

- The die is 1.2:1 within 0.005, wider than tall.
- ``u_lane0`` to ``u_lane3`` are fixed in the northwest, northeast, southwest
  and southeast corners, placed R0, MY, MX and R180.
- Between the north and south lanes of each side lies either a plain channel
  of at most 25 um with no rows or cells, or an arm of the top that holds rows.
- Every SRAM is fixed in the spine between the lanes, R0 or MY north of the
  centre line and MX or R180 south of it, so that its pins face the centre.
- No cell lies within 3 um of an SRAM or a lane, and no two macros overlap.
- The interface pins are on their edges, every supply pin is connected, and
  every chain is complete, with lane chain ``4n + k`` passing through
  ``u_lane<n>`` on its ``scan_in[k]``.
- The flow's settings give the planned routing layers.

Both levels also report their starting utilization (synthesized cells and
SRAMs over the core, the top's core less the lanes' footprints) against the
plan's 56%, and fail outside 53 to 59%. The placed utilization, with scan,
repair and clock buffers, is reported beside it. The self-test widens the die,
turns one lane and moves another off its corner, flips an SRAM's pins away from
the centre line, puts a cell beside an SRAM, moves a moments pin to the north
edge and leaves a lane chain open.

.. list-table::
   :header-rows: 1

   * - Level
     - Starting utilization
     - Placed utilization
   * - lane
     - 56.3%
     - 70.0%
   * - top
     - 57.7%
     - 65.0%

On the top's second placement every rule holds but one: 56,928
supply pins of repair and buffer cells are on no net, because that database
was written by the flow's placement step without the project's global
connection after it.

Flat timing
~~~~~~~~~~~

Sign-off times each level alone, and the top sees each lane only through its
Liberty view, so no sign-off run sees a path or a clock pin across the lane
boundary as built. ``scripts/check_flat_timing.py`` times the block as one
netlist. It writes both levels' netlists from their routed databases, joins
their parasitics into one SPEF and times each mode at the slow, typical and
fast corners, each in a ``sta`` session of its own. A session reads the top's
constraints of its mode as sign-off does, with propagated clocks, OCV, and the
recovery, removal and clock-gating checks. One corner is loaded at a time,
because with several the fast corner gets slow delays on some arcs.

- The top's SPEF ends at the lane pins and the lane's at its ports. The timer
  keeps one network for each net of the flat design, so a lane read with
  ``read_spef -path`` replaces the top's part of every net that crosses the
  boundary, or the other way round. On the development inputs below that left
  597 drivers partly annotated. The script therefore joins each crossing net
  into one network, in which the lane pin becomes an inner node, and renames
  the lane's own nets below each instance (``scripts/flat_spef.py``).
- The flow's extraction is sign-off's nominal one. Sign-off reads it with the
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner,
  and the check does the same.
- The clock network is traced from each clock port through buffers, gates and
  muxes to the clock pins. Skew and insertion delay are taken for each clock
  from the late arrival of the rising edge at the clock pins of registers and
  SRAMs. A clock gate is no sink, as in sign-off's mean arrival.
- The port budgets count from the mean arrival over every register of the
  flat design, lanes and SRAMs included. Sign-off's run of the top counts only
  the top's own registers.

Each session prints one line with setup and hold WNS and TNS, the worst
path's start and end points, the largest skew and insertion delay of its
clocks and the worst slew on the clock tree. Recovery counts with setup and
removal with hold. The check fails on any of these:

- negative setup or hold slack in any mode and corner,
- skew or insertion delay over the specification's flat limits (section
  Timing budgets) at the slow corner,
- slew over the clock-net limit at any pin of the clock tree, in every mode
  and corner,
- a driver with a load that is not or only partly annotated, an unconstrained
  endpoint or an unclocked register pin,
- a missing input, a warning while the SPEF is read, or a timer that stops.

``make flat-timing`` runs it on the routed databases of both levels and joins
``make signoff``. The self-test copies the lane's SPEF with the resistance of
the port net of one link output raised 100,000 times and that of one leaf
clock net 1,000 times, and times the clean and the broken copy side by side
in functional mode at the slow corner. The broken run must fail, its worst
setup path must pass the broken output, and the clock pins behind the broken
net must go over the slew limit, which they are not in the clean run.

The top has no routed database yet. We ran the check on the old routed lane
of the lane's first whole sign-off run and on the top's second placement,
whose clock nets have no tree yet. The top's parasitics were estimated from
placement, behind a development option that make never passes. The figures
only show that the check runs from end to end, and say nothing of the design.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - ``clk_core`` skew (ns)
     - Insertion (ns)
     - Worst clock slew (ns)
     - Session
   * - func
     - slow
     - -75.462
     - -87.135
     - 92.557
     - 98.578
     - 75.821
     - 296 s
   * - func
     - typical
     - -48.083
     - -58.886
     - 61.687
     - 63.997
     - 63.441
     - 314 s
   * - func
     - fast
     - -38.370
     - -47.556
     - 48.602
     - 49.868
     - 55.183
     - 294 s
   * - shift
     - slow
     - -42.734
     - -79.549
     - 92.557
     - 98.578
     - 75.821
     - 301 s
   * - shift
     - typical
     - -15.354
     - -56.889
     - 61.687
     - 63.997
     - 63.441
     - 310 s
   * - shift
     - fast
     - -5.642
     - -47.547
     - 48.602
     - 49.868
     - 55.183
     - 303 s

The flat design holds 438,806 instances, fill cells included. Writing the
netlists, estimating the top and joining the SPEFs took 2 minutes, and each
session about 5 minutes on one thread, with two sessions at a time. Within
each lane the clock pins spread over 1.126 ns at the slow corner, against the
lane check's 1.09 ns at nominal capacitance. Every session also finds one
unconstrained endpoint, the D pin of ``u_fabric_reset_sync/stage1``, which
``rst_fabric_n`` drives directly. The self-test passed on the same inputs.
Its broken run's worst setup path ran from ``u_lane2/u_tx/u_skid`` through the
broken output into the top at -1,955 ns, and 32 clock pins, eight in each
lane, went over the slew limit. The routed top was not run.

Known weaknesses
----------------

Mutants
~~~~~~~

The lane's RTL has not changed since the lane fourth pass (``fd1f71e``), so
its mutant draw is the one of that pass. We ran the sign-off command's mutant
check on it with the testbench of that pass and with the testbench on this
page, whose framing run was changed since. Both runs and the monitor builds
below used commit ``f356da4`` with changes to the solver RTL in progress, and
so did the top's run with this testbench. Its draw differs from the one at
``82de2a8``, because the solver's RTL text has changed. The lane's figure for
this testbench, and the monitor build of the stall run's paired tries, are
from later runs on the working tree at ``df84107``, where the solver RTL was
again being changed, after the stall run gained those tries.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Earlier testbench
     - This testbench
     - Bar
   * - ``abf_lane`` (judged as ``dut.u_lane0`` to ``dut.u_lane3``)
     - all modules
     - 24 of 30
     - 26 of 30
     - 26 of 30
   * - ``abf_lane``
     - control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - ``abf_top``
     - all modules
     - 27 of 30 (``82de2a8``)
     - 26 of 30
     - 26 of 30
   * - ``abf_top``
     - control logic
     - 19 of 20 (``82de2a8``)
     - 19 of 20
     - 14 of 20

Sign-off set aside seven drawn lane mutants by its rule on RAM pins and scan
mode and drew others in their place, and it counted one more as set aside.
It proved one lane mutant of the control draw equivalent.

The framing run now catches the lane mutant that holds bit 0 of the
even-gate credit count at zero in the credit sum of ``u_rx``. That mutant
loses the second credit when an abort and a finished gate free two even slots
in one cycle. Its earlier tries placed one short record at a fixed delay
after a good record, tuned to the solver before its rework, and a monitor
bound into the lane, in a build outside sign-off, showed that no run freed two
slots of one parity in one cycle in any lane. Each try now follows its good
record with 2-beat records at uneven spacing until the good record's moment
record is out, so the tries no longer depend on the solver's latency. In the
same monitor build 10 of the 24 tries freed two even slots of lane 0 in one
cycle. With the mutant, the held face at the end of the run took only six of
its eight records.

The stall run's paired tries now catch the lane mutant that inverts
``beat_fire`` in ``cov_release``. That mutant releases the covariance buffer
in the first cycle in which the last beat of a record waits, instead of when
the beat is sent. The buffer's diagonal entry (7,7), which travels in the
last beat, is overwritten 11 cycles after the release when the next gate has
finished its diagonal, so the beat must wait 12 cycles or more for ``mom_`` to
show a wrong record. A lone intake rarely waits that long, because the reads
of a normal solve leave it most cycles and a fallback solve since the rework
writes the bank in short runs. In the earlier monitor build the last beat
waited at most 9 cycles over all 12 runs.

The paired tries let lanes 0 and 2 send covariance records at once, which the
solver allows because a lane's slot is free as soon as its weight record has
been read. The later record then shares the bank port with the earlier one's
intake and with the reads that start its solve, which go first. We did not log
which requester held the port in each cycle. A monitor bound into the lane, in
a build outside sign-off, showed face 0's last beat waiting 20 to 30 cycles on
10 of the 48 tries (k from 27 to 32 and 35 to 38), each time with the next
gate's diagonal done, and at most 10 cycles on the others. With the mutant in
the same build the stall run failed on those 10 records of face 0 (gates
0x303D to 0x3048), the first with a false fallback flag. The window depends on
the solver's schedule at the start of a solve, so a change there can move it
within the 48 delays or out of them, and the monitor has to be run again after
such a change.

The survivors of the lane run with this testbench, and of the top run at
``82de2a8``:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - lane
     - ``u_moment.partial_cross_a`` never reset
     - Equivalent. A stale value would reach ``P0`` or ``R1`` in words 2 to 7
       on ``mom_``, but the register is loaded whenever ``factor_tag[5]`` is
       set, and it is read only one cycle later, when ``partial_tag[5]`` (the
       same tag delayed) is set. Both tags are reset, so no value from before a
       reset is ever read.
   * - lane
     - ``u_beam.read_tag`` never reset
     - Equivalent under the reset rules. Sign-off keeps the first stage out of
       reset, and a valid tag left there would add a beam sample and show on
       ``mom_`` as a wrong or extra record. The stage is clocked during the
       reset, and ``issue`` is low from the reset's assertion, so the first
       edge clears it. The top's synchronizer and reset stage hold the lane's
       reset low for at least two ``clk_core`` edges after any pulse on
       ``rst_core_n``, and in scan mode, where the pin reaches the lane
       directly, the reset's minimum of four ``clk_fabric`` cycles covers more
       than five edges.
   * - lane
     - ``enable`` of the moment unit's clock gate stuck at 1
     - Equivalent, power only. Every register behind the gate has its own
       enable (``sample_valid``, ``step_valid``, the tags, ``copy``), and none is
       set while ``moment_free`` is high, because a gate starts before its
       first sample and its record is copied after its last product.
   * - lane
     - ``open_valid`` stuck at 1 in the store's ``abort_fire`` (control draw)
     - Equivalent at ``rx_`` as the top drives it. The demultiplexer sends an
       abort only for a record whose header it has sent and whose last data
       beat it has not, so the lane's record is open whenever an abort
       arrives.
   * - lane, and lane 2 at the top
     - bit 15 of the gate in the covariance header stuck at 1 (bit 10 of lane
       2 at the top)
     - No port of the top shows it. The bit is the top bit of the gate number.
       The moment record takes its gate from the snapshot header kept in the
       lane's store, and no register holds a gate. The solver echoes the
       covariance header's gate only in the weight record's status beat, and
       the lane reads the exponents and the fallback flag there, not the gate.
       The lane's ``tx_`` port shows it, but sign-off does not let the
       testbench reach inside the design (its design check fails on a
       reference to ``dut.u_lane0.tx_data``), so only a testbench that has the
       lane as its design can catch it. The lane's
       unit testbench misses it too, because all its gate numbers, from
       0xEFC2 on, have bit 15 set.
   * - top
     - ``write`` stuck at 0 in the read enable of lane 0's odd snapshot SRAM,
       so the macro also reads while it writes
     - Equivalent. The read data is used only at a fixed latency after a
       granted read, and a write and a read of one SRAM never share a cycle,
       so the data read during a write is never used. The lane's run sets the
       same mutant of the even-gate SRAM aside by its RAM rule.
   * - top
     - ``status_sent`` of bank 1's readout never reset
     - Equivalent. It is read only through ``status_ready``, which needs
       ``busy``. A reset clears ``busy``, and only ``load`` sets it, which
       clears ``status_sent`` in the same edge, so no value from before a
       reset reaches an output.
   * - top
     - the test enable of lane 0's covariance clock gate stuck at 1
     - Equivalent, power only. The gate's enable is ``phase != PhaseIdle``,
       and no register behind it has its own enable set while the unit is
       idle.
   * - top
     - the write of position 7 of engine 1's column queue never enabled
       (control draw)
     - Equivalent. The queue holds column entries until the reciprocal square
       root of their pivot is ready. The entries of column ``j + 1`` need the
       scaled entries of column ``j``, so only the entries below one pivot
       wait at a time, at most the seven of column 0, and position 7 is never
       written. With both engines asking for the unit in the same cycle (run
       ``outoforder``) the queue still stops at seven.

With the paired tries the lane reaches its bar with the draw of the fourth
pass, 26 of 30 (86.7%) and 19 of 20 in control logic. Its survivors are
equivalent, or cannot be seen at the top's ports.

At the top, the run with this testbench proved two drawn mutants equivalent
and set one aside. Its survivors are bit 10 of lane 2's covariance header
gate and the test enable of lane 0's covariance clock gate, both in the
table above, and three in the solver that is being changed, which we have not
analyzed: ``status_sent`` of bank 1's readout never reset, ``value`` of engine
1's ``u_factor_im`` operand never reset, and ``factor_finished`` of engine 1
held low after ``choose_factor`` (control draw). Only the framing run's
stimulus differs from the earlier testbench, and none of the five fails that
run with the earlier testbench either, so the change costs the top no mutant.
With the stall run's paired tries added, the top's run on the working tree at
``df84107`` left the same five survivors, 26 of 30 and 19 of 20 in control
logic, with 99.75% of lines and 99.32% of branches covered.

On the register port's mend for overlapping resets (``7c5145a``) the draw
changed, and one survivor was in the port: the term that starts an access
only while the port is idle, running and not refusing the held request,
held at 1. The ``reset_all`` run now holds a ``DELTA`` write across both
resets, which catches it (``reg_ack`` stayed high for 32 cycles and
``DELTA`` read the held value), and the draw gives 26 of 30 (86.7%) and
19 of 20 in control logic. The other survivors are the gate bit of lane 2,
the odd snapshot SRAM's read enable, the test enable of lane 0's
covariance clock gate and ``status_sent``, all in the table above, and
``factor_finished`` of engine 1 in the control draw, which we have not
analyzed.

Same-cycle outcomes
~~~~~~~~~~~~~~~~~~~

The interface page states the outcome of a ``HOLD`` write and of a ``DELTA``
write in the cycle in which a solve starts, and of a steering access in the
cycle of a solver read. No port shows that cycle, so the ``registers`` run
repeats each trial a whole number of clock repeats apart and compares the two
writes at the same delays. At ``ec37926`` it failed at one point. There
the write landed in the cycle in which the solver takes the face, so ``HOLD``
no longer stopped the solve, but the new ``DELTA`` still reached it, because
the loading multiplier sampled ``delta`` a cycle after that choice. By the
interface page the solve that goes on past the write must use the old value.
The solver now registers ``delta`` with the trace at selection, and every
point passes.
The same sweep passes for the steering write, which waits for the solver's
copy and lands once.

Other gaps
~~~~~~~~~~

- ``snap_tready`` is cleared asynchronously by the fabric reset, so the input
  register can see it fall near a clock edge (review case R3-4). The
  ``fabric_reset_phase`` run covers its outcomes in simulation only.
- The four-state check simulates the design as Yosys elaborates it, not the
  RTL text, because Icarus reads only part of the RTL's SystemVerilog.
- The four-state check holds the core, fabric and register resets low for
  290, 316 and 371 ns. ``scripts/four_state_reset.sh --minimum`` holds them
  for their minimum lengths of 40, 40 and 160 ns and checks from the release
  of the core and fabric resets. ``make four-state`` runs both.
- The scan flush shows that every chain shifts, and nothing of capture,
  because functional inputs are tied low in its netlist.
- The grid current check judges no row into a cell or macro pin. The lane's
  TopMetal1 straps are judged at neither level, because they are the sources
  of the lane's own run and the top's run sees each lane as one load on its
  pins.
