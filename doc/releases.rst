Gossau-BHS releases
===================

Every release of Gossau-BHS ships both revisions, the base and the aging
revision, built in one floorplan with the same outline and pins. A release is
a commit that ``make signoff SIGNOFF_FLAGS=--release`` has judged from a clean
checkout with an empty build folder. That release run builds every level of
both revisions to GDS, runs the sign-off command with the release bars at
every configuration of the release (four up to release 1.2, six from release
1.3, nothing open, every recorded figure compared with the record), runs the own checks of both revisions and the abstract comparison,
and collects the hand-off. Each figure below names the run that made it, and
the runs are listed in `Runs <../runs/README.rst>`_. Setup is read at SS and hold at FF. Figures
through the SRAMs rest on typical-only views and are estimates.


Release 1.0
-----------

Release 1.0 is commit ``1e14164``. It is the first release of the block, the
base revision from the frozen RTL and the aging revision as an ECO in the
base's frozen floorplan, with the aging top the base top's layout over eight
aging hoppers.

Its layouts, views and base checks are those of release run 041, made from a
clean checkout of ``9b235ac``. The one commit between the two adds the last
aging bench case and changes no layout input. The aging configurations passed
the release bars on ``1e14164`` in run 042, where that case catches the aging
hopper's mutant 29. The layouts are also those of the first release run (runs
033 to 035, commit ``b1d6f14``), whose final DEFs are byte for byte the same
and whose GDS files differ only in the write dates of their headers. The
hand-off of run 041 holds 26 files a revision, and both revisions' abstracts
have the same outline and pins (271 at the hopper, 826 at the top).

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Base
     - Aging
     - Run
   * - Verdict with the release bars, hopper
     - ``SIGNOFF PASS``, 18 of 18 figures equal
     - ``SIGNOFF PASS``, 19 of 19 equal
     - 041, 042
   * - Verdict with the release bars, top
     - ``SIGNOFF PASS``, 19 of 19 equal
     - ``SIGNOFF PASS``, 20 of 20 equal
     - 041, 042
   * - Setup / hold, hopper
     - +148.7 / +11.8 ps
     - +87.6 / +10.8 ps
     - 041, 042
   * - Setup / hold, top
     - +81.6 / +10.3 ps
     - +59.4 / +10.3 ps
     - 041, 042
   * - Flat timing of the die, setup / hold
     - +88.5 / +10.3 ps
     - +71.8 / +10.3 ps
     - 041
   * - Hopper utilization (limit 56%)
     - 50.0%
     - 55.8%
     - 041, 030
   * - Hopper cells at synthesis
     - 28,482
     - 31,157
     - 041, 042
   * - Idle power against full load (limit 15%)
     - 13.1%
     - 14.3%
     - 041
   * - Static IR drop, hopper / top, worst rail
     - 0.40% / 2.37%
     - 0.40% / 2.37%
     - 041, 042
   * - Scan flops in 11 chains
     - 46,539
     - 52,771
     - 041
   * - Mutants caught, all / control, hopper
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 041, 042
   * - Line and branch coverage, hopper / top
     - 100% / 100%
     - 100% / 100%
     - 041, 042

The base column comes from run 041 and the aging column from run 042, except
flat timing, idle power and scan flops of the aging revision, which run 041
measured on the same layouts, and its utilization, which run 030 derived and
run 041 confirmed.


Release 1.1
-----------

Release 1.1 is commit ``9349acf``, judged in release run 047. It changes the
aging revision alone and keeps its behaviour at every port and register.
The base layouts are release 1.0's.

* The age unit's ages and counts get a clock gate apart from the slot
  count's. It opens at a slot start only when a list held a pointer or the
  enqueue stage was busy in the cycle before, which one register beside the
  gate holds, so an idle hopper clocks only its slot count at each slot start
  (DR-18 to DR-22). ``make aging-compare`` runs release 1.0's unit beside the
  new one and finds every register equal in two million random cycles. That
  is a simulation, not a proof.
