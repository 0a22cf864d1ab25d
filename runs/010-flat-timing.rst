010 Flat timing across the hierarchy
====================================

``make -f scripts/checks.mk flat-timing`` links the top netlist with the
hopper netlist under all eight hopper instances, from Liberty alone, reads
the top's SPEF and the hopper's SPEF once for each instance (``read_spef
-path``), and times both modes with the top's SDCs at SS and FF. The SDCs
carry the 5% derates, and the script adds the hopper's 10% derate on the
SRAMs, whose views are typical-only and which the top's SDC cannot name. It
prints WNS and TNS of setup and hold for each mode and corner and fails on
any negative slack. A level's SPEF is the first of ``final.spef`` in its build
folder or sign-off's ``parasitics/CORNER.spef``.

First run on the project's data
-------------------------------

Neither level is routed, so no SPEF exists, and the check stops before it
links::

    flat-timing: no top SPEF at SS, FF (looked for build/top/final.spef, build/top/signoff/parasitics/CORNER.spef, build/signoff/bhs_top/parasitics/CORNER.spef); no hopper SPEF at SS, FF (looked for build/hopper/final.spef, build/hopper/signoff/parasitics/CORNER.spef, build/signoff/bhs_hopper/parasitics/CORNER.spef) FAIL

``make -f scripts/checks.mk flat-timing-fault`` keeps this case as its
damaged input (placed netlists with no SPEF at all).

Trial on estimated parasitics
-----------------------------

To see the rest of the script work, we wrote placement estimates as SPEF and
the matching netlists from ``9_place`` of the hopper and ``8_place`` of the top
into a scratch folder, and pointed the check at them. These are no sign-off
data, and neither level has a clock tree yet, so every flop hangs on one
unbuffered clock net. The slacks therefore say nothing about the design::

    flat-timing  2392 drivers without parasitics
    flat-timing  func  SS setup WNS -66315.9 ps  TNS -608838524.3 ps
    flat-timing  func  FF hold  WNS -41017.3 ps  TNS -353944153.6 ps
    flat-timing: worst setup -66315.9 ps (func SS), worst hold -50430.4 ps (func SS) FAIL

The 2,392 unannotated drivers are 299 per hopper, all on outputs without a
load (unused adder carries, SRAM read bits and tie cells), which the
estimate writes no net for. The run took 1 min 42 s on two threads. About a
minute of that goes into reading the two SDCs, whose mean-arrival reference
pins are searched over every register once per mode.

Not checked
-----------

No slack of the design has been measured. The check must run once both
levels have routed SPEFs, and the unannotated count must then stay at the
unloaded outputs.
