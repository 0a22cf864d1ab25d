041 Release run with the release bars, from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``9b235ac`` with an empty build folder, on this machine (15 cores, 47 GB), in
2 hours 51 minutes, and ended ``rc=0``. It built every level of both
revisions to GDS, ran the sign-off command with the release bars at all four
configurations, the own checks of both revisions, the abstract comparison
and the hand-off. The release bars allow nothing open and compare every
recorded figure with ``runs/signoff.csv``, which then held the figures of runs
033, 034, 036 and 037. A landing check (16 of 16) and the base top's release
run (040) shared the machine for its first hour.

Build
-----

All eight layout targets passed in 18 minutes:

====================  ========
Target                Time (s)
====================  ========
hopper-gds            281
hopper-final-views    51
top-gds               210
top-views             29
aging-gds             318
aging-final-views     73
aging-top-gds         105
aging-top-views       28
====================  ========

The final DEFs of the base hopper, the aging hopper and the aging top are
byte-identical to those of the working checkout, and the three GDS files have
the same records apart from the write dates in their library and structure
headers.

Sign-off
--------

::

    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults

=====================  ========  ========================  ==================  =========================
Configuration          Time (s)  Record                    Mutants all / ctrl  Frozen
=====================  ========  ========================  ==================  =========================
``bhs_hopper-base``    2741      18 of 18 figures equal    28/30, 17/20        \-
``bhs_top-base``       4512      19 of 19 figures equal    29/30, 17/20        \-
``bhs_hopper-aging``   3187      19 of 19 figures equal    28/30, 17/20        0 changes in 4 items
``bhs_top-aging``      5533      20 of 20 figures equal    29/30, 17/20        0 changes in 5 items
=====================  ========  ========================  ==================  =========================

The lock check passed at all four: the clone lay beside the specification's
lock this time. Every figure equals the record, so nothing was recorded anew.
DRC ran on the same windows as before (36 of 144 at each hopper, 292 of 1,458
at each top) with no marker outside the rules that stock blocks break too
(135,853 inside them at the base top, 139,978 at the aging top).

The aging hopper's survivors are 13, 29, 90, 104 and 107, and the aging top's
23, 101, 106 and 109. The seven of run 039 are gone. Eight of the nine have a
counterpart among the base survivors (hopper 12, 90, 103, 105; top 22, 99,
104, 107) whose arguments of runs 026 and 027 rest on logic that the aging
revision does not change. Hopper 29, bit 9 of footprint 9's weight stuck at
0, does not: the base argument bounds a weight by 511, but the boost takes it
to 1,790. The bench gained a case for it (run 042).

Own checks and hand-off
-----------------------

The base revision's own checks passed and refused their damaged inputs (499 s
and 774 s). The aging revision's passed (401 s), and its frozen grid, macros
and taps equalled the base's, while a moved macro was refused (4 s and 5 s).
The figures equal those of run 033: flat timing +88.5/+10.3 ps (base),
insertion 463.7 ps, skew 86.1/39.8 ps (base) and 87.7/37.2 ps (aging), idle
power 13.1% (base) and 14.3% (aging).

``abstracts-compare`` found the same outline and pins in both revisions (271
at the hopper, 826 at the top) and refused a moved pin. ``handoff`` collected
26 files a revision, with a manifest naming commit ``9b235ac`` and each
level's release-run verdict.

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them. The clean
clone's build folder was ``/var/cache/rel-build``.

``bhs_hopper-base``, read from ``/var/cache/rel-build/hopper/so_full``:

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
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +148.7
     - ``u_dwell.u_pick.group_index[11]$_DFF_P_`` -> ``u_dwell.u_pick.weight[215]$_DFF_P_``
     - +41.5
   * - func
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +241.0
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[50]$_SDFF_PP1_`` -> ``u_queue.u_copy.look_hold[6]$_DFF_P_``
     - +24.1
   * - func
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +290.2
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[50]$_SDFF_PP1_`` -> ``u_queue.u_copy.look_hold[6]$_DFF_P_``
     - +11.8
   * - shift
     - SS
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +8,898.7
     - ``u_dwell.u_pick.group_index[11]$_DFF_P_`` -> ``u_dwell.u_pick.weight[215]$_DFF_P_``
     - +41.5
   * - shift
     - TT
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +8,991.0
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[50]$_SDFF_PP1_`` -> ``u_queue.u_copy.look_hold[6]$_DFF_P_``
     - +24.1
   * - shift
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,040.2
     - ``u_queue.u_node_pool.g_bank[0].u_pool.vector[50]$_SDFF_PP1_`` -> ``u_queue.u_copy.look_hold[6]$_DFF_P_``
     - +11.8

