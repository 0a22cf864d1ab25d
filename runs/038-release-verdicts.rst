038 Release verdicts
====================

With nothing pending, the sign-off command's release bars were run in the
working checkout, whose layouts are the release run's, bit for bit, and whose
record holds the release run's figures. A release run compares every recorded
figure with ``runs/signoff.csv`` and allows nothing open.

``signoff run signoff/bhs_hopper.toml -j 3 --release`` took 101 minutes beside
the other whole runs and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/bhs_top.toml -j 6 --release`` passed 27 checks, the
lock among them, and was stopped at 15:53 in its DRC, after 180 of the 292 windows, to give the
aging top's whole run (037) the machine before the end of the session. Its
verdict is therefore not known. The base top's whole run of the release (034)
passed the same checks without the release bars.

The aging configurations were not run with ``--release``: their figures were
recorded only by runs 036 and 037, which ended too late in the session for
two more whole runs. Their verdicts are the plain whole runs' (036 and 037).

Worst paths
-----------

Each table gives the worst setup and hold path of every mode and corner, as the
run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.

``bhs_hopper-base``, read from ``build/hopper/so_release``:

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

The base top's stopped run has no table, because run 040 wrote its own reports
into the same folder (``build/top/so_release``).
