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
before the last two wraps of the slot count, and a boost flag that holds
``age > AGE_THRESHOLD`` as of the last cycle. The flags, like the two new
controls in the register unit, sit behind a clock gate that opens only when
they can change, so an idle hopper does not clock them (DR-17). The ages and
counts have a gate of their own, apart from the slot count's. At a slot start
it opens only if a list held a pointer or the enqueue stage was busy in the
cycle before, which one register beside the gate holds (DR-21), so the strobes
of an idle hopper clock the slot count alone. A push shows only in a cycle
after the enqueue stage was busy, and an assertion checks that the gate is
open at every strobe that grows an age (DR-22). Both gates open in reset and
for a late pop or a wrap. The pick adds
``AGE_BOOST`` to the weight of a flagged footprint in its first stage, so the
weight is a three-input sum and 11 bits wide (at most 512 + 255 + 1,023), and
the report still leaves in *S* + 4.

The copy engine already reads the next head's node in the pop cycle. The age
unit takes the pop one cycle later, together with that node's stamp, and
reloads the age with the new head's wait. A wait of 256 slots or more is told
from a wrapped stamp difference by the two counts, which is the fix of DR-12
in the Gossau-BHS design review. The counts move in the cycle after a wrap,
when the depth already holds a push of the wrap cycle, so no adder is needed
per footprint, and only the popped footprint's counts are lowered, from one
shared decrement. The boost flag lags the age by one cycle, so a pop in either
of the two cycles before the hopper's strobe reaches only the pick of the
next slot start.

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

Synthesis
---------

The hopper is synthesized at SS with the flow's own script and constraints.
Release 1.0 of the revision kept the best of four seeded builds at high
effort, because one build did not fit the frozen core's 56% (run 030).
Release 1.1 is one build at high effort with the xp cells free, which
synthesis gives to the logic that has time to spare (run 044). Release 1.2
synthesizes the base the same way, and both revisions carry the same spare
cells (runs 048 and 052).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hopper
     - Base
     - Aging, release 1.0
     - Aging, release 1.1
   * - Cells at synthesis
     - 28,491
     - 31,166
     - 28,913
   * - Registers
     - 5,622
     - 6,401
     - 6,402
   * - Standard-cell area at synthesis (um2)
     - 3,836
     - 4,286
     - 3,731
   * - Utilization after scan stitching
     - 50.0%
     - 55.8%
     - 49.4%
   * - Release 1.2: cells at synthesis, utilization with spares (run 052)
     - 23,960, 42.7%
     - \-
     - 28,845, 49.9%

The age unit takes about 445 um2, half of it in its 624 flops, and the pick
about 130 um2 more than the base's, most of it the three-input sum of each
weight (run 043). The per-footprint state cannot shrink without changing
what the revision does: the two counts mark the last two wraps' places in a
list of up to 256 pointers, and the node has no spare bit (DR-20). Gates per
footprint would have saved about 40 um2 of hold logic, but need a second
gate level or cost more idle power than they save (DR-18).

Layout
------

``make aging-gds aging-final-views`` lays the revision out as an ECO in the
base's frozen floorplan, in ``build/aging/hopper``. ``eco/frozen.tcl`` writes
the base's tap stage to a DEF that keeps only the outline, rows, tracks, pins,
macros with their halos, the power grid and the taps. ``eco/start.tcl`` reads
the revision's netlist into that DEF, and the base's own stage scripts run
from the scan swap to the ECO stage. ``make aging-top-gds aging-top-views``
builds the top in ``build/aging/top`` from the base top's filled layout,
which its ECO stage times with the aging hoppers' views, and merges the aging
hopper's GDS into it. The stage finds nothing to repair (run 030), so the
aging top is the base top's layout over different hoppers. The sign-off
configurations are ``signoff/bhs_hopper_aging.toml`` and
``signoff/bhs_top_aging.toml``. Their frozen tables keep the base's pins, pin
order and outline, the macros and taps in place at the hopper, and the logic
and placement at the top. ``make
aging-frozen-grid`` compares the power grid, supply pins, macros and taps of
both revisions' final hopper layouts, and ``make aging-own-checks`` runs the
project's own checks on the revision. The whole sign-off runs of release 1.0
are runs 036 (hopper) and 037 (top), and with the release bars runs 041 (from
a clean checkout) and 042 (on the last bench case). Those of release 1.1 are
runs 045 (hopper) and 046 (top), which wrote its record.

Changing the revision
---------------------

``make aging-edit`` copies the patched files to ``build/aging/edit``, where
they are changed, and ``make aging-diffs`` writes ``eco/rtl.diff`` back from
that copy (``AGING_DIFFS="rtl bench model"`` writes the bench and model
patches too). Each patch is written whole in one step. ``make aging-compare``
runs release 1.0's age unit, generated from its patch by ``make
aging-reference``, beside the revision's on two million random cycles, with
the queue's timing kept, and fails on the first register that differs; ``make
aging-compare-fault`` plants a wrap count that forgets the depth and must see
it fail.

