026 Hopper mutants against the bench
=====================================

``signoff run signoff/bhs_hopper.toml --only mutants -D
hopper_build=build/hopper -j 4`` draws 30 mutants over all
modules of the hopper and 20 more in its control logic, and runs the twelve
bench runs against each. The bars are 26 of 30 and 14 of 20. The bench as it
stood passed them with seven survivors, the same seven as in the whole run of
run 024. We added a test for each survivor that
changes what the ports show, and worked out from the RTL why the other five
can't change any port.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench
     - All modules
     - Control logic
     - Check time
   * - Before
     - 27 of 30
     - 16 of 20
     - 653 s
   * - With the halving case and the sweep on footprints 16 to 23
     - 28 of 30
     - 17 of 20
     - 601 s
   * - With the sweep on footprint 3 doubled as well
     - 28 of 30
     - 17 of 20
     - 577 s

The first run left these survivors::

    survivor 12 (all): rtl/bhs_ram_plan.sv:11: u_dwell.u_plan1.ce stuck at 1 at pin ce_in of u_dwell.u_plan1.u_macro
    survivor 21 (all): rtl/bhs_hop_footprints.sv:111: bit 4 of a constant inverted in 'depth[f]', in the logic of u_queue.u_footprints.head (Yosys's $memrd_v2, pin ADDR, bit 4 of 5)
    survivor 27 (all): rtl/bhs_hop_pick.sv:91: u_dwell.u_pick.weight[99] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 10)
    survivor 90 (control): rtl/bhs_hop_enqueue.sv:74: '!two' stuck at 1 in 'pending_valid && !two', in the logic of u_queue.u_enqueue.one
    survivor 100 (control): rtl/bhs_hop_pick.sv:85: bit 5 of '(estimate[f] >> 1) + {7'd0, push_mask[f]}' stuck at 0 [...], in the logic of u_dwell.u_pick.estimate
    survivor 103 (control): rtl/bhs_hop_footprints.sv:136: u_queue.u_copy.start_nonempty stuck at 1
    survivor 105 (control): rtl/bhs_hop_copy.sv:127: '!dwell_stop' stuck at 1, in the logic of u_queue.u_copy.read

Survivors and their tests
-------------------------

The mutated netlist shows which generate instance each line means. Mutant 21
reads ``depth[6]`` in place of ``depth[22]``, and only in the head update of a
bank-0 push, because Yosys unrolls the two lanes. Mutant 100 is the
estimate of footprint 19.

.. list-table::
   :header-rows: 1
   :widths: 10 36 38 16

   * - Mutant
     - Change
     - Test added
     - Second run
   * - 21 (all)
     - A bank-0 push onto footprint 22 in the cycle in which its only pointer
       is popped loads the head register only if footprint 6 holds exactly
       one pointer
     - The push-onto-pop sweep of ``test=late_credit`` again, on footprints
       16 to 23 with one in each hopper (22 in hopper 0), and every offset
       taken twice
     - caught by ``test=late_credit``
   * - 100 (control)
     - Bit 5 of footprint 19's estimate is lost at each halving
     - Footprint B holds 80 settled pointers, footprint A takes 64 pushes in
       one slot, and after one halving A must win by 96 to 80
       (``test=slot_restart``). Three rounds give every footprint to one of
       the hoppers, 19 to 21 in hopper 0
     - caught by ``test=slot_restart``
   * - 12, 27, 90, 103, 105
     - See below
     - None. No port can change
     - survive

We tried each new case on the first run's mutated design, built again with
the changed bench, before the second run. The first form of the new sweep took
every offset once, as the sweep on footprint 3 did, and mutant 21 survived
it. A single push goes to the bank with more free nodes, and the popped node
returns to its pool only in the cycle after the pop, after the push has chosen
its bank. The old pointer sat in bank 0 at the meeting cycle, so the push that
met its pop went to bank 1 and the mutated lane was never used. Taking every
offset twice puts the old pointer into each bank once. The sweep on footprint
3 of hopper 0 now takes every offset twice as well.

The first form of the halving case used 128-cycle slots. It caught mutant 100
by its own report check, but the model did not, because the model bounds a
push of back-to-back descriptors three cycles later for each one queued ahead
of it. Half of A's pushes then counted as possibly after the halving, and the
weight ranges overlapped, as a print added to the model's pick check showed::

    hopper 0 start 88880 picked 19 A depth 33..64 estimate 33..64
    hopper 0 start 89008 picked 7  A depth 64..64 estimate 16..63, B depth 80..80 estimate 0..0

