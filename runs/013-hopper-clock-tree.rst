013 Hopper clock tree and the SRAM clock pins
=============================================

The hopper's clock reaches about 5,400 registers, ten clock gates and fifteen
SRAM clock pins (one on each single-port macro, ``rclk`` and ``wclk`` on each
1R1W macro). Each SRAM clock pin is 25 fF, about fifty register clock pins. We
compared three ways of clocking the SRAMs on one placement (FOOTPRINTS 24,
113.4 um core), with the clock estimated on M5, at SS with the 5% derate.
The figures are after setup and hold repair in the clock tree stage.

Runs
----

The stock tree takes the SRAM pins as sinks. It put them on short branches
of their own, so the plans and most 1R1W macros were clocked well ahead of the
registers (stage clock report)::

    registers 5424, late arrival at SS 275.0 to 290.6 ps, mean 280.5 ps, spread 15.6 ps
    SRAM u_dwell.u_plan1.u_macro/clk 104.0 ps
    SRAM u_queue.u_desc1.u_macro/rclk 126.8 ps
    SRAM u_queue.u_node0.u_macro/rclk 148.8 ps

We then took the SRAM pins off before the tree and, after it, hung each pin on
the nearest leaf net. A leaf sized for 24 registers then drove two 25 fF pins
and tens of um of extra wire, and its registers and SRAMs came late
(``late arrival at SS 207.9 to 294.0 ps``, SRAM pins up to 420 ps). Hold
repair needed over a thousand buffers, and setup slack fell to +0.6 ps.

The stage now gives every SRAM a BUFx12f of its own beside its clock pin. Its
input goes on one of the nets that drive the leaf buffers nearest the pin, or
one level above them, whichever brings the pin closest to the registers'
mean arrival. Each candidate is timed in turn. The group table stays behind
its clock gate, because the candidates come from the tree under the gate's
output.

============================  =================  ================  ==================
Figure                        stock tree         pins on leaf net  own leaf-level buffer
============================  =================  ================  ==================
register arrival, late, SS    275.0 to 290.6 ps  207.9 to 294.0    207.9 to 245.6
register spread               15.6 ps            86.1 ps           37.8 ps
SRAM clock pins               104.0 to 290.3 ps  159.4 to 420.3    193.2 to 248.6
hold buffers                  562                1,039             632
WNS at SS, estimated wires    +132.8 ps          +0.6 ps           +100.5 ps
============================  =================  ================  ==================

We keep the own buffers. They hold the SRAMs within 25 ps before and 35 ps after
the registers' mean, and the insertion delay stays 45 ps under the stock tree's,
which matters because the top spends 240 ps before the hopper's pin and the
insertion budget inside is 325 ps. We did not trace the stock tree's extra
32 ps of slack. Its worst path starts at the ``copy_credit`` port, ours at a
register of the node pool (``u_queue.u_node_pool.g_bank[1].u_pool.vector[81]``).
The spread of 38 ps comes from the SRAM buffers' load on the
nets above the leaves. It is within the 80 ps limit, and a partial sign-off run on a
routed trial layout read ``clock_skew_ns=0.048`` and ``port_skew_ns=0.0397``
against 62.5 ps.

The stage also checks that no register sits behind more than one clock gate.
A copy of the check with the limit set to zero stopped at
``u_ingress.u_group.u_macro/clk``, as it should.

Not checked
-----------

These runs used a trial placement whose SRAMs were moved onto the M4 track
grid (see run 014), and the figures rest on estimated wires and the
typical-only SRAM views. The leaf-level buffers are not balanced again after
timing repair.
