005 Hopper at FOOTPRINTS 24
===========================

``FOOTPRINTS`` went from 32 to 24, and the control RTL gained clock gates on
the dwell unit's slot and access registers and on the ingress input stage. The
hopper shrank from 31,562 to 28,405 cells, so the outline of run 001 left it at
44 to 46%, far under the 50% that the floorplan is drawn for. A first
derivation at RTL 52da09c gave a 113.4 um core. The clock gates that landed
right after it added 113 um2, so the outline was derived once more.

=====================================  ==============  ==============
Scan-inserted cells, um2                RTL 4fc75b8     RTL 3c79156
=====================================  ==============  ==============
synthesized standard cells              4,221           3,830
scan swap (5,991 and 5,622 flops)         437             410
taps and end caps                          64              62
total                                   4,723           4,301
core for 50%, with 4,485 um2 of         13,930          13,087
macros and halos
outline chosen (core)                   118.80 x        114.48 x
                                        117.18 um       114.48 um
=====================================  ==============  ==============

The new core is 2,120 sites by 424 rows, and the die with its 1.08 um margin is
116.64 x 116.64 um. The floorplan check gives::

    PASS utilization: 49.9% (4302 um2 of cells over 8621 um2 outside macros and halos)

The equivalence check of the stitched netlist then ended without an answer.
Its reference holds an x wherever the RTL reads an array of 24 entries with a
five-bit index past its end (``bhs_hop_footprints.sv`` lines 58, 60 and 135,
``candidate``, ``tail`` and ``head``), and the netlist had to match every
value of that x. The runner now compares such x as don't care where the
reference's findings name them, and proves the stitched netlist in 16 s. A
netlist with one inverter made a buffer is still refused.

Placed results
--------------

=========================================  ===================================
Figure                                      Value
=========================================  ===================================
standard cells after repair                 29,513 (LVT 0.8%, RVT 99.1%, SLVT 0.1%)
utilization, scan-inserted / after repair   49.9% / 51.4%
WNS / TNS at SS, ideal clocks               +135.3 ps / 0
hold at FF, ideal clocks                    -5.3 ps (``scan_in`` into its first flop)
trial global route                          17.0% used, no overflow
static drop estimate, VDD / VSS             2.58 / 5.85 mV, at two clock gates
run time                                    synthesis 11 s, layout 2 min 24 s
=========================================  ===================================

======  =====  ===========================================================  ==========================================
Slack   Cells  Start                                                        End
======  =====  ===========================================================  ==========================================
+135.3  23     ``u_queue.u_node_pool.g_bank[1].u_pool.vector[50]``          ``u_ingress.in_desc[4]``
+136.3  15     ``u_queue.u_enqueue.pending_mask[5]``                        ``u_queue.u_enqueue.push_footprint[8]``
+142.0  27     ``u_queue.u_node_pool.g_bank[1].u_pool.vector[50]``          ``u_queue.u_node_pool.node_free[9]``
+154.5  10     ``ss_valid`` (port)                                          ``u_queue.u_copy.look_member[10]``
======  =====  ===========================================================  ==========================================

The first runs from the node pool into the allocate grant
(``assign granted = held_valid && nodes_ok && enqueue_ready && usable !=
2'b00;`` in ``bhs_hop_alloc.sv``), then through ``in_ready`` into the ingress
FIFO's pop (``assign pop = in_valid && in_ready;`` in ``bhs_hop_ingress.sv``),
which loads the head register. The second is the enqueue's search for the
lowest and highest pending member. The third is the node counter of run 002.
The fourth is ``dwell_stop``, which the dwell unit drives straight from the
``ss_valid`` port.

The drop estimate is highest at the clock gates, which drive their whole gated
nets until the clock tree is built, so it says little yet. The aging revision
is planned at 8% more logic, which would take the scan-inserted figure to
about 54% in this outline.
