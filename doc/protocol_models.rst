Protocol models
===============

Two parts of Gossau-BHS pass state between units in ways that go wrong only in
rare cycles: the multicast release messages between the buffer manager, the
top and the hoppers, and the hopper pipeline that allocates a descriptor slot,
pushes pointer nodes and copies and frees descriptors through shared SRAMs. We
check both with Murphi models in ``models/``. The models were written at the
same time as the first RTL, not ahead of it, and their findings were then
compared with the RTL and the specification.

Each model is a synchronous machine. One firing of its single rule is one clock
cycle, and the rule parameters are the inputs of that cycle (an offered
descriptor, ``rel_ready``, a dwell change and so on). The checker therefore
tries every input sequence from reset. Fields that hold nothing in a state are
undefined, which keeps the state count down and turns any read of a stale
field into an error.

``make model`` generates, compiles (``-O2 -mcx16``) and runs each model with
rumur in ``build/model/``, with four threads and a 300 s time-out
(``MODEL_THREADS``, ``MODEL_TIMEOUT``). A model passes only when rumur prints
``No error found``, so a missing tool, a crash or a time-out fails.
``make model-bad`` runs broken copies of the models and passes only when rumur
reports the expected error for each. Neither target runs in CI.


Release messages
----------------

``models/release.m`` has two handles, two hoppers and up to two footprints per
hopper. The buffer manager offers any free handle in any cycle. The group
table's answer, 0 to 2 copies per hopper, is chosen freely at acceptance. Each
member hopper holds the descriptor from cycle *a* + 9 and may then issue one
copy per cycle of any descriptor it holds, in any order, which covers every
pick, dwell length and credit pattern. A copy reaches the bitmap stage one
cycle later, and the copy that empties the bitmap puts the token into the
hopper's release queue. Tokens pass ``tok_valid`` and ``tok_ready`` into the
top's two-entry skid for that hopper, and a round-robin arbiter moves the skid
heads into the ``rel_`` register. ``rel_ready`` is a free input in every cycle.

The timing follows the hopper latencies (member flag 4 cycles after
``bc_valid``, no token earlier than 8 cycles after it) and the count latency of
10 cycles. For a descriptor accepted in cycle *a*:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Event
     - Earliest cycle
   * - Descriptor at ``bc_valid``
     - *a* + 3
   * - First copy issued
     - *a* + 9
   * - ``bm_count_valid``
     - *a* + 10
   * - ``tok_valid`` at the hopper
     - *a* + 11
   * - Token in the skid
     - *a* + 12
   * - ``rel_valid``
     - *a* + 13

The RTL is slower than this. Its earliest ``tok_valid`` is in *a* + 14 and its
earliest ``rel_valid`` six cycles after the count (cover ``token_gap``), so the
model checks the harder case.

The buffer manager treats any message that its state does not expect as an
error: a token for a free handle, a token before the count (a token in the
same cycle as its count counts as before), a count for a handle that is not
waiting for one, and a second token from one hopper. The last check uses a
source field that only the checker carries. Three invariants hold in every
state. A free handle has nothing outstanding anywhere (no descriptor in
flight, in a hopper, in a bitmap stage, a release queue, a skid or the ``rel_``
register), so a handle is never reused while tokens are owed. An owed count
equals the tokens still outstanding, and a pending count equals the member
hoppers still at work. A liveness property says that from every reachable
state all handles can still be freed, and rumur's deadlock check is on.

The model leaves out ``bm_ready``, which is held high, because two handles can't
fill a hopper. It also leaves out the hopper's internal pipeline (covered by
the pipeline model), group-table writes and resets. With three handles the
search found about 8.0 million states in 290 s, and the liveness pass had
proved 1.3 million of them after about 40 minutes, so we stopped it and kept
two handles. At two handles a hopper never has more than two tokens alive,
fewer than its release queue and skid hold, so a lost token (DR-4) cannot
occur even with the room rule removed. That run also passed. The room rule is
therefore checked here for deadlock freedom only, and token loss is left to
``test=backpressure``.


Hopper pipeline
---------------

``models/pipeline.m`` follows one hopper cycle by cycle with all its tables:

* the ingress FIFO head (any non-empty member mask),
* descriptor slots in two banks (bank = ``slot[7]``) with their free lists,
* the two pending-bitmap regfiles, two descriptors a word, with masked
  half-word writes and the regfile rule that a read of a word written in the
  same cycle returns the old word,
* the enqueue stage, two pushes per cycle from two lanes,
* the two node regfiles (bank = ``node[8]``) with slot and two successor
  candidates per node, the free-node bitmaps and the successor-bank flags,
