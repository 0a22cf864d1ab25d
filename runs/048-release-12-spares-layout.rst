048 Release 1.2: spare cells, one cell policy, frozen pins, to GDS
==================================================================

Release 1.2 puts spare cells and a metal-programmable revision byte into the
base layers of both revisions. The base hopper was at 50.0% of its frozen
core (4,307 um2 of 8,620, run 041), so the spares had no room until area came
back, and the two revisions' hoppers were synthesized under different cell
policies (the base barred the kit's xp cells, the aging revision freed them in
release 1.1). Every layout was built in the working checkout with ``make
hopper-gds hopper-final-views top-gds top-views aging-gds aging-final-views
aging-top-gds aging-top-views``, judged at placement with ``make
hopper-check``, ``aging-check`` and ``top-spares-check``, and compared with
release 1.1's abstracts (``scripts/compare_abstracts.py`` against a build of
commit ``9349acf``). The final layouts are those of commit ``0fd7bfa``'s
files.

Attempts
--------

1. Base hopper synthesized like the aging revision (one build, high effort,
   xp cells free), spare clusters after the first global placement, and the
   cells next to the hopper's ports sized to x1. Synthesis has 23,960 cells
   (area with SRAMs 6,788.5 um2) against 28,491 (7,459.5 um2), and the
   stitched base hopper fills 42.2% before spares. A first cluster of 13
   gates and one flop left a 40-gate, 4-flop fix needing four clusters, up to
   68.9 um away; clusters of 20 gates and two flops halve that. An 8 x 4 grid
   over the top's die put most points onto the same channel rows and left a
   point of the south strip 92.7 um from any cluster, against 50 um, so the
   top places clusters at the row point farthest from all others instead.
   All four layouts routed without a router violation (hopper +114.5 /
   +13.8 ps, aging hopper +143.6 / +11.9 ps, top +96.7 / +6.4 ps at the ECO
   stage). The abstracts then differed from release 1.1's in 150 of the
   hopper's 269 signal pins and 792 of the top's pins::

       abstracts-compare: bhs_hopper (271 pins): 150 differences, base .../rel11/.../bhs_hopper.lef against other build/hopper/views_final/bhs_hopper.lef FAIL

   The pin planner spreads each group within its span by the netlist's
   connections, so a new netlist moves pins. The pin stages now apply the
   shapes frozen with release 1.1 (tables from its abstracts), and the
   floorplan check compares every hopper pin with its table.
2. Frozen pins. The hopper's macros and taps were already equal to release
   1.1's (2,103 instances compared). The base hopper's ECO stage stopped::

       Error: 13_eco.tcl, 131 ECO: setup 166.7 ps, hold 13.8 ps and 1 limit violations left after 3 rounds
       clkbuf_0__06269_/Y                       32     35     -3 (VIOLATED)

   A gated tree's root buffer drove 35 leaf buffers against the flow's limit
   of 32, and no repair touches a clock net. With the limit set ahead of
   ``clock_tree_synthesis`` the largest clock fanout is 24. The top then read
   +44.2 ps (aging +28.0 ps), against +83.8 ps in release 1.1, on paths from
   the north row's copy outputs to the south edge::

       379.7  586.1 ^ g_hopper[2].u_hopper/copy_footprint[2] (bhs_hopper)
        40.5  626.6 ^ rebuffer1298/Y (BUFx2_ASAP7_75t_R)
       ...
        56.6  867.5 ^ output4284/Y (BUFx2_ASAP7_75t_R)
        44.2   slack (MET)

   The hopper's output arcs were within 6 ps of release 1.1's, and a trial
   top without spares on the same views read +110.8 ps, with one repeater
   fewer on that path. A gap cluster stood in the channel just below hopper
   2's copy pins, where the repair puts the repeaters of those buses.
3. The hopper's ECO stage keeps 10 ps of hold, not 5, because flat timing
   reads hold inside a hopper 4 to 6 ps worse than alone (the base read
   +5.4 ps with the old margin). The top's clusters keep 10 um off the signal
   pin spans of the hoppers: the top then read +117.8 ps, aging +101.2 ps,
   but a row point beside a kept-clear span was 52.6 um from any cluster.
4. The top's gap clusters aim at the free row point nearest the farthest
   point, which closes that gap (46.5 um). These are the final layouts.

Final layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base hopper
     - Aging hopper
     - Top (both revisions)
   * - Utilization in release 1.1
     - 50.0%
     - 49.4%
     - \-
   * - Utilization with spares (bar)
     - 42.9%, 3,700 of 8,620 um2 (50.0%)
     - 50.1%, 4,320 of 8,620 um2 (54.0%)
     - \-
   * - Spare clusters, cells, area
     - 29, 696, 64.3 um2
     - 29, 696, 64.3 um2
     - 47, 1,128 (and 16 revision tie cells), 104.2 um2
   * - Largest distance to a cluster (bar)
     - 23.1 um (30)
     - 23.1 um (30)
     - 46.5 um (50)
   * - Reach of one fix
     - 45.6 um (two clusters)
     - 45.6 um
     - 46.5 um (one cluster)
   * - Port cells sized to x1 or x2 (xp-only kept)
     - 83 (5)
     - 101 (7)
     - \-
   * - Setup / hold after the ECO stage
     - +135.8 / +15.2 ps (one round)
     - +87.4 / +15.3 ps (one round)
     - +132.2 / +13.2 ps, aging +96.3 / +13.5 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Abstract against release 1.1's (outline and pins)
     - equal, 271 pins
     - equal, 271 pins
     - equal, 826 pins, both revisions

The aging hopper's worst path runs from ``ss_valid`` to an SRAM address
through a ``NOR4xp25`` and an ``AOI32xp33`` (124 ps), functions that the kit
has only in xp sizes, and reads +87.4 ps against +141.3 ps in release 1.1;
with the pins the planner gave it in attempt 1 it read +143.6 ps. The floorplan
check passed at placement and on the final layouts of every level
(``hopper-spares-final``, ``aging-spares-final``, ``top-spares-final``):
every spare cell and revision tie cell stands where the insertion placed it,
with its master and orientation, its inputs on its cluster's ties and its
flops on the chains. Its damaged copies are refused::

    refused as it must be: FAIL frozen_pins: bc_valid is at {M5 39408 116556 39432 116640}, frozen at {M5 39360 116556 39384 116640}
    refused as it must be: FAIL spares: spare_copy_1 is missing

The top's revision pairs read 0x01 and stand within 0.4 um of each other.

Not checked here
----------------

Every figure above is the flow's own extraction; sign-off's figures are in
run 049. The abstracts were compared with those of a build of ``9349acf``
(release 1.1's release run), which is not committed.
