Gossau-BHS integration notes
============================

Gossau-BHS reaches the chip as one hard block, ``bhs_top``, built in ASAP7 for
800 MHz at SS (0.63 V, 100 C). It holds eight hardened ``bhs_hopper``
partitions in two rows of four, hoppers 0 to 3 in the north row and 4 to 7 in
the south row, west to east and all in R0, with the top logic in the channels
and strips between them. The buffer manager sits at the north edge, the
framers and beamformer at the south edge, and the register port, clocks,
resets and scan at the west edge. The cycle behaviour at the ports and the
register map are given in the Gossau-BHS interface. This page gives what the
chip needs to place, clock, reset, power and test the block.

Release 1.0 of both revisions is signed off at both levels with the sign-off
command's release bars, in a release run from a clean checkout (run 041), and
the aging revision again on its final bench (run 042). Release 1.1 changes the
aging revision alone: its hopper is smaller and idles at lower power, with the
same behaviour at every port, and both revisions pass the release bars at both
levels in a release run from a clean checkout (run 047). The base layouts are those of runs 024 and 025, and the
aging layouts of release 1.1 those of runs 044 to 046. The aging revision has
the same outline and pins and is described under `Revisions`_.

Release 1.2 keeps every port, register value, outline and pin of release 1.1
and adds spare cells and a metal-programmable revision byte to both revisions
(`Spare cells and metal-only revisions`_). Both revisions pass the release
bars at both levels in a release run from a clean checkout of ``3dbc363``,
with the sign-off command's lock check applied (run 053); their layouts are
those of run 052.

Release 1.3 adds revision 0x02 (the sync-slip flag and the revision byte
0x02) to both revisions' tops in metal alone (run 056). Release 1.4 fixes the
superframe count of ``SLOT_STATUS`` and lays the top out again in both
revisions, with revision 0x02's edit made again on the new top; the hoppers,
outline and pins are those of release 1.2. All six configurations pass the
release bars in a release run from a clean clone of ``8cfa7bd`` (run 059).


Outline and pins
----------------

``bhs_top`` measures 531.072 x 265.536 um (0.1410 mm2) with its origin at the
lower left corner. It routes signals on M1 to M7 and its supplies on M8 and M9,
and its abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing across it. Signal pins sit on the north and south edges on M5 and on
the west edge on M4. The east edge carries no pin. The hopper origins are given
in Top floorplan and power grid (Hopper placement).

The spans below are the pin centres along each edge, in um from the lower left
corner. The script ``scripts/pin_map.py`` prints them from any abstract LEF,
one line a pin with its direction, layer, edge and centre, sorted by edge and
then by position:

::

    python3 scripts/pin_map.py build/top/views/bhs_top.lef
    python3 scripts/pin_map.py --buses build/top/views/bhs_top.lef

With ``--buses`` each bus takes one line per edge with its bit count and span,
and ``--supplies`` adds the supply pins. The script stops with an error when
the LEF is missing or a line of it can't be read. The hand-off LEF gives the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 18 18

   * - Edge
     - Ports
     - Layer
     - From (um)
     - To (um)
   * - north
     - ``bm_*`` (71 pins), around the die centre at x = 265.536
     - M5
     - x 269.484
     - x 280.812
   * - north
     - ``rel_*`` (18 pins), east of ``bm_``
     - M5
     - x 283.596
     - x 285.228
   * - south
     - ``copy_*`` and ``bf_*`` of hoppers 0 and 4 (156 pins), under column 0
     - M5
     - x 92.076
     - x 128.364
   * - south
     - The same of hoppers 1 and 5, under column 1
     - M5
     - x 218.796
     - x 255.084
   * - south
     - The same of hoppers 2 and 6, under column 2
     - M5
     - x 345.516
     - x 381.804
   * - south
     - The same of hoppers 3 and 7, under column 3
     - M5
     - x 472.236
     - x 508.524
   * - west
     - ``scan_in[9]``
     - M4
     - y 7.788
     -
   * - west
     - ``scan_out[7:4]``
     - M4
     - y 17.772
     - y 18.060
   * - west
     - ``scan_in[7:4]``
     - M4
     - y 34.764
     - y 35.052
   * - west
     - ``scan_en``
     - M4
     - y 48.492
     -
   * - west
     - ``rst_n``, ``scan_out[9]``, ``slot_sync``
     - M4
     - y 120.012
     - y 120.396
   * - west
     - ``clk``, in the middle of the channel between the rows
     - M4
     - y 127.452
     -
   * - west
     - ``reg_wdata`` (32), with ``scan_out[10]``, ``scan_out[8]``,
       ``scan_out[3:0]`` and ``reg_write`` among its bits
     - M4
     - y 134.508
     - y 159.564
   * - west
     - ``scan_in[3:0]``
     - M4
     - y 161.484
     - y 161.772
   * - west
     - ``reg_addr`` (16)
     - M4
     - y 161.868
     - y 172.716
   * - west
     - ``reg_req``, ``reg_ack``, ``reg_rst_n``
     - M4
     - y 173.676
     - y 173.868
   * - west
     - ``reg_rdata`` (32), with ``reg_clk`` at y 180.684 among its bits
     - M4
     - y 176.940
     - y 187.308
   * - west
     - ``scan_in[8]``, ``scan_in[10]``
     - M4
     - y 246.828
     - y 246.924

The pins beside the south row serve the core reset, the slot
strobe and the south chains, and those beside the north row serve the register
port and the north and top chains. The supply pins are described under `Power
hookup`_.

For reference, the hopper measures 116.64 x 116.64 um and routes on M1 to M6.
Its pins, relative to its own origin:

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 18 18

   * - Edge
     - Ports
     - Layer
     - From (um)
     - To (um)
   * - north
     - ``bc_*`` (68 pins)
     - M5
     - x 32.940
     - x 39.372
   * - north
     - ``ss_*`` (15)
     - M5
     - x 46.956
     - x 48.300
   * - north
     - ``rb_*`` (79)
     - M5
     - x 53.676
     - x 61.164
   * - north
     - ``tok_*`` (18)
     - M5
     - x 89.292
     - x 90.924
   * - south
     - ``bf_*`` (7)
     - M5
     - x 64.812
     - x 65.388
   * - south
     - ``copy_*`` and ``copy_credit`` (71)
     - M5
     - x 90.636
     - x 97.356
   * - west
     - ``rst_n``, ``scan_en``, ``scan_in[3:0]``
     - M4
     - y 28.812
     - y 29.292
   * - west
     - ``clk``, at mid-height, entering over the group table
     - M6
     - y 58.320
     -
   * - east
     - ``scan_out[3:0]``
     - M4
     - y 12.012
     - y 12.300


Port timing
-----------

Every port path starts or ends at a register, and every budget counts from
the mean clock arrival at the block's own port registers, not from the clock
pins. The outside figure is the share of the period that the neighbour may use
on its side. The inside figure is what the block keeps, which is the period
less the outside delay and the 40 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 26

   * - Ports
     - Outside (ps)
     - Share of period
     - Inside (ps)
     - Clock
   * - ``bm_*``
     - 500
     - 40%
     - 710
     - ``clk``, 1,250 ps
   * - ``rel_*``
     - 560
     - 44.8%
     - 650
     - ``clk``
   * - ``copy_*``, ``copy_credit``
     - 680
     - 54.4%
     - 530
     - ``clk``
   * - ``bf_*``, ``slot_sync``
     - 625
     - 50%
     - 585
     - ``clk``
   * - ``reg_*``
     - 4,000
     - 40%
     - 5,960
     - ``reg_clk``, 10,000 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 9
     - 125
     - 10%
     -
     - ``clk``
   * - ``scan_in``, ``scan_out`` bit 10
     - 1,000
     - 10%
     -
     - ``reg_clk``
   * - Every data port, shift mode
     - 2,500
     - 25%
     -
     - both, 10,000 ps

The minimum outside delay is 0 on every port, so hold at the ports is closed
inside the block. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driving them and
outputs with 4 fF of load. Timing uses 5% on-chip variation, 40 ps of setup
and 10 ps of hold uncertainty. ``rst_n`` and ``reg_rst_n`` are asynchronous at
the pins. Their path from the pin to the first synchronizer stage is bounded to
1,250 ps (10 ns in shift) and has no hold check. The two clocks are
asynchronous to each other, and the register bridge crosses them by itself.

On the frozen layout the worst setup slack at SS is +81.6 ps, on
``copy_credit[2]`` into hopper 2, and the worst hold slack at FF is +10.3 ps
(run 025, Whole sign-off of the frozen top). Flat timing across both levels
gives +88.5 ps and +10.3 ps in both modes (run 025), and run 029 repeats the
sign-off figures. Over the release 1.1 aging hoppers flat timing gives
+55.7 ps and +10.3 ps (run 046; +71.8 ps over release 1.0's, run 041), and the
aging top's sign-off figures are in the Gossau-BHS releases document, Release 1.1
(runs 045 and 046).

Port register latency
~~~~~~~~~~~~~~~~~~~~~

The budgets hold on the chip only when the neighbours' registers on these ports
are clocked at the same latency as the block's own. The block keeps its
registers on port paths within 62 ps (5% of the period) of their mean arrival
at every corner, and its top-level port registers lie within 11.9 ps of it at
SS and 13.2 ps at FF (run 025). The mean arrival from the clock pins, which the
Gossau-BHS interface (Clocks) publishes as the condition of DR-14, is

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - At SS (ps)
     - At FF (ps)
   * - ``clk``
     - 408
     - 262
   * - ``reg_clk``
     - 123
     - 83

These are the sign-off and flat-timing figures of run 025 (408.0 and 261.8 ps
on ``clk``, 122.6 and 83.1 ps on ``reg_clk``). Taken from the ``clk`` pin
instead, the copy outputs could not close, because the tree alone takes a third
of the period.

Chip integration has not yet confirmed this condition. At SS and at FF it must
confirm that

1. the registers of the buffer manager, the framers, the beamformer and the
   slot source that face these ports are clocked, from the clock source they
   share with the block, within 30 ps of the block's port registers, that is
   at the ``clk`` pin's arrival plus the figure above,
2. the register requester's registers meet the same condition on ``reg_clk``,
   and
3. each neighbour's own delay on every port fits the outside figure of the
   table. A neighbour clocked earlier or later than the block moves its own
   budget by the difference.

The delivered constraints refer every port delay to one register of the
layout whose clock arrival is nearest that mean, named as the reference pin of
the delay (`Delivered constraints`_). The top's Liberty views state the latency
as clock-tree-path arcs on ``clk`` and ``reg_clk``, as the hopper's do on its
``clk``, so a chip timer that reads the views sees it as well.


Clock entry
-----------

``clk`` enters on the west edge in the middle of the channel between the hopper
rows. The top's trunk runs east along that channel, and a spine in each
column's west channel carries the clock up to the north hopper and down to the
south hopper, whose clock pins sit at mid-height of their west edges. The top's
own registers are delayed to meet the hoppers' internal latency, which the
hopper's views state, so paths across the hopper boundary keep their whole
cycle. ``reg_clk`` enters on the west edge beside the north row and has a small
tree of its own to the 91 registers of the register bridge's front end. The
document Top clock tree and routing describes the tree.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - Figure
     - Measured
     - Limit
     - Run
   * - Insertion, ``clk`` pin to any flop, SS with late derate
     - 463.7 ps
     - 600 ps
     - 025
   * - Skew over the die
     - 86.1 ps
     - 100 ps
     - 025
   * - Skew inside a hopper
     - 39.8 ps
     - 80 ps
     - 025
   * - Clock-gate levels between a hopper's pin and any flop
     - 1
     - 1
     - 025
   * - Mean arrival at the top's port registers, ``clk``, SS / FF
     - 408.0 / 261.8 ps
     -
     - 025
   * - Mean arrival at the top's port registers, ``reg_clk``, SS / FF
     - 122.6 / 83.1 ps
     -
     - 025
   * - Spread of the top's port registers about their mean, SS / FF
     - 11.9 / 13.2 ps
     -
     - 025
   * - Clock slew, TT
     - 26.7 ps
     -
     - 025
   * - Hopper port registers, mean arrival from the hopper's pin, SS / FF
     - 175.6 / 102.8 ps
     -
     - 024
   * - Hopper port registers, spread about their mean, SS
     - 34.8 ps
     -
     - 024

The neighbours see the block's clock only through the latency of its port
registers, given above. The aging revision's top is the base top's layout,
cell for cell, so its clock trees are the same. Over the release 1.1 aging
hoppers the insertion is 463.7 ps and the skew 83.9 ps over the die and
48.7 ps inside a hopper, with one clock-gate level (run 046, own checks of the
aging layouts).


Resets
------

Each reset pin is synchronized in its own domain by a two-stage ``bhs_sync``,
so both the assertion and the release take effect a few cycles after the pin.
The clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 20 30

   * - Pin
     - Domain
     - Place
     - Shortest low time
     - Behind the synchronizer
   * - ``rst_n``
     - ``clk``
     - West edge, beside the south row
     - 16 ``clk`` cycles
     - The same number of register stages to every hopper, so all eight enter
       and leave reset in the same cycle
   * - ``reg_rst_n``
     - ``reg_clk``
     - West edge, beside the north row
     - 4 ``reg_clk`` cycles
     - The front end of the register port only

When ``rst_n`` is sampled low at the end of cycle *t*, the top and every hopper
are in reset from *t* + 5. The core domain may still complete transfers in the
12 cycles after ``rst_n`` falls, and their outcome is unknown. While it is in
reset, ``bm_ready``, ``bm_count_valid``, ``rel_valid``, ``copy_valid`` and
``bf_valid`` are low, and ``copy_credit``, ``rel_ready`` and ``slot_sync`` are
ignored. After ``rst_n`` rises, ``bm_ready`` rises within 32 cycles, and the
first cycle with ``bm_ready`` high (*R*) is the first in which the whole core
domain is out of reset.

The two resets need no order. A reset of one domain alone leaves the other
running, and a register request raised in the first ``reg_clk`` cycle after
either reset is performed once and acknowledged once both domains are out of
reset. After power-up the group tables and plans hold unknown contents until
software writes them, and every reset keeps them. A core reset returns
``SLOT_CTRL`` to 0, so software enables the slot unit again and the slot
source pulses ``slot_sync`` before dwells resume.

Credits and releases after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset drops every queued pointer, stored descriptor, token and credit
without any further count, copy or token. A hopper holds no credit at *R*, and
a credit pulse sent before *R* may be lost. A framer can't see *R*, so the
rules of DR-15 count from the pin:

1. While ``rst_n`` is low, each framer drops every copy in flight and frees all
   its buffer places.
2. A framer sends no ``copy_credit`` pulse in the 32 cycles after ``rst_n``
   rises.
3. It then returns one credit for each free buffer place, and after that one
   for each copy it receives. It never holds back more than 63 credits beyond
   the copies received, because further pulses are lost.
4. The buffer manager treats every descriptor offered before the reset as
   dropped and expects no release token for it.

A register access that the core side completed just before the reset may still
be acknowledged up to three ``reg_clk`` cycles after ``rst_n`` falls. Any other
access not yet acknowledged is performed after the reset and acknowledged then.
A reset of ``reg_rst_n`` alone leaves traffic, registers, tables and plans
alone, and an access that was open when it fell is performed once or not at
all and acknowledged, if at all, only at the first two rising edges of
``reg_clk`` that sample ``reg_rst_n`` low (Gossau-BHS interface, Register-port
reset alone).


Power hookup
------------

Inside a hopper, M1 and M2 rails run along the rows with M5 and M6 straps
above. The hopper's supply pins are its M6 straps, 0.288 um wide, in pairs
(VSS below VDD, 0.384 um apart) every 5.4 um. The top adds its own rails and
M5 straps in the channels and strips, M8 straps in the channels and over each
hopper between its pin pairs, and M9 straps over the whole die. Via stacks join
the M9 straps to the hopper's M6 pins at every crossing of the same net.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Layer
     - Width (um)
     - Pitch
     - Where
   * - M8
     - 1.8
     - 5.6 um for each net
     - Channels and strips
   * - M8
     - 1.8
     - 5.4 um, nets alternating
     - Over each hopper, between its pin pairs
   * - M9
     - 1.8
     - 5.6 um for each net
     - Whole die. These straps are the supply pins of ``bhs_top``, and their
       ends and those of the M8 straps also show at the die edge in the LEF

The block is fed from a flip-chip bump array on M9. The array has 16 columns
and 8 rows, 128 bumps with 64 for each net, at a pitch of 31.68 um (a quarter
of the hopper column pitch) with 16 um pads. VDD and VSS alternate like a
checkerboard. The columns are anchored on the channels between hopper columns,
so one more column falls over the east quarter of every hopper, above its
1R1W macros, and the rows are centred on the die. The bumps themselves are not
drawn, because no supply shape may lie above M9, so the chip's bump layout
places them. The power-grid stage writes each bump's name, net and centre to
``build/top/bumps.csv``, and the top's sign-off configuration holds the feed
points along the M9 straps under each pad (1,728 for VDD and 1,548 for VSS).

The static drop limit of 3% per rail is shared between the levels, because
their drops add. Sign-off computes the drop at TT (0.70 V).

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - Level
     - Share of the limit
     - VDD
     - VSS
     - Run
   * - Hopper, from its M6 pins
     - 0.5% (3.2 mV at 0.63 V)
     - 0.403%
     - 0.397%
     - 024
   * - Top, from the bump feed points to the hopper pins
     - 2.5% (15.8 mV at 0.63 V)
     - 2.18% (at hopper 4)
     - 2.37% (at hopper 5)
     - 025

The top's drop lies 0.13 points inside its share. These figures count from the
bumps, so the package and the chip's feed to the bumps come on top of them,
and they hold only for bumps at the places above. The die draws 436.3 mW at TT
on ``test=workload`` (run 025, 435.6 mW in run 029). The aging revision's
figures are in the Gossau-BHS releases document, Release 1.1 (runs 045 and 046,
436.3 mW).


Scan
----

The design is full scan with muxed-D ``SDFH`` flops. There are 11 chains, and
each holds one clock domain. The top joins chain *k* of the four hoppers of a
row into top chain ``r*4+k`` (row *r* is 0 for the north row and 1 for the
south row) and adds three chains of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Bit
     - Members
     - Clock
     - Flops
   * - 0 to 3
     - Chain *k* of hoppers 0, 1, 2 and 3, west to east
     - ``clk``
     - 5,620 (bits 0, 2) or 5,624 (bits 1, 3)
   * - 4 to 7
     - Chain *k* of hoppers 4, 5, 6 and 7, west to east
     - ``clk``
     - 5,620 (bits 4, 6) or 5,624 (bits 5, 7)
   * - 8
     - North half of the top's ``clk`` flops
     - ``clk``
     - 736
   * - 9
     - South half of the top's ``clk`` flops
     - ``clk``
     - 736
   * - 10
     - The top's ``reg_clk`` flops
     - ``reg_clk``
     - 91

Each hopper's 5,622 scan flops are stitched in placement order into four
chains of 1,405 or 1,406 flops, as the stitch report of the base build gives
them (``build/hopper/reports/8_scan_chains.txt``). All 11 chains shifted, with
46,539 of 46,539 scan flops, in the scan-shift check of run 025. ``SDFH`` drives
only ``QN``, so every flop inverts the shifted data, and chain 10, the only
chain of odd length, inverts from ``scan_in[10]`` to ``scan_out[10]`` (run 007,
Scan shift through every chain).

Both clocks shift at 100 MHz (10 ns), as the specification's limits give the
shift mode. In shift every data port has 2.5 ns outside, and in functional mode
the scan ports have a tenth of their clock's period. ``scan_en`` high selects
the scan input of every scan flop and opens every clock gate, because it is
also the gates' test enable. The constraints hold ``scan_en`` constant in each
mode (0 in ``func``, 1 in ``shift``), so no path from the ``scan_en`` pin is
timed at either level. Chip integration must therefore time its transitions
at the chip level or change it only while both clocks are stopped. Capture and
shift at speed have not been simulated (run 007). In release 1.1 of the aging
revision each hopper has 6,402 scan flops in chains of 1,600 and 1,601, and
the top's eleven chains hold 52,779 flops (6,400 or 6,404 in the eight hopper
chains). All of them shift (run 046).


Revisions
---------

Two revisions ship, because the aging revision awaits the operator's approval
of its traffic policy. The aging revision adds head-of-line aging to each
hopper's pick. Both are built in one floorplan with the same outline, pins,
macro placement and power grid, so the LEF abstracts are interchangeable and
the chip floorplan does not change between them. ``make abstracts-compare``
checks that the two revisions' abstracts of each level have the same outline
and the same pins and port shapes, and ``make aging-frozen-grid`` that the
two hoppers have the same power grid, macros and taps. Each revision has its own GDS, netlists, Liberty and SPEF, and the
chip takes the whole set of one revision.

The ports and every cycle number of the interface are the same in both. The
register map differs in three hopper registers, which the base reserves:

.. list-table::
   :header-rows: 1
   :widths: 10 20 26 44

   * - Offset
     - Name
     - Base
     - Aging
   * - 0x606
     - ``AGE_THRESHOLD``
     - Reads 0, ignores writes
     - rw, ``[7:0]``, reset 255. Head age in slots beyond which a footprint is
       boosted
   * - 0x607
     - ``AGE_BOOST``
     - Reads 0, ignores writes
     - rw, ``[9:0]``, reset 0. Weight added to a boosted footprint
   * - 0x608
     - ``BOOSTED_PICKS``
     - Reads 0
     - ro, reset 0. Picks won by a boosted footprint (wrapping)

