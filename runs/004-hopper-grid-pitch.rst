004 Hopper grid pitch and the drop beside the 1R1W pins
=======================================================

A hopper may lose 0.5% of the supply (3.5 mV at 0.7 V) between its M6 pins and
its cells. We estimated the static drop of the placed hopper at TT, with the
cells' power from the timer at its default activity (12 mW) and the SRAMs at
the power of the IR rule (20 mW), fed along every M6 supply pin.

With M5 straps every 5.4 um the worst drop was four to five times the share::

    VDD worst drop 13.19 mV (1.88% of 0.7 V) at load_slew8649 VDD M1 83.7540 112.0500
    VSS worst drop 16.03 mV (2.29% of 0.7 V) at load_slew8662 VSS M1 83.3220 108.5400

Every pin over the share stood within 5 um of the bank 1 column's pin edge
(x = 80 to 85 um). The rows there start after the halo, and the nearest strap
stood over the halo, where no rail runs, so those rails were fed from one side
over 4.9 um. The rows also hold the buffers that drive the macro inputs, for
example a BUFx10 on 16 ``wmask_in`` pins (80 fF), the densest load of the
block.

The straps now step every 2.7 um, from the first site of the rows beside that
edge, and the copy channel is ten steps wide (30.24 um, from 30.0), so a strap
pair stands over the first rows at both of its edges.

==================================  ================  ================
Figure                              5.4 um pitch      2.7 um pitch
==================================  ================  ================
worst drop VDD / VSS                13.2 / 16.0 mV    3.3 / 7.3 mV
VSS pins over 3.5 mV                203               15
M5 capacity for signals             481,132           433,546
global route usage, overflow        17.5%, 0          17.9%, 0
WNS at SS after placement           +145.6 ps         +116.3 ps
==================================  ================  ================

Both runs used the RTL at commit 4fc75b8. The remaining pins over the share
sit beside single large buffers on the macro inputs (a BUFx24 on 26 pins draws
57 uW at the default activity), and beside the clock gates, which drive their
whole gated nets until the clock tree is built.

This is an estimate: the activity is the timer's default rather than the
workload's, the SRAM views are typical-only, and there is no clock tree. The
sign-off drop with the workload's activity has not been run.
