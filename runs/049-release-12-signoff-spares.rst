049 Release 1.2 with spare flops on the free clock: whole sign-off and own checks
=================================================================================

The final layouts of run 048 (spare flops on the clock ports, commit
``0fd7bfa``'s files) were judged at all four configurations by the whole
sign-off with the record written, in the working checkout, the hoppers side
by side and each top after its hopper::

    signoff run signoff/bhs_hopper.toml -j 6 --record          (39 minutes)
    SIGNOFF PASS bhs_hopper-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/bhs_hopper_aging.toml -j 6 --record    (about 45 minutes)
    SIGNOFF PASS bhs_hopper-aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff run signoff/bhs_top.toml -j 8 --record             (about 70 minutes)
    SIGNOFF PASS bhs_top-base: 30 passed; not applicable: frozen, antenna, faults, record
    signoff run signoff/bhs_top_aging.toml -j 7 --record       (about 80 minutes)
    SIGNOFF PASS bhs_top-aging: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Hopper base
     - Hopper aging
     - Top base
     - Top aging
   * - Setup at SS (release 1.1)
     - +155.0 ps (+148.7)
     - +94.6 ps (+141.3)
     - +136.8 ps (+81.6)
     - +128.8 ps (+90.4)
   * - Hold at FF (release 1.1)
     - +15.0 ps (+11.8)
     - +15.1 ps (+11.3)
     - +7.9 ps (+10.3)
     - +14.3 ps (+10.3)
   * - Cell area (um2, release 1.1)
     - 4,047.5 (4,537.4)
     - 4,727.5 (4,673.4)
     - 1,923.7 (1,742.3)
     - 1,923.7 (1,742.3)
   * - Cells at synthesis
     - 23,951
     - 28,836
     - 5,491
     - 5,491
   * - Static drop, worst rail
     - 0.40%
     - 0.40%
     - 2.37%
     - 2.38%
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Frozen table
     - \-
     - 0 changes
     - \-
     - 0 changes

Every check passed, DRC with 0 markers outside the rules that stock blocks
break too in the windows the command draws (36 of 144 at a hopper, 292 of
1,458 at a top), LVS with no open or short, equivalence and the RTL
comparison with the spare cells present (5 registers of a hopper rest on
random cycles, as before), the structure check with no entry for the spares,
and the crossings. The mutant survivors are those of release 1.1 (hopper 12,
27, 90, 103, 105; aging hopper 13, 91, 105, 108, 110; top 22, 99, 104, 107;
aging top 23, 101, 106, 109); no mutant of ``bhs_top_revision`` survived.

The own checks of the base revision (``make -f scripts/checks.mk
own-checks``) then failed on idle power::

    scan-shift top: 11 of 11 chains shift, 47097 of 47097 scan flops, lengths 5680/5680/5680/5680/5680/5680/5680/5680/782/782/93 PASS
    flat-timing: worst setup 126.8 ps (func SS), worst hold 8.1 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 461.4 ps (limit 600), skew 83.8 ps over the die (limit 100), 44.7 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power  workload 38.59 mW, idle 6.45 mW of standard cells at TT, routed parasitics
    idle-power: idle at 16.7% of full load (limit 15%) FAIL

Against release 1.1 (4.97 mW, 13.1%), idle power grew by 0.54 mW in
sequential cells and 0.98 mW in the clock network. Each hopper's 58 spare
flops and the top's 94 were on the free-running clock, clocked in every
cycle, and the tree reached out to every cluster on the free clock. What was
tried next is in run 051; neither way it tried could be signed off, and the
flow went back to these layouts.

The layouts were rebuilt unchanged from commit ``d4ab11c``'s files (the same
ECO-stage figures at every level), the hoppers' parasitics were extracted
again by ``signoff run ... --only parasitics``, and the own checks of both
revisions ran on them. The base gave the lines above again, and its damaged
inputs were all refused. The aging revision::

    scan-shift top: 11 of 11 chains shift, 53337 of 53337 scan flops, lengths 6460/6460/6460/6460/6460/6460/6460/6460/782/782/93 PASS
    flat-timing: worst setup 91.0 ps (func SS), worst hold 14.4 ps (func FF), 0 loaded nets without parasitics PASS
    clock-tree: insertion 453.9 ps (limit 600), skew 68.8 ps over the die (limit 100), 21.5 ps in a hopper (limit 80), 1 gate levels (limit 1) PASS
    idle-power: idle at 16.8% of full load (limit 14%) FAIL

Its frozen grid, macros and taps equal the base's (``make
aging-frozen-grid``, and its damaged copy is refused). Idle power of both
revisions stands in ``signoff/pending``. The record written here is that of
these layouts.
