# Heathercock-NMB

Heathercock-NMB is the octree neighbor-map builder of a point-cloud accelerator's
sparse-convolution cluster. It takes a Morton-sorted tile of up to 2,048 voxel codes, builds a
pointer-free octree of the tile in SRAM, and looks up the 27 kernel neighbors of every voxel,
four lookups a cycle, each leaving the east edge 22 cycles after issue as an (offset, input
index, output index) pair. It is a flat ASAP7 block at 1.125 GHz (889 ps) with 22 SRAM macros,
an AHB-Lite register file on the fabric clock and the power-management team's droop and thermal
sensor inside.

![Layout of the routed block](doc/routed.png)

The picture is the routed design (macros blue, the sensor red in channel 5, standard cells
grey) of sign-off run 3 at commit 79c30ab.

## Targets and results

Figures name the run that made them; runs are listed in runs/runs.rst, and sign-off run 3 is
recorded in runs/signoff.csv and described in runs/signoff_first.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile time, full 2,048-voxel tile | 16,500 cycles | 15,900 cycles | sign-off run 3, bench `+test=workload`, 79c30ab |
| lookup latency, fixed | at most 23 cycles, spread 0 | 22 cycles for every lookup, spread 0 | sign-off run 3, all ten bench runs, 79c30ab |
| setup at 889 ps, SS with OCV, both modes | slack not negative | +109 ps | sign-off run 3, 79c30ab |
| hold at SS and FF, both modes | slack not negative | +4.5 ps | sign-off run 3, 79c30ab |
| DRC, LVS with VDD, VSS and VDD_SNS | clean | clean (DRC on 130 of 648 windows) | sign-off run 3, 79c30ab |
| static IR drop, VDD | 3% | within 3% | sign-off run 3, 79c30ab |
| static IR drop, VSS | 3% | **3.27%, open** | sign-off run 3, 79c30ab |
| static IR drop, VDD_SNS | 2% | 0.42% | `check_power.py` on run 3, 79c30ab |
| VDD_SNS reaches only the sensor | held | held | `check_power.py`, `check_floorplan.tcl`, 79c30ab |
| sensor in the middle third, halo, no signal on M1 to M4 over it | held | held | `check_floorplan.tcl`, `check_wires.py`, 79c30ab |
| starting utilization, outline 2:1 | 53%, 2:1 | 53.00%; die 352.08 x 176.04 um | `check_cells.tcl`, floorplan, 79c30ab |
| SLVT share | at most 35% of cells | 4.0% | `check_cells.tcl` on run 3, 79c30ab |
| placed cells | about 50,000 | 34,709 (runs/lane_count.rst) | `check_cells.tcl` on run 3, 79c30ab |
| scan chains | 16, one clock each | 16, 7,756 flops, shift clean | `scan_shift.py` on run 3, 79c30ab |
| no unknown control output after reset | held | 0 unknown samples, routed netlist | `x_after_reset` on run 3, 79c30ab |
| mutants, coverage | 85% and 70%, 90% | pass, pass | sign-off run 3, 79c30ab |
| power, workload | (figure) | 63.9 mW, an estimate | sign-off run 3, 79c30ab |

Not signed off: `make signoff` from a clean checkout of 5c0b505 rebuilt the layout and ended
SIGNOFF OPEN, with 28 checks passed and the VSS drop, listed in signoff/pending, open; the
project's own checks passed on the same layout, with the figures above. Figures that rest on the SRAMs' typical-only views (every path through a
macro, macro power and IR drop) are estimates.

## Status

The RTL is frozen at commit deb3433 (doc/specification.rst, section RTL freeze), with the
outline fixed at a core of 343.44 x 171.72 um.

Closed:

- Specification, interface and review table (doc/), the reference model and the full RTL at
  four lanes, with its self-checking testbench of ten runs.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, pins, scan swap and
  stitching, placement with timing repair, clock trees, routing, fill and the GDS merge.
- A whole sign-off run in both modes on the routed design, and the project's own checks.

Open:

- The VSS static drop (signoff/pending).
- Hand-off views (abstract, timing model) and the integration notes are not written yet.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design and bench checks, its mutant check, the flow to
placement, the floorplan and cell checks, equivalence of the placed netlist with the RTL, and
the early sign-off on the placed DEF. `make signoff` runs the flow to GDS and the whole
sign-off.

The project needs the machine's `signoff` command, the sign-off of record: only its
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation and equivalence
run on the team's tools; tools/README.rst names them, their versions and which runs each step.
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout come with the machine.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and testbench |
| views/ | sensor views (LEF, Liberty, model) and the SRAM simulation models |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and hooks: outline, floorplan, grid, pins, scan, repair |
| tools/ | the tool layer: make includes, synthesis script, equivalence job |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, review table |
| runs/ | run table and run records |
