Top: routing capacity in the spine, per-corner repair and rerouted nets
=======================================================================

The first final top on the wider spine (``67696a0``, ``runs/top_wide_spine.rst``)
failed sign-off's timing with 997 setup endpoints, 499 slew pins and two open
clock nets. This record follows the causes found in that database and the
run that carries their fixes.

Cause: detours in global routing
--------------------------------

The worst slew and capacitance pins sit on nets whose wire is several times
the distance between their pins. The collector's ``_0705_`` drives one load
253 um away (Manhattan) through 1,882 um of routed wire, 419 fF at slow.
That route was already in global routing's guides: they take the net 540 um
west, away from both pins, before it turns back. Global routing had converged
without overflow only by such detours, and the repair rounds and the ECO,
which route the nets that they touch again in the same crowded spine, added
more of them.

``scripts/route_detours.py`` compares each net's guide box with the box of
its pins (plus one gcell). On the routed top of ``67696a0``::

   nets with guides and two or more pins: 108919
   guide box over pin box: under 1.5 108291, 1.5 to 2 561, 2 to 3 50, 3 or more 17
   nets over 200 um beyond their pins' box: 345, 142.1 mm in all
         1260 um  net54329
          958 um  u_out_fifo/u_sram/net55579
          908 um  u_solver/g_job\[1\].u_engine/scaled_product_re\[11\]

