Gossau-BHS design review
========================

The first architecture plan was reviewed against the requirements before any
design work, and every finding below was shown with a failing case. The
Gossau-BHS specification carries each fix. The last column names the testbench
run, model or flow check that covers the finding. Later changes of the plan's
architecture are reviewed the same way and follow from DR-11 on. DR-12 to DR-16
come from a second review of the plan against the requirements, whose cases
were found by reading the plan, without a run. Each case of a built part was
then run as a directed testbench case or a timing check on the design as it
stood, and the aging case went into the test plan of its revision. DR-17 comes
from a review of the aging revision's clock gating for idle power, by cases
worked cycle by cycle and a random comparison of the gated and ungated units
over 200,000 cycles. DR-18 to DR-22 come from two independent reviews of the
aging revision's change for release 1.1, made before its RTL. Each was given
only the requirements, the specification, the interface and the proposed
change, worked the cases cycle by cycle and compared the proposed unit with
release 1.0's on random and directed inputs in simulation (24 million and
5.7 million cycles). The first review's proposal was dropped on DR-18 and
DR-19, and the second's was changed for DR-21 and DR-22.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The slot strobe went through the three broadcast stages before the plan
       read, pick, node read and descriptor read, so the first copy came 11 or
       12 cycles after the slot start, against a limit of 10.
     - The strobe has its own wires and one register stage, plan entries are
       read ahead (entry 0 too, from the plan that will be active), and each
       footprint's head slot and successors are kept in flops. Budget
       1 + 0 + 3 + 0 + 2 + 1 = 7 cycles. DR-11 replaces the head flops.
     - ``FIGURE first_copy_cycles`` of ``test=workload`` in both revisions, and
       ``test=slot_restart`` (restart in mid-superframe with a swap at that
       boundary).
   * - DR-2
     - high
     - Each push took its next node from the other bank, so the lists of all
       footprints changed banks in step. A broadcast to 32 footprints took 32
       cycles, and any member set with 16 tails in one bank took one push per
       cycle. Because ``bm_ready`` is the AND of all hoppers, one slow hopper
       halved ingress for the whole die.
     - Every node records a successor candidate in each bank, every footprint
       owns one unwritten candidate per bank, and a push writes the candidate
       of its lane's bank and sets the successor-bank flag of the old tail. Two
       pushes per cycle for any member set while each bank holds a free node.
     - ``make model`` (hopper pipeline model) and ``test=broadcast`` (every
       footprint, and repeated 16-member groups, at ceil(*m* / 2) cycles per
       descriptor).
   * - DR-3
     - medium
     - The dwell copied bank-0 descriptors every cycle while bank 1 was full.
       Allocate waited for the bitmap write port for the whole dwell, 60 to
       120 cycles, and the space flag, and with it ``bm_ready`` for all hoppers,
       stayed low.
     - A copy that empties a bitmap writes nothing back. Allocate takes a bank
       whose port is free, the bank with more free slots when both are, and
       otherwise waits. The copy's write-back always has the port, because the
       requirement is one copy per cycle. In the failing case the copies go on
       at one a cycle, and allocate still waits until the dwell stops copying
       that bank. The first fix, in which the copy held one cycle for
       allocate, halved the copy rate in this case (DR-13).
     - ``make model`` (hopper pipeline model), ``test=bank_stress`` with its
       copy rate ``FIGURE contention_copy_pct`` (at least 99) while one bank
       is full, also allocate into a freed slot while the partner slot's copy
       reads the word, and ``FIGURE ingress_pct`` and ``FIGURE copy_pct`` of
       ``test=workload``.
   * - DR-4
     - medium
     - With ``rel_ready`` low for 20 cycles the copy loop kept issuing, and
       the tokens of unicast copies had nowhere to go, so they were lost and
       packets were never freed. With ``rel_ready`` high, a one-entry skid with
       a registered ready passed only one token every two cycles.
     - Copies issue only while the release queue has room for every copy in
       flight. The top keeps a two-entry skid per hopper with a registered
       ready.
     - ``test=backpressure`` (token count per handle against ``bm_count``) and
       ``make model`` (release protocol model).
   * - DR-5
     - high
     - A reset of the register-port domain alone, while the core side was
       still finishing a hopper access, let the next access take the old
       acknowledge, and the new write was never made. A reset between the two
       borrowed broadcast cycles could write a wrong group mask, because
       address and data were read live across the crossing.
     - The core side captures address and data when it accepts a request and
       finishes an access whose request fell without acknowledging it. The
       register-port side raises a new request only after the synchronized
       acknowledge is low.
     - ``test=reg_reset`` (during a slow hopper access and during a group-table
       write, then an access in the first cycle after the reset), and
       ``test=core_reset`` (the same for ``rst_n`` alone).
   * - DR-6
     - high
     - With the queues empty the copy unit's clock gate closed, and credits
       returned afterwards hit a stopped clock. The count drifted to zero with
       nothing outstanding, the hopper never copied again, and ``bm_ready``
       stayed low for the die.
     - The credit input register and counter, and the release queue until it
       drains, stay outside the coarse gate and are counted in the idle power.
     - ``test=late_credit``, and ``test=idle`` for the idle power figure.
   * - DR-7
     - medium
     - The planned insertion of 250 + 330 = 580 ps came to 609 ps with the 5%
       late derate that the targets name, over the 600 ps limit.
     - Budget of 571 ps before derate: 240 ps to the hopper pins and 325 ps
       inside, with at most one clock-gate level. The insertion script states
       its derate and driver convention.
     - Own insertion and skew script on the flat routed design at SS with the
       derate, at every level.
   * - DR-8
     - medium
     - Macros alone put 1.85 W/mm2 on each hopper and about 2.5 W/mm2 over its
       six 1R1W macros. Scaled from earlier kit figures, the top's drop came to
       2.0 to 2.6% against a share of 2.0%, while a block's own drop was about
       0.2% against 1.0%.
     - Shares of 0.5% inside a hopper and 2.5% in the top. Bump pitch and M8 and
       M9 strap widths derived from the hot spot over the 1R1W columns.
     - ``signoff ir`` at both levels, with the bumps as sources at the top.
   * - DR-9
     - medium
     - In the aging revision the 8-bit stamp wraps after 256 ticks, so a head
       that had waited 266 ticks read as 10 ticks old and lost its boost while
       it was the longest waiter.
     - A saturating head-age count per footprint, reloaded from the stamp
       difference at each pop and left saturated when the popped head's count
       was.
     - ``test=registers`` in the aging revision (a footprint starved for more
       than 256 slots, with the boost and ``BOOSTED_PICKS`` checked).
   * - DR-10
     - medium
     - With ``FOOTPRINTS`` below 32, group-table bits at and above
       ``FOOTPRINTS`` set the member flag and pending bits that no copy
       clears, so the slot leaked and ``bm_count`` promised a token that never
       came.
     - Bits at and above ``FOOTPRINTS`` are dropped on write and on lookup.
     - ``test=footprint_mask`` (all-ones member masks). Every run uses the
       chosen ``FOOTPRINTS``.
   * - DR-11
     - low
     - None found. The head slot and successors of every footprint are no
       longer kept in flops, and the head node is read in the ``dwell_start``
       cycle instead, which saves 256 flops. We worked through a dwell whose
       footprint holds several pointers: the node read in *S* + 4 gives the
       slot in *S* + 5, the first pop reads the descriptor and the next head
       node there, and the first copy still leaves in *S* + 7, exactly 3
       cycles after ``dwell_start``, with the second copy in the next cycle.
       The node read needs ``dwell_start``, ``dwell_idle`` and
       ``dwell_footprint`` straight from registers.
     - The node read takes the cycle of the register that the plan put after
       the descriptor read. The dwell unit drives the three dwell signals
       from registers. Budget 1 + 0 + 3 + 1 + 1 + 1 = 7 cycles.
     - ``FIGURE first_copy_cycles`` of ``test=workload``, and
       ``test=slot_restart`` (restart in mid-superframe with a swap, and one
       descriptor as the last copy of one dwell and the first of the next).
   * - DR-12
     - medium
     - Aging revision. With a threshold of 100, a head that had waited 300
       slots saturated its footprint's age at 255. The plan kept 255 after its
       pop, so the next head, pushed 2 slots before, was also boosted, and so
       was every later one until the list emptied. Under steady traffic the
       footprint kept its boost and inflated ``BOOSTED_PICKS``.
     - After each copy the age is reloaded with the new head's true wait. Two
       per-footprint counts of the pointers pushed before the last two wraps of
       the slot count tell a wait of 256 slots or more from a wrapped stamp
       difference (Gossau-BHS interface, Aging revision).
     - ``test=registers`` of the aging revision (``make aging-bench``) copies
       a head that waited past 255 slots with a second head pushed 2 slots
       before it, and checks from the next picks that the age was reloaded as
       2 and that ``BOOSTED_PICKS`` stays still. Heads that waited over 256
       slots across two wraps keep the boost.
   * - DR-13
     - high
     - The DR-3 fix halved the copy rate. With bank 1 full, 40 free slots in
       bank 0, the dwell copying bank-0 descriptors that stay pending, and a
       descriptor arriving every second cycle, allocate lost a cycle, the copy
       held for one, and 80 cycles carried 40 copies against the goal of 99%.
     - Copies are never held. Allocate waits until a bank with a free slot also
       has a free bitmap write port, so ingress waits instead (DR-3 now
       describes this rule).
     - ``test=bank_stress`` (``FIGURE contention_copy_pct``, at least 99), the
       hopper pipeline model and an assertion that the copy pops whenever it
       has a head, a credit and release room.
   * - DR-14
     - medium
     - The plan gave port delays without a clock reference. Taken from the
       ``clk`` pin, the copy outputs need 593 + 680 + 40 = 1,313 ps of the
       1,250 ps period before any clock-to-output delay, and a neighbour whose
       tree differs from ours fails on the chip after both blocks pass.
     - Port budgets count from the mean clock arrival at the port registers at
       each corner, as the sign-off's timing does. The interface states that
       latency at SS and FF as a condition on the neighbours' port registers.
     - Sign-off timing (port budgets and the skew of the port registers) and
       the flat timing check. The latency stands in the interface (Clocks):
       408 ps at SS and 262 ps at FF on ``clk`` for the frozen layout.
   * - DR-15
     - medium
     - A framer that grants its four buffer places as four credit pulses right
       after ``rst_n`` rises sends them while the hoppers are still in reset
       behind the synchronizer and the reset tree, so all four are lost and the
       hopper never copies.
     - A hopper holds no credit when the core domain leaves reset. A framer
       sends no credit pulse in the 32 cycles after ``rst_n`` rises, then one
       for each free buffer place. Framers and the buffer manager drop all in
       flight while ``rst_n`` is low (Gossau-BHS interface, Resets).
     - ``test=core_reset`` (initial credits from cycle 32 after a mid-traffic
       reset).
   * - DR-16
     - high
     - With 100 descriptors waiting and nothing allocated or freed, a coarse
       clock gate that is closed would keep a synchronous reset from the
       free-slot pools. The slots would stay taken with no pointer to them, and
       repeated resets would exhaust the pool.
     - Already handled. Every coarse gate whose registers have a reset is open
       while the hopper is in reset (the queue's gates take the reset itself,
       ingress and the dwell unit a registered copy of it).
     - ``test=exhaust`` (three shortest resets over 100 idle descriptors with
       quiet ports, then 256 free slots and every node free in each hopper,
       and all slots filled and served).
   * - DR-17
     - low
     - The aging revision's boost flags moved to a gate that opens in the cycle
       after the age gate was open or the threshold was written, to save idle
       power. At the first cycle of a reset that follows a quiet cycle the
       gate stays closed, so the flags clear one cycle later than flags on the
       free-running clock. No port shows it, because ``AGE_BOOST`` clears in
       that same first cycle and no boost is added while it is 0, but the
       flags no longer equal the ungated ones in every cycle.
     - The flag gate also opens while ``rst_n`` is low. The thresholds'
       own gate already did. The review found no other difference in reset
       entry and exit, writes in strobe or pop cycles, back-to-back and
       unchanged writes, and power-up in four states.
     - ``make aging-bench`` (all twelve runs), the aging revision's whole
       sign-off (gate simulation from random starts) and the idle-power
       check on the aging layouts.
   * - DR-18
     - medium
     - Release 1.1's first proposal gave each footprint's age and counts gates
       of their own behind the age unit's gate, to drop the paths that hold a
       register. Those 624 flops then sit behind two clock-gate levels, where
       the specification's clock tree allows one, with 7 ps of the insertion
       budget left, and the 48 new enables were logic, not registers. The
       hopper's clock-tree stage refused the layout
       (``u_dwell.u_age.age[0]/CLK sits behind more than one clock gate``).
     - The gates per footprint are dropped. Gates per footprint on the
       free-running clock would be clocked in every cycle, 48 a hopper, which
       costs more idle power than 624 flops clocked once a slot.
     - The clock-tree stage's gate-level check and the own clock-tree check
       (run 044).
   * - DR-19
     - low
     - The same proposal put the late copy of a pop behind a gate enabled by
       ``pop_valid``, the copy engine's issue decision, which is logic and no
       register. ``popped_footprint`` and ``popped_more`` then kept the last
       pop where release 1.0 copies every cycle, and with ``scan_en`` high the
       per-footprint registers would have loaded other values than release
       1.0's. No port shows either.
     - The late pop copy stays on the free-running clock, and the change that
       was kept leaves every register's input logic as it was, so the two
       units also agree with every gate open.
     - ``make aging-compare``, which compares every register of the unit with
       release 1.0's in every cycle.
   * - DR-20
     - low
     - The proposal argued that the per-footprint state (an 8-bit age and two
       9-bit counts) cannot shrink while the revision's behaviour stays
       exactly as it is. The review found that the counts always satisfy
       ``before_previous <= before_last <= depth <= 256``, so a joint code of
       16 bits would do for both, at more logic than the 48 flops it saves.
     - None. The state stays as it is, and the argument stands in the
       specification.
     - Release 1.1's bench and ``make aging-compare``.
   * - DR-21
     - low
     - The second proposal kept one age gate and opened it at a strobe only
       when a list held a pointer: its enable ORed the 24 bits of the push
       mask with a flop of the lists' state. The specification asks for gate
       enables from a register placed next to the gate.
     - One register beside the gate, ``busy_seen``, holds whether a list held
       a pointer or the enqueue stage was busy in the cycle before. A push
       shows in the push mask only in a cycle after the enqueue stage was
       busy, so the gate opens at every strobe that grows an age.
     - ``make aging-compare`` and its mutants: ``busy_seen`` without the
       enqueue stage (a push in the strobe cycle after an idle spell) and
       without the lists each fail.
   * - DR-22
     - medium
     - The narrowed gate rests on the queue's timing: the enqueue stage is
       busy in the cycle before a push shows, and the depth rises in the cycle
       after. If the depth reached the age unit one cycle later, a push two
       cycles before a strobe into an idle hopper would leave that age at 0
       where release 1.0 counts 1. The port testbench cannot see it: a one-slot
       age error changes a pick only at a threshold of 0, and the bench
       allows one slot of uncertainty for pushes near a slot start.
     - An assertion in the age unit: the gate is open at every strobe at which
       a list holds a pointer. The side-by-side comparison keeps the queue's
       timing and has pushes in the strobe cycle after idle spells.
     - The assertion in all twelve runs of ``make aging-bench``, and ``make
       aging-compare``.
