# Heathercock-NMB

Heathercock-NMB is the octree neighbor-map builder of a point-cloud accelerator's
sparse-convolution cluster. It takes a Morton-sorted tile of up to 2,048 voxel codes, builds a
pointer-free octree of the tile in SRAM, and looks up the 27 kernel neighbors of every voxel,
four lookups a cycle, each leaving the east edge 22 cycles after issue as an (offset, input
index, output index) pair. It is a flat ASAP7 block at 1.125 GHz (889 ps) or 1.25 GHz (800 ps)
with 22 SRAM macros, an AHB-Lite register file on the fabric clock and the power-management
team's droop and thermal sensor inside.

The block comes in two speed grades, the same function, abstract, pins and supplies at two core
clocks. Release 1.6 is the current release: one layout signed off as both grades. Its figures
come from the sign-off runs signoff-r16-1 and signoff-r16-889-1 of the layout built at commit
c6b3068 (final DEF c8401140), which every later commit rebuilds byte for byte.

| grade | release | commit | signed off by | power, workload | setup / hold | drop VDD, VSS, VDD_SNS |
|---|---|---|---|---|---|---|
| both, 1.25 GHz (800 ps) | 1.6 | 828e6ff | release run of 828e6ff (runs/release.rst), figures of signoff-r16-1, layout of c6b3068 | 67.5 mW (goal 70.0) | +7.6 / +11.4 ps | 1.84, 2.33, 0.27% |
| both, 1.125 GHz (889 ps) | 1.6 | 828e6ff | release run of 828e6ff (runs/release.rst), figures of signoff-r16-889-1, the same layout | 61.0 mW (goal 62.5) | +96.6 / +11.4 ps | 1.66, 2.10, 0.27% |
| both, 1.25 GHz (800 ps) | 1.5, metal-only | dd815e3 | release run of dd815e3 (runs/release.rst), figures of signoff-r15-1, layout of 47f254a | 67.9 mW (goal 70.0) | +59.2 / +12.2 ps | 1.89, 2.79, 0.27% |
| both, 1.125 GHz (889 ps) | 1.5, metal-only | dd815e3 | the same run, figures of signoff-r15-889-1 | 61.4 mW (goal 62.5) | +148.2 / +12.2 ps | 1.70, 2.52, 0.27% |
| both, 1.25 GHz (800 ps) | 1.4 | 405a095 | release run of 405a095, figures of signoff-r14-9, layout of c434bbc | 67.9 mW (goal 70.0) | +59.3 / +12.1 ps | 1.89, 2.79, 0.27% |
| both, 1.125 GHz (889 ps) | 1.4 | 405a095 | the same run, figures of signoff-r14-889-9 | 61.4 mW (goal 62.5) | +148.3 / +12.1 ps | 1.70, 2.52, 0.27% |
| 1.25 GHz (800 ps) | 1.3 | 741aa08 | release run of 741aa08, figures of signoff-r13-2, layout of a46146e | 67.4 mW (goal 70.0) | +45.7 / +12.6 ps | 1.89, 2.97, 0.27% |
| 1.125 GHz (889 ps) | 1.2 | 2731839 | release run of 2731839, figures of signoff-r12-2, layout of b0f779e | 61.4 mW | +64.2 / +6.9 ps | 2.00, 2.35, 0.27% |

Releases 1.0 to 1.5 have two faults that 1.6 mends. In them STATUS[0] is not ordered after the
status snapshot, so the stop procedure of the integration notes can end while a tile is still in
progress; software for them polls STATUS[2] only from 16 `hclk` cycles after the read in which
STATUS[0] read 1 (integration notes, section Handshakes). And their hold through the sensor's
outputs was timed with views that took the outputs to keep their value for 150 ps after the
clock pin; with the views of 1.6, which take the earliest change at the clock pin, the 1.5
layout misses hold at its 15 readout registers by up to 50.9 ps (runs/r16.rst). A parent takes
1.6 in place of any earlier release.

