Aging revision
==============

The aging revision adds head-of-line aging to each hopper's pick. It is kept
here as unified diffs against the frozen base RTL and testbench, so the base
files stay as they were signed off. ``make aging-rtl`` copies ``rtl/`` and
``tb/`` into ``build/aging`` and applies the diffs with no fuzz, and it stops
with the name of the diff when a hunk does not apply. ``make aging-bench``
builds the patched copy in the fast simulator and runs the same twelve runs as
``make bench``, with logs in ``build/aging/bench``.

What the RTL gains
------------------

Each push writes the slot count (slot starts since reset, modulo 256) into the
spare byte of its pointer node. A new unit in the dwell unit, ``bhs_hop_age``,
keeps per footprint an 8-bit head age, the two 9-bit counts of pointers pushed
before the last two wraps of the slot count, and a boost flag that is
registered every cycle from ``age > AGE_THRESHOLD``. The pick adds
``AGE_BOOST`` to the weight of a flagged footprint in its first stage, so the
weight is a three-input sum and 11 bits wide (at most 512 + 255 + 1,023), and
the report still leaves in *S* + 4.

The copy engine already reads the next head's node in the pop cycle. The age
unit takes the pop one cycle later, together with that node's stamp, and
reloads the age with the new head's wait. A wait of 256 slots or more is told
from a wrapped stamp difference by the two counts, which is the fix of DR-12
in the Gossau-BHS design review. The flag lags the age by one cycle, so a pop
in *S* - 1 reaches the pick of the next slot start and not this one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Change
   * - ``bhs_hop_age.sv``
     - New. Slot count, head ages, wrap counts and boost flags, about 660 flops
       at 24 footprints
   * - ``bhs_hop_pick.sv``
     - Boost in the weight, 11-bit weights, and a flag that follows the winner
       through both comparison stages for ``BOOSTED_PICKS``
   * - ``bhs_hop_dwell.sv``
     - Holds the age unit and the ``BOOSTED_PICKS`` counter
   * - ``bhs_hop_regs.sv``
     - ``AGE_THRESHOLD`` (reset 255) and ``AGE_BOOST`` (reset 0) read and
       write, ``BOOSTED_PICKS`` reads
   * - ``bhs_hop_footprints.sv``
     - Writes the stamp into node bits 31:24
   * - ``bhs_hop_copy.sv``
     - Passes the head node's stamp out, and drops the base check that every
       stamp reads 0
   * - ``bhs_hop_queue.sv``, ``bhs_hopper.sv``
     - Wiring. The hopper's ports are unchanged

What the bench gains
--------------------

The reference model keeps each hopper's controls, a log of slot starts and
the bounds of every push, and from them the range of each head's age at a
slot start. The boost joins the weight ranges of the pick check, and
``BOOSTED_PICKS`` is checked against the counts of picks that were certainly
and possibly boosted. With the reset values no footprint is boosted, so the
other runs check exactly what they did on the base.

``test=registers`` starts with the aging cases, at a threshold of 100 in every
hopper. Footprint 4 waits 300 slots without credits, is boosted from 101 slots
on and must still win against footprint 10's five younger pointers past 256
slots. ``AGE_BOOST`` is 0 until slot 150 and 100 after it, and
``BOOSTED_PICKS`` must count only the picks after the change. Footprint 4's
second pointer comes 2 slots before its head is copied, and the next pick must
then go to footprint 10. With the threshold lowered to 50, the pick must turn
back to footprint 4 exactly 49 slots later, which shows the reloaded age of 2.
``BOOSTED_PICKS`` must not move under steady traffic afterwards. Last, with
the largest boost of 1,023, three heads are pushed across two wraps of the
slot count, and the heads left after the first two copies, whose stamp
differences read 24 and 13, must keep the boost. Their weights of 1,024 to
1,026 would wrap in the base's 10 bits.
