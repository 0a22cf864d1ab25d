053 Release 1.2: the release run from a clean checkout, lock applied
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``3dbc363`` with an empty build folder, beside the locked limits and bench
that the sign-off command compares with, in 96 minutes (13:29 to 15:05), and
ended with exit code 0. The commits after ``c69fb33``, whose flow files made
run 052's layouts, change only the specification, the integration notes, the
pictures, the runs and the README. The run built every level of both revisions
to GDS, judged all four configurations with the release bars, ran the own
checks of both revisions, the spare checks on the placed and final layouts,
the abstract comparison and the hand-off::

    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults

The lock check was applied at all four, where run 047 found nothing to
compare::

    bhs_hopper-base   PASS  lock   3 of 3 items passed (0 of 12 locked files are missing or changed;
                                   0 pending rows are not on the locked list; 0 locked limits files
                                   of this name are not included)
    bhs_top-base      PASS  lock   3 of 3 items passed (the same three)
    bhs_hopper-aging  PASS  lock   2 of 2 items passed (files, pending)
    bhs_top-aging     PASS  lock   2 of 2 items passed (files, pending)

Every recorded figure was compared with run 052's record and every one is
equal, not only within its tolerance::

    bhs_hopper-base   PASS  record  18 of 18 items passed
    bhs_top-base      PASS  record  19 of 19 items passed
    bhs_hopper-aging  PASS  record  19 of 19 items passed
    bhs_top-aging     PASS  record  20 of 20 items passed

The chains of the run::

    PASS hopper-gds (115 s)
    PASS hopper-final-views (18 s)
    PASS top-gds (80 s)
    PASS top-views (10 s)
    PASS aging-gds (104 s)
    PASS aging-final-views (18 s)
    PASS aging-top-gds (51 s)
    PASS aging-top-views (12 s)
    PASS hopper-signoff (1680 s)
    PASS top-signoff (2861 s)
    PASS hopper-check (9 s)
    PASS hopper-spares-final (4 s)
    PASS top-spares-check (6 s)
    PASS top-spares-final (11 s)
    PASS own-checks (190 s)
    PASS own-checks-fault (172 s)
    PASS aging-hopper-signoff (2087 s)
    PASS aging-top-signoff (2963 s)
    PASS aging-check (13 s)
    PASS aging-spares-final (5 s)
    PASS aging-own-checks (220 s)
    PASS aging-frozen-grid (2 s)
    PASS aging-frozen-grid-fault (3 s)
    PASS abstracts-compare (1 s)
    PASS abstracts-compare-fault (0 s)
    PASS handoff (56 s)

The layout stages repeat the working checkout's: the final DEFs of the base
and aging hoppers and of the aging top that a later build in the working checkout made from the
same files are byte for byte this run's. The release run at the same place
but from commit ``9d678f4``, started earlier, had reached the
same final DEFs before the machine was replaced and it was lost.

Sign-off report excerpts
------------------------

The hand-off's excerpts (``scripts/signoff_excerpt.py``, one per
configuration)::

    bhs_hopper-base PASS, signoff 1.6d, report written 2026-12-21T14:04:01Z
    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      cell_area_um2 = 4048.14     die_area_um2 = 13604.9     power_mw = 54.1127
      setup_slack_ns = 0.130412   hold_slack_ns = 0.014714   synth_cells = 23951
      bench_ingress_pct = 100     bench_copy_pct = 100       bench_first_copy_cycles = 7
      bench_contention_copy_pct = 100                        wire_length_um = 167761

    bhs_top-base PASS, signoff 1.6d, report written 2026-12-21T14:51:46Z
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
      cell_area_um2 = 1888.68     die_area_um2 = 141019      power_mw = 435.76
      setup_slack_ns = 0.107788   hold_slack_ns = 0.011923   synth_cells = 5493
      exceptions = 14             excepted_endpoints = 344   max_delays_ns = 11.25

    bhs_hopper-aging PASS, signoff 1.6d, report written 2026-12-21T14:10:47Z
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
      cell_area_um2 = 4713.39     die_area_um2 = 13604.9     power_mw = 54.1777
      setup_slack_ns = 0.13017    hold_slack_ns = 0.011895   synth_cells = 28836
      bench_boost_lag_slots = 0   bench_copy_pct = 100       wire_length_um = 202783

    bhs_top-aging PASS, signoff 1.6d, report written 2026-12-21T15:00:14Z
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults
      cell_area_um2 = 1888.68     die_area_um2 = 141019      power_mw = 436.276
      setup_slack_ns = 0.08281    hold_slack_ns = 0.011923   synth_cells = 5493

