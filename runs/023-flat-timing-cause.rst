023 Cause of the flat-timing misses on the routed die
=====================================================

Run 021 read setup -31.0 ps at SS and hold -18.9 ps at FF in the own check
``flat-timing``, on the same routed top for which the top's sign-off read
+43.5 ps and +13.2 ps. We traced both paths term by term in the flat session,
in a session of the top with the hopper's Liberty views (same timer as the
check), and in a session of the top with the views on the sign-off's own
timer and inputs (its database, its SPEF, its libraries). Both misses came
from the check, not from the design.

Cause
-----

The port budgets in the top's SDC count from the mean clock arrival of the
registers (``at_mean_arrival``), and the SDC then uses the register nearest
that mean as the ``-reference_pin`` of every input and output delay. In the
top's sign-off each hopper is a block, so the mean is taken over the top's
own 1,472 registers on ``clk``. In the flat session it was taken over all
46,448 flops of the die, and the hoppers' flops arrive earlier than the top's
registers, because the top is balanced against the latency that the hopper
views state. The die's mean was 358.5 ps at SS against 420.6 ps for the top's
registers (237.6 against 270.7 ps at FF), and the reference moved into a
hopper::

    flat, run 021    reference g_hopper[4].u_hopper/u_regs.rb_rdata[30]$_DFFE_PP_/CLK
    top's sign-off   reference u_release.rel_handle[9]$_DFFE_PP_/CLK (SS), u_ingress.column_desc[33] (FF)

An earlier reference makes every output budget end earlier (setup) and
every input arrive earlier (hold), which is exactly the pattern of run 021.
A second, smaller part of the same cause was that run 021 loaded SS and FF
into one session. ``at_mean_arrival`` then picks one reference for both corners,
where the sign-off, one corner a session, picks one for each.

The table follows the setup miss (hopper 2 ``u_copy.copy_desc[16]`` to port
``copy_desc[144]``, SS) through the sessions. Every row but the first reads
the sign-off's extraction of both levels.

========================================  ============  =============  ==========  ========
Session                                   Reference     Reference      Data        Slack
                                          pin           arrival (ps)   arrival     (ps)
========================================  ============  =============  ==========  ========
flat, run 021 (die mean, two corners)     hopper 4      323.1 + 14.1   898.2       -31.0
flat, die mean, SS alone                  hopper 4      \-             \-          -22.6
flat, top's mean, SS alone (new check)    top           393.1 + 14.3   898.3       +39.1
top with hopper views, same timer         top           393.1 + 14.3   901.4       +36.0
top with hopper views, sign-off's timer   top           448.0          901.3       +76.7
========================================  ============  =============  ==========  ========

The reference arrival is the early clock arrival plus the reconvergence
credit, or for the sign-off's timer the late arrival. The hold miss
(``bm_desc[60]`` to ``u_ingress.edge_desc[60]``, FF) moves the same way: its
reference arrived at 213.3 ps in run 021 (a hopper flop) and now arrives at
253.4 ps (``u_ingress.column_desc[34]``), and the slack went from -18.9 to
+13.0 ps, the same as in the top's session with views.

Other differences
-----------------

The hopper views are faithful. With the same timer and the same references,
the views are 3 to 6 ps pessimistic against the hopper's own registers and
wires: ``copy_desc[144]`` +36.0 against +39.1 ps, ``copy_desc[113]`` +31.3
against +36.9 ps, ``copy_credit[1]`` +97.4 against +103.5 ps. Hold inside a
hopper is the same flat as alone (``u_ingress.stage1_desc[35]`` to
``u_dwell.u_pick.estimate[48]``, +12.8 ps in both), so the 4 to 6 ps that
flat timing has been seen to lose inside a block did not show here. Each
corner's view was written in a session of its own (one log a corner in the
hopper's build folder), and the
FF view's clock-to-output at the smallest load is 155 ps against 281 ps at SS.

The 728 drivers that run 021 counted without parasitics are all unloaded:
352 unread output bits of the plan SRAMs, 256 of the node SRAMs and 120
spare carry outputs of full adders, the same 91 in each hopper. The port
nets across each hopper's edge carry both halves, the hopper's wire from its
SPEF and the top's from the top's SPEF (on ``copy_desc[16]`` of hopper 2,
0.24 fF and 8.14 fF). So every loaded net was annotated already.

