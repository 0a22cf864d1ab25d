014 Hopper routing: SRAM pin access and port buffers
====================================================

The first detailed route of the placed hopper reached none of the SRAM pins.
All 1,723 signal pins of the nine macros are 24 nm squares on M4, one on every
M4 track of the pin edge, and the router only reaches a macro pin from a
track. The macro stage puts each macro on the 0.27 um row grid, counted from
the core's lower edge at 1.08 um, while the M4 tracks run every 48 nm from
12 nm. The pins therefore stood 6 to 36 nm between tracks.

Pins between tracks
-------------------

To see what routing does once the pins are reachable, we built a trial
placement from a copy of the macro script that rounds each macro's y down to
48 nm. The route then ended with 651 violations, mostly M4 spacing (343) and
M4 shorts (143), and every marker lay within 0.1 um of x = 111.51 um, the pin
edge of the bank 0 column. An M5 track runs at x = 111.516 um, right on those
pins (111.510 to 111.534 um), so the router dropped vias onto neighbouring pins
from the same M5 track and could not clear the shorts. At the bank 1 pin edge
the nearest M5 track lies 8 nm outside the pins, so those pins left on M4 and
routed clean.

The route stage now puts an 80 nm strip of M5 blockage along the pin edge of
every SRAM during routing, which makes each pin leave on M4. The strips come
off after detailed routing, because the router's checker counts one of them,
under a VSS strap at the group table's edge (x = 17.80 um), as a short::

    violation type: Short
        srcs: net:VSS obstruction:
        bbox = (17.8040, 34.2240) - (17.8400, 115.1370) on Layer M5

Until the macro stage placed the SRAMs on the tracks, the clock tree stage
moved every SRAM whose pins stood between tracks down onto the next M4 track,
together with the vias that join its M4 supply stripes to the M5 straps (132
per rail on each 1R1W macro). The shifts were 6 to 42 nm, well inside the
1.35 um halo, and every via stayed on its own stripe::

    u_dwell.u_plan0.u_macro moved -36 nm onto the M4 tracks
    u_queue.u_bits0.u_macro moved -6 nm onto the M4 tracks
    u_queue.u_node0.u_macro moved -30 nm onto the M4 tracks

The macro stage now sets each SRAM down onto the tracks itself, so that move
is gone. The route stage still refuses SRAM pins that are off the tracks
before it starts the global route::

    u_dwell.u_plan0.u_macro: 137 pins lie off the M4 tracks, so the macro must be placed on the track grid

Port buffers
------------

A partial sign-off run on the routed trial layout (placement, grid, routing,
macros, parasitics, slack, corners, clocks, electrical) failed one item::

    fail port_buffers: 120 ports meet logic with no buffer or pad between: bc_borrow, bc_desc[0], bc_desc[10], bc_desc[11], bc_desc[12] and 115 more

Placement had left the ports on logic. The clock tree stage now puts a
BUFx2_ASAP7_75t_R on every port before the tree is built. Without a named cell
the buffer command took the HB1xp67 hold cell, because the flow frees the HB
cells for hold repair.

Results
-------

The last column is the final layout of run 015, on the placement whose SRAMs
the macro stage sets on the tracks.

=====================================  ==============  ==============  ==============  ==============
Figure                                 first route     trial, no       trial, strips   final layout
                                                       strips
=====================================  ==============  ==============  ==============  ==============
SRAM pins without access               1,723           0               0               0
router violations                      not routed      651             0               0
ports without a buffer (sign-off)      not run         not run         120             0
global route overflow                  0               0               0               0
=====================================  ==============  ==============  ==============  ==============

The trial's partial sign-off read setup +143.3 ps and hold +10.0 ps, against
+136.7 and +10.7 from our own extraction of the same layout, and the clocks
passed with a skew of 48 ps, a port skew of 39.7 ps (limit 62.5) and a clock
slew of 24.8 ps at TT (limit 60). The port buffers then cost the trial 34 ps
of setup slack (+136.7 to +102.5 ps after the ECO stage).

Not checked
-----------

The trial layout is not the project's, because its macro script was a patched
copy. The port buffers were checked by the whole sign-off run of the final
layout (run 015), not on the trial.
