032 Idle power of the aging revision
====================================

The own checks on the first aging layouts (run 031's hopper, the top over it)
failed on idle power alone::

    idle-power  workload 40.05 mW, idle 6.02 mW of standard cells at TT, routed parasitics
    idle-power: idle at 15.0% of full load (limit 15%) FAIL

The base stands at 13.0% to 13.1% (runs 025 and the comparison below). The
timer's power of the idle window, summed over the cells of each group, showed
where the 0.8 mW went:

.. list-table::
   :header-rows: 1
   :widths: 50 15 20

   * - Cells (all eight hoppers)
     - Count
     - Idle power (mW)
   * - The age unit, all of it
     - 5,320
     - 0.346
   * - Its boost flags
     - 192
     - 0.187
   * - ``AGE_THRESHOLD`` and ``AGE_BOOST`` in the register unit
     - 144
     - 0.146
   * - The pop's late copy (``popped_footprint``, ``popped_more``)
     - 48
     - 0.055

The ages, counts and slot count sit behind the age unit's clock gate, which an
idle hopper opens once a slot. The boost flags (24 a hopper) and the two
aging controls (18 flops a hopper) were on the free-running clock, so their
clock pins toggled in every cycle of an idle hopper.

Fix
---

Both groups now have a clock gate that opens only when they can change
(DR-17). The controls' gate opens in reset and for their own writes. The flags'
gate opens in reset and in the cycle after the age gate was open or the
threshold was written, because a flag holds the compare of the last cycle's
age and threshold. A review worked the reset, write, strobe and pop cases and
compared the gated and ungated units over 200,000 random cycles; it found the
flags cleared one cycle late at the start of a reset, which no port shows,
and the flag gate now also opens while ``rst_n`` is low. The aging bench
passes all twelve runs. The gates cost the area that run 030 records.

Before and after, on routed layouts with the router's own extraction (the
sign-off extraction is the release run's):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Workload (mW)
     - Idle (mW)
     - Idle share
   * - Base
     - 38.28
     - 4.97
     - 13.0%
   * - Aging, flags and controls ungated (run 031's layout)
     - 40.05
     - 6.02
     - 15.0% (fail)
   * - Aging, gated
     - 40.11
     - 5.69
     - 14.2%

The rest of the difference to the base is the age unit's slot count, ages and
counts, clocked once a slot, the pop's late copy and the pick's wider
registers. The first row of the table for the ungated layout used the
sign-off run's extraction, the others the router's; the release run gives
the figure on the sign-off extraction.
