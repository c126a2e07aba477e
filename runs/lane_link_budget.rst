Lane: the link ports' budget and the rebuild that follows it
============================================================

After its ECO stage the lane failed sign-off only on setup at its 26 link
inputs, -0.187 ns at slow in both modes (lane fifth pass, ``069be51``). The
worst path runs from the port through the hold delay cell and the input
buffer into the port register::

   clock clk_core (rise edge)           reference pin u_beam/set_exponents[34]/CLK   2.672
   input external delay                                                           6.052
   rx_data_56__hold (sg13g2_dlygate4sd1_1)                                        0.291
   input586 (sg13g2_buf_4)                                                        0.154
   capture clock, early                                                           2.280
   clock uncertainty                                                             -0.220
   library setup time (scan flop)                                                -0.341
   slack                                                                         -0.187

The wire and buffers inside the lane take 0.445 ns of the port's 1.0 ns. The
rest goes to the scan flop's setup (0.341 ns) and to the difference between
the late-derated mean clock arrival, from which the port budget counts, and
the early-derated capture (0.392 ns). In the specification's period budget
for a link path, setup with clock-to-output and the derate on the unshared
clock path are rows of their own, apart from the 5.4 ns left for wire, of
which the lane has 1.0 ns. The lane's constraints had charged both rows to
the lane's 1.0 ns.

Useful skew
-----------

Delaying the clock of the 26 port registers was measured first, in timer
sessions on sign-off's parasitics and constraints with one delay cell on
each register's clock pin. Each ns of setup gained at slow costs about
0.45 ns of hold at fast, where the input's minimum delay is 0.0 ns, and the
window at an endpoint (setup plus 2.2 times hold at fast) is +0.017 ns at
``rx_data[56]``. The smallest step, one ``sg13g2_buf_1``, moves 85 ps, more
than 14 of the 26 windows. No ECO was made.

.. list-table::
   :header-rows: 1

   * - Cell on the clock pin
     - Setup gained, slow (ns)
     - Hold lost, fast (ns)
   * - ``sg13g2_buf_1``
     - 0.085
     - 0.039
   * - ``sg13g2_buf_4``
     - 0.112
     - 0.052
   * - ``sg13g2_dlygate4sd1_1``
     - 0.187
     - 0.085
   * - ``sg13g2_dlygate4sd2_1``
     - 0.262
     - 0.124

Budget
------

The lane now keeps half of each of those rows (0.45 ns of setup and
clock-to-output, 0.275 ns of derate) besides the 1.0 ns of wire, so a link
port has 7.272 - 0.22 - 1.0 - 0.45 - 0.275 = 5.327 ns outside the lane in
func, and 38.055 ns in shift (``411d372``). The top's share of wire is
unchanged, and the flat timing check times each link whole. Timed with
``signoff --only timing`` under the new budget, the fifth pass's routed lane
has +0.123 ns of setup and +0.017 ns of hold.

A rebuild from committed files at ``411d372`` (``make lane-final lane-views``
on 6 threads) repaired to the new budget and came out worse elsewhere:

::

   FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst hold14046/A 1.022 ns (at most 0.8)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.091517 ns, u_beam/round_tag[6] to u_beam/shifted[4]; 8 of 9788 endpoints miss
                      setup/shift/slow_1p08V_125C: -0.046448 ns, rx_data[50] to u_rx/u_link/port_data[50]
   FAIL  clocks       slew/func/typ_1p20V_25C: 161.08 ps (at most 150), u_beam/op_sample[21]/CLK; 4 of 4757 pins over

Placement differs from the fifth pass from ``3_place.odb`` on, because
timing-driven placement and repair read the link ports as less critical.
The flow's constraints therefore keep the link ports at 6.052 ns outside
(a margin of 0.725 ns over sign-off's budget), and sign-off's mode
constraints carry the budget itself (``402dba7``). Rebuilt so, the lane
equals the fifth pass byte for byte up to the tree (``1_synth.odb`` to
``4_cts.odb``), with the same global routing wire length and via count.

Sign-off
--------

The rebuild at ``402dba7`` (``make BUILD=... LANE_THREADS=6 lane-final
lane-views``) gives a ``6_final.odb`` equal to the fifth pass's and the same
LEF and Liberty views, so the top's runs that read the fifth pass's views
read this lane. Only the GDS differs, by its date. The whole sign-off run
with ``--record`` at ``3b39c0b`` passes::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS abf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass with ECO (``069be51``)
     - Corrected budget (``3b39c0b``)
   * - setup, slow, func and shift (ns)
     - -0.187 (26 link inputs)
     - +0.123 (``u_beam/op_weight`` to ``u_beam/partial_low``)
   * - hold, fast (ns)
     - +0.017
     - +0.017
   * - port skew, func, slow (ns)
     - 0.060
     - 0.060
   * - clock slew, typical (ps)
     - 143.6
     - 143.6
   * - IR drop, VDD
     - 0.092%
     - 0.092%
   * - power, typical (mW)
     - 19.1
     - 19.1

The lane's own clock check still misses its shares of the flat budget
(skew 0.471 ns against 0.2 ns, insertion 2.986 ns against 2.0 ns), which
sign-off does not judge at the lane. It stays listed.
