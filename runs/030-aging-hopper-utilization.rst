030 Aging hopper in the frozen core
===================================

The aging revision's hopper was laid out for the first time, as an ECO in the
base revision's frozen floorplan (``make aging-check``, see the Aging
revision in ``eco/README.rst``). Its start is the base's tap stage written to
a DEF: outline, rows, tracks, pins, macros with their halos, the power grid
and the 2,094 taps. The revision's netlist is read into it, and the base's own
scripts then run from the scan swap on. The floorplan check judges the
utilization after scan stitching, as the specification defines it, against
at most 56%.

Attempts
--------

The first placement used the synthesis settings of the base. It missed::

    FAIL utilization: 57.0% (4912 um2 of cells over 8620 um2 outside macros and halos), outside 44..56%

The revision adds 778 flops (664 in the age unit, 64 in the pick and the
``BOOSTED_PICKS`` counter, and the wider weights) and about 330 um2 of logic to
the base's 4,307 um2. Synthesis builds each path just fast enough and spends
the rest of the period on area, and a higher effort searches further for that
trade. Synthesized at high effort (a setting of the revision's synthesis in
``eco/flow.mk``; the base is unchanged), the revision fits:

    PASS utilization: 55.9% (4816 um2 of cells over 8620 um2 outside macros and halos)

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Hopper
     - Cells at synthesis
     - Synthesis area (um2, SRAMs included)
     - Scan-inserted cells (um2)
     - Utilization
   * - Base (run 024)
     - 28,491
     - 7,459.5
     - 4,307
     - 50.0%
   * - Aging, default effort
     - 32,449
     - 8,007.8
     - 4,912
     - 57.0% (fail)
   * - Aging, high effort
     - 30,821
     - 7,912.3
     - 4,816
     - 55.9%
   * - Aging, highest effort (synthesis only)
     - 30,567
     - 7,905.9
     - \-
     - \-
   * - Aging with the clock gates of run 032, high effort
     - 31,009
     - 7,923.3
     - 4,828
     - 56.0% (fail)
   * - The same, high effort, best of four seeded builds
     - 31,166
     - 7,909.7
     - 4,814
     - 55.8%
   * - The same, highest effort, best of four (synthesis only)
     - 30,999
     - 7,903.2
     - \-
     - \-

The highest effort saves another 6 um2 but leaves 0 ps of the clock at
synthesis against 7 ps at high, so high effort stands. No change of the
revision's RTL was needed for area, and none was made for it.

The clock gates that run 032 added for idle power (two gates, one flop and
their enables in each hopper) took the revision back to 4,828 um2, 56.0%,
which fails by less than one um2. Synthesis then keeps the best of four
builds from different seeds at high effort, which gave 14 um2 less. Eight
builds gave the same netlist as four. The revision now fills 55.8%, a margin of
13 um2 of cells, about 50 two-input gates.

What it cost
------------

High effort rebuilt some paths that had time to spare more slowly. In the
first high-effort netlist the worst was the 32-bit ``release_count`` behind
``tok_ready``: its input-to-register path kept 287.4 ps of slack inside the
hopper (base 461.7 ps), but the hopper's SS timing view asked for a setup of
532.6 to 593.4 ps at ``tok_ready`` against 361.4 to 424.7 ps in the base view.
The top's path from ``u_release.tok_ready[0]`` to hopper 0's pin then had
6.0 ps of slack at the start of the top's ECO stage (base 83.8 ps), and the
stage sized and buffered it, rerouting 68 nets, to +23.1 ps. The best of four
builds that the revision now uses leaves the top +66.8 ps at the start of its
ECO stage, which therefore changes nothing: the aging top's layout is the base
top's, cell for cell, and its sign-off configuration keeps the base top's
placement and logic as well as its pins, pin order and outline.

Laid out to GDS before the clock gates, the aging hopper's own ECO stage ended
at +83.5 ps setup and +12.8 ps hold, and with them at +82.6 ps and +13.4 ps
(base: run 024). The whole sign-off of the first layout is run 031.
