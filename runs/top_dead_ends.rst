Top: the arms' dead ends, rebuffer chains and the tree stage's legalization
=========================================================================

The clean build of the RTL of ``7c5145a`` by the flow of ``2be9e0f``
(``runs/top_overlap_layout.rst``) placed at -1.359 ns and reached
-1.650 ns after the tree, against -0.226 and -0.543 ns for the RTL of
``ef6ba8d`` with the same scripts. Its tree database was read again
before any later stage ran, and three causes were found and mended in the
flow. The top is being built again in the same build folder from its
floorplan on, by the flow of ``1f732cc``; make redoes every stage whose
inputs' content changed, which here is every stage from the floorplan on.

Where the worst paths ran
-------------------------

With propagated clocks and placement parasitics, the tree database of that
build (``4_cts.odb``) reads -2.72 ns at 741 endpoints. Of the 1,029
failing register-to-register paths read there, the worst 90 have their
capturing clock within 0.05 ns of their launching clock on average, so the
clock tree does not set them. The worst ones run through one engine's
finish path:

- ``finish_right[0]`` to ``home_value[13]`` of engine 1 (-1.66 ns): the
  register stands in the spine at x 1,959 um, and the path's gates stand
  at x 2,060 to 3,000 um, in the east arm beyond its SRAMs, and come back
  to the capturing register near x 1,669 um, over 2.5 mm of wire.
- ``tag5[43]`` to ``acc_re[1]`` of engine 1 (-2.72 ns): the path runs
  through 19 ``sg13g2_buf_1`` cells in series (``rebuffer58032`` to
  ``rebuffer58050``), and through a repair buffer that the legalization
  had moved.

The arms' dead ends
-------------------

