039 Aging bench: a sweep of every footprint
============================================

Runs 036 and 037 passed their mutants bars, but seven of the revision's own
mutants survived them, all in the age unit or in the pick's boost test:

===========  ===========================================================================
Mutant       Change (from the sign-off command's notes)
===========  ===========================================================================
hopper 3     footprint 3 never seen as popped (bit 2 of the popped footprint stuck at 1)
hopper 28    the flag gate's enable (``flag_update``) inverted
hopper 106   footprint 3's older count loaded on every edge but its pops
top 3        hopper 5's boost test blind to bit 5 of ``AGE_BOOST``
top 13       one footprint of hopper 0 whose age grows only at 255
top 94       hopper 5, footprint 6's older count never lowered by a pop
top 96       hopper 6, footprint 15's last-wrap count overwritten on every edge
===========  ===========================================================================

They lived because the first two aging cases use footprints 0, 4, 6, 10, 11
and 16 only, boosts of 1, 100 and 1,023, which all have bits besides bit 5,
and no copy in the one cycle where the flag gate's timing shows.

Fix
---

The bench gained a third aging case (commit ``9b235ac``, described in the
aging revision's notes, What the bench gains). A group of all 24 footprints
puts two pointers on each at slot 128 and a young third one after the second
wrap, at an ``AGE_BOOST`` of 32 and a threshold of 200. Two passes copy one
pointer of each footprint in index order, and each footprint must win in its
turn. The last copy leaves in the cycle of the next slot start, and the pick
there must turn to footprint 0.

Each mutant was written by hand into a copy of the revision's RTL, selected
by a plusarg and limited to the named hopper and footprint (top 13 at each of
the 24 footprints in turn, since the note names none), and each copy ran
``test=registers`` in the fast simulator:

===========  =========  ==========  ==================================================================
Mutant       Old bench  New bench   First report on the new bench
===========  =========  ==========  ==================================================================
none         pass       pass        \-
hopper 3     pass       fail        hopper 0 picked footprint 3 after slot start 566, expected 0
hopper 28    pass       fail        hopper 0 picked footprint 23 after slot start 566, expected 0
hopper 106   pass       fail        hopper 0 slot start 63680 picked 4 (weight 34) over 3 (weight 34)
top 3        pass       fail        read of 5608 returned 0, expected 159 to 161
top 13       pass (0,   fail at     e.g. footprint 0: slot start 56800 picked 1 (weight 34) over 0
             3, 13,     every one
             23 run)    of the 24
top 94       pass       fail        hopper 5 picked footprint 6 after slot start 566, expected 0
top 96       pass       fail        hopper 6 slot start 64064 picked 16 (weight 34) over 15 (weight 34)
===========  =========  ==========  ==================================================================

The unchanged revision passed all twelve bench runs and the bench checks of
both aging configurations (``--only lock,design,bench``). ``test=registers``
grew from 121 to 153 us of simulated time, about 1.3 s of wall time.

What was not checked
--------------------

The kills come from hand-written copies of the mutants, not from the sign-off
command's own mutation check, which judged them in the next whole runs of the
aging configurations (041): none of the seven survived there. The flag gate's mutant is caught by the bench's
own pick checks alone: the reference model leaves out picks with a copy close
to the slot start, and a copy one cycle earlier than the timed one lets the
mutant pass, so the bench measures each credit's delay to its copy and fails
if the last one drifts.