(The excerpts print one figure a line; here they stand three to a line.)

From the reports' check items::

    bhs_hopper-base   ir drop/VDD 0.40314 %, drop/VSS 0.379 % (at most 0.5)
                      mutants all 28 of 30 caught, control 17 of 20
                      drc deck ran 258 rules, 0 markers
    bhs_top-base      ir drop/VDD 2.1823 %, drop/VSS 2.3673 % (at most 2.5)
                      mutants all 29 of 30, control 17 of 20; drc 0 markers
    bhs_hopper-aging  ir 0.40314 % / 0.379 %; mutants 29 of 30, control 16 of 20; drc 0 markers
    bhs_top-aging     ir 2.1849 % / 2.3701 %; mutants 29 of 30, control 17 of 20; drc 0 markers

Own checks
----------

The base, then the aging revision (its own goals of 54.0% utilization and
14.0% idle power)::

    scan-shift top: 11 of 11 chains shift, 46675 of 46675 scan flops PASS
    slvt-share: SLVT share bhs_hopper 1.3%, bhs_top 7.2%, die 1.7% (limit 35%) PASS
    flat-timing: worst setup 110.0 ps (func SS), worst hold 11.9 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 454.2 ps (limit 600), skew 81.1 ps over the die (limit 100), 28.1 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 14.3% of full load (limit 15%) PASS
    PASS utilization: 42.7% (3685 um2 of cells over 8620 um2 outside macros and halos)
    PASS spares: 29 clusters, 654 cells, 16 flops on chains, 1379 tied pins, largest distance 23.1 um, fix reach 45.6 um (gates) and 116.1 um (flops), 654 cells where the insertion placed them
    PASS spares: 45 clusters, 998 cells, 8 flops stitched, 2123 tied pins, largest distance 46.7 um, fix reach 46.7 um (gates) and 428.5 um (flops), 1014 cells where the insertion placed them
    PASS revision: 8 bits read as 0x01, each pair within 0.4 um

    scan-shift top: 11 of 11 chains shift, 52915 of 52915 scan flops PASS
    slvt-share: SLVT share bhs_hopper 1.5%, bhs_top 7.2%, die 1.8% (limit 35%) PASS
    flat-timing: worst setup 76.9 ps (func SS), worst hold 11.9 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 454.2 ps (limit 600), skew 76.7 ps over the die (limit 100), 41.9 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 13.9% of full load (limit 14%) PASS
    PASS utilization: 49.9% (4305 um2 of cells over 8620 um2 outside macros and halos)
    PASS spares: 29 clusters, 654 cells, 16 flops on chains, 1379 tied pins, largest distance 23.1 um, fix reach 45.6 um (gates) and 120.6 um (flops), 654 cells where the insertion placed them

The abstracts of both revisions have the same outline and pins (271 at the
hopper, 826 at the top), and the two hoppers' final layouts the same 9
macros, 2,094 taps and supply nets. The hand-off wrote 30 files a revision
and a manifest of 60 rows, each naming commit ``3dbc363`` and the verdict of
the configuration that judged it.

What was not checked
--------------------

Release 1.1's abstracts
-----------------------

After the run, release 1.1's views were built again from a clean checkout of
``9349acf`` (commit of release 1.1) and each of this run's four abstracts was
compared with its release 1.1 counterpart::

    python3 scripts/compare_abstracts.py --names rel11,rel12 REL11_LEF REL12_LEF
    abstracts-compare: bhs_hopper (271 pins): same outline and pins, ... hopper/views_final/bhs_hopper.lef PASS
    abstracts-compare: bhs_hopper (271 pins): same outline and pins, ... aging/hopper/views_final/bhs_hopper.lef PASS
    abstracts-compare: bhs_top (826 pins): same outline and pins, ... top/views/bhs_top.lef PASS
    abstracts-compare: bhs_top (826 pins): same outline and pins, ... aging/top/views/bhs_top.lef PASS

What was not checked
--------------------

DRC ran on the windows that the sign-off command draws, as in every run. The
SRAMs' timing and power rest on typical-only views.
