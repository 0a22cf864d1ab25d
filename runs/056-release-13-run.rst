056 Release 1.3: the release run from a clean clone, lock applied
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``eed3cfa`` with an empty build folder, beside the locked limits and bench
that the sign-off command compares with. It took 103 minutes (20:00 to
21:44) and ended with exit code 0. The run built release 1.2's layouts of
both levels and revisions from the committed flow files, derived the
revision 0x02 change from the patched RTL, and applied it to both tops. It
then judged all six configurations with the release bars. It also ran the
own checks of both revisions on release 1.2's and on the edited tops, the
spare checks with the edit list and its fault, the abstract and mask
comparisons, and the hand-off of release 1.3::

    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS bhs_top-base-rev02: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS bhs_top-aging-rev02: 32 passed; not applicable: antenna, faults

The layouts came out byte for byte as in the working build. Release 1.2's
base top DEF and both edited tops' DEFs equal those of run 055. So the
edit took the same spares and routed the same wires.

The lock check was applied at all six (0 of 12 locked files missing or
changed, no pending row off the locked list, and at the two configurations
named like the locked limits files, every such file included). Every
recorded figure was compared with the record and every one was equal, not
only within its tolerance. Release 1.2's four configurations were compared
with run 052's rows, and the two new ones with run 055's::

    bhs_hopper-base      PASS  record  18 of 18 items passed   lock  3 of 3
    bhs_top-base         PASS  record  19 of 19 items passed   lock  3 of 3
    bhs_top-base-rev02   PASS  record  21 of 21 items passed   lock  2 of 2
    bhs_hopper-aging     PASS  record  19 of 19 items passed   lock  2 of 2
    bhs_top-aging        PASS  record  20 of 20 items passed   lock  2 of 2
    bhs_top-aging-rev02  PASS  record  22 of 22 items passed   lock  2 of 2

The chains of the run::

    PASS hopper-gds (95 s)              PASS hopper-signoff (1473 s)        PASS aging-hopper-signoff (1816 s)
    PASS top-gds (98 s)                 PASS top-signoff (1635 s)           PASS aging-top-signoff (1702 s)
    PASS aging-gds (129 s)              PASS rev02-top-signoff (1619 s)     PASS rev02-aging-top-signoff (1721 s)
    PASS aging-top-gds (46 s)           PASS rev02-spares-final (11 s)      PASS rev02-aging-own-checks (120 s)
    PASS rev02-rtl (0 s)                PASS rev02-spares-final-fault (5 s) PASS rev02-abstracts-compare (0 s)
    PASS rev02-gds (138 s)              PASS own-checks (113 s)             PASS rev02-masks (74 s)
    PASS rev02-views (22 s)             PASS rev02-own-checks (120 s)       PASS handoff (36 s)

(21 of the 37 lines; all 37 passed, with the views, the spare and floorplan
checks of release 1.2's layouts, the own checks' faults and the frozen grid
of the aging hopper.)

Figures of the edited tops
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bhs_top-base-rev02``
     - ``bhs_top-aging-rev02``
   * - Setup / hold on the hoppers' views
     - +107.1 / +12.1 ps
     - +83.2 / +12.1 ps
   * - Frozen: base layers, pins, outline
     - 0 changes each; 0 cells added, removed, resized or moved
     - the same
   * - Nets rerouted (the frozen check's count)
     - 173
     - 188
   * - Equivalence, RTL, gate-level runs, DRC, LVS
     - pass (DRC 0 in the drawn windows)
     - pass (DRC 0 in the drawn windows)
   * - Static IR drop, VDD / VSS
     - 2.18% / 2.37%
     - 2.18% / 2.37%
   * - Coverage, lines / branches
     - 100% (932) / 100% (430)
     - 100% (1,013) / 100% (466)
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Bench ``slip_cases`` / ``slip_misses``
     - 6 / 0
     - 6 / 0
   * - Flat timing, setup / hold (own check)
     - +110.3 / +12.1 ps
     - +76.9 / +12.1 ps
   * - Clock tree: insertion, skew over the die, in a hopper
     - 454.8 / 81.0 / 28.1 ps
     - 454.8 / 76.6 / 41.9 ps
   * - Idle power against full load
     - 14.3% (limit 15%)
     - 13.9% (own limit 14%)
   * - Scan shift, flops in 11 chains
     - 46,675
     - 52,915

The hoppers' and release 1.2's tops' figures are those of run 053, every one
equal to the record. The mutant survivors are release 1.2's in all six draws,
and no mutant lay in the new logic.

Spares, abstracts and masks
---------------------------

::

    PASS spares: 45 clusters, 998 cells (25 taken by the edit list), 8 flops stitched, 2076 tied pins, largest distance 46.7 um, ...
    PASS revision: 8 bits read as 0x02, each pair within 0.4 um
    FAIL spares: spare_f32_4/A is on rev02_17__drive, driven by spare_f32_2, no tie cell of cluster f32
    refused as it must be
    abstracts-compare: bhs_top (826 pins): same outline and pins, release-1.2 build/top/views/bhs_top.lef against rev02 build/rev02/top/views/bhs_top.lef PASS
    abstracts-compare: bhs_top (826 pins): same outline and pins, release-1.2-aging build/aging/top/views/bhs_top.lef against rev02-aging build/rev02/aging_top/views/bhs_top.lef PASS
    base: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    aging: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing

Hand-off
--------

``build/handoff`` holds 30 files a revision: the release 1.2 hopper and the
edited top, each with GDS (the top's with the hoppers merged), netlist, LEF,
Liberty at SS, TT and FF, SPEF, SDCs of both modes at SS and FF, and the
sign-off report with its excerpt. Every row of the manifest names commit
``eed3cfa``, and its sign-off column gives the verdicts of
``bhs_hopper-base``, ``bhs_top-base-rev02``, ``bhs_hopper-aging`` and
``bhs_top-aging-rev02``, all PASS.

Not run or not checked
----------------------

* DRC ran only in the windows that the sign-off command draws (292 of 1,458
  at a top), as in every release.
* The commits after ``eed3cfa`` change the picture script and add a make
  target for the edit's picture, which no layout stage or sign-off reads,
  and add the picture, the runs, the README and the documents.
