009 SLVT share per level and for the die
========================================

``make -f scripts/checks.mk slvt-share`` counts the standard cells of each
level by threshold voltage, from the level's last layout file (``final.def``,
else the highest stage). Taps, fill and decap cells (LEF classes ``CORE
WELLTAP``, ``CORE SPACER`` and ``ENDCAP``, read from the kit's cell LEFs) are
left out, which raises the share a little. The die adds every hopper instance
of the top at the hopper's own counts. The limit of 35% holds for each level
and for the die.

Results
-------

The hopper's highest stage on disk was ``11_global_route.def``, left from an
earlier run and older than ``10_cts.def``, so these runs name the file. The
check prints the file that it reads.

=================================  =======  =====  =======  =====  =====
Layout                             Cells    LVT    RVT      SLVT   Share
=================================  =======  =====  =======  =====  =====
hopper ``9_place.def``             29,050   963    27,392   695    2.4%
hopper ``10_cts.def``              30,106   266    29,474   366    1.2%
top ``8_place.def``                9,651    591    8,452    608    6.3%
die, top and eight ``10_cts``      250,499  2,719  244,244  3,536  1.4%
=================================  =======  =====  =======  =====  =====

::

    slvt-share: SLVT share bhs_hopper 1.2%, bhs_top 6.3%, die 1.4% (limit 35%) PASS

Each count takes under a second.

Damaged input
-------------

``make -f scripts/checks.mk slvt-share-fault`` turns every RVT cell of the
hopper's stitched netlist into its SLVT twin::

    slvt-share: SLVT share bhs_hopper 99.0%, bhs_top 0.0%, die 95.4% (limit 35%) FAIL

A missing layout file ends with ``slvt-share: cannot count cells: [Errno 2]
No such file or directory: 'build/top/none.def' FAIL``.

Not checked
-----------

The routed and filled layouts do not exist yet. Timing repair after the clock
tree and routing is where SLVT cells are most likely to be added, so the
figure must be taken again on ``final.def`` of both levels.
