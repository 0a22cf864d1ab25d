048 Release 1.2: spare cells, one cell policy and the port stages, to GDS
=========================================================================

Release 1.2 puts spare cells and a metal-programmable revision byte into the
base layers of both revisions. The base hopper was at 50.0% of its frozen
core (4,307 um2 of 8,620, run 041), so the spares had no room until area came
back, and the two revisions' hoppers were synthesized under different cell
policies (the base barred the kit's xp cells, the aging revision freed them in
release 1.1). All four layouts were rebuilt from a clean build folder with
``make hopper-gds hopper-final-views top-gds top-views aging-gds
aging-final-views aging-top-gds aging-top-views`` on commit ``6528cff``'s
files, and judged at placement with ``make hopper-check``, ``aging-check``
and ``top-spares-check``.

Changes
-------

* The base hopper is synthesized like the aging revision: one build at high
  effort with the xp cells free. Synthesis then has 23,960 cells (area with
  SRAMs 6,788.5 um2) against 28,491 (7,459.5 um2), and the scan-stitched
  hopper fills 42.2% of the frozen core before spares. Both hoppers route
  without a router violation with xp cells, so the project keeps one policy
  for them; the top keeps xp cells barred.
* Spare clusters go in after the first global placement (stage
  ``7_1_spares`` of the hopper, ``6_1_spares`` of the top). A first trial
  had 13 gates and one flop a cluster; a 40-gate, 4-flop fix then needed four
  clusters, up to 68.9 um away in the hopper. Clusters of 20 gates and two
  flops halve that. A first top plan with an 8 x 4 grid over the die put most
  points on the same channel rows and left a point of the south strip 92.7 um
  from any cluster, against a bar of 50 um; the top now places a cluster at
  the row point farthest from all others until none is beyond 45 um.
* The cells that the hopper's ports drive, or that drive them, take x1 or
  x2 at detailed placement: 83 cells in the base and 101 in the aging
  revision; 5 and 7 cells of functions the kit has only in xp sizes stay.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base hopper
     - Aging hopper
     - Top
   * - Utilization before (release 1.1)
     - 50.0%
     - 49.4%
     - \-
   * - Utilization with spares
     - 42.9% (3,700 of 8,620 um2)
     - 50.1% (4,320 of 8,620 um2)
     - \-
   * - Bar
     - 50.0%
     - 54.0%
     - \-
   * - Spare clusters, cells, area
     - 29, 696, 64.3 um2
     - 29, 696, 64.3 um2
     - 46, 1,104, 101.9 um2
   * - Largest distance to a cluster (bar)
     - 23.1 um (30)
     - 23.1 um (30)
     - 44.9 um (50)
   * - Reach of one fix
     - 45.6 um (two clusters)
     - 45.6 um
     - 44.9 um (one cluster)
   * - Setup at placement
     - +88.7 ps
     - +99.7 ps
     - \-
   * - Setup / hold at the ECO stage
     - +114.5 / +13.8 ps (one round)
     - +143.6 / +11.9 ps (no round)
     - +96.7 / +6.4 ps (both revisions)
   * - Router violations
     - 0
     - 0
     - 0

The floorplan check passed at placement and on the final layouts of every
level (``hopper-spares-final``, ``aging-spares-final``, ``top-spares-final``):
every spare cell and revision tie cell stands where the insertion placed it,
with its master and orientation, its inputs on its cluster's ties and its
flops on the chains. Its damaged copy with one spare gate removed is refused
(``FAIL spares: spare_copy_1 is missing``). The top's revision pairs read
0x01 and stand within 0.5 um of each other.

Not checked here
----------------

The top's hold of +6.4 ps is the flow's own extraction; sign-off's figures
are in run 049. The frozen floorplan of the aging revision, the equivalence
of the new netlists and every sign-off check are left to that run.