* The aging hopper is synthesized in one build at high effort with the kit's
  xp cells free, in place of the best of four seeded builds. The gate change
  alone left 56.0% at high and at the highest effort (run 044).
* The revision holds itself to goals of its own below the specification's
  limits: utilization at most 54.0% and idle power at most 14.0%.
* The hand-off carries self-contained SDCs written from the final layouts,
  which ``make handoff-sdc-check`` reads back with the hand-off's netlist,
  Liberty and SPEF alone. Each whole sign-off record names its worst setup
  and hold paths.

The aging layouts were built from the files of commit ``919cb3a`` and judged
by whole sign-off runs that wrote the record (runs 045 and 046). Release run
047 then passed all four configurations with every figure within the
record, ran the own checks of both revisions and wrote a hand-off of 30 files
a revision, and its final DEFs equal those of the working checkout. Its lock
check found nothing to compare where the clean clone lay and was not
applicable, and it passed on the same files in runs 045 and 046.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure, aging revision
     - Release 1.1 (release 1.0)
     - Run
   * - Setup / hold, hopper
     - +141.3 / +11.3 ps (+87.6 / +10.8)
     - 045
   * - Setup / hold, top
     - +90.4 / +10.3 ps (+59.4 / +10.3)
     - 046
   * - Flat timing of the die, setup / hold
     - +55.7 / +10.3 ps (+71.8 / +10.3)
     - 046, 047
   * - Hopper utilization (own goal 54.0%)
     - 49.4% (55.8%)
     - 044, 047
   * - Hopper cells at synthesis
     - 28,836 (31,157)
     - 045
   * - Idle power (own goal 14.0%)
     - 13.96% (14.3%)
     - 046
   * - Static IR drop, hopper / top, worst rail
     - 0.41% / 2.37%
     - 045, 046
   * - Scan flops in 11 chains
     - 52,779
     - 046, 047
   * - Mutants caught, all / control, hopper / top
     - 29 of 30 / 16 of 20, 29 of 30 / 17 of 20
     - 045, 046
   * - Line and branch coverage, hopper / top
     - 100% / 100%
     - 045, 046

The new hopper survivor, mutant 110, only opens the new age gate at every
strobe, as release 1.0 did. No register or port shows it, only idle power
(run 045).


Release 1.2
-----------

Release 1.2 is commit ``3dbc363``, judged in release run 053 from a clean
checkout with the sign-off command's lock check applied. Its layouts are those
of run 052. It changes no port, register value, outline or pin, and puts into
the base layers of both revisions what a late fix in metal alone needs.

* Spare cells. A cluster holds 20 gates in the mix that this library's
  netlists use and a high and a low tie cell, with every input on a tie cell
  and every output open. Each hopper holds 29 clusters (a 5 x 5 grid and one
  beside each of the register block, pick, copy engine and footprint lists),
  654 cells and 49.0 um2, with every row point within 23.1 um of a cluster
  against 30 um. The top holds 45 clusters and 998 cells, every row point
  within 46.7 um against 50 um, kept 10 um off the hoppers' bus pins. The
  derivation is in the Gossau-BHS specification (Floorplan, Spare cells).
* Spare scan flops in the units' clusters alone, four in each of the hopper's
  four unit clusters and two in each of the top's four. The first plan had
  two in every cluster on the free-running clock, which took idle power to
  16.7% in the base and 16.8% in the aging revision (run 049). Three ways of
  gating their clock failed sign-off (run 051).
* The ``ID`` register's revision byte from eight pairs of tie cells behind
  ``bhs_top_revision``, one cell of each pair read, so a metal-only revision
  can set any bit. The value stays 0x01.
* One synthesis policy for both hoppers, high effort with the kit's xp cells
  free. The base hopper then fills 42.2% of the frozen core before spares,
  against 50.0% in release 1.1 (run 048). The cells next to the hopper's
  ports are sized to x1 or x2 at placement.
