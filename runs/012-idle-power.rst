012 Idle against full-load power
================================

``make -f scripts/checks.mk idle-power`` runs the testbench on the gate-level
netlists (top ``7_scan_stitch.v`` with the hopper's ``8_scan_stitch.v`` under
all eight instances) in the four-state simulator, once with ``test=workload``
and once with ``test=idle``. A harness, ``tests/cases/power_dump.sv``, starts
the bench and dumps the design over 1,024 cycles: from the start of the
bench's measurement window in the workload, and from 512 cycles after the
first slot start in the idle run, with the queues empty and the slots
running. Both runs must have no bench error or model mismatch by the end of
the window. The timer then reads each dump into the flat design at TT, cut one
step inside the window's edges, and takes the standard-cell power as the total
less the macro and pad groups. Every pin got its activity from the dumps.

Results
-------

The idle figure is 15.2% of full load, over the limit of 15%::

    idle-power  workload 28.18 mW, idle 4.27 mW of standard cells at TT, no parasitics, pin loads only
    idle-power: idle at 15.2% of full load (limit 15%) FAIL

A one-off split of the idle power by unit (summed over the eight hoppers)
shows that almost all of it is the clock power of flops that no gate stops.
Of the 4.27 mW, 4.10 mW is in flops, 0.12 mW in logic and 0.05 mW in the
clock gates.

=========================  ==========  ==========
Unit                       Idle (mW)   Full (mW)
=========================  ==========  ==========
hopper ``u_dwell``         1.40        1.52
hopper ``u_ingress``       0.69        14.73
hopper ``u_regs``          0.54        0.54
top ``u_reg_core``         0.40        0.40
top ``u_ingress``          0.39        0.62
top ``u_release``          0.30        0.35
top ``u_slot``             0.19        0.19
=========================  ==========  ==========

The register blocks of the hoppers and the top's register core take the same
power in both runs, about 0.94 mW together. Gating them on a pending access
would bring the share to about 12% on these figures. The dwell unit also
takes nearly the same power in both runs, although it works only in a few
cycles of each slot.

The first version took the group totals from the report at its default three
digits. The macros make up over 90% of the total, so the difference carried
an error of up to 0.5 mW and read 28.00 and 5.00 mW. The report is now
written with six digits.

================================  ============  ==========
Figure                            Three digits  Six digits
================================  ============  ==========
workload standard-cell power      28.00 mW      28.18 mW
idle standard-cell power          5.00 mW       4.27 mW
idle share                        17.9%         15.2%
================================  ============  ==========

The two simulations take 4 and 13 s, and the power about 70 s, on two
threads.

Damaged input
-------------

``make -f scripts/checks.mk idle-power-fault`` ties the enable of every
clock gate in the hopper netlist high::

    idle-power  workload 53.25 mW, idle 48.09 mW of standard cells at TT, no parasitics, pin loads only
    idle-power: idle at 90.3% of full load (limit 15%) FAIL

Not checked
-----------

The netlists have no clock tree yet and no parasitics were read, so only pin
loads count. The clock buffers that are not behind a gate will raise the idle
figure, so the margin must be taken on the final netlists with routed SPEFs,
which the check reads once they exist. The figures are at TT with the SRAMs'
typical views, and they rest on one window of each run.
