031 First whole sign-off of the aging hopper
============================================

``signoff run signoff/bhs_hopper_aging.toml -j 8 --record`` judged the aging
hopper of run 030 (high effort, 55.9%) in 42 minutes and ended::

    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table (pins, pin order, outline, and no macro or tap moved from the
base's floorplan) passed with 4 of 4 items, and so did the revision's goal
``bench_boost_lag_slots`` = 0: every hopper picks the overdue head at the first
slot start past its threshold.

===========  ==============================================================
Check        Figure
===========  ==============================================================
slack        setup +89.5 ps at SS, hold +12.5 ps at FF
size         30,812 cells at synthesis
area         cells 5,070.3 um2 in a core of 13,106 um2, die 13,605 um2
power        54.27 mW at TT on ``test=workload``
ir           0.403% on VDD at ``u_queue.u_bits0``, 0.406% on VSS (limit 0.5%)
drc, lvs     0 markers outside the stock blocks' rules, LVS pass
mutants      26 of 30 (all) and 16 of 20 (control) caught, bars 85% and 70%
===========  ==============================================================

The run does not stand as the revision's sign-off. While it ran, the aging
own checks found the idle power at 15.0% of full load, against a limit of
15%, and the revision's RTL was changed to gate the new flops (run 032).
The patched copies in ``build/aging/rtl`` were also rewritten for the
revision's bench while the run's later checks could still read them. Its
figures in ``runs/signoff.csv`` are replaced by the release run.
