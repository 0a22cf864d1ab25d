055 Revision 0x02: the sync-slip flag in metal on release 1.2's routed tops
===========================================================================

This run makes the first functional change of the block in metal alone. The
sync-slip flag of the interface (``SLOT_STATUS`` bit 8) and the revision byte
0x02 go onto release 1.2's routed tops of both revisions, and both edited
tops are signed off whole with their figures recorded. The layouts of release
1.2 came from the files of commit ``3dbc363`` in the working checkout. Make
found all of them up to date against the current flow files, so the starts
are the layouts of release run 053.

Derivation
----------

``make rev02-patch`` synthesizes the patched top with the top's settings
(5,527 cells and 1,564 registers, against 5,501 and 1,563 for release 1.2's
netlist). ``scripts/eco_derive.py`` then simulates the patched netlist
against release 1.2's routed base netlist on 16,384 shared random patterns::

    revision bit 0: read from its low tie cell, was high
    revision bit 1: read from its high tie cell, was low
    registers compared 1563, changed 1, added 1
    changed: u_top_regs.read_data[8]$_DFFE_PP_
    added: u_slot.sync_slip$_DFFE_PP_
    patch: 10 gates of the patched netlist, 22 inputs, 2 register inputs

The first version drew every input bit at one density per block for all
values. That left wide compares such as ``remaining == 1`` never true. The
script then took two nets of the cone for constants and matched nothing
behind them. Counters now take their end values in a quarter of the blocks,
and a net must show each level in 16 patterns or more to be matched. The
cone then shrank from 25 to 10 gates. The cuts are the seven ``next_index``
QN nets, the slot unit's advance, restart and running terms, the core reset,
the register space's write decode and the other terms of read bit 8. The
first cut also took ``slot_sync`` from its port net ahead of the port
buffer, which the sign-off command's ``port_buffers`` item failed, so a
port's own net now comes last among equal nets. Synthesis restricted to the
spare cells' functions maps the 10 gates into 20: 9 ``NAND2xp5``, 4
``INVx1``, 3 ``NOR2xp33``, 2 ``OAI22xp5``, one ``AOI21xp5`` and one
``OAI21xp5``.

Edit
----

``eco/metal/rev02.tcl`` took the flag's flop and the gates by query. The
first pass placed each gate beside its inputs only. A NAND2 at the release
merge cluster then drove a spare OAI22 of the register cluster 110 um away,
and the sign-off command read 0.3705 ns of slew at its input (limit 0.32 ns).
The script now takes each gate again in four rounds with its loads known and
puts a spare ``BUFx2`` beside any gate whose net reaches over 50 um. The
final edit list of both revisions is the same::

    register u_slot.sync_slip$_DFFE_PP_: spare spare_registers_21 at 230607 131085, clock clk
    gate _31_ NAND2xp5_ASAP7_75t_R: spare spare_release_6 at 279504 190215, farthest pin 109.1 um
    gate _32_ NAND2xp5_ASAP7_75t_R: spare spare_registers_7 at 230040 130545, farthest pin 191.2 um
    gate repeat__31_ BUFx2_ASAP7_75t_R: spare spare_release_4 at 279477 190485, for a load 109.1 um from spare_release_6
    revision bit 0: u_top_regs.u_revision.gen_bit\[0\].u_high/H -> _05871_, u_top_regs.u_revision.gen_bit\[0\].u_low/L -> _03839_

(5 of 27 lines). That is 20 gates, 4 repeaters and one flop, in five
clusters (specification, Revision 0x02: sync slips in metal). The edit
rewired 60 nets, and the router finished with no violation on both tops::

    base top    setup +104.7 ps  hold +14.6 ps  nets routed again 60  router violations 0
    aging top   setup  +71.8 ps  hold +14.6 ps  nets routed again 60  router violations 0

