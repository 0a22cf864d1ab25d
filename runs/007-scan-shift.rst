007 Scan shift through every chain
==================================

``make -f scripts/checks.mk scan-shift`` traces each chain of the stitched
netlist from ``scan_in`` to ``scan_out``, then shifts it in the four-state
simulator with ``scan_en`` held high and both clocks at 100 MHz. The cells run
on models written from the kit's TT Liberty, the clock gate on
``tb/icg_model.sv`` and the SRAMs on their models in ``tb/``. Every chain gets
zeros until it is full, a walking one, and then a pseudo-random stream of
twice the longest chain. The length is taken twice, from the cycle in which
the unknown start state has left ``scan_out`` and from the cycle in which the
walking one arrives, and both must equal the number of scan flops that the
trace finds. The inversion must match the parity of the chain, because every
``SDFH`` flop has only QN. Every later bit is compared.

Results
-------

The first run was on the netlists with 32 footprints, where every hopper
chain held 1,522 flops and all passed. The table is the run after the change
to 24 footprints (hopper ``8_scan_stitch.v`` and top ``7_scan_stitch.v``).

======  ======  ================  ===============================  ============  ========
Level   Chains  Scan flops        Lengths                          Wrong bits    Run time
======  ======  ================  ===============================  ============  ========
hopper  4       5,424 of 5,424    1,356 each                       0 of 11,044   1 s
top     11      44,955 of 44,955  8 x 5,424, 736, 736, 91 (inv.)   0 of 134,576  11 s
======  ======  ================  ===============================  ============  ========

::

    chain 10: 91 flops, 91 cycles, inverted 1, 0 of 16230 bits wrong
    scan-shift top: 11 of 11 chains shift, 44955 of 44955 scan flops, lengths 5424/5424/5424/5424/5424/5424/5424/5424/736/736/91 PASS

The top's chains 0 to 7 pass through four hoppers each, and chain 10 is the
only one with an odd length, so the only inverting one.

The first version of the bench counted every length one short by the unknown
front. Its clock started low, so one rising edge came before the first
driven bit. The clock now starts high.

Damaged input
-------------

``make -f scripts/checks.mk scan-shift-fault`` ties the ``SE`` pin of the first
scan flop in the hopper netlist to 0. The trace still counts the flop, but the
flop takes its D input, so the walking one never arrives::

    chain 0: 1356 flops traced, output known after 251 and walking one after -1 cycles, inversion 1 where the trace gives 0, 0 of 0 shifted bits wrong
    scan-shift hopper: 3 of 4 chains shift, 5424 of 5424 scan flops, lengths 1356/1356/1356/1356 FAIL

A missing netlist ends with ``scan-shift hopper: build/hopper/none.v is
missing FAIL``.

Not checked
-----------

The netlists are those of scan stitching, before the clock tree and routing.
The check must run again on the final netlists, whose chains may hold
buffers that the trace follows. Capture, the functional inputs in shift and
shift at speed are not simulated, and the shift timing is left to sign-off.
