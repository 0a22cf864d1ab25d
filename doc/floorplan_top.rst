Top floorplan and power grid
============================

The top level places the eight hardened hoppers in two rows of four, all in R0,
and puts its own logic in the channels between them and in four strips along
the die edges. Hoppers 0 to 3 form the north row and 4 to 7 the south row, west
to east. The top routes signals on M1 to M7 and its supplies on M8 and M9, and
the hoppers use M1 to M6, so the only signal layer over a hopper is M7. Every
number below is derived from the hopper's abstract (``bhs_hopper.lef``), and
the floorplan script derives them again whenever that abstract changes.

Die
---

The hopper abstract measures 116.64 x 116.64 um (run 016, Top routed on the
resized hopper). We keep the planned channel of 10 um and strips of 16 um north,
6 um south, 20 um west and 6 um east, and place every hopper origin on a
0.576 um grid. That grid is the least common multiple of the M3, M4, M5, M6 and
M7 track pitches (0.036, 0.048 and 0.064 um), so the hopper's pins stay on the
top's tracks. Rounding the pitches up to the grid gives

::

    column pitch = 116.64 + 10 = 126.64 -> 126.720 um  (channel 10.080 um)
    row pitch    = 116.64 + 10 = 126.64 -> 126.720 um  (channel 10.080 um)

    width  = 20.160 + 3 x 126.720 + 116.640 + 6     = 522.960 um
    height =  5.760 + 126.720 + 116.640 + 16        = 265.120 um

The die must be a 2:1 rectangle. Twice the height is the larger figure, so the
height is rounded up to the grid (265.536 um), and the extra 8.112 um of width
goes to the west strip (27.648 um, on the origin grid) and the east strip
(6.624 um), for a die of 531.072 x 265.536 um (0.1410 mm2). Both
channels stay under the 12 um limit. The table below still gives the strip
sizes and cell counts of the first placement, on a hopper abstract of
120.96 x 119.34 um (run 006, Top placed on the hopper's views), whose die was
541.44 x 270.72 um.

=====================  ===========  =========================================
Item                   Size (um)    Holds
=====================  ===========  =========================================
die                    541.44 x     0.1466 mm2
                       270.72
north strip            16.02        ingress register, broadcast centre stage,
                                    release skids and merge, ``bm_``/``rel_``
                                    pins
south strip            5.76         port buffers of the copy and beamformer
                                    ports
west strip             22.464       register bridge front end, reset
                                    synchronizers, clock entry
east strip             5.76         end caps and taps
channel between rows   10.26        column stages, member/space gather, clock
                                    trunk
channels between       9.792        column repeaters, clock spines
columns
=====================  ===========  =========================================

The core stops 1.08 um (four rows) inside the die edge, and the rows keep a
halo of 1 um off every hopper, so the pins on a hopper's edge stay free for the
top's wires. Utilization, as the specification defines it, is the standard-cell
area (taps and ties included) over the core less the hoppers and their halos.
The placed top has 9,651 logic cells and 10,232 taps and end caps, 1,570 um2 in
all, or 6.2%. The strips and channels are therefore sized by the buses that run
through them and by the pins along the hopper edges, not by cell area. The
channel cells hold most of the logic: about 3,200 cells in the channel between
the rows, 3,000 in the channels between columns, 2,600 in the north strip, 650
in the south strip and 200 in the west and east strips.

Hopper placement
----------------

Each hopper is found by the ``copy_valid`` port that its own ``copy_valid`` pin
drives, so hopper *h* always lands in column *h* mod 4.

======  =================  ======  ======
Hopper  Origin (um)        Row     Column
======  =================  ======  ======
0       27.648, 132.480    north   0
1       154.368, 132.480   north   1
2       281.088, 132.480   north   2
3       407.808, 132.480   north   3
4       27.648, 5.760      south   0
5       154.368, 5.760     south   1
6       281.088, 5.760     south   2
7       407.808, 5.760     south   3
======  =================  ======  ======

The south row's broadcast, register and release wires cross the north row on
M7, and the north row's copy and beamformer wires cross the south row on M7.
Since a hopper is a block with no rows, every repeater lands in a channel or a
strip.

Pins
----

=========================================  ======  ==================================
Ports                                      Edge    Span
=========================================  ======  ==================================
``bm_*``                                   north   centre -24 um to centre +16 um
``rel_*``                                  north   centre +18 um to centre +30 um
``copy_*`` and ``bf_*`` of hoppers c, c+4  south   under column c, 2 um in from its
                                                   edges
``clk``                                    west    middle of the channel between rows
``reg_*``, ``reg_clk``, ``reg_rst_n``,     west    beside the north row
``scan_in/out[3:0]``, ``[8]``, ``[10]``
``rst_n``, ``slot_sync``, ``scan_en``,     west    beside the south row
``scan_in/out[7:4]``, ``[9]``
=========================================  ======  ==================================

Pins on the north and south edges are on M5, those on the west edge on M4.

Clock channel
-------------

The clock enters at the west end of the channel between the rows. The trunk
will run along the middle of that channel, and a spine up each column's west
channel from the south hopper's clock pin to the north hopper's, both at
mid-height of the hopper's west edge. Before the tree is built we only reserve
these lanes. Soft placement blockages 2.16 um wide (eight rows) keep logic off
them during global placement, so that the tree's buffers find room later.

Power grid
----------

The hopper's supply pins are its M6 straps, 0.288 um wide, in pairs (VSS below
VDD, 0.384 um apart) every 5.4 um. The top grid has these layers:

