027 Top mutants against the bench
==================================

``signoff run signoff/bhs_top.toml --only mutants -D
hopper_build=build/hopper -D
hopper_views=build/hopper/views_final -D
top_build=build/top -j 6`` draws 30 mutants over all modules of
the top, the eight hoppers included, and 20 more in its control logic, and runs
the twelve bench runs against each. The bars are 26 of 30 and 14 of 20. The
whole sign-off of run 025 passed them with five survivors, all inside hoppers.
One of them changes a register that the bench reads, and we added the check
that catches it. For the other four we worked out from the RTL why no port can
change.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench
     - All modules
     - Control logic
     - Check time
   * - Before (run 025)
     - 28 of 30
     - 17 of 20
     - 1271 s
   * - With the free counts of every hopper read at the end of each run
     - 29 of 30
     - 17 of 20
     - 752 s
   * - With the model's bound on back-to-back reads as well
     - 29 of 30
     - 17 of 20
     - 762 s

The first run left these survivors::

    survivor 18 (all): rtl/bhs_hop_free_pool.sv:60: g_hopper[5].u_hopper.u_queue.u_alloc.g_bank[1].u_pool.give_valid stuck at 0 as the condition of 'give_valid ? free_count + 1'b1 : free_count - 1'b1', in the logic of g_hopper[5].u_hopper.u_queue.u_alloc.g_bank[1].u_pool.free_count
    survivor 22 (all): rtl/bhs_clock_gate.sv:9: g_hopper[0].u_hopper.u_dwell.u_pick.u_estimate_gate.clk inverted at pin CLK of g_hopper[2].u_hopper.u_regs.u_gate.u_cell
    survivor 99 (control): rtl/bhs_hop_ingress.sv:134: '!rst_n' stuck at 1, in the logic of g_hopper[2].u_hopper.u_ingress.reset_seen
    survivor 104 (control): rtl/bhs_hop_enqueue.sv:106: 'one || two' stuck at 1 as the condition of 'if (one || two) begin', in the logic of g_hopper[6].u_hopper.u_queue.u_enqueue.push_slot
    survivor 107 (control): rtl/bhs_hop_enqueue.sv:106: 'one || two' stuck at 1 as the condition of 'if (one || two) begin', in the logic of g_hopper[7].u_hopper.u_queue.u_enqueue.push_footprint

Survivor 18 and its tests
-------------------------

Mutant 18 makes the bank-1 slot count of hopper 5 step down where a freed slot
should step it up. The count only feeds ``DESC_FREE`` and the bank choice, and
the choice stays legal, so descriptors still flow and only the register shows
the fault. ``read_counters`` reads ``DESC_FREE`` of every hopper after each
drain, and the model bounds each such read from its own counts, but the bound
was only ever judged for the last read of a series. The model judges a read 9
core cycles after it has seen the acknowledge, but in a series the next request
already shows at the following ``reg_clk`` edge, 8 core cycles on, and the new
request reset the tracking before the old read was judged. ``expect_free``
checks exact counts, but of hopper 0 alone.

We fixed both. Each run now ends with ``expect_all_free``, which reads
``DESC_FREE`` and ``NODE_FREE`` of all eight hoppers and expects 256 and 464,
because every run ends drained. The model now judges a read that is still
open when the next request arrives on the bound gathered so far, which lacks
only the last cycle of its window. Counted over the twelve runs, the model
judged 1,439 reads with this change, and all twelve runs still pass.

We built the bench against the mutated design of the first run and ran the
twelve runs with mutant 18 on. With ``expect_all_free`` alone, eight of them
fail, among them ``test=workload``::

    BENCH ERROR cycle 26999: hopper 5 reports 142 free slots with its queues empty

``test=idle`` sends no traffic, and ``test=broadcast``, ``test=backpressure``
and ``test=bank_stress`` end with a case that resets the block and sends
nothing to hopper 5 afterwards. A print added to the bench of the first run
showed that its reads had already returned wrong counts, 142 in
``test=workload`` and 382 after the first drain of ``test=exhaust``, which no
check looked at.

Mutants that no port can show
-----------------------------

The proofs of the sign-off command did not decide these within their time, so
they count as survivors. The arguments below are ours, from the RTL.

