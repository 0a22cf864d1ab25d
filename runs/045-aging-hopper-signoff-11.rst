045 Aging hopper of release 1.1: whole sign-off
===============================================

The release 1.1 aging hopper (run 044's third attempt, built in the working
checkout on commit ``0322380``) was judged by the whole sign-off with the
record written::

    signoff run signoff/bhs_hopper_aging.toml -j 10 --record     (33 minutes)
    PASS  frozen       4 of 4 items passed, 170 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  drc          3 of 3 items passed, 1398 s
    PASS  gatesim      24 of 24 items passed, 1678 s
    PASS  ir           2 of 2 items passed, 1715 s
    PASS  mutants      2 of 2 items passed, 1959 s
    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record is not judged in a run that writes it. The new record row against
release 1.0's (run 036):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - Cell area (um2)
     - 5,062.13
     - 4,673.37
     - -7.7%
   * - Setup slack at SS (ps)
     - +87.6
     - +141.3
     - +53.7
   * - Hold slack at FF (ps)
     - +10.8
     - +11.3
     - +0.5
   * - Power on ``test=workload`` at TT (mW)
     - 54.23
     - 54.17
     - -0.1%
   * - Cells at synthesis
     - 31,157
     - 28,836
     - -2,321
   * - Wire length (um)
     - 217,836
     - 203,033
     - -6.8%

The frozen table found 0 changes of pins, pin order, outline and the placement
of macros and taps. IR drop is 0.403% on VDD and 0.405% on VSS against 0.5%.
Coverage is 100% of 661 lines and 309 branches. The gate-level simulation of
the synthesized and final netlists passed all twelve runs from four starts
each. The age unit's assertion lives in the RTL and was checked by the bench
runs on the RTL, not in the netlists.

Mutants
-------

The mutation check caught 29 of 30 (96.7%) and 16 of 20 in control logic
(80%). Four survivors are the counterparts of the base's argued ones, in logic
the revision does not change: 13 (``u_dwell.u_plan1.ce`` stuck at 1), 91
(``!two`` stuck at 1 in the enqueue stage), 105 (``start_nonempty`` stuck at
1) and 108 (``!dwell_stop`` stuck at 1 in the copy engine's read). The fifth
is in the new logic::

    survivor 110 (control): bhs_hop_age.sv:92: 'strobe && (busy_seen || !rst_n)' stuck at 1, in the logic of u_dwell.u_age.age_enable

With it the age gate opens at every strobe, as release 1.0's did. The
registers then take the values they hold anyway, so no port and no register
differs: the mutant changes only the clock power of an idle hopper, which no
test of the bench can see. It needs no bench case. The bars are met, so the
check passes and no row is listed.

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

``bhs_hopper-aging``, read from ``build/aging/hopper/so_full``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup path
     - Slack (ps)
     - Hold path
     - Slack (ps)
   * - func
     - SS
     - ``ss_valid`` -> ``u_queue.u_node0.u_macro``
     - +141.3
     - ``u_dwell.u_age.age[103]$_SDFF_PP0_`` -> ``u_ingress.stage2_desc[59]$_DFF_P_``
     - +47.3
   * - func
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +250.7
     - ``u_dwell.u_age.age[103]$_SDFF_PP0_`` -> ``u_ingress.stage2_desc[59]$_DFF_P_``
     - +25.3
   * - func
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +298.7
     - ``scan_in[0]`` -> ``u_ingress.store_desc[960]$_DFFE_PP_``
     - +11.3
   * - shift
     - SS
     - ``ss_valid`` -> ``u_queue.u_node0.u_macro``
     - +8,891.3
     - ``u_dwell.u_age.age[103]$_SDFF_PP0_`` -> ``u_ingress.stage2_desc[59]$_DFF_P_``
     - +47.3
   * - shift
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,000.7
     - ``u_dwell.u_age.age[103]$_SDFF_PP0_`` -> ``u_ingress.stage2_desc[59]$_DFF_P_``
     - +25.3
   * - shift
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,048.7
     - ``scan_in[0]`` -> ``u_ingress.store_desc[960]$_DFFE_PP_``
     - +11.3

The worst setup path no longer ends in the copy engine's member lookup
(release 1.0: +87.6 ps, 16 cells). Among the ten worst at SS the boost's path
from ``AGE_BOOST`` into a pick weight is fourth at +149.3 ps, 17 cells deep.
