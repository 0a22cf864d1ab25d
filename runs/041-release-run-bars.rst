041 Release run with the release bars, from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``9b235ac`` with an empty build folder, on this machine (15 cores, 47 GB), in
2 hours 51 minutes, and ended ``rc=0``. It built every level of both
revisions to GDS, ran the sign-off command with the release bars at all four
configurations, the own checks of both revisions, the abstract comparison
and the hand-off. The release bars allow nothing open and compare every
recorded figure with ``runs/signoff.csv``, which then held the figures of runs
033, 034, 036 and 037. A landing check (16 of 16) and the base top's release
run (040) shared the machine for its first hour.

Build
-----

All eight layout targets passed in 18 minutes:

====================  ========
Target                Time (s)
====================  ========
hopper-gds            281
hopper-final-views    51
top-gds               210
top-views             29
aging-gds             318
aging-final-views     73
aging-top-gds         105
aging-top-views       28
====================  ========

The final DEFs of the base hopper, the aging hopper and the aging top are
byte-identical to those of the working checkout, and the three GDS files have
the same records apart from the write dates in their library and structure
headers.

Sign-off
--------

::

    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults

=====================  ========  ========================  ==================  =========================
Configuration          Time (s)  Record                    Mutants all / ctrl  Frozen
=====================  ========  ========================  ==================  =========================
``bhs_hopper-base``    2741      18 of 18 figures equal    28/30, 17/20        \-
``bhs_top-base``       4512      19 of 19 figures equal    29/30, 17/20        \-
``bhs_hopper-aging``   3187      19 of 19 figures equal    28/30, 17/20        0 changes in 4 items
``bhs_top-aging``      5533      20 of 20 figures equal    29/30, 17/20        0 changes in 5 items
=====================  ========  ========================  ==================  =========================

The lock check passed at all four: the clone lay beside the specification's
lock this time. Every figure equals the record, so nothing was recorded anew.
DRC ran on the same windows as before (36 of 144 at each hopper, 292 of 1,458
at each top) with no marker outside the rules that stock blocks break too
(135,853 inside them at the base top, 139,978 at the aging top).

The aging hopper's survivors are 13, 29, 90, 104 and 107, and the aging top's
23, 101, 106 and 109. The seven of run 039 are gone. Eight of the nine have a
counterpart among the base survivors (hopper 12, 90, 103, 105; top 22, 99,
104, 107) whose arguments of runs 026 and 027 rest on logic that the aging
revision does not change. Hopper 29, bit 9 of footprint 9's weight stuck at
0, does not: the base argument bounds a weight by 511, but the boost takes it
to 1,790. The bench gained a case for it (run 042).

Own checks and hand-off
-----------------------

The base revision's own checks passed and refused their damaged inputs (499 s
and 774 s). The aging revision's passed (401 s), and its frozen grid, macros
and taps equalled the base's, while a moved macro was refused (4 s and 5 s).
The figures equal those of run 033: flat timing +88.5/+10.3 ps (base),
insertion 463.7 ps, skew 86.1/39.8 ps (base) and 87.7/37.2 ps (aging), idle
power 13.1% (base) and 14.3% (aging).

``abstracts-compare`` found the same outline and pins in both revisions (271
at the hopper, 826 at the top) and refused a moved pin. ``handoff`` collected
26 files a revision, with a manifest naming commit ``9b235ac`` and each
level's release-run verdict.

What was not checked
--------------------

The aging bench changed once more after this run (commit ``1e14164``, run
042). That change touches only the aging bench, so no layout, view or base
check depends on it, and the aging configurations were judged again on it.
