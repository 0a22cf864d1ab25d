036 and 037 Whole sign-off of the aging revision
================================================

After run 035 the aging bench gained footprint 11 in its steady-traffic case
(commit ``1234ae5``). The bench change touches no layout input, so both aging
levels were judged again on the layouts of the release run's build, rebuilt
bit for bit in the working checkout (the aging hopper's ECO stage again ended
at +82.6 ps and +13.4 ps, and the aging top's DEF is the base top's).

Run 036, aging hopper, ``signoff run signoff/bhs_hopper_aging.toml -j 6
--record``, in 72 minutes beside three other whole runs::

    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========  ====================================================================
Check        Figure
===========  ====================================================================
slack        setup +87.6 ps at SS, hold +10.8 ps at FF
clocks       port registers within 28.1 ps of their mean of 178.7 ps at SS,
             clock slew 25.9 ps
ir           0.403% on VDD and 0.379% on VSS at ``u_queue.u_bits0`` (limit 0.5%)
drc, lvs     0 markers in 36 of 144 windows outside the rules that stock blocks
             break too, LVS pass
frozen       pins, pin order, outline and placement: 0 changes from the base's
             frozen floorplan
goals        die 13,604.9 um2 (at most 13,605), ``bench_boost_lag_slots`` 0
mutants      26 of 30 (all) and 16 of 20 (control) caught, bars 85% and 70%
coverage     lines 652 of 652, branches 305 of 305
equiv, rtl   pass; 5 of 6,402 registers' next states rest on random cycles, as
             in the base
size         31,157 cells at synthesis
power        54.23 mW at TT on ``test=workload``
===========  ====================================================================

Survivors and open points
-------------------------

Of the draw's eight survivors, five have a counterpart in the base whose
reason runs 026 and 027 give: 13 (plan 1's chip enable, base 12), 29 (bit 9 of
footprint 9's weight, base 27), 90 (the enqueue lanes' ``one`` ignoring
``two``), 104 (every new dwell's list taken as non-empty, base 103) and 107
(the copy unit reading on after the dwell stopped, base 105). Three are the
revision's own and have neither a test nor a written reason yet:

* 3: footprint 3 never sees its own pops in the age unit, so its age is not
  reloaded and its wrap counts are not lowered. Only a footprint 3 list that
  is popped while its new head is young and the kept age is past the
  threshold shows it.
* 28: ``flag_update`` inverted, which delays a flag by one more cycle after an
  age or threshold change. Only a pop exactly three cycles before a strobe,
  whose reload moves the head across the threshold, shows it in a pick.
* 106: footprint 3's ``popped`` inverted in the update of its older wrap
  count, which only a footprint 3 list held across two wraps of the slot
  count shows.

Run 037, aging top
------------------

``signoff run signoff/bhs_top_aging.toml -j 12 --record`` judged the base
top's layout over the aging hoppers, with the aging hopper's views, GDS and
run 036's report. A first start stopped at once on two faults of the
configuration (no synthesized netlist in the aging top's folder, and a frozen
start equal to the final layout, see run 033) and was restarted after the fix
in commit ``910567b``. The run ended::

    SIGNOFF PASS bhs_top-aging: 31 passed; not applicable: antenna, faults, record

===========  ====================================================================
Check        Figure
===========  ====================================================================
slack        setup +59.4 ps at SS, hold +10.3 ps at FF, timed with the aging
             hoppers' views
ir           2.19% VDD, 2.37% VSS (limit 2.5%)
drc, lvs     0 markers in 292 of 1,458 windows, LVS pass
frozen       pins, pin order, outline, logic and placement of the base top's
             routed layout: 0 changes
levels       the aging hopper's run 036 passes on the same GDS and RTL
mutants      27 of 30 / 15 of 20 caught (all / control), bars 85% and 70%
power        436.7 mW for the die at TT on ``test=workload``
===========  ====================================================================

Eight mutants of the draw survived, within the bars. Four have a counterpart
among the base top's survivors, whose reasons run 027 gives: 23 (a clock
gate's clock inverted, base 22), 101 (``reset_seen`` of hopper 2's ingress,
base 99), and 106 and 109 (the enqueue lanes' ``one || two``, base 104 and
107). Four are the revision's own and have neither a test nor a written
reason: 3 (bit 5 of ``AGE_BOOST`` left out of the test for a non-zero boost,
which only ``AGE_BOOST`` = 32 shows), 13 (the age's saturation test
inverted in hopper 0), and 94 and 96 (a footprint's ``popped`` stuck in the
update of its older wrap count).

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

Run 036, ``bhs_hopper-aging``, read from ``build/aging/hopper/so_full``:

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

Run 037, ``bhs_top-aging``, read from ``build/aging/top/so_full``:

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
