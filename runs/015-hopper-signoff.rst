015 Hopper final layout and whole sign-off
==========================================

The final hopper layout was built by ``flow/route.mk`` (``hopper-final``,
``hopper-gds``, ``hopper-final-views``) on the placed database at FOOTPRINTS
24, in the 114.48 um core whose SRAMs the macro stage sets on the M4 tracks.
The clock tree, route, fill and ECO stages ran on four threads. The ECO stage
found nothing to mend and passed the filled layout on. The whole sign-off then
ran once on it, as ``signoff run signoff/bhs_hopper.toml -j 4 --out
build/hopper/so_full``.

Layout
------

==========================================  ======================================
Figure                                      Value
==========================================  ======================================
standard cells, taps included (no fill)     33,158 (31,064 placed cells by sign-off)
cell area, taps and fill aside              4,505 um2
utilization, plan's definition              53.6% (49.9% for the scan-inserted netlist)
utilization, sign-off's (macros included)   63.2%
global route                                17.6% of the tracks, no overflow
router violations, sign-off's checker       0
DRC                                         0 (22,485 markers in the stock blocks' rules)
antenna                                     the kit has no antenna rules
wire                                        182,916 um, 324,791 vias
==========================================  ======================================

Timing at SS with 5% OCV and 40 ps of setup uncertainty, hold at FF:

==========================================  ==============  ==============
Figure                                      own stages      sign-off
==========================================  ==============  ==============
WNS at SS, clock tree (estimated wires)     +52.4 ps
WNS at SS, global route                     +130.2 ps
WNS at SS, routed and extracted             +147.5 ps       +160.2 ps
TNS at SS                                   0               0
hold at FF                                  +11.0 ps        +10.2 ps
insertion delay at SS, late, derated        211.3 ps
clock arrival at SS, mean                   189.9 ps        174.3 ps
register skew at SS                         26.5 ps         27.2 ps
port register skew (limit 62.5 ps)                          22.3 ps
clock-pin slew at TT (limit 60 ps)                          26.5 ps
==========================================  ==============  ==============

Our insertion delay is the latest late arrival at a register clock pin, SRAMs
aside, from the ``clk`` pin with the port's driving cell, against the budget of
325 ps inside the hopper. Sign-off's arrival is the mean of early and late.
Every register sits behind one clock gate at most.

Run times on four threads: clock tree 28 s, route 68 s (detailed route 11 s),
fill 3 s, ECO stage 13 s, GDS stream about 40 s, three timing views about 30 s,
whole sign-off 43 minutes.

Sign-off
--------

The verdict was ``SIGNOFF FAIL bhs_hopper-base (not signed off): 23 passed;
failed: mutants, gatesim, structure, ir, record``. Slack, clocks, electrical,
routing, DRC, LVS, equivalence, rtl, crossings, power, placement, grid and
macros passed. None of the failing items comes from the layout stages:

* ``ir``: ``drop/VDD: 0.58357 % (at most 0.5), 4.09 mV at u_queue.u_bits0.u_macro``.
  The two bitmap macros (``fakeregfile_64x64``) drop 4.0 and 4.1 mV, the
  descriptor, node and plan macros 2.0 to 2.1 mV, the group table 0.6 mV and
  the cells under 1 mV. A bitmap macro draws the same
  2 mW as a 128x64 one through 37 M4 supply stripes against 88, and so about
  twice the drop. The cure lies in the grid over the bitmap macros.
* ``gatesim``: ``bhs_top_release.sv:86: Assertion failed in
  bhs_tb.dut.u_release.g_skid[0]`` at 1 ns, from seed 1, on the synthesized
  netlist as well as the final one, so the layout does not cause it. Once
  the RTL's assertions waited for the first reset, a run of ``--only gatesim``
  on the same final layout passed both items (``PASS  gatesim  2 of 2 items
  passed``, 12 minutes).
* ``mutants``: 16 of 30 caught (at least 85% needed), 13 of 20 in control.
* ``structure``: ``rb_wdata[24]`` to ``rb_wdata[31]`` are unread at
  FOOTPRINTS 24 and are not listed under ``[[allow]]``.
* ``record``: ``runs/signoff.csv`` has no row for ``bhs_hopper-base``.

Runs
----

Three whole runs were made, each on the final layout of its day.

=====================  ====================  ====================  ====================
Item                   A: 118.8 um core      B: 114.48 um core     C: final layout
=====================  ====================  ====================  ====================
setup at SS            +90.6 ps              passed                +160.2 ps
hold at FF             +12.7 ps              passed                +10.2 ps
electrical             passed                1 slew over           passed
ir                     0.571%                0.584%                0.584%
rtl                    failed                passed                passed
sdc                    failed                failed                passed
=====================  ====================  ====================  ====================

Run A ran on an outline that was replaced during the run, and its ``rtl``
failure came from RTL that changed while it ran. Run B failed ``slew/func/SS``
on one hold cell (``hold9920/Y 0.3449 ns (at most 0.32)``) that drove two plan
SRAM inputs. Its ECO round had repaired one such pin and made another, and
three rounds did not settle on a trial copy. Slew and load repair now runs
last in the route stage and in each ECO round, with 10% of the limits in
hand, and the ECO stage repeats its round up to three times. On run B's layout
one round then cleared it, and run C's layout needed none. The ``sdc`` items
of runs A and B asked for port budgets that the sign-off configuration has
since been given.

Not checked
-----------

The SRAM timing views are typical only, so every slack through an SRAM is an
estimate, and the IR figures rest on the estimated 2 and 4 mW per SRAM. The
DRC deck ran on 36 of the die's 144 windows, the LVS step traces metal only
(the kit has no LVS deck), and the SRAMs are black boxes in both. The ECO
stage's repair round was not exercised on the final layout, only on the
layouts of run B and the trial. Timing across the top and the hopper together
was not run here.
