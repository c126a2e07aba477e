Design review
=============

The plan was reviewed before any design work. The reviewers had no part in
writing it and were given only the statement of work and the plan. They
worked concrete cases through it step by step (area and pins against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards), recomputed its budgets and
reported only faults that they could show with a failing case. The plan was
then fixed, and the specification carries the fixes. A second reading of the
plan gave the rows marked R2. The changes that followed (flop-to-flop links,
per-parity credits, the fabric reset that keeps the FIFO, the weight
exponents and the register map) were reviewed in the same way by a reviewer
who had only the statement of work and the specification, and gave the rows
marked R3. The solver's revision after the first full pass (the factor formed
in place in its bank) was reviewed in the same way, against the budgets, with
the statement of work, the revision and the solver and arithmetic pages, and
gave the rows marked R4. The specification as changed for R4 was then given, with the statement
of work and nothing else, to one more reviewer who had no part in it, and
gave the rows marked R5. The register port's reset scheme as changed for
R5-8 was reviewed in the same way, with the statement of work and the
specification, and gave the rows marked R6.

The covering tests are the bench runs of the verification page (shown as
``test=NAME``) and runs of the flow. A status stays pending until the test or
run has given a result. The results are from the testbench at commit
``368d5fd`` and from the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - DR-1
     - With the input saturated and ``mom_tready`` low for about ten gate
       times, every store slot fills. After release, a header waits on
       ``rx_`` for a slot that only the weights queued behind it can free, and
       the input stops for good. At ``SOLVER_MACS`` = 1 the same cycle forms
       without any output stall.
     - serious
     - Credit-based admission. The lane returns a credit for each freed slot,
       and the top starts a snapshot record only with a credit, so a header
       never waits on ``rx_``.
     - ``test=stall`` at ``SOLVER_MACS`` = 2 and 1
     - passes at ``SOLVER_MACS`` = 2 in sign-off's bench run and at 1 in the testbench script
   * - DR-2
     - Equal channel powers at full scale with the exponent taken from the
       largest diagonal. At a loading factor of 0.1 a diagonal mantissa of
       31,130 becomes 34,243, which wraps to a negative pivot (false fallback
       and flag) or, if saturated, loses the loading.
     - serious
     - One guard bit in the exponent choice, and the loading factor limited
       to [0, 1) by its register.
     - ``test=fullscale`` with the loading factor at 0 and at its largest
       value, bit for bit against the model
     - passes, bit for bit
   * - DR-3
     - Records of one gate leave in any order (an all-zero gate ends its solve
       early), but a moment record carried only the gate number. The lane has
       no face input, and the solver's pivot flag never reached it.
     - serious
     - The snapshot header carries the face, the weight record ends with a
       status beat, and word 0 of every moment record returns face, gate and
       flags.
     - ``test=outoforder``
     - passes, 27 record pairs leave out of gate order
   * - DR-4
     - One face's steering set takes at least 32 register writes, about 704
       core cycles, while the solver reads the set every 1,024 cycles. Most
       updates leave a gate solved against a mix of old and new beams, with
       nothing to show it.
     - serious
     - A hold bit for each face. The solver finishes the solve it has
       started, parks the next covariance and reports the face held. Software
       writes the set and clears the bit.
     - ``test=steer_update``, ``test=registers``
     - passes, every gate on one whole set
   * - DR-5
     - Dropping beats until the next ``snap_tlast`` loses the first good
       record after power-up and after every reset. A record without
       ``snap_tlast`` on beat 64 carries the next face's beats into the wrong
       lane and overruns its slot.
     - serious
     - A start-of-record bit through the input FIFO. The first beat after a
       reset starts a record, and a record that is not exactly 64 beats of
       one face and gate ending in ``snap_tlast`` is closed, aborted and
       counted.
     - ``test=framing``, and a record in the first cycle after each reset in
       ``test=reset_core``, ``test=reset_fabric``, ``test=reset_reg``
     - passes
   * - DR-6
     - Inferred clock gates mapped to ``sg13g2_lgcp_1`` have no test enable,
       and ``sg13g2_slgcp_1`` is ``dont_use`` in the kit. In shift a register
       behind such a gate holds, and the chain flush fails. A test enable on
       ``scan_mode`` would leave the enable logic untested in capture.
     - serious
     - Every gate, wrapped or inferred, is ``sg13g2_slgcp_1`` with ``SCE`` on
       ``scan_en``, and the flow releases the cell from ``dont_use``.
       ``scan_mode`` only bypasses the reset synchronizers.
     - scan shift simulation through every chain of both levels, and the
       scan check in CI that every gating cell's ``SCE`` is on ``scan_en``
     - the lane's four chains flush (1,031, 1,031, 1,031 and 1,030 flops); the top's 24 flushed on its trial placement; every gate of the placed lane has its test enable on ``scan_en``
   * - DR-7
     - Counted from the clock port, ``mom_`` registers behind 3.8 ns of
       insertion miss the 3.3-ns output delay by about 0.95 ns. The plan had
       not said what the port budgets count from.
     - serious
     - Port budgets count from the mean clock arrival at the registers, and
       the ``mom_`` registers sit at the south pins with their arrival near
       the mean.
     - sign-off timing of the top at the slow corner, ``mom_`` paths
     - ``mom_`` paths +2.97 ns at the top's trial placement with ideal clocks; sign-off timing not yet run
   * - DR-8
     - A 0.3-ns SRAM clock advance plus 0.2 ns of lane register spread gives
       0.5 ns against a 0.2-ns share, 0.9 ns flat against 0.6 ns. At real
       clock slew the SRAM input hold is up to 1.16 to 1.18 ns, not 0.85 to
       1.08 ns.
     - minor
     - No clock advance. Hold is repaired with about two delay cells on each
       SRAM input, which the cell estimates include.
     - sign-off hold at slow and fast, and the skew script over flops and
       SRAM clock pins
     - open: the lane's first clock tree clocks the SRAMs 0.59 to 0.70 ns after the register mean, and its skew is 1.09 ns
   * - DR-9
     - 7.272 - 0.22 - 6.12 leaves 0.93 ns for an SRAM read, and the wrapper
       flop's setup (0.38 to 0.47 ns at slow) leaves about 0.5 ns, not the
       0.9 ns stated.
     - minor
     - Figure corrected. The floorplan script places every wrapper register
       beside its SRAM's outputs.
     - placement timing at the slow corner for every SRAM read path
     - SRAM reads +0.52 ns at the top's trial placement and +1.07 ns in the lane's synthesis; placed lane not yet rerun
   * - DR-10
     - After uncertainty, setup, clock-to-output, skew and about 0.55 ns of
       derate on the unshared clock path, 5.4 ns is left for link wire, not
       the 6.3 ns that the split assumed.
     - minor
     - At most 1.0 ns inside the lane each way, and about 4.4 ns in the top.
     - flat sign-off timing across both levels
     - top-to-lane links +1.54 ns at the top's trial placement; flat timing not yet run
   * - DR-11
     - Metal5 runs east to west like the SRAM strips, so only TopMetal1 and
       the strip ends cross a strip from north to south. About 300 top
       signals crossed in the first block placement, and in the lane, where
       TopMetal1 is grid, nothing can cross.
     - minor
     - TopMetal1 is kept free over the top's strips, the demultiplexer sits
       south of them so one stream crosses, and the lane's weight SRAM is
       outermost so its signals pass the snapshot SRAMs' ends.
     - global route of both levels without overflow, with the congestion map
     - the lane's first global route has no overflow; the top's global route not yet run
   * - R2-1
     - A credit said that some slot was free but not in which SRAM. After one
       aborted gate the parities no longer alternate, a header waits on
       ``rx_`` for the other SRAM, and the weights that would free it are
       stuck behind it.
     - serious
     - Per-parity credits. The lane pulses ``rx_credit[0]`` for the even-gate
       SRAM and ``rx_credit[1]`` for the odd-gate SRAM, and the top starts a
       record only with a credit of its gate's parity.
     - ``test=steer_update``, ``test=framing``, ``test=stall``
     - passes, with a held face whose aborted gate leaves the parities unequal
   * - R2-2
     - A fabric reset in mid-record, with no further beat, left the record
       open, holding that lane's ``rx_`` and the demultiplexer. The lane's
       weights and the gates already accepted were stranded behind it.
     - serious
     - The demultiplexer closes the record after seeing the reset and four
       empty FIFO cycles, or at the next beat's start-of-record bit.
     - ``test=reset_fabric``, ``test=reset_all``
     - passes, also with the record cut while it waits for a credit or behind a weight record
   * - R2-3
     - Flushing the input FIFO from either domain reset let one side see the
       other's pointer step back, so the read side could take stale beats or
       the write side overwrite unread ones.
     - serious
     - A fabric reset alone never moves a pointer, and beats already in the
       FIFO are kept. The core reset resets both pointers, the write side
       through a synchronized copy. This replaces the plan's flush on a
       fabric reset, and the interface page states the new outcome.
     - ``test=reset_fabric``, ``test=reset_core``, ``test=reset_all``
     - passes
   * - R2-4
     - The weights' block exponent had no path from the solver to the beam
       unit, so beam outputs came out at an unknown scale.
     - serious
     - Per-beam exponent ``E[b]`` in the weight record's status beat, applied
       by the beam unit as the arithmetic page defines, so the moment record
       has a fixed scale in units of the input LSB.
     - ``test=workload``, ``test=fullscale``, the lane's unit testbench
     - passes, with gates whose exponents differ by three or more
   * - R3-1
     - The text said the link receiver keeps room for two cycles of beats after ready falls. A receiver built to that text takes seven beats into five entries when its consumer stops.
     - serious
     - The interface page now counts the capture register and the beats of the last three ready cycles. The RTL already counted them.
     - the lane's unit testbench with ``tx_ready`` stalls, ``test=stall``
     - specification fixed, passes
   * - R3-2
     - The fabric-reset notice was not defined as a level or a flag. If the notice ends before the FIFO drains, a cut record stays open.
     - serious
     - A flag set through a synchronizer, held until the first beat written after the reset is taken or the record times out. The first version cleared it on any start bit, which ``test=reset_fabric`` caught.
     - ``test=reset_fabric``
     - fixed, passes
   * - R3-3
     - A beat accepted at the edge where the synchronized fabric reset acts could be dropped without an abort.
     - minor
     - The write side writes a beat it has accepted, and the interface page says so.
     - ``test=reset_fabric``
     - passes
   * - R3-4
     - ``snap_tready`` is cleared asynchronously by the fabric reset, so the input register can see it fall near a clock edge.
     - minor
     - None yet. Every other flop of the write side acts on the synchronized reset.
     - none
     - open
   * - R3-5
     - Loading is floored to whole mantissa units, so a gate whose largest diagonal is below 2**14 can get no loading.
     - minor
     - None. Such gates lie below the input noise floor (samples under about 8 LSB), and the fallback covers a singular matrix.
     - none
     - accepted
   * - R3-6
     - A register reset in mid-access with ``reg_req`` held repeats the access, which moves the steering address on by one.
     - minor
     - None. The interface page states that a request held through the reset is a new access, so software drops ``reg_req`` first.
     - ``test=reset_reg``
     - stated
   * - R3-7
     - The outcomes of a ``DELTA`` or ``HOLD`` write in the cycle a solve starts were not stated.
     - minor
     - Stated in the interface page (the solve uses the old ``DELTA`` and is not stopped by ``HOLD``).
     - none
     - stated, not yet tested
   * - R4-1
     - Taking only the factor out of the engine leaves about 4,900 flops. With
       about 500 of them in a MAC of about 7,000 cells, the flops, one read
       port, the shifters and the rounding and exponent logic come to about
       13,100 cells before any sequencer or bank address, so the engine cannot
       reach 12,000.
     - serious
     - The engine's share is set from a flop inventory of the revised
       schedule, about 3,900 flops and about 13,000 cells with its MAC. The
       column queue, the beam slots and the values that travelled beside the
       pipeline wait in place in the slot or in the vector registers. The top
       keeps its ceiling of 38,000 cells, and 57,000 is the hard limit.
     - cell table by unit in the specification, sign-off's size item
     - open: the revised engine has 4,070 flops and 34,638 cells with its
       MAC and scaler (54,116 in the first pass), and the top 92,963 at
       synthesis, over both limits
   * - R4-2
     - The covariance record fills the slot as the upper triangle row by row,
       so a factor formed in place there has its columns contiguous and its
       rows spread. ``l[7][0]`` to ``l[7][5]`` sit in six different words, so
       a six-term dot product takes six reads instead of three, and the
       Cholesky needs about 127 port cycles a face instead of 96.
     - serious
     - The intake writes entry (k, i) into row i of a lower-triangle layout
       with masked half-word writes (36 a record), each row starting on a word
       (20 words a slot). Row j+1 is loaded into the second row register
       while column j runs, and the column stream reads a word as soon as its
       older entries are written.
     - schedule count of the model with the bank port, worst case over the
       other lane's intake and the other face's record; the solver unit
       testbench's measured cycles
     - model at ``49add0e``: 495 cycles worst case and a gap of 2 against
       512 (480 before vector results went through a home register); the
       unit testbench measures 495 cycles from the last covariance beat to
       the status beat on every normal case
   * - R4-3
     - When face 0's solve ends, bank A must hold two 18-word slots, face 0's
       16 weight words and a 16-word steering copy for face 2, which is 68 of
       64 words. The copy waits for the record, the record waits for lane 0's
       ``rx_`` (up to 88 cycles behind a snapshot record, 264 in the
       steering-update case), and face 2's solve ends near cycle 570.
     - serious
     - The steering vectors go from the steering memory straight into the
       engine's vector registers. The bank has no vector area. Each face's
       weights are written in block form into its own slot once the back
       solve has read the last factor column, so a waiting record never holds
       the other slot.
     - a bench case with the input at full rate and lane 0's ``rx_`` busy
       with a snapshot record when face 0's weights are ready, face 2's solve
       measured against 512 cycles
     - model: the other face's record from any cycle of the solve stays within
       the worst case above. The directed case (``test=bank_phases``)
       failed its sustained check at 525 against 516 at ``24944bc``, because
       face 2's own weight record waited behind a snapshot record on lane 2's
       ``rx_``. At ``49add0e`` it passes at 492. The schedule's phases moved,
       and the cause was not removed, so this is no proof of margin
   * - R4-4
     - A dual norm or dual scaling step reads two vector elements, and each
       back row starts by reading its own term beside a product term. With
       one element a read the norm, scaling and back solve take 208 cycles
       instead of 160, and the count leaves 92 cycles for eight pivot
       recurrences of about 18 cycles each.
     - serious
     - Each vector register entry holds an element pair (2k and 2k+1 of one
       beam), so one read serves two MAC steps or a dual norm step. The own
       term of a solve row is read ahead into an own-term register in a cycle
       that leaves the port free.
     - schedule count of the model with the vector read port; the solver
       unit testbench's measured cycles
     - model at ``c2b9afc``: 288 port reads a face, and without the own-term
       register the face takes 478 cycles alone instead of 464; the unit
       testbench passes bit for bit at ``SOLVER_MACS`` = 2 and 1
   * - R5-1
     - The worst case of 508 cycles swept the other face's weight record only
       over cycles 0 to 56 and the intake only on even cycles. A record held
       behind a snapshot record on its lane's ``rx_`` can read the bank at any
       cycle of the solve, and a steering access from the register port adds
       a cycle.
     - moderate
     - The model sweeps every start cycle of the intake and of the record,
       with the wait limits and the rule that the engine issues nothing new
       while another requester is overdue. The engine was shortened, so the
       worst case is 480 cycles and a gap of 2 between solves.
     - schedule count of the model; ``test=phase_sweep`` and
       ``test=bank_phases`` of the directed runs
     - model at ``49add0e``: 497 against 512. ``phase_sweep`` and
       ``bank_phases`` pass, see R4-3
   * - R5-2
     - The slot was said to keep the loaded diagonal, but the intake writes
       the unloaded one, and the loading product has no place in the schedule
       or the flop table.
     - moderate
     - The slot keeps the unloaded diagonal. The intake sums the trace, the
       loading multiplier forms the loading at the start of the solve, and
       the engine adds it as each pivot starts. The specification says so.
     - ``test=loading`` of the directed runs (``DELTA`` = 0xFFFF with the
       trace near its limit)
     - passes
   * - R5-3
     - A finished face's status beat (block exponents, fallback flag, gate
       and face) had no home once the next solve overwrote the engine's
       registers.
     - moderate
     - The status is kept for each slot until its record has been read. Each
       bank has one record reader, which serves the lower lane first. The
       review's other proposal, serving whichever link has room, is not
       built.
     - ``test=status_beat`` of the directed runs
     - passes
   * - R5-4
     - The load of row j+1 into a row register could return after
       ``l[j+1][j]`` had been written there and put back the unfactored
       entry.
     - moderate
     - The pivot of column j+1 waits until the load has ended and the newest
       entry has arrived. The specification says so.
     - every record checked against the model in the solver unit testbench
       and the top bench. A forced refusal of the load's last read is not
       tested, because the specification names no arbiter signal
     - passes on every case; the forced case is not run
   * - R5-5
     - The longest run of engine writes at the end of a solve is 23 to 25, not
       21, and two overdue requesters take turns, so the stated bounds were
       too low.
     - minor
     - Wait counts restart at each grant, an overdue intake or record takes
       the port after 16 cycles, and the engine issues nothing new while one
       is overdue. The specification gives 28 cycles for the intake and the
       record and 2 cycles plus the engine's run of writes for an engine
       read.
     - schedule count of the model (longest waits 3, 16 and 16); the
       directed runs' stall checks at the ports
     - model passes; the directed runs allow 20 cycles where the
       specification now gives 28, and still pass
   * - R5-6
     - The statement of work's 512 cycles from a gate's last covariance entry
       to its last weight written back was not derived, and the count left
       out the gap between two solves on one engine.
     - minor
     - The specification splits the latency and the model counts the gap.
     - ``test=latency`` of the directed runs
     - passes at 510 cycles at ``49add0e`` (501 before), without the lane's
       capture and write
   * - R5-7
     - A dual norm step brings two elements with different exponents, which
       need two alignment shifts in one step.
     - minor
     - The two squares are aligned by separate shifts and both added into the
       real accumulator. This is exact, since each term is truncated alone.
     - ``test=norm_pairs`` of the directed runs (neighbouring elements 20 or
       more apart in exponent)
     - passes
   * - R5-8
     - A register access that the core has performed is performed again
       after a reset of either domain. A ``STEER_DATA`` write held across a
       core reset lands on entry 0 as well as on its own entry, and one held
       across a register reset on the next entry too. A register reset on the
       edge at which the core copies a command, or a core reset on the edge
       at which the steering macro takes a write, can turn the access into
       another one or damage a steering entry, which a core reset must keep.
     - major
     - The port's handshake state is cleared only by both resets together.
       The core side keeps its record of a performed access until the
       acknowledge has been taken, and the command registers load only as an
       access starts. The core reset asserts on a ``clk_core`` edge, and a
       run flag holds the steering macro's enable low from the edge before.
       A steering write is done on the edge at which the macro takes it.
     - ``test=steer_reset``, ``steer_core_reset_sweep``,
       ``steer_reg_reset_sweep``, ``command_reset_skew`` and
       ``steer_macro_reset_skew`` of the directed runs, and the
       infrastructure bench
     - passes; the four sweeps fail on the design before the fix
   * - R5-9
     - The reset stages still named factor and queue registers that the
       revision removed.
     - minor
     - The sentence names the revised units.
     - four-state reset simulation
     - fixed in the specification
   * - R6-1
     - With the core and register resets overlapping while the host holds a
       ``STEER_DATA`` write that the core has already performed, the cleared
       port takes the held request as a new access and writes entry 0 too.
     - major
     - After the clear the port does not take a request that the host
       raised before the register reset and still holds, and gives no
       acknowledge while the clear is being decided.
     - ``test=overlap_reset_sweep`` of the directed runs (1,200 trials)
     - passes; 319 trials wrote twice before the fix
   * - R6-2
     - If each side of the port decides alone whether the two resets
       overlapped, one side can clear while the other keeps a performed
       access, and the access is performed again.
     - major
     - Only the register side decides, with the core reset seen through its
       copy in ``clk_reg``. The core side clears when that decision reaches
       it. The flag that holds the core side stays low until the decision
       is made.
     - ``test=overlap_reset_sweep`` of the directed runs
     - passes
   * - R6-3
     - A ``STEER_DATA`` write that the core had not performed before a core
       reset is performed after it at entry 0, because ``STEER_ADDR`` is
       reset.
     - minor
     - None. The interface page gives this outcome, and it writes one entry
       once.
     - ``test=steer_core_reset_sweep`` of the directed runs (307 of 762
       trials)
     - passes as stated in the interface page
   * - R6-4
     - With every reset at its minimum length at power-up, the overlap that
       clears the port may be too short, and a random power-up state could
       perform an access before the port is cleared.
     - major
     - The overlap is judged with the core reset's copy in ``clk_reg``, which
       asserts at once and stays low two ``clk_reg`` edges after the pin. The
       core side waits for the register side, whose flag falls with the
       register reset pin and rises once the reset is released and the clear
       is done.
     - ``test=power_up_minimum`` of the directed runs, also from random flop
       values, and the four-state reset simulation at minimum lengths
     - passes; two random seeds wrote a register before the fix
   * - R6-5
     - The specification did not say how the register reset reaches the
       logic that starts an access, and an asynchronous clear there could
       start an access with a half-loaded command.
     - major
     - The register reset clears only ``reg_ack`` at once. The rest of the
       port's ``clk_reg`` logic sees it as a synchronized level.
     - ``test=command_reset_skew`` and ``steer_reg_reset_sweep`` of the
       directed runs
     - fixed in the specification, passes
   * - R6-6
     - A request dropped during a register reset and raised again in the
       first cycle after it could be acknowledged with the completion of the
       access before the reset.
     - major
     - The port samples ``reg_req`` during its reset as well, and a request
       that is low at a ``clk_reg`` edge counts as dropped.
     - ``test=steer_reg_reset_sweep`` of the directed runs (94 trials with a
       new request)
     - passes
   * - R6-7
     - Since the core reset asserts on the third ``clk_core`` edge,
       ``mom_tvalid`` stays high for up to three cycles after ``rst_core_n``
       falls, which a stream receiver held in the same reset does not allow.
     - minor
     - ``mom_tvalid`` is gated by a copy of the core reset that asserts at
       once. A record cut by the reset ends without ``mom_tlast``.
     - ``test=mom_reset_valid`` of the directed runs (80 resets)
     - passes
   * - R6-8
     - After both resets, the synchronized register reset rises up to two
       ``clk_reg`` edges before the clear ends. A request that the host
       raised during both resets, or in the first cycle after the register
       reset, was then counted as held from before the clear and refused,
       so ``reg_ack`` never rose. A power-up that releases the register
       reset before the core reset hung in the same way.
     - major
     - A request counts as held from before only if it was seen in a cycle
       in which the port ran, with the register reset released and no clear
       being decided. The same condition starts an access, raises the core
       side's flag and gives ``reg_ack``.
     - ``test=overlap_release`` of the directed runs (96 trials and a
       power-up)
     - passes; 92 of 96 trials failed before the fix