With 320-cycle slots every bound falls before the halving, and the model
reports the mutant as well::

    MISMATCH cycle 90934: hopper 0 slot start 90928 picked 7 (weight 80..80) over 19 (weight 96..96)
    BENCH ERROR cycle 90937: hopper 0 picked footprint 7, expected 19 with its estimate halved to 32

Mutant 21 fails ``test=late_credit`` in the new sweep::

    MISMATCH cycle 38449: hopper 0 footprint 22 copy 019f001fcb109cdf was never queued there (head 01a00006ca5860a0)
    MISMATCH cycle 38462: token for handle 019f in cycle 38459, nothing outstanding

Mutants that no port can show
-----------------------------

The proofs of the sign-off command did not decide these within their time, so
they count as survivors. The arguments below are ours, from the RTL.

12, chip enable of plan 1 stuck high. The macro then reads the word at
``ram_addr[1]`` in every cycle in which it does not write. Its read data is
used in three kinds of cycle only: the capture of entry 0 after reset, the
read-ahead capture (``pick_third``) while plan 1 is active, and the second
cycle of a register access to plan 1 (``access_second``, for the read data and
the merged write word). The cycle before each of them already enables the
macro at the same address: ``reset_seen`` at address 0, ``fetch_here`` at
``next_index``, and ``access_read`` at ``access_entry``. A write access whose
second cycle meets a strobe stays one cycle longer, and the extra read in that
cycle is again at ``access_entry``, because the fetch follows a strobe by one
cycle and strobes are at least 16 cycles apart. Nothing writes that word in
between, so the data used is the same and only the macro's power changes.

27, bit 9 of footprint 9's weight stuck at 0. The weight is depth plus
estimate. The estimate has 8 bits, and a footprint's depth is at most 256,
because each of its queued pointers names a different descriptor slot, a slot
is taken before its pointers are pushed and freed only after its last one is
popped, and a hopper has 256 slots. The weight is therefore at most 511, and
bit 9 is always 0. The 464 pointers of the Gossau-BHS interface (Pick rule)
bound the sum over footprints, not one footprint.

90, ``!two`` stuck at 1 in ``one``. Every use of ``one`` sits behind ``two``:
``selected`` and ``step`` are ``two ? ... : (one ? ...)``, both
``push_valid`` bits are ``two || ...``, and the lane registers load on
``one || two``. Where ``two`` is low the term is 1 anyway, so the mutant is
the same logic.

103, ``start_nonempty`` stuck at 1. It is used only for the head read in the
``dwell_start`` cycle, together with ``!dwell_idle``. A report that is not idle
names a footprint that was allowed and had a non-zero depth when the pick
sampled it in *S* + 1, because a footprint with depth 0 gets weight 0 and a
weight never wraps to 0 (see 27). No pop is issued from *S* + 1 to *S* + 4,
because ``dwell_stop`` in *S* + 1 ends the old dwell and the new one opens
with ``dwell_start``. Pushes only add, so the picked list is never empty in the
``dwell_start`` cycle of a dwell that is not idle.

105, ``!dwell_stop`` stuck at 1 in the copy engine's read. The mutant adds a
head read in the ``dwell_stop`` cycle when the dwell's list had run dry and
has been refilled. ``active`` falls at the end of that cycle, so no pop is
issued and ``pop_pending`` stays low until the next dwell. In its
``dwell_start`` cycle ``look_valid`` is loaded from that cycle's own read,
because ``dwell_start`` clears the hold term, and the look registers are
written by every read that sets ``look_valid``. The extra read also keeps the
copy engine's clock gate open for one more cycle. Apart from the look
registers, every register of the engine then loads the value it holds,
because its load terms are all off while the engine is idle. So nothing of the
extra read reaches the new dwell or a port.

Notes
-----

The new cases add 30 us of simulated time to the twelve runs, 652 us against
622 us (``test=late_credit`` 46 to 53 us, ``test=slot_restart`` 105 to 128
us). Run in turn with the bench as it was, beside other jobs, the twelve runs
took 13.3 s together against 12.7 s, well within the 40 s that the bench may
take. The third run gave every mutant the same verdict as the second.

Not checked: the five arguments were not proved by a tool. That the doubled
sweep on footprint 3 reaches bank 0 at the meeting cycle follows from the same
reasoning as for footprint 22, and no mutant of this draw tests it. The
verification plan of the Gossau-BHS specification does not yet name the two
new cases.
