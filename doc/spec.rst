Gossau-BHS specification
========================

Gossau-BHS is the beam-hopping multicast scheduler of a regenerative payload
processor, built in ASAP7 with the 7.5-track library for 800 MHz at SS (0.63 V,
100 C). It contains eight hopper partitions (``bhs_hopper``), one per hopping
transmitter, and the top logic (``bhs_top``) around them, about 233,000 cells
at synthesis (206,000 estimated) and 72 SRAM macros in all. The buffer manager
hands the top one descriptor per cycle, the top broadcasts it to the hoppers,
and each hopper queues a pointer on every one of its footprints that belongs
to the descriptor's multicast group.
At each dwell a hopper picks one footprint, reports it to the beamformer and
streams the queued descriptors to its framer.

We follow the release rule of the report *ISP Contention Analysis and
Control*, sections 4.2 and 4.5 (shared memory per beam). A descriptor is stored
once in each hopper that queues it, together with a bitmap of the footprints
that still owe a copy. Each copy clears one bit, and when the bitmap is empty
the hopper frees the descriptor and returns a release token. The buffer manager
frees the packet when every hopper that queued it has done so.

What is seen at the ports and registers, with all cycle numbers, is given in
the Gossau-BHS interface document. This page describes how the design meets it.
The names below (``FOOTPRINTS``, the revisions ``base`` and ``aging``, the modes
``func`` and ``shift``) are the ones used in the RTL, constraints and sign-off
configurations.


Top logic
---------

The top contains five units. It came to 5,453 cells (1,563 registers) at first
synthesis, well under the estimate of 14,000. Its units are small next to that
estimate (pipeline registers, skid buffers, counters and the register bridge),
and nothing was added to make up the difference.

Ingress
    Takes ``bm_desc`` into a register at the north edge in the cycle after
    acceptance (*a* + 1) and broadcasts it through a register at the centre of
    the north strip (*a* + 2) and one register per hopper column (*a* + 3), so
    every hopper sees ``bc_valid`` in *a* + 3. A column register feeds both
    hoppers of its column (hopper *h* sits in column *h* mod 4). Each hopper
    returns its member flag four cycles later (*a* + 7). The flags are summed
    on the way back through a column stage and a centre stage and leave as
    ``bm_count`` in *a* + 10. ``bm_ready`` is the registered AND of the eight
    space flags. A space flag that falls at a hopper in cycle *s* reaches ``bm_ready`` in
    *s* + 3, so a hopper can still receive six descriptors from *s* on, and it
    keeps room for eight. ``bm_ready`` rises again 3 cycles after the last flag
    has risen.

Release merge
    Holds a two-entry skid buffer per hopper. Its ``tok_ready`` is registered
    and stays high while at most one entry is held, so a hopper can still pass
    one token per cycle. A round-robin arbiter moves the skid heads into the
    ``rel_`` output register, starting its search after the hopper it served
    last (hopper 0 after reset).

Slot unit
    Counts cycles into slots and slots into superframes, and restarts slot 0
    on ``slot_sync``. At each slot start *S* it sends one strobe register per
    hopper, on wires of its own and outside the broadcast pipeline, so every
    hopper sees ``ss_valid`` in *S* + 1 with the index of the starting slot
    (``ss_index``) and of the one after it (``ss_next``). Both indices and the
    slot length are fixed at the slot start. The superframe count steps at the
    edge that loads index 0, so ``SLOT_STATUS`` never shows index 0 with the
    count of the superframe before.

Register bridge
    Takes requests in the ``reg_clk`` domain and crosses them to ``clk`` with a
    four-phase level handshake (see `Register crossing`_). On the core side it
    drives the top registers and a register bus to each hopper (``rb_``).
    It runs one access at a time and holds the ``rb_`` write flag, address and
    data stable until ``rb_ack``. For a group-table access starting in cycle
    *b* it also asks the ingress for a pair of borrowed broadcast cycles.
    ``rb_valid`` reaches the hopper in *b* + 1 and ``bc_borrow`` is high in
    *b* + 5 and *b* + 6, and ``bm_ready`` is low for exactly two cycles to
    leave that gap in the stream.

Reset unit
    Synchronizes each reset pin in its own domain with a two-stage ``bhs_sync``
    and sends the core reset to the hoppers through the same number of register
    stages for every hopper, so that all eight leave reset in the same cycle.
    When ``rst_n`` is sampled low at the end of cycle *t*, the top and every
    hopper are in reset from *t* + 5. In simulation ``bm_ready`` rose 7 cycles
    after ``rst_n`` rose.

Register crossing
~~~~~~~~~~~~~~~~~

