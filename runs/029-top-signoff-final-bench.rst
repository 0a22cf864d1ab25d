029 Whole sign-off of the top on the final bench
================================================

After run 028 passed at the hopper, ``make top-signoff`` judged the layout of
run 025 again as a whole, on commit ``dfa5f96`` (the bench and model of runs
026 and 027), on twelve threads in 45 minutes::

    SIGNOFF PASS bhs_top-base: 30 passed; not applicable: frozen, antenna, faults, record

=================  ===================  ===================
Figure             Run 025              Run 029
=================  ===================  ===================
setup at SS        +81.6 ps             +81.6 ps
hold at FF         +10.3 ps             +10.3 ps
drop VDD / VSS     2.18% / 2.37%        2.18% / 2.37%
DRC                0 in 292 windows     0 in 292 windows
levels             PASS (run 024)       PASS (run 028)
mutants, all       28 of 30             29 of 30
mutants, control   17 of 20             17 of 20
coverage           923/923, 424/424     923/923, 424/424
power at TT        436.3 mW             435.6 mW
=================  ===================  ===================

The four survivors are those that run 027 argues change no port (22, 99, 104
and 107).

A first attempt at this run was started while the hopper's run 028 was still
going. Its power and ir checks stopped with an error, because the hopper's
report, from which the top takes each hopper's power, did not exist yet::

    ERROR power        0 of 1 items passed, 707 s
            error run: macro.report: there is no file build/hopper/so_full/report.json

It was stopped, and this run started once run 028 had finished. The top's
run must follow the hopper's, as ``make signoff`` orders them.
