Top: repeaters for far loads in the electrical stage
====================================================

The top's final database built by the flow of ``5100729``
(``runs/top_skew_electrical.rst``) read 9 slew pins over the 0.8 ns limit
at slow, all on one engine's scan enable distribution. We changed the
electrical stage and ran it again, with the trunk and final stages after
it, on the hold stage's result of that build (a copy of its build folder),
so that every earlier stage is as in that record.

Cause
-----

The worst pin, ``u_solver/g_job[0].u_engine/_32974_/SCE`` at 0.819 ns,
sits on net ``net59088``: an ``sg13g2_buf_8`` (``fanout59097``) at
(1583, 1982) um drives five clock-gate scan enables and two antenna diodes
between (869, 1310) and (1219, 1582) um, a half-perimeter of 1,386 um. The
electrical stage had found this buffer over its 0.72 ns margin on the hold
stage's extracted wires and sized it up once. The net was then routed
again beside the stage's new cells and came out longer than the wire that
the stage judged. One size more does not cover a kilometre of wire; the
stage's repeater rule applied only to a buffer already at its largest size
with at most three loads, so it did not apply here.

Fix
---

``flow/abf_top/electrical.tcl`` (``da5a59b``): a buffer that drives a pin
over the margin, and whose loads lie further than 400 um from it, is no
longer sized up. Its loads beyond 400 um get an ``sg13g2_buf_16`` of their
own, placed halfway from the buffer to their centre, unless one of them
has less than 0.15 ns of hold slack (the repeater shortens the path). The
rest of the stage is unchanged. The stage printed::

  electrical: 458 pins over the margin, 103 drivers
  electrical: repeater after fanout59097 for 7 loads beyond 400 um
  electrical: no repeater after u_solver/place50780: hold 0.138 ns at a far load
  electrical: no repeater after gen_link\[1\].u_rx/u_receive/place51327: hold 0.150 ns at a far load
  electrical: keeps u_solver/_5045_: sg13g2_o21ai_1, no larger size, setup slack -0.291520 ns
  electrical: 53 drivers resized, 49 buffers inserted, 1 kept
  electrical: 267 nets routed again

31 of the 49 buffers are such repeaters; at ``5100729`` the stage resized
81 drivers and inserted 21 buffers. Its detailed routing ended at no
violation after antenna rounds of 12 and 1 diodes, and the trunk stage's
at none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item, sign-off at slow unless named
     - flow of ``5100729`` (whole run)
     - flow of ``da5a59b`` (whole run)
   * - slew pins over, slow / typical / fast
     - 9 / 0 / 0 (worst 0.819 ns against 0.8 ns)
     - 0 / 0 / 0
   * - setup, func
     - -0.523 ns, 53 endpoints, TNS -7.70 ns
     - -0.526 ns, 52 endpoints, TNS -7.51 ns
   * - setup, shift
     - +0.337 ns
     - +0.366 ns
   * - hold, slow / fast
     - +0.078 ns / +0.057 ns
     - +0.070 ns / +0.057 ns
   * - port skew, clock slew at typical
     - 0.389 ns, 139.1 ps
     - 0.396 ns, 139.1 ps
   * - verdict of the whole run
     - failed: drc, lvs, levels; open: size, slack, electrical, goals
     - open: size, slack, goals (SIGNOFF OPEN, 27 passed)

Whole run
---------

``signoff run signoff/abf_top.toml --record -j 4`` at ``da5a59b``, from a
checkout with the locked limits beside it and the lane's own whole run in
``build/signoff``, took 100 minutes and ended::

  SIGNOFF OPEN abf_top (not signed off): 27 passed; open: size, slack, goals; not applicable: frozen, rebuilt, faults, record

DRC passed (862 KLayout rules, 0 markers, 85 minutes into the run), LVS 12
of 12, IR drop 0.178% on ``VSS`` (2.14 mV) and 0.144% on ``VDD``
(1.72 mV), power 171.1 mW at typical on the sustained workload with each
lane counted by its own run, the electrical group 19 of 19. It ran beside
a clean build's lane and first top stages, a CI run and the own checks
below, each started with a higher memory-kill score than the sign-off run.
The machine's memory in use read 13 to 25 GB each time it was looked at
(about every 10 to 25 minutes; the peak was not measured), against the
machine's 47 GB that the run at 7 cores at ``5100729`` outgrew, when one DRC
deck was ended by the memory limit; ``make signoff`` therefore runs
sign-off at 4 cores (``SIGNOFF_JOBS``). Its figures are
recorded in ``runs/signoff.csv``, the excerpt is
``runs/abf_top_split_signoff.txt``, the worst paths
``runs/abf_top_split_paths.txt`` and the layout picture
``runs/abf_top_split_layout.png``.

The lane's own whole run in that build folder (``signoff run
signoff/abf_lane.toml -j 4``, not recorded) was made earlier the same day
at ``a4f1f09``, whose lane inputs are those of ``3b39c0b``, on the
signed-off lane's database, and gave SIGNOFF PASS in 25 minutes, with setup
+0.123 ns and hold +0.017 ns as recorded.

Own checks on the same database:

- ``make flat-timing``: 5 misses, as before: setup -0.526 ns (53
  endpoints), skew 1.133 ns and insertion 5.425 ns in both modes. Shift
  recovery +0.092 ns, hold +0.057 ns at fast, no clock pin over 0.4 ns
  (0.382 ns at slow). Excerpt ``runs/abf_flat_timing.txt``.
- ``make end-of-life-top``: func setup -0.526 ns aged and -0.056 ns unaged
  (1 endpoint), so aging takes 0.470 ns; shift recovery +0.366 ns; hold
  +0.070 ns at slow and +0.057 ns at fast. ``make end-of-life-flat``: shift
  recovery +0.092 ns, hold +0.057 ns at fast. Excerpts
  ``runs/abf_top_end_of_life.txt`` and ``runs/abf_flat_end_of_life.txt``.
- ``make grid-current-top`` on the whole run's currents: 27.48% (``VSS``
  Metal1), every row judged, PASS (``runs/abf_top_grid_current.txt``).
- ``top-trunk`` (the check's commands, run outside make so that make does
  not visit the build's older stages): 11 problems, as before.
- The top's views (the commands of ``make views-top``, outside make for the
  same reason): ``clk_core`` tree paths 3.702 to 4.736 ns at slow, 2.403
  to 3.030 ns at typical and 1.651 to 2.092 ns at fast, each corner in a
  session of its own; the figures are in the integration notes.

What is left
------------

- **Setup** (-0.526 ns, 52 endpoints) stays in the engines' logic, as in
  the record of useful skew: ``read_select[12]`` and its fanout tree into
  the scaler's adder, and the bank SRAMs' data inputs from the readouts'
  ``count`` and the engines' ``finish_right``. The repeaters did not touch
  those paths.
- **Flat clock**, **trunk**, **size** and **die area**: unchanged.
- Two far-load groups got no repeater, since a load held under 0.15 ns of
  hold (``u_solver/place50780`` at 0.138 ns, and a link receiver's
  ``place51327`` at 0.150 ns); neither is over a limit at sign-off.
- The stage's closing report times the new cells on the parasitics read
  before them, so its own figures after repair are not a measure; the
  figures above are sign-off's, on fresh extraction.
