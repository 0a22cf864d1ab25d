051 Release 1.2: spare flop clocks against idle power (two attempts, reverted)
==============================================================================

Run 049 signed off the four layouts of release 1.2, but the base revision's
idle power read 16.7% of full load against 15%. Every hopper's 58 spare flops
and the top's 94 were on the clock ports, clocked in every cycle, and the tree
reached out to every cluster on the free clock: against release 1.1, idle
power grew by 0.54 mW in sequential cells and 0.98 mW in the clock network
(run 049). Two ways of clocking the spare flops were tried; neither could be
signed off in this run, so the flow went back to run 049's (spare flops on
the clock ports), whose layouts and record stand, and idle power stays in
``signoff/pending``.

Spare flops on the units' gated clocks
--------------------------------------

Each cluster's flops took the output of the clock gate on the same clock
whose registers lay nearest the cluster after global placement (commit
``45a8361``). The base hopper's global route then read hold -7.6 ps into an
SRAM's write data, against the stage's floor of -5 ps, so the floor was set
to -10 ps and the ECO stage repaired it (-8.4 ps routed, +15.2 ps after one
round). The four layouts, from the flow's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Spare flops on the clock ports (049)
     - On the units' gated clocks
   * - Idle power against full load (base)
     - 16.7%
     - 13.1%
   * - Hopper setup / hold after the ECO stage
     - +135.8 / +15.2 ps
     - +153.7 / +15.2 ps
   * - Aging hopper
     - +87.4 / +15.3 ps
     - +129.2 / +15.6 ps
   * - Top / aging top setup at the ECO stage
     - +132.2 / +96.3 ps
     - +75.6 / +39.8 ps

The idle figure (``make -f scripts/checks.mk idle-power`` with the flow's
own SPEF of both levels) met the target. Sign-off did not accept the
layouts. The base hopper's whole run and a partial run of the aging top
both failed the equivalence check on spare flops alone::

    ERROR equiv        5 of 6 items passed, 190 s
            error registers: 6 of 5668 registers' next states are undecided: spare_g11_21, spare_g12_21, spare_g12_22, spare_g16_21, spare_g17_21 and 1 more
    ERROR equiv        5 of 6 items passed, 138 s
            error registers: 21 of 1589 registers' next states are undecided: spare_f05_21, spare_f07_22, spare_f10_21, spare_f12_22, spare_f13_22 and 16 more

On the free clock a spare flop loads its tied D in every cycle, so it holds 0
from the first cycle on; behind a unit's gate its value depends on when that
gate has opened, which the check left undecided for those flops. The aging
hopper's run passed equivalence, and the aging top's partial run passed
every other check it ran (slack +72.2 / +14.5 ps, routing, LVS, clocks,
frozen). The gated clock trees also cost the tops 57 ps of setup on the
copy outputs, whose registers share the copy engine's gate with spare flops
across the hopper.

Spare flops behind a gate of their own, enable tied off
-------------------------------------------------------

In a scratch build, each clock's spare flops hung on one extra clock gate
whose enable sat on a tie cell of its own. The hopper's stitching stage
stopped on its own constraint check::

    Warning: There are 104 unconstrained endpoints.
    Error: scan_stitch.tcl, 140 timing: Warning: There are 104 unconstrained endpoints.

With the enable held low the timer sees no clock at those flops, so their
data and scan inputs are not timed. A second scratch build took the gate's
enable from a flop on the free clock whose D sits on a tie cell, through an
inverter, so the timer sees a real enable: placement then passed the flow's
constraint checks, but sign-off's equivalence on the placed hopper left more
spare flops undecided than before::

    ERROR equiv        5 of 6 items passed, 58 s
            error registers: 45 of 5669 registers' next states are undecided: spare_copy_21, spare_copy_22, spare_footprints_22, spare_g02_22, spare_g03_22 and 40 more

Behind any gate a spare flop's next state is its own present state while
the gate is shut, and the check does not settle it; on the free clock it is
the tied D, which it settles.

Other things that failed or went unchecked
------------------------------------------

The first whole run of the aging hopper on the gated layouts lost its
routing check to the kernel's out-of-memory killer, while both top partial
runs, the metal-only trial's run and a landing check shared the machine::

    ERROR routing      5 of 6 items passed, 466 s
            error rules: openroad exited with -9: ...
    Out of memory: Killed process 23539 (openroad.bin) ... anon-rss:5602372kB

It was stopped, as was the base top's partial run. The spare flops can
therefore stay on the free clock only if there are fewer of them where the
tree does not already reach: for example flops in the clusters beside the
units alone (registers, pick, copy engine, footprint lists, and more units
beside them) and gates only in the grid clusters, which keeps two clusters
within reach of a fix in those units at a small part of today's 1.5 mW.
That has not been built.