======  ==========  =============================  ===========================
Layer   Width (um)  Pitch                          Where
======  ==========  =============================  ===========================
M1, M2  0.018       every row                      channels and strips
M5      0.12        a pair every 2.7 um            channels and strips
M8      1.8         5.6 um for each net            channels and strips
M8      1.8         5.4 um, nets alternating       over each hopper, between
                                                   its pin pairs
M9      1.8         5.6 um for each net            whole die, pins of bhs_top
======  ==========  =============================  ===========================

M9 joins each hopper's M6 pins through a via stack at every crossing of a
strap and a pin of the same net. Each stack is held to one M7 track with three
cuts on V6 and V7 and a 2 x 16 array on V8, about 5.7 ohm. The stacks take two M7
tracks of every 87 over a hopper, and the rest are left to the wires that cross
it. pdngen keeps the top's M8 off the hoppers, because the stacks pass through
M8. The power-grid script therefore draws M8 straps over each hopper in the
4.7 um gaps between its pin pairs, 1.46 um clear of the stack pads on both sides,
and joins them to the M9 straps above.

Three rules of the kit set the via arrays. V6 cuts need 45 nm of space, which
neither the LEF's 34 nm default nor its bar-shaped cuts give, so every stack
through V6 is drawn at a cut pitch of 78 nm (114 nm for the hopper stacks), and
the bar cuts are not used. V8 arrays are drawn at 114 nm. M5 to M8 stacks have
three rows of cuts, which blocks only a few of the channels' M6 tracks.

Strap width
~~~~~~~~~~~

Sign-off takes M8 and M9 at 0.401 ohm a square. A 1.8 um strap is the widest
below the LEF's two-cut rule at 1.805 um and under the deck's maximum width of
2 um. At that width the LEF asks 1.0 um of space, so VDD and VSS straps every
5.6 um cover 64% of the layer, and each layer has an effective sheet resistance
of 0.401 x 5.6 / 1.8 = 1.25 ohm a square.

Bump pitch
~~~~~~~~~~

The top's share of the static drop is 2.5% per rail. Sign-off computes the drop
at the typical corner, so the budget is 17.5 mV of 0.70 V (15.8 mV at the slow
corner's 0.63 V). Each hopper draws 20 mW in its macros by the IR rule (4 mW for
the 256x128, 2 mW for each other macro), and we estimate 15 mW for its logic,
35 mW in all. The hot spot is the east side of a hopper, where the six 1R1W
macros (12 mW) and the copy engine between them (about 5 mW) take about
47 x 100 um:

::

    17 mW / 4,700 um2 = 3.6 W/mm2, or 5.2 A/mm2 at 0.70 V

Bumps stand on a square grid, VDD and VSS alternating like a checkerboard, with
16 um pads. The table gives the worst drop of a uniform sheet of 1.25 ohm a
square at this density, fed at the bump pads, for three pitches that divide the
column pitch. A pad that feeds the straps under it holds the drop to about a
quarter of what a single point per bump gives.

================================  ===========  =====================
Bump pitch                        16 um pad    one point per bump
================================  ===========  =====================
65.4 um (half a column)           12.0 mV      31.0 mV
43.6 um (a third of a column)     3.8 mV       12.1 mV
32.7 um (a quarter of a column)   1.6 mV       6.2 mV
================================  ===========  =====================

The sheet model leaves out the rails, the M5 straps and the via stacks, and over
a hopper the grid is not uniform, so we check the choice on the placed top with
the flow's drop analysis (``make top-ir``, hopper powers as above, the top's
cells at default activity, 287 mW in all). A third of a column gives 1.29% on
VDD and 0.98% on VSS. A quarter gives 0.67% and 0.46%. We take a quarter of the
column pitch, 31.68 um with the hopper of the frozen outline, because it leaves room for the hot spot, which the
analysis spreads over the whole hopper, and for a logic power above our
estimate. Both figures are estimates until sign-off's ``ir`` check runs on the
routed top with the hoppers' own power.

The bump columns are anchored on the channels between hopper columns. Without a
bump over it, a channel's M9 strap was fed only from the strips, and the cells
in the busy centre channel saw 9.1 mV. With a column on every channel, another
one falls over the east quarter of every hopper, above its 1R1W macros. The
array has 16 columns and 8 rows centred on the die, 128 bumps, 64 for each net.

Bump sources for sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The power-grid stage writes ``build/top/bumps.csv`` (bump, net and centre) and
``build/top/bumps.toml``. The latter lists, for each bump, points every 2 um
along each M9 strap of its net that lies under the pad. Its two keys,
``sources.VDD`` and ``sources.VSS``, belong in the ``[power]`` table of the
top's sign-off configuration. The bumps themselves are not drawn, because no
supply shape may lie above M9.

Scan chains
-----------

======  ======================================================  =========
Chain   Members                                                 Clock
======  ======================================================  =========
0 to 3  chain k of hoppers 0, 1, 2, 3 (west to east)            ``clk``
4 to 7  chain k of hoppers 4, 5, 6, 7 (west to east)            ``clk``
8       north half of the top's ``clk`` flops (736)             ``clk``
9       south half of the top's ``clk`` flops (736)             ``clk``
10      the top's ``reg_clk`` flops (91)                        ``reg_clk``
======  ======================================================  =========

The RTL already joins the hopper chains along each row, and the stitch stage
checks that join by location, following any buffers that placement added. The
top's own flops become ``SDFH`` flops after the floorplan and are stitched after
global placement, each chain by a nearest-neighbour walk from its ``scan_in``
pin. A chain never ends on a synchronizer's first stage. The stitch stage writes
the order to ``build/top/reports/scan_chains.txt``. Note that ``SDFH`` drives
only ``QN``, so every flop inverts the shifted data.

What was checked
----------------

The flow runs from synthesis to a legal placement in about 40 s on four
threads. At placement the top passes the early sign-off of its constraints and
taps. A global route of the placed top (``make top-congestion``, not kept) leaves
two gcell edges over capacity, at the south-east corner of hopper 1, where the
channel between the rows meets the centre channel. The clock tree, routing, extraction and sign-off's ``ir``,
``grid`` and ``drc`` checks have not run on the top yet, so the drop figures and
the via rules above are estimates until they do.
