016 Top routed on the resized hopper
====================================

The hopper came back routed at 116.64 x 116.64 um, and the top ran from
synthesis to GDS on its final views (``make top-gds``). The die is now
531.072 x 265.536 um with channels of 10.08 um. The hopper's view gives its own
clock latency as 212.5 ps at SS for the 102 ps slew that the tree stage
estimated at its clock pin. Timing is at SS with 5% OCV and 40 ps of setup
uncertainty, hold at FF, with the hoppers as their timing views.

Views switched in mid-build
---------------------------

The first build on these views ended with a failing ECO round. The flow rules
chose between the placed and the routed hopper views by date, at every use.
The hopper's placement ran again while the top was building, so the top's
stages up to fill took the routed views and the ECO stage the placed ones.
A placed hopper has no clock tree, and its clock pin carries every flop's
clock load, so the hopper pins came 655 ps late:

::

    before the ECO: setup -177.4 ps, hold -263.1 ps, 86 limit violations
    hopper pin g_hopper\[0\].u_hopper/clk 656.0 ps
    ECO: 10812 nets to route again

The round then added 5,078 cells and ended at -29.3 ps of setup and -51.5 ps
of hold. The rules now take the routed views whenever they exist, and fix the
choice once for each make call. Run again on the routed views, the ECO stage
found nothing to mend.

============================  ==========================  ======================
Figure                        views switched (ECO run)    routed views throughout
============================  ==========================  ======================
hopper pins, SS, routed       650.5 to 656.0 ps           200.3 to 202.9 ps
WNS / TNS at SS               -29.3 ps / -540.4 ps        +60.5 ps / 0
hold at FF                    -51.5 ps                    +11.4 ps
cells (fill left out)         31,266                      26,188
============================  ==========================  ======================

Results
-------

Global routing used 6.84% of the resources with no overflow. The tightest spot
is a 2.3 um square at (190.4, 247.4) um in the north strip above hopper 1,
where the broadcast leaves the centre. It holds 119% of what detailed routing
can fill, and 0.3% of the die is above 100%. Timing at global route was +5.2 ps of setup and +13.1 ps of hold, inside
the stage's floor, and detailed routing ended with no violation in 19 s.

=========================================  =================================
Figure                                     Value
=========================================  =================================
cells (fill left out), cell area           26,188, 2,054.6 um2
utilization over the free core             7.72%
delay cells (hold)                         1,880 (221 at the tree, 1,653 at
                                           global route)
hopper clock pins, SS, routed              200.3 to 202.9 ps
top registers (clk), SS, routed            424.8 to 453.9 ps (29.1 ps spread)
top registers (reg_clk), SS, routed        96.5 to 104.8 ps
global route usage, overflow               6.84%, 0
WNS / hold at global route                 +5.2 ps / +13.1 ps
WNS / TNS at SS, extracted                 +60.5 ps / 0
hold at FF, extracted                      +11.4 ps
router violations, checker markers         0, 0
run time, synthesis to GDS, 4 threads      about 3.5 min (GDS 72 s)
=========================================  =================================

Inside the hopper its own clock tree report reads ``late arrival at SS 184.3 to
235.2 ps``, so the latest flop of the die is about 203 + 235 = 438 ps from the
``clk`` pin, against 600 ps. This sum is an estimate from two reports, not the
flat check.

Partial sign-off
----------------

``signoff run --only slack,clocks,electrical`` passed all three groups::

    PASS  electrical   13 of 13 items passed, 129 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 195 s
    figures: period_ns=1.25 setup_slack_ns=0.043539 hold_slack_ns=0.013245

Its worst setup path runs from ``copy_credit[1]`` on the south edge across the
south row to hopper 1 (+43.5 ps), and its worst hold path from ``bm_desc[60]``
to ``u_ingress.edge_desc[60]`` (+13.2 ps). The clock figures were 420.5 ps of
mean register arrival, 27.5 ps of skew, 11.9 ps of port skew and 21.8 ps of
clock slew. The configuration of this run named the routed hopper's views
(``build/hopper/views_final``) in place of the placed ones that the committed
configuration names, and otherwise matched it.

Not checked
-----------

Flat timing across both levels and the project's own clock insertion check
were not run. Figures through the hoppers rest on their abstract timing views
and typical-only SRAM views, so they are estimates.