Each arm holds a bank SRAM and the steering SRAM or the output FIFO, from
the spine's edge to x 280 um in the west and from the spine to x 2,790 um
in the east. Beyond them each arm ends in about 280 um of rows that reach
the rest of the top only round the SRAMs, held like the rest of the arms
to 50% of their sites during global placement. Cells of the placed top
counted in 200 um bands of each arm (``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Placement
     - Engine 0, west arm beyond x 275 um from the spine
     - Engine 1, east arm beyond 600 um from the spine
   * - RTL of ``ef6ba8d``
     - 1,112 and 409 cells in the last two bands
     - 174 and 344
   * - RTL of ``7c5145a``
     - 1,102 and 422
     - 653 and 115

Both placements put about 1,500 of engine 0's cells 800 to 1,000 um from
the spine. Which paths straddle the spine and the dead ends changes from
one placement to the next, which is why a change to the register port
moved the engines' worst paths by a nanosecond. The lanes' link pins face
the spine, so nothing needs a site in the dead ends.

``floorplan.py dead-ends`` blocks both dead ends from 6 um beyond the
SRAMs, across the arm's height less the lanes' halos, on the floorplan's
final database, after taps and grid. On a copy of the same floorplan in a
scratch folder, placed by the flow's placement steps:

.. list-table::
   :header-rows: 1

   * - Placement of the RTL of ``7c5145a`` (flow's timing, slow, ideal clocks)
     - Dead ends open
     - Dead ends blocked
   * - after the placement's setup repair
     - -1.359 ns, 360 endpoints, TNS -172.7 ns
     - -0.495 ns, 11 endpoints, TNS -4.0 ns
   * - wire after legalization (half-perimeter)
     - 6.61 m
     - 6.14 m
   * - largest legalization move
     - 522 um
     - 354 um

The build by the flow of ``c6e1c34`` (``make top-final``) placed the top
with the same figures, -0.495 ns on 11 endpoints and TNS -4.0 ns. Its
tree stage then stopped in the legalization that follows the tree builder
(DPL-0036 on 277 cells): with the blockages still in place, the builder
had put leaf buffers and their dummy loads (``clkload*``) in the arms at
the die's edge, at x -6.24 and 3,070.56 um, although their sinks, bank
and FIFO read registers, stood at x 989 to 1,011 and 2,558 to 2,602 um.
At ``1f732cc`` the dead ends' blockages serve global placement only and
are taken out with the arms' partial blockages after it
(``floorplan.py release``), and the build runs again from its floorplan.
Its placement reads the same: -0.495 ns on 11 endpoints, TNS -4.0 ns,
6.14 m of wire after legalization, largest move 354 um.

Its tree stage and global routing (``make top-final`` at ``1f732cc``):

.. list-table::
   :header-rows: 1

   * - Step (flow's timing, slow)
     - Dead ends open (flow of ``2be9e0f``)
     - Dead ends blocked (flow of ``1f732cc``)
   * - tree stage, first setup repair
     - -1.650 ns, 1,000 endpoints
     - -0.596 ns, 17 endpoints, TNS -4.8 ns; 13 chains, 206 buffers,
       longest 42
   * - chains out, repeaters, second setup repair
     -
     - -0.442 ns, 10 endpoints, TNS -3.1 ns
   * - hold repair
     - 4,100 hold buffers
     - 2,895 hold buffers
   * - legalization
     - every cell moved
     - the locked rows left overlaps (DPL-0033, the undo's fault, below), so every cell moved;
       78 resizes undone, 10 repair buffers bypassed
   * - global routing
     - no overflow
     - no overflow, 10.15 m

Rebuffer chains
---------------

The tree stage's setup repair strings single-load buffers in series
(``rebuffer*``), one a pass, on paths that it cannot mend. The tree
database held 466 such cells, 250 of them in 18 chains of 3 to 47.
``rebuffer_chains.tcl`` takes a chain out in the database and joins its
loads to the net ahead of it. Taken out of the legalized tree database
alone, the chains took ``acc_re[1]`` off the worst endpoints, but nets
that they had buffered read worse (worst -2.49 ns, TNS -587 to -651 ns).
The tree stage (``post_cts.tcl``) therefore repairs setup, takes the
chains out, gives the freed nets repeaters (``repair_design``), repairs
setup again, and then repairs hold. On the old placement (flow of
``8ec6e24``, ``make top-cts``):

.. list-table::
   :header-rows: 1

   * - Step of the tree stage, old placement
     - Setup in the repair's own timing
   * - first setup repair
     - -1.650 ns, TNS -425.0 ns, 997 endpoints; 19 chains, 253 buffers,
       longest 47
   * - chains out, repeaters, second setup repair
     - -1.681 ns, TNS -352.5 ns, 897 endpoints
   * - the second repair's own 3 chains (14 buffers, 3 to 8 long) out,
     - -2.10 ns, TNS -385.5 ns
   * - hold repair
     - 4,545 hold buffers

The second removal, with no repair after it, cost 0.42 ns, and is not
part of the stage at ``c6e1c34``.

The tree stage's legalization
-----------------------------

At ``2be9e0f`` the tree stage legalized every cell after its repair, and
moved six of the repair's ``sg13g2_buf_8`` wire buffers by 81 to 352 um.
The tree's own cells are now legalized ahead of the repair, and after it
only the repair's new and resized cells move (``legalize.tcl``, as on the
routed stages): a resize that lengthens its nets by more than 40 um goes
back, and such a new buffer is made one size smaller. On the old placement
the locked rows left 3 overlaps (DPL-0033, below), and the stage then legalized
every cell, as the rule allows; 10 resizes were undone.

A new buffer whose nets are still more than 40 um longer than where the
repair put it is then taken out. In the first run of this rule (flow of
``8ec6e24``) it was taken out with ``remove_buffers`` by name. The timer
did not find the database's escaped name (``gen_link\[0\].u_rx/...``), and
``remove_buffers`` with no instance stripped every buffer of the design,
clock tree included: the stage's database then read -93 ns. The stage
now bypasses such buffers in the database (``::bypass_buffers``), and
that database was never used by a later stage.

Why the locked rows left overlaps
--------------------------------

The tree stage of the flow of ``1f732cc`` was replayed in a scratch folder
from that build's ``4_1_tree.odb`` (the tree legalized, both setup repairs,
chain removal and hold repair), with a placement check after each pass of
``::legalize_changed``. The first pass, with every unchanged cell locked,
was legal. The second, in which the 78 undone resizes stand locked at their
old places, was not. An undone cell went one row below its old place:

.. list-table::
   :header-rows: 1

   * - ``g_job[0].u_engine/_31560_``
     - Cell
     - Orientation
     - Lower left (um)
   * - repaired tree database
     - ``sg13g2_inv_2``
     - MX
     - 1192.80, 1493.10
   * - after the undo
     - ``sg13g2_inv_1``
     - MX
     - 1192.80, 1489.32, over ``vector[156]``

The undo set the old location and then the old orientation. ``setOrient``
keeps the instance's origin, so a cell that the first pass had moved to a
row of the other parity, and so flipped to R0, came back to MX one row
(3.78 um) lower. The fault came in with the orientation rule of
``2163191``. The routed stages (ECO, sizing, hold, electrical) call the
same procedure but had not run it with that rule yet, so on their first
undone cell in a flipped row they would have stopped with DPL-0033. A
small session on the repaired database showed the cause: with the
orientation set first and the location after it, the cell stands at its
old place. At ``c8196d5`` the undo sets the orientation first. Replayed on
the same repaired tree database, the locked legalization then passes with
the same 78 resizes undone and 2 buffers made one size smaller.

The build by the flow of ``1f732cc`` was stopped in its detailed routing
(0 violations after the fourth pass). It runs again from the tree stage
on by the flow of ``c8196d5``, in the same build folder, since make finds
only the tree stage's inputs changed.

The tree stage by the flow of ``c8196d5``
-----------------------------------------

Up to its legalization the stage repeated that of ``1f732cc`` exactly
(same chains, same repair figures, 2,895 hold buffers). The locked
legalization then passed: 399 resized and 4,259 new or moved cells were
legalized, 1,956 of them (mostly hold buffers at the spine's full rows)
more than 20 um from where the repair put them, the farthest by 217.9 um.
78 resizes were undone, 2 new buffers made one size smaller and 12 repair
buffers bypassed. Global routing has no overflow (10.10 m).

.. list-table::
   :header-rows: 1

   * - Legalized tree database (slow, propagated clocks, placement parasitics)
     - Flow of ``1f732cc``, every cell moved
     - Flow of ``c8196d5``, repair's cells only
   * - setup
     - -1.00 ns, TNS -105.1 ns
     - -0.909 ns, TNS -85.4 ns

The worst path is still engine 1's ``read_select[8]`` to its scaler's
adder register ``g_level[3]...g_column[12].g_full[0].z``. Its data take
6.88 ns, but the launching register is clocked at 4.298 ns and the
capturing one at 3.445 ns. Both hang below clones of the engine's clock
gate (``u_cell_part23`` and ``u_cell_part57``), and the launching branch
carries four more of the builder's delay buffers. The solver's register
clock pins are reached at 3.65 to 4.85 ns in this reading. The hold stage's
useful skew clocks capturing registers later where their own paths leave
room; the tree itself was not changed in this build.

On a scratch copy of that database the builder's delay buffers were
bypassed wherever every register below one stood more than 0.2 ns after the
median arrival (15 buffers in two rounds). The top's register clock pins
then spread from 3.649 to 4.865 ns (95% by 4.383 ns), against 3.654 to
5.058 ns (4.569 ns) before, but the worst path did not move (-0.910 ns):
its launching register is at the median, and its capturing register is at
the early end. Lifting early gated branches, or useful skew at the tree
stage, was not tried.

Routing by the flow of ``c8196d5``
----------------------------------

Detailed routing ended with 0 violations in 75.6 minutes at 12 threads.
The route repair's own timing, on the per-corner extraction of the routed
database, at slow:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - routed, before the repair
     - -1.77 ns, TNS -852.3 ns
     - -0.48 ns
   * - after the repair (1,288 resizes, 409 pin swaps, 446 hold buffers)
     - -0.727 ns, 43 endpoints, TNS -14.7 ns
     - +0.050 ns

The worst endpoint after the repair is engine 1's ``acc_re[35]``, as on
the layout of ``ef6ba8d``. The repair's legalization moves every cell, and
4,294 nets are routed again. That routing had 38,975 violations after its
first pass and 5,602 after its sixth, slower to converge than on the
layout of ``ef6ba8d`` (20,510 after the first, 71 after the fourth).

What was not done
-----------------

- The build by the flow of ``c8196d5`` was in its route repair's
  detailed routing when this was written. Its tree, routing and later stages, its sign-off and the
  project's own checks have not run, so the issue of a layout at or above
  -0.526 ns with the electrical and clock limits met stays open.
- The tree stage's figures above are those of the flow of ``1f732cc``, in
  the repair's own timing, before legalization. Read with propagated
  clocks and placement parasitics, its legalized tree database
  (``4_cts.odb``) gave -1.00 ns, TNS -105.1 ns, against -2.72 ns and
  TNS -586.9 ns for the flow of ``2be9e0f``; the worst path ran from
  engine 1's ``read_select[8]`` to its scaler's adder register.
- The solver's clock spread (ungated registers about 0.6 ns later than
  gated ones, ``runs/top_overlap_layout.rst``) was read but not changed:
  the worst paths read here are not set by it.
- The comment in ``rtl/top/abf_reg_port.sv`` on held requests now states
  the boundary as the interface page does (``447611e``). The top's
  synthesis of that RTL writes a netlist byte-identical to that of
  ``1f732cc`` (Yosys steps of the flow, scratch folder), so the layout of
  the flow of ``c8196d5`` is also the layout of this RTL.
