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

**Status:** release 1.3 (commit `eed3cfa`) is the last release signed off
with the release bars at all six configurations (run 056). It adds the
sync-slip flag (`SLOT_STATUS` bit 8, a `slot_sync` seen off the superframe
boundary) and the revision byte 0x02 to both revisions' tops in metal alone,
on release 1.2's base layers. The hoppers are release 1.2's. The history of
releases 1.0 to 1.3 is in [Gossau-BHS releases](doc/releases.rst).

Since then (commits `c2a5037` to `9148fcf`, run 057, working build): the
size check plans 24,000 cells a hopper and 14,000 at the top; the slot unit
steps the superframe count in the cycle in which the slot index returns to
0, so a `SLOT_STATUS` read never shows index 0 with the count of the
superframe before (test `slot_restart`, a patch beside the testbench); the
top is laid out again in both revisions and revision 0x02's edit is derived
again on it. On commit `8cfa7bd`, `make signoff` in an empty build folder
ended in `SIGNOFF PASS` at all six configurations without the release bars
and wrote the record (run 058). The release run with the release bars on a
clean clone of that commit has not finished, so this state is **not signed
off**: see Open, Release 1.4.

![Routed top of run 058, the new top's base layers: hoppers 0 to 3 in the north row, 4 to 7 in the south](doc/images/top_layout.png)

## Targets and figures

The figures are those of release 1.3, commit `eed3cfa`, as its release run
056 judged them from a clean clone with an empty build folder. The run
compared every recorded figure with the record (runs 052 and 055) and found
every one equal. The tops are the edited tops of configurations
`bhs_top-base-rev02` and `bhs_top-aging-rev02`. Timing is at SS for setup
and FF for hold, and figures through the SRAMs rest on typical-only views,
so they are estimates.

| Target | Bar | Base 1.3 | Aging 1.3 | Run |
|---|---|---|---|---|
| Sign-off verdict, hopper | `SIGNOFF PASS`, release bars | PASS, 18 of 18 figures equal | PASS, 19 of 19 equal | 056 |
| Sign-off verdict, edited top (rev02) | `SIGNOFF PASS`, release bars, frozen base layers | PASS, 19 of 19 equal | PASS, 20 of 20 equal | 056 |
| Frozen against release 1.2's routed top | base layers, pins, outline unchanged | 0 cells added, removed, resized or moved | the same | 056 |
| Setup slack, hopper, 1.25 ns clock | >= 0 | +130.4 ps | +130.2 ps | 056 |
| Hold slack, hopper | >= 0 | +14.7 ps | +11.9 ps | 056 |
| Setup slack, top on the hoppers' timing views | >= 0 | +107.1 ps | +83.2 ps | 056 |
| Hold slack, top | >= 0 | +12.1 ps | +12.1 ps | 056 |
| Flat timing of the die, setup / hold | >= 0 | +110.3 / +12.1 ps | +76.9 / +12.1 ps | 056 |
| Clock tree: insertion, skew over the die, skew in a hopper | <= 600 / 100 / 80 ps | 454.8 / 81.0 / 28.1 ps | 454.8 / 76.6 / 41.9 ps | 056 |
| Hopper utilization, spares counted | <= 56% | 42.7% of a core sized for 50% (below) | 49.9% (own goal 54.0%) | 056, 048 |
| Cells at synthesis, hopper / top | size check, planned 24,000 / 14,000 (release 1.3 was judged against 48,000 / 28,000) | 23,951 / 5,519 | 28,836 / 5,519 | 056 |
| Static IR drop, hopper (VDD / VSS) | <= 0.5% | 0.40% / 0.38% | 0.40% / 0.38% | 056 |
| Static IR drop, top (VDD / VSS) | <= 2.5% | 2.18% / 2.37% | 2.18% / 2.37% | 056 |
| Idle power against full load | <= 15% | 14.3% | 13.9% (own goal 14.0%) | 056 |
| Bench `ingress_pct` / `copy_pct`, `test=workload` (one member descriptor in 16, two footprints in each hopper, half a token a cycle) | >= 100 / >= 99 | 100 / 100 | 100 / 100 | 056 |
| Bench `first_copy_cycles` | <= 10 | 7 | 7 | 056 |
| Bench `boost_lag_slots` | 0 | - | 0 | 056 |
| Bench `slip_cases` / `slip_misses` (revision 0x02) | 6 / 0 | 6 / 0 | 6 / 0 | 056 |
| Line and branch coverage, hopper and top | >= 90% | 100% / 100% at both | 100% / 100% at both | 056 |
| Mutants caught, all / control, hopper | 85% / 70% | 28 of 30 / 17 of 20 | 29 of 30 / 16 of 20 | 056 |
| Mutants caught, all / control, top | 85% / 70% | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | 056 |
| Scan shift through every chain | every flop | 11 chains, 46,675 flops | 11 chains, 52,915 flops | 056 |
| Spare cells, hopper (distance to a cluster) | <= 30 um | 29 clusters, 654 cells, 16 flops (23.1 um) | the same (23.1 um) | 056 |
| Spare cells, top (distance to a cluster) | <= 50 um | 45 clusters, 998 cells, 8 flops (46.7 um), 25 taken by revision 0x02 | the base top's layout | 056 |
| Top outline and pins against release 1.2, and base against aging | equal | 826 pins equal | 826 pins equal; hoppers 271 pins equal | 056 |
| Mask layers that differ from release 1.2 | metal and vias only | M2 to M7, V1 to V6 | M2 to M7, V1 to V6 | 056 |

The hopper core was sized for 50% utilization when the RTL was frozen
(Gossau-BHS specification, Floorplan and RTL freeze). That 50% is the
outline's sizing, not a bar the design meets. Since release 1.2's synthesis
policy, which frees the kit's xp cells in both hoppers, the base hopper fills
42.7% of that core with its spares and 42.2% before them (runs 048, 052, 053
and 056). The floorplan check keeps 50.0% as the base's upper limit and
54.0% as the aging revision's, both under the specification's 56%.

The change of release 1.3 is derived from the patched RTL by script and
mapped onto 20 spare gates, 4 spare buffers and one spare flop of the top
(Gossau-BHS specification, Revision 0x02: sync slips in metal). The picture
shows the 45 nets that the edit rewired on the new base top (`make
rev02-picture`, run 058):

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
  strobe and shows only in idle power (run 045). Runs 052, 055 and 056 found the same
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
  slack of +76.9 ps is the smallest setup margin (run 056).

Release 1.4 (not signed off, run 057 in the working build):

- Both hoppers, rebuilt unchanged, ended in `SIGNOFF PASS` (without the
  release bars) against the new size bar: 23,951 and 28,836 cells at
  synthesis against 36,000 (run 057).
- Run 058 (`make signoff`, commit `8cfa7bd`): `SIGNOFF PASS` at all six
  configurations without the release bars, the record written. Setup / hold
  on the hoppers' views at the edited tops: +100.9 / +11.8 ps (base) and
  +35.0 / +11.8 ps (aging, down from +83.2 ps in release 1.3). The release
  run has not finished.
- The first edit of revision 0x02 on the new top failed the electrical
  check (slew 0.415 ns against 0.32 at 10 pins): patch gates read nets of
  the routed top 132 to 176 um from their drivers. The edit now taps such
  nets with spare buffers (three taps, 45 nets rewired).
- The new top needs a full mask set in both revisions; revision 0x02 then
  differs from it in M2 to M7 and V1 to V6 (run 057).
- The register block's spare cluster keeps one flop and 14 gates after
  revision 0x02.
- `slot_restart` samples `SLOT_STATUS` at a fixed offset in each register
  access and takes the held values from the reference model; it covers
  superframes of 3 to 5 slots, not of one slot, and no reset, settings
  change or count wrap during its reads.

Release 1.3:

- Revision 0x02 needs new masks for M2 to M7 and V1 to V6 in both
  revisions (run 056). The router also moved wires of nets next to the 60
  rewired ones, which the frozen check counts as 173 (base) and 188 (aging)
  rerouted nets.
- The register block's spare cluster keeps one flop and ten gates after
  revision 0x02. The next fix there of more than that takes gates from
  the grid clusters around it, up to about 65 um away, with spare buffers
  as repeaters.
- No mutant that the sign-off command drew lay in the new logic (runs 055
  and 056). Eight hand mutants of it each failed a run of the patched bench,
  on scratch copies, outside the sign-off command.
- The bench does not place a `slot_sync` in the cycle of a clearing write or
  of a `SLOT_CTRL` write, since neither cycle shows at the ports, nor in the
  first 15 cycles of a slot, where the interface leaves the behaviour open.
- The derivation pairs nets of the two netlists by random simulation.
  Sign-off's equivalence and RTL checks then proved the edited netlists, and
  a wrong pairing would have failed there, not in the derivation.
- The scan-shift own check of the edited tops reads release 1.2's stitched
  netlist, since the edit leaves every scan connection as stitched.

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
`HOME` and nothing else running. On commit `9148fcf` (run 057) it passed
22 of 22 on a clean clone with an empty `HOME`, beside two hopper sign-offs.

    make signoff                          # the layouts of both levels, the revision 0x02 edit on both tops, all six sign-offs
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars, compared with the record
    make handoff                          # views of both levels and revisions in build/handoff, with MANIFEST.tsv

`make signoff` also runs the own checks and spare checks of both revisions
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

The history of releases 1.0 to 1.2 is in [Gossau-BHS releases](doc/releases.rst),
and every run is listed in [Runs](runs/README.rst).