Global routing kept 65% of Metal2's tracks, 30% of Metal3's and 15% of those
above for pin access (layer adjustments 0.65, 0.3 and 0.15), a setting taken
for the time that detailed routing takes. Three global routes of the same
tree database (``4_cts.odb`` of ``67696a0``, without the lane antennas of
the stage's own hook, 3 threads each) differ only in those adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustments, Metal2 / Metal3 / above
     - Extra iterations to no overflow
     - Guide wire (m)
     - Nets over 200 um beyond their box
     - Worst (um)
   * - 0.65 / 0.3 / 0.15 (as before)
     - 21
     - 10.79
     - 345
     - 1,260
   * - 0.45 / 0.2 / 0.1
     - 9
     - 10.24
     - 59
     - 476
   * - 0.3 / 0.15 / 0.05
     - 5
     - 10.15
     - 7
     - 262

The middle setting removes five sixths of the detours and leaves detailed
routing some of its pin-access room; it is the top's setting since
``33e5aea`` (``flow/abf_top/route_layers.tcl``). The stage's own global
route on the new tree then converged after 9 extra iterations with 39 nets
over 200 um beyond their box (11.2 mm in all, worst 447 um)::

   Metal2          442777        287265           64.88%             0 /  0 /  0
   Metal3          759758        425954           56.06%             0 /  0 /  0
   Metal4          716322        257679           35.97%             0 /  0 /  0
   Metal5          882022        116952           13.26%             0 /  0 /  0
   TopMetal1         117663          9674            8.22%             0 /  0 /  0

Cause: repair on nominal wires
------------------------------

The flow's last ECO round read -1.080 ns, and sign-off read -2.231 ns on the
same database. The top's repair rounds read one nominal SPEF, while sign-off
scales the extracted capacitance by 1.12 at slow and 0.88 at fast, as the
lane's ECO already does. From ``9bfe4ab`` the top's extraction writes one SPEF
per corner, each in an OpenROAD session of its own (``extract_corner.tcl``),
and the repair rounds and the ECO read both. Two corners extracted in one
session gave a different fast SPEF than a session of its own (0.3757 fF
against 0.4208 fF on the lane's first net), so the sessions stay apart.

Cause: open nets after a reroute
--------------------------------

Sign-off's routing check found ``clknet_1_0_0_clk_core`` and
``clknet_0_clk_fabric`` open. In the final database the wire of
``clknet_0_clk_fabric`` spans x 1798.1 to 1834.1 um, while its load
``clkbuf_1_1__f_clk_fabric/A`` stands at x 1866.3 um. The repair rounds and
the ECO routed a net again only when a cell on it was new, resized or moved.
A repair that removes a buffer (``UnbufferMove``) or swaps input pins moves
terminals between nets of cells that stay in place, and such a net kept its
old wire. From ``b3b019a`` a net is also routed again when its terminals
differ from before the round (``flow/abf_top/eco_nets.tcl``); on a copy of
the final top, a removed buffer's input net is found by the terminals alone.
Which edit of the last ECO reconnected the two clock nets was not traced.

Clock fanout
------------

The builder's root buffer of 33 gated branches drove 16 or 32 buffers,
against the Liberty fanout limit of 8. The tree stage now splits every tree
net over 8 loads into groups of at most 8 with an ``sg13g2_buf_8`` each
(``post_cts.tcl``, ``33e5aea``): 74 buffers on the placement of ``7081640``,
ahead of the balance, which then left the top's registers at 4.661 ns and
the lanes' pins at 2.085 ns (slow, placement parasitics).

Shift-mode reset
----------------

In shift, ``scan_mode`` bypasses every reset synchronizer, so ``rst_core_n``
reaches the reset pins directly, and the shift constraints bound that path
by 7.272 ns; sign-off read recovery -2.689 ns there (a 9.6 ns path through
the engines' reset trees). Two other constraints were tried at ``33e5aea``
and after it, and sign-off's early run on the top's netlist refused both:
timing the reset ports against the shift clock with their hold cut fails
``constrained`` (``port_hold``: an asynchronous port needs a
``set_max_delay``), and a ``set_max_delay`` of half the shift period fails
``sdc`` (``set_max_delay: 20 (at most 7.272)``), since the specification
bounds every maximum delay by the functional period in every mode. The
shift constraints are those of ``b7d2b12`` again, and the miss stays with
the reset trees, whose repair builds chains of ``sg13g2_buf_1`` (12 stages
and 5 ns from an engine's reset stage to its flops).

Run at ``b3b019a``: a stopped second repair round
-------------------------------------------------

``make ... top-final`` from the tree stage (``33e5aea``; the extraction,
repair and ECO scripts of ``b3b019a`` were in place before the repair
rounds began), 6 threads to the tree and 12 from global routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - tree
     - 74 fanout buffers; top registers 4.661 ns, lane pins 2.085 ns; after
       its repair setup -0.198 ns (14 endpoints), hold +0.050 ns with 2,914
       hold buffers
   * - global routing
     - 0 overflow after 9 extra iterations, 10.26 m of guides
   * - detailed routing
     - 63 minutes, 0 violations after two antenna rounds (53,090 violations
       after the first pass, against 38,511 at the earlier adjustments),
       8.07 m of wire against 8.41 m
   * - first repair round
     - on the slow SPEF scaled as sign-off: setup -1.72 ns (TNS -472 ns),
       hold -0.22 ns before (the earlier run read -2.705 ns on its nominal
       SPEF); -0.772 ns (52 endpoints) and +0.050 ns (455 hold buffers)
       after; 4,060 nets routed again, 565 of them found by their terminals
       alone
   * - second repair round
     - -2.27 ns (TNS -172 ns) after the first round's reroute, -0.832 ns
       (57 endpoints) after repair; 1,305 nets routed again
       (533 by their terminals)

Detailed routing of the second round stopped::

   Error: clock_lanes_east_clk 3 pin not visited #guides = 26
   Error: checkConnectivity break, net clock_lanes_east_clk
   [ERROR DRT-0206] checkConnectivity error.

That trunk net has five pins (the east side buffer, the clock pins of
``u_lane1`` and ``u_lane3``, and their two antenna diodes), and the error
names three of them as not reached. It was read at first as a repair that
had split the net, and since ``a79964e`` every clock net is held
(dont-touch) through the repairs; the next run showed that the net had kept
its pins and that its wire had been broken by the reroute of the round
before (below). make then deleted the stage's target, which the rounds had
written in place, and the routed database was lost. Since ``a79964e`` the
stage keeps the detailed route and each round under names of their own, and
there is one repair round and one ECO round, since each reroute undid most
of the round before.

Run at ``a79964e`` and ``faef500``
----------------------------------

The stage was run again from global routing at ``a79964e``. Detailed
routing repeated itself exactly (58 minutes, 53,090 violations after the
first pass, 0 at the end), and the one repair round gave the same figures as
the first round above; holding the clock nets changed nothing there. The ECO
round then read setup -2.27 ns (TNS -172 ns) and hold +0.01 ns before its
repair and -0.832 ns (57 endpoints) after it, and its detailed routing
stopped on the same trunk net::

   Error: clock_lanes_east_clk 3 pin not visited #guides = 28
   [ERROR DRT-0206] checkConnectivity error.

The net still had its five pins at the ECO's start, but its wire had shrunk
from 790 um after detailed routing to 409 um after the repair round's
reroute, which had ended without an error. Incremental detailed routing
therefore breaks nets of the trunk's rule (twice the minimum width) when it
rips up their neighbours, and reports it only in a later run; the two open
clock nets of ``67696a0`` were trunk nets too. Since ``faef500`` the ECO
takes the rule off every trunk net and routes each of them again from
scratch at the default width. The trunk's double width is then lost after
routing, which the specification's clock section asks for; this is listed.

The ECO at ``faef500`` took the rule off the 25 trunk nets and routed them
again with the 1,239 nets that its repair had changed (531 of them by their
terminals alone); detailed routing ended clean after one antenna round
(14 diodes), and the stage went on to fill, the final report and GDS.

.. image:: abf_top_capacity_layout.png
   :width: 480

.. image:: abf_top_capacity_congestion.png
   :width: 400

The pictures are the final database (``layout_picture.tcl``) and global
routing's usage at ``33e5aea`` (``post_global_route.tcl``). Sign-off on the
final database (``signoff run --only``, two runs; excerpt in
``runs/abf_top_capacity_signoff.txt``), against the final database of
``67696a0`` (a whole sign-off run at ``b7d2b12`` on 4 cores, beside the
detailed routing above; its DRC stopped when the machine ran out of memory,
and its function checks, bench, coverage, mutants, gate simulation,
equivalence, crossings, IR and power passed):

.. list-table::
   :header-rows: 1

   * - Item
     - ``67696a0``
     - ``faef500``
   * - setup, func, slow
     - -2.231 ns, 997 endpoints, TNS -242.2 ns
     - -1.930 ns, 436 endpoints, TNS -73.5 ns
   * - output setup
     - -0.895 ns, 6 endpoints
     - -0.176 ns, 1 endpoint
   * - recovery, func / shift
     - -0.117 / -2.689 ns
     - passes / -0.959 ns (895 endpoints)
   * - hold, fast
     - +0.066 ns
     - +0.067 ns
   * - slew / capacitance / fanout pins over, slow
     - 499 / 10 / 33
     - 200 / 2 / 0
   * - port skew, ``clk_core``, slow
     - 0.860 ns
     - 0.615 ns
   * - register clock pins over 150 ps, typical
     - 7 (254.5 ps)
     - 6 (272.6 ps)
   * - routing, parasitics
     - 2 open clock nets
     - pass
   * - LVS
     - 2 opens (and the lane's own run not found in that run's folder)
     - pass (12 of 12)
   * - IR drop
     - 0.280% (VSS), 0.181% (VDD)
     - 0.161% (VSS), 0.143% (VDD)
   * - wire
     - 8.50 m
     - 8.14 m

The worst setup path still runs through a repair buffer: ``fanout59075``,
an ``sg13g2_buf_1``, drives 379 fF with a 2.39 ns slew, on a net that the
ECO routed again after its repair. Each reroute lengthens nets that the
repair has just mended, because the cells that a repair adds are timed
without wires until they are routed. A last round that only resizes cells
(``repair_timing`` with ``-skip_buffering``, ``-skip_gate_cloning`` and
``-skip_buffer_removal``, and the slew and capacitance drivers sized up)
keeps every extracted wire valid, as the lane's ECO does, and is the next
step. The shift recovery miss is the engines' reset trees: placement's
repair built them as chains of ``sg13g2_buf_1`` (12 stages and 5 ns from an
engine's reset stage to its flops).

The top's end-of-life timing (``make end-of-life-top``,
``runs/abf_top_end_of_life.txt``) equals sign-off's and gives -1.414 ns
without the aging derate, so aging takes 0.516 ns of functional setup. Its
grid current density (``make grid-current-top``,
``runs/abf_top_grid_current.txt``) peaks at 27.43% of the derated limit, on
``VSS`` Metal1, every row judged.

Trial: a sizing-only round
--------------------------

To judge the next step before it enters the flow, a copy of the ECO's
result at ``faef500`` (``5_3_eco.odb``) was given one more round outside
make: per-corner SPEFs by ``route_parasitics.tcl``, then, in the ECO's
session setup, the clock nets held and::

   repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering \
     -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -match_cell_footprint

followed by the ECO's legalization of resized cells, rerouting of the 815
nets that they touched, fill and ``write_db``. The repair resized 442 cells
and read -1.93 ns before and -0.92 ns after it on the extracted wires, which
stay valid because no net changes. Sign-off's slack and electrical checks on
the result (``runs/abf_top_sizing_trial.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``faef500``
     - sizing trial
   * - setup, func, slow
     - -1.930 ns, 436 endpoints, TNS -73.5 ns
     - -0.959 ns, 243 endpoints, TNS -34.1 ns
   * - output setup
     - -0.176 ns
     - passes
   * - recovery, shift
     - -0.959 ns
     - -0.960 ns
   * - hold, fast
     - +0.067 ns
     - +0.067 ns
   * - slew / capacitance pins over, slow
     - 200 / 2
     - 192 / 0

Unlike every round before it, the reroute after this one kept the repair's
gain (-0.92 ns after the repair, -0.959 ns at sign-off). The trial is not
part of the flow and its database is not the final one; it is the next
stage to add, with a sizing pass for the slew drivers (the worst are the
scan enables of an engine's clock gates, at 1.997 ns).
