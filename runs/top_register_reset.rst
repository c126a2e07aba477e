Top: register port and steering memory across resets
====================================================

Four faults in the top's register port and steering memory port had one
root: a reset of one domain cleared the record or the command of an access
while the other domain, or the steering macro that a core reset keeps,
still used it. We mended the RTL at ``a6d57a2`` and added directed runs
that fail on the design before it (``1561331``). The top's layout of the
mended RTL is not yet built, so this record holds simulation results only.

Faults
------

- A core reset after the core had performed a ``STEER_DATA`` write cleared
  the port's core side and its acknowledge record while the request was
  still raised. The core performed the write again after the reset, at
  entry 0, since the reset had cleared ``STEER_ADDR``.
- ``rst_reg_n`` returned the port to idle while the core side held the
  acknowledge of a performed access. The request that the host still held
  started a second access, one entry further on.
- ``rst_reg_n`` cleared the frozen command registers asynchronously while
  the core copied them, so a late reset leaf could turn a ``STEER_DATA``
  write into a write of zero to ``CONTROL``.
- The steering macro's pins were combinational from registers that the
  core reset clears asynchronously. A reset in the macro's sampling window
  of a write could write a damaged word into another entry.

Fix
---

- ``abf_core_reset`` samples ``rst_core_n`` as a level, so the core reset
  asserts on a ``clk_core`` edge (the third after the pin falls) as well as
  releasing on one (the fourth after it rises). Its run flag is low from
  the edge before the reset asserts until the reset stages have released.
- ``abf_reg_port`` keeps its handshake over either reset alone. The command
  registers load only as an access starts. The register reset reaches the
  ``clk_reg`` logic as a synchronized level and clears only ``reg_ack`` at
  once. The core side holds while the core reset runs or the register side
  is in reset, and keeps a performed access's acknowledge until it has been
  taken. Both sides are cleared only when both resets are low together,
  which the register side decides, and after that a request is taken only
  once ``reg_req`` has been low.
- ``abf_solver`` holds the steering macro's enable low with the run flag and
  finishes a steering write on the edge at which the macro takes it.
- ``abf_top`` gates ``mom_tvalid`` with a copy of the core reset that
  asserts at once, since the logic behind it now enters reset three edges
  after the pin.

A review of the changed specification, with the statement of work and the
specification only, gave the rows R6-1 to R6-7 of the design review. The
overlap rule, the register side's decision with the core reset's copy in
``clk_reg``, the core side's wait for the register side and the gating of
``mom_tvalid`` come from it and are in ``a6d57a2``.

Directed runs
-------------

``tests/unit/run_top_directed.sh``, at the rated clocks, each reset at its
minimum length. The old design's runs used an export of ``1561331`` with the
new testbench; figures are the same at both ``SOLVER_MACS`` values.

.. list-table::
   :header-rows: 1

   * - Run
     - ``1561331``
     - ``a6d57a2``
   * - ``steer_core_reset_sweep``
     - fails: 344 of 762 write trials wrote twice (reset 106.5 to 279.0 ns
       after ``reg_req``), for example entries 0x00 and 0x29 both 0xa5000311
       with ``STEER_ADDR`` 0x01
     - passes: 455 writes performed before the reset and 307 after it, 254
       reads
   * - ``steer_reg_reset_sweep``
     - fails: 240 of 668 writes and 119 of 334 reads stepped ``STEER_ADDR``
       twice, for example entries 0x2b and 0x2c both written
     - passes: 668 writes, 334 reads, 94 dropped requests followed by a new
       one (the dropped write performed in 87)
   * - ``command_reset_skew``
     - fails: 18 errors at offsets -0.15 to -0.05 ns from the copy edge, the
       core copying a write of zero to ``CONTROL``, ``STEER_ADDR`` or
       ``STEER_DATA``, or a read
     - passes: 301 trials, no command bit moved by the reset
   * - ``steer_macro_reset_skew``
     - fails: 215 errors, 4 trials zeroed entry 0 while the reset was low
     - passes: 360 trials, no entry but the target changed