**Release 1.6 is commit 828e6ff.** Its release run, `make signoff SIGNOFF_ARGS=--release JOBS=8
FLOW_CORES=8` on a clean checkout of 828e6ff, took 49 minutes and ended in SIGNOFF PASS at 800
ps (31 passed, signoff/nmb_r16.toml) and at 889 ps (30 passed, signoff/nmb_r16_889.toml), with
nothing pending, the final DEF rebuilt byte for byte (c8401140), the records and views equal to
the committed ones and the own checks passing (runs/release.rst). Its figures equal those of
signoff-r16-1 and signoff-r16-889-1. What the parent sees against 1.5:

- STATUS[0] reads 1 only once the status snapshot was taken after the core applied the written
  configuration, within 21 `hclk` cycles of a write, or 28 if a transfer was open; STATUS[2] then
  shows a tile whose first code was accepted just before `in_ready` fell, and the stop procedure
  ends only after its credit (doc/interface.rst, section Register file). ID reads version 3, and
  every other field, port, pin, latency and tile time is 1.5's.
- The sensor views (views/droop_thermal_sensor_ss.lib, _tt and _ff) give each output arc twice,
  in the cell modes `latest` (150 ps after the clock pin) and `earliest` (0 ps). Hold through the
  outputs at the readout registers is at least +24.4 ps (`droop_code` at FF) in both modes of
  both grades.
- A new layout: the abstract views/1.6/nmb.lef is 1.4's byte for byte, and every mask changes.
  Timing models and stand-alone SDCs are in views/1.6/ (800 ps) and views/1.6/889/ (889 ps). The
  16 chains hold 7,808 flops and test patterns are generated again from the 1.6 netlist.
- The 48 spare clusters of 1.4 stand at 1.4's places, all free.

The integration notes (section Release 1.6) give the clock arrivals, power, drop and chains.

![Layout of release 1.6](doc/r16.png)

