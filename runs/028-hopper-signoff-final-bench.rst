028 Whole sign-off of the hopper on the final bench
===================================================

Runs 026 and 027 changed the bench and the reference model after run 024:
new cases for two mutant survivors, the free counts of every hopper read at
the end of each run, and back-to-back counter reads bounded by the model. The
layout of run 024 was judged again as a whole by ``make hopper-signoff`` on
commit ``ac5aec2``, on six threads in 45 minutes::

    SIGNOFF PASS bhs_hopper-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================  ===================  ===================
Figure             Run 024              Run 028
=================  ===================  ===================
setup at SS        +148.7 ps            +148.7 ps
hold at FF         +11.8 ps             +11.8 ps
drop VDD / VSS     0.403% / 0.397%      0.403% / 0.397%
mutants, all       27 of 30             28 of 30
mutants, control   16 of 20             17 of 20
coverage           580/580, 273/273     580/580, 273/273
power at TT        54.18 mW             54.10 mW
=================  ===================  ===================

The layout checks repeat run 024 exactly, since the layout did not change.
The gate-level runs pass from all four start states on the new bench. The
five survivors are the ones that run 026 argues change no port (12, 27, 90,
103 and 105). The power moved because ``test=workload`` now ends with the
free-count reads.

Not checked: DRC again ran on 36 of 144 windows, and the five survivors'
arguments are not proved by a tool.
