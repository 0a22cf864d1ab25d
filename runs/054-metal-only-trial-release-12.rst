054 Metal-only trial on release 1.2's routed aging layouts
=========================================================

Run 050 made the metal-only trial on the layouts of the first spare plan
(run 048), and its hopper sign-off was stopped before DRC, IR drop, gate-level
simulation and mutants. This run repeats it on release 1.2's layouts, built
in the working checkout from the files of commit ``3dbc363``: the aging
hopper's final DEF is byte for byte that of the release run (run 053).
Nothing of it ships: ``make metal-trial-hopper`` works on copies in
``build/trial`` with ``eco/metal/metal_eco.tcl`` and
``eco/metal/trial_hopper.tcl``.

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

What failed
-----------

The verdict is ``SIGNOFF FAIL``, and only the record check failed: the trial
is a configuration of its own, and the run record holds no figures for it.
It was not run with ``--record``, since the trial ships nothing and its
figures do not belong in the release's record. Every other check passed.
