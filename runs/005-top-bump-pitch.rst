005 Top bump pitch and strap widths
===================================

Six power grids were built on the same placed top (hopper abstract of
120.96 x 119.34 um) and fed at their bump points, with 35 mW on each hopper
(20 mW of macros by the IR rule, 15 mW of logic as an estimate) and the top's
cells at default activity, 287 mW in all. The drop is the flow's own analysis
at TT (0.70 V), with M8 and M9 at sign-off's 0.401 ohm a square
(``make top-ir``). All drops here are estimates.

Runs
----

=====  ===========  ==============  =========  ============  ==================  ========  ========
Run    Bump pitch   Points a strap  M8/M9      M5 pitch,     M8 over hoppers,    VDD       VSS
                    under a pad     straps     cut rows      bump columns on
=====  ===========  ==============  =========  ============  ==================  ========  ========
a      43.6 um      3               1.6 um at  10.8 um, 2    none, hopper        2.73%     2.29%
                                    6.4 um                   quarters
b      43.6 um      every 2 um      1.6 um at  10.8 um, 2    none, hopper        2.42%     2.41%
                                    6.4 um                   quarters
c      32.7 um      every 2 um      1.8 um at  5.4 um, 3     none, hopper        1.39%     0.84%
                                    5.6 um                   quarters
d      32.7 um      every 2 um      1.8 um at  2.7 um, 3     in pin gaps,        1.30%     0.48%
                                    5.6 um                   hopper quarters
e      32.7 um      every 2 um      1.8 um at  2.7 um, 3     in pin gaps,        0.67%     0.46%
                                    5.6 um                   channels
f      43.6 um      every 2 um      1.8 um at  2.7 um, 3     in pin gaps,        1.29%     0.98%
                                    5.6 um                   channels
=====  ===========  ==============  =========  ============  ==================  ========  ========

Diagnosis
---------

Run a, the first committed grid, missed the top's share of 2.5% on VDD.
Lowering the M8 and M9 resistance tenfold in the analysis took it to 1.19%
(VSS 1.06%), so most of the drop was in the two top layers. pdngen had left M8
off the hoppers, since the stacks to the hopper pins pass through it, so over a
hopper only M9 carried current, and only along y. Points every 2 um along the
straps under each pad (run b) describe a bump better than three points a
strap, and denser bumps with wider straps (run c) met the share.

In run d the worst VDD point stayed in the centre channel between hoppers 1 and
2 (x 282 um), with a plateau of 8 to 9 mV over its whole height:

::

    VDD worst drop 9.10 mV (1.30 % of 0.7 V) at _07645_ VDD M1 282.3660 204.9300

No bump pad covered that channel's M9 strap, and the M8 straps over the
hoppers end at the hopper edges, so the channel's cells were fed only from the
strips at its ends. Anchoring the bump columns on the channels (run e) moved the
worst point to the hopper centres:

::

    VDD worst drop 4.67 mV (0.67 % of 0.7 V) at {g_hopper\[5\].u_hopper} VDD M1 213.6960 64.4370
    VSS worst drop 3.19 mV (0.46 % of 0.7 V) at {g_hopper\[2\].u_hopper} VSS M1 344.4480 193.6530

Decision
--------

Run e is the committed grid: bumps at a quarter of the column pitch, 128 in
all. Run f shows that a third of the column pitch would also meet the share,
with half the margin. The analysis spreads each hopper's current over all its
pins, while its six 1R1W macros draw about 1.5 times the hopper's average
density, and the hopper's logic power is our estimate. The quarter pitch still
meets the share if both are 50% worse.

Not checked
-----------

Sign-off's ``ir`` check has not run, since it needs the routed top and the
hoppers' own power. The via rules of the grid (V6 spacing, V8 pitch) follow the
kit notes and have not been through the DRC deck. pdngen leaves 92 vias
unbuilt (``reports/3_pdn_failed_vias.rpt``): 48 M8-to-M9 arrays on a 4 nm
overlap, where an M9 strap ends just past the east edge of hopper 1 and meets
the channel's M8, and 44 M5-to-M8 stacks on the short M5 straps that it adds at
the row ends beside hopper 2. ``check_power_grid`` finds both nets connected.
