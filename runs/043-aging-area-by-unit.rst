043 Where the aging revision's area and timing sit
=================================================

Release 1.0's aging hopper fills the frozen core to 55.8% of the 56% allowed,
and only as the best of four seeded builds at high effort (run 030). Before
changing it we measured where its area lies and whether its worst paths pass
through the boost.

Area by unit
------------

``make aging-unit-area`` runs ``scripts/unit_area.py`` on the revision's and
the base's synthesized netlists. The netlist is flat, so a logic cell is
counted with the registers that its logic cone feeds, and a cell that feeds
registers of several groups is counted as shared. The table is release 1.0's
netlist (commit ``1e14164``, 31,166 cells, 7,909.7 um2 with the SRAMs),
beside the base's (28,491 cells, 7,459.5 um2):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Part
     - Cells
     - um2
     - Flops
     - Base um2
     - Base flops
   * - Ages (24 x 8 bits)
     - 1,118
     - 140.7
     - 192
     - \-
     - \-
   * - Wrap counts (24 x 2 x 9 bits)
     - 1,423
     - 226.2
     - 432
     - \-
     - \-
   * - Logic shared by ages and counts (the popped footprint's counts and
       the head wait)
     - 250
     - 31.2
     - 0
     - \-
     - \-
   * - Boost flags and their gate
     - 248
     - 35.2
     - 25
     - \-
     - \-
   * - Slot count, wrap, late pop copy, age gate
     - 46
     - 7.6
     - 16
     - \-
     - \-
   * - Pick weights (first stage)
     - 1,612
     - 238.0
     - 288
     - 142.6
     - 240
   * - Pick group stage
     - 934
     - 119.4
     - 112
     - 106.3
     - 96
   * - Pick result and ``BOOSTED_PICKS``
     - 639
     - 76.2
     - 45
     - 52.9
     - 13
   * - ``AGE_THRESHOLD``, ``AGE_BOOST`` and their gate
     - 51
     - 8.6
     - 18
     - \-
     - \-

The age unit takes about 445 um2, and the pick about 130 um2 more than the
base's, most of it the three-input sum of each footprint's weight (95 um2).
Half of the age unit is its 624 flops. Most of its logic is, per footprint
and bit, the path that holds a register while the shared gate is open for
another footprint or another reason, and the saturating increment. The rest of
the hopper came out 130 um2 smaller than the base's, because the revision is
synthesized at high effort and the base at the default.

Worst setup paths
-----------------

``scripts/worst_paths.py --worst 10 --through u_dwell.u_pick.,u_dwell.u_age.``
read run 042's reports (``func``, SS). The aging hopper's ten worst paths all
start at ``ss_valid`` and end at ``u_queue.u_copy.look_member``, 16 cells deep,
at +87.6 to +96.0 ps. None passes through the pick or the age unit. The first
path into the age unit is rank 52 (+123.9 ps, a node SRAM's read data into an
age), the first into the pick rank 59 (+126.4 ps, ``ss_valid`` into an
estimate). The base hopper's worst (run 038) is ``copy_credit`` into
``u_queue.u_credit.credit_in`` at +148.7 ps, 5 cells deep, and its first path
into the pick is rank 20 (+179.3 ps). The revision's worse slack is therefore
not the boost's: the strobe's path into the copy engine's member lookup lost
time in a placement that is denser than the base's.

Idle power
----------

Run 032 found where the revision's idle power goes. After DR-17 gated the
flags and controls, the ages, counts and slot count still sit behind one gate
that opens at every slot start, also in an idle hopper, where none of them can
change, and the flags are clocked in the cycle after.
