Top clock tree and routing
==========================

The top's ``clk`` reaches the clock pins of the eight hoppers and the top's own
registers, about 1,500 of them, six clock gates among their drivers. The
hoppers hold almost all of the die's flops, so the tree is shaped around their
pins, and the top's registers are then delayed to meet the hoppers' flops.
``reg_clk`` reaches only the register bridge's front end (91 registers) and
gets a small tree of its own from its port on the west edge.

Trunk and spines
----------------

The ``clk`` pin sits on the west edge at the middle of the channel between the
rows, and the trunk runs east along that channel. Each column has a spine in
the middle of the channel west of it, which carries the clock up to the north
hopper's pin and down to the south hopper's, both at mid-height of the
hopper's west edge. The buffers stand where the spines cross the trunk, so the
whole hand-built part lives in the channel and the west strip.

=================  =====  ==============================================
Level              Count  Place
=================  =====  ==============================================
root               1      beside the ``clk`` pin
repeaters          2      on the trunk, evenly, at most 90 um apart
centre             1      midway between the outer spines
branches           2      midway between the spines of each column pair
spines             4      where each spine crosses the trunk
=================  =====  ==============================================

Every buffer is a BUFx12f (SLVT). From the centre, every hopper pin is four
buffers and the same wire lengths away, so the eight pins arrive within 2 ps
of each other. A spine buffer drives its two hopper pins over about 63 um of
wire each way. The trunk cells are marked don't-touch before repair.

Balance against the hoppers
---------------------------

The hopper's timing view states its own clock latency as a max_clock_tree_path
arc on its clock pin, a table over the slew at that pin (about 200 to 230 ps at SS).
A hopper flop is therefore clocked at the pin's arrival plus that latency, and
the top's registers aim there. For example, with the hopper pins at 249.3 ps
and their slew giving a latency of 212.5 ps, the ungated registers aim at
461.8 ps.

The registers hang below a root buffer at the centre, fed from the centre
buffer, and the tree builder builds their tree below it. BUFx4 delay buffers
then go in ahead of the root, one at a time, until the mean register arrival
reaches the aim (five buffers in the example, to 461.6 ps). Paths into and out
of the hoppers then keep their whole cycle, and hold across the boundary needs
no padding.

The tree builder does not balance a gated branch against the rest, so each
clock gate gets a root buffer of its own beside the register root, a tree
below its output, and its own delay buffers up to the ungated registers' mean.
With a shared root, six gates of different sizes spread the registers over
131 ps after routing, and with a root each over about 30 ps.

The budget of 600 ps from the pin to any flop at SS, derate included, is spent
as follows on the routed top.

==================================  ===================
Part                                Late, SS
==================================  ===================
``clk`` pin to hopper clock pins    200 to 203 ps
inside a hopper                     184 to 235 ps
top registers                       425 to 454 ps
==================================  ===================

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only.
Over a hopper only M7 is free, so the south row's broadcast and release wires
and the north row's copy wires cross the other row on M7. Rows exist only in
the channels and strips, so their repeaters stand there. Delay cells are kept
for hold repair alone, because slew and setup repair took them as weak
buffers.

A layout whose setup slack at global route is below -10 ps, or whose hold
slack is below -5 ps, stops before detailed routing. An overflow in global
routing stops the stage too.

The ECO stage times the extracted, filled layout. When an end misses 10 ps of
setup or 5 ps of hold, or a slew, capacitance or fanout limit is broken, it
repairs with every unchanged cell locked, routes the touched nets again and
fills again. Otherwise it passes the layout on unchanged, and its result is
the final layout.

Stages
------

==============  =========================================  ================
Stage           Does                                       Make target
==============  =========================================  ================
``9_cts``       trunk, register trees, balance, repair     ``top-cts``
``10_route``    global route, repair, detailed route       ``top-route``
``11_fill``     fillers and decaps, layout netlist         
``12_eco``      timing and limit ECO, final layout         ``top-final``
GDS             top merged with the hopper GDS             ``top-gds``
==============  =========================================  ================

Each stage reads the previous stage's database and writes its own, and its key
holds a hash of its inputs, so make restarts from the stage that changed. The
hopper's routed views take over from the placed ones once they are the newer.
