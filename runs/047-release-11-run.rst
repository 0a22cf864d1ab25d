047 Release 1.1: the release run from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``9349acf`` with an empty build folder, in 165 minutes, and ended with
exit code 0. It built every level of both revisions to GDS, judged all four
configurations with the release bars, ran the own checks of both revisions,
the abstract comparison and the hand-off::

    SIGNOFF PASS bhs_hopper-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 31 passed; not applicable: lock, antenna, faults

Every recorded figure lay within the record::

    bhs_hopper-base   PASS  record       18 of 18 items passed, 0 s
    bhs_top-base      PASS  record       19 of 19 items passed, 0 s
    bhs_hopper-aging  PASS  record       19 of 19 items passed, 0 s
    bhs_top-aging     PASS  record       20 of 20 items passed, 0 s

The chains of the run::

    PASS hopper-gds (275 s)
    PASS hopper-final-views (73 s)
    PASS top-gds (274 s)
    PASS top-views (27 s)
    PASS aging-gds (236 s)
    PASS aging-final-views (34 s)
    PASS aging-top-gds (85 s)
    PASS aging-top-views (26 s)
    PASS hopper-signoff (3171 s)
    PASS top-signoff (4868 s)
    PASS hopper-check (22 s)
    PASS own-checks (372 s)
    PASS own-checks-fault (332 s)
    PASS aging-hopper-signoff (3508 s)
    PASS aging-top-signoff (4969 s)
    PASS aging-check (20 s)
    PASS aging-own-checks (312 s)
    PASS aging-frozen-grid (3 s)
    PASS aging-frozen-grid-fault (5 s)
    PASS abstracts-compare (1 s)
    PASS abstracts-compare-fault (1 s)
    PASS handoff (92 s)

The own checks of the base and of the aging revision (release 1.1's own goals
of 14.0% idle power and 54.0% utilization among them)::

    scan-shift hopper: 4 of 4 chains shift, 5622 of 5622 scan flops, lengths 1405/1406/1405/1406 PASS
    scan-shift top: 11 of 11 chains shift, 46539 of 46539 scan flops, lengths 5620/5624/5620/5624/5620/5624/5620/5624/736/736/91 PASS
    scan-shift hopper: 4 of 4 chains shift, 6402 of 6402 scan flops, lengths 1600/1601/1600/1601 PASS
    scan-shift top: 11 of 11 chains shift, 52779 of 52779 scan flops, lengths 6400/6404/6400/6404/6400/6404/6400/6404/736/736/91 PASS
    PASS utilization: 49.4% (4256 um2 of cells over 8620 um2 outside macros and halos)
    xprop: no control output unknown in 10934 cycles after reset PASS
    slvt-share: SLVT share bhs_hopper 1.4%, bhs_top 8.4%, die 1.8% (limit 35%) PASS
    flat-timing: worst setup 88.5 ps (func SS), worst hold 10.3 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 463.7 ps (limit 600), skew 86.1 ps over the die (limit 100), 39.8 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 13.1% of full load (limit 15%) PASS
    xprop: no control output unknown in 10934 cycles after reset PASS
    slvt-share: SLVT share bhs_hopper 1.6%, bhs_top 8.4%, die 2.0% (limit 35%) PASS
    flat-timing: worst setup 55.7 ps (func SS), worst hold 10.3 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 463.7 ps (limit 600), skew 83.9 ps over the die (limit 100), 48.7 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 14.0% of full load (limit 14%) PASS

The final DEFs of the clean build are byte for byte those of the working
checkout: the base's are release 1.0's, and the aging revision's those of
runs 045 and 046. The hand-off wrote 30 files a revision, with the
self-contained SDCs written from the final layouts and checked on the way.

What was not checked
--------------------

The sign-off command's lock check found nothing to compare where the clean
clone lay, and was not applicable in this run. It passed in runs 045 and 046
on the same files. DRC ran on the windows that the command draws, as in every run.