The ``reg_clk`` side captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` when
it takes a request and raises a request level toward the core. The core side
synchronizes the level, captures address and data when it accepts the request
(they are stable while the level is high), performs the access and raises an
acknowledge level, which it drops once the request level has fallen. The read
data is held stable while the acknowledge level is high, so it crosses as a
qualified bus. If the request level falls before the access has finished,
which only happens when the ``reg_clk`` domain alone is reset, the core side
finishes the access and does not raise the acknowledge. After its own reset the
``reg_clk`` side raises a new request only once the synchronized acknowledge is
low. The core side also drives an ``alive`` level toward the ``reg_clk`` side,
which is low from a core reset until the core side has seen the request level
low, and the ``reg_clk`` side raises no request while the synchronized ``alive``
is low. A request still waiting when the core domain is reset is therefore
raised again after the reset and performed once. An access that the core side
had finished just before its reset is still acknowledged, up to three
``reg_clk`` cycles after ``rst_n`` falls (Gossau-BHS interface, Core reset
alone), and is not repeated. The core side clears its acknowledge and ``alive``
levels together at its reset, so that acknowledge can last a single ``reg_clk``
cycle. A core reset shorter than the ``reg_clk`` synchronizer, with no request
pending, is not seen on the ``reg_clk`` side at all.

This handshake was chosen to fix DR-5 of the Gossau-BHS design review. Before
it, a register-domain reset during a slow hopper access let the next access
take the old acknowledge, and a reset between the two borrowed cycles of a
group-table write could write a wrong mask.


Hopper
------

A hopper serves ``FOOTPRINTS`` footprints and holds 256 descriptor slots and
512 pointer nodes. The plan asked for 32 footprints and accepted 24 to 32. We
built 24, the accepted size nearest the cell estimate of 24,000. At first
synthesis the hopper came to 31,643 cells at 32 footprints and 27,915 at 24,
and the current RTL synthesizes to 28,405 (run 005, Hopper at FOOTPRINTS 24).
That is about 18% over the estimate, because synthesis keeps every register as
written and the RTL holds the 17-entry ingress FIFO, the footprint lists'
heads, tails, candidates and successor flags and the free-slot and free-node
vectors in flops. The die then carries 8 x 24 = 192 footprints. Nothing was
added or left out to meet the estimate. Its units are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Work
   * - Ingress
     - ``bhs_hop_ingress``
     - Registers the broadcast, reads the group table, masks the member mask,
       returns the member and space flags, and pushes member descriptors with
       their mask into a FIFO of a 16-entry store and a head register
   * - Allocate
     - ``bhs_hop_queue``
     - Holds one descriptor from the FIFO head, takes a free descriptor slot
       once nodes for all its members are free, writes the descriptor and its
       initial pending bitmap
   * - Enqueue
     - ``bhs_hop_queue``
     - Pushes a pointer node onto each member footprint's list, two per cycle
   * - Footprint state
     - ``bhs_hop_queue``
     - Per footprint: depth, head and tail node, two candidate nodes
   * - Dwell
     - ``bhs_hop_dwell``
     - Reads plan entries ahead, keeps the arrival estimates, picks the
       footprint at each slot start and reports it on ``bf_``
   * - Copy
     - ``bhs_hop_queue``
     - Pops the dwell footprint once per cycle, reads the descriptor, sends the
       copy, clears the pending bit and frees the slot when the bitmap empties
   * - Credit counter, release queue
     - ``bhs_hop_queue``
     - Counts credits (saturating at 63), holds up to 16 tokens for the top's
       skid. The queue had 4 entries at first, and ``copy_pct`` came to 88.3
       against the goal of 99, because the room rule held copies back. With 16
       it reaches 100
   * - Registers
     - ``bhs_hop_regs``
     - Decodes the ``rb_`` bus, reaches the group table and plans, and reads
       the counters

Pipeline
~~~~~~~~

Cycle numbers count from the cycle *t* in which a descriptor is at
``bc_valid`` (for the top, *t* = *a* + 3).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - *t*
     - Broadcast captured in the hopper's input register
   * - *t* + 1
     - Group-table read of word ``group[9:2]``
   * - *t* + 2
     - Group ``group[1:0]`` selected from the 128-bit word, bits at and above
       ``FOOTPRINTS`` cleared, member descriptor written into the FIFO
   * - *t* + 3
     - Member flag registered. At the earliest the descriptor is at the FIFO
       head (``in_valid``) and is taken into allocate's holding register
   * - *t* + 4
     - ``bc_member`` at the port (0 in every other cycle). Allocate checks the
       free nodes against the held descriptor, chooses a slot and writes the
       descriptor and its initial bitmap
   * - *t* + 5
     - Enqueue takes the lowest and highest pending member
   * - *t* + 6
     - First pair of pushes (node writes). A descriptor with *m* members takes
       ceil(*m* / 2) cycles while both node banks hold a free node, and one
       push per cycle while one has none
   * - *t* + 7
     - Depth counts the new pointer. If its footprint is the dwell's and the
       list was empty, its node is read
   * - *t* + 8
     - Earliest pop of the new pointer
   * - *t* + 9
     - Bitmap checked. An emptied bitmap frees the slot and queues a token
   * - *t* + 10
     - Earliest ``copy_valid`` (4 cycles after the node write)
   * - *t* + 11
     - Earliest ``tok_valid``, at least 8 cycles after the queue core took
       the descriptor, so a token always reaches ``rel_`` after the
       descriptor's count

Allocation and enqueue overlap, so a stream of descriptors with one or two
members each moves at one descriptor per cycle. The holding register takes a new
descriptor (``in_ready``) when it is empty or when its descriptor is allocated
in the same cycle.

The FIFO holds 17 descriptors (16 in the store and one in the head register).
``bc_space`` is registered and high while the descriptors in ingress stages 1
and 2, the store and the head register total 7 or fewer. That leaves 10 entries
of margin: the descriptor at the port, one more while the flag still shows
high, and the 8 that the top may still send. ``bc_space`` is low in reset and
rises in the second cycle after reset ends. When descriptor slots or nodes run
short, allocate waits with the held descriptor, the FIFO fills and the space
flag falls, so ``bm_ready`` is low for the whole die until copies free enough.

Slot start and pick
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - *S*
     - Slot start at the top's slot unit
   * - *S* + 1
     - ``ss_valid`` at the hopper. Depth, estimate and the allowed mask of the
       read-ahead plan entry are sampled and the ``FOOTPRINTS`` weights
       formed. The estimates are halved at the end of the cycle.
       ``dwell_stop`` ends the copies of the previous dwell
   * - *S* + 2
     - Weights compared in groups of eight
   * - *S* + 3
     - Final comparison, lowest index on a tie. The result goes into the report
       registers
   * - *S* + 4
     - ``bf_valid`` at the hopper and top ports. ``dwell_start`` with the
       footprint and the copy limit. The head node of the picked footprint is
       read
   * - *S* + 5
     - Head node out, which gives the slot. First pop issued
   * - *S* + 7
     - First ``copy_valid``

The dwell unit reads entry 0 of both plans during reset and keeps them in
flops, and a register write to entry 0 of either plan updates its copy. In
*S* + 2 of every slot it reads entry ``ss_next`` from the active plan. A slot
with index 0 uses the entry-0 copy of the plan that is active after the swap,
so a restart by ``slot_sync`` or a swap needs no read. A write to ``SWAP_ARM``
takes effect one cycle after it is decoded, and when it lands in the cycle of a
swap strobe, the write counts first.

Register accesses to the plans use the cycles that these reads leave free. A
plan word is written as a read-modify-write of the 64-bit entry. Word 0 drops
the bits at and above ``FOOTPRINTS``, and bits 63:42 are written 0. A write
lands only on the plan that is the shadow after any swap of its own cycle.
Control and status registers acknowledge on ``rb_ack`` two cycles after
``rb_valid``, and plan accesses take at least five cycles. An ``rb_valid``
that arrives while an access is open is ignored.

The dwell unit drives ``dwell_start``, ``dwell_idle`` and ``dwell_footprint``
straight from registers, because the copy engine uses them in the same cycle
to address the head node read. ``dwell_stop`` is ``ss_valid`` itself (*S'* + 1
for the next slot start *S'*). No pop is issued in a ``dwell_stop`` or
``dwell_start`` cycle, so the last copy of a dwell leaves the port by *S'* + 2
and the first of the next dwell comes at *S'* + 7. A dwell also ends with the
pop that reaches its copy limit, and a new ``dwell_start`` ends any older
dwell. After reset ``bf_idle`` is 1 and ``bf_footprint`` is 0, and
``dwell_start`` pulses with every report, idle ones included.

First-copy budget
~~~~~~~~~~~~~~~~~

The interface allows 10 cycles from slot start to the first copy. The budget is

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Step
     - Cycles
     - Why
   * - Slot strobe to the hoppers
     - 1
     - One register stage, not the broadcast pipeline
   * - Plan read
     - 0
     - Read ahead
   * - Pick
     - 3
     - Weights, two comparison stages
   * - Head node read
     - 1
     - Read in the ``dwell_start`` cycle, gives the slot
   * - Descriptor read
     - 1
     - Regfile read, issued with the first pop
   * - Copy output register
     - 1
     - Drives the port
   * - Total
     - 7
     - 3 cycles left

The three spare cycles cover the aging revision, although its pick keeps the
same three stages (see `Aging revision`_). This budget fixed DR-1, where the
strobe went through the broadcast pipeline and the first copy came in cycle 11
or 12.

The plan kept each footprint's head slot and head successors in flops, so the
first pop needed no node read and the descriptor read took two cycles. We read
the head node in the ``dwell_start`` cycle instead, which saves 256 flops. The
node read takes the cycle that the register at the copy engine took before, so
the first copy still leaves exactly 3 cycles after ``dwell_start`` (*S* + 7).
The first pop also reads the next head, so no gap follows the first copy.
This change is DR-11 of the design review.

Copy loop
~~~~~~~~~

A pop is issued in cycle *X* when the dwell is open, its footprint has a
queued pointer, a credit is held, the dwell's copy limit has not been reached
and the release queue has a free entry for every copy in flight, this one
included (queue count plus copies in the bitmap and release stages below 16).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - *X*
     - Descriptor read and bitmap read at the head slot. Node read of the next
       head, chosen from the head's two successors by its successor-bank flag.
       Credit taken, depth and limit count updated
   * - *X* + 1
     - Bitmap word out, footprint bit cleared in the slot's half, masked
       write-back, or, when the half is now zero, no write-back and slot freed.
       Descriptor out and loaded into the copy output register. Next head's
       node out, which gives the slot for the pop in *X* + 1
   * - *X* + 2
     - ``copy_valid`` at the hopper and top ports. A token of an emptied
       bitmap enters the release queue
   * - *X* + 3
     - Earliest ``tok_valid`` of that token

Two recurrences close in one cycle and can't be pipelined, because a copy
leaves every cycle and allocate may refill a slot just freed:

1. bitmap read data, bit clear, empty test and write-back (data, mask and
   write enable) into the same regfile, and
2. node read data, successor selection by the registered flag and the next
   node read address.

Both run from an SRAM output to an SRAM input. In the typical-only views of the
regfiles, with the 10% derate that sign-off applies to them, the budget is

    1,250 - 240 (clock-to-output, 218 + 10%) - 55 (input setup, 50 + 10%)
    - 40 (setup uncertainty) - 80 (skew inside a hopper) = 835 ps

so we keep these paths at about 800 ps of logic and wire at SS. These
figures are estimates, because the regfile views are typical-only.

A missing credit or a full release queue never stalls a copy in flight. It
only delays the next pop, so the two-cycle pipeline holds and copy windows never
overlap.

When the dwell's list runs dry and then refills while the dwell is open, the
copy engine reads the new head node in the cycle after its write, so the copy
leaves 4 cycles after the node write. The credit counter counts a
``copy_credit`` pulse one cycle after it and takes a credit at every pop, 2
cycles before the copy's ``copy_valid``. It saturates at 63, and further pulses
are lost. ``COPY_COUNT`` steps in the cycle in which ``copy_valid`` rises, and
``RELEASE_COUNT`` on the clock edge after a token transfer. ``copy_desc`` and
``tok_handle`` carry no reset and are unknown until the first copy or token,
while ``copy_footprint`` resets to 0. ``fp_depth`` reads 0 for every footprint
at and above ``FOOTPRINTS``.


Memories
--------

Each hopper holds nine macros, 72 in all, each behind its wrapper. Macro pins
are on the macro's west edge on M4, and macros block M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 14 36

   * - Use
     - Count
     - Macro
     - Size (um)
     - Contents
   * - Group-table slice
     - 1
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
     - Four 32-bit member masks per word, group *g* in word ``g[9:2]``, bits
       ``[32 g[1:0] +: 32]``
   * - Dwell plans
     - 2
     - ``fakeram7_128x64``, single port
     - 16.72 x 21.6
     - Entry *e* in word *e*: ``[31:0]`` allowed mask, ``[41:32]`` copy limit
   * - Descriptors
     - 2
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - Bank ``slot[7]``, word ``slot[6:0]``
   * - Pending bitmaps
     - 2
     - ``fakeregfile_64x64``, 1R1W, masked
     - 8.36 x 28.0
     - Bank ``slot[7]``, word ``slot[6:1]``, half ``slot[0]``
   * - Pointer nodes
     - 2
     - ``fakeregfile_128x64``, 1R1W, masked
     - 8.36 x 33.6
     - Bank ``node[8]``, word ``node[7:1]``, half ``node[0]``

The macros come to 1,404.5 + 2 x 361.2 + 4 x 280.9 + 2 x 234.1 = 3,719 um2
per hopper.

Port schedule
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Macro and port
     - Who uses it, and when
   * - Group table
     - Ingress reads one word in *t* + 1 for every broadcast descriptor. A
       register access uses the two borrowed cycles, which carry no descriptor:
       it reads the word in the first and, for a write, writes the merged word
       back in the second. There is never a conflict. A pair that arrives
       with no group access pending is ignored, and a request that becomes
       pending in mid-pair waits for the next pair. With the first borrowed
       cycle in *b*, ``rb_ack`` rises in *b* + 4. A write is acknowledged
       without loading ``rb_rdata``
   * - Plan (each)
     - The dwell unit reads one entry of the active plan in *S* + 2 of every
       slot, and entry 0 of both plans during reset. A register access takes
       any other cycle, so it completes within one slot. A register write of
       one word is a read-modify-write of the 64-bit entry, in two cycles
   * - Descriptors, write
     - Allocate, one descriptor per cycle, in the bank of its slot
   * - Descriptors, read
     - Copy, in the pop cycle *X*
   * - Bitmaps, read
     - Copy, in *X*
   * - Bitmaps, write
     - Copy's write-back in *X* + 1, masked to the slot's half, or in a cycle
       without a copy in that bank's bitmap stage, allocate's initial mask,
       masked to its half. See the bank rule below
   * - Nodes, write
     - Enqueue, one node per bank per cycle, masked to the node's half
   * - Nodes, read
     - Copy's successor chase, in *X*

Bank rule for the bitmap write port. Allocate takes its slot from a bank
whose write port the copy leaves free in that cycle. When both ports are free
it takes the bank with more free slots, bank 0 on a tie. When the only bank
with a free slot is the one that the copy writes back, allocate waits and the
copy goes on. A copy that empties a bitmap writes nothing, because the slot is
rewritten by allocate before any reuse, but it still counts as using the port
for allocate's choice. We keep the empty test out of allocate's path that way,
so allocate can also wait behind unicast copies. This is the fix of DR-3.

The write-back always wins because the requirement is one copy per cycle. Our
first fix of DR-3 held the copy for one cycle so that allocate could take the
port, and that halved the copy rate to one every two cycles for as long as one
bank was full and the dwell copied the other.

The cost now falls on ingress. While one bank is full and the dwell copies
descriptors of the other bank in every cycle, the held descriptor waits until
that port has a free cycle. That comes at the latest when the dwell stops
copying that bank, which is at its next slot start, its copy limit, the end of
its list, or a cycle without a credit or release room. Meanwhile the FIFO fills,
``bc_space`` falls and ``bm_ready`` can be low for the whole die. For example,
with bank 1 full, bank 0 not full and 100 bank-0 descriptors queued on the
dwell's footprint, the 100 copies leave in 100 cycles and the next descriptor
is stored in the cycle after the last write-back.

The masked halves make back-to-back copies of the two descriptors of one
bitmap word safe. A read of the word being written in the same cycle returns
the old word, whose other half is correct. A descriptor is never read in the
cycle of its own write-back, because a footprint's list holds a descriptor
once and the first pop of a dwell comes four cycles after the last possible
write-back of the previous dwell. A freed slot comes back only through
allocate, whose bitmap write precedes any pointer to the slot.

Pointer nodes
~~~~~~~~~~~~~

A node is 32 bits: ``[7:0]`` descriptor slot, ``[15:8]`` successor candidate
in bank 0, ``[23:16]`` successor candidate in bank 1, ``[31:24]`` spare (the
enqueue stamp in the aging revision, written as 0 in the base).

Two pushes per cycle must be possible for any member set while each bank
holds a free node, with one write to each bank, so the bank of a push can't
depend on the bank of the previous node of the same list. Every footprint
therefore owns one unwritten candidate node in each bank at all times, and
every node records both candidates that its footprint owned when it was
written. A push works as follows:

1. Lane 0 takes the lowest pending member and writes bank 0, and lane 1 takes
   the highest and writes bank 1. While one bank has no free node, one push
   a cycle goes to the other. Otherwise a single push goes to the bank with
   more free nodes, bank 0 on a tie.
2. The push writes its slot and the footprint's two current candidates into
   the candidate of its bank, which becomes the new tail.
3. The successor-bank flag of the old tail (512 flags in flops, because that
   node is already written) records the bank used.
4. The unused candidate stays with the footprint, and a new candidate is taken
   from the free nodes of the bank just written. Each bank keeps a free
   bitmap and one free node found ahead, so a push never waits for the search.

A pop frees the head node, and the next head is the head's successor candidate
in the bank that its flag names. The footprint state keeps only the head node
number, and the copy engine reads the head node in the ``dwell_start`` cycle.
When a pop empties a list in the same cycle in which a push adds to it, the
head register is loaded from the push, as for a push onto an empty list.
A node written in cycle *Y* is read correctly from *Y* + 1, and the chase never
needs it earlier.

After reset, footprint *f* owns node *f* of bank 0 and node 256 + *f* of bank
1 as its candidates, and the free bitmaps start without them. The candidates
hold 2 x ``FOOTPRINTS`` = 48 nodes at all times, also while a list is empty,
so the usable count is 512 - 48 = 464 pointers per hopper, the reset value of
``NODE_FREE``. The count also leaves out the nodes already promised to the
descriptor that allocate has accepted, so enough nodes are checked against the
held descriptor alone. The
first plan let footprints alternate banks in step, which made a broadcast to 32
footprints take 32 cycles (DR-2).


Arrival estimate and pick
-------------------------

The dwell unit keeps an 8-bit estimate per footprint from the registered
``push_mask``. A push adds 1, saturating at 255. At each strobe the pick samples
the estimates, which are then halved, and a push in that cycle is added after
the halving. The weight is ``fp_depth`` plus the estimate, 10 bits wide (at most
464 + 255), and the footprints that the plan entry allows and that have a
non-zero depth take part. A footprint with ``fp_depth`` 0 is empty.

The estimate lets a footprint that is filling quickly win against a deeper
footprint that has stopped receiving, and the halving makes it forget about one
half per slot. For example, a footprint that receives 6 pointers in every slot
settles at an estimate of about 12 at its pick.


Timing
------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
top balances its port registers against the hoppers' internal clock latency,
which the hopper's timing views state. Every port path ends or starts at a
register. Inside the die the budgets are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Register
   * - ``bm_``
     - 500
     - 710
     - North edge, centre
   * - ``rel_``
     - 560
     - 650
     - North edge, beside ``bm_``
   * - ``copy_`` and credits
     - 680
     - 530
     - In the hopper at its south edge. The north row's wires cross the
       south row
   * - ``bf_``, ``slot_sync``
     - 625
     - 585
     - In the hopper (``bf_``), west strip (``slot_sync``)
   * - ``reg_``
     - 4,000
     - 5,960
     - West strip, ``reg_clk``

The inside figure is 1,250 ps (10,000 ps for ``reg_``) less the outside delay
and the 40 ps setup uncertainty. The north row's copy wires run about 120 um
on M7 across the south row, with a repeater in the channel.

Clock tree
~~~~~~~~~~

One tree runs from the ``clk`` pin on the west edge to every register. The top
runs a trunk along the channel between the hopper rows and a spine up the west
channel of each column to the hopper clock pins, at mid-height of each hopper's
west edge. ``reg_clk`` clocks only the register bridge's front end.

Insertion must stay within 600 ps at SS including the 5% late derate, which
leaves 600 / 1.05 = 571 ps before derating. We plan 240 ps from the pin to the
hopper clock pins and 325 ps inside a hopper, 565 ps in all, with at most one
clock-gate level between a hopper's pin and any register. Skew must stay within
100 ps over the die and 80 ps inside a hopper. The first plan's 250 + 330 ps
came to 609 ps with the derate (DR-7). Our own insertion and skew script
measures the routed design at SS with the derate at every level, and states its
derate and driver convention.

Clock gates sit close to a hopper's clock entry, so they see the clock about
265 ps before the registers that launch their enables. Gate enables therefore
come from a register placed next to the gate, except three that come straight
from hopper inputs (``rb_valid``, ``bc_valid`` and ``ss_valid``). After
synthesis with ideal clocks these had 469 ps or more of setup slack at SS
(run 018, Idle power after coarse gating of the register and slot blocks).

Resets
~~~~~~

Every functional flop has a synchronous reset or none, because the kit's scan
flops have no asynchronous reset. Each reset pin goes through a two-stage
``bhs_sync`` in its own domain, so assertion and release both take effect a
few cycles after the pin, with the clocks running. The core reset then passes
the same number of register stages to every hopper. The hopper's ``rst_n`` is
synchronous to ``clk`` and must stay low for at least two cycles, because a
clock gate opens only in the first cycle of reset and the flops behind it take
their reset on the next edge. While in reset, every valid and ready that leaves a
block is low, and ``bc_space`` is low, so ``bm_ready`` rises only after every
hopper is out of reset.

Data registers, FIFO contents and the regfile contents carry no reset. The
design never reads a word that it has not written since reset, except the
group table and the plans, whose contents software owns and which survive
every reset.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Idle standard-cell power, with the queues empty and the slots running, must be
at most 15% of the power at full load, because the payload flies eclipse on
battery. Gating is coarse, with ``bhs_clock_gate`` cells enabled by a
registered work-pending flag or by the strobe that starts the work, plus the
fine gating that synthesis infers. The test enable of every gate is
``scan_en``, and every gate in front of flops with a reset opens during reset.
The gates are:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Block
     - Gates
     - Registers behind them
   * - Hopper ingress
     - 1
     - Input stage, stage-1 descriptor, group-table read data and the group
       table macro. Also opened by ``bc_valid``
   * - Hopper queue core
     - 6
     - Allocate, enqueue, footprint state, node pools, copy, release queue
   * - Hopper pick
     - 3
     - Estimates, sampled pick inputs, comparison stages
   * - Hopper dwell unit
     - 2
     - Slot registers (opened by ``ss_valid``), and the plan-access and
       entry-0 registers
   * - Hopper register block
     - 1
     - Request, address and data, opened by ``rb_valid`` itself
   * - Top register core
     - 1
     - Core side of the register bridge
   * - Top ingress
     - 5
     - Centre descriptor and count on one gate, each column's descriptor
       register on its own

The credit input register and counter stay outside every gate, and so does the
release queue until it has drained. The top's release merge (0.30 mW idle) and
slot unit are left ungated as well, because the slot unit must run and a gate
on the release skids would need an enable from the hoppers' ``tok_valid``
across up to 300 um. The first plan gated them with the copy
unit, so credits returned after the queues emptied were lost and the hopper
never copied again (DR-6). The slot strobe input, the ``rb_`` input register
and the reset stage are ungated as well. With the queues empty, only the slot
unit, the strobes, the dwell unit's plan read and pick in each slot, and the
ungated registers above toggle. The ``test=idle`` run gives the activity for
the idle figure, and ``test=workload`` the one for full load. Before the gates
on the register blocks, dwell unit and ingress stages were added, idle power
came to 15.1% of full load. With them it is 4.8% (run 018, Idle power after
coarse gating of the register and slot blocks). That figure is from synthesized
netlists without the clock tree. On the routed layouts, with the clock trees
and extracted wires, it is 13.1% in the base revision and 13.96% in release
1.1 of the aging revision (run 046), whose new flops have gates of their own
(DR-17) and whose ages and counts are not clocked at the slot starts of an
idle hopper (DR-21). Release 1.0 of the aging revision read 14.3% (run 033).


Floorplan
---------

Hopper outline
~~~~~~~~~~~~~~

Utilization is the standard-cell area of the scan-inserted netlist, taps,
ties and spare cells included, over the core area less the macros and their
halos. Clock-tree, repair and fill cells are left out, because they are added
after the placement that the floorplan check judges. The plan
sized the hopper for 24,000 cells (about 3,000 um2) in an outline of about
105 x 103 um, but the first netlist filled that outline to 74.6% (run 001,
Hopper outline from the first synthesis). We therefore derive the outline from
the netlist at ``FOOTPRINTS`` = 24:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Synthesized standard cells
     - 3,830
   * - Swap of 5,622 flops to scan flops
     - 410
   * - Taps and end caps
     - 62
   * - Scan-inserted total
     - 4,301
   * - Macros (3,719 um2) and their 1.35 um halos
     - 4,485

The macros stand flush against the north, west and east edges, so their halos
are needed only on the inner sides. At 50% utilization the core is

    4,301 / 0.50 + 4,485 = 13,087 um2

which we round to a core of 114.48 x 114.48 um (2,120 sites by 424 rows). With
the 1.08 um core margin the hopper outline is 116.64 x 116.64 um. The floorplan
check reads 49.9% in it (run 005, Hopper at FOOTPRINTS 24). The aging revision
adds about 8% of hopper logic, which gives about 54% in the same outline
against the limit of 56%. That figure is an estimate until the revision is
synthesized.

Macros stand at the edges with their pins toward the logic.

* The group table stands at the west edge from the north edge down, pins facing
  east (mirrored). The two plans stand beside it to the east, also at the north
  edge. Ingress and the dwell unit sit east of them. The clock pin at
  mid-height of the west edge enters on M6 above the group table.
* The six 1R1W macros form two columns on the east side that face each other,
  bank 1 mirrored with pins facing east and bank 0 at the east edge with pins
  facing west. Each column holds one bank's descriptors, bitmaps and nodes
  (95.2 um tall). The copy loop sits in the 30 um between them, because it
  reads a node, a descriptor and a bitmap of either bank every cycle, and the
  copy engine's output registers sit between the columns and the south edge.

Pins: the north edge carries the broadcast, the register bus, the slot strobe,
the member and space flags, the release tokens and the register responses. The
south edge carries the copy port, the credit and the beamformer report. The west
edge carries ``clk`` at mid-height, ``rst_n``, ``scan_en`` and ``scan_in``, and
the east edge ``scan_out``. Hoppers route on M1 to M6.

The pins of both levels are frozen with release 1.1. The pin planner spreads
each group of pins within its span by the netlist's connections, so release
1.2's new netlists moved 150 of the hopper's 269 signal pins and 792 of the
top's 826 pins within their spans (run 048). The pin stages therefore run the
planner and then give every signal pin its shape from a table written from
release 1.1's abstracts (``flow/hopper/pins_frozen.tcl`` and
``flow/top/pins_frozen.tcl``, by ``scripts/freeze_pins.py``), and the hopper's
floorplan check compares every pin with its table.

Die
~~~

The die is a 2:1 rectangle. Hoppers 0 to 3 form the north row and 4 to 7 the
south row, all in R0. The top logic sits in the channels between them (10 um
planned, 12 um at most) and in strips of at least 16 um at the north, 6 um at
the south, 20 um at the west and 6 um at the east. Hopper origins sit on a
0.576 um grid, the least common multiple of the M3 to M7 track pitches, so
the hopper pins stay on the top's tracks. On that grid the channels become
10.08 um and the south and west strips 5.76 and 20.16 um:

    pitch  = 116.64 + 10.08 = 126.72 um (rows and columns)
    height = 5.76 + 126.72 + 116.64 + 16 = 265.12 -> 265.536 um (grid)
    width  = 2 x 265.536 = 531.072 um

The columns and strips need only 20.16 + 3 x 126.72 + 116.64 + 6 = 522.96 um of
the width, so the west strip takes the rest and is 27.648 um wide. The north
strip ends at 16.416 um and the east strip at 6.624 um. The routed top uses
this die (run 016, Top routed on the resized hopper).

The ``bm_`` and ``rel_`` pins sit at the centre of the north edge. Each column's
copy, credit and beamformer pins sit on the south edge under that column. The
register port, ``slot_sync``, clocks, resets and scan sit on the west edge. The
top routes on M1 to M7, so the south row's broadcast and release wires cross the
north row on M7, and the north row's copy wires cross the south row on M7.
Repeaters go only into channels and strips.


Spare cells
~~~~~~~~~~~

Both revisions carry spare cells in their base layers, so that a late
functional fix can be made in metal alone. We size the plan for two kinds of
fix: up to about 40 gates and 4 flops inside one unit of the hopper, and about
20 gates and 2 flops near the top's register block, release merge or
broadcast.

A fix is synthesized like the rest of the design, so the spares follow the
cells that synthesis picks for this library. In the base hopper's netlist
(run 048) the flops aside, OAI22 leads with 21% of the cells, because ASAP7
has no two-input mux and synthesis builds muxes from OAI22 and an inverter.
Inverters follow with 11%, then NOR2 (7%), NAND2 (5%) and the AOI and OAI
gates with two or three inputs (about 7% together). XOR gates are rare, but a
counter or compare fix needs one. A cluster therefore holds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 3
     - inversion, mux select
   * - ``BUFx2``
     - 2
     - drive and hold delay
   * - ``NAND2xp5``, ``NOR2xp33``
     - 3 each
     - two-input logic
   * - ``AOI21xp5``, ``OAI21xp5``
     - 2 each
     - and-or logic
   * - ``AOI22xp5``
     - 1
     - and-or logic
   * - ``OAI22xp5``
     - 3
     - mux with an inverter
   * - ``XOR2xp5``
     - 1
     - compare, count
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - hold the spare inputs

That is 20 gates in 1.49 um2, so two clusters serve a hopper fix and one a
top fix. The clusters beside the units where fixes are most likely also hold
the scan flops (``SDFHx1``, for state): four in a hopper unit's cluster, for
a fix of 4 flops in that unit, and two in a top unit's cluster. Flops stand
nowhere else, because every spare flop loads the free-running clock in idle
(below).

Clusters are placed by a script after the first global placement. In the
hopper they stand on a 5 x 5 grid over the core (22.9 um pitch), a point over
a macro moving to the nearest row, and beside the units where fixes are most
likely, at the centre of the register block's, the pick's, the copy engine's
and the footprint lists' cells. That gives 29 clusters, 654 cells (16 of them
flops) and 49.0 um2 (0.57 points of utilization). Every standard-cell row
point of the hopper core must lie within 30 um (Manhattan) of a cluster. The
layout reads 23.1 um, and 45.6 um to the second-nearest, which is how far a
40-gate fix reaches at most. A 4-flop fix outside the four units reaches the
nearest unit cluster within 116.1 um, at the far corner of the core. At the
top the rows lie only in the channels and strips, so a grid over the die
would pile its points onto a few channel rows. The top places clusters
beside its register core, register front end (flops on ``reg_clk``), release
merge and broadcast first, and then one at the row point farthest from every
cluster, until none is beyond 45 um. That gives 45 clusters, 998 cells (8 of
them flops) and 69.8 um2 against a bar of 50 um, and the layout reads 46.7 um
(run 052).

Every gate input and every flop's D pin sits on a tie cell of its own
cluster (NAND, AOI and XOR inputs high, the rest low), never on a rail, so a
metal edit can free it, and gate outputs are left open. The flops are scan
flops with SE on ``scan_en`` and their clock pin on the clock port before the
tree is built, so the tree balances them and the stitching puts them into
the chains. A fix that uses them keeps the design fully scanned. They are
clocked in every cycle. With two in every cluster (58 per hopper, 94 at the
top) and the tree's branches out to every cluster, they took the base
revision's idle power from 13.1% to 16.7% of full load, over the 15% allowed
(run 049). Behind the units' clock gates they met it (13.1%), but sign-off's
equivalence check could not decide the next states of some of them, and
behind a gate of their own the timer saw them as unclocked with the enable
tied off, or equivalence left them undecided with the enable held by a flop
(run 051). So the plan keeps them on the free clock and holds them to the
units' clusters, beside flops that the tree reaches anyway: idle power is
then 14.3% of full load in the base and 13.9% in the aging revision (run
052).

The spares are placed FIRM, so every later placement works around them, and
the gates and tie nets are marked do-not-touch, so repair neither sizes nor
removes them. The flops are not marked, because stitching, the tree and hold repair
must still rewire their pins. The floorplan check holds the placed and the
final layouts of both levels to this plan: the cells of every cluster, the
distance, the ties, the chains, and each spare's master, place and
orientation as inserted.

The ``ID`` register's revision byte comes from eight pairs of tie cells in
``bhs_top_revision``, one high and one low for each bit, of which the RTL
reads the one that the revision value selects. The unread cell stays with its
output open. The spare stage places each pair side by side where the read
cell was placed and fixes both like the spares. A metal-only revision moves
a bit by cutting its read net from one cell and joining it to the other. The
two cells swap nets: the cell no longer read takes the other's open stub, so
that no tie cell is left without a net. With the high cell of bit 0 left
without one, the sign-off command's frozen figures counted one cell removed
while the layouts held the same cells; with the swap they counted none
(run 054).


Power grid
----------

Inside a hopper, M1 and M2 rails run along the rows with M5 and M6 straps
above, and the M6 straps are the hopper's supply pins. The top adds M8 and M9,
joined to the hopper M6 pins by via stacks, and is fed from a flip-chip bump
array on M9.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% (3.2 mV) inside a hopper, from its M6 pins, and 2.5%
(15.8 mV) in the top, from the bumps to the hopper pins. For IR we take 4 mW
for each 256x128 macro and 2 mW for each other macro, as estimates.

Macros alone put 4 + 8 x 2 = 20 mW on each hopper, 1.47 W/mm2 over its
13,605 um2. The hot spot is the east side, where the six 1R1W macros (12 mW)
and the copy loop between them take about 47 x 114 um:

    12 mW / 5,360 um2 = 2.2 W/mm2, or about 3.5 A/mm2 at 0.63 V

before the copy loop's own cells. This density sets the bump pitch and the M8
and M9 strap widths. Bumps stand on a square array at a quarter of the hopper
column pitch (31.68 um), VDD and VSS alternating in a checkerboard, so every
column sees the same bumps over its hottest macros. M8 and M9 straps are
1.8 um wide at a 5.6 um pitch. The committed grid gave 0.67% (VDD) and 0.46%
(VSS) in the flow's own analysis on the earlier hopper outline (run 005, Top
bump pitch and strap widths). These figures are estimates until the sign-off
``ir`` check has run at both levels with the bumps as sources (DR-8).


Scan
----

The design is full scan, shifted at 100 MHz on both clocks, with muxed-D scan
flops (``SDFH*``, whose output is inverted). A chain holds one clock domain
only, and a synchronizer's first stage is never the last flop of a chain. A
hopper has four chains, stitched in placement order, on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top joins chain *k* of the four hoppers of a row into top
chain ``r*4+k``, and adds two chains of its own ``clk`` registers (bits 8 and 9)
and one of its ``reg_clk`` registers (bit 10). The scan ports are declared in
the RTL with outputs tied low until stitching. In shift mode ``scan_en`` opens
every clock gate.


RTL freeze
----------

The RTL of the base revision is ready to freeze. Its last changes came from the
second review of the plan (DR-13, copies never wait for allocate) and removed
the copy hold. The outline that 50% hopper utilization gives is frozen with it,
so that it joins the specification's limits:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Outline (um)
     - Area (um2)
   * - Hopper die
     - 116.64 x 116.64
     - 13,604.9
   * - Hopper core
     - 114.48 x 114.48
     - 13,105.7
   * - Top die (2:1)
     - 531.072 x 265.536
     - 141,018.7

The scan-inserted netlist of the frozen RTL fills the hopper core to 50.0%
(4,307 um2 of cells over the 8,620 um2 outside macros and halos, from the
floorplan check). From here on every RTL change needs a reason from a report,
a review or a failing test, and its commit message gives that reason. The one
change since is the revision byte of the top's ``ID`` register, which
release 1.2 takes from tie cells behind ``bhs_top_revision`` for the spare
plan (Spare cells). Its value and every port stay as they were.

Release 1.2 settles one synthesis policy for both revisions' hoppers: one
build at high effort in which synthesis may use the kit's weak xp cells. The
base had barred them because they crowd the M2 pins, but the aging hopper
routed without a violation with them in release 1.1 (run 044), and so did
both hoppers of release 1.2 (runs 048 and 052). The base hopper then fills
42.2% of the frozen core before spares and 42.7% with them, and the aging
hopper 49.9% with them (run 052). The layout's repair adds no xp cell, and detailed placement gives
the cells that the hopper's ports drive, or that drive them, their x1 or x2
size, because those paths are budgeted against the neighbours. The top keeps
the xp cells barred.


Aging revision
--------------

The aging revision adds head-of-line aging to the pick. It awaits the
operator's approval of the traffic policy, so both revisions ship, built in one
floorplan with the same outline, pins, macro placement and power grid.

* Each node carries an 8-bit enqueue stamp in its spare bits, the number of
  slot starts since reset modulo 256.
* The dwell unit keeps a head age per footprint, counted in slots. It is 0 for
  an empty list, grows by one at each slot start while the list is not empty
  and saturates at 255. At each pop that leaves the list non-empty it is
  reloaded with the new head's wait, which is the slot count less the head's
  stamp, modulo 256, or 255 when the head was pushed 256 or more slot starts
  ago. The first plan used the stamp difference alone, which wraps after 256
  slots, so a head that had waited 266 slots read as 10 and lost its boost
  (DR-9). The second kept a saturated age through the pop, so every later head
  of a busy footprint inherited the boost (DR-12).
* To tell a long wait from a wrapped stamp, the dwell unit keeps two 9-bit
  counts per footprint: the queued pointers pushed before the slot count last
  wrapped to 0, and those pushed before the wrap ahead of that. At a wrap the
  second count takes the first's value and the first takes the list's depth,
  and each pop lowers every non-zero count by one. After a pop the head has
  waited 256 slots or more when the second count is non-zero, or when only the
  first is and the slot count is not below the head's stamp. The counts cost
  about 430 flops at 24 footprints. They cannot be narrower while the pick
  stays exactly as it is: each marks the place of one wrap in a list of up to
  256 pointers, and the node has no spare bit to mark it instead. Comparing the
  stamps of successive pointers finds a wrap only where they were pushed less
  than 256 slots apart (DR-20).
* A footprint whose age exceeds ``AGE_THRESHOLD`` has ``AGE_BOOST`` added to
  its weight, and ``BOOSTED_PICKS`` counts the picks won by a footprint that
  received a non-zero boost.

The boost condition is kept in a register per footprint. It is clocked in
reset and in the cycle after an age or the threshold changed, which gives the
values of a register clocked every cycle without clocking 24 flops in an idle
hopper (DR-17), and the weight becomes a three-input sum in the first pick stage and the pick
still reports in *S* + 4. The ages and counts have a clock gate of their own,
apart from the slot count's. At a slot start it opens only when a list held a
pointer or the enqueue stage was busy in the cycle before, which one register
beside the gate holds, so an idle hopper clocks only its slot count at each
slot start (DR-21, DR-22). Gates per footprint would drop the logic that
holds each register, but need a second gate level or cost more idle power
than they save (DR-18). The weight grows to 11 bits, because depth, estimate
and a boost of up to 1,023 can reach 1,790. A new unit in the dwell unit,
``bhs_hop_age``, holds the slot count, the head ages, the wrap counts and the
boost flags (666 flops at 24 footprints). ``AGE_THRESHOLD`` and
``AGE_BOOST`` have a clock gate of their own that opens in reset and for their
writes. It reloads an age one cycle after
the pop, from the stamp of the node that the copy engine read in the pop
cycle, so a pop in either of the two cycles before the hopper's strobe reaches
only the pick of the next slot start.

With the base's synthesis settings the revision's hopper has 32,449 cells
against 28,491 of the base and fills 57.0% of the frozen core, above the 56%
allowed (run 030). Release 1.0 kept the best of four seeded builds at high
effort, 31,166 cells that fill 55.8%. Release 1.1 is one build at high effort
in which synthesis may use the kit's weak xp cells. Synthesis gives them to
logic with time to spare, so the revision fills 49.4% with 28,845 cells, and
its layout routes without a violation (run 044). Release 1.2 gives the base
the same policy (RTL freeze).
The aging top is the base top's layout, unchanged, over eight aging hoppers.
The base RTL reserves the stamp field (written as 0)
and the three register addresses (read as 0). The revision is a patch in
``eco/`` that make applies to a copy of the RTL and testbench, rebuilt in the
frozen floorplan of the base and signed off with the same limits plus a
frozen table.


Revision 0x02: sync slips in metal
----------------------------------

Revision 0x02 adds the sync-slip flag of the interface (Gossau-BHS interface,
Sync slips) to both revisions and moves the revision byte to 0x02, in metal
alone on the routed base top, whose layout both revisions share. The hoppers
do not change. In RTL the change is small. The slot unit gains the flag, the
register space a clear strobe and bit 8 of ``SLOT_STATUS``:

* ``slip = restart && running && !(advance && next_index == 0)``. Here
  ``restart`` is a sampled ``slot_sync`` while enabled, ``running`` is set
  from the cycle after the first restart since enabling, and ``advance`` with
  ``next_index`` is the counted slot start of the next cycle.
* The flag is set by a slip, else cleared by a write of ``SLOT_STATUS`` with
  bit 8 set, and cleared by the slot unit's core reset. The slip wins over the
  clear.
* ``ID_VALUE`` becomes 0x42485302.

The RTL, model and testbench changes are patches in ``eco/rev02``, applied to
copies of the base files and of the aging revision's patched copy, so the
base files stay as the base top was built from them.

The gate-level change is derived by ``scripts/eco_derive.py``, never by hand.
The patched top is synthesized with the top's own settings and simulated
against the routed base top's netlist on shared random values of ports,
registers and hopper outputs. Counters take their end values often, so a
wide compare is seen true. Two registers differ. ``u_top_regs.read_data[8]``
changed its next state, and ``u_slot.sync_slip`` is new. Every other register
is unchanged. Each changed cone is cut at the nearest nets whose values equal
a net of the layout in either polarity, 17 nets in all, which the
derivation's description lists (``build/rev02/eco/patch.json``). The cone
between them (8 gates of the synthesized netlist) is mapped again onto the
spare cells' functions alone, into 11 gates (3 ``AOI21xp5``, 2 each of
``NAND2xp5``, ``NOR2xp33``, ``OAI22xp5`` and ``INVx1``). Sign-off's
equivalence check proves the edited netlist equal to the synthesized patched
RTL, and its RTL check proves it equal to the patched RTL.

``eco/metal/rev02.tcl`` takes the spares by query. The flag takes the free
spare flop on the changed register's clock nearest to the patch's inputs.
Each gate takes the free spare of its master nearest to the pins it joins,
first in the patch's order and then four more rounds with its loads known.
A patch net that reaches over 50 um from its gate gets a spare ``BUFx2``
beside the gate, and a net of the routed top that a patch gate reads over
50 um from the net's driver gets a spare ``BUFx2`` beside that driver, which
carries the net to the patch gates; the old driver then drives only a short
wire more. The same list serves both revisions, whose tops are one
layout, and make checks that both edits took the same spares:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Cluster
     - Spares taken
     - Left for the next fix
   * - ``registers``
     - ``SDFHx1`` 22 (the flag), ``INVx1`` 2 and 3, ``NAND2xp5`` 6,
       ``NOR2xp33`` 11, ``AOI21xp5`` 12 and 13
     - ``SDFHx1`` 21 and 14 gates (one ``INVx1``, two each of ``BUFx2``,
       ``NAND2xp5``, ``NOR2xp33`` and ``OAI21xp5``, one ``AOI22xp5``, three
       ``OAI22xp5`` and the ``XOR2xp5``)
   * - ``f31``
     - ``NAND2xp5`` 7, ``AOI21xp5`` 12, ``BUFx2`` 5 (repeater)
     - the other 17 gates
   * - ``f36``
     - ``NOR2xp33`` 10, ``OAI22xp5`` 18 and 19
     - the other 17 gates
   * - ``register_front``
     - ``BUFx2`` 5 (tap of ``_02943_``)
     - both flops and the other 19 gates
   * - ``f27``
     - ``BUFx2`` 4 (tap of ``net162``)
     - the other 19 gates
   * - ``f32``
     - ``BUFx2`` 4 (tap of ``_01489_``)
     - the other 19 gates

The other 39 clusters stay whole, among them ``broadcast`` with both its
flops, and ``register_front`` keeps both its flops, so the plan's fix of
about 20 gates and 2 flops still finds its flops beside the register front
end and the broadcast. The revision bits 0 and 1 swap nets between their two tie cells.

The edit rewires 45 nets of the base top and routes them again with no
violation. No cell is added, removed, resized or moved, and the fill stays.
The spare checks exempt the spares that the edit list names and hold every
other spare to the plan. A list that leaves out one taken spare is refused.


Verification plan
-----------------

A SystemVerilog reference model comes first. It models the block at the level
of the Gossau-BHS interface document (counts, pointer queues per hopper and
footprint, pick with estimates, copy windows, credits, tokens, registers and
plans) and is also the testbench's scoreboard, because the bench can't call
out. The self-checking top-level testbench is written from the interface
document by someone other than the RTL's author. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it does
   * - ``test=workload``
     - Sustained workload, prints the three bench figures and gives the
       activity for power
   * - ``test=idle``
     - Queues empty with slots running, gives the idle activity
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic, then a descriptor and a register access
       in the first cycle after it. The last reset lasts the shortest allowed
       16 cycles, so the core side leaves it while the request is still up.
       The framers keep the reset rule of the interface: silent for 32 cycles
       after ``rst_n`` rises, then one credit a cycle for each of four buffer
       places. ``CREDITS`` must read 4 in every hopper before the slot unit
       runs, and each hopper must send exactly four copies on them (DR-15)
   * - ``test=reg_reset``
     - ``reg_rst_n`` alone during a slow hopper access and during a group-table
       write, then an access in the first cycle after it. Also ``reg_rst_n``
       falling a ``reg_clk`` cycle before a group write, so the request drops
       while the core side is still busy with it
   * - ``test=registers``
     - Every register, plan writes and swaps, group-table writes against
       traffic, and ``reg_req`` held past the acknowledge
   * - ``test=exhaust``
     - Three shortest core resets, each given while hopper 0 holds about 100
       descriptors with the slot unit off and its ports quiet, so that its
       queue core's clock gates are closed; every hopper must then report 256
       free slots and every node free (DR-16). Then descriptor slots and nodes
       run out and recover
   * - ``test=broadcast``
     - Groups with every footprint, and repeated 16-member groups, with the
       enqueue rate checked. Plan reads in 17-cycle slots, which meet the
       dwell unit's own plan reads
   * - ``test=backpressure``
     - ``rel_ready`` low for long and random spans, token counts checked per
       handle. Then 65,600 unicast descriptors, which carry ``DESC_COUNT`` and
       ``TOKEN_COUNT`` into their upper halves
   * - ``test=bank_stress``
     - One descriptor bank full while the dwell copies the other, in the last
       round with descriptors that each empty their bitmap. Then bank 1 full
       and bank 0 with 40 free slots while the dwell copies 88 bank-0
       descriptors that stay pending on another footprint and a member
       descriptor comes every second cycle: it prints the figure
       ``contention_copy_pct``, which must be at least 99 (DR-13). Then
       allocate refills a freed slot in the cycle in which the copy of its
       partner slot reads the shared bitmap word
   * - ``test=late_credit``
     - Credits returned after the queues emptied, then more traffic. Then a
       push onto a one-pointer list swept over the cycle of its pop, every
       offset twice so that the push meets the pop in each node bank, on
       footprint 3 and again on footprints 16 to 23 (one in each hopper), and
       unicast descriptors copied at once from an empty dwell list
   * - ``test=slot_restart``
     - ``slot_sync`` mid-superframe, with a swap at that boundary. Then one
       descriptor as the last copy of a limited dwell and the first copy of
       the next, in 16-cycle slots, picks that only the estimate decides, for
       every footprint in turn, and a write to entry 0 of the shadow plan that
       must leave the active plan's entry 0 alone. Then, in 320-cycle slots, a
       footprint with 64 pushes in one slot must win 96 to 80 after one
       halving of its estimate against 80 settled pointers of another, for
       every footprint over three rounds. The tops' benches add a patch
       (``eco/slot_status``) that reads ``SLOT_STATUS`` back to back across
       counted superframe starts and ones made by ``slot_sync``, in 24-, 20-
       and 27-cycle slots of 3, 4 and 5 to a superframe. Every read must be a
       value that the register held during the access, and slot time must
       never go back. A search finds the cycle in which a read samples the
       register, and the run fails unless reads met that cycle at both kinds
       of start
   * - ``test=footprint_mask``
     - All-ones member and plan masks at the chosen ``FOOTPRINTS``

The protocol-model cases are driven from the ports alone, so each run that
holds one also counts at the ports how often the colliding cycle really
happened. It prints the counts as ``cover`` lines and fails when a case that it
holds was never hit:

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Cover
     - Run
     - Counted when
   * - ``push_pop``
     - ``test=late_credit``
     - A copy leaves in *a* + 11 from a list of two pointers, whose second
       was accepted in *a* by a hopper with no other member descriptor in the
       16 cycles before, so its push met the pop of the first
   * - ``token_gap``
     - ``test=late_credit``
     - A token first shows on ``rel_`` within 6 cycles after its count, the
       shortest gap of the design (unicast pointer pushed onto the dwell's
       empty list with a credit held)
   * - ``dwell_gap``
     - ``test=slot_restart``
     - One descriptor is the last copy of a dwell and, at most 5 cycles later,
       the first copy of the next dwell on another footprint
   * - ``partner_half``
     - ``test=bank_stress``
     - The copy of the partner slot's descriptor leaves in *a* + 9, where *a*
       is the acceptance of the descriptor that refills the freed slot
   * - ``bank_contention``
     - ``test=bank_stress``
     - In the 88-copy dwell, a descriptor waits at the ingress (``bm_valid``
       high or about to be, ``bm_ready`` low) while hopper 0 puts out a copy
   * - ``lost_cycle``
     - ``test=bank_stress``
     - In the last round, whose copies each empty their bitmap, a descriptor
       waits at the ingress while hopper 0 puts out a copy
   * - ``reset_credits``
     - ``test=core_reset``
     - A hopper sends exactly as many copies as its framer returned credits
       after the reset
   * - ``credits_dropped``
     - ``test=core_reset``
     - A hopper that held credits when ``rst_n`` fell reads only the credits
       returned since
   * - ``gated_reset``
     - ``test=exhaust``
     - A core reset comes after 20 quiet port cycles with at least 100
       descriptors held in hopper 0

Every run also checks that no token shows on ``rel_`` in or before the cycle of
its count, and ends drained by reading ``DESC_FREE`` and ``NODE_FREE`` of every
hopper, which must show all 256 slots and all usable nodes free.

The aging revision runs the same bench on the patched copy (``make
aging-bench``), and its ``test=registers`` adds a footprint starved for more
than 256 slots, checking the boost and ``BOOSTED_PICKS``. It also holds the case of DR-12: with ``AGE_THRESHOLD`` at
100 slots, footprint F's head waits 300 slots with a second pointer pushed 2
slots before the head's pop. After the pop, F's age must read 2 and F must get
no boost, and again after further pops under steady traffic, while
``BOOSTED_PICKS`` counts only the pick of the overdue head. A second case pushes
pointers across two stamp wraps, so that the new head after a pop waited 256
slots or more while its stamp difference reads small, and F must keep the
boost. A third case puts three pointers on every footprint
at once, two of them across two wraps, and copies one of each footprint in
two passes. The older new heads must keep the boost from the counts alone and
the young ones must lose it. The last copy, in the cycle of the next slot
start, must still reach that pick. A last case boosts every queued
footprint by 512, so that bit 9 of each weight decides the picks.

Two Murphi models are checked with ``make model`` outside CI, at the smallest
size at which requests collide: one of the release messages (two handles, two
hoppers) and one of the hopper pipeline cycle by cycle (two footprints, two or
three descriptor slots and three nodes per bank, with credits and release-queue
room as an input that may stall in any cycle). Gossau-BHS protocol models gives
their sizes, run times, what each leaves out, and their findings. The findings
that bind the RTL are these:

* A push onto a footprint whose only pointer is popped in the same cycle loads
  the head register (the pipeline model's counterexample).
* The copy's bitmap write-back is masked to its own half word, also when
  allocate writes the partner half while the copy is in flight.
* A new dwell leaves at least one idle issue cycle after the old dwell's last
  copy. The three cycles of the pick give that.
* The earliest release token for a handle leaves three cycles after its count,
  so the buffer manager never sees a token before or with its count.
* Allocate treats the bitmap write port as busy for any copy in the bitmap
  stage, even one that empties the bitmap, so allocate can also wait behind
  unicast copies. The copy never waits for allocate.
