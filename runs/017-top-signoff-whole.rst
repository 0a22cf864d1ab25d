017 Whole sign-off of the routed top
====================================

``signoff run --out build/top/so_full`` judged the top of run 016 (final
DEF, GDS merged with eight copies of the routed hopper of 116.64 um, and the
synthesized netlist) on four threads. Its configuration was the committed one
with two changes: the hopper's LEF and Liberty came from
``build/hopper/views_final`` in place of the placed views, and the bump
sources from ``build/top/bumps.toml``, which the power-grid stage wrote for
the new die. A first whole run on the previous hopper was stopped after 13
minutes, because the hopper's GDS was rewritten under it.

Results
-------

=============  =======  ====================================================
Check          Verdict  Remark
=============  =======  ====================================================
rebuilt        FAIL     committed bump table differs from the built one
crossings      FAIL     86 crossings of the register bridge and the reset
                        synchronizers have no entry
bench          FAIL     ``backpressure``: hopper 0 picked an empty footprint
gatesim        FAIL     24 runs stop on an assertion in the hopper's free
                        pool (``bhs_hop_free_pool.sv:75``)
slack          PASS     setup +43.5 ps at SS, hold +13.2 ps at FF
clocks         PASS     16 of 16
electrical     PASS     13 of 13
ir             PASS     0.32% on VDD, 0.40% on VSS
routing, lvs   PASS     the hopper traced to its pins only
others         PASS     size, structure, design, equiv, rtl, placement,
                        grid, parasitics, corners, power, macros,
                        constrained, exceptions, sdc, coverage
=============  =======  ====================================================

The layout checks all passed. The four failures lie outside the layout. The
bump table moved with the die (531.072 um wide, against 541.44 before). The
committed copy has since been refreshed and matches the built one, and the
committed configuration now names the routed hopper's views, so both changes
of this run's configuration are now part of it. The register bridge and the two reset
synchronizers need their ``[[crossing]]`` entries, for which the run wrote
drafts (``crossings/unlisted.toml`` in its folder). The bench and gate-level
failures come from the RTL and bench of that moment, with the hoppers
simulated as their RTL.

DRC
---

DRC splits the top into 292 windows. When this record was written, 81 had
finished in 33 minutes, and the run was still going. Their markers fall
mostly in via and spacing classes that the hopper's own run also showed
(``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V2.M3.AUX.2``, ``LIG.S.4-5``,
``M4.S.5``). Two classes lie in the top's own power grid above M7 and may not
be among a stock block's: ``V7.M8.AUX.2`` (2,590 markers, V7 narrower than the
M8 strap it lands on) and ``M8.S.8`` (8 markers, 1 um spacing to a long M8
edge). These belong to the power-grid stage.

Not checked
-----------

DRC, mutants, ``levels`` and the verdict were not reached. ``levels`` cannot
pass before the hopper's own whole run passes on the same GDS.
