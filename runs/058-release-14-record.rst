058 Release 1.4 candidate: every level built and judged, the record written (working build)
==========================================================================================

``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) ran on
commit ``5d9bc18`` in an empty build folder on a new machine, from the
committed files. It took 105 minutes (16:07 to 17:52) and ended with
``12 passed``, ``21 passed`` and ``5 passed`` in its three chain groups,
none failed. Each hopper's sign-off ran ahead of its tops in the same
chain, so the tops' levels, power and IR checks read the hoppers' reports::

    SIGNOFF PASS bhs_hopper-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bhs_top-base: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS bhs_top-base-rev02: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bhs_top-aging: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS bhs_top-aging-rev02: 31 passed; not applicable: antenna, faults, record

The record check is not applicable in a run that writes the record. The
run wrote ``runs/signoff.csv`` for all six configurations. The hoppers' rows
came out equal to release 1.3's (the hoppers are release 1.2's layouts,
rebuilt unchanged). The tops' rows changed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``bhs_top-base`` / ``-rev02``
     - ``bhs_top-aging`` / ``-rev02``
     - Release 1.3 (run 056), base / aging rev02
   * - Setup slack on the hoppers' views
     - +111.5 / +100.9 ps
     - +35.1 / +35.0 ps
     - +107.1 / +83.2 ps
   * - Hold slack
     - +11.8 / +11.8 ps
     - +11.8 / +11.8 ps
     - +12.1 / +12.1 ps
   * - Cells at synthesis (size check, planned 14,000)
     - 5,489 / 5,522
     - 5,489 / 5,522
     - 5,519 / 5,519
   * - Power on the workload, TT
     - 435.8 / 435.8 mW
     - 436.3 / 436.3 mW
     - 435.8 / 436.3 mW
   * - Static IR drop, worst rail (VSS)
     - 2.37% / 2.37%
     - 2.37% / 2.37%
     - 2.37% / 2.37%
   * - Frozen (rev02): cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 103
     - 0, 0, 0, 0; 103
     - 0; 173 / 188
   * - Coverage lines / branches; mutants all / control
     - 100% / 100%; 29 of 30 / 17 of 20
     - 100% / 100%; 29 of 30 / 17 of 20
     - the same
   * - Bench ``slip_cases`` / ``slip_misses`` (rev02)
     - 6 / 0
     - 6 / 0
     - 6 / 0

Own checks of the same run (``make signoff`` runs them on the routed and on
the edited tops)::

    flat-timing: worst setup 90.4 ps (func SS), worst hold 11.3 ps (func FF) PASS          (base; edited top 90.5 / 11.3)
    flat-timing: worst setup 44.8 ps (func SS), worst hold 11.3 ps (func FF) PASS          (aging; edited top 44.7 / 11.3)
    clock-tree: insertion 435.5 ps (limit 600), skew 66.8 ps over the die (limit 100), 28.1 ps in a hopper (limit 80) PASS   (base)
    clock-tree: insertion 435.5 ps (limit 600), skew 62.4 ps over the die (limit 100), 41.9 ps in a hopper (limit 80) PASS   (aging)
    idle-power: idle at 14.4% of full load (limit 15%) PASS                                   (base)
    idle-power: idle at 14.0% of full load (limit 14%) PASS                                   (aging)
    scan-shift top: 11 of 11 chains shift, 46675 of 46675 scan flops PASS                     (base; aging 52915 of 52915)
    PASS spares: 47 clusters, 1042 cells (16 taken by the edit list), 8 flops stitched, 2185 tied pins, largest distance 48.7 um

The abstract comparisons, the mask comparison of revision 0x02 and the
hand-off passed (``5 passed, 0 failed``).

Not run here: the release bars (the record check among them), which need
the committed record; they run in the release run from a clean clone.
