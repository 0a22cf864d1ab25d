019 Mutants of the top against the bench
========================================

``signoff run signoff/bhs_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the twelve bench runs against
each until one fails. The bars are 26 of 30 and 14 of 20. We ran it on the
bench as it stood, answered every survivor with a test, and ran it again on
the bench with the protocol-model cases and the new tests.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench
     - All modules
     - Control logic
     - Run time
   * - Before
     - 27 of 30
     - 16 of 20
     - 17 min 28 s (1,045 s in the check)
   * - After the protocol-model cases and new tests
     - 27 of 30
     - 17 of 20
     - 11 min 44 s (700 s in the check)
   * - After the estimate sweep
     - 28 of 30
     - 17 of 20
     - 11 min 4 s (660 s in the check)

The first run left these survivors::

    survivor 9 (all): rtl/bhs_hop_pick.sv:85: g_hopper[1].u_hopper.u_dwell.u_pick.u_sample_gate.enable inverted as the condition of 'estimate[f] <= (estimate[f] >> 1) + {7'd0, push_mask[f]};'
    survivor 10 (all): rtl/bhs_hop_dwell.sv:250: g_hopper[0].u_hopper.u_dwell.access_plan stuck at 0 in 'access_plan == p', in the logic of ...u_dwell.zero_entry
    survivor 18 (all): rtl/bhs_hop_free_pool.sv:60: g_hopper[5]...u_alloc.g_bank[1].u_pool.give_valid stuck at 0 as the condition of 'give_valid ? free_count + 1'b1 : free_count - 1'b1'
    survivor 95 (control): rtl/bhs_hop_dwell.sv:207: '!fetch_here[access_plan]' stuck at 1, in the logic of g_hopper[1]...u_dwell.access_read
    survivor 100 (control): rtl/bhs_hop_ingress.sv:131: '!rst_n' stuck at 1, in the logic of g_hopper[2]...u_ingress.reset_seen
    survivor 105 (control): rtl/bhs_hop_enqueue.sv:108: 'one || two' stuck at 1 as the condition of 'if (one || two) begin', in the logic of g_hopper[6]...u_enqueue.push_slot
    survivor 108 (control): rtl/bhs_hop_enqueue.sv:108: 'one || two' stuck at 1 as the condition of 'if (one || two) begin', in the logic of g_hopper[7]...u_enqueue.push_footprint

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 36 38 16

   * - Mutant
     - Change
     - Test added
     - Second run
   * - 9 (all)
     - Estimate update of hopper 1 takes the halving outside the strobe
       cycle. The mutated netlist shows that it is the generate instance of
       footprint 17 alone
     - A pick that only the estimate decides (footprints 20 and 22 in every
       hopper, ``test=slot_restart``), which did not reach footprint 17, then
       the same for every footprint in turn
     - survives, then caught by ``test=slot_restart`` (see below)
   * - 10 (all)
     - The held copy of entry 0 is written for plan 0 on a write to either
       plan
     - Back on plan 0, a write to entry 0 of plan 1, then a slot 0 whose
       entry excludes the deepest footprint (``test=slot_restart``)
     - caught by ``test=slot_restart``
   * - 18 (all)
     - Hopper 5's bank 1 slot count falls instead of rising when a slot is
       freed
     - None found. ``DESC_FREE`` is read after every drain and bounded by the
       model, and still passed under this mutant, so we do not yet see why
     - survives
   * - 95 (control), 94 in the second run
     - A register access to the active plan also reads in the cycle of the
       dwell unit's own read
     - 160 reads of the active plans in 17-cycle slots, which walk the
       accesses over the dwell unit's read (``test=broadcast``)
     - caught by ``test=broadcast``
   * - 100 (control), 99 in the second run
     - Hopper 2's ingress ``reset_seen`` stuck high, so its unit clock gate
       never closes
     - None. Every flop behind that gate loads under its own condition or
       copies a value that is used only with its valid, so no port changes
     - survives
   * - 105 and 108 (control), 104 and 107 in the second run
     - The push lane's footprint and slot registers load in every enqueue
       clock
     - None. Both are read only with ``push_valid``, which follows the same
       condition a cycle later, so no port changes
     - survive
   * - 22 (all), second run only
     - Clock pin of hopper 2's register-block gate inverted. The gate came
       in with the register block's own clock gate, after the first run
     - None yet
     - survives

Notes
-----

The second run followed RTL changes (clock gates on the dwell unit's
registers and on the hopper register block), which moved some line numbers
and mutant numbers and added mutant 22. The draw is otherwise the same.

The check took 700 s, 11 min 44 s in all for the command, against 17 min 28 s
in the first run, which ran beside two bench builds. Both stay under the
25 minutes that a landing can afford. ``test=backpressure``
now runs 2.5 s of the bench's 9 s, because of its 65,600 descriptors, and
every surviving mutant repeats it.

After the second run we added the sweep over every footprint and rebuilt the
second run's mutated design with the new bench. Mutant 9 then fails
``test=slot_restart``, and the design with no mutant passes it::

    MISMATCH cycle 72054: hopper 1 slot start 72048 picked 16 (weight 6..6) over 17 (weight 8..8)
    BENCH ERROR cycle 72057: hopper 1 picked footprint 16, expected 17 by its estimate

A third full run on that bench confirmed it and left mutants 18 and 22 over
all modules and 99, 104 and 107 in control logic. That run still wrote three
unused groups into the group table, which the bench has dropped since, with
all twelve runs passing in both simulators.

Not checked: mutant 18 wants a look at hopper 5's slot count with the register
reads printed, and mutant 22 a test of its own. Neither was done.