What the bench gains
--------------------

The reference model keeps each hopper's controls, a log of slot starts and
the bounds of every push, and from them the range of each head's age at a
slot start. The boost joins the weight ranges of the pick check, and
``BOOSTED_PICKS`` is checked against the counts of picks that were certainly
and possibly boosted. With the reset values no footprint is boosted, so the
other runs check exactly what they did on the base.

``test=registers`` starts with the aging cases, at a threshold of 100 in every
hopper. The first runs in 32-cycle slots without credits. Footprint 4 holds
two pointers for 300 slots, is boosted from 101 slots on and must still win
against footprint 10's five younger pointers past 256 slots. ``AGE_BOOST`` is
0 until slot 110, 1 until slot 150 and 100 after it. ``BOOSTED_PICKS`` must
not count the picks before the first change, nor those that footprint 6, in
the same group of four, wins by five pointers against footprint 4 boosted by
1. A third pointer of footprint 4, paired with footprint 10 so that it takes
bank 0, comes 2 slots before both heads are copied, and the next pick must go
to footprint 10. With the threshold lowered to 50 and footprint 10 refilled,
the pick must turn back to footprint 4 exactly 49 slots later, which shows the
reloaded age of 2. ``BOOSTED_PICKS`` must not move under steady traffic
afterwards.

The second case runs in 16-cycle slots at the largest boost of 1,023, which
takes weights to 1,024 and more, where the base's 10 bits would wrap. One
pointer per hopper goes onto footprint 16 in consecutive cycles around a slot
start, so that hopper 2 pushes in the very cycle of its strobe, and the
hoppers that pushed by the strobe must pick footprint 16 one slot earlier than
the others. Once copied, footprint 16 takes two new pointers, whose picks must
not count as boosted. Then five pointers go onto footprint 4 across two wraps
of the slot count, one of them pushed the same way around the wrap. The heads
left after the first three copies have waited more than 256 slots while their
stamps differ little from the count, and must keep the boost. The last, in
bank 1, has waited 64 slots across the last wrap while one count is still
non-zero, and must lose it.

The third case sweeps every footprint at once, in 32-cycle slots at an
``AGE_BOOST`` of 32 (bit 5 alone) and a threshold of 200. A group that holds
all 24 footprints puts two pointers on each at slot 128 and a third, young
one just after the second wrap. In the first pass each footprint in index
order must win at depth 3 and loses one pointer. Its new head has waited past
two wraps while its stamp still lies ahead of the slot count, so only the
counts keep the boost. In the second pass each footprint must win again at
depth 2, and its new head is young and unboosted. The last copy is timed to
leave in the cycle of the next slot start, the latest copy whose pop still
reaches that pick, and the pick must turn to footprint 0. ``BOOSTED_PICKS``
must count both passes in every hopper. The bench measures the delay from
each credit to its copy on the copy port and fails if the last one drifts.

The last case sets ``AGE_BOOST`` to 512 and the threshold to 0, so every
queued footprint is boosted one slot after its push and every weight has bit
9 set. One pointer goes onto each footprint, and each must win in turn as the
ones below it are emptied.

Twenty-two changed copies of the revision's RTL were each run against
``test=registers``, and every one failed: the age kept through the pop
(DR-12), the stamp difference alone (DR-9), either count left out or never
lowered, the wait off by one, ``>=`` for ``>``, an age that wraps past 255, a
stamp of 0 in either bank, 10-bit weights, a push in the strobe cycle that
does not grow the age or is left out of the wrap count, a wrap one slot early,
an age kept or reloaded through an emptying pop, the boost left out of the
weight, a lost threshold write, and ``BOOSTED_PICKS`` counting boosts of 0,
losers in the winner's group or nothing.

The sign-off command's mutation check left seven of the revision's own
mutants alive on the first two cases (runs 036 and 037): footprint 3 never
seen as popped, the flag gate's enable inverted, footprint 3's older count
lowered on every other edge (hopper 3, 28 and 106), the boost test blind to
bit 5, an age that stops growing in one footprint of hopper 0, and the counts
of footprints 6 and 15 kept or overwritten through a pop (top 3, 13, 94 and
96). The third case was written for them. Each was applied by hand to a copy
of the RTL, at the named hopper and footprint (at every footprint for top 13),
and each copy fails ``test=registers``, while the unchanged revision passes
all twelve runs. The flag gate's mutant is caught only by the timed last copy,
since the reference model leaves out picks with a copy close to the slot
start, and a copy one cycle earlier lets it pass.

The release run (041) caught all seven and showed one more that the base's
argument had covered wrongly: bit 9 of footprint 9's weight stuck at 0
(hopper 29). In the base a weight is at most 511, so bit 9 never changes, but
the boost takes it to 1,790, and no earlier case had a weight between 512 and
1,023. The last case was written for it, and a copy with the bit stuck fails
``test=registers``.
