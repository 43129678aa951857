# Heathercock-NMB

Heathercock-NMB is the octree neighbor-map builder of a point-cloud accelerator's
sparse-convolution cluster. It takes a Morton-sorted tile of up to 2,048 voxel codes, builds a
pointer-free octree of the tile in SRAM, and looks up the 27 kernel neighbors of every voxel,
four lookups a cycle, each leaving the east edge 22 cycles after issue as an (offset, input
index, output index) pair. It is a flat ASAP7 block at 1.125 GHz (889 ps) or 1.25 GHz (800 ps) with 22 SRAM macros,
an AHB-Lite register file on the fabric clock and the power-management team's droop and thermal
sensor inside.

The block comes in two speed grades, the same function, abstract, pins and supplies at two core
clocks. Release 1.4 is one layout signed off as both, and release 1.5 is its first metal-only
change; 1.2 and 1.3 are the earlier layouts of each grade:

| grade | release | commit | signed off by | power, workload | setup / hold | drop VDD, VSS, VDD_SNS |
|---|---|---|---|---|---|---|
| 1.125 GHz (889 ps) | 1.2 | 2731839 | release run of 2731839 (runs/release.rst), figures of signoff-r12-2, layout of b0f779e | 61.4 mW | +64.2 / +6.9 ps | 2.00, 2.35, 0.27% |
| 1.25 GHz (800 ps) | 1.3 | 741aa08 | release run of 741aa08 (runs/release.rst), figures of signoff-r13-2, layout of a46146e | 67.4 mW (goal 70.0) | +45.7 / +12.6 ps | 1.89, 2.97, 0.27% |
| both, 1.25 GHz (800 ps) | 1.4 | 405a095 | release run of 405a095 (runs/release.rst), figures of signoff-r14-9, layout of c434bbc | 67.9 mW (goal 70.0) | +59.3 / +12.1 ps | 1.89, 2.79, 0.27% |
| both, 1.125 GHz (889 ps) | 1.4 | 405a095 | release run of 405a095 (runs/release.rst), figures of signoff-r14-889-9, the same layout | 61.4 mW (goal 62.5) | +148.3 / +12.1 ps | 1.70, 2.52, 0.27% |
| both, 1.25 GHz (800 ps) | 1.5, metal-only | dd815e3 | release run of dd815e3 (runs/release.rst), figures of signoff-r15-1, layout of 47f254a | 67.9 mW (goal 70.0) | +59.2 / +12.2 ps | 1.89, 2.79, 0.27% |
| both, 1.125 GHz (889 ps) | 1.5, metal-only | dd815e3 | release run of dd815e3 (runs/release.rst), figures of signoff-r15-889-1, the same layout | 61.4 mW (goal 62.5) | +148.2 / +12.2 ps | 1.70, 2.52, 0.27% |

**Release 1.5 is commit dd815e3**, a metal-only change of 1.4 signed off at both grades.
It adds ALARM_SEEN in DROOP_PEAK[16] and reads ID version 3 (0x4E4D4234), made with 14 of 1.4's
528 spare cells and only wires and vias: every cell of 1.4, spares, fillers and taps included,
keeps its master and place (specification, sections Alarm seen and ECO 2; runs/r15.rst). Its
release run, `make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8` on a clean checkout of
dd815e3, took 158 minutes and ended in SIGNOFF PASS for release 1.0 (30 passed), ECO 1 (31),
release 1.2 (31), release 1.3 (31), release 1.4 at 800 ps (31) and at 889 ps (31) and release
1.5 at 800 ps (31, signoff/nmb_r15.toml) and at 889 ps (31, signoff/nmb_r15_889.toml), with
nothing pending, the six final DEFs rebuilt byte for byte (1.5: 1b54240a) and the own checks
passing on each layout (runs/release.rst). The figures equal those of signoff-r15-1 and
signoff-r15-889-1 (layout of 47f254a, recorded in 36243e6): 38 nets rerouted against an
estimate of 38, no cell added, removed, resized or moved, and every other net's wiring equal to
1.4's. What
the parent sees:

- ID version 3 and DROOP_PEAK[16]; software uses DROOP_PEAK where ID reads version 2 or later
  and ALARM_SEEN where it reads 3 or later (doc/interface.rst, doc/integration.rst).
- Chains 8 and 9 hold 500 flops and chain 15 holds 322, each now non-inverting.
- The masks of M2 to M7 and V1 to V6 change; base layers, M1, M8, M9 and their vias do not.
- The abstract equals 1.4's but for the order of the supply pins; the timing models and SDCs
  are new (views/1.5/, views/1.5/889/, doc/integration.rst, section Release 1.5).

**Release 1.4 is commit 405a095**, the one layout that the parent tapes out for both bins, with
a pool of 48 spare clusters for metal-only ECOs (specification, section One layout for both
grades; runs/r14.rst). Its release run, `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of 405a095, ended in SIGNOFF PASS for release 1.0 (30 passed), ECO 1 (31), release 1.2
(31), release 1.3 (31) and release 1.4 at 800 ps (31) and at 889 ps (31), with nothing pending,
the five final DEFs rebuilt byte for byte and the own checks passing on each layout. Its
configurations are signoff/nmb_r14.toml (the 1.25 GHz grade's locked limits) and
signoff/nmb_r14_889.toml (the 1.125 GHz grade's), and its views are in views/1.4/ and
views/1.4/889/. Changed against 1.3:

- The netlist is 1.3's, placed and routed anew with 528 spare cells (1.7% of the 30,842 placed cells),
  regular Vt, inputs tied, outputs open, flops on clock leaves and off the chains.
- The tree buffers stand within 3 um of a supply stack of each net, which took the VSS drop at
  800 ps from 2.97% to 2.79%; the routed hold repair may use delay cells.
- The LEF abstract equals 1.3's byte for byte. Timing models, SDCs and power are new, one set
  for each grade; at 889 ps `rst_n`'s gating of the east outputs is timed through the reset
  synchronizer's clears, untimed in 1.2 (doc/integration.rst, section Release 1.4).

**Release 1.3 is commit 741aa08**, the 1.2 function closed at 800 ps for the accelerator's
faster bin (specification, section The 1.25 GHz grade; runs/r13.rst). Its release run,
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of 741aa08, ended in SIGNOFF PASS for
release 1.0 (30 passed), ECO 1 (31), release 1.2 (31) and release 1.3 (31), with nothing
pending, the four final DEFs rebuilt byte for byte and the own checks passing on each layout. Its configuration is
signoff/nmb_1g25.toml with the locked limits of the grade, and its views are in views/1.3/.
Changed against 1.2:

- Synthesis and the flow read the grade's constraints (constraints/nmb_1g25_*.sdc), which take
  the core period and the crossing bound from one file. The 1.2 layout at 800 ps failed 12
  endpoints by up to 31.8 ps; mapping and repair at the new period closed them with no change of
  RTL, floorplan or macro place.
- `rst_n`'s gating of `in_ready` and the east outputs is timed through the reset synchronizer's
  clears (untimed in 1.2) and meets 444 ps at the pins; every clock gate's test enable hangs on
  its own branch of `scan_en`, so `shift` needs no crossing entry of its own; the flow repairs
  the reset's removal in `shift`.
- The LEF abstract equals 1.2's byte for byte. Timing models, SDCs and power are new; the
  minimum `rst_n` is nine cycles, 7.2 ns (doc/integration.rst, section Release 1.3).

**Release 1.2 is commit 2731839**, a new layout of the 1.1 function with register clock gates,
which the parent can take in place of 1.1. Its release run, `make signoff SIGNOFF_ARGS=--release`
on a clean checkout of 2731839, ended in SIGNOFF PASS for release 1.0 (30 passed), ECO 1 (31)
and release 1.2 (31). Against 1.1, 266 ICGx1 gates for 2,738 bits took the power at the workload
from 65.4 to 61.4 mW and the hold buffers from 3,873 to 1,561 (runs/r12.rst). It keeps its
crossing entry for `shift`, whose list follows its own layout, because its gates share
`scan_en` nets with flops (the grade moved them to a branch of their own).

**Release 1.1 is commit d38a30f**, the ECO of release 1.0 that adds the DROOP_PEAK register,
signed off by its release run (runs/release.rst) with the figures of run signoff-eco-1 (commit
b53c032). Its views are in views/1.1/. **Release 1.0 is commit b5438b9**, signed off by its
release run; its layout is that of commit 4c79cf1, which every later commit rebuilds byte for
byte. Its views are in views/1.0/.

![Layout of release 1.5](doc/r15.png)

The routed design of release 1.5 (layout of 47f254a, drawn by `make r15-picture`): 1.4's layout
with the 14 spares that ECO 2 takes drawn yellow in clusters c27 to c29, at x = 182 um; the
free spares stay magenta. doc/r15_zoom.png shows the three clusters closer.

![Layout of release 1.4](doc/r14.png)

The routed design of release 1.4 (layout of c434bbc), the one layout of both grades: macros
blue, the sensor red in channel 5, standard-cell rows dark with the M8 and M9 straps over them,
and the 48 spare clusters magenta, each cell drawn taller than its row so that it shows.

![Layout of release 1.2](doc/r12.png) ![Layout of release 1.3](doc/r13.png)

The routed designs of release 1.2 (layout of b0f779e, left) and release 1.3 (layout of a46146e,
right): macros blue, the sensor red in channel 5, standard-cell rows dark with the M8 and M9
straps drawn over them. The macros, grid and pins are the same; the cells differ. The picture of release 1.0
is doc/routed.png. Release 1.1 added 248 cells to it:

![Cells of ECO 1](doc/eco1.png)

ECO 1's cells in yellow (run eco-5), most of them in the channel of level 6 beside the register
file at the north edge.

## Targets and results

Runs are listed in runs/runs.rst. The sign-off figures of record are in runs/signoff.csv.

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 (800 ps) | release 1.4 (800 ps; 889 ps) | release 1.5 (800 ps; 889 ps) |
|---|---|---|---|---|---|---|---|
| tile time, full 2,048-voxel tile | 16,500 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles | 15,900 cycles |
| lookup latency, fixed | at most 23 cycles, spread 0 | 22 cycles, spread 0 | 22 cycles, spread 0 | 22 cycles, spread 0 | 22 cycles, spread 0 | 22 cycles, spread 0 | 22 cycles, spread 0 |
| setup at 889 ps, SS with OCV, both modes | slack not negative | +85.1 ps | +85.1 ps | +64.2 ps | +45.7 ps at 800 ps | +59.3 ps at 800 ps; +148.3 ps at 889 ps | +59.2 ps at 800 ps; +148.2 ps at 889 ps |
| hold at SS and FF, both modes | slack not negative | +12.5 ps | +13.0 ps | +6.9 ps | +12.6 ps | +12.1 ps; +12.1 ps | +12.2 ps; +12.2 ps |
| sensor interface, SS and FF, both modes | slack not negative | setup +480.8 ps, hold +30.5 ps (`make timing-corners`, 4c79cf1) | setup +481.1 ps, hold +30.7 ps (`make timing-corners TIMING_RESULTS=$(ECO_RESULTS)`, eco-5) | setup +475.9 ps, hold +31.5 ps (`make timing-corners TIMING_RESULTS=$(R12_RESULTS)`, b0f779e) | setup +448.7 ps, hold +27.4 ps (`make timing-corners-r13`, a46146e) | setup +443.6 ps, hold +29.0 ps (`make timing-corners-r14`); setup +532.6 ps, hold +29.0 ps (`make timing-corners-r14-889`), c434bbc | setup +443.6 ps, hold +29.0 ps (`make timing-corners-r15`); setup +532.6 ps, hold +29.0 ps (`make timing-corners-r15-889`), 47f254a |
| DRC, LVS with VDD, VSS and VDD_SNS | clean | clean (DRC on 130 of 648 windows) | clean (the same sample) | clean (the same sample) | clean (the same sample) | clean (the same sample) | clean (the same sample) |
| static IR drop, VDD | 3% | 1.99% (13.9 mV) | 2.02% (14.2 mV) | 2.00% (14.0 mV) | 1.89% (13.2 mV) | 1.89% (13.2 mV); 1.70% (11.9 mV) | 1.89%; 1.70% |
| static IR drop, VSS | 3% | 2.49% (17.4 mV) | 2.49% (17.4 mV) | 2.35% (16.5 mV) | 2.97% (20.8 mV) | 2.79% (19.5 mV, goal 2.8%); 2.52% (17.6 mV) | 2.79% (19.5 mV, goal 2.8%); 2.52% (17.6 mV) |
| static IR drop, VDD_SNS | 2% | 0.27% (1.87 mV) | 0.27% (1.87 mV) | 0.27% (1.87 mV) | 0.27% (1.87 mV) | 0.27% (1.87 mV); 0.27% | 0.27%; 0.27% |
| VDD_SNS reaches only the sensor | held | held | held | held | held | held | held |
| sensor in the middle third, halo, no signal on M1 to M4 over it | held | held | held | held | held | held | held |
| starting utilization, outline 2:1 | 53%, 2:1 | 53.00%; die 352.08 x 176.04 um (61,980 um2) | the same outline, held by [frozen] | 52.68%, the same outline, held by [frozen] | 52.70%, the same outline, held by [frozen] | 52.70%, the same outline, held by [frozen] | 1.4's cells and places, held by [frozen] base_layers |
| SLVT share | at most 35% of cells | 5.4% | 5.3% | 7.5% | 9.3% | 10.1% | 10.1% |
| placed cells | about 50,000 | 33,670 (runs/lane_count.rst) | 33,857 | 29,935 | 29,289 | 30,842, 528 of them spares | 30,842, 14 spares used |
| scan chains | 16, one clock each | 16, 7,756 flops, shift clean | 16, 7,803 flops, shift clean | 16, 7,803 flops, shift clean | 16, 7,803 flops, shift clean | 16, 7,803 flops, shift clean; 48 spare flops off the chains | 16, 7,806 flops, shift clean; 3 spare flops on chains 8, 9 and 15 |
| no unknown control output after reset | held | 0 unknown samples, RTL and routed netlist | 0, patched RTL and routed netlist | 0, RTL and routed netlist | 0, RTL and routed netlist | 0, RTL and routed netlist | 0, patched RTL and routed netlist, DROOP_PEAK read |
| mutants, coverage | 85% and 70%, 90% | 28 of 30 and 20 of 20; lines and branches 100% | 28 of 30 and 20 of 20; 100% | 28 of 30 and 20 of 20; 100% | 28 of 30 and 20 of 20; 100% | 28 of 30 and 20 of 20; 100% | 28 of 30 and 20 of 20; 100% |
| ECO cells added, nets rerouted | at most 520 and 800 (twice the estimate) | | 248 and 561 | | | | 0 and 38 (goal 76) |
| power, workload | (figure) | 65.4 mW, an estimate | 65.4 mW, an estimate | 61.4 mW, an estimate (goal 62.5) | 67.4 mW, an estimate (goal 70.0) | 67.9 mW (goal 70.0); 61.4 mW (goal 62.5), estimates | 67.9 mW (goal 70.0); 61.4 mW (goal 62.5), estimates |
| power outside the macros | (goal of 1.2) | 19.8 mW | 19.8 mW | 15.7 mW (goal 16.8) | 16.9 mW | 17.4 mW; 15.7 mW | 17.4 mW; 15.7 mW |
| hold buffers | (1.2: at most 1,936) | 3,873 | 3,873 | 1,561 (`make hold-buffers-r12`) | 990 (`make hold-buffers-r13`) | 1,836 (`make hold-buffers-r14`) | 1,836 (`make hold-buffers-r15`) |

The 1.0 column comes from the release 1.0 run (mutants and coverage from runs mutants-2 and
coverage with `test=reset_scan`, runs/mutants.rst), the 1.1 column from signoff-eco-1 and the
1.2 column from signoff-r12-2 (layout of b0f779e), the 1.3 column from signoff-r13-2
(layout of a46146e) and the 1.4 column from signoff-r14-9 and signoff-r14-889-9 (layout of
c434bbc), and the 1.5 column from signoff-r15-1 and signoff-r15-889-1 (layout of 47f254a), each with the own checks on its layout. Figures that rest on the SRAMs' typical-only views (every path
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
- Release 1.2 (flow/r12.mk, signoff/nmb_r12.toml): synthesis with clock gates and its proof with
  the gating hints, the 1.1 pins from a committed pin file, the chain reorder by clock leaf,
  the SRAM clock advance, hold margins by stage from the measured errors of the estimates, the
  power goals and the hold-buffer bound met (runs/r12.rst, runs/hold_margins.rst,
  runs/hold_buffers.rst). signoff-r12-2 passed every check but crossings in `shift`, which the
  entry for that mode then passed (signoff-r12-3, `--only crossings`). The plan's review is in
  doc/design_review.rst (rows G1 to G6). The own checks of each layout read only that layout.

- Release 1.3, the 1.25 GHz grade (flow/r13.mk, signoff/nmb_1g25.toml): the grade's constraints
  with the period from one file, the failing-path table of 1.2 at 800 ps and at the end
  (`make path-classes`), synthesis and repair at 800 ps, the reset gating timed through the
  clears, the test-enable branch and its check, the reset's removal in `shift`, the views
  (`make handoff-1.3`), the power goal and the hold-buffer bound met (runs/r13.rst). The plan's
  reviews are rows S1 to S5 and T1 to T7 of doc/design_review.rst.

- Release 1.4, one layout for both grades with a spare-cell pool (flow/r14.mk,
  signoff/nmb_r14.toml at 800 ps, signoff/nmb_r14_889.toml at 889 ps; specification, section One
  layout for both grades; runs/r14.rst; review rows U1 to U5 and V1 to V7 in
  doc/design_review.rst; integration notes, section Release 1.4): the 1.3 netlist placed and
  routed anew with 48 spare clusters of 11 regular-Vt cells (528 cells, reach 25.25 um against
  27 um, checked by scripts/check_spares.py and shown to fail by `make check-spares-test`), the
  tree buffers within 3 um of a supply stack of each net (VSS drop 2.97% in 1.3, 2.79% now
  against the 2.8% goal), delay cells for the routed hold repair (1,836 hold buffers against
  1,936), and views for each grade (`make handoff-1.4`: views/1.4/ and views/1.4/889/, the
  abstract equal to 1.3's byte for byte). The whole sign-off of the layout of c434bbc (final DEF
  e5f3bc52) ended in SIGNOFF PASS in both configurations with 30 checks passed (signoff-r14-9 at
  800 ps: 67.915 mW, setup +59.3 ps, hold +12.1 ps; signoff-r14-889-9 at 889 ps: 61.354 mW,
  setup +148.3 ps), figures recorded in runs/signoff.csv, and the own checks passed on it with
  the drop of both runs.
- Release 1.5, metal-only ECO 2 of 1.4 (flow/r15.mk, signoff/nmb_r15.toml and
  signoff/nmb_r15_889.toml; specification, sections Alarm seen and ECO 2; runs/r15.rst; review
  rows W1 to W6 and X1 to X9 in doc/design_review.rst; integration notes, section Release 1.5):
  the RTL patch eco/eco2_rtl.patch and the bench and model patch eco/eco2_bench.patch (bench,
  coverage 100% and mutants 28 of 30 and 20 of 20 on the patched RTL), the table of the patch
  eco/eco2_spares.tsv (14 spares in clusters c27 to c29, three scan links, two port buffers),
  the metal-only stage with held wires (38 nets rerouted, every other net's wiring and all 1,436
  clock nets equal to 1.4's, `make r15-wiring`), one constraint file per grade for the spare
  snapshot flop's crossing, the spare check with the table and its test, the floorplan check's
  chain item counting stitched spares, the new paths' timing (`make r15-new-paths`, worst setup
  +325.3 ps, hold +22.8 ps), the masks changed (`make r15-masks`) and views (`make
  handoff-1.5`). Whole sign-off of the layout of 47f254a (final DEF 1b54240a): SIGNOFF PASS in
  both configurations with 30 checks passed, figures recorded, own checks passing; the release
  run of dd815e3 signed off 1.0 to 1.5 with the release bars (31 checks each for 1.5).

Open (no check fails; these are weaknesses and limits of what was checked):

- Release 1.5: CI takes 24 minutes (clean clone of dd815e3; 26 on 256d802; 1.4: 17), 7 to 9 more
  for ECO 2's bench, coverage and mutants, above the 20 minutes aimed at. The ECO changes twelve masks (M2 to M7, V1 to V6) because the 19
  existing nets that gained a pin are routed again whole on M2 to M4. A next change near the
  register file finds no free NOR2, AO22 or flop in c28 and c29, and no NAND2 in c29 (their free reach is 50
  to 74 um). The specification's slack estimate of +500 ps for the new `clk` paths missed the
  core reset and snapshot load arrivals (+372.7 and +368.7 ps measured). The bench cannot tell
  a flag that ignores the sensor enable from one that does not, and no mutant of the default
  draw landed on the new logic. The abstract differs from 1.4's in the supply pins' order.

- Release 1.4: the drop goal of 2.8% on VSS is met by 0.01 points at 800 ps (2.79%); port
  skew at the `clk` port registers is 36.0 ps against 40 ps (1.3: 22.8 ps); it grew with the
  tree buffers' move to the stacks (a reach of 2.5 um gave 2.57% but 41.9 ps), which was not
  taken apart further. Power at
  800 ps is 0.4 mW above the estimate, in the clock tree, not split by cause. Eight spare flops
  have a leaf buffer of their own. Every placement draw with the pool needed about 2,000 hold
  buffers of 1.3's kind; delay cells keep the count at 1,836. The hold estimates' errors lie
  beyond the margins on this layout (-18.1 and -50.7 ps against -15 and -40 ps); margins derived
  again gave a draw whose errors lay beyond them again, so 1.2's stay (runs/r14.rst).

- Release 1.3: the VSS drop is 2.97% against 3%, at one leaf clock buffer at a row end
  (runs/r13.rst); the grid and feed points are 1.2's and may not change.
- Release 1.2: `rst_n`'s gating of `in_ready` and the east outputs passes the reset
  synchronizer's asynchronous clears, where the timer stops, so it is untimed there. Timed through
  the clears on its layout, `rst_n` reaches `out_*` in about 750 ps, 219 ps beyond the 533 ps
  that its constraints meant (runs/r13.rst). The release stays as signed off, and the integration
  notes give the figure.

- Release 1.2: the crossing entry for `shift` lists the sources that this layout shows, because
  the crossing search reads the gates' test enables, which the shift constraints hold at 0 for
  the timer, as holding their whole nets; another layout can need another list. Hold at the fast
  corner is +6.9 ps, against +13.0 ps in 1.1. The power estimate written before the first 1.2
  run missed the growth of the tree behind the gates (review row G2).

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
checks, equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF;
then for release 1.2 the synthesis with clock gates and its proof, the flow to placement, the
floorplan check, the placed netlist's proof and the early sign-off (`make r12-ci`), and for
release 1.3 the synthesis at 800 ps and its proof (`make r13-equiv`), and for release 1.4 the
1.4 flow to placement on that synthesis, the floorplan check of its placement, the placed
netlist's proof with the spares in, the spare check on the placed DEF and its failure cases,
and the early sign-off of both configurations (`make r14-ci`), and for release 1.5 the lock,
design, bench, coverage and mutant checks on ECO 2's patched sources and the table of used spares
held to the placed 1.4 DEF, each spare there and of the table's kind (`make r15-ci`).

`make signoff` rebuilds everything from the committed files: the 1.0 flow to GDS, ECO 1 on its
routed database, the 1.2, 1.3 and 1.4 flows to GDS, ECO 2 on the 1.4 final database, the hand-off
views of the six releases, then the
whole sign-off of release 1.0 (signoff/nmb.toml), of ECO 1 (signoff/nmb_eco1.toml), of release
1.2 (signoff/nmb_r12.toml), of release 1.3 (signoff/nmb_1g25.toml) and of release 1.4 at both
grades (signoff/nmb_r14.toml and signoff/nmb_r14_889.toml) and of release 1.5 at both grades
(signoff/nmb_r15.toml and signoff/nmb_r15_889.toml), each layout followed by the project's own
checks on it, and the hold-buffer counts of 1.2 to 1.5 against their bound. While
signoff/pending holds a row of 1.2, 1.3, 1.4 or 1.5, that configuration runs without the
release bars and the target says so. With `JOBS=8 FLOW_CORES=8` the release run of 1.0 to 1.5
took 158 minutes on a clean checkout of dd815e3 (1.0 to 1.4: 132 minutes on 405a095).
`SIGNOFF_ARGS=--release` applies
the release bars. The own checks of a layout read only that layout: `make own-checks` the 1.0
layout, `make own-checks-eco1` the ECO's, whose floorplan check takes only the starting
utilization from the placed DEF of 1.0, `make own-checks-r12` that of release 1.2,
`make own-checks-r13` that of 1.3, `make own-checks-r14` that of 1.4 with the drop of both
its sign-off runs and the spare check, and `make own-checks-r15` that of 1.5 with the spare
check against the table and its failing copies. `make handoff` builds and reads back the views of release 1.2 from its
layout (`R12_RESULTS`) in build/handoff/, `make handoff-1.1` release 1.1's in build/handoff-1.1/
and `make handoff-1.0` release 1.0's in build/handoff-1.0/, `make handoff-1.3` the grade's
in build/handoff-1.3/ and `make handoff-1.4` release 1.4's in build/handoff-1.4/ and
build/handoff-1.4-889/, each with the mode SDCs of its release (flow/handoff.mk). The grade's
stages are `r13-synth`, `r13-equiv`, `r13-place` and on to `r13-final-def`, with
`r13-gate-enables`, `r13-hold-loss` and `own-checks-r13` (flow/r13.mk). The ECO's stages are `eco-sources`, `eco-synth`, `eco-plan`,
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
| views/ | hand-off views by release (1.2 in views/, views/1.0/, views/1.1/, views/1.3/, views/1.4/ and views/1.5/ with the 889 ps grade's models and SDCs in 889/ below each), sensor views, SRAM simulation models |
| eco/ | ECO 1's RTL and bench patches and its design file; ECO 2's RTL and bench patches and the table of its spares |
| constraints/ | SDC for `func` and `shift`, and the 1.25 GHz grade's (nmb_1g25_*.sdc) |
| flow/ | flow settings and hooks: outline, floorplan, grid, pins, scan, clock tree, repair, hand-off |
| tools/ | the tool layer: make includes, synthesis script, equivalence job |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |
