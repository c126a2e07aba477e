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

``solver_schedule(macs, latency)`` in ``model/abf_schedule.py`` builds every
step of one face's solve as a dependency graph in half cycles (a dual step
takes one half) and list-schedules it on one complex MAC, longest path first.
The issue count is 372 cycles, as in the solver step table of the architecture
plan (section Top). Each result is usable a fixed latency after its last
issue: 4 cycles for a MAC result, 2 more after a normalization, 6 for the
reciprocal square root, 5 for the reciprocal, 6 for the loading before the
first pivot and 19 for the weight record at the end. Two orders are counted.
In overlapped order a step issues as soon as its inputs are in, so the forward
solve of row ``i`` runs during the Cholesky columns after ``i``. In phase
order no step of a phase issues before the previous phase has drained.

.. list-table::
   :header-rows: 1

   * - MACs
     - Order
     - One face
     - Faces a MAC
     - Cycles a gate
     - Limit
   * - 2
     - overlapped
     - 426
     - 2
     - 852
     - 1024
   * - 2
     - phase order
     - 479
     - 2
     - 958
     - 1024
   * - 1
     - overlapped
     - 426
     - 4
     - 1704
     - 2048
   * - 1
     - phase order
     - 479
     - 4
     - 1916
     - 2048

A face that falls back takes 72 cycles (76 in phase order), because only the
norm and the scaling run. At two MACs each bank serves two faces in 1,024
cycles, so one face may take 512. Phase order passes that limit when the MAC
latency reaches 6 cycles (522) or the reciprocal square root takes 16 (558).
Overlapped order stays below 460 up to a MAC latency of 8.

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
     - expected ``ABORTS`` count in 31:0, ``delta`` in 47:32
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
or its alternative. Both are the same except in the steering update.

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
