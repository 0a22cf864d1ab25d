Gossau-BHS interface
====================

Gossau-BHS takes one 64-bit packet descriptor per cycle from the buffer
manager and schedules its copies for eight hopping transmitters. Every hopper
queues a pointer to the descriptor on each of its footprints that belongs to the
descriptor's multicast group. At each dwell a hopper picks one footprint, reports
it to the beamformer and sends copies of that footprint's descriptors to its
framer, one per cycle against credits. A descriptor is stored once per hopper
with a bitmap of the footprints still to be served, and when the bitmap empties
the hopper returns a release token carrying the packet handle (*ISP Contention
Analysis and Control*, sections 4.2 and 4.5). The buffer manager
frees the packet once it has received as many tokens as the count that the block
returned for the descriptor.

This page describes what is seen at the ports and registers of ``bhs_top``. All
cycle numbers are ``clk`` cycles. A transfer on a valid/ready pair happens in
cycle *t* when both signals are high in *t*, that is, when both are sampled
high at the rising edge that ends *t*.

Each hopper serves ``FOOTPRINTS`` footprints, numbered from 0. This build has
``FOOTPRINTS`` = 24, so 192 footprints on the die. Footprint fields stay five
bits wide, and a value of 24 or more never appears on an output.


Clocks
------

``clk`` runs at 800 MHz (1.25 ns) and clocks everything except the front end of
the register port, which runs on ``reg_clk`` at 100 MHz (10 ns). The two clocks
are asynchronous to each other. In shift mode (``scan_en`` = 1) both clocks run
at 10 ns and the functional behaviour below does not apply.

The outside delay that each port group may use (Gossau-BHS design
specification, Port budgets) counts from the mean clock arrival at the block's
own port registers, not from the ``clk`` and ``reg_clk`` pins. The block
keeps its registers on port paths within 5% of the period of that mean (62 ps
on ``clk``) at every corner, and its own top-level port registers lie within
13 ps of it. The neighbours must clock their registers on these ports at the
same latency from a common clock source, within 30 ps, so that those budgets
hold on the chip. The latency of the frozen layout, from the whole sign-off
and the flat timing of run 025:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Latency at SS (ps)
     - Latency at FF (ps)
   * - ``clk``
     - 408
     - 262
   * - ``reg_clk``
     - 123
     - 83

A neighbour whose port registers are clocked earlier or later than this moves
its own budget by the difference. Taken from the ``clk`` pin instead, the
copy outputs could not close, because the tree's latency alone takes a third
of the period (DR-14).


Ports
-----

