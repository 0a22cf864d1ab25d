046 Aging top of release 1.1: whole sign-off
============================================

The aging top over eight release 1.1 aging hoppers (run 044's third attempt)
was judged by the whole sign-off with the record written, after the hopper's
whole run (045), whose report its levels check reads::

    signoff run signoff/bhs_top_aging.toml -j 12 --record     (52 minutes)
    PASS  frozen       5 of 5 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 1570 s
    PASS  drc          3 of 3 items passed, 3127 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bhs_top-aging: 31 passed; not applicable: antenna, faults, record

The frozen table found 0 changes of the base top's pins, pin order, outline,
logic and placement: the aging top is the base top's layout, and its final
DEF is byte for byte the base's. The levels check read the hopper's report of
run 045 (PASS). IR drop is 2.18% on VDD and 2.37% on VSS against 2.5%. DRC ran
on the drawn windows with no marker outside the rules that stock blocks break
too. Coverage is 100% of lines and branches, with the top's two exclusions.

The mutation check caught 29 of 30 and 17 of 20 in control logic. Its
survivors (23, 101, 106 and 109) are those of release 1.0 (runs 041 and 042),
the counterparts of the base top's 22, 99, 104 and 107, in logic the revision
does not change.

Two figures of the record moved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - Setup slack at SS (ps)
     - +59.4
     - +90.4
     - +31.0
   * - Power on ``test=workload`` at TT (mW)
     - 436.72
     - 436.26
     - -0.1%

The worst setup path of release 1.0, from the top's column register into
hopper 6's input, is no longer the worst; the reports were not searched for
its new slack. The worst is now hopper 2's ``bf_valid`` output to the top's
port at +90.4 ps.

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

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
     - ``g_hopper[2].u_hopper`` -> ``bf_valid[2]``
     - +90.4
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +38.7
   * - func
     - TT
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +240.9
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +21.5
   * - func
     - FF
     - ``copy_credit[2]`` -> ``g_hopper[2].u_hopper``
     - +316.2
     - ``u_release.tok_ready[3]$_DFF_P_`` -> ``u_ingress.column_desc[137]$_DFFE_PP_``
     - +10.3
   * - shift
     - SS
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,536.8
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +38.7
   * - shift
     - TT
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,831.6
     - ``scan_in[10]`` -> ``u_reset.u_front_sync.first_stage$_DFF_P_``
     - +21.5
   * - shift
     - FF
     - ``g_hopper[3].u_hopper`` -> ``scan_out[0]``
     - +6,994.9
     - ``u_release.tok_ready[3]$_DFF_P_`` -> ``u_ingress.column_desc[137]$_DFFE_PP_``
     - +10.3

Own checks
----------

``make aging-own-checks`` on both release 1.1 layouts, with the sign-off
run's extraction, passed all six::

    scan-shift hopper: 4 of 4 chains shift, 6402 of 6402 scan flops, lengths 1600/1601/1600/1601 PASS
    scan-shift top: 11 of 11 chains shift, 52779 of 52779 scan flops, lengths 6400/6404/6400/6404/6400/6404/6400/6404/736/736/91 PASS
    xprop: no control output unknown in 10934 cycles after reset PASS
    slvt-share: SLVT share bhs_hopper 1.6%, bhs_top 8.4%, die 2.0% (limit 35%) PASS
    flat-timing: worst setup 55.7 ps (func SS), worst hold 10.3 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 463.7 ps (limit 600), skew 83.9 ps over the die (limit 100), 48.7 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power  workload 38.82 mW, idle 5.42 mW of standard cells at TT, routed parasitics
    idle-power: idle at 14.0% of full load (limit 14%) PASS

The idle share is 13.96%, against the revision's own goal of 14.0% and 14.3%
in release 1.0 (run 041). It meets the goal by 0.04 points, about 0.02 mW.
The flat setup slack fell from +71.8 ps (release 1.0) to +55.7 ps, on a path
from the top into a hopper input. ``make aging-own-checks-fault`` refused
every damaged input, the idle-power check among them with every hopper gate
held open (89.9%). ``make aging-frozen-grid`` found the release 1.1 hopper's
grid, supply pins, 9 macros and 2,094 taps equal to the base's, and ``make
abstracts-compare`` the same outline and pins (271 at the hopper, 826 at the
top) in both revisions' views.
