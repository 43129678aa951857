# Heathercock-NMB

Heathercock-NMB is the octree neighbor-map builder of a point-cloud accelerator's
sparse-convolution cluster. It takes a Morton-sorted tile of up to 2,048 voxel codes, builds a
pointer-free octree of the tile in SRAM, and looks up the 27 kernel neighbors of every voxel,
four lookups a cycle, each leaving the east edge 22 cycles after issue as an (offset, input
index, output index) pair. It is a flat ASAP7 block at 1.125 GHz (889 ps) with 22 SRAM macros,
an AHB-Lite register file on the fabric clock and the power-management team's droop and thermal
sensor inside.

**Release 1.1 is commit d38a30f**, the ECO of release 1.0 that adds the DROOP_PEAK register.
It is signed off: the release run, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of
d38a30f, ended in SIGNOFF PASS for release 1.0 (29 passed) and for ECO 1 (30 passed), with
nothing pending, records and rebuilt views equal, and the project's own checks passing on both
layouts (runs/release.rst). Its figures equal those of run signoff-eco-1 (commit b53c032), which
the tables below quote.

Changed since release 1.0 (specification, sections Droop peak and ECO 1):

- Register DROOP_PEAK at 0x038 holds the highest droop code that the sensor reported while it
  was enabled, and the temperature code taken with it, since the core reset or the last clear.
  A word write to it clears it through the existing clear transfer. ID reads version 2.
- Nothing else changes: ports, pins, supplies, the other registers, latency and tile time are
  those of 1.0.
- The change was made as an ECO on the routed 1.0 database (runs/eco1.rst). The frozen RTL,
  testbench and flow are unchanged and `make` still rebuilds the 1.0 database byte for byte.
  The RTL and bench changes are patches in eco/, applied to copies in build/eco1/. The ECO has
  its own sign-off configuration (signoff/nmb_eco1.toml) with the same locked limits, a
  [frozen] table that holds ports, pins, pin order, outline, placement and clock tree to the
  1.0 layout, and bounds of twice the specification's estimate on cells added and nets rerouted.
- The hand-off SDCs now stand alone, one for each mode and corner, and timing models exist for
  `shift` as well as `func`. Release 1.1's views are in views/1.1/, release 1.0's in views/1.0/.
- The 1.0 bench gained `test=reset_scan`, which catches the read-strobe mutant that survived
  in 1.0.

**Release 1.0 is commit b5438b9**, signed off by its release run (runs/release.rst, section
Release 1.0). Its layout is that of commit 4c79cf1, which every later commit rebuilds byte for
byte, and its sign-off was repeated in run signoff-9 with the same figures.

![Layout of the routed block](doc/routed.png)

The picture is the routed design of release 1.0, commit 4c79cf1 (macros blue, the sensor red in
channel 5, standard-cell rows dark with the M8 and M9 straps drawn over them). Release 1.1 adds
248 cells to it:

![Cells of ECO 1](doc/eco1.png)

ECO 1's cells in yellow (run eco-5), most of them in the channel of level 6 beside the register
file at the north edge.

## Targets and results

Runs are listed in runs/runs.rst. The sign-off figures of record are in runs/signoff.csv.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| tile time, full 2,048-voxel tile | 16,500 cycles | 15,900 cycles | 15,900 cycles |
| lookup latency, fixed | at most 23 cycles, spread 0 | 22 cycles, spread 0 | 22 cycles, spread 0 |
| setup at 889 ps, SS with OCV, both modes | slack not negative | +85.1 ps | +85.1 ps |
| hold at SS and FF, both modes | slack not negative | +12.5 ps | +13.0 ps |
| sensor interface, SS and FF, both modes | slack not negative | setup +480.8 ps, hold +30.5 ps (`make timing-corners`, 4c79cf1) | setup +481.1 ps, hold +30.7 ps (`make timing-corners TIMING_RESULTS=$(ECO_RESULTS)`, eco-5) |
| DRC, LVS with VDD, VSS and VDD_SNS | clean | clean (DRC on 130 of 648 windows) | clean (the same sample) |
| static IR drop, VDD | 3% | 1.99% (13.9 mV) | 2.02% (14.2 mV) |
| static IR drop, VSS | 3% | 2.49% (17.4 mV) | 2.49% (17.4 mV) |
| static IR drop, VDD_SNS | 2% | 0.27% (1.87 mV) | 0.27% (1.87 mV) |
| VDD_SNS reaches only the sensor | held | held | held |
| sensor in the middle third, halo, no signal on M1 to M4 over it | held | held | held |
| starting utilization, outline 2:1 | 53%, 2:1 | 53.00%; die 352.08 x 176.04 um (61,980 um2) | the same outline, held by [frozen] |
| SLVT share | at most 35% of cells | 5.4% | 5.3% |
| placed cells | about 50,000 | 33,670 (runs/lane_count.rst) | 33,857 |
| scan chains | 16, one clock each | 16, 7,756 flops, shift clean | 16, 7,803 flops, shift clean |
| no unknown control output after reset | held | 0 unknown samples, RTL and routed netlist | 0, patched RTL and routed netlist |
| mutants, coverage | 85% and 70%, 90% | 28 of 30 and 20 of 20; lines and branches 100% | 28 of 30 and 20 of 20; 100% |
| ECO cells added, nets rerouted | at most 520 and 800 (twice the estimate) | | 248 and 561 |
| power, workload | (figure) | 65.4 mW, an estimate | 65.4 mW, an estimate |

