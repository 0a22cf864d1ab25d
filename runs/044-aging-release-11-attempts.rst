044 Release 1.1: the age unit's gates and the revision's synthesis
===================================================================

Release 1.1 aims the aging hopper at 54.0% of the frozen core or less, from
one synthesis build, and at an idle power of 14.0% of full load or less. Run
043 placed the revision's area in the age unit (445 um2, half of it flops)
and the pick's three-input weight (95 um2). Each attempt below was judged at
placement with ``make aging-check`` (utilization after scan stitching), the
last one carried to GDS.

Per-footprint gates (dropped)
-----------------------------

Most of the age unit's logic holds registers while its one gate is open for
another footprint. Exploratory builds gave each footprint's age and counts
gates of their own, with a shared reload for the popped footprint, and the
unit fell from 445 to about 405 um2 (one build at high effort each, the rest
of the hopper moving by up to 50 um2 between builds). With the gates on the
free-running clock, 48 gates a hopper are clocked in every cycle, which costs
more idle power than the 624 flops clocked once a slot. Behind the unit's
gate they make a second gate level, which the specification's clock tree
does not allow, and the hopper's clock-tree stage stopped::

    Error: 10_cts.tcl, 167 u_dwell.u_age.age[0]$_SDFF_PP0_/CLK sits behind more than one clock gate

The first review found the same and more (DR-18, DR-19). Neither the ages nor
the counts can be narrower while the revision's behaviour stays exact
(DR-20).

The change that was kept
------------------------

The slot count and ``wrap_seen`` keep release 1.0's gate. The ages and counts
get a gate that opens at a strobe only when a list held a pointer or the
enqueue stage was busy in the cycle before, as ``busy_seen`` holds beside the
gate (DR-21, DR-22). Every register of the unit then holds release 1.0's value
in every cycle: ``make aging-compare`` ran both units side by side for
2,000,000 cycles::

    age-compare  71478 strobes, 273 wraps, 534708 pops (247908 with a head pushed before a wrap), 10 resets
    age-compare  25169941 saturated ages seen in compared cycles, 50 quiet phases, 14 first pushes in a strobe cycle
    age-compare: 1999980 cycles equal in every register PASS

Its fault target (a wrap count that forgets the depth) fails at cycle 7,254,
and copies with ``busy_seen`` taking only the lists or only the enqueue stage
fail at cycles 159,174 and 22. The revision's twelve bench runs pass.

Attempts at placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Attempt
     - Cells at synthesis
     - Area at synthesis (um2, SRAMs included)
     - Cells after scan stitching (um2)
     - Utilization
   * - Release 1.0: best of four seeded builds, high effort
     - 31,166
     - 7,909.7
     - 4,814
     - 55.8%
   * - 1. The change above, one build at high effort
     - 30,924
     - 7,926.9
     - 4,831
     - 56.0%
   * - 2. The same, one build at the highest effort
     - 30,653
     - 7,923.8
     - 4,828
     - 56.0%
   * - 3. The same, one build at high effort with the xp cells free
     - 28,845
     - 7,351.8
     - 4,256
     - 49.4%

Attempts 1 and 2 stay above the revision's 54.0% and hold nothing in hand
under the specification's 56%::

    FAIL utilization: 56.0% (4831 um2 of cells over 8620 um2 outside macros and halos), outside 44..54%

One build is one draw: the rest of the hopper moved by up to 50 um2 between
builds of RTL that differed only in the age unit, which is as much as the
change saves there. Neither effort brings the revision near 54%. The kit's xp
cells are weaker and smaller than the x1 cells the base restricts synthesis
to, and the base bars them because they crowd the M2 pins. Synthesis gives
them only to logic that has time to spare, so attempt 3 sizes the off-path
logic for area (``AGING_SYNTH_WEAK_CELLS`` in ``eco/flow.mk``). The age unit
then takes 381 um2 and the pick 34 um2 less than in release 1.0.

Attempt 3 to GDS
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Aging hopper
     - Release 1.0
     - Release 1.1
     - Base (run 038)
   * - Setup after the tree (ps)
     - +16.6
     - +47.2
     - +38.9
   * - Detailed-route violations
     - 0
     - 0
     - 0
   * - Setup / hold after the ECO stage (ps)
     - +82.6 / +13.4
     - +131.9 / +11.8
     -
   * - Aging top at the start of its ECO stage, setup / hold (ps)
     - +66.8 / +12.9
     - +38.3 / +12.9
     -

The aging top's ECO stage changed nothing, and its final DEF is byte for
byte the base top's, as the frozen table asks. Its setup margin fell by
28.5 ps, because the hopper's input paths behind the ports are now built from
weaker cells and the hopper's timing view asks for more setup time there.

Idle power
----------

The own idle-power check ran on the routed netlists without parasitics
(``HOPPER_SPEF=none TOP_SPEF=none``), so that the three layouts compare
alike; the figure on the sign-off extraction comes with the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Layout (the top is the same in each)
     - Workload (mW)
     - Idle (mW)
     - Idle share
   * - Release 1.0
     - 34.80
     - 4.77
     - 13.7%
   * - Attempt 1 laid out to GDS (the change, no xp cells)
     - 34.84
     - 4.71
     - 13.5%
   * - Attempt 3, release 1.1
     - 34.35
     - 4.50
     - 13.1%

The gate change saves 0.06 mW of idle power over eight hoppers and the
smaller cells 0.21 mW more. The own check with the sign-off's extraction
read 14.3% for release 1.0 (run 042's layout).
