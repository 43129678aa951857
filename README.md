# Heathercock-NMB

Heathercock-NMB is the octree neighbor-map builder of a point-cloud accelerator's
sparse-convolution cluster. It takes a Morton-sorted tile of up to 2,048 voxel codes, builds a
pointer-free octree of the tile in SRAM, and looks up the 27 kernel neighbors of every voxel,
four lookups a cycle, each leaving the east edge 22 cycles after issue as an (offset, input
index, output index) pair. It is a flat ASAP7 block at 1.125 GHz (889 ps) with 22 SRAM macros,
an AHB-Lite register file on the fabric clock and the power-management team's droop and thermal
sensor inside.

![Layout of the placed block](doc/placed.png)

The picture is the placed design (macros blue, the sensor red in channel 5, standard cells
grey) at commit 4a8f7bc.

## Targets and results

Figures name the run that made them; runs are listed in runs/runs.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile time, full 2,048-voxel tile | 16,500 cycles | 15,900 cycles | bench `+test=workload`, 451e863 |
| lookup latency, fixed | at most 23 cycles, spread 0 | 22 cycles for every lookup | bench, all runs, 451e863 |
| setup at 889 ps, slow corner, placed | within 5% of the period | +42 ps, TNS 0 (ideal clocks) | place-8, 4a8f7bc |
| starting utilization | 53% | 52.96% | `make check-cells`, 4a8f7bc |
| outline | 2:1, long side east-west | die 352.08 x 176.04 um, core 343.44 x 171.72 um | floorplan, 4a8f7bc |
| SLVT share | at most 35% of cells | 4.3% (placed) | `make check-cells`, 4a8f7bc |
| placed cells | about 50,000 | 29,104 (see runs/lane_count.rst) | `make check-cells`, 4a8f7bc |
| lane count | 3 or 4 | 4 | runs/lane_count.rst |
| sensor in the middle third, halo, M1 to M4 blockage | held | held | `make check-floorplan`, 4a8f7bc |
| equivalence, placed netlist against RTL | equal | equivalent | `make equiv-placed`, 5d8747e |

The sign-off command has not yet passed the design; the open items are listed below and in
signoff/pending.

## Status

Closed:

- Specification, interface and review table (doc/), the reference model and the full RTL at
  four lanes, with its testbench.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, pins, scan swap and
  stitching, placement with timing repair at 889 ps, and the checks that CI runs.
- A first pass to GDS (tree, routing, fill, merge) and a first whole sign-off run.

Open:

- The items in signoff/pending and tb/pending, each with its figure.
- The RTL is not frozen yet. The outline follows the netlist until freeze.
- Figures that rest on the SRAMs' typical-only views (every path through a macro, macro power
  and IR drop) are estimates.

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