The 1.0 column comes from the release 1.0 run (mutants and coverage from runs mutants-2 and
coverage with `test=reset_scan`, runs/mutants.rst), the 1.1 column from signoff-eco-1 and the
own checks on its layout. Figures that rest on the SRAMs' typical-only views (every path
through a macro, macro power and IR drop) are estimates.

## Status

Closed:

- Specification, interface and review table (doc/), the reference model and the full RTL at
  four lanes, with its self-checking testbench. The RTL is frozen at commit deb3433.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, pins, scan swap and
  stitching, placement with timing repair, a clock tree shaped from the floorplan, routing,
  timing repair on the extracted routed wires, fill and the GDS merge.
- The static drop on VSS (runs/ir_drop.rst), the clock tree (runs/clock_tree.rst) and the
  post-route repair (runs/route_repair.rst).
- Hand-off views (`make handoff`): GDS, netlist, SPEF, a LEF abstract, and for `func` and
  `shift` at SS and FF a timing model and an SDC that stands alone, read back as two instances
  (run record Hand-off views). The release 1.0 abstract, models and SDCs are committed in
  views/1.0/ and sign-off holds them to the rebuilt ones.
- Integration notes (doc/integration.rst).
- The whole sign-off with the release bars (release run, b5438b9 on the layout of 4c79cf1):
  SIGNOFF PASS, 30 checks passed, none pending, and every project check passed.
- ECO 1 (release 1.1): the patches in eco/, the cone plan (scripts/eco_cones.py), the ECO stage
  on the routed 1.0 database (flow/eco_patch.tcl, flow/eco.mk) with post-route repair that keeps
  every start cell, its sign-off configuration with [frozen] and the bounds on the change, and
  its bench and model patch covering DROOP_PEAK (runs/eco1.rst, runs/mutants.rst). signoff-eco-1
  passed 30 checks and the own checks passed on its layout. `make signoff` runs both releases.
- The release review's findings: `test=reset_scan` catches mutant 24; the hand-off SDCs stand
  alone; `shift` has timing models at SS and FF, held to the rebuilt ones like the others.

Open (no check fails; these are weaknesses and limits of what was checked):

- Two mutants of the default draw survive (runs/mutants.rst), which no legal stimulus can show.
  Extra draws (seeds 2 and 3) left survivors in 1.0 logic that are listed there but not
  answered, among them lane 0's read register reset, which `test=reset_scan` does not reach.
- The ECO's nets rerouted (561) came out 40% above the specification's estimate of 400, within
  the bound of 800; the estimate left out the router's rewiring of neighbours.
- The ECO's bench runs its two new scenarios after the alarm and core-reset runs, because the
  bench has twelve runs. Gate-level simulation of the new scenarios ran only inside sign-off's
  gatesim check. A clear written right after `rst_n` has no known edge and is checked only for
  its outcome.
- DRC ran on 130 of the die's 648 windows; LVS traced metal to the cells' pins with no device
  extraction, because the kit has no LVS deck.
- Every path through an SRAM, the macro power and the drop rest on the SRAMs' typical-only
  views. Both SPEFs come from the platform's single extraction model.
- Capture (`scan_mode` high, `scan_en` low) is not timed.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the same lock,
design and bench checks on ECO 1's patched sources, the flow to placement, the floorplan and cell
checks, equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF.

`make signoff` rebuilds everything from the committed files: the 1.0 flow to GDS, ECO 1 on its
routed database, the hand-off views of both releases, then the whole sign-off of release 1.0
(signoff/nmb.toml) and the project's own checks on its layout, and the whole sign-off of ECO 1
(signoff/nmb_eco1.toml) and the own checks on the ECO layout. `SIGNOFF_ARGS=--release` applies
the release bars. The own checks of a layout read only that layout: `make own-checks` the 1.0
layout, `make own-checks-eco1` the ECO's, whose floorplan check takes only the starting
utilization from the placed DEF of 1.0, and `make own-checks-r12` that of release 1.2. `make handoff` builds and reads back the views of release 1.2 from its
layout (`R12_RESULTS`) in build/handoff/, `make handoff-1.1` release 1.1's in build/handoff-1.1/
and `make handoff-1.0` release 1.0's in build/handoff-1.0/, each with the mode SDCs of its
release (flow/handoff.mk). The ECO's stages are `eco-sources`, `eco-synth`, `eco-plan`,
`eco-route` and `eco-final-def` (flow/eco.mk). `make hold-buffers` counts
the hold buffers of a layout by cause and by the stage that added them, and fails above
`HOLD_BUFFERS_MAX`, release 1.2's bound. It fails on both released layouts (run record Hold
buffers by cause and stage).

The project needs the machine's `signoff` command, the sign-off of record: only its
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation and equivalence
run on the team's tools; tools/README.rst names them, their versions and which runs each step.
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, Z3 (the ECO's cone comparison)
and `patch` come with the machine.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and testbench |
| views/ | hand-off views by release (views/1.0/, views/1.1/), sensor views, SRAM simulation models |
| eco/ | ECO 1's RTL and bench patches and its design file |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and hooks: outline, floorplan, grid, pins, scan, clock tree, repair, hand-off |
| tools/ | the tool layer: make includes, synthesis script, equivalence job |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |
