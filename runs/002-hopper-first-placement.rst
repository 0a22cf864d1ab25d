002 Hopper placed at SS
=======================

The committed hopper RTL ran through the whole flow, from synthesis to
detailed placement with repair, in the outline of run 001. Timing is at SS
with 5% OCV, 10% on the SRAM views and 40 ps of setup uncertainty, on
estimated wires and ideal clocks, since the clock tree is not built yet.

Results
-------

=========================================  ===================================
Figure                                      Value
=========================================  ===================================
standard cells after repair                 32,846 (LVT 3.4%, RVT 94.8%, SLVT 1.7%)
taps and end caps                           2,208
area, cells and macros                      8,578 um2
utilization after repair                    51.6% (50.1% scan-inserted)
WNS / TNS at SS                             +145.6 ps / 0
hold at FF, ideal clocks                    -5.6 ps, one path (``scan_in[0]``)
trial global route, M2 to M6                17.5% used, no overflow, tightest gcell 118%
equivalence, stitched netlist against RTL   proved, 15 s
early sign-off                              SIGNOFF PARTIAL, all five groups pass
run time                                    synthesis 10 s, layout stages 55 s
=========================================  ===================================

Placement-stage reports::

    worst slack max 145.6
    tns max 0.0
    Total          2026108        353607           17.45%             0 /  0 /  0

Longest paths
-------------

Both come from the RTL, and both meet timing here.

====================================================  ======================================  =====  ======
Start                                                 End                                     Cells  Slack
====================================================  ======================================  =====  ======
``u_queue.u_node_pool.g_bank[1].u_pool.vector[1]``    ``u_queue.u_node_pool.node_free[9]``    27     +145.6
``ss_valid`` (port, 400 ps budget)                    ``u_queue.u_footprints.head[22][5]``    15     +173.4
====================================================  ======================================  =====  ======

The first is the find-first over a node bank's 256-bit free vector, whose
result feeds the counter update in ``bhs_hop_node_pool.sv``
(``node_free <= node_free + 10'(free_valid) - 10'(reserve_count);``) through a
ripple of seven full adders. The second starts at a port: ``bhs_hop_dwell.sv``
drives ``dwell_stop`` straight from ``ss_valid`` (``assign dwell_stop =
ss_valid;``), and the copy engine's issue condition and the footprint head
update follow without a register. With a late strobe from the top this path
would be the first to fail.

Hold at FF misses by 5.6 ps only where the first flop of chain 0 takes
``scan_in[0]`` with a minimum input delay of 0. Hold repair belongs after the
clock tree, so it is left to that stage.

Not checked
-----------

Clock tree, routing, extracted parasitics, the shift mode's timing and every
hold repair are not run yet. The SRAM views are typical-only, so every figure
that rests on them is an estimate.