* per footprint the depth, head node, head slot, tail and the two candidates
  (the head slot as the plan kept it, see below),
* the dwell footprint and the bitmap stage of the copy engine.

A pop in cycle *X* reads the bitmap half of the head slot and chooses the next
head by the flag. In *X* + 1 the bitmap stage clears the footprint's bit and
writes the half back, or, when the half is now empty, frees the slot without
a write-back. Allocate takes a slot and writes its initial mask, and a push
writes the lane's candidate, flags the old tail, keeps the unused candidate
and takes a new one from the bank it wrote. A dwell may end in any cycle, and
the next dwell on any footprint may then issue after one idle cycle (the plan
has three, and the free issue input covers longer gaps). Credit, release-queue
room and copy limit are folded into one issue input that is free in every
cycle.

The model was written before DR-11 of the design review and still keeps the
head slot of every footprint. The RTL reads the head node in the
``dwell_start`` cycle instead, which gives the first pop the same slot, so the
model was left as it was. It does not check that node read itself, which
``test=slot_restart`` and the ``first_copy_cycles`` figure cover.

The model runs at two sizes:

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 12 26

   * - Run
     - Footprints
     - Slots per bank
     - Nodes per bank
     - Usable nodes
     - Aim
   * - ``pipeline``
     - 2
     - 2
     - 3
     - 2
     - Bitmap halves, node scheme, order
   * - ``pipeline_allocate``
     - 1
     - 3
     - 3
     - 4
     - Allocate against the copy write-back

The second size exists because DR-3 cannot occur at two slots per bank. A
blocked allocate needs a full bank plus, in the other bank, two slots copied
back to back and one free slot. The second size is made by ``make`` from the
same source.

Checks in every cycle:

* a pop matches the shadow copy of the footprint's list (push order),
* the bitmap half read by a copy equals the reference bitmap, so no read sees
  a write that it missed, and no read hits a half not written since its slot
  was freed,
* allocate and a write-back never use one bitmap write port in the same cycle,
* two pushes happen whenever the enqueue stage has two members left and both
  banks have a free node (DR-2),
* a copy in its bitmap stage always gets its bank's write port, so allocate
  waits while the only bank with a free slot is being written back (DR-3).

