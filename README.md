# Gossau-BHS

Gossau-BHS is the beam-hopping multicast scheduler of a regenerative satellite
payload processor. It takes one 64-bit packet descriptor per cycle from the
buffer manager and queues a pointer to it on every footprint of its multicast
group in each of eight hoppers, one per hopping transmitter. At each dwell a
hopper picks the allowed footprint of largest weight, reports it to the
beamformer and streams one copy per cycle to its framer against credits. A
descriptor is stored once per hopper with a pending-footprint bitmap and is
released, with a token to the buffer manager, when the bitmap empties.

The block is eight hardened `bhs_hopper` partitions (24 footprints each, nine
SRAMs each, 72 in all) and the top logic `bhs_top`, in ASAP7 at 800 MHz (SS,
0.63 V, 100 C). It ships in two revisions built in one floorplan with the same
outline and pins: the base, and the aging revision, which adds head-of-line
aging to each hopper's pick (`eco/README.rst`).

![Routed top: eight hoppers in two rows of four](doc/images/top_layout.png)

**Status: release 1.2 (commit `3dbc363`, release run 053) is signed off at
all four configurations with the release bars.** `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout with an empty build folder, with
the specification's locked limits and bench beside it so that the sign-off
command's lock check was applied, ended in `SIGNOFF PASS` at both levels of
both revisions with every recorded figure equal to run 052's record, and ran
the own checks, spare checks, abstract comparison and hand-off of both
revisions. Release 1.2 puts spare cells and a metal-programmable revision
byte into the base layers of both revisions, with one synthesis policy for
both hoppers and the pins of both levels frozen with release 1.1 (section
Release 1.2 below). A metal-only change on a copy of its routed aging hopper
ended in `SIGNOFF PASS` with the base layers, pins and outline unchanged
(run 054). What stays open is listed below.

## Targets and measured results

This table gives releases 1.0 and 1.1; release 1.2's figures so far follow in
its own section. Each figure names the run that made it (records in `runs/`). Run 041 built
every level of both revisions from a clean checkout of commit `9b235ac` and
judged all four configurations with the release bars, with the own checks of
both revisions, and the base figures and release 1.0's aging own checks come
from it. Release 1.0's aging configurations were judged again with the release
bars on its commit `1e14164` in run 042. The base is the same in both
releases. Release 1.1's aging figures come from the whole sign-off runs 045 and
046, which wrote its record, and from its own checks in run 046; its layouts
were built in the working checkout from the files of commit `919cb3a`. SRAM
timing and power rest on typical-only views, so figures through the SRAMs are estimates.

| Target | Limit | Base | Run | Aging 1.0 | Run | Aging 1.1 | Run |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, hopper | `SIGNOFF PASS` | PASS | 041 | PASS | 042 | PASS | 045 |
| Sign-off verdict, top | `SIGNOFF PASS` | PASS | 041 | PASS | 042 | PASS | 046 |
| Clock at SS, hopper (setup slack, sign-off, extracted) | 1.25 ns, slack >= 0 | +148.7 ps | 041 | +87.6 ps | 042 | +141.3 ps | 045 |
| Hold at FF, hopper | slack >= 0 | +11.8 ps | 041 | +10.8 ps | 042 | +11.3 ps | 045 |
| Clock at SS, top with the hoppers as timing views | 1.25 ns, slack >= 0 | +81.6 ps | 041 | +59.4 ps | 042 | +90.4 ps | 046 |
| Hold at FF, top | slack >= 0 | +10.3 ps | 041 | +10.3 ps | 042 | +10.3 ps | 046 |
| Flat timing across both levels, both modes, SS and FF | slack >= 0 | setup +88.5 ps, hold +10.3 ps | 041 | setup +71.8 ps, hold +10.3 ps | 041 | setup +55.7 ps, hold +10.3 ps | 046 |
| Port budgets (bm_ 500, rel_ 560, copy_ 680, bf_ and slot_sync 625 ps, reg_ 4.0 ns) | from the mean arrival at the port registers | top port registers within 11.9 ps of their mean at SS | 041 | the same | 042 | top port registers within 11.9 ps of their mean at SS | 046 |
| Port register latency stated to the neighbours (interface, Clocks) | within 30 ps on both sides | clk 408 / 262 ps, reg_clk 123 / 83 ps at SS / FF | 025 | the same top layout | 042 | the same top layout | 046 |
| Insertion delay, clk pin to any flop, SS, late derate | <= 600 ps | 463.7 ps | 041 | 463.7 ps | 041 | 463.7 ps | 046 |
| Clock skew, die / inside a hopper | <= 100 / 80 ps | 86.1 / 39.8 ps | 041 | 87.7 / 37.2 ps | 041 | 83.9 / 48.7 ps | 046 |
| Clock-gate levels inside a hopper | <= 1 | 1 | 041 | 1 | 041 | 1 | 046 |
| Idle standard-cell power against full load | <= 15% | 13.1% | 041 | 14.3% | 041 | 13.96% (own goal 14.0%) | 046 |
| SLVT share of cells | <= 35% | 1.8% of the die (hopper 1.4%, top 8.4%) | 041 | 1.7% of the die (hopper 1.3%, top 8.4%) | 041 | 2.0% of the die (hopper 1.6%, top 8.4%) | 046 |
| Scan shift through every chain | every flop | 11 chains, 46,539 flops | 041 | 11 chains, 52,771 flops | 041 | 11 chains, 52,779 flops | 046 |
| Hopper utilization (scan-inserted, as the specification defines it) | 50% base, <= 56% | 50.0% | 041 | 55.8% | 041, 030 | 49.4% (own goal 54.0%) | 044 |
| Die area, hopper / top (specification's goal, frozen outline) | <= 13,605 / 141,019 um2 | 13,604.9 / 141,018.7 um2 | 041 | the same outline | 042 | the same outline | 045, 046 |
| Static IR drop, hopper share | <= 0.5% | 0.40% VDD, 0.40% VSS | 041 | 0.40% VDD, 0.38% VSS | 042 | 0.40% VDD, 0.41% VSS | 045 |
| Static IR drop, top share | <= 2.5% | 2.18% VDD, 2.37% VSS | 041 | 2.19% VDD, 2.37% VSS | 042 | 2.18% VDD, 2.37% VSS | 046 |
| Descriptors accepted (bench `ingress_pct`) | >= 100 | 100 | 041 | 100 | 042 | 100 | 045 |
| Copy efficiency (bench `copy_pct`) | >= 99 | 100 | 041 | 100 | 042 | 100 | 045 |
| Copy rate while allocate waits for the copied bank (bench `contention_copy_pct`) | >= 99 | 100 | 041 | 100 | 042 | 100 | 045 |
| Dwell start to first copy (bench `first_copy_cycles`) | <= 10 cycles | 7 | 041 | 7 | 042 | 7 | 045 |
| Overdue head boosted at the first slot start past its threshold (bench `boost_lag_slots`) | 0 slots | - | - | 0 | 042 | 0 | 045 |
| Mutants caught, all / control, hopper | 85% / 70% | 28 of 30 / 17 of 20 | 041 | 29 of 30 / 17 of 20 | 042 | 29 of 30 / 16 of 20 | 045 |
| Mutants caught, all / control, top | 85% / 70% | 29 of 30 / 17 of 20 | 041 | 29 of 30 / 17 of 20 | 042 | 29 of 30 / 17 of 20 | 046 |
| Line and branch coverage, hopper / top | >= 90% | 100% / 100% (two exclusions at the top, with reasons) | 041 | 100% / 100% | 042 | 100% / 100% | 045, 046 |
| Hopper cells at synthesis (size check limit 72,000, planned 48,000, estimate 24,000) | <= 72,000 | 28,482 | 041 | 31,157 | 042 | 28,836 | 045 |
| Top cells at synthesis (planned 28,000, estimate 14,000) | within the size check | 5,484 | 041 | the same netlist | 042 | the same netlist | 046 |
| Power at TT on `test=workload`, hopper / die | estimate | 54.1 / 435.6 mW | 041 | 54.2 / 436.7 mW | 042 | 54.2 / 436.3 mW | 045, 046 |
| DRC and LVS, hopper | clean | 0 markers in 36 of 144 windows, LVS pass | 041 | 0 markers in 36 of 144 windows, LVS pass | 042 | 0 markers in 36 of 144 windows, LVS pass | 045 |
| DRC and LVS, top | clean | 0 markers in 292 of 1,458 windows, LVS pass | 041 | 0 markers in 292 of 1,458 windows, LVS pass | 042 | 0 markers in 292 of 1,458 windows, LVS pass | 046 |
| Frozen floorplan (sign-off: pins, pin order, outline, placement; own check: grid, macros, taps) | unchanged | - | - | 0 changes at hopper and top, grid, macros and taps equal | 042, 041 | 0 changes at hopper and top, grid, macros and taps equal | 045, 046 |

## Release 1.2

Release 1.2 is commit `3dbc363`. It changes no port or register behaviour.
It adds:

* Spare cells in both revisions' base layers, so a late functional fix can
  be made in metal alone. A cluster holds 20 gates in the mix that this
  library's netlists use (inverters, buffers, NAND2, NOR2, AOI21, OAI21,
  AOI22, OAI22 as the kit's mux, XOR2) and a high and a low tie cell; every
  spare input sits on a tie cell and every gate output is open. Each hopper
  holds 29 clusters (a 5 x 5 grid plus the register block, pick, copy engine
  and footprint lists; 654 cells, 49.0 um2) with every row point within
  23.1 um of one (bar 30 um) and two clusters, one 40-gate fix, within
  45.6 um. The four unit clusters also hold four scan flops each (16 per
  hopper), which a 4-flop fix elsewhere reaches within 116.1 um. The top
  holds 45 (beside the register core, register front end, release merge and
  broadcast, each with two scan flops, then wherever a row point was
  farthest from all; 998 cells) within 46.7 um (bar 50 um), kept 10 um off
  the hoppers' bus pins. The spares are placed after the first global
  placement, fixed, and held to the plan by the floorplan checks at
  placement and on the final layouts (run 052). The plan is derived in the
  specification (Floorplan, Spare cells). The first plan, two flops in every
  cluster, put idle power over its target (runs 049 to 051).
* The `ID` register's revision byte from eight pairs of tie cells behind
  `bhs_top_revision`, one cell of each pair read, so a metal-only revision
  can change any bit (value 0x01, unchanged).
* One synthesis policy for both hoppers, high effort with the kit's xp cells
  free: the base falls from 50.0% to 42.2% of the frozen core, 42.7% with
  spares (bar 50.0%), the aging hopper is at 49.9% with spares (bar 54.0%,
  run 052).
  The cells next to the hopper's ports are sized to x1 or x2 at placement
  (83 and 101 cells). The reason from routed layouts is in `tools/README.rst`.
* The pins of both levels frozen with release 1.1. The pin planner moved 150
  hopper pins and 792 top pins with the new netlists, so the pin stages apply
  tables written from release 1.1's abstracts, and the floorplan check
  compares every hopper pin with its table. Both revisions' abstracts equal
  release 1.1's in outline and pins at both levels (runs 048, 052 and 053).
* A metal-only change flow (`eco/metal/metal_eco.tcl`), and a trial of it on
  copies of the routed aging layouts (run 050): a spare buffer into a
  register input of the hopper and bit 0 of the revision byte at the top,
  each routed with no violation, no cell added, moved or resized, and the
  `[frozen]` table with `keep = ["base_layers", "pins", "outline"]` passing.
  On release 1.2's layouts the hopper's trial routed with no violation and
  its whole sign-off ended in `SIGNOFF PASS` with its own record written:
  frozen (0 changes to base layers, pins and outline; no cell added,
  removed, resized or moved), LVS, DRC, equivalence, timing (+130.2 /
  +11.6 ps), IR drop, gate-level simulation and mutants (run 054; its first
  run failed only the record check, as the record held no row for a
  trial). The top's revision bit, moved by swapping the nets of its two tie
  cells, routed with no violation and passed the frozen, structure,
  placement, routing, LVS, slack, electrical and clock checks with no cell
  counted as removed (run 054).

| Configuration | Release bars (run 053, commit `3dbc363`) | Record (run 052) | Setup / hold | Release 1.1 (runs 041, 045, 046) |
|---|---|---|---|---|
| `bhs_hopper-base` | `SIGNOFF PASS`, lock applied, 18 of 18 figures equal | `SIGNOFF PASS`, record written | +130.4 / +14.7 ps | +148.7 / +11.8 ps |
| `bhs_top-base` | `SIGNOFF PASS`, lock applied, 19 of 19 figures equal | `SIGNOFF PASS`, record written | +107.8 / +11.9 ps | +81.6 / +10.3 ps |
| `bhs_hopper-aging` | `SIGNOFF PASS`, lock applied, 19 of 19 figures equal | `SIGNOFF PASS`, record written | +130.2 / +11.9 ps | +141.3 / +11.3 ps |
| `bhs_top-aging` | `SIGNOFF PASS`, lock applied, 20 of 20 figures equal | `SIGNOFF PASS`, record written | +82.8 / +11.9 ps | +90.4 / +10.3 ps |

The own checks on the same layouts (runs 052 and 053) all pass, and every damaged
input of the base's checks is refused: scan shift through all 11 chains
(46,675 flops in the base, 52,915 in the aging revision), the four-state
reset check, SLVT share 1.7% / 1.8% of the die, flat timing (base setup
+110.0 / hold +11.9 ps, aging +76.9 / +11.9 ps), the clock tree (insertion
454.2 ps, skew 81.1 ps over the die and 28.1 ps in a hopper, one gate level;
aging 454.2 ps, 76.7 / 41.9 ps), idle power 14.3% of full load in the base
(limit 15%) and 13.9% in the aging revision (its own goal 14.0%), and the
aging revision's frozen grid, macros and taps.

Setup at SS and hold at FF, as sign-off reads them. The release run's
hand-off holds 30 files a revision, each with commit `3dbc363` and its
configuration's verdict in the manifest (run 053). The integration notes
give the spare plan, the revision byte and how a metal-only change is made on
these layouts (`doc/integration.rst`, Spare cells and metal-only revisions).

## Release 1.0

Release 1.0 is commit `1e14164`. Its layouts, views and base checks are
those of run 041, built by `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of `9b235ac`. The one commit between them changes only the aging
bench and its notes, and no layout input, and the aging configurations passed
the release bars on it (run 042). The layouts are also those of the first
release run (033 to 035, commit `b1d6f14`): the final DEFs are byte-identical,
and the GDS files differ only in the write dates of their headers.

