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

**Status:** release 1.4 (commit `8cfa7bd`) is signed off with the release
bars at all six configurations (release run 059, from a clean clone with an
empty build folder). It fixes the slot unit: the superframe count of
`SLOT_STATUS` steps in the cycle in which the slot index returns to 0, so a
read never shows index 0 with the count of the superframe before (test
`slot_restart`, a patch beside the testbench). The top is laid out again in
both revisions, and revision 0x02 (the sync-slip flag and the revision byte
0x02 of release 1.3) is made again in metal on the new base top. The size
check plans 24,000 cells a hopper and 14,000 at the top. The hoppers are
release 1.2's layouts. The history of releases 1.0 to 1.4 is in
[Gossau-BHS releases](doc/releases.rst).

![Routed top of run 058, release 1.4's base layers: hoppers 0 to 3 in the north row, 4 to 7 in the south](doc/images/top_layout.png)

## Targets and figures

The figures are those of release 1.4, commit `8cfa7bd`, as its release run
059 judged them from a clean clone with an empty build folder; the run
compared every recorded figure with the record that run 058 wrote and found
every one equal. The own checks' figures (flat timing, clock tree, idle
power, scan, spares) are those of run 059 as well. The tops are the edited
tops of configurations `bhs_top-base-rev02` and `bhs_top-aging-rev02`. Timing
is at SS for setup and FF for hold, and figures through the SRAMs rest on
typical-only views, so they are estimates.

| Target | Bar | Base 1.4 | Aging 1.4 | Run |
|---|---|---|---|---|
| Sign-off verdict, hopper | `SIGNOFF PASS`, release bars | PASS, 18 of 18 figures equal | PASS, 19 of 19 equal | 059 |
| Sign-off verdict, routed top and edited top (rev02) | `SIGNOFF PASS`, release bars; the edited top with frozen base layers | PASS / PASS, every figure equal | PASS / PASS, every figure equal | 059 |
| Frozen against release 1.4's routed top | base layers, pins, outline unchanged | 0 cells added, removed, resized or moved | the same | 059 |
| Setup slack, hopper, 1.25 ns clock | >= 0 | +130.4 ps | +130.2 ps | 059 |
| Hold slack, hopper | >= 0 | +14.7 ps | +11.9 ps | 059 |
| Setup slack, edited top on the hoppers' timing views | >= 0 | +100.9 ps | +35.0 ps | 059 |
| Hold slack, edited top | >= 0 | +11.8 ps | +11.8 ps | 059 |
| Flat timing of the die, setup / hold | >= 0 | +90.5 / +11.3 ps | +44.7 / +11.3 ps | 059 |
| Clock tree: insertion, skew over the die, skew in a hopper | <= 600 / 100 / 80 ps | 435.7 / 67.0 / 28.1 ps | 435.7 / 62.5 / 41.9 ps | 059 |
| Hopper utilization, spares counted | <= 56% | 42.7% of a core sized for 50% (below) | 49.9% (own goal 54.0%) | 059 |
| Cells at synthesis, hopper / edited top | size check at most 36,000 / 21,000, planned 24,000 / 14,000 | 23,951 / 5,522 | 28,836 / 5,522 | 059 |
| Static IR drop, hopper (VDD / VSS) | <= 0.5% | 0.40% / 0.38% | 0.40% / 0.38% | 059 |
| Static IR drop, top (VDD / VSS) | <= 2.5% | 2.18% / 2.37% | 2.18% / 2.37% | 059 |
| Idle power against full load | <= 15% | 14.4% | 14.0% (own goal 14.0%) | 059 |
| Bench `ingress_pct` / `copy_pct`, `test=workload` (one member descriptor in 16, two footprints in each hopper, half a token a cycle) | >= 100 / >= 99 | 100 / 100 | 100 / 100 | 059 |
| Bench `first_copy_cycles` | <= 10 | 7 | 7 | 059 |
| Bench `boost_lag_slots` | 0 | - | 0 | 059 |
| Bench `slip_cases` / `slip_misses` (revision 0x02) | 6 / 0 | 6 / 0 | 6 / 0 | 059 |
| Line and branch coverage, hopper and top | >= 90% | 100% / 100% at both | 100% / 100% at both | 059 |
| Mutants caught, all / control, hopper | 85% / 70% | 28 of 30 / 17 of 20 | 29 of 30 / 16 of 20 | 059 |
| Mutants caught, all / control, edited top | 85% / 70% | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | 059 |
| Scan shift through every chain | every flop | 11 chains, 46,675 flops | 11 chains, 52,915 flops | 059 |
| Spare cells, hopper (distance to a cluster) | <= 30 um | 29 clusters, 654 cells, 16 flops (23.1 um) | the same (23.1 um) | 059 |
| Spare cells, top (distance to a cluster) | <= 50 um | 47 clusters, 1,042 cells, 8 flops (48.7 um), 16 taken by revision 0x02 | the base top's layout | 059 |
| Top outline and pins, base against aging and routed against edited | equal | 826 pins equal | 826 pins equal; hoppers 271 pins equal | 059 |
| Mask layers of revision 0x02 that differ from release 1.4's routed top | metal and vias only | M2 to M7, V1 to V6 | M2 to M7, V1 to V6 | 059 |

The hopper core was sized for 50% utilization when the RTL was frozen
(Gossau-BHS specification, Floorplan and RTL freeze). That 50% is the
outline's sizing, not a bar the design meets. Since release 1.2's synthesis
policy, which frees the kit's xp cells in both hoppers, the base hopper fills
42.7% of that core with its spares and 42.2% before them (runs 048, 052, 053,
056 and 059). The floorplan check keeps 50.0% as the base's upper limit and
54.0% as the aging revision's, both under the specification's 56%.

Revision 0x02's change is derived from the patched RTL by script and, on
release 1.4's routed top, mapped onto 11 spare gates, four spare buffers and
one spare flop (Gossau-BHS specification, Revision 0x02: sync slips in
metal). Three of the buffers tap nets of the routed top that a patch gate
reads more than 50 um from their drivers. The picture shows the 45 nets that
the edit rewired on the base top (`make rev02-picture`, run 058):

![The edit of revision 0x02 on the base top: rewired nets in green over the register block's channel and the strip beside hopper 1](doc/images/top_rev02_edit.png)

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
- A top built on a build folder without routed hopper views places against
  the placed hopper's views, and a top routed on them failed the global-route
  timing gate (setup -182.3 ps). The top's tree stage now refuses the placed
  views and asks for `make hopper-final-views`, and `make signoff` builds
  them first.
- The nine base mutant survivors (hopper 12, 27, 90, 103, 105, top 22, 99,
  104, 107) are argued from the RTL in runs 026 and 027 and proved by no
  tool. The aging survivors are their counterparts (hopper 13, 91, 105, 108,
  top 23, 101, 106, 109) and hopper 110, which opens the age gate at every
  strobe and shows only in idle power (run 045). Runs 052, 055, 056, 058
  and 059 found the same survivors.
- The port latency in the interface is a condition on the neighbours' clock
  trees (DR-14), which chip integration still has to accept.
- Not covered by the whole runs: DRC ran only on the windows that the
  sign-off command draws (36 of 144 at a hopper, 292 of 1,458 at a top), 5
  registers of each hopper rest on random cycles in the RTL comparison, and
  the SRAMs have typical-only views. The hand-off SDCs name reference pins
  from the hand-off's own SPEF, which can differ from sign-off's extraction
  by a few picoseconds of latency.
- Small margins (run 059): aging idle power is 14.0% against its own
  14.0%, the top's drop 2.37% against 2.5% in both revisions, and the aging
  die's flat setup slack of +44.7 ps (+35.0 ps at the edited aging top on
  the hoppers' views) is the smallest setup margin. The aging top's setup
  slack fell from +83.2 ps in release 1.3 to +35.0 ps with the new top's
  layout; its worst paths have not been studied.

Release 1.4:

- The new top needs a full mask set in both revisions; revision 0x02 then
  differs from it in M2 to M7 and V1 to V6 (run 059). The router also moved
  wires of nets next to the 45 rewired ones, which the frozen check counts as
  103 rerouted nets in each revision.
- The derivation taps each net of the routed top that a patch gate reads
  more than 50 um from its driver with the spare `BUFx2` nearest the driver
  (three taps); it does not size a tap for its load.
- The register block's spare cluster keeps one flop and 14 gates after
  revision 0x02.
- `slot_restart` samples `SLOT_STATUS` at a fixed offset in each register
  access and takes the held values from the reference model; it covers
  superframes of 3 to 5 slots, not of one slot, and no reset, settings
  change or count wrap during its reads.
- The top's abstracts were compared base against aging and routed against
  edited (826 pins equal), not with release 1.3's build; the floorplan and
  pin scripts are unchanged since release 1.3.

Revision 0x02, since release 1.3:

- No mutant that the sign-off command drew lay in the new logic (runs 055
  and 056). Eight hand mutants of it each failed a run of the patched bench,
  on scratch copies, outside the sign-off command.
- The bench does not place a `slot_sync` in the cycle of a clearing write or
  of a `SLOT_CTRL` write, since neither cycle shows at the ports, nor in the
  first 15 cycles of a slot, where the interface leaves the behaviour open.
- The derivation pairs nets of the two netlists by random simulation.
  Sign-off's equivalence and RTL checks then proved the edited netlists, and
  a wrong pairing would have failed there, not in the derivation.
- The scan-shift own check of the edited tops reads the routed top's
  stitched netlist, since the edit leaves every scan connection as stitched.

## Building and testing

The landing check `.ci/run` installs `make`, `python3` and `rsync` where they
are missing, stops if an installed tool or the ASAP7 platform under
`$FLOW_HOME` is missing (`make tools-check` among them), and then runs the test
command:

    make check

It runs the bench of both revisions and of both revision 0x02
configurations under the sign-off command, the mutants of the base and of
the patched RTL, the coverage, the flow of both levels through global
placement with the floorplan, scan and spare checks, equivalence, early
sign-off of both placed levels, scan shift, the four-state reset check and
the age unit's comparison with release 1.0, and ends with a line `N passed,
N failed`. On commit `450c92e` it failed 2 of 22: `function-top-rev02` and
`mutants-rev02` rebuilt revision 0x02's patched copy side by side in one
staging folder. Since `08f0133` each copy stages in a folder of its own and
`make check` makes the patched copies once before the chains start. On
commit `08f0133` it passed 22 of 22 in 617 s on a clean clone with an empty
`HOME` and nothing else running. On commit `bd94a54` (release 1.4's
commit `8cfa7bd` with the run records, README and pictures of run 058) it
passed 22 of 22 on a clean clone with an empty `HOME`, beside the last
chains of release run 059.

    make signoff                          # the layouts of both levels, the revision 0x02 edit on both tops, all six sign-offs
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars, compared with the record
    make handoff                          # views of both levels and revisions in build/handoff, with MANIFEST.tsv

`make signoff` took 105 minutes on 15 cores in an empty build folder (run
058). Each hopper's sign-off runs ahead of its tops, whose levels, power and
IR checks read the hopper's report. It also runs the own checks and spare checks of both revisions
on the routed and on the edited tops, compares the edited tops' abstracts
and GDS layers with the routed tops', and hands off the edited tops. `make rev02-patch` derives the gate-level change alone. The project needs the installed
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

The history of releases 1.0 to 1.4 is in [Gossau-BHS releases](doc/releases.rst),
and every run is listed in [Runs](runs/README.rst).