Invariants in every state: every node has exactly one owner (free, a
footprint's candidate, or one list), every footprint owns an unwritten
candidate in each bank, each pending bit of an allocated slot is held by
exactly one pointer, enqueue entry or bitmap stage and a free slot by none, and
every list holds its slots in push order. A liveness property says that the
pipeline can always drain to empty.

The model leaves out descriptor contents (their regfile has separate ports, and
slot ownership covers reuse), the credit counter, release queue and copy limit
(the issue input), the pick (any footprint may follow), ingress and the group
table, the aging stamps and resets. Lists hold at most two pointers in all at
the first size. Four nodes per bank with two footprints took 214 s for 5.8
million states on all 15 cores, too close to the five-minute limit, so we use
three.


Results
-------

Runs of ``make model`` on the 15-core build machine with four threads:

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 14 28

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``release``
     - 55,466
     - 282,156
     - 12 s
     - No error, liveness holds
   * - ``pipeline``
     - 71,376
     - 524,256
     - 11 s
     - No error, liveness holds
   * - ``pipeline_allocate``
     - 221,716
     - 1,031,808
     - 16 s
     - No error, liveness holds

The whole target, with generation and compilation, takes about a minute.
``make model-bad`` runs the broken copies below, and every one fails with the
error given:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Copy
     - Change
     - Error reported
   * - ``release_bad_latency``
     - Token latency at the hopper 5 instead of 8
     - token before count
   * - ``pipeline_bad_head``
     - No head load when a pop empties a list in the cycle of a push
     - non-empty footprint list without a head or tail
   * - ``pipeline_bad_lane``
     - Both pushes of a cycle on the bank 0 lane
     - fewer than two pushes with nodes free in both banks
   * - ``pipeline_bad_gap``
     - No idle cycle between dwells
     - bitmap read returned stale data
   * - ``pipeline_bad_mask``
     - Write-back of the whole bitmap word
     - bitmap read of a half that was not written since the slot was freed
   * - ``pipeline_allocate_bad_port``
     - Allocate ignores the copy's write-back
     - allocate took the bitmap write port of a copy in its bitmap stage

We also ran token latencies of 6 and 7, which pass. The order of count and
token therefore holds with two cycles to spare.


Decisions
---------

The plan leaves the following open, and the models fix them. The RTL must
follow them or the models must change with it.

* Every footprint owns its two candidates from reset on, also while empty. A
  push onto an empty list then needs no extra node, and the usable count is
  512 - 2 x ``FOOTPRINTS``, which is 464 at the 24 footprints built. The model
  itself checks this rule with two footprints and three nodes a bank.
* A push onto a list whose only pointer is popped in the same cycle loads the
  head registers, as a push onto an empty list does. Without it the list keeps
  its pointer but loses its head (first counterexample below).
* Two-member pushes put the lower footprint on lane 0 (bank 0) and the other on
  lane 1. A single push goes to the bank with more free nodes, bank 0 on a tie.
* Allocate counts a bank's write port as busy whenever the bitmap stage holds a
  copy of that bank, even a copy that will empty. The empty test then stays out
  of allocate's choice, which would otherwise join the bitmap recurrence to
  allocate's grant. As a result unicast traffic can make allocate wait too.
* Copies never wait for allocate. While one bank is full and the dwell copies
  the other bank in every cycle, allocate waits until the dwell stops copying
  that bank. The first models held the copy for a cycle instead, which halved
  the copy rate in that case.
* A slot freed in the bitmap stage and a node freed by a pop can be taken
  again from the next cycle. Allocate takes the lowest free slot of its bank.
* Allocate moves a descriptor into the enqueue stage when that stage is empty
  or finishes in the same cycle.
* The room rule counts the copy in the bitmap stage and the new one against the
  release queue's free entries at the start of the cycle, and ignores a token
  that leaves in the same cycle. The model uses a queue of two entries.
* ``tok_ready`` is high while the skid holds at most one token. ``rel_valid``
  comes from a register that loads from the round-robin winner when it is empty
  or its token is taken.
* The buffer manager must never see a token in the cycle of its count. The
  earliest ``rel_valid`` of a handle is three cycles after its
  ``bm_count_valid``.


Counterexamples and bench cases
-------------------------------

The first run of the pipeline model, written from the plan's rules alone,
failed on a one-pointer list. The descriptor in slot 0 was the only pointer of
footprint 0 and was popped in the cycle in which the descriptor in slot 3 was
pushed onto the same footprint. The
push saw a non-empty list and linked to the old tail, the pop saw its last
pointer leave, and the footprint ended with depth 1 and no head. The head load
above fixes it. The other traces come from the broken copies and show what the
RTL must not lose.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Counterexample
     - Suggested bench scenario
     - Covered by
   * - Push and pop meet on a one-pointer list
     - One pointer queued on the dwell footprint, credits held, and a new
       descriptor for that footprint sent so that its push lands in the cycle of
       the pop. Sweep the send cycle over a few cycles around that point and
       check the copy order, one token per descriptor, and ``NODE_FREE`` back at
       464 when idle.
     - ``test=late_credit`` (cover ``push_pop``)
   * - Dwell change without an idle cycle reads a stale bitmap
     - A descriptor queued on two footprints that are picked in consecutive
       slots, with the shortest slot (16 cycles) and the copy limit set so that
       this descriptor is the first dwell's last copy. Check exactly two copies
       and one token.
     - ``test=slot_restart`` (cover ``dwell_gap``)
   * - Whole-word write-back restores a stale half
     - One bank kept nearly full so that allocate refills the partner slot of a
       word (slot number with bit 0 flipped) while a copy of the other slot in
       that word is in flight. Check every copy and token of both descriptors
       once.
     - ``test=bank_stress`` (cover ``partner_half``)
   * - Allocate takes a port that a write-back needs
     - The case of DR-3 (``test=bank_stress``), with an assertion in
       ``bhs_hop_queue`` that allocate and a write-back never use one bank's
       port in the same cycle, and one that the copy pops whenever it has a
       head, a credit and release room.
     - ``test=bank_stress`` by its copy rate, because the bench does not reach
       inside the design
   * - Pushes tied to one bank
     - The cases of DR-2 (``test=broadcast``), measuring ceil(*m* / 2) enqueue
       cycles per descriptor of *m* members.
     - ``test=broadcast``
   * - Token reaches ``rel_`` with its count
     - A unicast descriptor to an idle hopper whose footprint is being copied,
       with credits held and ``rel_ready`` high. Check that ``rel_valid`` for
       the handle comes at least one cycle after its ``bm_count_valid``.
     - ``test=late_credit`` (cover ``token_gap``), and every run checks the
       gap of every token
   * - Allocate loses a cycle under unicast traffic
     - One bank full and the dwell copying descriptors of the other bank that
       each empty their bitmap, while new descriptors arrive.
     - ``test=bank_stress`` (cover ``lost_cycle``)