`make handoff` collects, for each revision and level, in
`build/handoff/REVISION/DESIGN/`:

* the GDS (the top with its hoppers merged), the abstract LEF and the final
  netlist;
* Liberty at SS, TT and FF, each written in a session of its own from the SDC
  without driving cells, and SPEF at SS, TT and FF;
* the SDC of the `func` and `shift` modes;
* the whole sign-off run's `report.json` with a short text excerpt;
* and `MANIFEST.tsv` with each file's checksum, size, source, the commit and
  the sign-off run that judged it.

The hand-off of release 1.0 was collected by run 041 from its own build, 26
files a revision, with the release-run verdicts of all four configurations in
its manifest. `make abstracts-compare` found the same outline and pins (271 at
the hopper, 826 at the top) in both revisions' views, and refused a copy with
one pin moved by a track.

Release bars (`--release`, nothing open, every recorded figure compared):

| Configuration | Verdict | Run | Commit |
|---|---|---|---|
| `bhs_hopper-base` | `SIGNOFF PASS`, 18 of 18 figures equal | 041 (also 038) | `9b235ac` |
| `bhs_top-base` | `SIGNOFF PASS`, 19 of 19 figures equal | 041 (also 040) | `9b235ac` |
| `bhs_hopper-aging` | `SIGNOFF PASS`, 19 of 19 figures equal | 042 (also 041) | `1e14164` |
| `bhs_top-aging` | `SIGNOFF PASS`, 20 of 20 figures equal | 042 (also 041) | `1e14164` |

