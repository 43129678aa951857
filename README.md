# Heathercock-NMB

Heathercock-NMB is the octree neighbor-map builder of a point-cloud accelerator's
sparse-convolution cluster. It takes a Morton-sorted tile of up to 2,048 voxel codes, builds a
pointer-free octree of the tile in SRAM, and looks up the 27 kernel neighbors of every voxel,
four lookups a cycle, each leaving the east edge 22 cycles after issue as an (offset, input
index, output index) pair. It is a flat ASAP7 block at 1.125 GHz (889 ps) with 22 SRAM macros,
an AHB-Lite register file on the fabric clock and the power-management team's droop and thermal
sensor inside.

**Release 1.0 is commit b5438b9.** The block is signed off: the release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of b5438b9, ended in SIGNOFF PASS with 30 checks
passed and nothing pending, the project's own checks passed, and `make handoff` rebuilt the
committed views byte for byte (runs/release.rst). Every figure below comes from the layout
that commit 4c79cf1 builds; the commits from there to the release change only the testbench,
records and documents, and the release run reproduced every recorded figure exactly. After the
release, the clock hook lost its report code and the project's checks took a shared result
module; the flow then rebuilt a final DEF byte for byte equal to the released one, and the
checks gave the same results.

![Layout of the routed block](doc/routed.png)

The picture is the routed design of commit 4c79cf1 (macros blue, the sensor red in channel 5,
standard-cell rows dark with the M8 and M9 straps drawn over them).

## Targets and results

Runs are listed in runs/runs.rst. The sign-off figures of record are in runs/signoff.csv.

| target | limit | measured | run |
|---|---|---|---|
| tile time, full 2,048-voxel tile | 16,500 cycles | 15,900 cycles | release run, bench `+test=workload` |
| lookup latency, fixed | at most 23 cycles, spread 0 | 22 cycles for every lookup, spread 0 | release run, all bench runs |
| setup at 889 ps, SS with OCV, both modes | slack not negative | +85.1 ps | release run |
| hold at SS and FF, both modes | slack not negative | +12.5 ps | release run |
| sensor interface, SS and FF, both modes | slack not negative | setup +480.8 ps, hold +30.5 ps | `make timing-corners`, 4c79cf1 |
| DRC, LVS with VDD, VSS and VDD_SNS | clean | clean (DRC on 130 of 648 windows) | release run |
| static IR drop, VDD | 3% | 1.99% (13.9 mV) | release run |
| static IR drop, VSS | 3% | 2.49% (17.4 mV) | release run |
| static IR drop, VDD_SNS | 2% | 0.27% (1.87 mV) | release run, `check_power.py` |
| VDD_SNS reaches only the sensor | held | held | release run: `check_power.py`, `check_floorplan.tcl` |
| sensor in the middle third, halo, no signal on M1 to M4 over it | held | held | release run: `check_floorplan.tcl`, `check_wires.py` |
| starting utilization, outline 2:1 | 53%, 2:1 | 53.00%; die 352.08 x 176.04 um (61,980 um2) | release run: `check_cells.tcl` and sign-off goal |
| SLVT share | at most 35% of cells | 5.4% | release run: `check_cells.tcl` |
| placed cells | about 50,000 | 33,670 (runs/lane_count.rst) | release run: `check_cells.tcl` |
| scan chains | 16, one clock each | 16, 7,756 flops, shift clean | release run: `scan_shift.py` |
| no unknown control output after reset | held | 0 unknown samples, RTL and routed netlist | release run: `x_after_reset` |
| mutants, coverage | 85% and 70%, 90% | 27 of 30 and 20 of 20 caught; lines and branches 100% | release run |
| power, workload | (figure) | 65.4 mW, an estimate | release run |

The release run is `make signoff SIGNOFF_ARGS=--release` on a clean checkout of b5438b9
(runs/release.rst). It ran the whole sign-off and then the project's own checks on the same
layout, and its figures equal those recorded from signoff-8 in runs/signoff.csv. Figures that
rest on the SRAMs' typical-only views (every path through a macro, macro power and IR drop)
are estimates.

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

Open (no check fails; these are weaknesses and limits of what was checked):

- Three mutants survive (runs/mutants.rst): two that no legal stimulus can show, and the read
  strobes' reset, which only a one-edge reset in scan mode shows.
- DRC ran on 130 of the die's 648 windows; LVS traced metal to the cells' pins with no device
  extraction, because the kit has no LVS deck.
- Every path through an SRAM, the macro power and the drop rest on the SRAMs' typical-only
  views. Both SPEFs come from the platform's single extraction model.
- Capture (`scan_mode` high, `scan_en` low) is not timed.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow to
placement, the floorplan and cell checks, equivalence of the placed netlist with the RTL, and
the early sign-off on the placed DEF. `make signoff` runs the flow to GDS, builds the hand-off
views, runs the whole sign-off and then the project's own checks on the same layout
(`SIGNOFF_ARGS=--release` applies the release bars). `make handoff` builds and reads back the
hand-off views in build/handoff/.

The project needs the machine's `signoff` command, the sign-off of record: only its
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation and equivalence
run on the team's tools; tools/README.rst names them, their versions and which runs each step.
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout come with the machine.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and testbench |
| views/ | the block's committed hand-off views by release (views/1.0/), sensor views, SRAM simulation models |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and hooks: outline, floorplan, grid, pins, scan, clock tree, repair, hand-off |
| tools/ | the tool layer: make includes, synthesis script, equivalence job |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |
