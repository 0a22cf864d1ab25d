001 Hopper outline from the first synthesis
===========================================

The first synthesis of the committed hopper RTL gave 31,562 cells and 5,991
registers, against the planned 24,000 cells. Synthesis keeps every register as
written (about 5% more cells), and the RTL holds in flops the 16-entry ingress
FIFO (1,536 bits), the footprint lists' heads, tails, candidates and successor
flags (1,600 bits) and the free-slot and free-node vectors (768 bits). The logic
came out at 4,221 um2 before scan, not 3,000.

We ran the flow through scan swap in the planned outline of 105 x 103 um and
held it to the floorplan check::

    FAIL utilization: 74.6% (4712 um2 of cells over 6320 um2 outside macros and halos), outside 44..56%

So the outline is derived again from the 50% rule:

=====================================  ===========
Scan-inserted cells                     um2
=====================================  ===========
synthesized standard cells              4,221
scan swap, 5,991 x 0.073                  437
taps and end caps, 2,208 x 0.029           64
total                                   4,723
=====================================  ===========

At 50% these need 9,445 um2 outside the macros and halos. The macros and their
1.35 um halos take 4,485 um2 in this floorplan (group table and plans flush
at the north-west, the two 1R1W columns flush at the north-east), so the core
is 13,930 um2. With rows of 0.27 um and sites of 0.054 um we chose
118.80 x 117.18 um (2,200 sites by 434 rows), and a margin of 1.08 um gives a
die of 120.96 x 119.34 um. The height keeps the 97.4 um 1R1W columns at the
north edge with an 18 um strip below them for the copy engine's output
registers.

=====================================  ==============  ==============
Figure                                  105 x 103 um    118.8 x 117.2 um
=====================================  ==============  ==============
core area                               10,815 um2      13,921 um2
utilization, scan-inserted netlist      74.6%           50.1%
utilization after placement repair      not run         51.6%
=====================================  ==============  ==============

The aging revision is planned at 8% more logic, which would give about 54% in
this outline, within the 56% limit. That figure is an estimate until the
revision is synthesized.

Not checked here: timing and routing, which run 002 covers.
