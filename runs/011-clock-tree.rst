011 Clock insertion, skew and gate levels
=========================================

``make -f scripts/checks.mk clock-tree`` loads the same flat design as the
flat timing check, with the functional SDC at SS. Insertion is the late
arrival of the rising ``clk`` edge at each flop's clock pin, with the SDC's
5% late derate on cells and wires. It counts from the ``clk`` port with the
SDC's driving cell (``BUFx4_ASAP7_75t_R``) on it, so that cell's delay into
the port's net is part of the insertion. Skew is the spread of these
arrivals, over every ``clk`` flop of the die and over the flops of each
hopper. Macros, clock gates and the ``reg_clk`` flops are no sinks. The limits
are 600 ps of insertion, 100 ps of skew over the die, 80 ps inside a hopper,
and one clock-gate level between a hopper's clock pin and any flop.

The gate levels come from the netlist alone. The walk goes back from each
flop's clock pin through single-input cells and the clock pins of gates,
and stops where a net has no driver inside the hopper.

First run on the project's data
-------------------------------

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
clock-gate levels inside a hopper          1 at most (limit 1)
insertion, skew                            not measured, no SPEF
run time                                   15 s on two threads
=========================================  ===================================

::

    clock-tree  deepest clock gating inside a hopper 1 level, at g_hopper[0].u_hopper/u_dwell.u_pick.estimate[0]$_SDFFE_PP0P_/CLK (limit 1)
    clock-tree: no top SPEF at SS (...); no hopper SPEF at SS (...), so insertion and skew are not measured FAIL

The first version found no gate at all, because the timer's fanin walk stops
at a register clock pin and so never left the flop. The walk is now written
out over nets and drivers.

``make -f scripts/checks.mk clock-tree-fault`` keeps the missing-SPEF case as
its damaged input.

Trial on estimated parasitics
-----------------------------

On the scratch estimates of the flat timing trial (no clock tree, every flop
on one net per level) the check ran to its end, 50,176 ``clk`` flops in
24 s, and failed as it must::

    clock-tree  g_hopper[0].u_hopper insertion 7859.4 to 23970.0 ps, skew 16110.6 ps
    clock-tree: insertion 88001.2 ps (limit 600), skew 81615.2 ps over the die (limit 100), 42888.5 ps in a hopper (limit 80), 1 gate levels (limit 1) FAIL

Not checked
-----------

Insertion and skew wait for routed SPEFs of both levels. Skew here is the
spread of late arrivals at one corner, not the skew of launch against
capture that the timer uses, which adds the early and late derates.
