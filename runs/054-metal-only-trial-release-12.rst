054 Metal-only trial on release 1.2's routed aging layouts
=========================================================

Run 050 made the metal-only trial on the layouts of the first spare plan
(run 048), and its hopper sign-off was stopped before DRC, IR drop, gate-level
simulation and mutants. This run repeats it on release 1.2's layouts, built
in the working checkout from the files of commit ``3dbc363``: the aging
hopper's final DEF is byte for byte that of the release run (run 053).
The aging top's final DEF, built the same way, is byte for byte that of run
053 too. Nothing of it ships: ``make metal-trial-hopper`` and ``make
metal-trial-top`` work on copies in ``build/trial`` with
``eco/metal/metal_eco.tcl`` and the edit scripts ``eco/metal/trial_hopper.tcl``
and ``eco/metal/trial_top.tcl``.

What changed
------------

A spare buffer of the register cluster went into the D input of the
register-block flop with the most setup slack among the ten nearest::

    trial: spare_registers_4 into u_regs.start$_SDFF_PP0_/D (net _28221_, 460.3 ps of setup slack, 12.5 um away)
    metal edit: spare_registers_4/A from spare_registers_low to _28221_
    metal edit: u_regs.start$_SDFF_PP0_/D from _28221_ to spare_trial_buffered
    metal edit: spare_registers_4/Y from no net to spare_trial_buffered
    metal edit: 3 nets to route again: _28221_ spare_registers_low spare_trial_buffered

Routing
-------

Only the three touched nets lost their wires. The detailed router's passes
left 8, then 1, then 0 violations, and its violation report is empty. The
flow's own extraction after the edit: setup +120.6 ps, hold +11.9 ps, TNS 0.

Sign-off
--------

``make metal-trial-hopper-signoff`` ran the whole sign-off of the trial
(``eco/metal/bhs_hopper_trial.toml``: the aging hopper's configuration with
``[frozen] start`` the routed start and ``keep = ["base_layers", "pins",
"outline"]``), on three threads beside the release run, in 75 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  frozen       3 of 3 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  routing      6 of 6 items passed, 1439 s
    PASS  slack        36 of 36 items passed, 1664 s
    PASS  ir           2 of 2 items passed, 2161 s
    PASS  drc          3 of 3 items passed, 3589 s
    PASS  gatesim      24 of 24 items passed, 3906 s
    PASS  mutants      2 of 2 items passed, 4499 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bhs_hopper-aging-metal-trial: run once with --record, and commit it
    SIGNOFF FAIL bhs_hopper-aging-metal-trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

(the other checks, design, size, structure, grid, electrical, parasitics,
corners, crossings, rtl, power, coverage, bench, macros, exceptions,
constrained, clocks, sdc and goals, passed as well.)

The frozen table, with only the base layers, pins and outline held::

    base_layers  0 changes
    pins         0 changes
    outline      0 changes
    cells added 0, removed 0, resized 0, moved 0; nets routed again 11

Eleven nets' wires differ from the start, three of them the edited nets; the
other eight are taken to be neighbours whose wires the detailed router
changed while it cleared its violations, which was not traced net by net.

Setup +130.2 ps and hold +11.6 ps (the aging hopper of run 053: +130.2 /
+11.9 ps), drop 0.40% / 0.38%, 0 DRC markers in the drawn windows, LVS
clean, 29 of 30 mutants and 16 of 20 control mutants caught, as in run 053.
Equivalence proved the trial's netlist equal to the synthesized one, since a
buffer changes no function.

What failed, and the run that wrote the record
----------------------------------------------

The first verdict was ``SIGNOFF FAIL``, and only the record check failed: the
trial is a configuration of its own, and the run record held no figures for
it. ``make metal-trial-hopper-signoff`` then got ``SIGNOFF_FLAGS`` like the
other whole runs (``--record`` unless given), and the same sign-off ran
again on the same trial layout with six threads, in 30 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 106 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  lvs          7 of 7 items passed, 197 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1110 s
    PASS  gatesim      24 of 24 items passed, 1470 s
    PASS  mutants      2 of 2 items passed, 1739 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bhs_hopper-aging-metal-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same frozen figures (0 cells added, removed, resized or moved; 11
nets routed again) and setup +130.2 / hold +11.6 ps. Its row of
``runs/signoff.csv`` is written under the trial's own name, which no release
target reads; the record check was not applicable in the run that wrote it,
as in every run with ``--record``.

The top's revision bit
----------------------

At the top, bit 0 of the ``ID`` register's revision byte moved from its high
tie cell to its low one (``ID`` would read 0x42485300), first as run 050 made
it, with the high cell taken off the read net and left without one::

    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_high/H taken off _03839_
    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_low/L from _05871_ to _03839_
    metal edit: 2 nets to route again: _03839_ _05871_

It routed with an empty violation report (flow's extraction: setup
+71.7 ps, hold +14.6 ps), and ``make metal-trial-top-signoff`` ran the
checks that a changed ``ID`` leaves meaningful (frozen, structure, placement,
routing, antenna, lvs, slack, electrical, clocks); the RTL comparisons would
fail by design, since the trial's RTL still reads 0x01::

    SIGNOFF PARTIAL bhs_top-aging-metal-trial (not signed off): 8 passed; not applicable: antenna
    frozen: base_layers 0 changes, pins 0 changes, outline 0 changes
            cells added 0, removed 1, resized 0, moved 0; nets routed again 29

As in run 050, one cell counted as removed, while the components of start
and final DEF are the same 122,350 with the same masters, places and
orientations. The one cell that the edit left without any net is bit 0's
high tie cell. The edit script was changed to swap the two cells' nets, so
that the cell no longer read takes the other's open stub::

    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_low/L from _05871_ to _03839_
    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_high/H from _03839_ to _05871_
    metal edit: 2 nets to route again: _03839_ _05871_

It routed with an empty violation report and the same timing, and the same
checks passed (setup +82.8 ps, hold +12.1 ps at sign-off)::

    PASS  structure    6 of 6 items passed, 42 s
    PASS  electrical   13 of 13 items passed, 53 s
    PASS  slack        36 of 36 items passed, 53 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  frozen       3 of 3 items passed, 71 s
    PASS  clocks       16 of 16 items passed, 101 s
    PASS  routing      6 of 6 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 394 s
    SIGNOFF PARTIAL bhs_top-aging-metal-trial (not signed off): 8 passed; not applicable: antenna
    frozen: cells added 0, removed 0, resized 0, moved 0; nets routed again 29

The specification (Floorplan, Spare cells) and the integration notes now
give the swap as the way a revision bit is moved. The top's trial ran no DRC,
power, IR drop, RTL, bench, mutant or lock check: a partial run is no
sign-off.
