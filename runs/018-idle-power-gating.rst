018 Idle power after coarse gating of the register and slot blocks
==================================================================

Run 012 measured idle standard-cell power at 15.2% of full load, against the
limit of 15%. Almost all of the idle figure was clock power in flops that no
gate stopped: the hopper register blocks, the dwell unit's slot and access
registers, the ingress input stage, and the top's register core and ingress
registers.

We added coarse gates through ``bhs_clock_gate`` (test enable on ``scan_en``)
in three steps, each on an enable from a registered work-pending flag or from
the strobe that starts the work (``rb_valid``, ``bc_valid``, ``ss_valid``).
Counters that must see every cycle (credits, the slot unit) stay outside any
gate. Every gate opens while ``rst_n`` is low, so that a synchronous reset
reaches the flops behind it, which needs ``rst_n`` low for two cycles or more.
There is still exactly one gate level between ``clk`` and any flop.

The figures come from the own check (``make -f scripts/checks.mk idle-power``):
gate-level runs of the synthesized netlists at TT, 1,024-cycle windows of the
workload and of the idle run, with no clock tree, no scan and no parasitics.

=================================================  ==========  ==================
Step (commit)                                      Idle share  Idle / full (mW)
=================================================  ==========  ==================
before (run 012)                                   15.1%       4.21 / 27.85
hopper register block, top register core (13ef52c) 12.5%       3.36 / 26.95
dwell slot and access registers, ingress stage 1   5.9%        1.53 / 25.88
(3c79156)
top ingress centre and column registers (be74b90)  4.8%        1.24 / 25.95
=================================================  ==========  ==================

Idle power per unit, eight hoppers summed (mW): hopper ``u_regs`` 0.53 to 0.04,
``u_dwell`` 1.37 to 0.21, ``u_ingress`` 0.69 to 0.05; top ``u_reg_core`` 0.39
to 0.03, ``u_ingress`` 0.39 to 0.10. The top's release merge (0.30 mW) and slot
unit (0.19 mW) are left running. Gating the release skids would need an enable
from the hoppers' ``tok_valid`` across up to 300 um.

The worst new gate enables had 469 ps (``ss_valid`` into the dwell slot gate)
to 961 ps of setup slack after synthesis with ideal clocks at SS.

Not checked: the figure has to be measured again on the routed netlists with
the clock tree, whose buffers add idle power that no gate stops.