* The pins of both levels frozen with release 1.1. With the new netlists the
  pin planner had moved 150 hopper pins and 792 top pins, so the pin stages
  apply tables written from release 1.1's abstracts (run 048).
* A metal-only change flow. On release 1.2's aging layouts a spare buffer put
  into a hopper register input routed clean and passed the whole sign-off
  with base layers, pins and outline unchanged and no cell added, removed,
  resized or moved. The top's revision bit 0, moved by swapping the nets of
  its two tie cells, routed clean and passed the checks that a changed ``ID``
  leaves meaningful, which is no sign-off (run 054).

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Base
     - Aging
     - Run
   * - Verdict with the release bars, hopper / top
     - ``SIGNOFF PASS`` / ``SIGNOFF PASS``, every figure equal
     - ``SIGNOFF PASS`` / ``SIGNOFF PASS``, every figure equal
     - 053
   * - Setup / hold, hopper
     - +130.4 / +14.7 ps
     - +130.2 / +11.9 ps
     - 053
   * - Setup / hold, top
     - +107.8 / +11.9 ps
     - +82.8 / +11.9 ps
     - 053
   * - Flat timing of the die, setup / hold
     - +110.0 / +11.9 ps
     - +76.9 / +11.9 ps
     - 053
   * - Hopper utilization, spares counted
     - 42.7%
     - 49.9%
     - 053
   * - Hopper cells at synthesis
     - 23,951
     - 28,836
     - 053
   * - Idle power against full load
     - 14.3%
     - 13.9%
     - 053
   * - Static IR drop, hopper / top, worst rail
     - 0.40% / 2.37%
     - 0.40% / 2.37%
     - 053
   * - Scan flops in 11 chains
     - 46,675
     - 52,915
     - 053
   * - Mutants caught, all / control, hopper
     - 28 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
     - 053

The hand-off of run 053 holds 30 files a revision, each naming commit
``3dbc363`` and its configuration's verdict in the manifest. All four
abstracts equal release 1.1's in outline and pins, compared with a clean
build of ``9349acf`` (run 053). The Gossau-BHS integration notes give the
spare plan, the revision byte and how a metal-only change is made (Spare
cells and metal-only revisions).


Release 1.3
-----------

Release 1.3 is commit ``eed3cfa``, judged in release run 056 from a clean
clone with the lock check applied. It is the first functional change made in
metal alone. Both revisions' tops gain the sync-slip flag (Gossau-BHS
interface, Sync slips), and the revision byte becomes 0x02. The hoppers,
outline, pins and every cell and fill cell are release 1.2's.

* The RTL, model and testbench changes are patches in ``eco/rev02``, applied
  to copies of the base files and of the aging revision's copy.
* ``scripts/eco_derive.py`` finds the changed cones by simulating the patched
  top's netlist against release 1.2's routed netlist (one register changed,
  one added, two revision bits moved). It cuts them at nets of the layout,
  and synthesis maps them onto the spare cells' functions. The edit takes 20
  spare gates, 4 spare buffers and one spare flop by query and rewires 60 nets
  (run 055).
* Two new sign-off configurations, ``bhs_top-base-rev02`` and
  ``bhs_top-aging-rev02``, judge the edited tops with the same limits, a
  ``[frozen]`` table from release 1.2's routed top that keeps base layers,
  pins and outline, and goals of 6 slip cases and no miss.
* The masks that differed from release 1.2 were M2 to M7 and V1 to V6, in
  both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Base
     - Aging
     - Run
   * - Verdict with the release bars, hopper / edited top
     - ``SIGNOFF PASS`` / ``SIGNOFF PASS``, every figure equal
     - ``SIGNOFF PASS`` / ``SIGNOFF PASS``, every figure equal
     - 056
   * - Release 1.2's top, judged again
     - ``SIGNOFF PASS``, every figure equal
     - ``SIGNOFF PASS``, every figure equal
     - 056
   * - Frozen: cells added, removed, resized, moved
     - 0
     - 0
     - 056
   * - Setup / hold, edited top
     - +107.1 / +12.1 ps
     - +83.2 / +12.1 ps
     - 056
   * - Flat timing of the die, setup / hold
     - +110.3 / +12.1 ps
     - +76.9 / +12.1 ps
     - 056
   * - Static IR drop, edited top, worst rail
     - 2.37%
     - 2.37%
     - 056
   * - Idle power against full load
     - 14.3%
     - 13.9%
     - 056
   * - Bench ``slip_cases`` / ``slip_misses``
     - 6 / 0
     - 6 / 0
     - 056
   * - Mutants caught, all / control, edited top
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 056

The hand-off of release 1.3 holds the edited tops with the release 1.2
hoppers, each file naming its commit and its configuration's verdict in the
manifest.


Release 1.4
-----------

Release 1.4 is commit ``8cfa7bd``, judged in release run 059 from a clean
clone with the lock check applied, against the record that run 058 wrote on
the same layouts. It fixes the slot unit and lays the top out again in both
revisions. The hoppers, the outline, the pins and the floorplan are those of
releases 1.2 and 1.3.

* ``SLOT_STATUS``: the superframe count steps on the same condition that
  loads slot index 0 (a restart, or an advance whose next index is 0), so
  index and count change at the same clock edge. Release 1.3 stepped the
  count one edge later, and a read in that cycle returned index 0 with the
  count of the superframe before (Gossau-BHS interface, Top registers). The
  test ``slot_restart``, a patch beside the testbench, reads ``SLOT_STATUS``
  back to back across slot-0 starts and fails on release 1.3's RTL.
* The top is synthesized and laid out again from the committed flow files
  (5,489 cells at synthesis, 5,522 with revision 0x02's RTL). It needs a full
  mask set in both revisions.
* Revision 0x02 is derived again on the new routed top. The edit takes 11
  spare gates, four spare buffers and one spare flop and rewires 45 nets.
  Three of the buffers tap nets of the routed top that a patch gate reads
  more than 50 um from their drivers: the first derivation without them
  failed the electrical check with a slew of 0.415 ns (run 057). The masks
  that differ from the routed top are M2 to M7 and V1 to V6, in both
  revisions.
* The size check plans 24,000 cells a hopper and 14,000 at the top (at most
  36,000 and 21,000), the estimates of the Gossau-BHS requirements.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Base
     - Aging
     - Run
   * - Verdict with the release bars, hopper / routed top / edited top
     - ``SIGNOFF PASS`` at each, every figure equal to the record
     - ``SIGNOFF PASS`` at each, every figure equal to the record
     - 059
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - 0; 103
     - 0; 103
     - 059
   * - Setup / hold, edited top on the hoppers' views
     - +100.9 / +11.8 ps
     - +35.0 / +11.8 ps
     - 059
   * - Flat timing of the die, setup / hold
     - +90.5 / +11.3 ps
     - +44.7 / +11.3 ps
     - 059
   * - Clock tree: insertion, skew over the die, in a hopper
     - 435.7 / 67.0 / 28.1 ps
     - 435.7 / 62.5 / 41.9 ps
     - 059
   * - Static IR drop, edited top, worst rail
     - 2.37%
     - 2.37%
     - 059
   * - Idle power against full load
     - 14.4%
     - 14.0%
     - 059
   * - Bench ``slip_cases`` / ``slip_misses``
     - 6 / 0
     - 6 / 0
     - 059
   * - Mutants caught, all / control, edited top
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 059

The aging top's setup slack fell from +83.2 ps (release 1.3) to +35.0 ps on
the new layout. The hand-off of release 1.4 holds the edited tops with the
release 1.2 hoppers, each file naming its commit and its configuration's
verdict in the manifest.