With the reset values no footprint is boosted, so the aging revision then
behaves as the base. Software can tell the revisions apart by reading
``AGE_THRESHOLD`` of any hopper after reset, which reads 255 in the aging
revision and 0 in the base.

The aging hopper is laid out as an ECO in the base's frozen floorplan, and
the aging top is the base top's layout over eight aging hoppers. The release
1.1 aging hopper fills 49.4% of the frozen core against the 56% allowed
(release 1.0: 55.8%), synthesized with the kit's weak xp cells free for logic
that has time to spare (run 044). Its hopper's timing view asks the top for a
little more setup time at some inputs, and the aging top's ECO stage still
changes nothing. Its sign-off figures stand beside the base's in the README's
targets table and the Gossau-BHS releases document.


Spare cells and metal-only revisions
------------------------------------

From release 1.2 on, both revisions carry spare cells in their base layers,
so a late functional fix can be made in metal alone, on the base masks of
either revision. Each hopper holds 29 clusters and the top 45, each of 20
gates (inverters, buffers, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22 as a mux,
XOR2) and a high and a low tie cell. The clusters beside the units where
fixes are most likely also hold scan flops: four in each of the hopper's
register, pick, copy-engine and footprint-list clusters, and two in each of
the top's register core, register front end (on ``reg_clk``), release merge
and broadcast clusters. Every standard-cell row point lies within 30 um of a
cluster in a hopper and within 50 um at the top, and two hopper clusters
hold a fix of 40 gates. The spare flops are on the clock tree and in the
scan chains, so a fix that uses them keeps the block fully scanned and its
tree as balanced; they are on the free-running clock, and a 4-flop fix
outside those four hopper units takes them from the nearest unit cluster,
at most 116 um away. The cluster names
are ``spare_<tag>_<n>`` with tie cells ``spare_<tag>_tie_low`` and
``spare_<tag>_tie_high``. The Gossau-BHS specification gives the plan under
Floorplan, Spare cells.