22, clock of the register block's gate inverted in hopper 2. The gate's latch
is then open while ``clk`` is high and the gated clock rises at the falling
edge of ``clk``, in the same cycles as before (those with ``rb_valid || busy``),
half a cycle early. Every D input of the gated flops (``access_write``,
``offset``, ``access_wdata`` and ``rb_rdata``) comes from registers on the
rising edge, so each flop takes the same value, only half a cycle sooner. That
matters only to a reader that samples it at the end of that cycle. The request
registers load in the cycle with ``rb_valid`` and ``busy`` low, where no access
is open, so ``start``, ``access_pending``, ``group_pending`` and
``table_update`` are all low and no unit uses them. A group-table or plan
macro enabled for a broadcast or a fetch then takes its address from
``stage1_desc``, ``next_index`` or 0 after a reset. ``rb_rdata`` loads in the ``finish`` cycle,
and the register core takes a hopper's read data only with its ``rb_ack``, one
cycle later. Only one access is open at a time, so no other hopper of the same
column acknowledges in that cycle. ``rb_valid`` is a one-cycle pulse, and the
next one comes only after the acknowledge has crossed to the register port and
back, so the request registers never load in the cycle in which ``arm_write``
uses ``access_wdata``.

99, ``reset_seen`` stuck at 1 in the ingress of hopper 2. The ingress clock
gate then stays open. In a cycle in which ``wake`` is low, every gated
register already holds the value it would load. Each of the terms of ``wake``
is low, so the enables (``bc_valid``, ``stage2_valid``, ``table_update``,
``to_store``, ``from_store``) are off, ``stored`` is 0 because ``in_valid``
is low and the head is never empty while the store holds an entry, and ``borrow_second`` is 0 because
borrowed slots come in pairs. ``stage2_desc`` equals ``stage1_desc`` once the
gate has opened in the cycle after a broadcast. ``bc_space`` holds 1 (at most
four descriptors were held in the cycle before, against a limit of 7), and the
group macro's chip enable is low. The one difference is a core reset that
begins while the ingress is idle. The mutant then resets the gated registers
at the end of the first reset cycle, not the second. Of the registers that
differ in the second cycle, only ``bc_space`` leaves the ingress, and it reads
0 where it held 1. The top takes ``bc_space`` only into ``column_space``, which is reset
by ``ingress_rst_n``. That reset comes from the same trunk register in the same
cycle, so the difference never leaves the hopper.

104 and 107, ``one || two`` stuck at 1 as the load of ``push_slot`` (hopper
6) and of ``push_footprint`` (hopper 7). The registers then also load in
cycles without a push. ``push_valid`` loads in the same cycles from ``two ||
(one && ...)``, so in every cycle in which a ``push_valid`` bit is set each
register holds the same value as in the design. The footprint unit uses them
without ``push_valid`` only for the write address, data and mask of the node
register files, whose write enable is ``push_valid`` itself. The depth,
candidate, head, tail and successor updates are all qualified by
``push_valid``, and the enqueue clock gate stays open while any ``push_valid``
bit is set, so no stale push is seen.

Notes
-----

Both later sign-off runs name ``test=footprint_mask`` as the run that caught
mutant 18. Against the mutated design of the first
run, the bench with both changes fails ten of the twelve runs, all ten on the
model's bound and eight of them on the new reads as well, for example::

    MISMATCH cycle 25291: read of 5601 returned 142, expected 256 to 256

The 16 added reads take about 14 us of simulated time, 666 us for the twelve
runs against 652 us. Run in turn beside a sign-off job, the twelve runs took
14.5 s together, well within the 40 s that the bench may take. ``make bench``
passes all twelve runs on the design, and so do the twelve runs of the
mutated design with no mutant on, started from random state. The hopper's
own check with the changed bench gives the verdicts of run 026, 28 of 30 and
17 of 20 with the same five survivors (410 s).

Not checked: the four arguments were not proved by a tool. The bound that the
model now applies to a read still open at the next request lacks the last
cycle of its window, so it is a little tighter than the bound of a lone read.
It passed on every read of the twelve runs, but a read whose value changes in
exactly that cycle could in principle be judged too strictly.
