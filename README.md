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
0.63 V, 100 C).

![Routed top: eight hoppers in two rows of four](doc/images/top_layout.png)

**Status: signed off at full size in the base revision.** Both levels were
rebuilt from a clean build folder to GDS, and the sign-off command's whole
runs ended in `SIGNOFF PASS` at `bhs_hopper` (runs 024 and 028) and at
`bhs_top` (runs 025 and 029). The project's own checks all pass on the same layouts. The aging
revision stands only as RTL, model and bench patches, and the open items are
listed below and in `signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`).
Runs 024 and 025 built both levels and judged them on commit `460f571`. Runs
028 and 029 judged the same layouts again on commits `ac5aec2` and `dfa5f96`,
with the final bench and reference model, and runs 026 and 027 are their
mutants checks alone. The RTL last changed in `ed18bf0`; later commits changed
the bench, the reference model, the aging patches, documents and records. SRAM timing and power rest
on typical-only views, so figures through the SRAMs are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, hopper (setup slack, sign-off, extracted) | 1.25 ns, slack >= 0 | +148.7 ps | 024, Whole sign-off of the frozen hopper |
| Hold at FF, hopper | slack >= 0 | +11.8 ps | 024 |
| Clock at SS, top with the hoppers as timing views | 1.25 ns, slack >= 0 | +81.6 ps | 025, Whole sign-off of the frozen top |
| Hold at FF, top | slack >= 0 | +10.3 ps | 025 |
| Flat timing across both levels, both modes, SS and FF | slack >= 0 | setup +88.5 ps, hold +10.3 ps | 025 |
| Port budgets (bm_ 500, rel_ 560, copy_ 680, bf_ and slot_sync 625 ps, reg_ 4.0 ns) | from the mean arrival at the port registers | held by the SDC; top port registers within 11.9 ps of their mean at SS | 025 |
| Port register latency stated to the neighbours (interface, Clocks) | within 30 ps on both sides | clk 408 / 262 ps, reg_clk 123 / 83 ps at SS / FF | 025 |
| Insertion delay, clk pin to any flop, SS, late derate | <= 600 ps | 463.7 ps | 025 |
| Clock skew, die / inside a hopper | <= 100 / 80 ps | 86.1 / 39.8 ps | 025 |
| Clock-gate levels inside a hopper | <= 1 | 1 | 025 |
| Idle standard-cell power against full load | <= 15% | 13.1% (routed netlists, TT) | 025 |
| SLVT share of cells | <= 35% | 1.8% of the die (hopper 1.4%, top 8.4%) | 025 |
| Hopper utilization (scan-inserted, as the specification defines it) | 50% base, <= 56% | 50.0% | 024 (floorplan check of its build) |
| Static IR drop, hopper share | <= 0.5% | 0.40% VDD, 0.40% VSS | 024 |
| Static IR drop, top share | <= 2.5% | 2.18% VDD, 2.37% VSS | 025 |
| Descriptors accepted (bench `ingress_pct`) | >= 100 | 100 | 024, 025 |
| Copy efficiency (bench `copy_pct`) | >= 99 | 100 | 024, 025 |
| Copy rate while allocate waits for the copied bank (bench `contention_copy_pct`) | >= 99 | 100 | 024, 025 |
| Dwell start to first copy (bench `first_copy_cycles`) | <= 10 cycles | 7 | 024, 025 |
| Mutants caught, all / control, hopper | 85% / 70% | 28 of 30 / 17 of 20 | 028, Whole sign-off of the hopper on the final bench (survivors in 026) |
| Mutants caught, all / control, top | 85% / 70% | 29 of 30 / 17 of 20 | 029, Whole sign-off of the top on the final bench (survivors in 027) |
| Line and branch coverage, hopper / top | >= 90% | 100% / 100% at both (two exclusions at the top, with reasons) | 024, 025 |
| Hopper cells at synthesis | estimate 24,000 (limits plan 48,000) | 28,482 at 24 footprints | 024 |
| Top cells at synthesis | estimate 14,000 (limits plan 28,000) | 5,484 | 025 |
| DRC and LVS, hopper | clean | 0 markers in 36 of 144 windows, LVS pass | 024 |
| DRC and LVS, top | clean | 0 markers in 292 of 1,458 windows, LVS pass | 025 |
| Hopper / die outline (frozen with the RTL) | 2:1 die, channels <= 12 um | hopper 116.64 x 116.64 um, die 531.072 x 265.536 um, channels 10.08 um | 016, Top routed on the resized hopper |

## Done and open

Done:

* Specification (`doc/spec.rst`, with the RTL freeze and its outline),
  interface (`doc/interface.rst`), design review (`doc/design_review.rst`,
  DR-1 to DR-16) and the Murphi models of the release messages and of the
  hopper pipeline (`doc/protocol_models.rst`).
* RTL of both levels at full size (24 footprints per hopper, 72 SRAMs), frozen
  for the base revision. Every later RTL change needs a reason from a report,
  a review or a failing test, given in its commit.
* The reference model and the twelve-run self-checking testbench, with the
  cases of the second review: the copy rate while allocate waits for the
  copied bank (DR-13), credits across a core reset (DR-15) and resets behind
  closed clock gates (DR-16).
* Constraints of both levels by mode and the flow of both levels from
  synthesis to GDS, with scan, clock trees, routing, fill, a scripted ECO
  stage and the hand-off views. Layout pictures: `doc/images/top_layout.png`,
  `doc/images/hopper_layout.png` (made by `make top-final-picture` and
  `make hopper-final-picture PICTURE_WIDTH=360`).
* Whole sign-off runs at both levels with `SIGNOFF PASS` (runs 024 and 025,
  and again on the final bench in runs 028 and 029),
  and the own checks (flat timing, clock tree, idle power, SLVT share, scan
  shift, four-state reset, hopper utilization), all run by `make signoff`.
* Coverage and mutants in the landing checks (`make check`).

Open:

* Mutants that survived the whole runs: of the hopper's seven (run 024), two
  are now caught by new bench cases (run 026), and of the top's five (run 025)
  one is caught by reading every hopper's free counts at the end of each run
  (run 027). For the other nine the records give a reason from the RTL why no
  port can change, but no tool has proved it. The bars are met.
* The aging revision: its RTL, reference model and bench stand as patches in
  `eco/` (`make aging-rtl`, `make aging-bench`, all twelve runs pass, with the
  DR-12 cases in `test=registers`). It has not been laid out, scanned or
  signed off, and it has no sign-off configuration yet. At synthesis it
  projects to about 57% of the frozen hopper core, above the 56% allowed
  (`eco/README.rst`).
* The port latency in the interface is a condition on the neighbours' clock
  trees (DR-14). Chip integration still has to accept it.
* The planned sizes in the specification's limits are twice the cell
  estimates of the requirements (see `planned-cells` in `signoff/pending`).
* What the whole runs left out: DRC ran on the windows that the sign-off
  command draws (36 of 144 at the hopper, 292 of 1,458 at the top); 5 of
  18,155 equivalence compare points of the hopper rest on random cycles; the
  SRAMs' timing and power come from typical-only views. The top's drop is
  0.13 points inside its limit.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make check

It runs the bench under the sign-off command at both levels, the mutants, the
coverage, the hopper flow through global placement with its floorplan and scan
check (and that check on damaged layouts), equivalence of the stitched hopper
netlist with the RTL, early sign-off of both placed levels, the scan shift
through every chain and the four-state reset check, and ends with a line
`N passed, N failed`. It takes about 30 minutes on this machine.

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make bench-sim` | the twelve testbench runs in the fast and in the four-state simulator |
| `make aging-rtl`, `make aging-bench` | the aging revision's patched copy of the RTL and bench in `build/aging`, and its twelve bench runs |
| `make model` | the Murphi models of the release messages and the hopper pipeline (needs rumur) |
| `make hopper-gds`, `make top-gds` | each level from synthesis to GDS, restarting from the stage whose inputs changed |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at the hopper and the top, the project's own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, SPEF at SS and FF (and TT), netlist, the SDC of each mode and the sign-off report of both levels and both revisions in `build/handoff/REVISION/DESIGN`, with `build/handoff/MANIFEST.tsv`; it builds nothing and fails on a missing file (`handoff-base`, `handoff-aging`: one revision) |
| `make abstracts-compare` | the base and aging abstract LEFs of each level: the same outline and the same pins and port shapes (`abstracts-compare-fault`: a moved pin must fail it) |
| `make -f scripts/checks.mk own-checks` | the own checks alone (scan shift, four-state reset, SLVT share, flat timing, clock tree, idle power) |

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
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking testbench, reference model and the SRAM simulation models |
| `tests/cases/` | benches and inputs of the own checks |
| `models/` | Murphi models |
| `constraints/` | SDC of both levels by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | synthesis script, tool commands, hooks and log excerpts |
| `scripts/` | own checks and the landing-check runner |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, protocol models, floorplan and clock documents |
| `runs/` | the run table (`runs/README.rst`) and a record of each run that decided something |
