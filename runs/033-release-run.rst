033 to 035 Release run from a clean checkout
============================================

``make signoff`` ran on a clean clone of commit ``b1d6f14`` with an empty
build folder, on this machine (15 cores, 47 GB), in 2 hours 39 minutes. It
ended ``9 passed, 2 failed`` in the judging chains. It builds every
level of both revisions to GDS in one chain, then judges the two revisions
side by side, each hopper ahead of its top (hoppers on 6 threads, tops on 8),
with each revision's own checks, and last collects the hand-off.

Build
-----

All eight layout targets passed in 13 minutes 47 seconds:

====================  ========
Target                Time (s)
====================  ========
hopper-gds            171
hopper-final-views    36
top-gds               163
top-views             22
aging-gds             265
aging-final-views     53
aging-top-gds         95
aging-top-views       26
====================  ========

The base layouts are those of runs 024 and 025 again: the base hopper's
sign-off figures equal the record in every recorded figure. The aging hopper
ended its own ECO stage at +82.6 ps setup and +13.4 ps hold, and the aging
top's ECO stage started at +66.8 ps and changed nothing.

Sign-off
--------

Run 033, base hopper, in 45 minutes::

    SIGNOFF PASS bhs_hopper-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 034, base top, in 87 minutes (its DRC windows shared the machine with
three other whole runs)::

    SIGNOFF PASS bhs_top-base: 29 passed; not applicable: lock, frozen, antenna, faults, record

Both base runs repeat runs 024/028 and 025/029 in every recorded figure:
setup +148.7 ps and hold +11.8 ps at the hopper, +81.6 ps and +10.3 ps at the
top, drop 0.403%/0.397% and 2.18%/2.37%, DRC 0 in 36 of 144 and 292 of 1,458
windows, LVS pass, mutants 28 of 30 and 17 of 20 at the hopper and 29 of 30
and 17 of 20 at the top, with the survivors of runs 026 and 027. The die
area goals hold: 13,604.9 um2 for the hopper and 141,018.7 um2 for the top.

Run 035, aging hopper, in 53 minutes::

    FAIL  mutants      1 of 2 items passed, 3140 s
    SIGNOFF FAIL bhs_hopper-aging (not signed off): 27 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

The mutants check caught 25 of 30 drawn over all modules (at least 85%, so
26) and 16 of 20 in control logic. Every other check passed, with the frozen
table (0 changes of pins, pin order, outline and placement) and both goals
(die area 13,605 um2, ``bench_boost_lag_slots`` 0). The survivors of the
first draw:

======  =============================================================  ==========================
Mutant  Change                                                         Answer
======  =============================================================  ==========================
3       footprint 3 never sees its own pops in the age unit            open
13      plan 1's SRAM chip enable stuck at 1                           as the base's survivor 12
28      ``flag_update`` inverted in the age unit                       open
29      bit 9 of footprint 9's weight stuck at 0                       as the base's survivor 27
34      footprint 11's pick always counted as boosted                  caught by the new case
======  =============================================================  ==========================

Mutant 34 changes only ``BOOSTED_PICKS``, and only when footprint 11 wins a
pick, which no aging case made it do. The bench's steady-traffic case now
offers footprint 11 beside footprints 4 and 10 while ``AGE_BOOST`` is 100.
With the mutation put into the patched RTL by hand, ``test=registers`` fails
with ``hopper 0 BOOSTED_PICKS went from 190 to 197 under steady traffic``, and
the unchanged RTL passes all twelve runs (commit ``1234ae5``). Mutant 3 needs
a list on footprint 3 that is popped while another pointer waits long enough
to tell the reloaded age from the kept one, and mutant 28 a pop exactly three
cycles before a strobe that moves a head across the threshold; neither case
has been written. The aging hopper was judged again on the new bench (run
036).

The aging top's whole run was stopped after 33 minutes, because its levels
check needs a passing hopper report and run 035 had failed. It had also
shown two faults of its configuration: ``size`` found no synthesized netlist
in the aging top's build folder, which is not synthesized again, and
``frozen`` refused the base top's final DEF as its start, because the aging
top's final DEF is the same file content (``frozen.start is the final layout
itself``). The configuration now names the base top's netlist and starts from
the base top's routed layout before fill (commit ``910567b``). The rest of the
aging chain passed on the release build:

======================  ============================================================
Check                   Aging revision (run 033)
======================  ============================================================
floorplan               utilization 55.8% (4,814 um2 over 8,620 um2), keep-outs,
                        pin sides, macro orientation, chains, layers pass
frozen grid             9 macros, 2,094 taps and the VDD and VSS grids equal the
                        base's; a copy with one macro moved by a site fails
scan shift              4 chains of 1,600 and 1,601 in the hopper, 11 top chains
                        with 52,771 flops
four-state reset        no control output unknown in 10,934 cycles
SLVT share              hopper 1.3%, top 8.4%, die 1.7%
flat timing             setup +71.8 ps (func, SS), hold +10.3 ps (func, FF)
clock tree              insertion 463.7 ps, skew 87.7 ps over the die and 37.2 ps
                        in a hopper, one gate level
idle power              14.3% of full load
======================  ============================================================

The aging top's parasitics there were the router's own (its whole run was
stopped), the hopper's those of run 035.

The base chain's own checks passed on the release build: utilization 50.0%
(4,307 um2), scan shift through 11 chains of 46,539 flops (hopper chains of
1,405 and 1,406), four-state reset, SLVT 1.8% of the die (hopper 1.4%, top
8.4%), flat timing +88.5 ps setup and +10.3 ps hold, insertion 463.7 ps, skew
86.1 ps over the die and 39.8 ps in a hopper, one gate level, and idle power at
13.1% of full load. Each own check also refused its damaged input.

The hand-off did not run, because ``make signoff`` stops after a chain with
a failure. It was collected from the working checkout once every
configuration had passed (run 037).

The clean clone has no copy of the specification's locked limits beside it,
so its runs give the lock check as not applicable. The runs in the working
checkout (036 to 038) passed it.

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them. The clean
clone's build folder was ``/var/cache/release-build``.

Run 033, ``bhs_hopper-base``, read from ``/var/cache/release-build/hopper/so_full``:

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

Run 034, ``bhs_top-base``, read from ``/var/cache/release-build/top/so_full``:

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

Run 035, ``bhs_hopper-aging``, read from ``/var/cache/release-build/aging/hopper/so_full``:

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

The aging top's stopped run left timing reports in
``/var/cache/release-build/aging/top/so_full`` but no ``report.json``, so it has
no table.
