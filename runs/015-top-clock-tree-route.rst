015 Top clock tree and routing on the routed hopper's views
===========================================================

The top ran from its placement through the clock tree, routing, fill and the
ECO stage (``make top-final``), on the views of the routed hopper of the
previous outline (120.96 x 119.34 um). That view states the hopper's own clock
latency as 191.9 to 210.5 ps at SS, rising with the slew at its clock pin. The
die was 541.44 x 270.72 um. Timing is at SS with 5% OCV and 40 ps of setup
uncertainty, hold at FF, on the extracted top with the hoppers as their
timing views.

Clock structure
---------------

The clock leaves the ``clk`` pin on a trunk along the channel between the
rows: a root buffer, two repeaters, a centre buffer, two branch buffers and
one spine buffer for each column, which drives the clock pins of the north
and the south hopper of that column. Every hopper pin is four BUFx12f and the
same wire lengths from the centre, and the eight pins came within 1.6 ps of
each other. The top's registers hang on a root of their own at the centre,
with a tree built below it, and delay buffers ahead of that root bring their
mean arrival to the latest hopper pin plus the hopper's latency.

On the first RTL the registers met their aim of 445.8 ps with five delay
buffers, and routing was clean in one pass:

::

    hopper pins 242.9 ps (slew 100.0 ps), hopper latency 202.9 ps, aim 445.8 ps, registers 335.7 ps at SS
    registers 449.6 ps at SS after 5 delay buffers
    Total          9282684        640719            6.90%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Clock gates
-----------

The next RTL added a clock gate to the register core, and later five more to
the ingress, and the tree broke in two ways. The tree builder only builds below
a gate when its output net is listed, so 389 registers first hung on the gate
output without a tree. The builder reported latencies of 1,556 to 2,610 ps
below the register root and a slew of 5.5 ns at a register. Once the gated nets were listed, their
registers came late, because the builder does not balance a gated branch
against the rest. A gate now gets a root buffer of its own at the centre,
beside the register root, and its own delay buffers up to the ungated
registers' mean. Six gates on one shared root still spread the registers over
131 ps after routing, because their trees differ in depth and distance, so
every gate has its own root.

=========================================  ================  ==================
Register arrival, late, SS                 after the tree    after routing
=========================================  ================  ==================
one gate, its net not listed               1807.7 to 2949.5  not routed
one gate on the register root              392.6 to 611.3    not routed
one gate on a root of its own              449.4 to 464.1    416.8 to 456.9
six gates on one shared root               not recorded      354.6 to 485.7
six gates, a root for each                 445.7 to 471.2    422.5 to 461.6
=========================================  ================  ==================

Delay cells
-----------

The routed top first held 2,469 delay cells (``HB*``), of which about 1,100
were not hold buffers. Slew and setup repair had taken them as weak buffers,
as run 006 saw at placement. They are now barred for those repairs and freed
for hold repair alone, which took the routed top from 25,922 to 25,450 cells
and from 2,469 to 1,409 delay cells.

Most hold buffers sit on the descriptor input registers
(``u_ingress.edge_desc[*]``, 64 of them) and on short scan paths. Their input
budget has a minimum of 0 from the mean clock arrival, so at FF the port path
alone stands against the hold time, the uncertainty and the 10% spread between
the late and early derate on some 290 ps of clock. A run of delay cells on
such an input also slows its setup path from ``bm_valid``.

Results
-------

=========================================  ================  ==================
Figure                                     first RTL         six-gate RTL
=========================================  ================  ==================
cells (fill left out)                      not recorded      25,450
cell area, utilization over free core      not recorded      2,034 um2, 8.02%
hopper clock pins, SS, routed              198.0 to 200.5    197.3 to 198.9 ps
top registers (clk), SS, routed            411.0 to 431.4    421.6 to 456.5 ps
global route usage, overflow               6.90%, 0          6.80%, 0
WNS at global route                        +82.5 ps          +69.9 ps
hold at global route                       +13.5 ps          +11.1 ps
WNS / TNS at SS, extracted                 +111.1 ps / 0     +58.8 ps / 0
hold at FF, extracted                      +11.7 ps          +13.5 ps
router violations, checker markers         0, 0              0, 0
run time, clock tree to ECO, 4 threads     about 65 s        about 64 s
=========================================  ================  ==================

On the first RTL the partial sign-off (``--only slack,clocks,electrical``)
passed all three groups: setup +126.6 ps at SS, hold +9.9 ps at FF (a scan
path inside the register core), mean register arrival 404 ps, skew 19.6 ps,
port skew 8.4 ps and clock slew 28 ps. A layout run of the same database
passed placement, grid, macros, exceptions, constrained, sdc and routing.
Its ``levels`` check failed, since no hopper run had judged that GDS.

On the six-gate RTL the same three groups passed again: setup +100.8 ps, hold
+11.4 ps, mean register arrival 412 ps, skew 38.6 ps, port skew 25.7 ps and
clock slew 24.8 ps. The worst setup path of the six-gate RTL runs from hopper 3 in the north row,
over the south row on M7, to ``copy_desc[229]`` on the south edge, with four
repeaters in the channel (+57.9 ps).

ECO stage
---------

Nothing missed its margin, so the ECO stage passed the filled layout on
unchanged. A copy of the stage with margins of 130 ps for setup and 20 ps for
hold forced a round on the first RTL. It added 38 buffers and 893 hold buffers,
routed 2,681 nets again and ended clean at +129.9 ps and +22.7 ps.

Not checked
-----------

These runs used the hopper of the previous outline. The hopper now measures
115.56 x 115.56 um, and its routed views and GDS did not exist yet. The whole
sign-off, flat timing across both levels and the clock insertion over the die
were not run. Figures through the hoppers rest on their abstract timing view
and on typical-only SRAM views, so they are estimates.