The routed design of release 1.6 (layout of c6b3068, drawn by `make r16-picture`): macros blue,
the sensor red in channel 5 with its halo, standard cells light grey, the M8 straps green and the
M9 straps orange, and the 48 spare clusters magenta, each drawn 3 um taller than its row so that
it shows. The pictures of
the earlier layouts are doc/r15.png (1.5, with the spares that it used in yellow), doc/r14.png,
doc/r13.png, doc/r12.png, doc/routed.png (1.0) and doc/eco1.png (1.1's cells).

## Targets and results

Runs are listed in runs/runs.rst, and the sign-off figures of record are in runs/signoff.csv.
The 1.6 column comes from signoff-r16-1 and signoff-r16-889-1 (layout of c6b3068) and the own
checks on that layout (`make own-checks-r16`, runs/r16.rst). The 1.5 column comes from
signoff-r15-1 and signoff-r15-889-1 (layout of 47f254a), its hold from 0 ps from
signoff-r15-views (the same layout with the sensor views of a4ad6ed, runs/r16.rst); the 1.4
column from signoff-r14-9 and signoff-r14-889-9 (layout of c434bbc); the 1.3 column from
signoff-r13-2 (layout of a46146e); the 1.2 column from signoff-r12-2 (layout of b0f779e); the
1.0 column from the release 1.0 run of b5438b9 (layout of 4c79cf1; mutants and coverage from
runs mutants-2 and coverage with `test=reset_scan`, runs/mutants.rst). Each earlier column's
sensor figures come from `make timing-corners` on that layout, and its other figures from the
own checks on it (runs/release.rst).

| target | limit | release 1.6 (800 ps; 889 ps) | release 1.5 (800 ps; 889 ps) | release 1.4 (800 ps; 889 ps) | release 1.3 (800 ps) | release 1.2 | release 1.0 |
|---|---|---|---|---|---|---|---|
| tile time, full 2,048-voxel tile | 16,500 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles |
| lookup latency, fixed | at most 23 cycles, spread 0 | 22 cycles, spread 0 | 22, spread 0 | 22, spread 0 | 22, spread 0 | 22, spread 0 | 22, spread 0 |
| setup, SS with OCV, both modes | slack not negative | +7.6 ps; +96.6 ps | +59.2; +148.2 ps | +59.3; +148.3 ps | +45.7 ps | +64.2 ps | +85.1 ps |
| hold at SS and FF, both modes | slack not negative | +11.4 ps; +11.4 ps | +12.2; +12.2 ps | +12.1; +12.1 ps | +12.6 ps | +6.9 ps | +12.5 ps |
| sensor interface, SS and FF, both modes | slack not negative | setup +379.0 ps; +468.0 ps. Hold through the outputs from 0 ps, SS / FF: `droop_code` +52.5 / +24.4 ps, `temp_code` +55.5 / +29.6 ps, `alarm` +78.6 / +31.8 ps; inputs +31.5 ps (`make timing-corners-r16`, `-r16-889`) | setup +443.6; +532.6 ps, hold +29.0 ps with outputs held 150 ps; from 0 ps, -50.9 ps | setup +443.6; +532.6 ps, hold +29.0 ps, outputs held 150 ps | setup +448.7 ps, hold +27.4 ps, outputs held 150 ps | setup +475.9 ps, hold +31.5 ps, outputs held 150 ps | setup +480.8 ps, hold +30.5 ps, outputs held 150 ps |
| DRC, LVS with VDD, VSS and VDD_SNS | clean | clean (DRC on 130 of 648 windows) | clean (the same sample) | clean (the same sample) | clean (the same sample) | clean (the same sample) | clean (the same sample) |
| static IR drop, VDD | 3% | 1.84%; 1.66% | 1.89%; 1.70% | 1.89%; 1.70% | 1.89% | 2.00% | 1.99% |
| static IR drop, VSS | 3% | 2.33%; 2.10% (goal 2.8%) | 2.79%; 2.52% | 2.79%; 2.52% | 2.97% | 2.35% | 2.49% |
| static IR drop, VDD_SNS | 2% | 0.27%; 0.27% | 0.27% | 0.27% | 0.27% | 0.27% | 0.27% |
| VDD_SNS reaches only the sensor | held | held | held | held | held | held | held |
| sensor in the middle third, halo, no signal on M1 to M4 over it | held | held | held | held | held | held | held |
| starting utilization, outline 2:1 | 53%, 2:1 | 52.70%; die 352.08 x 176.04 um (61,980 um2) | 1.4's cells and places | 52.70%, the same outline | 52.70%, the same outline | 52.68%, the same outline | 53.00%, the same outline |
| SLVT share | at most 35% of cells | 8.0% (2,425 of 30,366) | 10.1% | 10.1% | 9.3% | 7.5% | 5.4% |
| placed cells | about 50,000 | 30,366, 528 of them spares | 30,842, 14 spares used | 30,842, 528 spares | 29,289 | 29,935 | 33,670 (runs/lane_count.rst) |
| scan chains | 16, one clock each | 16, 7,808 flops, shift clean; 48 spare flops off the chains | 16, 7,806 flops, shift clean | 16, 7,803 flops, shift clean | 16, 7,803, shift clean | 16, 7,803, shift clean | 16, 7,756, shift clean |
| no unknown control output after reset | held | 0 unknown samples, patched RTL and routed netlist | 0 | 0 | 0 | 0 | 0 |
| mutants, coverage | 85% and 70%, 90% | 28 of 30 and 20 of 20; lines and branches 100% | 28 of 30 and 20 of 20; 100% | 28 of 30 and 20 of 20; 100% | the same | the same | the same |
| power, workload | (figure) | 67.5 mW (goal 70.0); 61.0 mW (goal 62.5), estimates | 67.9; 61.4 mW | 67.9; 61.4 mW | 67.4 mW | 61.4 mW | 65.4 mW |
| power outside the macros | (goal of 1.2) | 17.1 mW; 15.4 mW | 17.4; 15.7 mW | 17.4; 15.7 mW | 16.9 mW | 15.7 mW | 19.8 mW |
| hold buffers | (1.2: at most 1,936) | 1,322 (`make hold-buffers-r16`) | 1,836 | 1,836 | 990 | 1,561 | 3,873 |

Figures that rest on the SRAMs' typical-only views (every path through a macro, macro power and
IR drop) are estimates. ECO 1 (release 1.1) added 248 cells and rerouted 561 nets against a bound
of 520 and 800; ECO 2 (release 1.5) added none and rerouted 38 nets against a goal of 76.