## Release 1.1 (aging revision)

Release 1.1 gives back area and idle power at the aging revision's age unit,
with the revision's behaviour kept exactly and the base unchanged:

* The age unit's ages and counts get a gate apart from the slot count's,
  opened at a slot start only when a list held a pointer or the enqueue stage
  was busy in the cycle before (one register beside the gate), so an idle
  hopper clocks only its slot count at each slot start. Two reviews of the
  change (DR-18 to DR-22) dropped per-footprint gates, which need a second
  gate level, and moved the enable into a register. `make aging-compare` runs
  release 1.0's unit beside the new one and finds every register equal in two
  million random cycles, and the revision's twelve bench runs pass.
* Synthesis is one build at high effort with the kit's weak xp cells free, in
  place of the best of four seeded builds. The gate change alone left 56.0%
  at high and at the highest effort (run 044).
* The revision's own goals, beside the specification's limits: utilization at
  most 54.0% (`make aging-check`) and idle power at most 14.0% (`make
  aging-own-checks`). Both are met, the second by 0.04 points.
* The hand-off now carries self-contained SDCs, written from the final
  layouts with every port reference pin named, and checked in a fresh timer
  session with the hand-off's netlist, Liberty and SPEF alone (`make
  handoff-sdc-check`; all 16 pass on the base and release 1.1 layouts). Each
  whole sign-off record names its worst setup and hold paths.

| Configuration | Verdict | Run | Commit |
|---|---|---|---|
| `bhs_hopper-base` | `SIGNOFF PASS` with the release bars, every figure within the record | 047 (also 041) | `9349acf` |
| `bhs_top-base` | `SIGNOFF PASS` with the release bars, every figure within the record | 047 (also 041) | `9349acf` |
| `bhs_hopper-aging` | `SIGNOFF PASS` with the release bars, every figure within the record | 047 (record written in 045) | `9349acf` |
| `bhs_top-aging` | `SIGNOFF PASS` with the release bars, every figure within the record | 047 (record written in 046) | `9349acf` |

Release 1.1 is commit `9349acf`: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout with an empty build folder judged all four configurations with
the release bars, ran the own checks of both revisions, the abstract
comparison and the hand-off (run 047). Its final DEFs are byte for byte those
of the working checkout: the base's are release 1.0's, the aging revision's
those of runs 045 and 046. The sign-off command's lock check was not
applicable where the clean clone lay; it passed on the same files in runs 045
and 046.

The integration notes (`doc/integration.rst`) give the outline and pin map,
port budgets and the latency condition, clocks, resets, power hookup, scan,
the register map of each revision and the hand-off views.

## Done and open

Done:

* Specification (`doc/spec.rst`, with the RTL freeze, its outline and the
  aging revision), interface (`doc/interface.rst`), design review
  (`doc/design_review.rst`, DR-1 to DR-22), the Murphi models
  (`doc/protocol_models.rst`) and the integration notes
  (`doc/integration.rst`).
* RTL of both levels at full size, frozen for the base revision, and the aging
  revision as RTL, model and bench patches in `eco/`.
* The reference model and the twelve-run self-checking testbench of each
  revision.
* Constraints by mode, the flow of both levels from synthesis to GDS with scan,
  clock trees, routing, fill and a scripted ECO stage; the aging hopper as an
  ECO in the base's frozen floorplan (outline, rows, tracks, pins, macros with
  halos, power grid and taps from the base's database), and the aging top as
  the base top's layout over the aging hoppers. Layout pictures:
  `doc/images/top_layout.png`, `doc/images/hopper_layout.png`,
  `doc/images/hopper_aging_layout.png`.
* Whole sign-off runs with `SIGNOFF PASS` at all four configurations, the own
  checks of both revisions, the comparison of the two revisions' grids,
  macros, taps and abstracts, and the hand-off of both revisions.
* Release 1.1 of the aging revision: the age unit's gate change, one-build
  synthesis, both levels through the whole sign-off with the record written
  and the revision's own goals met (runs 043 to 046).
* Release 1.2 (commit `3dbc363`): the spare plan in the specification, the
  revision byte, the spare stages and their checks (in CI for the hopper and
  the top's placement), one synthesis policy, frozen pins, the metal-only
  change flow and its trial, whole sign-off of every configuration with the
  record written, and the release run from a clean checkout with the lock
  applied, the own checks of both revisions passing, idle power among them
  (runs 048 to 054). A placement picture by unit with the spare clusters:
  `doc/images/hopper_units.png`.

Open:

* Weaknesses of the spare plan found so far: the spare checks match cells to
  the plan by name, and at the top they hold a spare flop only to a driven
  SI and a loaded QN, not to a path to a scan port. Twelve port cells of functions that the kit has only in xp
  sizes stay xp (run 048). The top's metal-only trial was judged only on
  the checks that a changed `ID` leaves meaningful, with no DRC, IR drop or
  RTL check, since its RTL still reads 0x01 (run 054). The
  spare flops stand in four hopper clusters, so a 4-flop fix away from the
  register block, pick, copy engine and footprint lists wires them from up
  to 116.1 um (120.6 um in the aging hopper), and the top's eight serve
  fixes beside its four units only (run 052). The aging revision's idle
  power is 13.9% against its own goal of 14.0%, a margin of 0.1 point.
* A top target called on a build folder that has no routed hopper views yet
  builds the top's placement against the placed hopper's views, as the
  early checks want, but its clock tree needs the routed hopper's latency: a
  top routed on the placed views stopped at the global-route timing gate
  (setup -182.3 ps, seen once on a metal-only trial from an empty folder).
  The top's tree stage now refuses the placed views with a message to run
  `make hopper-final-views` first (seen to stop `make top-cts
  HOPPER_VIEWS=build/hopper/views`); `make signoff` builds them first.

* Mutants that survive the bars' draw. The base's nine (hopper 12, 27, 90,
  103, 105; top 22, 99, 104, 107) have reasons from the RTL in runs 026 and
  027, and no tool has proved them. Release 1.1's aging survivors are their
  counterparts (hopper 13, 91, 105, 108; top 23, 101, 106, 109) and hopper
  110, which only opens the new age gate at every strobe as release 1.0 did;
  no register or port shows it, only idle power (run 045).
* The port latency in the interface is a condition on the neighbours' clock
  trees (DR-14). Chip integration still has to accept it.
* What the whole runs left out: DRC ran on the windows that the sign-off
  command draws (36 of 144 at each hopper, 292 of 1,458 at each top); 5
  registers of each hopper rest on random cycles in the RTL comparison; the
  SRAMs' timing and power come from typical-only views. The hand-off SDCs
  name the reference pins that the hand-off's own SPEF gives, which can differ
  from those of the sign-off's extraction by a few picoseconds of latency.
* Small margins: release 1.1's aging idle power is 13.96% against its own
  goal of 14.0% (release 1.2's 13.9%), and the top's drop is 2.37% against 2.5% in both revisions.
  The release 1.1 aging top's flat setup slack is +55.7 ps (release 1.0:
  +71.8 ps).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make check

It runs five chains of checks side by side: the bench of both revisions under
the sign-off command (`--only lock,design,bench` of all four configurations),
the aging bench on its own, the mutants, the coverage, and the hopper flow
through global placement with its floorplan and scan check (and that check on
damaged layouts), equivalence of the stitched hopper netlist with the RTL,
early sign-off of both placed levels, the scan shift through every chain, the
four-state reset check and the comparison of the aging age unit with release
1.0's (and its damaged copy). It ends with a line `N passed, N failed`. On this machine (15 cores), on a
clean clone with an empty `HOME` and nothing else running, commit `ed8da33`
passed 16 of 16 targets in 14 minutes (832 s). The aging bench, whose compile
is one large compiler process, is the longest chain (831 s), ahead of the
mutants (661 s). Under load the same check took 22 minutes on `9b235ac`
(1,311 s, beside the release run's layout build and a whole top run) and 30
minutes on `1e14164` (1,811 s, beside two whole sign-off runs). With the age
unit's comparison added, 18 targets, commit `9349acf` passed 18 of 18 in
17 minutes (1,033 s) at low priority beside a release run's layout build.
With the top's spare check added, commit `d4ab11c` passed 19 of 19 in 16
minutes (972 s) at low priority beside the own checks. Commit `aa16d2e` (release 1.2 with its runs and notes)
passed 19 of 19 in 9 minutes (555 s) on a clean clone with an empty `HOME`
and nothing else running, and commit `197b0b0` (with the top's tree stage
refusing the placed hopper views) 19 of 19 in 549 s the same way; the
commits after it change only this README.

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make bench-sim` | the twelve testbench runs in the fast and in the four-state simulator |
| `make aging-rtl`, `make aging-bench` | the aging revision's patched copy of the RTL and bench in `build/aging`, and its twelve bench runs |
| `make model` | the Murphi models of the release messages and the hopper pipeline (needs rumur) |
| `make hopper-gds`, `make top-gds` | each base level from synthesis to GDS, restarting from the stage whose inputs changed |
| `make aging-gds`, `make aging-top-gds` | the aging hopper as an ECO in the base's frozen floorplan, and the aging top, to GDS |
| `make signoff` | every level of both revisions from a clean checkout to GDS, the sign-off command at all four configurations (recording their figures, or with `SIGNOFF_FLAGS=--release` the release bars), the own checks of both revisions, the abstract comparison and the hand-off |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, SPEF at SS, TT and FF, netlist, a self-contained SDC of each mode at SS and FF and the sign-off report of both levels and both revisions in `build/handoff/REVISION/DESIGN`, with `build/handoff/MANIFEST.tsv`; it builds no layout and fails on a missing file |
| `make handoff-sdc-check` | writes the self-contained SDCs from the final layouts and reads each back with the hand-off's netlist, Liberty and SPEF alone (`handoff-sdc-check-fault`: an SDC that sources a file, a renamed pin and a missing delay must fail it) |
| `make aging-check` | the floorplan and scan targets on the placed aging hopper, with the revision's own utilization goal of 54.0% |
| `make aging-compare` | release 1.0's age unit beside the revision's on random inputs, every register compared (`aging-compare-fault`: a lost wrap count must fail it) |
| `make aging-edit`, `make aging-diffs` | an editable copy of the patched revision, and the revision's patches written back from it in one step |
| `make hopper-check`, `make top-spares-check` | the floorplan, scan, spare and frozen-pin targets on the placed hopper (`hopper-check-fault`: each check refuses its damaged layout, a removed spare among them), and the top's spare clusters and revision pairs |
| `make hopper-spares-final`, `make aging-spares-final`, `make top-spares-final` | every spare cell and revision tie cell of a final layout where the insertion placed it, connected as planned |
| `make metal-trial-hopper`, `make metal-trial-top` | the metal-only trial on copies of the routed aging layouts in `build/trial`, and its sign-off (`metal-trial-hopper-signoff`, whole, writing its own record row unless `SIGNOFF_FLAGS` says otherwise; `metal-trial-top-signoff`, the checks that a changed `ID` leaves meaningful) |
| `make hopper-unit-picture` | the placed hopper coloured by unit with the spare clusters ringed (`doc/images/hopper_units.png`) |
| `make aging-unit-area` | cells, area and flops of the age unit's parts and the pick in both revisions' synthesized netlists |
| `make abstracts-compare` | the base and aging abstract LEFs of each level: the same outline and the same pins and port shapes (`abstracts-compare-fault`: a moved pin must fail it) |
| `make aging-frozen-grid` | the power grid, supply pins, macros and taps of both revisions' final hopper layouts (`aging-frozen-grid-fault`: a moved macro must fail it) |
| `make -f scripts/checks.mk own-checks`, `make aging-own-checks` | the own checks of each revision (scan shift, four-state reset, SLVT share, flat timing, clock tree, idle power) |

Build outputs go to `build/`, which can be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the EDA tools that `tools/README.rst` lists with their versions and the step
each runs (synthesis, place and route, simulation, equivalence). KLayout,
OpenROAD, OpenSTA, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`) are used as installed. `rumur` (Debian package) is needed only
for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking testbench, reference model and the SRAM simulation models |
| `eco/` | the aging revision: RTL, model and bench patches, its start from the frozen floorplan and its make rules |
| `tests/cases/` | benches and inputs of the own checks |
| `tests/cells/` | behavioural models of the kit's tie cells, for simulation outside sign-off |
| `models/` | Murphi models |
| `constraints/` | SDC of both levels by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules, with the hand-off |
| `tools/` | synthesis script, tool commands, hooks and log excerpts |
| `scripts/` | own checks and the landing-check runner |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, protocol models, floorplan, clock and integration notes |
| `runs/` | the run table (`runs/README.rst`) and a record of each run that decided something |
