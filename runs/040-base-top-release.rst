040 Release bars at the base top
================================

Run 038 stopped the base top's release run in its DRC. It was run again in the
working checkout, whose base layouts are those of the release run (033 and
034), with the base hopper's whole report of run 038 beside it:
``signoff run signoff/bhs_top.toml -j 8 --release``, in 67 minutes, while
the bench work of run 039 and a landing check shared the machine.

::

    PASS  drc          3 of 3 items passed, 4036 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bhs_top-base: 31 passed; not applicable: frozen, antenna, faults

Every recorded figure equals the record of run 034: setup +81.6 ps, hold
+10.3 ps, 9,646 timed endpoints, 5,484 cells at synthesis, 435.6 mW on
``test=workload``. DRC ran on the same 292 of 1,458 windows and found no
marker outside the rules that stock blocks break too (135,853 inside them).
The mutants check caught the same 29 of 30 and 17 of 20 as run 034.

Both base configurations have now passed the release bars (038 and 040).

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

``bhs_top-base``, read from ``build/top/so_release``:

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