Bit *h* of a per-hopper vector belongs to hopper *h*, and its fields sit at
``[5h+4:5h]`` (footprints) or ``[64h+63:64h]`` (descriptors).

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``reg_clk``
     - in
     - 1
     - Register-port clock
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - 1
     - Register-port-domain reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate. Low in
       functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - Scan chains. Bit ``r*4+k`` is chain *k* of hopper row *r* (0 north, 1
       south) passing through the four hoppers of the row, bits 9 and 8 are
       top chains on ``clk`` and bit 10 is the top chain on ``reg_clk``
   * - ``bm_valid``
     - in
     - 1
     - A descriptor is offered
   * - ``bm_desc``
     - in
     - 64
     - The descriptor
   * - ``bm_ready``
     - out
     - 1
     - Registered. The block takes the descriptor when ``bm_valid`` is also high
   * - ``bm_count_valid``
     - out
     - 1
     - One-cycle pulse, exactly 10 cycles after each accepted descriptor
   * - ``bm_count``
     - out
     - 4
     - With ``bm_count_valid``: number of hoppers (0 to 8) that queued the
       descriptor
   * - ``rel_valid``
     - out
     - 1
     - A release token is offered
   * - ``rel_handle``
     - out
     - 16
     - The token's packet handle
   * - ``rel_ready``
     - in
     - 1
     - The buffer manager takes the token when ``rel_valid`` is also high
   * - ``copy_valid``
     - out
     - 8
     - Bit *h*: hopper *h* sends a copy in this cycle
   * - ``copy_footprint``
     - out
     - 40
     - Footprint of the copy
   * - ``copy_desc``
     - out
     - 512
     - The descriptor, unchanged
   * - ``copy_credit``
     - in
     - 8
     - Bit *h*: each cycle that it is high returns one credit to hopper *h*
   * - ``bf_valid``
     - out
     - 8
     - One-cycle pulse with each dwell report
   * - ``bf_footprint``
     - out
     - 40
     - Picked footprint, held from one report to the next
   * - ``bf_idle``
     - out
     - 8
     - Held from one report to the next: 1 when the hopper found no allowed
       footprint with a queued pointer
   * - ``slot_sync``
     - in
     - 1
     - One-cycle pulse at the start of a superframe
   * - ``reg_req``
     - in
     - 1
     - Register request (``reg_clk``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge (``reg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high

Outputs that carry data (``bm_count``, ``rel_handle``, ``copy_footprint``,
``copy_desc``, ``reg_rdata``) have no defined value outside the cycles in
which their valid or acknowledge is high, and the testbench must not check them
there. ``scan_out`` is tied low in the RTL and driven only after scan stitching.


Descriptors and release tokens
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Use
   * - Handle
     - ``[63:48]``
     - Packet handle, returned in every release token of the descriptor
   * - Group
     - ``[47:38]``
     - Multicast group, 0 to 1,023, looked up in every hopper's group table
   * - Opaque
     - ``[37:0]``
     - Passed to the framer unchanged

The block never interprets the handle. Two descriptors in flight may carry the
same handle, but their tokens can then not be told apart, so the buffer manager
should not reuse a handle before all tokens of its last use have come back.

A descriptor may name only a group that has been written in every hopper's
group table since power-up, because the group tables are not cleared by any
reset. A group table word holds four groups, and a write to one group keeps the
other three as they were.


Descriptor ingress and count
----------------------------

``bm_ready`` is a register and never depends on ``bm_valid`` in the same cycle.
The buffer manager may raise and drop ``bm_valid`` at will. A descriptor is
accepted only in a cycle in which ``bm_valid`` and ``bm_ready`` are both high.

For a descriptor accepted in cycle *a*, ``bm_count_valid`` is high in cycle
*a* + 10 and ``bm_count`` gives the number of hoppers whose member mask for the
group is non-zero, after bits at and above ``FOOTPRINTS`` have been dropped.
There is no back-pressure on the count. Counts come in the order in which the
descriptors were accepted, one per cycle for back-to-back descriptors. For
example, descriptors accepted in cycles 100, 101 and 105 give count pulses in
cycles 110, 111 and 115.

A hopper that counts a descriptor queues one pointer on each footprint of its
(masked) member mask and later returns exactly one release token for it. A
count of 0 means the descriptor produces no copy and no token.

``bm_ready`` is low when any hopper is short of ingress space, descriptor slots
or pointer nodes, and for two cycles for every group-table register access.
No accepted descriptor is ever dropped.

Each hopper enqueues the pointers of a descriptor with *m* member footprints in
ceil(*m* / 2) cycles, for any member set, while each of its two node banks
holds a free node. While one of them has none, it enqueues one pointer a cycle.
``NODE_FREE`` counts both banks, so it can show room for a descriptor while one
bank is empty. When a hopper's enqueue is the only limit (copies stopped, pools
not short and both node banks holding free nodes), the block accepts on average
one descriptor every ceil(*m* / 2) cycles once ``bm_ready`` has first fallen.
Descriptor slots (256 per hopper) and usable pointer nodes (464 per hopper at
the built ``FOOTPRINTS`` of 24, see ``NODE_FREE``) bound how much can be
queued. When a pool runs out, ``bm_ready`` stays low until copies free enough
of it.


Slots and dwells
----------------

The slot unit runs while ``SLOT_CTRL`` bit 0 is set. After it is set, the unit
waits for ``slot_sync``. A ``slot_sync`` sampled high at the end of cycle *t*
makes cycle *t* + 1 the start of slot 0. After that, slot *k* + 1 starts
``SLOT_CYCLES`` cycles after slot *k*, and slot 0 follows slot
``SUPERFRAME_SLOTS`` - 1. A ``slot_sync`` always restarts slot 0, also in the
middle of a superframe. A dwell start at the ports is a slot start in this
sense, and the slot with index *k* uses entry *k* of the active plan.

Sync slips
~~~~~~~~~~

From release 1.3 (revision byte 0x02) software can see a ``slot_sync`` that
does not fall on a superframe boundary: ``SLOT_STATUS`` bit 8, ``SYNC_SLIP``.
Take a ``slot_sync`` sampled high at the end of cycle *t* while the unit is
enabled (a write of ``SLOT_CTRL`` in cycle *t* counts already, as for the
restart), so that it starts slot 0 in cycle *t* + 1. It is a *slip*, and sets
``SYNC_SLIP`` in cycle *t* + 1, when both hold:

* the unit has already started a slot since it was last enabled, that is, an
  earlier ``slot_sync`` sampled while enabled started slot 0 in a cycle *s* <=
  *t*, and the unit stayed enabled from then to *t*;
* the counted sequence would not have started slot 0 in cycle *t* + 1: cycle
  *t* + 1 is not the cycle ``SLOT_CYCLES`` after the last slot start (the
  length that slot start fixed), or the slot after the last one is not slot 0.

So the first ``slot_sync`` after the unit is enabled (after a reset, or after
``SLOT_CTRL`` bit 0 was cleared and set again) never sets the flag, nor does one
that coincides with a counted slot-0 start, nor one sampled while ``SLOT_CTRL``
bit 0 is clear, which is ignored. Every other ``slot_sync`` sets it: one in the
middle of a superframe, one that coincides with the counted start of a slot
other than 0, and one in the cycle of a slot start. Setting the flag changes
nothing else: the restart is made as before.

``SYNC_SLIP`` holds until a register write to ``SLOT_STATUS`` with bit 8 = 1
clears it (write one to clear). A write with bit 8 = 0 changes nothing, and
every other bit of ``SLOT_STATUS`` stays read-only. A slip in the cycle in
which the core domain performs the clearing write wins, so the flag is then
set. A core reset clears the flag. A register-port reset alone keeps it.

Consecutive slot starts must be at least 16 cycles apart. ``SLOT_CYCLES``
ensures this for counted slots, so the environment must not pulse
``slot_sync`` in the first 15 cycles of a slot. The block's behaviour is not
specified otherwise.

Each slot start fixes the length of the slot that starts (``SLOT_CYCLES`` as it
is then) and the index of the slot after it, which is 0 when the index that
starts plus one reaches ``SUPERFRAME_SLOTS`` as it is then, and the index plus
one otherwise. A change of either register therefore takes effect at the next
slot start. For example, with ``SUPERFRAME_SLOTS`` at 128, a write of 11 in
slot 10 gives slots 10, 11, 0, 1 and so on.

Clearing ``SLOT_CTRL`` bit 0 stops slot starts at once. The dwell in progress
then goes on, with its footprint, until the next slot start after the unit has
been enabled again and has seen ``slot_sync``. While ``SLOT_CTRL`` bit 0 is
clear, ``slot_sync`` is ignored. Before the first slot start after a reset no
dwell exists, and no hopper reports or copies.

Beamformer report
~~~~~~~~~~~~~~~~~

For every slot start *S*, every hopper pulses its ``bf_valid`` bit in cycle
*S* + 4. With the pulse it sets ``bf_footprint`` to the picked footprint and
``bf_idle`` to 0, or, when no footprint allowed by the plan entry holds a queued
pointer, ``bf_idle`` to 1 and ``bf_footprint`` to 0. Both are held until the
next report. After a core reset they read ``bf_idle`` = 1 and
``bf_footprint`` = 0.

Pick rule
~~~~~~~~~

Among the footprints that the plan entry of the slot allows (word 0, bit *f*)
and that hold at least one queued pointer, the hopper picks the one of largest
weight, and the lowest index wins a tie. The weight of footprint *f* is

    weight(*f*) = depth(*f*) + estimate(*f*)

depth(*f*)
    The number of pointers queued on *f* (0 to 464).
estimate(*f*)
    An 8-bit arrival estimate. Each pointer pushed onto *f* adds 1, saturating
    at 255. At every slot start, after the pick has sampled it, the estimate of
    every footprint is halved (shifted right by one). A push in the same cycle
    as the halving is added after it. The estimates are 0 after a core reset.

The pick samples depth and estimate in cycle *S* + 1. Pushes and copies after
that cycle do not change the pick of slot *S*. The weight is formed without
overflow.

The testbench cannot see the exact cycle of a push. A descriptor accepted in
cycle *a* with *m* members in the hopper is pushed between *a* + 8 and
*a* + 24, or *a* + 8 + *m* while a node bank has no free node, when the hopper
holds no earlier descriptor waiting to be enqueued. Behind a waiting descriptor
the push cycle is not bounded, and neither is it while the descriptor itself
waits for a descriptor slot, which happens while the only slot bank with a free
slot is the one whose bitmap a copy writes back in every cycle (Gossau-BHS
specification, Port schedule). A copy seen at the port in cycle *c* was popped
two cycles earlier, in *c* - 2. The bench checks the full rule for a
slot start *S* when, for that hopper, no descriptor with members in the hopper was
accepted in cycles *S* - 32 to *S* + 1 and no copy was seen in cycles *S* - 8
to *S* + 6, and keeps each estimate as the range that the uncertain push
cycles allow. Otherwise it checks that the reported footprint is allowed by the
plan entry.

Example. Footprints 3 and 9 are allowed. Footprint 3 holds 5 pointers with
estimate 2, footprint 9 holds 4 pointers with estimate 6, and footprint 12 holds
40 pointers but is not allowed. The weights are 7 and 10, so the hopper reports
footprint 9. After the slot start the estimates are 1 and 3.


Copies and credits
------------------

The dwell of slot start *S* lasts until the next slot start *S'*. Its copies
are seen on ``copy_valid`` in cycles *S* + 7 to *S'* + 6. These windows tile
time without overlap, so each copy belongs to exactly one dwell. Within the
dwell's window, hopper *h* sends copies only of the footprint that it reported,
at most one per cycle, and never after a report with ``bf_idle`` = 1. The first
copy of a dwell comes no later than *S* + 10 when the picked footprint holds a
pointer and the hopper holds a credit at the slot start (both as defined for
``first_copy_cycles`` below), and its release queue has room for the copy's
token. The pipeline gives *S* + 7 in that case.

Copies of one footprint come in the order in which their descriptors were
accepted. Every pointer is copied exactly once, with ``copy_desc`` equal to the
accepted descriptor and ``copy_footprint`` equal to the footprint.

Word 1 of the plan entry limits the copies of a dwell. With limit *n* > 0 the
dwell sends at most *n* copies, and with 0 it has no limit.

A hopper holds 0 credits after a core reset. Each cycle in which its
``copy_credit`` bit is high adds one credit, and each copy uses one. The
framer must not hold back more than 63 credits beyond the copies it has
received, so the count never exceeds 63. A pulse that would take it past 63 is
lost. At every cycle *c*, the number of copies seen on ``copy_valid[h]`` up to
and including *c* never exceeds the number of ``copy_credit[h]`` pulses sampled
before *c* since the core domain left reset. Credits returned while the queues
are empty are kept, and a credit pulse in the same cycle as a copy counts as
well.

A hopper pauses its copies while its 16-entry release queue has no room for a
token of every copy in flight. The release port carries at most one token a
cycle for the whole die, so this happens while ``rel_ready`` has been held low,
or when the eight hoppers together free descriptors faster than one a cycle for
long enough to fill their queues and the top's skid buffers.

Copies never wait for a descriptor that is being stored. Each of the hopper's
two descriptor banks (slots 0 to 127 and 128 to 255) has one pending-bitmap
write port, which the copies' write-backs use first. While one bank is full and
the dwell copies descriptors of the other bank in every cycle, a new descriptor
waits in the hopper until that port has a free cycle, which is at the latest
when the dwell stops copying that bank. During the wait the hopper takes no
descriptor, so ``bm_ready`` can fall for the die, and the copies go on at one
a cycle.


Release tokens
--------------

A hopper sends one token for each descriptor that it queued, once the last of
the descriptor's member footprints in that hopper has been copied. The token
carries the descriptor's handle in ``rel_handle``. Tokens of the eight hoppers
are merged round-robin onto ``rel_``, one per cycle while ``rel_ready`` is
high, and ``rel_ready`` may be held low for any time without loss. For each
token that it places on ``rel_``, the merge searches the hoppers in order from
the one after the hopper served last (hopper 7 is followed by 0) and takes the
first with a token waiting. Hopper 0 counts as served last after a core reset.
Once ``rel_valid`` is high it stays high, with ``rel_handle`` stable, until the
token is taken.

Only the order of tokens against the copies is free. A token may come before or
after its last copy is seen on ``copy_``. A token is never seen before the
``bm_count_valid`` pulse of its descriptor.


Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack`` in the next ``reg_clk`` cycle. The next request
   may rise once ``reg_ack`` is low.

``reg_addr[15:12]`` selects hopper 0 to 7 or the top (8). Spaces 9 to 15 are
unmapped. An unmapped address, or an unused offset in a mapped space, reads 0,
ignores writes, and is acknowledged like any other.

An access takes effect in the core domain at some cycle between the rise of
``reg_req`` and the rise of ``reg_ack``, and a read returns a value that the
register held in that interval. While both domains are out of reset,
``reg_ack`` rises within 32 ``reg_clk`` cycles of ``reg_req``, plus one slot
for a plan access.

Top registers
~~~~~~~~~~~~~

Word offsets in space 8. Bits that a register does not define read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - ro
     - 0x42485302
     - Block identifier. ``[31:8]`` is fixed, and ``[7:0]`` is the revision
       byte: 0x02 from release 1.3 in both revisions (0x01 in releases 1.0 to
       1.2). Each revision bit is held by its own pair of tie cells, so a
       metal-only revision can change it without new base layers, and the reset
       value then changes with it
   * - 0x001
     - ``SLOT_CTRL``
     - rw
     - 0
     - Bit 0 enables the slot unit
   * - 0x002
     - ``SLOT_CYCLES``
     - rw
     - 256
     - ``[15:0]`` slot length in cycles, 16 to 65,535. A value below 16 is
       stored as 16, and a read returns the stored value
   * - 0x003
     - ``SUPERFRAME_SLOTS``
     - rw
     - 128
     - ``[7:0]`` slots per superframe, 1 to 128. A write of 0 or of more than
       128 is stored as 128, and a read returns the stored value
   * - 0x004
     - ``SLOT_STATUS``
     - ro, bit 8 w1c
     - 0
     - ``[6:0]`` index of the current slot, ``[8]`` ``SYNC_SLIP`` (from
       release 1.3, see `Sync slips`_; write 1 to clear), ``[31:16]``
       superframes started (slot-0 starts, wrapping)
   * - 0x005
     - ``DESC_COUNT``
     - ro
     - 0
     - Descriptors accepted (wrapping)
   * - 0x006
     - ``TOKEN_COUNT``
     - ro
     - 0
     - Release tokens taken on ``rel_`` (wrapping)

Hopper registers
~~~~~~~~~~~~~~~~

Word offsets in space *h* of hopper *h*. Bits that a register does not define
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 to 0x3FF
     - ``GROUP[g]``
     - rw
     - none
     - Member mask of group *g*, bit *f* for footprint *f*. Bits at and above
       ``FOOTPRINTS`` are dropped on write and read 0
   * - 0x400 to 0x4FF
     - ``PLAN0[e]``
     - rw
     - none
     - Entry *e* = ``offset[7:1]`` of plan 0. Word 0 (``offset[0]`` = 0):
       allowed footprint mask, bits at and above ``FOOTPRINTS`` dropped on
       write. Word 1 (``offset[0]`` = 1): ``[9:0]`` copy limit of the dwell,
       0 for none
   * - 0x500 to 0x5FF
     - ``PLAN1[e]``
     - rw
     - none
     - Entry *e* of plan 1, laid out as plan 0
   * - 0x600
     - ``PLAN_CTRL``
     - rw
     - 0
     - Bit 0 ``SWAP_ARM``: writing 1 arms a swap of the plans at the next
       superframe start, and the bit reads 1 until the swap is made. Writing 0
       disarms. Bit 8 ``ACTIVE`` (ro): the active plan
   * - 0x601
     - ``DESC_FREE``
     - ro
     - 256
     - Free descriptor slots
   * - 0x602
     - ``NODE_FREE``
     - ro
     - 464
     - Pointers that can still be queued: 512 - 2 x ``FOOTPRINTS`` less the
       pointers queued and those of a descriptor accepted but not yet queued
   * - 0x603
     - ``CREDITS``
     - ro
     - 0
     - Credits held (0 to 63)
   * - 0x604
     - ``COPY_COUNT``
     - ro
     - 0
     - Copies sent (wrapping)
   * - 0x605
     - ``RELEASE_COUNT``
     - ro
     - 0
     - Release tokens sent (wrapping)
   * - 0x606
     - ``AGE_THRESHOLD``
     - rw (aging)
     - 255
     - ``[7:0]`` head age, in slots, beyond which a footprint is boosted. Reads
       0 and ignores writes in the base revision
   * - 0x607
     - ``AGE_BOOST``
     - rw (aging)
     - 0
     - ``[9:0]`` weight added to a boosted footprint. Base: reads 0
   * - 0x608
     - ``BOOSTED_PICKS``
     - ro (aging)
     - 0
     - Picks won by a boosted footprint (wrapping). Base: reads 0

The group table and both plans keep their contents through every reset, and
their contents after power-up are unknown until software writes them.

Plans
~~~~~

Plan 0 is active after a core reset. ``PLAN0`` and ``PLAN1`` address the two
physical plans. A write to the plan that is active at the time is
acknowledged and ignored, so software writes the shadow plan and then arms a
swap. The swap is made at the next superframe start, which is any slot-0 start,
including one made by ``slot_sync``, and slot 0 then uses entry 0 of the newly
active plan.

Plan reads and writes never delay the hopper's own plan reads. A register
access to a plan waits for a cycle in which the hopper does not use that
plan, and completes within one slot. A read returns the stored entry, active or
shadow.

Group table updates
~~~~~~~~~~~~~~~~~~~

A group-table write reads the 128-bit table word, replaces one group and
writes it back in two broadcast cycles that the top borrows from the
descriptor stream, so ``bm_ready`` is low for two cycles. It proceeds also
while ``bm_ready`` is held low for lack of space. Descriptors accepted before
``reg_req`` rose are looked up with the old mask, those accepted after
``reg_ack`` rose with the new one, and those in between with either. Each
descriptor sees one mask in full, and its count, copies and tokens all follow
that mask.


Resets
------

Each reset pin is synchronized in its own domain, so a domain enters reset a
few cycles after its pin falls and leaves it a few cycles after its pin rises.
The clocks must run during a reset. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. All eight
hoppers enter and leave reset in the same cycle. A reset of one domain alone
leaves the other domain running.

No port takes a transfer while the logic behind it is in reset. While the core
domain is in reset, ``bm_ready``, ``bm_count_valid``, ``rel_valid``,
``copy_valid`` and ``bf_valid`` are low, and ``copy_credit``, ``rel_ready`` and
``slot_sync`` are ignored. While either domain is in reset, ``reg_req`` is not
taken, and ``reg_ack`` is low but for the late acknowledge described under
`Core reset alone`_. In the 12 cycles after ``rst_n`` falls the core
domain may still complete transfers, and the testbench treats their outcome as
unknown.

After ``rst_n`` rises, ``bm_ready`` rises within 32 cycles. We call the first
cycle with ``bm_ready`` high *R*. From *R* on every part of the core domain is
out of reset, so a descriptor offered in every cycle is first accepted in *R*,
and credit pulses, ``rel_ready`` and ``slot_sync`` count from *R* on. A
hopper holds no credit at *R*, and a credit pulse sent before *R* may be lost.

A framer can't see *R*, so its rule counts from the pin. While ``rst_n`` is
low, a framer drops every copy in flight and frees all its buffer places. It
sends no ``copy_credit`` pulse in the 32 cycles after ``rst_n`` rises, and
then returns one credit for each free buffer place. After that it returns one
credit for each copy that it receives. The buffer manager likewise treats every
descriptor that it offered before the reset as dropped (see `Core reset
alone`_), so it expects no token for it.

Core reset alone
~~~~~~~~~~~~~~~~

A reset of the core domain returns the top and every hopper to their reset state
in the middle of any traffic. All queued pointers, stored descriptors, pending
counts, tokens and credits are dropped without any further count, copy or token,
and the buffer manager and the framers must treat everything in flight as lost.
The top registers (``SLOT_CTRL`` included) and the hopper registers return to
their reset values, so the slot unit is disabled and plan 0 is active. The
group tables and the plans keep their contents.

A register access whose ``reg_ack`` had risen before the core reset was
complete before it, and its effect is then reset like any other state. An
access that the core side completed in the last cycles before the reset may
still raise ``reg_ack`` up to three ``reg_clk`` cycles after ``rst_n`` falls,
because the acknowledge crosses a synchronizer, and it is not performed again.
Such a late acknowledge can last a single ``reg_clk`` cycle, even with
``reg_req`` held high, and it is low again by the fourth rising edge of
``reg_clk`` after ``rst_n`` falls.

Any other access whose ``reg_ack`` had not yet risen is performed after the
core domain leaves reset, and ``reg_ack`` rises then. No register has a side
effect on write or read, so the result is that of one access after the reset,
with one exception. A group-table or plan write that the core side had already
made stays made, and the repeat of a plan write is ignored where its plan has
become active. For example, a write to plan 0 made while plan 1 was active
keeps its data in plan 0, which is active after the reset. A requester that
still holds ``reg_req`` high after an acknowledged access sees ``reg_ack`` low
during the core reset and high again after it, and the access is not repeated.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the ``reg_clk`` domain resets only the front end of the register
port. Traffic, registers, tables and plans are not affected. The front end
still runs at the first two rising edges of ``reg_clk`` that sample
``reg_rst_n`` low and may raise ``reg_ack`` there. From the third on,
``reg_ack`` is low. An access that had not been acknowledged when ``reg_rst_n``
fell is performed once or not at all, and it can be acknowledged only at those
two edges. The first access after the reset, even one raised in the first
``reg_clk`` cycle after ``reg_rst_n`` rises, is performed exactly once and
acknowledged with its own read data.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Group-table write while descriptors of that group are in flight
     - As in `Group table updates`_. Descriptors accepted before ``reg_req``
       rose see the old mask, those after ``reg_ack`` rose the new one, and
       those in between either
   * - Plan write in the cycle of a swap
     - The swap is made first, and the write is judged against the new roles: it
       lands if it addresses the plan that has just become the shadow and is
       ignored otherwise. Because the cycle of an access is not visible at the
       ports, the testbench accepts either outcome for a plan write whose
       access overlaps a superframe start with a swap armed
   * - ``SWAP_ARM`` written (1 or 0) close to a superframe start
     - An access that overlaps the superframe start may take effect before or
       after it, so the swap is made at that start or at the next one (or, for
       a disarm, made or not). Order free
   * - Plan read or write while the hopper reads the plan
     - The hopper's own read goes first, and the register access waits, within
       one slot. No report or copy moves
   * - Credits returned while the queues are empty
     - Kept, up to 63, and used by the next copies
   * - Credit pulse in the cycle of a copy
     - Both count, and the credit count is unchanged
   * - ``slot_sync`` in the cycle in which a counted slot would start
     - Slot 0 starts, and the counted slot does not. ``SYNC_SLIP`` is set
       unless the counted slot is slot 0 (`Sync slips`_)
   * - Clear of ``SYNC_SLIP`` whose access overlaps a slip
     - Order free. A slip between the rise of ``reg_req`` and the rise of
       ``reg_ack`` of the clearing write may fall before or after the core
       performs the write, so ``SYNC_SLIP`` reads 0 or 1 afterwards, and the
       testbench accepts either. A slip in the cycle of the write itself wins,
       and a slip after ``reg_ack`` rose is always kept: the flag then reads 1
   * - ``SLOT_CYCLES`` or ``SUPERFRAME_SLOTS`` written during a slot
     - Takes effect at the next slot start, as in `Slots and dwells`_
   * - Two or more hoppers with a token in the same cycle
     - Round-robin from the hopper after the one served last, as in `Release
       tokens`_. Only the order against the copies is free
   * - Group-table access while ``bm_ready`` is low for space
     - Proceeds, the borrowed cycles need no space
   * - Reset of one domain in mid-traffic
     - As in `Resets`_
   * - Access in the first cycle after a reset ends
     - A descriptor offered from the rise of ``rst_n`` is first accepted in *R*
       and handled like any other. A register request raised in the first
       ``reg_clk`` cycle after either reset is performed once and acknowledged
       once both domains are out of reset


Bench figures
-------------

The sustained workload (``test=workload``) measures three figures, which the
testbench prints as ``FIGURE ingress_pct``, ``FIGURE copy_pct`` and
``FIGURE first_copy_cycles``, each followed by its value. Directed runs of the
aging revision and of revision 0x02 print three more in the same way,
``boost_lag_slots``, ``slip_cases`` and ``slip_misses``.

Workload
~~~~~~~~

After reset the testbench writes the groups that the workload uses in every
hopper, writes every used plan entry of plan 1 with all footprints allowed and
no copy limit and arms a swap, sets ``SLOT_CYCLES`` to 64 and
``SUPERFRAME_SLOTS`` to 4, sets ``SLOT_CTRL`` and pulses ``slot_sync``. Each
framer returns 32 credits after *R*, one per cycle, and then one credit 8
cycles after each copy. ``rel_ready`` stays high. No register access is made
during the measurement window.

The buffer manager offers a descriptor in every cycle (``bm_valid`` high) from
the first slot start on. The measurement window begins 2,048 cycles later and
lasts 8,192 cycles.

The offered copy load is kept within the copy capacity. We define the load *L*
of a hopper as its mean number of member footprints per descriptor, and it must
not exceed 1/8 for any hopper, averaged over any 1,024 consecutive
descriptors, with the load spread evenly over the hopper's footprints. A hopper
can send one copy per cycle, so this is an eighth of its capacity. The margin
is needed because a dwell serves only one footprint, so each footprint is picked
about once every ``FOOTPRINTS`` slots, and the hopper then holds about
*L* x ``SLOT_CYCLES`` x ``FOOTPRINTS`` / 2 = 1/8 x 64 x 24 / 2 = 96 pointers,
well within its 256 descriptor slots.

The release tokens of all hoppers together, one per member hopper of each
descriptor, must also not exceed one half per descriptor, averaged over any
1,024 consecutive descriptors. With a descriptor offered in every cycle, that
is half a token per cycle, half of what the single release port carries. The
margin is needed because the hoppers free descriptors in bursts, each up to one
per cycle, while the port takes one token per cycle for the whole die.

The testbench's workload meets both bounds. Groups 0 to 11 are each a member of
footprints (*g* + 4 *h*) mod 24 and (*g* + 4 *h* + 12) mod 24 in hopper *h*, and
group 16 is a member of no footprint. Every sixteenth descriptor names one of
groups 0 to 11, each of them once in every twelve such descriptors in a random
order, and the others name group 16. Each hopper then has a load of 2/16 = 1/8,
and each member descriptor brings eight tokens, so the release port sees half a
token per cycle.

Definitions
~~~~~~~~~~~

Below, a pointer of footprint *f* in hopper *h* counts as queued in cycle *c*
when the number of accepted descriptors with *f* in hopper *h*'s mask that
were accepted in cycles up to *c* - 20 exceeds the number of copies of
(*h*, *f*) seen before *c*. A credit counts as held by hopper *h* in cycle *c*
when the ``copy_credit[h]`` pulses sampled up to *c* - 6 exceed the copies of
hopper *h* seen before *c*.

``ingress_pct``
    100 times the number of cycles of the measurement window in which a
    descriptor was accepted, divided by the number of cycles of the window.
    Goal: at least 100.

``copy_pct``
    100 times the copies seen in the window, summed over the hoppers, divided by
    the copy opportunities in the window, summed over the hoppers. A cycle *c*
    is an opportunity of hopper *h* when ``copy_valid[h]`` is high in *c*, or
    when all of the following hold: *c* lies in the window *S* + 7 to *S'* + 6
    of a dwell whose report had ``bf_idle`` = 0, the dwell has sent fewer copies
    than its limit (or has none), a pointer of the dwell's footprint is queued
    in *c*, and a credit is held in *c*. Goal: at least 99.

``first_copy_cycles``
    The largest value, over every dwell whose slot start *S* falls while the
    workload offers descriptors and whose picked footprint had a pointer queued
    and a credit held at *S*, of the cycle of the dwell's first ``copy_valid``
    minus *S*. For this test, copies seen up to *S* + 6 are counted as seen
    before *S*, because they belong to the previous dwell. A dwell of this kind
    that sends no copy counts as *S'* + 6 - *S*. Goal: at most 10.

``boost_lag_slots``
    Aging revision, ``test=registers``. A footprint's head age first exceeds
    ``AGE_THRESHOLD`` at a slot start *S*, while another footprint would win
    the pick without the boost. The figure is the number of slot starts after
    *S* that pass before every hopper reports the aged footprint: 0 when all
    report it at *S*, 1 when all do by the next slot start, and 2 otherwise.
    Goal: 0.

``slip_cases``
    Revision 0x02, ``test=slot_restart``. The number of the six kinds of
    sync-slip case whose sub-cases were all run with no check of the kind
    failing. The kinds are a restart in mid-superframe, a ``slot_sync`` on a
    slot boundary (also first after enabling and while disabled), a clear, a
    clear overlapped by a slip, the two resets and the revision byte. Goal: 6.

``slip_misses``
    Revision 0x02, ``test=slot_restart``. The number of sync-slip checks that
    failed in the run, each a read of ``SLOT_STATUS`` or ``ID`` compared with
    the value that this page gives. Goal: 0.


Aging revision
--------------

In the aging revision every hopper keeps a head age per footprint, counted in
slots. It is 0 while the footprint's list is empty, grows by one at every slot
start while the list is not empty (after the pick has sampled it) and saturates
at 255. Each pointer records the number of slot starts since reset, modulo 256,
when it is pushed. When a pointer is copied and the list stays non-empty, the
age is reloaded with the time that the new head has waited, in slots, and
saturates at 255. That time is the slot count less the new head's record,
modulo 256, unless the head was pushed 256 or more slot starts ago.

To tell the two apart, each hopper keeps two counts per footprint: the queued
pointers pushed before the slot count last wrapped from 255 to 0, and those
pushed before the wrap ahead of that one. At each wrap the second count takes
the first's value and the first takes the list's depth. Each copy lowers each
non-zero count by one, since the copied pointer is the oldest in the list. After
a copy, the new head has waited 256 slots or more when the second count is
non-zero, or when only the first is non-zero and the slot count is not below the
head's record. For example, with a threshold of 100, a head that waited 300
slots is copied and the next head was pushed 2 slots ago. Its age is reloaded
as 2, so the footprint loses its boost at once. An age that stayed at 255
would have boosted the footprint until its list emptied.

A footprint whose age exceeds ``AGE_THRESHOLD`` is boosted, and the weight
becomes

    weight(*f*) = depth(*f*) + estimate(*f*) + (age(*f*) > ``AGE_THRESHOLD`` ? ``AGE_BOOST`` : 0)

``BOOSTED_PICKS`` counts the reports whose footprint was boosted with a non-zero
``AGE_BOOST``. With the reset values no footprint is boosted, so the aging
revision then behaves as the base. A copy popped in *S* - 1 or *S* (seen on
``copy_valid`` in *S* + 1 or *S* + 2) reaches the age only at the next slot
start, so the pick of *S* uses the popped head's age. The testbench allows one
slot of uncertainty in the age of a footprint whose pushes or copies fell within
32 cycles of a slot start.