The ten earlier directed runs pass on ``a6d57a2``. The skew runs emulate a
late reset leaf by holding a signal that the reset moved for 0.2 ns. On
``a6d57a2`` the reset moves none of them, so those runs show only that the
command registers and the macro's enable no longer change between edges.
Simulation without delays shows no metastability and no setup or hold
window.

Overlapping resets and power-up
-------------------------------

Three more directed runs, written from the changed interface page, found two
faults in ``a6d57a2``:

- ``overlap_reset_sweep`` (1,200 trials of a ``STEER_DATA`` write held over
  both resets in 30 shapes) failed with 319 double writes. The clear zeroed
  the port's copy of ``reg_req``, so the rule "take a request only once
  ``reg_req`` has been seen low" was met one cycle later although the host
  never dropped it, and the held request was performed again at entry 0.
- ``power_up_minimum/random`` (power-up with every reset at its minimum
  length, from random flop values) wrote ``DELTA`` or ``CONTROL`` at seeds
  336 and 17611 (6 of 20,000 seeds at one clock phase). The flag that holds
  the port's core side fell only three ``clk_reg`` edges into the register
  reset, after a 40 ns core reset had already ended, so the core side
  copied a random command. The four-state simulation at minimum lengths
  showed the same as unknown values.

Fix (``abf_reg_port.sv``, ``ef6ba8d``):

- The copy of ``reg_req`` is no longer cleared. A request that was seen
  while the port ran and is held over a clear is refused until it drops, and
  one raised later is taken.
- ``reg_ack`` does not rise while a clear is being decided. A first try
  without this acknowledged a held request in the cycle before its clear
  (102 trials). That try also kept the port from starting an access in
  that cycle. Its mutant (the term stuck at one) survived the sign-off
  bench, and the term has no effect at the outputs, because the core side
  is held until the clear has reached it and the clear then drops the
  access. The term was therefore left out.
- The flag that holds the core side is cleared by the register reset at
  once and rises only after the clear has been decided. A first try that
  let it rise in the cycle in which the clear was decided let the core side
  perform a held write before its clear arrived (1 trial).

With the fix, at both ``SOLVER_MACS`` values:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``overlap_reset_sweep``
     - passes: 618 trials together (247 neither performed nor acknowledged,
       305 performed and not acknowledged, 66 performed once and
       acknowledged), 562 apart (all performed once and acknowledged), 20
       with a pin within 1 ns of a ``clk_reg`` edge; none performed twice
   * - ``power_up_minimum``, also from random values at 10 seeds
     - passes, first access acknowledged after 6 ``clk_reg`` cycles
   * - ``mom_reset_valid``
     - passes: 80 resets, 70 cutting a record, ``mom_tvalid`` never high in
       a reset
   * - ``make four-state``
     - passes with the long resets and at minimum lengths

The directed runs pass 34 of 34, ``tests/run_bench.sh`` 13 of 13 and the
infrastructure bench 8 of 8.

Benches and sign-off items
--------------------------

