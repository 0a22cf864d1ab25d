059 Release 1.4: the release run from a clean clone, lock applied
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``8cfa7bd`` with an empty build folder, beside the locked limits and bench
that the sign-off command compares with. It took 118 minutes (17:55 to
19:52) and ended with exit code 0. The run built both levels of both
revisions to GDS from the committed flow files, derived revision 0x02's
change from the patched RTL and applied it to both tops, judged all six
configurations with the release bars, and ran the own checks of both
revisions on the routed and on the edited tops, the spare checks with the
edit list and its fault, the abstract and mask comparisons and the hand-off
of release 1.4::

    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS bhs_top-base-rev02: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS bhs_top-aging-rev02: 32 passed; not applicable: antenna, faults

The lock check was applied at all six and passed (3 of 3 items at the two
configurations named like the locked limits files, 2 of 2 at the others).
The record check compared every recorded figure with run 058's rows and
every one was equal, not only within its tolerance::

    bhs_hopper-base      PASS  record  18 of 18 items passed
    bhs_top-base         PASS  record  19 of 19 items passed
    bhs_top-base-rev02   PASS  record  21 of 21 items passed
    bhs_hopper-aging     PASS  record  19 of 19 items passed
    bhs_top-aging        PASS  record  20 of 20 items passed
    bhs_top-aging-rev02  PASS  record  22 of 22 items passed

The routed base top's DEF and both edited tops' DEFs are byte for byte those
of run 058, so the edit took the same spares and routed the same wires.
The own checks gave run 058's figures::

    flat-timing: worst setup 90.5 ps (func SS), worst hold 11.3 ps (func FF) PASS        (edited base top)
    flat-timing: worst setup 44.7 ps (func SS), worst hold 11.3 ps (func FF) PASS        (edited aging top)
    clock-tree: insertion 435.7 ps, skew 67.0 ps over the die, 28.1 ps in a hopper PASS   (edited base top)
    clock-tree: insertion 435.7 ps, skew 62.5 ps over the die, 41.9 ps in a hopper PASS   (edited aging top)
    idle-power: idle at 14.4% of full load (limit 15%) PASS                                (base)
    idle-power: idle at 14.0% of full load (limit 14%) PASS                                (aging)
    scan-shift top: 11 of 11 chains shift, 46675 of 46675 scan flops PASS                  (base; aging 52915 of 52915)
    PASS spares: 47 clusters, 1042 cells (16 taken by the edit list), 8 flops stitched, 2185 tied pins, largest distance 48.7 um
    PASS spares: 29 clusters, 654 cells, 16 flops on chains, 1379 tied pins, largest distance 23.1 um   (hopper)
    PASS utilization: 42.7% (base hopper), 49.9% (aging hopper)

The chains of the run (all 38 lines passed; 21 shown)::

    PASS hopper-gds (83 s)              PASS hopper-signoff (1144 s)        PASS aging-hopper-signoff (1381 s)
    PASS top-gds (73 s)                 PASS top-signoff (1796 s)           PASS aging-top-signoff (1965 s)
    PASS aging-gds (79 s)               PASS rev02-top-signoff (2212 s)     PASS rev02-aging-top-signoff (2462 s)
    PASS aging-top-gds (37 s)           PASS rev02-spares-final (17 s)      PASS rev02-aging-own-checks (376 s)
    PASS rev02-rtl (0 s)                PASS rev02-spares-final-fault (12 s) PASS rev02-abstracts-compare (2 s)
    PASS rev02-gds (93 s)               PASS own-checks (196 s)             PASS rev02-masks (160 s)
    PASS rev02-views (15 s)             PASS rev02-own-checks (180 s)       PASS handoff (56 s)

Masks: 12 of 46 layers differ between the routed and the edited top (M2 to
M7, V1 to V6), within x = 48.5 to 407.7 um and y = 121.1 to 251.8 um, in both
revisions; every cell placement is equal. Abstracts: 826 pins equal, base
against aging and routed against edited, and the hoppers' 271 pins base
against aging.

Hand-off: ``build/handoff`` holds the release 1.2 hoppers and the edited
tops, 30 files a revision; every row of the manifest names commit
``8cfa7bd`` and the verdicts of ``bhs_hopper-base``, ``bhs_top-base-rev02``,
``bhs_hopper-aging`` and ``bhs_top-aging-rev02``, all PASS.

Not run or not checked
----------------------

* DRC ran only in the windows that the sign-off command draws, as in every
  release.
* The top's abstracts were not compared with release 1.3's build.
* ``.ci/run`` ran on a clean clone of the following commit, which differs
  from ``8cfa7bd`` only in documents and pictures (see the README).
* The commits after ``8cfa7bd`` add the pictures, the run records, the
  README and the documents; no layout stage or sign-off reads them.
