038 Release verdicts
====================

With nothing pending, the sign-off command's release bars were run in the
working checkout, whose layouts are the release run's, bit for bit, and whose
record holds the release run's figures. A release run compares every recorded
figure with ``runs/signoff.csv`` and allows nothing open.

``signoff run signoff/bhs_hopper.toml -j 3 --release`` took 101 minutes beside
the other whole runs and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bhs_hopper-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/bhs_top.toml -j 6 --release`` passed 27 checks, the
lock among them, and was stopped at 15:53 in its DRC, after 180 of the 292 windows, to give the
aging top's whole run (037) the machine before the end of the session. Its
verdict is therefore not known. The base top's whole run of the release (034)
passed the same checks without the release bars.

The aging configurations were not run with ``--release``: their figures were
recorded only by runs 036 and 037, which ended too late in the session for
two more whole runs. Their verdicts are the plain whole runs' (036 and 037).
