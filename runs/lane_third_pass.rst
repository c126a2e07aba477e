Lane: third pass, routed again from the committed scripts
==========================================================

The lane's stages from detailed routing onward were run again with
``make lane-views lane-final`` (flow at ``d6055bd``, lane RTL unchanged
since ``dcd7f34``): detailed routing, both rounds of the repair on
extracted wires (``route_repair.tcl``), fill, final, GDS and the three
timing views, each written in a session of its own. The delivered lane of
the second pass had been made with one round of that repair, so it did not
follow from the committed scripts; this one does. Stages up to global
routing are those of the committed flow, unchanged since the second pass.

The whole sign-off run (``signoff run signoff/abf_lane.toml``, about 25
minutes) ended SIGNOFF FAIL only on a stale pending row (gatesim now passes
all 24 runs, so the row ``abf_lane:gatesim`` was removed); slack, clocks,
electrical, mutants and record stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - setup at slow, func
     - -0.477 ns, 102 endpoints
     - -0.349 ns, 99 endpoints (u_beam/shifted to sample_re)
   * - setup at slow, shift
     - -0.357 ns
     - -0.250 ns, 69 endpoints (rx_data[41] at the link port register)
   * - hold
     - +0.066 ns
     - +0.064 ns (fast)
   * - clock skew, latency at slow
     - 0.65 ns, 2.29 ns
     - 0.66 ns, 2.29 ns
   * - clock slew at typical
     - 267 ps on 49 pins
     - 267 ps on 49 pins
   * - SRAM input pins over their transition limit at slow
     - 57 (A_ADDR up to 0.91 ns)
     - 43 (A_ADDR up to 0.92 ns)
   * - IR drop
     - 0.073%
     - 0.073%
   * - DRC, LVS, antenna, routing, grid
     - pass
     - pass

The flow's own extraction read -0.43 ns before the first repair round,
-0.20 ns before the second (248 nets routed again) and -0.10 ns after it;
sign-off reads -0.35 ns. The items of the deciding checks are in
``abf_lane_third_signoff.txt``; the picture is ``abf_lane_layout.png``.

The top's sixth placement read the second pass's views; the third pass's
views are not yet read by the top.
