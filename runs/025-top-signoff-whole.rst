025 Whole sign-off of the frozen top, flat timing and clock tree
================================================================

``make top-gds top-views`` built the top on the views of run 024's hopper
(3 min 34 s to GDS and views). ``make top-signoff`` then judged it on ten
threads in 55 minutes, with the hopper's own report beside it for the
``levels`` check, and recorded its figures in ``runs/signoff.csv``::

    SIGNOFF PASS bhs_top-base: 30 passed; not applicable: frozen, antenna, faults, record

The own checks ran on the same layouts, with the sign-off extraction of both
levels. Every one passed.

Sign-off
--------

===========  ====================================================================
Check        Figure
===========  ====================================================================
slack        setup +81.6 ps at SS (``copy_credit[2]`` into hopper 2), hold
             +10.3 ps at FF (``u_release.tok_ready[3]`` into a scan input)
clocks       top port registers within 11.9 ps of their mean of 408.0 ps at SS
             (13.2 ps of 261.8 ps at FF), clock slew 26.7 ps at TT
ir           2.18% on VDD at hopper 4, 2.37% on VSS at hopper 5 (limit 2.5%),
             from the 1,728 and 1,548 bump feed points
drc          0 markers in 292 of 1,458 windows, 135,853 in the 16 rules that
             stock blocks break too
lvs          pass, the hoppers traced to their pins
levels       the hopper's report says PASS
coverage     lines 923 of 923, branches 424 of 424, two exclusions with reasons
mutants      28 of 30 (all) and 17 of 20 (control) caught
power        436.3 mW at TT on ``test=workload``
size         5,484 cells at synthesis (limit 42,000, 28,000 planned)
===========  ====================================================================

Own checks
----------

::

    flat-timing: worst setup 88.5 ps (func SS), worst hold 10.3 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 463.7 ps (limit 600), skew 86.1 ps over the die (limit 100), 39.8 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 13.1% of full load (limit 15%) PASS
    slvt-share: SLVT share bhs_hopper 1.4%, bhs_top 8.4%, die 1.8% (limit 35%) PASS
    scan-shift top: 11 of 11 chains shift, 46539 of 46539 scan flops PASS
    xprop: no control output unknown in 10934 cycles after reset PASS

The flat die reads the mean clock arrival of the top's registers as the
sign-off does: 408.0 ps at SS and 261.9 ps at FF on ``clk``, 122.6 and
83.1 ps on ``reg_clk``. The Gossau-BHS interface (Clocks) now states these
latencies as the condition on the neighbours' port registers (DR-14).

Idle power rose from 4.8% of full load (run 018, synthesized netlists
without a clock tree) to 13.1% on the routed netlists, because the clock
tree now toggles in both windows. It stays under the 15% limit.

Survivors and open points
-------------------------

Five mutants survived at this level, all inside hoppers:

* 18: a hopper's free-slot count never counting up in bank 1 of one pool.
* 22: a hopper's register clock gate inverted.
* 99: a hopper's ingress ``reset_seen`` ignoring ``rst_n``.
* 104, 107: the enqueue's push slot and footprint registers loading in every
  cycle.

The IR drop at the top is within 0.13 points of its limit. DRC ran on 292 of
1,458 windows, as the sign-off command draws them.