(the router's own extraction). A second build of the edit from a fresh
folder gave a base DEF that is byte for byte the first.

Checks on the way
-----------------

``make rev02-spares-final`` passed on both tops::

    PASS spares: 45 clusters, 998 cells (25 taken by the edit list), 8 flops stitched, 2076 tied pins, ...
    PASS revision: 8 bits read as 0x02, each pair within 0.4 um

With the list's last gate line (a repeater) taken off, ``make
rev02-spares-final-fault`` refused the layout::

    FAIL spares: spare_f32_4/A is on rev02_17__drive, driven by spare_f32_2, no tie cell of cluster f32

On the first edit, before the repeaters, the same fault named the last
patch gate (``spare_registers_18/A1 is on rev02_18_``).

``make rev02-abstracts-compare`` found the outline and all 826 pins equal to
release 1.2's top. ``make rev02-masks`` found every cell definition and all
122,350 placements equal, and the masks of M2 to M7 and V1 to V6 changed in
both revisions (integration notes, Mask layers of release 1.3).

A first whole run of the base configuration (on an earlier copy of the build
folder, without ``--record``) passed DRC, LVS, IR drop, power, coverage and
mutants. The gate-level simulations of ``slot_restart`` failed on the
netlist from all four starts with six bench errors, "slip case ... not
exercised in full". The bench's masks of exercised sub-cases had no initial
value, and the gate-level runs start the bench's variables at random. The
RTL runs start them at 0. The bench now sets them at time 0, and the
gate-level runs then passed 24 of 24. The same run failed ``size`` and
``equiv`` only because its synthesized netlist had been removed with that
build folder.

Whole sign-off with the record
------------------------------

``make rev02-top-signoff`` and ``make rev02-aging-top-signoff`` with
``SIGNOFF_FLAGS=--record`` ran the whole sign-off of both configurations at
seven threads each. The base run was stopped by the kernel's memory limit
while a landing check ran beside both (its sign-off process held 6.9 GB),
and was started again once the landing check had ended. Both ended in
``SIGNOFF PASS`` and wrote their figures to ``runs/signoff.csv`` (19 and 20
figures)::

    SIGNOFF PASS bhs_top-base-rev02: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS bhs_top-aging-rev02: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base top, revision 0x02
     - Aging top, revision 0x02
   * - Setup / hold, top on the hoppers' views
     - +107.1 / +12.1 ps
     - +83.2 / +12.1 ps
   * - Frozen: base layers, pins, outline
     - 0 / 0 / 0 changes, 173 nets rerouted
     - 0 / 0 / 0 changes, 188 nets rerouted
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Equivalence with the patched synthesis, and with the patched RTL
     - 1,568 registers and 672 outputs proved, both
     - 1,568 registers and 672 outputs proved, both
   * - Static IR drop, VDD / VSS
     - 2.18% / 2.37%
     - 2.18% / 2.37%
   * - DRC in the drawn windows, LVS
     - 0, pass
     - 0, pass
   * - Gate-level runs (synthesized and final, four starts)
     - 24 of 24
     - 24 of 24
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Bench ``slip_cases`` / ``slip_misses``
     - 6 / 0
     - 6 / 0
   * - Power on the workload
     - 435.76 mW
     - 436.28 mW

The frozen check counts as rerouted every net whose wires moved, and the
router also moved neighbours of the 60 rewired nets. The mutant survivors
are release 1.2's (base 22, 99, 104, 107; aging 23, 101, 106, 109), and no
mutant of either draw lay in the new logic.

The own checks of both revisions on the edited tops (``make rev02-own-checks``
and ``make rev02-aging-own-checks``) passed 6 of 6 each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - Base
     - Aging
   * - Flat timing, setup / hold
     - +110.3 / +12.1 ps
     - +76.9 / +12.1 ps
   * - Clock tree: insertion, skew over the die, in a hopper
     - 454.8 / 81.0 / 28.1 ps
     - 454.8 / 76.6 / 41.9 ps
   * - Idle power against full load
     - 14.3% (limit 15%)
     - 13.9% (own limit 14%)
   * - Scan shift, flops in 11 chains
     - 46,675
     - 52,915

Not run or not checked
----------------------

* The mutant draws of both runs took no mutant in the new logic. Eight hand
  mutants of it (a dropped negation in the slip decision, ``next_index !=
  0``, an inverted ``advance``, a lost reset of the flag, a clear that
  ignores bit 8, the flag read on bit 9, a clear not qualified by write, and
  the first sync setting the flag) each failed at least one run of the
  patched bench. These were tried on scratch copies, not by the sign-off
  command.
* The bench cannot place a ``slot_sync`` in the same cycle as a clearing
  write or as a ``SLOT_CTRL`` write, since neither cycle is visible at the
  ports, and it does not drive a ``slot_sync`` in the first 15 cycles of a
  slot, where the interface leaves the behaviour open.
* The scan-shift own check reads the stitched netlist of release 1.2. The
  edit leaves every scan flop's SI, SE and clock as stitched, which the spare
  check holds for the spare flops.