## Status

Closed:

- Specification, interface, integration notes and review table (doc/), the reference model and
  the RTL at four lanes with its self-checking testbench. The frozen RTL of commit deb3433 is
  patched by ECO 1 (DROOP_PEAK), ECO 2 (ALARM_SEEN, ID version 3) and release 1.6 (STATUS[0]
  ordered after the snapshot), each with its bench and model patch (eco/).
- Constraints for `func` and `shift` at each grade, synthesis with clock gates, floorplan, power
  grid, pins, scan swap and stitching, placement with timing repair, a clock tree shaped from the
  floorplan with its buffers at the supply stacks, routing, repair on the extracted routed wires,
  a pool of 48 spare clusters, fill and the GDS merge (flow/).
- Release 1.6 (flow/r16.mk, signoff/nmb_r16.toml, signoff/nmb_r16_889.toml; specification,
  section Release 1.6; runs/r16.rst): the RTL patch eco/r16_rtl.patch and the bench patch
  eco/r16_bench.patch, whose run `stop` fails on 1.5's RTL in every seed and passes on 1.6's;
  sensor views with an earliest change of 0 ps, with which sign-off's slack check fails on the
  1.5 layout; the new layout with the readout registers' hold closed at both corners; views of
  both grades (`make handoff-1.6`); a fault case in the 800 ps configuration, a STATUS[0] that
  ignores the snapshot, which the bench catches. The whole sign-off of the layout of c6b3068
  (final DEF c8401140), rebuilt on a fresh build folder, ended in SIGNOFF PASS in both
  configurations (signoff-r16-1: 30 passed, the fault case caught; signoff-r16-889-1: 29
  passed), figures recorded in runs/signoff.csv, and the own checks passed on it with the drop
  of both runs.
- Releases 1.0 to 1.5 were each signed off by the release run of their own commit, with the
  release bars, nothing pending and their layouts rebuilt byte for byte (runs/release.rst).

Open (no check fails; these are weaknesses and limits of what was checked):

- Release 1.6: setup at 800 ps is +7.6 ps, on `rst_n` to `in_ready` through the reset
  synchronizer's clear. The routed repair put a 35 ps delay cell on `rst_n`'s branch to the
  synchronizer for the reset's removal in `shift`, and the same pin starts this path; the path's
  buffers and wires take about 25 ps more than in 1.4. It was not mended, since it meets the
  limit (runs/r16.rst, section Setup).
- Release 1.6: the run `stop` offers a tile's first code from 5 edges before to 2 after the
  edge at which the core applies a cleared enable, with the write in each eighth of the `clk`
  cycle, in 320 trials a run; the write's place in the snapshot loop is not steered. It checks
  the 21-cycle bound of STATUS[0]. The 28-cycle bound for a write during an open transfer
  is derived, not run. The `earliest` arcs of 0 ps are an assumption, since the sensor's figures
  give no earliest change.
