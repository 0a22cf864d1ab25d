006 Top placed on the hopper's views
====================================

The top RTL, synthesized with the hopper as a black box timed by its SS view,
ran through all eight layout stages on the hopper abstract of 120.96 x
119.34 um (views of the placed hopper, LEF ``cb23a83d09e7``, SS Liberty
``9af134efc658``). Timing is at SS with 5% OCV and 40 ps of setup uncertainty,
on estimated wires and ideal clocks, since the clock tree is not built yet. The
hopper's arcs come from its abstract timing view, so every figure on a path
through a hopper is an estimate.

Results
-------

===========================================  ==========================================
Figure                                       Value
===========================================  ==========================================
synthesized cells                            5,452 (1,563 registers)
cells after repair                           9,651 (LVT 6.1%, RVT 87.6%, SLVT 6.3%)
taps and end caps                            10,232
cell area, taps included                     1,570 um2
utilization (cells over core less hoppers)   6.2%
die                                          541.44 x 270.72 um
WNS / TNS at SS, global placement            +34.4 ps / 0
WNS / TNS at SS, after repair                +125.8 ps / 0
hold at FF, ideal clocks                     +15.3 ps
trial global route, M2 to M7                 9.7% used, 2 gcell edges over, tightest 103%
early sign-off                               SIGNOFF PARTIAL, all five groups pass
run time, synthesis to placement             about 40 s on four threads
===========================================  ==========================================

::

    6_global_place  worst slack max 34.4
    8_place         worst slack max 125.8
                    worst slack min 15.3
    Total          6524084        630060            9.66%             1 /  1 /  2

Paths at global placement
-------------------------

The worst endpoints at global placement are the ``scan_out`` ports of the
hopper row chains in the functional mode. Each path starts at a hopper of the
east column (3 or 7), whose chains leave on its east edge, and runs some 520 um back to the ``scan_out``
pin on the west edge, against a budget of a tenth of the period outside. The
placer's own repair buffers that wire with chains of small buffers:

::

    g_hopper[3].u_hopper/scan_out[3] (bhs_hopper)  209.6  209.6 ^
    rebuffer1497/Y (BUFx3_ASAP7_75t_R)              95.6  305.2 ^
    ...
    rebuffer1502/Y (BUFx2_ASAP7_75t_R)              82.0 1026.3 ^
    scan_out[3] (out)                               24.3 1050.6 ^   slack +34.4

On an earlier view of the hopper the same path missed by 111.3 ps at global
placement, as the only failing endpoint. Timing repair after legal placement
rebuffers it with larger cells, and every endpoint then has at least
+125.8 ps. The chain order along the row is the RTL's, so the path can only be
shortened by moving these pins to the east edge, which the specification does
not allow. We leave it to repair.

Delay cells
-----------

The common flow settings free the ``HB*`` delay cells for hold repair. At the top
the placer's repair also took them as weak buffers (2,426 of them, 667 on the
port buffers). The top's placement stages now bar them, and hold repair after
the clock tree can take them again.

==============================  ================  ================
Figure (same hopper view)       ``HB*`` allowed   ``HB*`` barred
==============================  ================  ================
cells after repair              10,715            10,442
SLVT share                      3.0%              1.1%
WNS at global placement         -47.5 ps          -111.3 ps
WNS after repair                +126.1 ps         +145.6 ps
==============================  ================  ================

Both global-placement misses were the ``scan_out`` path above, and both were
repaired.

Not checked
-----------

The clock tree, hold repair, routing and extraction have not run, so the hold
figure is with ideal clocks. The hopper's timing view came from a placed, not
routed, hopper. Equivalence of the top's stitched netlist was not run.
