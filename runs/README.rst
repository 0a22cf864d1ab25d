Runs
====

Each row is a run that decided something. Its record, named by the run number,
gives the failing paths or report lines, the diagnosis, the fix that followed,
and what was not checked. Timing is at SS with 5% OCV (10% on the typical-only
SRAM views) and 40 ps of setup uncertainty, hold at FF. Figures that pass
through the SRAMs rest on their typical-only views and are estimates. A dash
means the run did not measure the figure. DRC counts markers outside the rules
that stock ASAP7 blocks break too.

.. list-table::
   :header-rows: 1
   :widths: 6 26 16 9 8 9 9 8 9

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - Hopper outline from the first synthesis (32 footprints)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 118.8 x 117.2 core
   * - 002
     - Hopper placed at SS (32 footprints)
     - detailed placement
     - +145.6
     - 0
     - -5.6 (ideal clocks)
     - 0
     - \-
     - 8,578
   * - 003
     - Hopper scan inputs open before stitching
     - scan stitching
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 004
     - Hopper grid pitch and the drop beside the 1R1W pins
     - power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 005
     - Hopper at FOOTPRINTS 24 (outline 114.48 um core)
     - detailed placement
     - +135.3
     - 0
     - -5.3 (ideal clocks)
     - 0
     - \-
     - 8,133
   * - 005
     - Top bump pitch and strap widths
     - power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 006
     - Top placed on the hopper's placed views
     - detailed placement
     - +125.8
     - 0
     - +15.3 (ideal clocks)
     - 2 edges (trial route)
     - \-
     - 1,570 (cells)
   * - 013
     - Hopper clock tree and the SRAM clock pins
     - clock tree
     - +100.5 (estimated wires)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 014
     - Hopper routing, SRAM pin access and port buffers
     - detailed route
     - +82.4
     - 0
     - +12.9
     - 0
     - 0 router
     - \-
   * - 015
     - Hopper final layout and whole sign-off
     - GDS, whole sign-off
     - +160.2
     - 0
     - +10.2
     - 0
     - 0
     - 4,505 (cells)
   * - 015
     - Top clock tree and routing, first pass
     - detailed route
     - see record
     - \-
     - \-
     - 0
     - \-
     - \-
   * - 016
     - Top routed on the resized hopper
     - GDS
     - +60.5
     - 0
     - +11.4
     - 0
     - 0 router
     - 2,055 (cells)
   * - 017
     - Whole sign-off of the routed top (stopped in DRC)
     - sign-off, incomplete
     - +43.5
     - 0
     - +13.2
     - 0
     - 2,598 in 81 of 292 windows
     - \-
   * - 021
     - Flat timing and clock tree of the routed die
     - own checks
     - -31.0
     - -54.1
     - -18.9
     - \-
     - \-
     - \-
   * - 022
     - Hopper grid over the bitmap SRAMs (sign-off ir on the trial layout)
     - sign-off, ir only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 023
     - Cause of the flat-timing misses (check fixed)
     - own checks
     - +36.9
     - 0
     - +12.8
     - \-
     - \-
     - \-
   * - 024
     - Whole sign-off of the frozen hopper (SIGNOFF PASS)
     - sign-off
     - +148.7
     - 0
     - +11.8
     - 0
     - 0 in 36 of 144 windows
     - 4,537 (cells)
   * - 025
     - Whole sign-off of the frozen top (SIGNOFF PASS), flat timing and clock tree
     - sign-off, own checks
     - +81.6 (flat +88.5)
     - 0
     - +10.3 (flat +10.3)
     - 0
     - 0 in 292 of 1,458 windows
     - 1,742 (cells)
   * - 026
     - Hopper mutants against the bench (two survivors caught, five argued)
     - sign-off, mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 027
     - Top mutants against the bench (one survivor caught, four argued)
     - sign-off, mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 028
     - Whole sign-off of the hopper on the final bench (SIGNOFF PASS)
     - sign-off
     - +148.7
     - 0
     - +11.8
     - 0
     - 0 in 36 of 144 windows
     - 4,537 (cells)
   * - 029
     - Whole sign-off of the top on the final bench (SIGNOFF PASS)
     - sign-off
     - +81.6
     - 0
     - +10.3
     - 0
     - 0 in 292 of 1,458 windows
     - 1,742 (cells)

   * - 030
     - Aging hopper in the frozen core (three synthesis settings)
     - scan stitching
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,814 (cells, 55.8%)
   * - 031
     - First whole sign-off of the aging hopper, before its clock gates (SIGNOFF PASS)
     - sign-off
     - +89.5
     - 0
     - +12.5
     - 0
     - 0 in 36 of 144 windows
     - 5,070 (cells)
   * - 032
     - Idle power of the aging revision: 15.0%, then 14.2% with clock gates
     - own checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 033
     - Release run, base hopper (SIGNOFF PASS)
     - sign-off
     - +148.7
     - 0
     - +11.8
     - 0
     - 0 in 36 of 144 windows
     - 4,537 (cells)
   * - 034
     - Release run, base top (SIGNOFF PASS)
     - sign-off
     - +81.6
     - 0
     - +10.3
     - 0
     - 0 in 292 of 1,458 windows
     - 1,742 (cells)
   * - 035
     - Release run, aging hopper (SIGNOFF FAIL, mutants 25 of 30)
     - sign-off
     - +87.6
     - 0
     - +10.8
     - 0
     - 0 in 36 of 144 windows
     - 5,062 (cells)
   * - 036
     - Aging hopper on the bench with footprint 11 (SIGNOFF PASS)
     - sign-off
     - +87.6
     - 0
     - +10.8
     - 0
     - 0 in 36 of 144 windows
     - 5,062 (cells)
   * - 037
     - Aging top over the aging hoppers (SIGNOFF PASS)
     - sign-off
     - +59.4
     - 0
     - +10.3
     - 0
     - 0 markers in 292 of 1,458 windows
     - 1,742 (cells)
   * - 038
     - Release bars: base hopper SIGNOFF PASS, base top stopped in DRC
     - sign-off
     - +148.7 / +81.6
     - 0
     - +11.8 / +10.3
     - 0
     - 0 in 36 of 144 / stopped
     - \-
   * - 039
     - Aging bench: sweep of every footprint; seven hand-applied mutants of the age unit and boost test fail it
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 040
     - Release bars: base top SIGNOFF PASS
     - sign-off
     - +81.6
     - 0
     - +10.3
     - 0
     - 0 markers in 292 of 1,458 windows
     - 1,742 (cells)
   * - 041
     - Release run with the release bars from a clean checkout: all four configurations SIGNOFF PASS
     - GDS, sign-off
     - +148.7 / +81.6 / +87.6 / +59.4
     - 0
     - +11.8 / +10.3 / +10.8 / +10.3
     - 0
     - 0 in the drawn windows at all four
     - \-
   * - 042
     - Release bars at the aging hopper and top on the last bench case: SIGNOFF PASS
     - sign-off
     - +87.6 / +59.4
     - 0
     - +10.8 / +10.3
     - 0
     - 0 in the drawn windows
     - \-
   * - 043
     - Area of release 1.0's aging hopper by unit, and its worst paths
     - synthesis, sign-off reports
     - +87.6
     - \-
     - \-
     - \-
     - \-
     - age unit 445, pick +130 over the base
   * - 044
     - Release 1.1 attempts: the age unit's gate change at high and highest
       effort (56.0%), and one build with the xp cells free (49.4%) to GDS
     - ECO stage, aging top ECO stage
     - +131.9 / +38.3
     - 0
     - +11.8 / +12.9
     - 0
     - 0 (router)
     - 4,256 of 8,620 (49.4%)
   * - 045
     - Release 1.1 aging hopper, whole sign-off with the record written: SIGNOFF PASS
     - sign-off
     - +141.3
     - 0
     - +11.3
     - 0
     - 0 in the drawn windows
     - 4,673 cells
   * - 046
     - Release 1.1 aging top, whole sign-off with the record written: SIGNOFF PASS;
       own checks of the revision (idle power 13.96%)
     - sign-off
     - +90.4
     - 0
     - +10.3
     - 0
     - 0 in the drawn windows
     - \-
   * - 047
     - Release 1.1 release run from a clean checkout of ``9349acf`` with the
       release bars: SIGNOFF PASS at all four, own checks, hand-off
     - sign-off
     - +148.7 / +81.6 / +141.3 / +90.4
     - 0
     - +11.8 / +10.3 / +11.3 / +10.3
     - 0
     - 0 in the drawn windows at all four
     - \-
   * - 048
     - Release 1.2 layouts: spare clusters, one synthesis policy, port stages at
       x1, pins frozen with release 1.1, four attempts to GDS
     - ECO stage, all four
     - +135.8 / +87.4 / +132.2 / +96.3
     - 0
     - +15.2 / +15.3 / +13.2 / +13.5
     - 2 (top)
     - 0 (router)
     - 3,700 / 4,320 of 8,620 (42.9% / 50.1%)
   * - 049
     - Release 1.2 with spare flops on the free clock, whole sign-off with the
       record written: SIGNOFF PASS at all four; base idle power 16.7% (fails)
     - sign-off
     - +155.0 / +136.8 / +94.6 / +128.8
     - 0
     - +15.0 / +7.9 / +15.1 / +14.3
     - 0
     - 0 in the drawn windows at all four
     - 4,047 / 4,728 cells (um2)
   * - 050
     - Metal-only trial on copies of run 048's aging hopper and top: a spare
       buffer into a register input, revision bit 0 moved; frozen base layers
     - sign-off (hopper), partial (top)
     - +87.4 / +96.3
     - 0
     - +15.3 / +13.5
     - 0
     - 0 (router)
     - \-
   * - 051
     - Spare flops on the units' gated clocks (idle 13.1%, equivalence
       undecided on 6 hopper and 21 top spare flops) and behind a tied-off
       gate (104 unconstrained endpoints); reverted to run 049's flow
     - sign-off (partial)
     - +153.7 / +129.2 / +75.6 / +39.8 (flow)
     - 0
     - +15.2 / +15.6 / +8.5 / +8.5 (flow)
     - 0
     - \-
     - \-
   * - 052
     - Release 1.2 with the spare flops in the units' clusters only (16 per
       hopper, 8 at the top), layouts and whole sign-off with the record
       written: SIGNOFF PASS at all four, idle power 14.3% / 13.9%
     - sign-off
     - +130.4 / +107.8 / +130.2 / +82.8
     - 0
     - +14.7 / +11.9 / +11.9 / +11.9
     - 0
     - 0 in the drawn windows at all four
     - 4,048 / 4,713 cells (um2)
   * - 053
     - Release 1.2, the release run from a clean checkout of ``3dbc363``
       with the lock applied: SIGNOFF PASS with the release bars at all
       four, every recorded figure equal, own checks, abstracts and
       hand-off
     - sign-off
     - +130.4 / +107.8 / +130.2 / +82.8
     - 0
     - +14.7 / +11.9 / +11.9 / +11.9
     - 0
     - 0 in the drawn windows at all four
     - 4,048 / 4,713 cells (um2)
   * - 054
     - Metal-only trial on release 1.2's aging layouts: a spare buffer into
       a hopper register input, routed clean, whole sign-off SIGNOFF PASS
       with its record written (first run failed only the record); the
       top's revision bit 0 moved by a net swap, partial checks pass; frozen
       base layers, pins and outline unchanged
     - sign-off
     - +130.2
     - 0
     - +11.6
     - 0
     - 0 in the drawn windows
     - 4,713 cells (um2)
   * - 055
     - Revision 0x02 (release 1.3): the sync-slip flag derived from the
       patched RTL and made in metal on release 1.2's routed tops, 20 spare
       gates, 4 spare buffers and a spare flop; whole sign-off of both new
       configurations with the record written, SIGNOFF PASS; frozen base
       layers, pins and outline unchanged
     - sign-off
     - +107.1 / +83.2
     - 0
     - +12.1 / +12.1
     - 0
     - 0 in the drawn windows
     - 1,889 / 1,889 cells (um2)
   * - 056
     - Release 1.3, the release run from a clean clone of ``eed3cfa`` with
       the lock applied: release 1.2's layouts rebuilt byte for byte, the
       revision 0x02 edit on both tops, SIGNOFF PASS with the release bars
       at all six, every recorded figure equal, own checks, spare checks,
       abstract and mask comparisons and hand-off
     - sign-off
     - +130.4 / +107.1 / +130.2 / +83.2
     - 0
     - +14.7 / +12.1 / +11.9 / +12.1
     - 0
     - 0 in the drawn windows at all six
     - 4,048 / 4,713 cells (um2)

Runs 007 to 012 and 018 to 020 are the first runs of the own checks, the idle
power after clock gating, the mutants and the coverage. Their figures are in each
run's own record.

``signoff.csv`` holds the figures of the last whole sign-off run of each
configuration. The sign-off command writes it (``--record``, in ``make
hopper-signoff``, ``make top-signoff``, ``make aging-hopper-signoff`` and
``make aging-top-signoff``), and it is committed as written. Every row of
the six release configurations comes from run 058, the layouts of the
release 1.4 candidate (the hoppers' rows equal run 052's); the rows of
``bhs_hopper-aging-metal-trial`` come from the metal-only trial of run 054
(``make metal-trial-hopper-signoff``), which no release target reads. Release 1.3's record was run 055's rows
for the edited tops and run 052's for the other four; run 049's rows were
those of the first spare plan, and release 1.1's those of runs 033, 034, 045
and 046. With
``SIGNOFF_FLAGS=--release`` the same targets run the release bars, which compare every figure with this record instead of
writing it. Runs 038, 040, 041 and 042 found every figure equal, and run 047
every figure within the record at all four configurations, run 053 (release
1.2) every figure equal at all four, run 056 (release 1.3) every figure
equal at all six, and run 059 (release 1.4) every figure equal at all six.

A record's Worst paths section is printed by ``python3 scripts/worst_paths.py --rst FOLDER...``, given the output folders of its whole sign-off runs.

Run 057 (commits ``c2a5037`` to ``9148fcf``): the slot unit's fix, the top
laid out again and revision 0x02 derived again, in a working build; not
signed off, and its figures are not in ``runs/signoff.csv``
(`057 <057-slot-status-fix-new-top.rst>`_).

Run 058 (commit ``5d9bc18``): ``make signoff`` in an empty build folder,
``SIGNOFF PASS`` at all six configurations without the release bars, and
the record written for all six
(`058 <058-release-14-record.rst>`_).

Run 059 (commit ``8cfa7bd``): the release run of release 1.4 from a clean
clone, ``SIGNOFF PASS`` with the release bars at all six configurations,
every recorded figure equal to run 058's
(`059 <059-release-14-run.rst>`_).