- Releases 1.0 to 1.5 keep the two faults above; their documents and views stay as released.
- Read from the register file's RTL, not simulated: the snapshot's synchronizers have no reset,
  so after a short `ahb_hresetn` the copy can load a snapshot that the core took just before the
  reset, and the snapshot fields then show it, not 0. The 7-cycle bound on reading 0
  (specification, section Status and counters) still holds; the interface's row on
  `ahb_hresetn` with a DROOP_PEAK clear pending ("reads 0 until the first snapshot after the
  reset") does not name this case.
- Release 1.5: a next change near the register file finds no free NOR2, AO22 or flop in clusters
  c28 and c29 (1.6 has all 48 clusters free).
- The hold estimates' errors lie beyond the flow's margins (runs/r14.rst); 1.2's margins stay.
- Two mutants of the default draw survive (runs/mutants.rst), which no legal stimulus can show.
  Extra draws (seeds 2 and 3) left survivors in 1.0 logic that are listed there but not
  answered, among them lane 0's read register reset, which `test=reset_scan` does not reach.
- The bench has twelve runs, so ECO runs follow others within a run (`+then=`). A clear written
  right after `rst_n` has no known edge and is checked only for its outcome.
- DRC runs on 130 of the die's 648 windows; LVS traces metal to the cells' pins with no device
  extraction, because the kit has no LVS deck.
- Every path through an SRAM, the macro power and the drop rest on the SRAMs' typical-only
  views. Both SPEFs come from the platform's single extraction model.
- Capture (`scan_mode` high, `scan_en` low) is not timed.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs, for release 1.6 (`make r16-ci`), the sign-off command's lock, design, bench, coverage
and mutant checks on the patched sources, the synthesis and its proof against the RTL, the flow
to placement, the floorplan and cell checks, the placed netlist's proof, the spare check on the
placed DEF and its failure cases, and the early sign-off of both configurations. `.ci/run`
passed on a clean clone of 828e6ff with an empty home folder in 15 minutes.

`make signoff` rebuilds release 1.6 from the committed files, from its sources and synthesis to
the final DEF and the views of both grades, then runs the whole sign-off at 800 ps
(signoff/nmb_r16.toml) and at 889 ps (signoff/nmb_r16_889.toml), the project's own checks on the
layout (`make own-checks-r16`: unknowns after reset on the routed netlist, the scan shift, the
drop of both runs by region, cells and Vt share, floorplan, spares, abstract against 1.4's, and
timing by mode and corner with the sensor pins) and the hold-buffer count against its bound.
`SIGNOFF_ARGS=--release` applies the release bars; while signoff/pending holds a row of 1.6 the
run goes without them and says so. With `JOBS=8 FLOW_CORES=8` it took 49 minutes on
a clean checkout of 828e6ff.

Releases 1.0 to 1.5 are built and signed off by `make signoff` at their own commits: 1.5 and
the metal-only flow of ECO 2 (flow/r15.mk) at dd815e3, 1.4 at 405a095, 1.3 at 741aa08, 1.2 at
2731839, 1.1 and ECO 1 (flow/eco.mk) at d38a30f and 1.0 at b5438b9. Their flows stay in the tree
(flow/*.mk), outside the build and CI of this commit; `make help` lists the targets of 1.6.

The project needs the machine's `signoff` command, the sign-off of record: only its
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation and equivalence
run on the team's tools; tools/README.rst names them, their versions and which runs each step.
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, Z3 and `patch` come with the
machine.

## Repository

| folder | contents |
|---|---|
| rtl/ | the frozen RTL, one module per file |
| model/, tb/ | reference model and testbench |
| eco/ | the patches of ECO 1, ECO 2 and release 1.6 (RTL, bench and model), their design files and ECO 2's table of spares |
| views/ | hand-off views by release (1.2 in views/, the others in views/1.0/ to views/1.6/ with the 889 ps grade's models and SDCs in 889/ below each), sensor views, SRAM simulation models |
| constraints/ | SDC for `func` and `shift` at each grade |
| flow/ | flow settings and hooks: outline, floorplan, grid, pins, scan, clock tree, repair, spares, hand-off |
| tools/ | the tool layer: make includes, synthesis script, equivalence job |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configurations, the specification's limits, open items |
| doc/ | specification, interface, review table, integration notes, layout pictures |
| runs/ | run table and run records |