Run 021 read the top's wires from the router's own SPEF and the hopper's
from the sign-off's extraction. The two extractions of the top differ by up
to 15 ps on a path (``copy_desc[113]`` +52.2 ps with the router's SPEF,
+36.9 ps with the sign-off's) and by 8 to 9 ps on the clock tree. The check
now reads the sign-off's extraction of both levels first.

The timer of the check and the sign-off's timer read a reference pin
differently in a setup check. The check's timer takes the early arrival of
the reference and credits the common clock path, the sign-off's takes the
late arrival with no credit. At SS that is 40.6 ps on every output, with the
check on the safe side. Hold on the inputs agrees within 0.2 ps.

Finally, the +43.5 ps of the top's sign-off (on ``copy_credit[1]``) was
timed with the hopper views as they stood before the hopper's final layout
was written. The views were written again afterwards, and with them the
sign-off's timer reads +71.8 ps of setup (on ``copy_desc[113]``) and
+13.2 ps of hold. A fresh ``--only slack`` run of the top could not give
that figure itself, as described below.

Fix
---

The check now does what the top's sign-off does, so that any difference
left is due to the hierarchy:

* While the SDC is read, the hoppers' flops are hidden from
  ``all_registers``, so the mean and the reference pin are the top's own.
  The check fails if no hopper flop was hidden, and prints each clock's mean
  and reference.
* One session per corner, with a verdict over all corners that fails when a
  corner gave no result.
* The sign-off's extraction of each level is read first, the router's SPEF
  last.
* A loaded driver without parasitics, or one that is only partly annotated,
  fails the check. Unloaded drivers are counted and listed in
  ``annotation_CORNER.txt``.

``make flat-timing-fault`` still fails on both levels without parasitics,
and now also on a copy of the hopper's SPEF that lacks one loaded net::

    flat-timing  SS 8 loaded and 728 unloaded drivers without parasitics, 0 partly annotated
    flat-timing  SS no parasitics: g_hopper[0].u_hopper/u_queue.u_copy.copy_desc[16]$_DFFE_PP_/QN
    flat-timing: worst setup 36.9 ps (func SS), worst hold 44.6 ps (func SS), 8 loaded nets without parasitics; SS failed FAIL
    refused as it must be

Results
-------

``make flat-timing`` and ``make clock-tree`` ran on the same routed data as
run 021 with four threads, in 66 s and 17 s::

    flat-timing  SS 0 loaded and 728 unloaded drivers without parasitics, 0 partly annotated
    flat-timing  func  SS clk     mean arrival 420.6 ps over the top's registers, reference u_release.rel_handle[9]$_DFFE_PP_/CLK
    flat-timing  func  SS setup WNS     36.9 ps  TNS        0.0 ps
    flat-timing  func  SS hold  WNS     44.6 ps  TNS        0.0 ps
    flat-timing  func  FF clk     mean arrival 270.7 ps over the top's registers, reference u_ingress.column_desc[34]$_DFFE_PP_/CLK
    flat-timing  func  FF hold  WNS     12.8 ps  TNS        0.0 ps
    flat-timing: worst setup 36.9 ps (func SS), worst hold 12.8 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 462.2 ps (limit 600), skew 85.4 ps over the die (limit 100), 27.1 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS

==========================  ===============  ================  ====================
Figure                      Run 021          Now               Worst path now
==========================  ===============  ================  ====================
setup, SS                   -31.0 ps         +36.9 ps          hopper 1
                                                               ``copy_desc[49]`` to
                                                               ``copy_desc[113]``
hold, SS                    -3.5 ps          +44.6 ps          hopper 6
                                                               ``stage1_desc[35]``
                                                               to ``estimate[48]``
hold, FF                    -18.9 ps         +12.8 ps          hopper 1
                                                               ``stage1_desc[35]``
                                                               to ``estimate[48]``
loaded nets unannotated     not counted      0                 \-
insertion                   453.9 ps         462.2 ps          ``u_reg_core``
die skew                    84.9 ps          85.4 ps           \-
==========================  ===============  ================  ====================

Insertion and skew rose by 8 ps and 0.5 ps only because the clock tree is
now timed on the sign-off's extraction of the top.

Open
----

The hopper's final layout moved 72 of its pins by 0.576 um: the north-edge
broadcast pins (``bc_desc[*]``, ``bc_valid``, ``bc_borrow``, ``bc_member``,
``bc_space``) along x and four ``scan_out`` pins along y. The top was routed
against the earlier positions, so its wires no longer end on those pins in
any of the eight hoppers. The sign-off's extraction of the top now stops on
19 nets that do not start at a pin (ODB-0395 ``cannot order _01564_``, the
``bc_member`` net of a hopper, and a SPEF syntax error follows), so a fresh
``signoff run signoff/bhs_top.toml --only slack`` fails before any timing.
Flat timing connects the levels by name and can't see this. The top has to
be routed again against the current hopper views, after which the top's
sign-off should be run again in whole.

Not checked
-----------

The figures above are for the current hopper netlist with a top whose wires
end on the previous hopper's pins. The extracted RC of those 72 pin
connections per hopper is therefore from the old geometry, and the top
sign-off figures on the current views come from our own session of the
sign-off's timer, not from a sign-off run. The shift mode and the
``reg_clk`` paths were timed but not traced, and TT was not timed. The check
keeps its own timer, so its output slack at SS stays about 40 ps below the
sign-off's.
