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

**Status: not signed off.** Both levels are routed and streamed to GDS at full
size. The whole sign-off run of the top did not reach its verdict, and the
open items are listed below and in `signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`), made
on RTL of commit `a4c9103`, the last change that reached a netlist. Later
commits changed assertions, checks, configurations and documents. The bench
figures are those of the landing checks of this commit. SRAM timing and
power rest on typical-only views, so figures through the SRAMs are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, hopper (setup slack, sign-off, extracted) | 1.25 ns, slack >= 0 | +160.2 ps | 015, Hopper final layout and whole sign-off |
| Hold at FF, hopper | slack >= 0 (10 ps uncertainty) | +10.2 ps | 015 |
| Clock at SS, top with the hoppers as timing views | 1.25 ns, slack >= 0 | +43.5 ps | 017, Whole sign-off of the routed top |
| Hold at FF, top | slack >= 0 | +13.2 ps | 017 |
| Flat timing across both levels, SS and FF | slack >= 0 | setup -31.0 ps, hold -18.9 ps (miss) | 021, Flat timing and clock tree of the routed die |
| Port budgets (bm_ 500, rel_ 560, copy_ 680, bf_ and slot_sync 625 ps, reg_ 4.0 ns) | as the limits give | held by the SDC, sign-off sdc passes | 017 |
| Insertion delay, clk pin to any flop, SS, late derate | <= 600 ps | 453.9 ps | 021 |
| Clock skew, die / inside a hopper | <= 100 / 80 ps | 84.9 / 27.1 ps | 021 |
| Idle standard-cell power against full load | <= 15% | 4.8% (synthesized netlists, no clock tree; estimate) | 018, Idle power after coarse gating |
| SLVT share of cells | <= 35% | 2.0% of the die (hopper 1.5%, top 10.8%) | 021 |
| Hopper utilization (scan-inserted, as the specification defines it) | 50% base, <= 56% | 49.9% | 005, Hopper at FOOTPRINTS 24 |
| Static IR drop, hopper share | <= 0.5% | 0.58% on VDD (miss) | 015 |
| Static IR drop, top share | <= 2.5% | 0.32% VDD, 0.40% VSS | 017 |
| Descriptors accepted (bench `ingress_pct`) | >= 100 | 100 | landing checks |
| Copy efficiency (bench `copy_pct`) | >= 99 | 100 | landing checks |
| Dwell start to first copy (bench `first_copy_cycles`) | <= 10 cycles | 7 | landing checks |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 17 | 019, Mutants of the top against the bench |
| Line and branch coverage | >= 90% | 100% / 100% (two exclusions with reasons) | 020, Line and branch coverage of the top |
| Hopper cells at synthesis | estimate 24,000 (limits plan 48,000) | 28,405 at 24 footprints | 005 |
| Top cells at synthesis | estimate 14,000 (limits plan 28,000) | 5,452 | 006, Top placed on the hopper's views |
| DRC and LVS, hopper | clean | DRC 0, LVS pass | 015 |
| DRC, top | clean | 2,598 markers in the top grid above M7 in 81 of 292 windows (miss, run stopped) | 017 |
| Hopper / die outline | 2:1 die, channels <= 12 um | hopper 116.64 x 116.64 um, die 531.072 x 265.536 um, channels 10.08 um | 016, Top routed on the resized hopper |

## Done and open

Done:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review (`doc/design_review.rst`, DR-1 to DR-11) and the Murphi models of the
  release messages and of the hopper pipeline (`doc/protocol_models.rst`). The
  models were written at the same time as the first RTL, not ahead of it.
* RTL of both levels at full size (24 footprints per hopper, 72 SRAMs), the
  reference model and the twelve-run self-checking testbench, with mutants and
  coverage over the bars.
* Constraints of both levels by mode, and the flow of both levels from
  synthesis to GDS, with scan, clock trees, routing, fill and a scripted ECO
  stage. Layout pictures: `doc/images/top_layout.png`,
  `doc/images/hopper_layout.png` (made by `make top-final-picture` and
  `make hopper-final-picture PICTURE_WIDTH=360`).
* The landing checks (`make check`) and the own checks
  (`make -f scripts/checks.mk own-checks`).
* One whole sign-off run at the hopper (SIGNOFF FAIL) and one at the top,
  stopped in DRC before its verdict.

Open:

* Sign-off misses in `signoff/pending`: the hopper's static drop at the bitmap
  macros, the top grid's M7 to M8 vias (DRC), the levels and record checks,
  and flat timing.
* The hopper's whole run also failed gatesim (an assertion that fired before
  the hopper's synchronous reset arrived), mutants (the hopper was tested by
  the workload run alone) and structure (unread `rb_wdata[31:24]`). Each has
  been answered since (assertions wait for the first reset, all twelve runs,
  an `[[allow]]` entry with its reason). A separate `--only gatesim` run on
  the same hopper layout passed after the assertion change. The next whole run
  must confirm the rest. The top's whole run also failed crossings (entries added, and the check
  now passes on its own) and gatesim (the same assertion).
* The idle-power figure must be measured again on the routed netlists.
* RTL freeze is not declared yet. The outline that the 50% utilization gives is
  a hopper die of 116.64 x 116.64 um and a top die of 531.072 x 265.536 um.
* The aging revision (patch in `eco/`, rebuilt in the frozen floorplan with its
  own sign-off configuration) is not started.
* A make target that collects the hand-off views (GDS, LEF, Liberty, netlist,
  SPEF, SDC) of both levels in one folder is not written yet. The views are
  built by the flow targets.
* The planned sizes in the specification's limits are twice the cell estimates
  of the requirements (see `planned-cells` in `signoff/pending`).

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
| `make model` | the Murphi models of the release messages and the hopper pipeline (needs rumur) |
| `make hopper-gds`, `make top-gds` | each level from synthesis to GDS, restarting from the stage whose inputs changed |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at the hopper and the top, and the project's own checks |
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
