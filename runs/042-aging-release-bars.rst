042 Release bars at the aging levels on the last bench case
============================================================

Run 041 left the aging hopper's mutant 29 alive: bit 9 of footprint 9's
weight stuck at 0. The base's argument for its counterpart (run 026) bounds a
weight by 511, but the boost takes an aging weight to 1,790, and no case had
a weight between 512 and 1,023. The bench gained a last aging case (commit
``1e14164``): ``AGE_BOOST`` of 512 from a threshold of 0, one pointer on every
footprint, and each footprint must win in turn as those below it empty. A
copy of the revision's RTL with the bit stuck failed ``test=registers``::

    MISMATCH cycle 72486: hopper 0 slot start 72480 picked 10 (weight 513..513) over 9 (weight 513..513)

while the unchanged revision passed all twelve runs. The first two versions
of the case failed on the unchanged design. The first waited for fixed slot
starts that its register writes had already passed, and now counts from its
push. The second kicked its credits while the framer's returned credits were
still switched on from the case before, so a copy left ahead of its kick. It
now switches them off first, as the sweep does.

Both aging configurations then ran with the release bars in the working
checkout, whose aging layouts equal those of run 041 (identical DEFs), side by
side on 6 and 8 threads while a landing check shared the machine:

::

    signoff run signoff/bhs_hopper_aging.toml -j 6 --release     (65 minutes)
    PASS  mutants      2 of 2 items passed, 3882 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hopper's mutants check caught 29 of 30 over all modules and 17 of 20 in
control logic. Mutant 29 is gone. The four survivors (13, 90, 104, 107) are
the counterparts of the base's 12, 90, 103 and 105, whose arguments in run 026
rest on logic the revision does not change.

::

    signoff run signoff/bhs_top_aging.toml -j 8 --release     (82 minutes)
    PASS  mutants      2 of 2 items passed, 3319 s
    PASS  drc          3 of 3 items passed, 4930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults

The top's mutants check caught 29 of 30 and 17 of 20, with the survivors 23,
101, 106 and 109 of run 041, the counterparts of the base top's 22, 99, 104
and 107 (run 027). Every recorded figure equals the record, the frozen table
found 0 changes of the base top's pins, pin order, outline, logic and
placement, and DRC ran on the same 292 of 1,458 windows with no marker outside
the rules that stock blocks break too. Both aging configurations have now
passed the release bars on the release commit.

What was not checked
--------------------

The aging top's levels check read the aging hopper's whole report of run 036,
because both runs went side by side. It is the report of the same hopper
layout, judged on the bench before the last two cases. Run 041 judged the
pair in order, on the bench before the last case.
