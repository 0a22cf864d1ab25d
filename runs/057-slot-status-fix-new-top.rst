057 Slot unit fix, the top laid out again, revision 0x02 derived again (working build, not signed off)
======================================================================================================

Commits ``c2a5037`` to ``9148fcf``, in a working build folder on a new
machine, with the flow files as committed.

What ran and what came out:

* Both hoppers and both tops were built again from the committed files.
  ``make hopper-signoff`` and ``make aging-hopper-signoff``:
  ``SIGNOFF PASS bhs_hopper-base: 28 passed`` and
  ``SIGNOFF PASS bhs_hopper-aging: 29 passed``, without the release bars;
  23,951 and 28,836 cells at synthesis against the size check's 36,000.
* ``make top-signoff`` and ``make aging-top-signoff`` ran before the
  hoppers' sign-off reports existed in that build folder::

    SIGNOFF FAIL bhs_top-base (not signed off): 27 passed; failed: power, ir, levels
    SIGNOFF FAIL bhs_top-aging (not signed off): 28 passed; failed: power, ir, levels

  The three failures are the missing report
  ``build/hopper/so_full/report.json``; those checks did not judge the design.
  Figures of those runs: setup +111.6 ps (base) and +35.1 ps (aging), hold
  +11.8 ps in both, 5,489 cells at synthesis. They were not committed to the
  record.
* The first derivation of revision 0x02 on the new top (an earlier try of
  this run) failed the electrical check at ``bhs_top-base-rev02``: slew
  0.415 ns at ``spare_registers_6/A`` against 0.32 ns, 10 pins, where patch
  gates read nets of the routed top 132 to 176 um from their drivers. With
  tap buffers (commit ``9148fcf``) the edit takes three more spare ``BUFx2``,
  rewires 45 nets with 0 router violations, and
  ``signoff run signoff/bhs_top_rev02.toml --only slack,electrical`` passed
  (setup +100.9 ps, hold +11.8 ps). The edit's own timing report read
  +68.8 ps (base) and +46.3 ps (aging).
* ``make rev02-masks``: 12 of 46 layers differ (M2 to M7, V1 to V6), all
  123,381 placements equal, in both revisions.
* ``.ci/run`` on a clean clone of ``9148fcf`` with an empty ``HOME``:
  ``22 passed, 0 failed``.

Not run: the whole sign-offs of the four tops with the hoppers' reports
present, the edited tops' whole sign-offs, and any run with the release bars.
