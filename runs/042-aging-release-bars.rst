042 Release bars at the aging levels on the last bench case
============================================================

Run 041 left the aging hopper's mutant 29 alive: bit 9 of footprint 9's
weight stuck at 0. The base's argument for its counterpart (run 026) bounds a
weight by 511, but the boost takes an aging weight to 1,790, and no case had
a weight between 512 and 1,023. The bench gained a last aging case (commit
``1e14164``): ``AGE_BOOST`` of 512 from a threshold of 0, one pointer on every
footprint, and each footprint must win in turn as those below it empty. A
copy of the revision's RTL with the bit stuck failed ``test=registers``::

    MISMATCH cycle 72486: hopper 0 slot start 72480 picked 10 (weight 513..513) over 9 (weight 513..513)

while the unchanged revision passed all twelve runs. The first two versions
of the case failed on the unchanged design. The first waited for fixed slot
starts that its register writes had already passed, and now counts from its
push. The second kicked its credits while the framer's returned credits were
still switched on from the case before, so a copy left ahead of its kick. It
now switches them off first, as the sweep does.

Both aging configurations then ran with the release bars in the working
checkout, whose aging layouts equal those of run 041 (identical DEFs), side by
side on 6 and 8 threads while a landing check shared the machine:

::

    signoff run signoff/bhs_hopper_aging.toml -j 6 --release     (65 minutes)
    PASS  mutants      2 of 2 items passed, 3882 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bhs_hopper-aging: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hopper's mutants check caught 29 of 30 over all modules and 17 of 20 in
control logic. Mutant 29 is gone. The four survivors (13, 90, 104, 107) are
the counterparts of the base's 12, 90, 103 and 105, whose arguments in run 026
rest on logic the revision does not change.

::

    signoff run signoff/bhs_top_aging.toml -j 8 --release     (82 minutes)
    PASS  mutants      2 of 2 items passed, 3319 s
    PASS  drc          3 of 3 items passed, 4930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bhs_top-aging: 32 passed; not applicable: antenna, faults

The top's mutants check caught 29 of 30 and 17 of 20, with the survivors 23,
101, 106 and 109 of run 041, the counterparts of the base top's 22, 99, 104
and 107 (run 027). Every recorded figure equals the record, the frozen table
found 0 changes of the base top's pins, pin order, outline, logic and
placement, and DRC ran on the same 292 of 1,458 windows with no marker outside
the rules that stock blocks break too. Both aging configurations have now
passed the release bars on the release commit.

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

``bhs_hopper-aging``, read from ``build/aging/hopper/so_release``:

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

``bhs_top-aging``, read from ``build/aging/top/so_release``:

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

The aging top's levels check read the aging hopper's whole report of run 036,
because both runs went side by side. It is the report of the same hopper
layout, judged on the bench before the last two cases. Run 041 judged the
pair in order, on the bench before the last case.
