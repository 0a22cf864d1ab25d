050 Metal-only trial on the routed aging layouts
================================================

Before the release run, a metal-only change was made on scratch copies of
the routed aging hopper and aging top of run 048 (the layouts that run 049
signed off), to show that the spare plan serves one. Nothing of it ships:
``make metal-trial-hopper`` and ``make metal-trial-top`` work in
``build/trial`` with ``eco/metal/metal_eco.tcl`` and the edit scripts
``eco/metal/trial_hopper.tcl`` and ``eco/metal/trial_top.tcl``.

What changed
------------

Hopper: a spare buffer of the register cluster went into the D input of the
register-block flop with the most setup slack among the ten nearest::

    trial: spare_registers_4 into u_regs.access_wdata\[16\]$_DFFE_PP_/D (net net17376, 433.9 ps of setup slack, 13.2 um away)
    metal edit: spare_registers_4/A from spare_registers_low to net17376
    metal edit: u_regs.access_wdata\[16\]$_DFFE_PP_/D from net17376 to spare_trial_buffered
    metal edit: spare_registers_4/Y from no net to spare_trial_buffered
    metal edit: 3 nets to route again: spare_registers_low net17376 spare_trial_buffered

Top: bit 0 of the ``ID`` register's revision byte moved from its high tie
cell to its low one, so ``ID`` would read 0x42485300::

    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_high/H taken off _03918_
    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_low/L from _05869_ to _03918_
    metal edit: 2 nets to route again: _03918_ _05869_

Only the touched nets lost their wires and were routed again. The script
then compared every cell's master, place and orientation with the start and
found no change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (the flow's extraction)
     - Hopper
     - Top
   * - Router violations
     - 0
     - 0
   * - Setup / hold before (run 048)
     - +87.4 / +15.3 ps
     - +96.3 / +13.5 ps
   * - Setup / hold after
     - +87.4 / +15.3 ps
     - +96.3 / +13.5 ps

Sign-off
--------

The hopper's trial was judged by its whole sign-off
(``eco/metal/bhs_hopper_trial.toml``, the aging hopper's configuration with
``[frozen] start`` the routed start and ``keep = ["base_layers", "pins",
"outline"]``), at low priority beside other runs::

    PASS  frozen       3 of 3 items passed, 596 s
    PASS  lvs          7 of 7 items passed, 920 s
    (then routing, crossings, equiv, parasitics, electrical, slack, corners
    and coverage passed)

The top's trial was judged on the checks that a change of ``ID`` leaves
meaningful (``make metal-trial-top-signoff``: frozen, structure, placement,
routing, antenna, lvs, slack, electrical, clocks); the RTL comparisons would
fail by design, since the trial's RTL was not changed to 0x00::

    PASS  frozen       3 of 3 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 178 s
    PASS  routing      6 of 6 items passed, 563 s
    SIGNOFF PARTIAL bhs_top-aging-metal-trial (not signed off): 8 passed; not applicable: antenna

The top's frozen figures count 0 cells added, resized or moved and 42 nets
routed again, with the base layers, pins and outline unchanged. They also
count 1 cell removed, although the instances of start and final layout are
the same 123,256 and both netlists hold both tie cells of bit 0; which cell
that figure means was not found.

What failed or was not run
--------------------------

The hopper trial's whole run was stopped after its coverage check, to free
the machine's memory (run 051); the checks above are those it had passed, and
its DRC, IR drop, gate-level simulation and mutants did not run. The top trial's DRC,
power, IR and RTL checks were not run. Both trials are on run 048's layouts,
whose spare flops were still on the free clock; the spare gates, ties and
revision pairs they used are the same in the layouts that followed.
