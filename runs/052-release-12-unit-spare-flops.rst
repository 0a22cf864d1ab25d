052 Release 1.2 with spare flops in the units' clusters only: layouts, whole sign-off and own checks
===================================================================================================

Cause: with two spare scan flops in every cluster (58 per hopper, 94 at the
top) on the free-running clock, idle power read 16.7% of full load in the
base against 15% and 16.8% in the aging revision against its own 14.0% (run
049), and three ways of gating their clock failed sign-off (run 051).

Change (commit ``c69fb33``): the grid and gap clusters hold gates and tie
cells only. The clusters beside the units where fixes are most likely hold
the flops: four in each of the hopper's register, pick, copy-engine and
footprint-list clusters (16 per hopper, for a fix of 4 flops in one unit),
and two in each of the top's register core, register front end, release
merge and broadcast clusters (8). The flops stay on the clock ports, in the
chains and on the tree. The spare check counts each cluster's own mix and
gives the fix reach of the gates and of the flops apart.

All four layouts were built again in the working checkout from that commit's
files (hopper 169 s and 35 s for its views, top 178 s and 25 s, aging hopper
151 s and 38 s, aging top 96 s and 28 s), then judged by the whole sign-off
with the record written, the hoppers side by side and each top after its
hopper, followed by the floorplan, spare and own checks of both revisions
(the second half of ``make signoff``, 124 minutes)::

    PASS hopper-signoff (2721 s)
    SIGNOFF PASS bhs_hopper-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS top-signoff (3625 s)
    SIGNOFF PASS bhs_top-base: 30 passed; not applicable: frozen, antenna, faults, record
    PASS aging-hopper-signoff (3277 s)
    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS aging-top-signoff (3826 s)
    SIGNOFF PASS bhs_top-aging: 31 passed; not applicable: antenna, faults, record

Spares and utilization
----------------------

::

    hopper-check:        PASS utilization: 42.7% (3685 um2 of cells over 8620 um2 outside macros and halos)
    hopper-spares-final: PASS spares: 29 clusters, 654 cells, 16 flops on chains, 1379 tied pins, largest distance 23.1 um, fix reach 45.6 um (gates) and 116.1 um (flops), 654 cells where the insertion placed them
    top-spares-final:    PASS spares: 45 clusters, 998 cells, 8 flops stitched, 2123 tied pins, largest distance 46.7 um, fix reach 46.7 um (gates) and 428.5 um (flops), 1014 cells where the insertion placed them
    aging-check:         PASS utilization: 49.9% (4305 um2 of cells over 8620 um2 outside macros and halos)
    aging-spares-final:  PASS spares: 29 clusters, 654 cells, 16 flops on chains, 1379 tied pins, largest distance 23.1 um, fix reach 45.6 um (gates) and 120.6 um (flops), 654 cells where the insertion placed them

The hopper's spares take 49.0 um2 (was 64.3), the top's 69.8 um2. With the
flops in four clusters, a 4-flop fix far from those units reaches them
within 116.1 um in the base hopper (120.6 um in the aging one); at the top
the flops serve fixes beside the register block, release merge and
broadcast, and the 428.5 um is the far end of the die. The top's gap fill
needed 41 clusters after the four units' (43 in run 048), since the
clusters are narrower.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Hopper base
     - Hopper aging
     - Top base
     - Top aging
   * - Setup at SS (run 049)
     - +130.4 ps (+155.0)
     - +130.2 ps (+94.6)
     - +107.8 ps (+136.8)
     - +82.8 ps (+128.8)
   * - Hold at FF (run 049)
     - +14.7 ps (+15.0)
     - +11.9 ps (+15.1)
     - +11.9 ps (+7.9)
     - +11.9 ps (+14.3)
   * - Cell area (um2)
     - 4,048.1
     - 4,713.4
     - 1,888.7
     - 1,888.7
   * - Power at TT, workload
     - 54.1 mW
     - 54.2 mW
     - 435.8 mW (die)
     - 436.3 mW (die)
   * - Static drop, worst rail
     - 0.40%
     - 0.40%
     - 2.37%
     - 2.37%
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Frozen table
     - \-
     - 0 changes
     - \-
     - 0 changes

DRC found 0 markers outside the rules that stock blocks break too in the
windows the command draws (36 of 144 at a hopper, 292 of 1,458 at a top),
LVS no open or short, and equivalence and the RTL comparison passed with the
spare flops present (5 registers of a hopper rest on random cycles, as
before). The mutant survivors are those of run 049 (hopper 12, 27, 90, 103,
105; aging hopper 13, 91, 105, 108, 110; top 22, 99, 104, 107; aging top 23,
101, 106, 109).

Own checks
----------

Base (``make -f scripts/checks.mk own-checks``, and every damaged input of
``own-checks-fault`` refused)::

    scan-shift hopper: 4 of 4 chains shift, 5638 of 5638 scan flops, lengths 1409/1410/1409/1410 PASS
    scan-shift top: 11 of 11 chains shift, 46675 of 46675 scan flops, lengths 5636/5640/5636/5640/5636/5640/5636/5640/739/739/93 PASS
    xprop: no control output unknown in 10934 cycles after reset PASS
    slvt-share: SLVT share bhs_hopper 1.3%, bhs_top 7.2%, die 1.7% (limit 35%) PASS
    flat-timing: worst setup 110.0 ps (func SS), worst hold 11.9 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 454.2 ps (limit 600), skew 81.1 ps over the die (limit 100), 28.1 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power  workload 37.59 mW, idle 5.36 mW of standard cells at TT, routed parasitics
    idle-power: idle at 14.3% of full load (limit 15%) PASS

Aging (``make aging-own-checks``)::

    scan-shift hopper: 4 of 4 chains shift, 6418 of 6418 scan flops, lengths 1604/1605/1604/1605 PASS
    scan-shift top: 11 of 11 chains shift, 52915 of 52915 scan flops, lengths 6416/6420/6416/6420/6416/6420/6416/6420/739/739/93 PASS
    xprop: no control output unknown in 10934 cycles after reset PASS
    slvt-share: SLVT share bhs_hopper 1.5%, bhs_top 7.2%, die 1.8% (limit 35%) PASS
    flat-timing: worst setup 76.9 ps (func SS), worst hold 11.9 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 454.2 ps (limit 600), skew 76.7 ps over the die (limit 100), 41.9 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 13.9% of full load (limit 14%) PASS
    frozen-grid: 9 macros, 2094 taps, special nets VDD, VSS the same in build/hopper/final.def and build/aging/hopper/final.def PASS

Idle power is met in both revisions: 14.3% against 15% in the base (16.7%
in run 049), 13.9% against the revision's own 14.0% in the aging revision
(16.8%), a margin of 0.1 point. Before the sign-off, on the router's own
parasitics, the same check read 14.1% and 13.8%. The pending row for idle
power is removed.

Abstracts
---------

``python3 scripts/compare_abstracts.py`` against release 1.1's views (a clean
build of commit ``9349acf``) found the same outline and pins at all four:
271 pins at each hopper and 826 at each top.

Metal-only trial, again
-----------------------

``make metal-trial-hopper`` and ``make metal-trial-top`` repeated run 050's
edits on copies of these aging layouts::

    trial: spare_registers_4 into u_regs.start$_SDFF_PP0_/D (net _28221_, 460.3 ps of setup slack, 12.5 um away)
    metal edit: 3 nets to route again: _28221_ spare_registers_low spare_trial_buffered
    metal edit: u_top_regs.u_revision.gen_bit\[0\].u_low/L from _05871_ to _03839_
    metal edit: 2 nets to route again: _03839_ _05871_

Both routed with an empty violation report, the hopper at +120.6 / +11.9 ps
and the top at +71.7 / +14.6 ps in the router's own timing. The hopper trial's
sign-off did not end (the machine was replaced while it
ran); it was run again on the same layouts and is recorded in run 054.

The record in ``runs/signoff.csv`` is that of these layouts.

The section below was printed by ``python3 scripts/worst_paths.py --rst`` from the four runs' output folders.

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

``bhs_hopper-base``, read from ``build/hopper/so_full``:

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
     - ``ss_valid`` -> ``u_queue.u_copy.look_group[11]$_DFFE_PP_``
     - +130.4
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[134]$_SDFF_PP1_`` -> ``u_queue.u_node_pool.g_bank[0].u_pool.vector[135]$_SDFF_PP1_``
     - +48.3
   * - func
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +261.7
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[134]$_SDFF_PP1_`` -> ``u_queue.u_node_pool.g_bank[0].u_pool.vector[135]$_SDFF_PP1_``
     - +27.8
   * - func
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +307.8
     - ``u_ingress.stage1_desc[16]$_DFFE_PP_`` -> ``u_ingress.stage1_desc[13]$_DFFE_PP_``
     - +14.7
   * - shift
     - SS
     - ``ss_valid`` -> ``u_queue.u_copy.look_group[11]$_DFFE_PP_``
     - +8,880.4
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[134]$_SDFF_PP1_`` -> ``u_queue.u_node_pool.g_bank[0].u_pool.vector[135]$_SDFF_PP1_``
     - +48.3
   * - shift
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,011.7
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[134]$_SDFF_PP1_`` -> ``u_queue.u_node_pool.g_bank[0].u_pool.vector[135]$_SDFF_PP1_``
     - +27.8
   * - shift
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,057.8
     - ``u_ingress.stage1_desc[16]$_DFFE_PP_`` -> ``u_ingress.stage1_desc[13]$_DFFE_PP_``
     - +14.7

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
     - ``u_dwell.boosted_picks[1]$_SDFFE_PP0P_`` -> ``u_dwell.boosted_picks[31]$_SDFFE_PP0P_``
     - +130.2
     - ``scan_in[2]`` -> ``u_ingress.store_desc[237]$_DFFE_PP_``
     - +37.4
   * - func
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +249.7
     - ``scan_in[2]`` -> ``u_ingress.store_desc[237]$_DFFE_PP_``
     - +23.1
   * - func
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +299.7
     - ``ss_next[2]`` -> ``u_dwell.next_index[2]$_DFFE_PP_``
     - +11.9
   * - shift
     - SS
     - ``u_dwell.boosted_picks[1]$_SDFFE_PP0P_`` -> ``u_dwell.boosted_picks[31]$_SDFFE_PP0P_``
     - +8,880.2
     - ``scan_in[2]`` -> ``u_ingress.store_desc[237]$_DFFE_PP_``
     - +37.4
   * - shift
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +8,999.7
     - ``scan_in[2]`` -> ``u_ingress.store_desc[237]$_DFFE_PP_``
     - +23.1
   * - shift
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,049.7
     - ``ss_next[2]`` -> ``u_dwell.next_index[2]$_DFFE_PP_``
     - +11.9

``bhs_top-base``, read from ``build/top/so_full``:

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
     - ``copy_credit[0]`` -> ``g_hopper[0].u_hopper``
     - +107.8
     - ``u_slot.ss_index[40]$_DFFE_PP_`` -> ``u_slot.ss_index[41]$_DFFE_PP_``
     - +50.5
   * - func
     - TT
     - ``copy_credit[0]`` -> ``g_hopper[0].u_hopper``
     - +241.7
     - ``u_reg_core.column_wdata[73]$_DFF_P_`` -> ``u_reg_core.column_wdata[68]$_DFF_P_``
     - +28.3
   * - func
     - FF
     - ``copy_credit[0]`` -> ``g_hopper[0].u_hopper``
     - +316.2
     - ``u_release.skid_entry[126]$_DFFE_PP_`` -> ``u_ingress.column_desc[147]$_DFFE_PP_``
     - +11.9
   * - shift
     - SS
     - ``g_hopper[7].u_hopper`` -> ``scan_out[5]``
     - +6,631.7
     - ``u_slot.ss_index[40]$_DFFE_PP_`` -> ``u_slot.ss_index[41]$_DFFE_PP_``
     - +50.5
   * - shift
     - TT
     - ``g_hopper[7].u_hopper`` -> ``scan_out[5]``
     - +6,901.3
     - ``u_reg_core.column_wdata[73]$_DFF_P_`` -> ``u_reg_core.column_wdata[68]$_DFF_P_``
     - +28.3
   * - shift
     - FF
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +7,032.2
     - ``u_release.skid_entry[126]$_DFFE_PP_`` -> ``u_ingress.column_desc[147]$_DFFE_PP_``
     - +11.9

``bhs_top-aging``, read from ``build/aging/top/so_full``:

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
     - ``g_hopper[7].u_hopper`` -> ``u_release.skid_fill[15]$_DFF_P_``
     - +82.8
     - ``u_slot.ss_index[40]$_DFFE_PP_`` -> ``u_slot.ss_index[41]$_DFFE_PP_``
     - +50.5
   * - func
     - TT
     - ``copy_credit[0]`` -> ``g_hopper[0].u_hopper``
     - +232.8
     - ``u_reg_core.column_wdata[73]$_DFF_P_`` -> ``u_reg_core.column_wdata[68]$_DFF_P_``
     - +28.3
   * - func
     - FF
     - ``copy_credit[0]`` -> ``g_hopper[0].u_hopper``
     - +308.4
     - ``u_release.skid_entry[126]$_DFFE_PP_`` -> ``u_ingress.column_desc[147]$_DFFE_PP_``
     - +11.9
   * - shift
     - SS
     - ``g_hopper[7].u_hopper`` -> ``scan_out[4]``
     - +6,563.2
     - ``u_slot.ss_index[40]$_DFFE_PP_`` -> ``u_slot.ss_index[41]$_DFFE_PP_``
     - +50.5
   * - shift
     - TT
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,866.7
     - ``u_reg_core.column_wdata[73]$_DFF_P_`` -> ``u_reg_core.column_wdata[68]$_DFF_P_``
     - +28.3
   * - shift
     - FF
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +7,011.4
     - ``u_release.skid_entry[126]$_DFFE_PP_`` -> ``u_ingress.column_desc[147]$_DFFE_PP_``
     - +11.9
