022 Hopper grid over the bitmap SRAMs
=====================================

The whole sign-off of the final hopper (Hopper final layout and whole
sign-off) failed the static drop limit at one of the two bitmap SRAMs::

    drop/VDD: 0.58357 % (at most 0.5), 4.09 mV at u_queue.u_bits0.u_macro

The hopper may lose 0.5% of the supply between its M6 pins and its cells
(Power grid in the design specification). At sign-off each bitmap macro draws
6.43 mW, that is 4.43 mW from its Liberty at the workload's activity plus the
2 mW of the IR rule, the same as a 128x64 register file. Its VSS side dropped
4.02 mV as well.

Cause
-----

A ``fakeregfile_64x64`` brings its supply to 19 VDD and 18 VSS stripes on M4,
one every 1.536 um, against 45 and 44 on a 128x64 register file. The old grid
only joined those stripes to the core M5 straps that happen to cross the
macro, three pairs over its 8.36 um width at the 2.7 um pitch. The current of
a bitmap macro therefore went up through 57 M4 to M5 vias and 15 M5 to M6 vias
on each net. In sign-off's current file the M5 to M6 vias over ``u_bits0``
carried 0.58 mA each on average and up to 0.89 mA, and the M4 to M5 vias up
to 0.39 mA. The M6 straps are pins and have no drop of their own, so the
whole 4 mV lies in these vias and the short M5 runs between them. The
128x64 macros see twice the via count at the same power and dropped 2.0 mV.

Estimate
--------

Our placed estimate did not show this. On the same layout it gave 0.39% on
VDD and 0.94% on VSS, both at a buffer beside the bank 1 column, not at the
macros. Three things were off:

* The SRAMs were given the 2 mW of the IR rule in place of their own power,
  not on top of it, so each bitmap macro drew a third of sign-off's current.
* The cells drew the timer's power at its default activity, 11.4 mW before
  the clock tree and 24 mW after it, against 2.0 mW in the workload at
  sign-off. That made hot spots beside the macro columns that sign-off does
  not see.
* The sources were points every 5.4 um along the M6 pins, where sign-off
  feeds each pin along its whole length.

The estimate now adds the IR rule's power to each SRAM's own power, scales the
cells to 2.0 mW in total, and lets the solver feed the supply pins directly. It
stops with an error above 0.5%. ``IR_STAGE`` names another saved stage, for
example ``final``, to judge a routed layout.

===============================================  ==================  ==================
Hopper of the whole sign-off, old grid           VDD                 VSS
===============================================  ==================  ==================
sign-off ``ir``, routed                          4.09 mV, 0.584%     4.02 mV, 0.574%
estimate before the fix, placed                  2.76 mV, 0.39%      6.57 mV, 0.94%
estimate after the fix, routed                   3.86 mV, 0.55%      3.85 mV, 0.55%
===============================================  ==================  ==================

The fixed estimate finds the worst drop at ``u_queue.u_bits0.u_macro`` on both
nets, as sign-off does, and reads about 6% low.

Fix
---

The bitmap macros now have a macro grid of their own. It draws M5 straps of
the core's width (0.12 um) at a 1.35 um pitch over each macro and joins them
to the macro's M4 stripes and to the M6 straps above. The core straps are
taken out over the macro and its halo. Each bitmap macro now has six strap
pairs instead of three, and twice the vias on every net (114 M4 to M5 and 30
M5 to M6 on VSS). The other SRAMs keep the old macro grid. The grid selects
the macros by cell name, so it does not depend on the netlist.

The vias are the same M4 to M5 and M5 to M6 arrays that the core grid
already uses and that passed the routing and DRC checks at sign-off. The cut
pitches in the closing notes concern vias from M6 up, which the hopper does
not have.

Results
-------

Both columns were built from synthesis in ``build/flow_ir/hopper`` on four
threads, from the same RTL, which held an allocation change still in
progress. Cell counts therefore differ from the layout of the whole sign-off.

===============================================  ==================  ==================
Figure                                           old grid            bitmap grid
===============================================  ==================  ==================
estimate after placement, VDD                    3.86 mV, 0.55%      2.42 mV, 0.35%
estimate after placement, VSS                    3.84 mV, 0.55%      2.60 mV, 0.37%
worst place                                      ``u_bits0``         ``u_desc0`` (VDD),
                                                                     ``u_bits0`` (VSS)
estimate of the routed layout, VDD / VSS         \-                  0.35% / 0.37%
M5 strap pairs over a bitmap macro               3                   6
sign-off ``ir``                                  failed (above)      not run
===============================================  ==================  ==================

The routed layout with the bitmap grid:

===============================================  ==============================
Figure                                           Value
===============================================  ==============================
standard cells, taps included (no fill)          33,502
cell area, taps included                         4,598 um2
utilization, plan's definition                   53.3% (of 8,620 um2)
global route usage, overflow                     17.5%, 0
first global route overflow                      973 tracks on 516 edges
router violations                                0
WNS at SS, routed and extracted                  +143.6 ps
TNS at SS                                        0
hold at FF                                       +12.7 ps
===============================================  ==============================

Signals hardly use M5 over the SRAMs, so the extra straps cost no routing (a
picture of the routed M5 shows little but straps over both columns). The tightest global route area moved
to (71.8, 31.9) um, over ``u_desc1``, at 115% against 118% before.

Run times on four threads: synthesis to pins 13 s, grid 5 s, placement 36 s,
clock tree to GDS 99 s (detailed route 20 s), estimate 5 s.

Not checked
-----------

Sign-off was not run on the new layout, because its configuration names the
build files of ``build/hopper`` and has no variable to point it at another
folder. The figures above for the new grid are our own estimate, which read
6% below sign-off on the old one, so we expect about 0.39% at sign-off. The
DRC deck did not run on the new vias. The SRAM powers rest on the 2 mW
estimate of the IR rule and on typical-only views.
