Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, 10% on the SRAMs and the sensor, and the specification's uncertainty, with ideal
clocks before the clock tree. Setup slack is for the ``clk`` group unless the note says
otherwise. Hold is the worst hold slack at the slow corner with ideal clocks. For a run that
reached sign-off, both are sign-off's worst over its corners and modes. Cells count the
synthesized netlist's instances (macros included); placed cells are counted by
``scripts/check_cells.tcl`` without fill, decap and tap cells. A dash means the figure was not
taken in that run.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - note
   * - synth-l4
     - 9d7c19d
     - synthesis
     - met (estimate)
     - 0
     - -
     - -
     - -
     - 29,996
     - LANES=4, 25,185 cells
   * - synth-l3
     - 9d7c19d
     - synthesis
     - met (estimate)
     - 0
     - -
     - -
     - -
     - 23,596
     - LANES=3, 21,426 cells
   * - place-1
     - 7808016
     - detailed placement
     - -135
     - -17,894
     - -
     - -
     - -
     - -
     - rst_n path group -265; density 0.45
   * - place-2
     - uncommitted, between 7808016 and the next commit
     - detailed placement
     - -321
     - -14,275
     - -
     - -
     - -
     - -
     - kept reset bypass, level-2 select cycle, registered read strobes
   * - place-3
     - uncommitted
     - detailed placement
     - -191
     - -
     - -
     - -
     - -
     - -
     - AHB pins over the west logic
   * - place-4
     - uncommitted
     - detailed placement
     - -520
     - -
     - -
     - -
     - -
     - -
     - registers of the west units held in a placement region; abandoned
   * - place-5
     - uncommitted
     - detailed placement
     - -73
     - -
     - -
     - -
     - -
     - -
     - density 0.65, no region
   * - place-6
     - uncommitted
     - detailed placement
     - -105
     - -
     - -
     - -
     - -
     - -
     - density 0.8
   * - place-7
     - uncommitted
     - detailed placement
     - -86
     - -
     - -
     - -
     - -
     - -
     - node counter increment registered
   * - place-8
     - 4a8f7bc
     - placement timing repair
     - +42
     - 0
     - +31
     - -
     - -
     - 31,500 (cells and macros)
     - offset slot registers; -183 before the repair step
   * - signoff-1
     - 5d8747e with the crossing list
     - GDS, whole sign-off
     - +91
     - 0
     - -0.07
     - 0
     - 0 router, 746 deck (M7.W.2)
     - 61,980 die
     - 21 checks passed; runs/signoff_first.rst
   * - signoff-2
     - 7c5599e
     - GDS, whole sign-off
     - +112
     - 0
     - +4.9
     - 0
     - 0
     - 61,980 die
     - 25 checks passed; scan_en slew and VDD drop open
   * - signoff-3
     - 79c30ab
     - GDS, whole sign-off
     - +109
     - 0
     - +4.5
     - 0
     - 0
     - 61,980 die
     - 27 checks passed; VSS drop 3.27% open; recorded in runs/signoff.csv
   * - grid-1
     - 79c30ab, straps 1.96 um
     - GDS, sign-off ir and drc
     - -
     - -
     - -
     - 0
     - 0
     - 61,980 die
     - VSS 3.25%: strap width is not what limits the drop; not adopted
   * - grid-2
     - 5c0b505, M9 pairs every 8 um in the logic areas
     - GDS, sign-off ir, drc and routing
     - -
     - -
     - -
     - 0
     - -
     - 61,980 die
     - VSS within 3% but VDD 8.6% in the west logic, cause not found yet; not adopted
   * - signoff-4
     - 5c0b505, clean checkout, ``make signoff``
     - GDS, whole sign-off and own checks
     - +109
     - 0
     - +4.5
     - 0
     - 0
     - 61,980 die
     - SIGNOFF OPEN, 28 passed, VSS drop open; figures equal to run 3; 11 minutes in all
   * - handoff-1
     - uncommitted, on fd87978, on the layout of that commit
     - hand-off views and readback
     - +103
     - -
     - +10.8
     - -
     - -
     - 61,980 die
     - abstract, SPEF and models at SS and FF, read back as two instances; runs/handoff.rst
   * - ir-0
     - fd87978, the layout of sign-off run 3 rebuilt
     - sign-off power and ir
     - -
     - -
     - -
     - -
     - -
     - 61,980 die
     - VSS 3.25%, VDD 2.83%; scripts/ir_breakdown.py puts the VSS worst pin's drop in M9, rails and stacks; runs/ir_drop.rst
   * - ir-1
     - b799045, M9 pairs every 8 um over the rows
     - GDS, sign-off power and ir
     - +79.5 (flow, global route)
     - 0
     - -
     - 10
     - 0
     - 61,980 die
     - VSS 2.35%, VDD 1.76%, VDD_SNS 0.42%; adopted
   * - signoff-5
     - d18623d, ``make signoff``
     - GDS, whole sign-off and own checks
     - +100.1
     - 0
     - +4.5
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS, 29 passed, stock tree and no post-route repair; VSS 2.35%
   * - eco-3b
     - uncommitted, on b799045, post-route repair
     - GDS, sign-off slack and electrical
     - +99.2
     - 0
     - +14.9
     - -
     - 0
     - 61,980 die
     - hold +4.5 to +14.9 ps; runs/route_repair.rst
   * - cts-2
     - uncommitted, on 9e232af, clock tree hook
     - GDS, sign-off slack, clocks and electrical
     - +105.7
     - 0
     - +16.2
     - -
     - 0
     - 61,980 die
     - clk insertion 238 to 261 ps, skew 22 ps; adopted; runs/clock_tree.rst
   * - signoff-6
     - 317517e, ``make signoff``
     - GDS, whole sign-off and own checks
     - +105.7
     - 0
     - +16.2
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS, 29 passed; VSS 2.93% at channel 5's west row ends
   * - ir-2
     - 4c79cf1, two VSS straps in channel 5
     - GDS, sign-off power and ir
     - -
     - -
     - -
     - -
     - 0
     - 61,980 die
     - VSS 2.49%, VDD 1.99%, VDD_SNS 0.27%; adopted
   * - signoff-7
     - 4c79cf1, ``make signoff``
     - GDS, whole sign-off and own checks
     - +85.1
     - 0
     - +12.5
     - -
     - 0
     - 61,980 die
     - SIGNOFF FAIL on record alone (setup and power moved past the recorded figures of run 3); 29 passed, own checks pass
   * - signoff-8
     - 41f6d13, ``signoff run --record``
     - GDS, whole sign-off
     - +85.1
     - 0
     - +12.5
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS, 29 passed, nothing pending; figures written to runs/signoff.csv
   * - mutants-1
     - uncommitted, on ac471de, bench run ``test=tree`` added
     - sign-off bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - 27 of 30 and 20 of 20 caught, three survivors left with reasons; runs/mutants.rst
   * - release
     - b5438b9, clean checkout, ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``
     - GDS, whole sign-off with release bars, own checks, hand-off views
     - +85.1
     - 0
     - +12.5
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS, 30 passed, record equal to signoff-8; views rebuilt byte for byte; 18 minutes; runs/release.rst
   * - signoff-9
     - 73a6efd with ``test=reset_scan`` (4eebce8), ``signoff run signoff/nmb.toml --record``
     - GDS, whole sign-off of release 1.0
     - +85.1
     - 0
     - +12.5
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS, 29 passed; figures equal to signoff-8, runs/signoff.csv unchanged
   * - eco-1
     - 088102c, ``make eco-route``
     - ECO stage
     - -
     - -
     - -
     - -
     - -
     - -
     - stopped: ``ahb_hrdata[11]`` driven through repair's chain, not a port buffer; runs/eco1.rst
   * - eco-2
     - 088102c with the chain followed, ``make eco-final-def``
     - ECO to GDS
     - -347 (estimate)
     - -
     - -
     - -
     - 0
     - -
     - new snapshot bits without their crossing exception, repair before routing changed 387 cells
   * - eco-3, eco-so-1
     - d90963a before the name fix, whole sign-off of ``nmb_eco1``
     - ECO to GDS, sign-off
     - +85.1
     - 0
     - -1.6
     - -
     - 0
     - 61,980 die
     - parasitics failed on 109 nets (unescaped register names), hold missed on a new scan hop
   * - eco-4, eco-so-2
     - d90963a
     - ECO to GDS, sign-off of layout groups
     - +85.1
     - 0
     - +13.0
     - -
     - 0
     - 61,980 die
     - 266 added, 61 removed, 599 nets rerouted; 25 of the added buffers on old nets
   * - eco-5, eco-dev4
     - f359d5f
     - ECO to GDS, sign-off of layout groups
     - +85.1
     - 0
     - +13.0
     - -
     - 0
     - 61,980 die
     - repair only after routing, start cells kept: 248 added, 61 removed, 0 resized or moved, 561 rerouted
   * - signoff-eco-1
     - b53c032, ``signoff run signoff/nmb_eco1.toml --record``, then ``make own-checks`` on the ECO layout
     - whole sign-off of ECO 1
     - +85.1
     - 0
     - +13.0
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS, 30 passed, nothing pending; 248 added, 561 rerouted; own checks pass; runs/eco1.rst
   * - release-1.1
     - d38a30f, clean checkout, ``make signoff SIGNOFF_ARGS=--release JOBS=8``
     - both layouts to GDS, both whole sign-offs with release bars, own checks on both
     - +85.1
     - 0
     - +13.0
     - -
     - 0
     - 61,980 die
     - SIGNOFF PASS for 1.0 (29) and ECO 1 (30), records and views equal; 42 minutes; runs/release.rst
   * - hold-1
     - 4bbf315, ``make hold-buffers`` and ``make hold-buffers-eco`` on the release 1.1 results
     - hold buffer count of 1.0 and ECO 1
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,873 hold buffers in both, FAIL against release 1.2's bound; 2,053 on scan SI, 1,109 of them across clock leaves; run record Hold buffers by cause and stage
   * - handoff-5
     - 1337ded, ``make handoff-1.0``, ``make handoff-1.1`` and ``make handoff`` (1.2 rules on the
       ECO layout)
     - hand-off views by release
     - -
     - -
     - -
     - -
     - -
     - -
     - 9 of 9 views of 1.0 and of 1.1 equal byte for byte; 1.2 shift SDCs add the gates' case
       analysis; runs/handoff.rst
   * - own-1.0-1, own-eco1-1
     - dcb47c8, ``make own-checks`` and ``make own-checks-eco1``
     - own checks of each layout on its own files
     - -
     - -
     - -
     - -
     - -
     - 61,980 die
     - all pass; floorplan check on the ECO's final DEF, 7803 of 7803 scan flops, utilization
       53.4% of the 1.0 placed DEF; runs/eco1.rst
   * - r12-1
     - 482b5fd, ``make r12-final-def`` without the SRAM advance
     - routed
     - +74 (flow)
     - 0
     - +11.9 (flow, FF)
     - 0
     - 0
     - 61,980 die
     - 2,976 hold buffers, 1,964 at SRAM inputs; runs/r12.rst
   * - r12-2
     - 482b5fd, SRAM gates two buffers up
     - routed
     - +74 (flow)
     - 0
     - +11.9 (flow, FF)
     - 0
     - 0
     - 61,980 die
     - 1,348 hold buffers; workload failed on the final netlist (reorder through functional inverters)
   * - signoff-r12-1
     - 168134e, ``signoff run signoff/nmb_r12.toml``
     - sign-off
     - +60.5
     - 0
     - +12.3
     - 0
     - 0
     - 61,980 die
     - 28 passed; crossings in shift, goals 62.649 and 17.003 mW, record failed; 1,343 hold buffers
   * - r12-4
     - aed1035, smaller tree buffers, ``--only power,clocks,slack,electrical``
     - sign-off (part)
     - +64.2
     - 0
     - +6.9
     - 0
     - -
     - 61,980 die
     - 61.391 mW; slew 337.7 ps at 7 SE pins against 320 ps
   * - signoff-r12-2
     - b0f779e, ``signoff run signoff/nmb_r12.toml --record``
     - sign-off
     - +64.2
     - 0
     - +6.9
     - 0
     - 0
     - 61,980 die
     - 29 passed, crossings in shift failed; 61.391 and 15.745 mW; 1,561 hold buffers; recorded
   * - signoff-r12-3
     - crossing entry for shift, ``--only crossings``
     - sign-off (part)
     - -
     - -
     - -
     - -
     - -
     - -
     - crossings 11 of 11
   * - hold-loss-1.0, hold-loss-1.2
     - 482b5fd, scripts/hold_slacks.tcl and scripts/hold_loss.py
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - estimate errors by class; runs/hold_margins.rst
   * - release-1.2
     - clean clone of 2731839, ``make signoff SIGNOFF_ARGS=--release JOBS=8``
     - sign-off
     - +64.2
     - 0
     - +6.9
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS for 1.0 (30), ECO 1 (31) and 1.2 (31), records and views equal; 63 minutes; runs/release.rst
   * - r13-0
     - 1.2 layout of b0f779e, the grade's constraints, ``make path-classes``
     - timing only
     - -31.8
     - -
     - +12.4 (FF)
     - -
     - -
     - -
     - 12 setup endpoints fail at 800 ps; runs/r13.rst
   * - r13-1
     - 588fd53, flow of e400b72 without the branch
     - GDS
     - +77.0
     - 0
     - -25.7 (FF, shift)
     - 0
     - -
     - -
     - first stop in the SRAM clock advance, mended; ``rst_n`` removal in shift
   * - r13-2, signoff-r13-1
     - e400b72
     - sign-off
     - +70.6
     - 0
     - +10.0
     - 0
     - 0
     - 61,980 die
     - 67.875 mW; failed only rebuilt (no views) and record; the review found the reset gating untimed
   * - r13-3, signoff-r13-2
     - a46146e, views of 44cef7a
     - sign-off
     - +45.7
     - 0
     - +12.6
     - 0
     - 0
     - 61,980 die
     - 67.403 mW; 29 passed, rebuilt failed on the 1.1 pin file not built then; figures recorded
   * - r13-rebuilt
     - the same, ``--only rebuilt``
     - sign-off (part)
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuilt 10 of 10
   * - release-1.3
     - clean clone of 741aa08, ``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``
     - sign-off
     - +45.7
     - 0
     - +12.6
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS for 1.0 (30), ECO 1 (31), 1.2 (31) and 1.3 (31), records and views equal; 84 minutes; runs/release.rst
   * - r14-1, signoff-r14-1
     - 6c1564d
     - sign-off
     - +56.9
     - 0
     - +10.4
     - 0
     - 0
     - 61,980 die
     - release 1.4, first routed layout with the spare pool; 20 passed, seven checks stopped on
       the tie nets' names (runs/r14.rst)
   * - r14-2, signoff-r14-2 and signoff-r14-889-2
     - dda6baf
     - sign-off
     - +56.9
     - 0
     - +10.4
     - 0
     - 0
     - 61,980 die
     - 800 ps: 29 passed, failed the drop goal (2.903%) and record; 889 ps: 30 passed, failed
       record; 1,985 hold buffers against 1,936
   * - r14-7
     - 1930d0b
     - sign-off
     - +53.7
     - 0
     - +1.0
     - 0
     - 0
     - 61,980 die
     - 800 ps: 29 passed, failed clocks (port skew 41.9 ps against 40); 889 ps: SIGNOFF PASS
   * - r14-8, signoff-r14-9 and signoff-r14-889-9
     - c434bbc, views of f157b66
     - sign-off
     - +59.3
     - 0
     - +12.1
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS at 800 ps (30 passed, 67.915 mW, VSS 2.79%) and at 889 ps (30 passed,
       61.354 mW, setup +148.3 ps); figures recorded; 1,836 hold buffers
   * - r14m
     - c434bbc with hold margins -18 and -50 ps
     - sign-off (part)
     - +45.8
     - 0
     - +12.9
     - -
     - -
     - 61,980 die
     - margins derived again; 1,822 hold buffers, VSS 2.78%; not taken (runs/r14.rst)
   * - release-1.4
     - clean clone of 405a095, ``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``
     - sign-off
     - +59.3
     - 0
     - +12.1
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS for 1.0 (30), ECO 1 (31), 1.2 (31), 1.3 (31) and 1.4 at 800 ps (31) and
       889 ps (31), records and views equal; 132 minutes; runs/release.rst
   * - r15-1, signoff-r15-1 and signoff-r15-889-1
     - 47f254a (final DEF 1b54240a), views of 1afed1e
     - sign-off
     - +59.2
     - 0
     - +12.2
     - 0
     - 0
     - 61,980 die
     - release 1.5, metal-only ECO 2 of 1.4: SIGNOFF PASS at 800 ps (30 passed, 67.915 mW, VSS
       2.79%) and at 889 ps (30 passed, 61.355 mW, setup +148.2 ps); 38 nets rerouted, no cell
       added, removed, resized or moved; figures recorded (runs/r15.rst)
   * - clean-1.5b
     - clean checkout of 7b80802
     - sign-off with the release bars, 1.5 only
     - +59.2
     - 0
     - +12.2
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS at 800 ps (31) and 889 ps (31); final DEFs of 1.4 and 1.5 byte for byte;
       own checks passed (runs/r15.rst)
   * - release-1.5
     - clean clone of dd815e3, ``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``
     - sign-off
     - +59.2
     - 0
     - +12.2
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS for 1.0 (30), ECO 1 (31), 1.2 (31), 1.3 (31), 1.4 at 800 ps (31) and 889 ps
       (31), 1.5 at 800 ps (31) and 889 ps (31); six final DEFs byte for byte, records and views
       equal; 158 minutes; runs/release.rst
   * - signoff-r15-views
     - 1.5 layout rebuilt from ece710c, sensor views of a4ad6ed, ``--only slack`` at both grades
     - sign-off
     - +59.2
     - 0
     - -50.9
     - 0
     - -
     - 61,980 die
     - FAIL: 15 readout registers miss hold against the sensor's earliest change (-34.7 ps at
       FF); runs/r16.rst
   * - r16-1
     - working tree of a4ad6ed with eco/r16_rtl.patch (layout committed in c6b3068)
     - route
     - +15.4 (flow)
     - 0
     - +33.6 (flow)
     - 0
     - 0
     - 61,980 die
     - 1.6 netlist in 1.4's flow; final DEF c8401140; sensor hold +24.4 ps at FF
   * - signoff-r16-pre, signoff-r16-889-pre
     - the layout of r16-1, before the bench patch
     - sign-off
     - +7.6; +96.6
     - 0
     - +11.4
     - 0
     - 0
     - 61,980 die
     - 23 and 24 passed; the bench's stop run missing, and 13 runs against 12; runs/r16.rst
   * - signoff-r16-1, signoff-r16-889-1
     - c6b3068 (final DEF c8401140), rebuilt on a fresh build folder
     - sign-off
     - +7.6; +96.6
     - 0
     - +11.4
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS, 30 and 29 passed, recorded; 67.529 and 61.014 mW; VSS 2.33% and 2.10%;
       own checks passed, SLVT 8.0%, 30,366 placed cells; runs/r16.rst
   * - release-1.6
     - clean clone of 828e6ff, ``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``
     - sign-off
     - +7.6; +96.6
     - 0
     - +11.4
     - 0
     - 0
     - 61,980 die
     - SIGNOFF PASS at 800 ps (31) and 889 ps (30); final DEF c8401140 byte for byte, records and
       views equal, own checks passed; 49 minutes; CI passed on a clean clone in 15 minutes;
       runs/release.rst