The top's ``ID`` register reads 0x42485301 on the base layers as built and
0x42485302 after revision 0x02's edit. Its low byte is the revision,
held bit by bit by a pair of tie cells (``u_top_regs.u_revision.gen_bit[i]``,
cells ``u_high`` and ``u_low``) standing side by side, of which one is read.
A metal-only revision sets a new value by moving the read net of each
changed bit to the other cell, so software can tell metal revisions apart;
the cell no longer read takes the other's open stub, so both stay on a net.

A metal-only change is made on the routed, filled database of the level it
fixes. ``eco/metal/metal_eco.tcl`` reads it, runs an edit script that
rewires pins of cells already placed (a spare's input taken off its tie, a
net joined to a spare's output, a revision bit moved), takes the wires off
the nets whose pins changed, routes them again and proves that no cell was
added, removed, resized or moved. The fix is then signed off with a
``[frozen]`` table whose start is the routed database and whose ``keep`` is
``["base_layers", "pins", "outline"]``. Runs 050, 052 and 054 did that on
copies of the aging layouts: a spare buffer on a register input of the
hopper, and bit 0 of the revision byte at the top. On the release 1.2 hopper
(run 054) the change routed clean and the whole sign-off ended in ``SIGNOFF
PASS`` with the base layers, pins and outline unchanged and no cell added,
removed, resized or moved.


Revision 0x02 is a functional change made this way: the sync-slip flag
(Gossau-BHS interface, Sync slips) and the revision byte 0x02, on the routed
base top that both revisions share, with the hoppers unchanged. It takes 11
spare gates, four spare buffers and one spare flop of the top (the Gossau-BHS
specification lists them under Revision 0x02: sync slips in metal), and bits
0 and 1 of the revision byte swap tie cells. The outline, the pins and every
cell and fill cell stay where they were, so the abstracts and the chip
floorplan are those of the base top, and the edited top differs from it only
in the layers listed below (`Mask layers of revision 0x02`_).

Release 1.4 lays the top out again, because the slot unit changed (the
superframe count steps in the cycle in which the slot index returns to 0).
Its top therefore needs a full mask set in both revisions, with revision
0x02's edit on the new base layers. The hoppers, the outline and the pins are
those of releases 1.2 and 1.3, so the abstracts and the chip floorplan do not
change.

Mask layers of revision 0x02
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rev02-masks`` compares each revision's edited top GDS with the routed
top that the edit started from, layer by layer (``scripts/gds_layers.py``).
Every cell definition, the hoppers' and the standard cells' among them, and
all 123,381 cell placements are equal in both revisions. The masks that
differ are the twelve routing layers from M2 to M7 and their vias from V1 to
V6, all within x = 48 to 408 um and y = 121 to 252 um, around the register
block, the slot unit, the spares taken and the drivers of the tapped nets
(runs 057 and 059, the same figures):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Base top, changed area (polygons)
     - Aging top, changed area (polygons)
   * - M2, V1
     - 4.06 um2 (234), 0.049 um2 (150)
     - 4.12 um2 (237), 0.048 um2 (148)
   * - M3, V2
     - 2.79 um2 (231), 0.108 um2 (332)
     - 2.77 um2 (232), 0.110 um2 (338)
   * - M4, V3
     - 4.72 um2 (161), 0.077 um2 (178)
     - 4.36 um2 (154), 0.076 um2 (176)
   * - M5, V4
     - 3.10 um2 (126), 0.082 um2 (142)
     - 2.96 um2 (117), 0.075 um2 (130)
   * - M6, V5
     - 16.52 um2 (123), 0.081 um2 (105)
     - 16.77 um2 (129), 0.076 um2 (99)
   * - M7, V6
     - 5.74 um2 (71), 0.139 um2 (136)
     - 5.95 um2 (80), 0.158 um2 (154)

The front-end layers, M1 and V0, and V7 to M9 with the bumps' layers, are
unchanged. The M1 shapes that the router drew again lie wholly inside
unchanged standard cells' M1, so the M1 mask does not change. The SRAM
stand-ins hold no layout in either file, so only their placements were
compared. The two revisions' routes of the changed nets differ slightly,
because each edit routes on its own revision's top.


Views and corners
-----------------

``make handoff`` copies the views of both levels of each revision into
``build/handoff/<revision>/<design>``, with ``base`` and ``aging`` as the
revisions and ``bhs_top`` and ``bhs_hopper`` as the designs. It builds no
layout, and stops before copying anything when a file is missing. Its SDCs are
written from the final layouts and checked on the way, as described under
`Delivered constraints`_. ``make handoff-base`` and ``make handoff-aging`` hand
off one revision, and ``make signoff`` ends with the hand-off of both.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (in each design's folder)
     - Contents
   * - ``<design>.gds``
     - Final layout. The top's GDS holds one copy of the hopper's layout for
       each hopper instance
   * - ``<design>.lef``
     - Abstract with outline, pins, supply pins and obstructions
   * - ``<design>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), with the clock latency as clock-tree-path arcs
   * - ``<design>_ss.spef``, ``_ff.spef``
     - Parasitics of the routed layout at SS and FF, and at TT where the views
       have them (``_tt.spef``)
   * - ``<design>.v``
     - Final netlist. The top's netlist instantiates ``bhs_hopper``
   * - ``<design>_func_ss.sdc``, ``_func_ff.sdc``, ``_shift_ss.sdc``,
       ``_shift_ff.sdc``
     - Self-contained constraints of the functional and the shift mode at SS
       and at FF
   * - ``<design>.signoff.json``, ``<design>.signoff.txt``
     - The whole sign-off report of the level, and an excerpt of it with the
       verdict line and the main figures

Each revision's folder holds a ``MANIFEST.tsv`` with every file's SHA-256
checksum, size, source in the build, commit and the verdict line of its
level, and ``build/handoff/MANIFEST.tsv`` joins both. The verdict lines of the
release run's whole runs with the release bars (041) read::

    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults

Release 1.1's aging levels passed the whole sign-off that wrote their record
(runs 045 and 046), and the release run of release 1.1 from a clean checkout
of ``9349acf`` passed the release bars at all four configurations, with the
own checks and the hand-off (run 047). Release 1.2's release run from a
clean checkout of ``3dbc363`` passed them at all four configurations with the
lock check applied and every recorded figure equal to run 052's, and handed
off 30 files a revision (run 053). Release 1.4's release run from a clean
clone of ``8cfa7bd`` passed them at all six configurations with the lock
check applied and every recorded figure equal to run 058's, and handed off
the edited tops with the release 1.2 hoppers (run 059).

The aging revision's folder holds the same files, from its own layouts. The SRAM macros
have no layout in the kit, so their cells are empty in both GDS files and the
chip must bring the memories' own layouts. DRC ran on the windows that the
sign-off command draws, 36 of 144 at the hopper and 292 of 1,458 at the top,
and found no marker outside the rules that stock ASAP7 blocks break too
(22,171 markers in 11 such rules at the hopper, 135,853 in 16 at the top). LVS
passed at both levels (runs 024 and 025). A full DRC of the merged chip has
not been run.

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

Each level of each revision is delivered with one SDC for each mode and
corner. It holds the clocks with propagated latency and their uncertainty,
``scan_en`` held by case analysis, the derates, the driving cell and load of
every port, the port delays of `Port timing`_, the bounds on the reset pins and
the exceptions of the register bridge crossing. Every port delay names its
reference pin explicitly, for example::

    set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay \
      -reference_pin [get_pins {u_ingress.edge_desc[9]$_DFFE_PP_/CLK}] [get_ports {bm_valid}]

The timer then counts the 500 ps from the propagated clock at that register,
which it computes from the netlist and SPEF it reads. Times are in ps and
capacitances in fF. The file reads no other file and no environment variable,
so any timer that reads Tcl SDC can take it with the netlist, Liberty and SPEF
of the same corner from the same hand-off. Its header names the layout,
parasitics, committed constraints and commit it was written from. The file is
generated and must not be edited.

``make handoff-sdc`` writes the files into ``build/handoff/sdc/<revision>``.
For each level, mode and corner it opens the final layout with the hand-off's
SPEF of that corner, reads the committed constraints of the mode with the tree
marked as built, and writes back the constraints that the timer then holds,
under a header of its own. The committed constraints choose as reference the
register whose arrival is nearest the mean over the level's registers, with
the SRAMs and, at the top, the hoppers left out. That register differs between
SS and FF, so each corner has its own file:

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 12 54

   * - Level
     - Clock
     - Corner
     - Mean arrival (ps)
     - Reference pin
   * - Hopper, base
     - ``clk``
     - SS
     - 175.5
     - ``u_queue.u_footprints.successor_bank[493]$_DFFE_PP_/CLK``
   * - Hopper, base
     - ``clk``
     - FF
     - 102.8
     - ``u_queue.u_alloc.g_bank[1].u_pool.vector[26]$_SDFF_PP1_/CLK``
   * - Hopper, aging
     - ``clk``
     - SS
     - 179.2
     - ``u_queue.u_footprints.successor_bank[109]$_DFFE_PP_/CLK``
   * - Hopper, aging
     - ``clk``
     - FF
     - 105.2
     - ``u_ingress.store_desc[679]$_DFFE_PP_/CLK``
   * - Top, both revisions
     - ``clk``
     - SS
     - 399.2
     - ``u_ingress.edge_desc[9]$_DFFE_PP_/CLK``
   * - Top, both revisions
     - ``clk``
     - FF
     - 254.1
     - ``u_top_regs.read_data[30]$_DFFE_PP_/CLK``
   * - Top, both revisions
     - ``reg_clk``
     - SS
     - 116.3
     - ``u_reg_front.request_wdata[4]$_DFFE_PP_/CLK``
   * - Top, both revisions
     - ``reg_clk``
     - FF
     - 78.0
     - ``u_reg_front.request_addr[0]$_DFFE_PP_/CLK``

These means come from the hand-off's SPEF, which the router extracted when it
wrote the views. The sign-off command extracts the layout again, and on its
parasitics the top's mean on ``clk`` at SS is 408.0 ps (`Port register
latency`_). The delivered files follow the delivered SPEF, so the slacks they
give differ from the sign-off figures of the README and its release history by up to
6 ps either way (the top's setup at SS is 5 ps above, the hopper's 6 ps below).

``make handoff-sdc-check`` reads every written file in a fresh timer session
that holds only what the hand-off folder gives for the level. That is the
final netlist, the kit's Liberty of the corner and the level's SPEF, and at the
top the hopper as its own Liberty view. The check fails when the file sources
or opens another file or reads the environment, and when any warning or error
comes while it is read, because the timer only warns about a name that matches
nothing and then drops the constraint. It also fails when a clock of the level
is missing, and when the timer finds a register without a clock or a port or
endpoint without a constraint. ``rst_n`` and ``reg_rst_n`` at the top have no
input delay, so they pass only because their path-delay bound still times
them. ``make handoff-sdc-check-fault`` must see the check refuse the committed
hopper constraints, which still source the sign-off command's procedure file,
and two damaged copies of a written file, one with a renamed reference pin and
one without the input delays of ``bc_valid``.

On the release layouts every file passed. The worst slacks read from the
delivered files equal those of the committed constraints read on the same
layout and SPEF:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, ``func`` at SS (ps)
     - Hold, ``func`` at FF (ps)
     - Setup, ``shift`` at SS (ps)
     - Hold, ``shift`` at FF (ps)
   * - Hopper, base
     - +142.9
     - +12.7
     - +8,892.9
     - +12.7
   * - Hopper, aging
     - +82.3
     - +13.3
     - +8,832.3
     - +13.3
   * - Top, base
     - +86.9
     - +12.6
     - +6,617.9
     - +12.6
   * - Top, aging
     - +64.1
     - +12.6
     - +6,520.2
     - +12.6

Estimates from the SRAM views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM Liberty of the kit is typical-only and serves every corner, with a
derate of 10% instead of the cells' 5%. Every figure through the SRAMs is
therefore an estimate:

* the setup and hold slack of every path that starts or ends at an SRAM pin, at
  SS and at FF, among them the copy loop's two one-cycle recurrences, which the
  specification budgets at 835 ps,
* the hopper's power of 54.18 mW at TT, 52.16 mW of it in the SRAMs (run 024),
  and the die's 436.3 mW (run 025),
* the static drop at both levels, which takes the SRAM power from the
  specification's rule of 4 mW for each 256x128 macro and 2 mW for each other
  macro.
