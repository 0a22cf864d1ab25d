024 Whole sign-off of the frozen hopper
=======================================

``make hopper-signoff`` judged the hopper built from a clean build folder by
``make hopper-gds hopper-final-views`` (3 min 51 s to GDS and views). The RTL
is that of the freeze (Design specification, RTL freeze), with copies that
never wait for allocate and the bitmap macros on their own M5 straps. The run
took 35 minutes on eight threads, recorded its figures in
``runs/signoff.csv`` and ended::

    SIGNOFF PASS bhs_hopper-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Results
-------

===========  ====================================================================
Check        Figure
===========  ====================================================================
slack        setup +148.7 ps at SS (``copy_credit`` into ``u_credit.credit_in``),
             hold +11.8 ps at FF (node pool into ``u_copy.look_hold[6]``)
clocks       port registers within 34.8 ps of their mean of 175.6 ps at SS
             (102.8 ps at FF), clock slew 25.8 ps at TT
ir           0.403% on VDD at ``u_queue.u_bits0``, 0.397% on VSS (limit 0.5%)
drc          0 markers in 36 of 144 windows, 22,171 in the 11 rules that stock
             blocks break too
lvs          pass (metal and vias traced to the cells' pins)
equiv, rtl   pass; 5 of 18,155 compare points (``u_alloc.held_count``) rest on
             20,000 random cycles
bench        12 runs through the top, 15 of 15 items
coverage     lines 580 of 580, branches 273 of 273
mutants      27 of 30 (all) and 16 of 20 (control) caught, bars 85% and 70%
power        54.18 mW at TT on ``test=workload``, 52.16 mW of it in the SRAMs
size         28,482 cells at synthesis (limit 72,000, 48,000 planned)
===========  ====================================================================

The drop at the bitmap macros, which failed in run 015 (0.58%), now passes
with their own straps (run 022). The earlier failures of gatesim, mutants and
structure are gone.

Survivors and open points
-------------------------

Seven mutants survived. Each needs a better test or a reason why no port can
see it:

* 12: the plan RAM's chip enable stuck at 1.
* 21: a wrong address bit on the footprint head read.
* 27: bit 9 of footprint 9's weight stuck at 0 (a weight of 512 or more).
* 90: ``one`` in the enqueue lanes ignoring ``two``.
* 100: bit 5 of the estimate's halving stuck at 0 (an estimate of 32 or more).
* 103: the copy unit taking every new dwell's list as non-empty.
* 105: the copy unit reading on after the dwell stopped.

DRC ran on 36 of 144 windows, as the sign-off command draws them. Five
compare points of the equivalence check were not proved.
