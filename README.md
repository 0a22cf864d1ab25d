# Gossau-BHS

Gossau-BHS is the beam-hopping multicast scheduler of a regenerative satellite
payload processor. It takes one packet descriptor per cycle from the buffer
manager, queues a pointer to it on every footprint of its multicast group in
each of eight hoppers, and at each dwell every hopper streams copies of the
picked footprint's packets to its framer. The block `bhs_top` holds eight
hardened `bhs_hopper` partitions (24 footprints and nine SRAMs each) and the
top logic between them, on a die of 531.072 x 265.536 um in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C). It ships in two revisions with the same outline and pins,
the base and the aging revision, which adds head-of-line aging to each
hopper's pick.

**Status:** release 1.2 (commit `3dbc363`) is signed off with the release bars
at both levels of both revisions (run 053). Release 1.3, a metal-only change
at the top that adds the sync-slip flag (a `slot_sync` seen off the
superframe boundary) in configurations `bhs_top-base-rev02` and
`bhs_top-aging-rev02`, is being made.

![Routed top of run 052, release 1.2's layout: hoppers 0 to 3 in the north row, 4 to 7 in the south](doc/images/top_layout.png)

## Targets and figures

The figures below are those of release 1.2, commit `3dbc363`, as its release
run 053 judged them from a clean checkout, and of the runs it cites. Run 053
found every recorded figure equal to run 052's record. Timing is at SS for
setup and FF for hold, and figures through the SRAMs rest on typical-only
views, so they are estimates. Release 1.3's figures will go in columns of
their own once its release run is made.

| Target | Bar | Base 1.2 | Aging 1.2 | Run |
|---|---|---|---|---|
| Sign-off verdict, hopper | `SIGNOFF PASS`, release bars | PASS, 18 of 18 figures equal | PASS, 19 of 19 equal | 053 |
| Sign-off verdict, top | `SIGNOFF PASS`, release bars | PASS, 19 of 19 equal | PASS, 20 of 20 equal | 053 |
| Setup slack, hopper, 1.25 ns clock | >= 0 | +130.4 ps | +130.2 ps | 053 |
| Hold slack, hopper | >= 0 | +14.7 ps | +11.9 ps | 053 |
| Setup slack, top on the hoppers' timing views | >= 0 | +107.8 ps | +82.8 ps | 053 |
| Hold slack, top | >= 0 | +11.9 ps | +11.9 ps | 053 |
| Flat timing of the die, setup / hold | >= 0 | +110.0 / +11.9 ps | +76.9 / +11.9 ps | 053 |
| Clock tree: insertion, skew over the die, skew in a hopper | <= 600 / 100 / 80 ps | 454.2 / 81.1 / 28.1 ps | 454.2 / 76.7 / 41.9 ps | 053 |
| Hopper utilization, spares counted | <= 56%, core sized for 50% | 42.7% (42.2% before spares) | 49.9% (own goal 54.0%) | 053, 048 |
| Cells at synthesis, hopper / top | size check, planned 48,000 / 28,000 | 23,951 / 5,493 | 28,836 / 5,493 | 053 |
| Static IR drop, hopper (VDD / VSS) | <= 0.5% | 0.40% / 0.38% | 0.40% / 0.38% | 053 |
| Static IR drop, top (VDD / VSS) | <= 2.5% | 2.18% / 2.37% | 2.18% / 2.37% | 053 |
| Idle power against full load | <= 15% | 14.3% | 13.9% (own goal 14.0%) | 053 |
| Bench `ingress_pct` / `copy_pct` | >= 100 / >= 99 | 100 / 100 | 100 / 100 | 053 |
| Bench `first_copy_cycles` | <= 10 | 7 | 7 | 053 |
| Bench `boost_lag_slots` | 0 | - | 0 | 053 |
| Line and branch coverage | >= 90% | check passed | check passed | 053 |
| Mutants caught, all / control, hopper | 85% / 70% | 28 of 30 / 17 of 20 | 29 of 30 / 16 of 20 | 053 |
| Mutants caught, all / control, top | 85% / 70% | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | 053 |
| Scan shift through every chain | every flop | 11 chains, 46,675 flops | 11 chains, 52,915 flops | 053 |
| Spare cells, hopper (distance to a cluster) | <= 30 um | 29 clusters, 654 cells, 16 flops (23.1 um) | the same (23.1 um) | 053 |
| Spare cells, top (distance to a cluster) | <= 50 um | 45 clusters, 998 cells, 8 flops (46.7 um) | the base top's layout | 053 |
| Outline and pins against release 1.1 | equal | 271 / 826 pins equal | 271 / 826 pins equal | 053 |

The hopper core was sized for 50% utilization when the RTL was frozen
(Gossau-BHS specification, Floorplan and RTL freeze). That 50% is the
outline's sizing, not a bar the design meets. Since release 1.2's synthesis
policy, which frees the kit's xp cells in both hoppers, the base hopper fills
42.7% of that core with its spares and 42.2% before them (runs 048, 052 and
053). The floorplan check keeps 50.0% as the base's upper limit and 54.0% as
the aging revision's, both under the specification's 56%.

The coverage check passed at all four configurations in run 053, whose
record does not give the percentage. Release 1.1 read 100% of lines and
branches at both levels (runs 045 and 046).

## Open

- The spare checks match cells to the plan by name. At the top they hold a
  spare flop only to a driven SI and a loaded QN, not to a path to a scan
  port.
- Twelve port cells of functions that the kit has only in xp sizes stay xp
  (run 048).
- The spare flops stand in four hopper clusters, so a 4-flop fix away from
  the register block, pick, copy engine and footprint lists is wired from up
  to 116.1 um (120.6 um in the aging hopper). The top's eight serve fixes
  beside its four units only (run 052).
- The top's metal-only trial was judged only on the checks that a changed `ID`
  leaves meaningful, with no DRC, IR drop or RTL check, because its RTL still
  reads 0x01 (run 054).
- A top built on a build folder without routed hopper views places against
  the placed hopper's views, and a top routed on them failed the global-route
  timing gate (setup -182.3 ps). The top's tree stage now refuses the placed
  views and asks for `make hopper-final-views`, and `make signoff` builds
  them first.
- The nine base mutant survivors (hopper 12, 27, 90, 103, 105, top 22, 99,
  104, 107) are argued from the RTL in runs 026 and 027 and proved by no
  tool. The aging survivors are their counterparts (hopper 13, 91, 105, 108,
  top 23, 101, 106, 109) and hopper 110, which opens the age gate at every
  strobe and shows only in idle power (run 045). Run 052 found the same
  survivors.
- The port latency in the interface is a condition on the neighbours' clock
  trees (DR-14), which chip integration still has to accept.
- Not covered by the whole runs: DRC ran only on the windows that the
  sign-off command draws (36 of 144 at a hopper, 292 of 1,458 at a top), 5
  registers of each hopper rest on random cycles in the RTL comparison, and
  the SRAMs have typical-only views. The hand-off SDCs name reference pins
  from the hand-off's own SPEF, which can differ from sign-off's extraction
  by a few picoseconds of latency.
- Small margins: aging idle power is 13.9% against its own 14.0%, the top's
  drop 2.37% against 2.5% in both revisions, and the aging die's flat setup
  slack of +76.9 ps is the smallest setup margin (run 053).

**Release 1.3:** its open items will be added here.

## Building and testing

The landing check `.ci/run` installs `make`, `python3` and `rsync` where they
are missing, stops if an installed tool or the ASAP7 platform under
`$FLOW_HOME` is missing (`make tools-check` among them), and then runs the test
command:

    make check

It runs the bench of both revisions under the sign-off command, the
mutants, the coverage, the flow of both levels through global placement
with the floorplan, scan and spare checks, equivalence, early sign-off of both placed
levels, scan shift, the four-state reset check and the age unit's comparison
with release 1.0, and ends with a line `N passed, N failed`. On commit
`197b0b0` it passed 19 of 19 in 549 s on a clean clone with an empty `HOME`.

    make signoff                          # every level of both revisions to GDS, sign-off recording the figures
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars, compared with the record
    make handoff                          # views of both levels and revisions in build/handoff, with MANIFEST.tsv

`make signoff` also runs the own checks and spare checks of both revisions,
the abstract comparison and the hand-off. The project needs the installed
`signoff` command, which is its sign-off. Only a `SIGNOFF PASS` verdict is
signed off, and a partial or failed run never is. The other tools, their
versions and the step each runs are in [Tools](tools/README.rst).

Build outputs go to `build/`, which can be a link to a cache folder
elsewhere.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `models/` | base RTL, testbench, reference model and Murphi models |
| `eco/` | the aging revision and the metal-only revisions as patches, with their make rules |
| `constraints/`, `flow/` | SDC by mode, and the layout scripts of both levels |
| `signoff/`, `designs/` | sign-off configurations, limits and design descriptions |
| `scripts/`, `tests/` | own checks, their inputs and cell models |
| `tools/` | all that names the installed EDA tools |
| `doc/`, `runs/` | documents and run records |

The history of releases 1.0 to 1.2 is in [Gossau-BHS releases](doc/releases.rst),
and every run is listed in [Runs](runs/README.rst).
