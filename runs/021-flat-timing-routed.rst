021 Flat timing and clock tree of the routed die
================================================

The own checks ``flat-timing`` and ``clock-tree`` ran for the first time on
routed data: the top's final netlist and SPEF (run 016) with eight copies of
the routed hopper's netlist and the SPEF that the hopper's whole sign-off run
extracted (``build/hopper/so_full/parasitics``). The check files now look for
that folder too. Both read every flop of the die, 46,448 in all, with the top's
SDC in both modes, 5% derates and the hopper's 10% on the SRAM views.

Clock tree
----------

::

    clock-tree: insertion 453.9 ps (limit 600), skew 84.9 ps over the die (limit 100),
    27.1 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS

The hoppers' flops arrive at 369 to 398 ps and the top's at up to 453.9 ps
(``u_reg_core.column_rdata``), so the die skew is mostly the top's registers
held back against the hopper latency that the hopper's view states.

Flat timing
-----------

::

    func  SS setup WNS  -31.0 ps  TNS  -54.1 ps
    func  SS hold  WNS   -3.5 ps  TNS   -4.5 ps
    func  FF hold  WNS  -18.9 ps  TNS -737.0 ps
    flat-timing: worst setup -31.0 ps (func SS), worst hold -18.9 ps (func FF) FAIL

=================================================  =======  ======================
Path                                               Slack    Corner
=================================================  =======  ======================
hopper 2 ``u_copy.copy_desc[16]`` to ``copy_desc[144]``  -31.0 ps  SS setup
hopper 1 ``u_copy.copy_desc[15]`` to ``copy_desc[79]``   -8.2 ps   SS setup
``bm_desc[60]`` to ``u_ingress.edge_desc[60]``     -18.9 ps  FF hold
``rel_ready`` to ``u_release.transfer``            -3.5 ps   SS hold
=================================================  =======  ======================

The top's own run read +43.5 ps of setup and +13.2 ps of hold on the same
layout. The cause of the difference has not been traced yet. Two differences
between the runs are the candidates. The top's run times the north row's copy
outputs from the hopper view's clock-to-output arcs, while the flat run times
the hopper's own output register and wire. And the port budgets count from the
mean clock arrival of the registers, which the flat run takes over every flop
of the die, the hoppers' included.

The check also reports 728 drivers without parasitics, which are the hopper
nets that the top's SPEF and the hoppers' SPEFs don't name (port and feed
nets). They are timed with wire-load estimates.

Not done: the misses are listed as open. The next layout round should time the
copy outputs of the north row with the flat arrival (one more repeater stage
in the channel, or budgets that the hopper's views carry), and give the
``bm_desc`` input registers hold margin against the die's mean arrival.

SLVT share
----------

The own check ``slvt-share`` ran on the same final layouts::

    slvt-share: SLVT share bhs_hopper 1.5%, bhs_top 10.8%, die 2.0% (limit 35%) PASS
