008 Control outputs after reset in four states
===============================================

``make -f scripts/checks.mk xprop`` runs the RTL top in the four-state
simulator with its own bench, ``tests/cases/xprop_tb.sv``, and counts every
sampled cycle in which a control output (``bm_ready``, ``bm_count_valid``,
``rel_valid``, ``copy_valid``, ``bf_valid``, ``bf_idle``, ``reg_ack``,
``scan_out``) holds an X or a Z. Sampling starts once each reset has been low
for the time that the interface document states, 16 ``clk`` cycles for the
core outputs and 4 ``reg_clk`` cycles for ``reg_ack``, and lasts to the end.

The bench uses the testbench's reset sequence (both resets low for 40 cycles,
``reg_rst_n`` released first). It then writes groups 0 to 3 and plan 1 in
every hopper, swaps the plans, starts the slots, and runs 3,000 cycles of
descriptors from those groups with credits returned for every copy and a
random ``rel_ready``. A core reset alone and a register-port reset alone
follow in mid-traffic. Only written groups are used, because the group tables
and plans hold no defined value until software writes them.

Results
-------

=========================================  ======================
Figure                                     Value
=========================================  ======================
sampled ``clk`` cycles                     10,934
unknown samples of the control outputs     0
descriptors offered, accepted              736, 733
copies                                     2,396
run time                                   under 1 s
=========================================  ======================

::

    xprop  traffic: 736 descriptors offered, 733 accepted, 2396 copies
    xprop: no control output unknown in 10934 cycles after reset PASS

Damaged input
-------------

``make -f scripts/checks.mk xprop-fault`` runs a copy of the RTL in which
``bm_ready`` keeps its value in reset instead of clearing::

    xprop  bm_ready unknown in 36 sampled cycles, first in cycle 16
    xprop: 36 unknown samples of the control outputs in 10934 cycles FAIL

Not checked
-----------

Data outputs (``bm_count``, ``rel_handle``, ``copy_desc``, ``reg_rdata``) are
not judged, since they may be unknown while their valid is low. The netlists
and shift mode are not run here.