``bhs_top-base``, read from ``/var/cache/rel-build/top/so_full``:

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
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +81.6
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +38.7
   * - func
     - TT
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +225.6
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +21.5
   * - func
     - FF
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +304.3
     - ``u_release.tok_ready[3]$_DFF_P_`` -> ``u_ingress.column_desc[137]$_DFFE_PP_``
     - +10.3
   * - shift
     - SS
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,654.8
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +38.7
   * - shift
     - TT
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,897.8
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +21.5
   * - shift
     - FF
     - ``g_hopper[3].u_hopper`` -> ``scan_out[2]``
     - +7,033.1
     - ``u_release.tok_ready[3]$_DFF_P_`` -> ``u_ingress.column_desc[137]$_DFFE_PP_``
     - +10.3

``bhs_hopper-aging``, read from ``/var/cache/rel-build/aging/hopper/so_full``:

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
     - ``ss_valid`` -> ``u_queue.u_copy.look_member[27]$_DFFE_PP_``
     - +87.6
     - ``u_queue.u_alloc.held_mask[26]$_DFFE_PP_`` -> ``u_queue.u_enqueue.push_mask[23]$_SDFF_PP0_``
     - +38.8
   * - func
     - TT
     - ``u_queue.u_copy.copy_valid$_SDFF_PP0_`` -> ``copy_valid``
     - +261.6
     - ``u_queue.u_alloc.held_mask[26]$_DFFE_PP_`` -> ``u_queue.u_enqueue.push_mask[23]$_SDFF_PP0_``
     - +23.4
   * - func
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +308.6
     - ``u_queue.u_enqueue.push_slot[2]$_DFFE_PP_`` -> ``u_queue.u_node0.u_macro``
     - +10.8
   * - shift
     - SS
     - ``ss_valid`` -> ``u_queue.u_copy.look_member[27]$_DFFE_PP_``
     - +8,837.6
     - ``u_queue.u_alloc.held_mask[26]$_DFFE_PP_`` -> ``u_queue.u_enqueue.push_mask[23]$_SDFF_PP0_``
     - +38.8
   * - shift
     - TT
     - ``u_queue.u_copy.copy_valid$_SDFF_PP0_`` -> ``copy_valid``
     - +9,011.6
     - ``u_queue.u_alloc.held_mask[26]$_DFFE_PP_`` -> ``u_queue.u_enqueue.push_mask[23]$_SDFF_PP0_``
     - +23.4
   * - shift
     - FF
     - ``copy_credit`` -> ``u_queue.u_credit.credit_in$_SDFF_PP0_``
     - +9,058.6
     - ``u_queue.u_enqueue.push_slot[2]$_DFFE_PP_`` -> ``u_queue.u_node0.u_macro``
     - +10.8

``bhs_top-aging``, read from ``/var/cache/rel-build/aging/top/so_full``:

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
     - ``u_ingress.column_valid[2]$_SDFF_PP0_`` -> ``g_hopper[6].u_hopper``
     - +59.4
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +38.7
   * - func
     - TT
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +251.0
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +21.5
   * - func
     - FF
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +322.7
     - ``u_release.tok_ready[3]$_DFF_P_`` -> ``u_ingress.column_desc[137]$_DFFE_PP_``
     - +10.3
   * - shift
     - SS
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,557.1
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +38.7
   * - shift
     - TT
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,842.4
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +21.5
   * - shift
     - FF
     - ``g_hopper[3].u_hopper`` -> ``scan_out[2]``
     - +7,003.6
     - ``u_release.tok_ready[3]$_DFF_P_`` -> ``u_ingress.column_desc[137]$_DFFE_PP_``
     - +10.3

What was not checked
--------------------

The aging bench changed once more after this run (commit ``1e14164``, run
042). That change touches only the aging bench, so no layout, view or base
check depends on it, and the aging configurations were judged again on it.