The infrastructure bench and the sign-off bench held the old reset rows: a
write pending at a core reset always performed after it, no ``reg_ack``
during a core reset, and a request held over a register reset taken as a
new one. Their expectations now follow the new rows. The sign-off bench
keeps a strict reading where the reset comes within one ``clk_reg`` period
of the request. With the looser reading alone, one new mutant survived (the
run flag stuck at one in the core side's state machine), and the mutant
score fell to 83.3% (25 of 30).

At ``a6d57a2``:

- ``signoff run signoff/abf_top.toml --only lock,design,bench,coverage,mutants``:
  all five pass, mutants 26 of 30 caught (86.7%), survivors 4, 7, 17, 25
  and 105 (control), as before the change.
- ``tests/run_bench.sh``: 13 of 13. ``tests/unit/run_abf_top_infra.sh``:
  8 of 8. ``make four-state``: PASS.

Layouts
-------

The lane was built again from an empty build folder (``make lane-views``, 70
minutes), and its whole sign-off run at ``a6d57a2`` gave
``SIGNOFF PASS abf_lane: 30 passed`` with setup +0.123 ns and hold
+0.017 ns, as at ``3b39c0b``.

The top was built from an empty build folder by ``make top-final`` at
``a6d57a2``, and at ``ef6ba8d`` in a build folder of its own against the same
lane views. The stages print their own timing (slow, func; placement and
tree on estimated wires, the later stages on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``a6d57a2``
     - ``ef6ba8d``
   * - placement, after repair
     - -0.171 ns, 12 endpoints
     - -0.226 ns, 11 endpoints
   * - tree, after repair
     - -0.346 ns, TNS -5.6 ns, hold +0.050 ns
     - -0.543 ns, TNS -6.1 ns, hold +0.050 ns
   * - global routing
     - no overflow (Metal2 65% used)
     - no overflow; the build was then stopped to leave the cores to the
       build of ``a6d57a2`` and its sign-off
   * - detailed routing and its repair
     - 0 violations; -1.515 ns, TNS -31.9 ns, 154 endpoints
     -
   * - sizing stage
     - -1.610 ns, 316 endpoints on its own extraction
     -
   * - final, ``signoff run --only`` (below)
     - setup -1.102 ns, 143 endpoints
     -

The worst paths of both builds end in an engine's MAC accumulator
(``acc_re``), where the build of ``da5a59b`` ended at an engine's
``read_select`` fanout. Of the register port and its reset blocks, the
repair logs name only hold and slew repairs (``u_regs/records``,
``u_reg_port/access_write_data``).

Sign-off items on the layout of ``a6d57a2``
-------------------------------------------

A whole sign-off run takes longer than was left, so ``signoff run
--only`` ran on the final database of ``a6d57a2``, from a checkout of
``aed623d`` whose RTL is that of the layout. These are items of sign-off,
not a sign-off verdict (``runs/abf_top_reset_signoff.txt``):

- verdict of these items: ``SIGNOFF FAIL abf_top (not signed off): 14
  passed; failed: clocks, electrical; open: slack``;
- pass: placement, structure, antenna, crossings (13 of 13, with the new
  entries), grid, parasitics, corners, power (170.3 mW), IR, macros,
  exceptions, constrained, sdc, routing, and hold (+0.040 ns);
- open: setup at slow in func, -1.102 ns, 143 of 32,774 endpoints, 40.07 ns
  in all (da5a59b's database: -0.526 ns, 52 endpoints);
- fail: electrical, 13 slew pins over 0.8 ns at slow in both modes, worst
  1.154 ns at an engine's ``finish_re[29]`` scan input and 1.13 ns in lane
  link 3's receiver (da5a59b: none);
- fail: clocks, 7 of 15,373 clock pins over 150 ps at typical, worst
  295.7 ps at lane link 1's receiver ``write_index[0]`` (da5a59b: 139.1 ps).

The worst path (``runs/abf_top_reset_paths.txt``) runs from an engine's
``finish_right[0]`` through the rounding logic and the bank's write
multiplexer to the bank SRAM's ``A_DIN[48]``, as the bank misses did before.
On it the hold stage placed a ``sg13g2_dlygate4sd3_1`` of 0.69 ns
(``u_solver/hold57943``) for the SRAM's hold at the fast corner. The slew
and clock pins and the delay cell are not diagnosed further in this run.

The layout was built once from an empty folder, so it starts where the
flow's stages lead from this netlist. The database of ``da5a59b`` came from
the build of ``faef500`` restarted stage by stage, and was not rebuilt here.
``signoff run --only drc,lvs -j 4`` on the same database: LVS passes 12 of
12 (2,032 s) and DRC 3 of 3 (3,633 s).

Not run on this layout: gatesim, size, equiv, rtl, and the project items
(frozen, rebuilt, levels, goals, faults, record). Lock, design, bench,
coverage and mutants ran on the RTL, as above.
