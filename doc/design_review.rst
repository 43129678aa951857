Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it by hand. Rows R1 to R12 are the findings of
that review. Rows S1 to S3 came from a second reading of the plan. Each row
gives the failing case, how serious it is, what the design does about it, and
the testbench run (``+test=NAME``) or flow run that covers it. The runs are
defined in tb/nmb_tb.sv and listed in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A lane's last lookup of one tile misses on level 3 and leaves that
       tile's word registered. The next tile's first in-range lookup in the
       lane shares four octants with the old reference, skips the read and
       uses the old mask, so the self pair is lost.
     - high
     - The reference code has a valid bit, cleared at reset and for group 0 of
       every tile. Out-of-range lookups read and load nothing. The previous
       code of the build unit also has a valid bit.
     - ``edges`` (the exact tile pair), ``random`` (back-to-back tiles), with
       the read counters compared with the model
   * - R2
     - With a purely synchronous reset, ``in_ready`` is still high at the first
       edge after ``rst_n`` falls, so a code is taken while the build unit
       resets, and a slot can leave a lane that is in reset.
     - high
     - ``in_ready``, ``out_valid`` and ``out_tile_credit`` are ANDed with the
       reset synchronizer's asynchronously asserted output.
     - ``reset_core``: ``rst_n`` at several offsets in a cycle during ingest and
       output, no transfer and no valid slot while it is low
   * - R3
     - Configuration by a bare toggle depends on write parity across a reset of
       one side, so the core can miss the enable while the register reads 1.
     - high
     - Four-phase transfer of the whole held configuration, sent again after
       either reset; writes in a transfer or a core reset update the held
       value.
     - ``reset_core``, ``reset_fabric``: one, two and three writes around each
       reset, ``in_ready`` and the sensor pins against the readback
   * - R4
     - A synchronizer on the fabric reset releases two edges late, so a write
       in the first cycle after reset is lost.
     - high
     - ``ahb_hresetn`` is the register file's synchronous reset, used directly
       and timed against ``hclk``.
     - ``reset_fabric``: a write in the first ``hclk`` cycle after release,
       read back at once
   * - R5
     - The flush collides with the last regular write on one macro when the
       last code opens node 8k.
     - high
     - The flush goes out one cycle after the last regular write; T0 counts
       the cycle.
     - ``edges``: tiles whose last code opens node 8k on levels 4 to 7 and node
       2k on level 3
   * - R6
     - Sticky error events one core cycle long are missed by ``hclk`` when
       crossed as pulses.
     - medium
     - Errors are set and held in the core and cross as levels; clears cross
       by their own handshake, and a set in the clearing cycle wins.
     - ``errors``: one out-of-order code, one duplicate, a 2,049-code tile, a
       clear that meets a new error
   * - R7
     - The plan's budget table disagreed with the locked limits on ``shift``
       and on the ``scan_*`` ports in ``func``.
     - high
     - Every port has 4 ns in ``shift``; ``scan_*`` 40% of the chain's clock in
       ``func``; ``sns_test_en`` by case analysis; ``sns_atb`` analog.
     - ``signoff run --early`` in CI, both modes
   * - R8
     - The kit's SRAM models OR each write into the old word and start
       unknown, so a false pair appears after two one-voxel tiles.
     - medium
     - Overwrite models of both macros, named as the macros' models in every
       simulation and in sign-off.
     - ``edges``: tiles {0x000000} then {0x000001}; the four-state run after
       reset
   * - R9
     - Three lanes miss 20,500 cycles, and a three-lane core is too low for
       columns two high.
     - medium
     - Four lanes are planned; trial synthesis records both lane counts.
     - runs/ (trial synthesis), ``workload`` (tile cycles)
   * - R10
     - Sign-off adds the stated macro power to the Liberty power, so the load
       is about 120 mW, not 50.
     - medium
     - The grid and bump sites are sized for the sum, and macro clocks are
       gated when idle.
     - sign-off ``ir`` with the workload; the project's ``VDD_SNS`` drop script
   * - R11
     - The cell ceiling of 100,000 allows three times the planned size.
     - low
     - No change: the planned size is held by the project's own count and by
       the lane count.
     - cell counts at synthesis and placement in runs/
   * - R12
     - An outline frozen from a netlist without scan flops leaves too little
       height around the macro columns.
     - medium
     - Starting utilization counts the netlist as it enters placement, scan
       flops included.
     - the floorplan check in CI
   * - S1
     - The first code of a tile is compared with a previous code cleared to 0,
       so code 0x000000 is dropped as an order error, and a first code of
       0x000001 opens a node on level 7 only.
     - high
     - The previous code has a valid bit, cleared at reset and at every tile
       end. While it is clear the order check is skipped and a node opens on
       every level.
     - ``edges``: tiles starting with 0x000000 and 0x000001
   * - S2
     - The core can capture configuration data while it changes, either from
       a fabric reset that clears the crossed data or from a write during an
       open transfer, and then applies a mixed word.
     - high
     - The configuration crosses from a transfer register with no reset,
       loaded only while request and acknowledge are both low. Reset clears
       only the request. Status snapshots cross the same way.
     - ``reset_fabric``, ``reset_min``: the sensor threshold seen at its pins
       only ever takes written values
   * - S3
     - Error clears sent inside the configuration are lost when two are written
       during one transfer, and repeated by the next configuration send.
     - high
     - Clears are pending bits ORed over writes and sent by their own
       handshake. A bit leaves the pending set when it is sent, a bit written
       during the transfer goes with the next, and no clear is ever resent.
     - ``errors``: two clears in one transfer, a configuration write that
       clears nothing

Release 1.2 clock plan
----------------------

The clock plan of release 1.2 (specification, section Clock gating) was reviewed before the
flow was signed off, against the requirements and the plan alone, by working the cases of
enable timing at a gate reached early, skew between gated and free branches, hold at the gated
leaves, shift through every gate, reset with gates closed, the SRAM gates with the clock
advance, and IR and power under the new activity. The reviewer read the first routed 1.2
layout's netlist, SPEF and logs and timed them with the open timer. Rows G1 to G6 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The workload fails on the final netlist of the first routed 1.2 layouts ("pair (13, 0, 0)
       of lookup 13 issued at edge 2173 never came out"), so power, the power goals and the
       drop cannot be measured.
     - high
     - Cause: the chain reorder after the tree rewired four chains' ends at inverters that
       repair shares between ``scan_out`` and functional loads. The reorder now rewires only the
       port or its own buffer (commit 168134e), and the post-tree netlist passes the workload.
     - sign-off bench, gate simulation, power, equiv and rtl on the final netlist
   * - G2
     - The plan assumes one leaf buffer behind each gate. The layout has 562 buffers behind the
       247 ``clk`` register gates (up to 10 for 12 flops), so the gate leads are 53 to 108 ps at
       the slow corner and the plan's 0.5 mW for gates and their buffers is too low.
     - medium
     - The enable paths meet setup with at least 98.5 ps. The tree is offered BUFx4f and BUFx6f
       for the light leaves behind the gates, and the specification gives the measured leads and
       power in place of the estimate.
     - sign-off power figures, scripts/gate_enables.tcl (runs/r12.rst)
   * - G3
     - The plan's split of the 1.1 power (11.4, 6.4 and 1.8 mW) adds up to 19.6 mW, not the
       19.8 mW quoted.
     - low
     - The split was rounded. The 1.1 sign-off report gives sequential 11.50, clock 6.45 and
       combinational 1.85 mW (19.79 mW), which the specification now quotes.
     - the 1.1 sign-off report's figures
   * - G4
     - The plan speaks of 55 ps of macro hold, but the 10% derate of a typical-only view acts on
       the macro's delays, not on its checks, so the timer uses the library's 50 ps.
     - low
     - Text corrected. The worst hold into a macro at the fast corner is 21.2 ps on the first
       routed 1.2 layout.
     - sign-off hold at FF
   * - G5
     - The floorplan and clocking section still describes the 1.1 tree (337 buffers, 20 ps).
     - low
     - The clock gating section gives the 1.2 tree's figures.
     - sign-off clock figures
   * - G6
     - Moving each SRAM gate two buffers up the tree gives an uneven advance, 9 to 77 ps ahead
       of the mean register arrival at the slow corner, where the plan assumed one figure.
     - low
     - Accepted, because every macro meets setup (at least 119 ps at SS on that layout, 95 ps
       on the released one) and hold. The specification gives the range, and the hold buffers
       at macro pins fell from 1,488 to 591 in the released layout.
     - sign-off slack, make hold-buffers-r12

Cases that showed no fault: the worst enable path (``clockgate$_20``, fed by a 61-flop cone
behind ``u_build.ingest_code``) meets setup by 98.5 ps, and no ``clk`` gate has an input port in
its enable cone; worst hold at the fast corner is 11.9 ps, 26.0 ps at gated D pins and 12.7 ps
at gated SI pins; all 288 gate test enables reach ``scan_en`` uninverted, and the second shift
constraint file times all 2,738 gated flops, which are untimed without it; no gated ``clk``
flop has a synchronous reset, and every ``hclk`` gate has ``ahb_hresetn`` in its enable cone;
the pins come from the 1.1 file. IR under the new activity could not be read then (G1) and is
now sign-off's ir check.

The 1.25 GHz grade
------------------

The outline of the grade's job was read once against the requirements, the plan of the block and
the project as released. Rows S1 to S5 of this table are its findings; they are separate from rows
S1 to S3 of the first table. The grade's own plan, the specification's section The 1.25 GHz grade
written from the failing-path table, was then reviewed by working concrete cases on the second
800 ps layout (r13-2) with the open timer. Rows T1 to T7 are those findings. Runs are in
runs/r13.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - ``shift`` bounds its crossings at 889 ps, and the grade's limit is 0.800 ns in every mode,
       so the sdc check would fail in ``shift``.
     - high
     - The grade's shift SDC takes the bound from the grade's period file, as its func SDC does.
     - sign-off sdc, 23 of 23 (signoff-r13-2); figure max_delays_ns = 0.8
   * - S2
     - Budgets of 360 and 320 ps would take 40 and 36 ps from the voxelizer and the gather unit,
       whose 400 and 356 ps are their own path times.
     - medium
     - The locked limits and the grade's func SDC keep 400 and 356 ps.
     - sign-off slack and sdc (signoff-r13-2); west inputs +44.5 ps, ``rst_n`` to ``out_*``
       +54.6 ps on the flow's wires
   * - S3
     - Building the grade's views into build/handoff/ breaks 1.2's rebuilt check.
     - medium
     - ``make handoff-1.3`` builds them into build/handoff-1.3/, held to views/1.3/.
     - 1.2's rebuilt views after a clean ``make signoff`` (runs/release.rst)
   * - S4
     - Nine reset cycles are 7.2 ns at 800 ps, short of the three ``hclk`` periods that the
       specification gives as their reason.
     - low
     - The mechanism needs one ``hclk`` edge and two ``clk`` edges, 4.1 ns; nine cycles stay
       the minimum (specification, section Minimum core reset).
     - ``reset_min`` at 800 ps in sign-off's bench (signoff-r13-2)
   * - S5
     - Floorplan regions for the logic that feeds the macros held only the registers in run
       place-4 and cost 520 ps of setup.
     - low
     - Not used. No class needed a placement change.
     - runs/r13.rst, fixes by class
   * - T1
     - ``rst_n`` to ``out_*`` and ``in_ready`` was untimed: the timer stops at the release
       flops' asynchronous clears. Timed through them, 114 endpoints failed, -296.3 ps on r13-2
       (and -219.1 ps on 1.2 at 889 ps).
     - high
     - The grade's func mode passes the clears (constraints/nmb_1g25_reset.sdc) and keeps the
       bound at the ports only; the flow repairs the path; the stand-alone SDCs repeat the
       bound per output budget. 1.2 keeps the gap, listed in its notes.
     - path tables of r13-3 (+54.6 ps); sign-off slack and the SDC check of ``make handoff-1.3``
   * - T2
     - The gates' ``scan_en`` branch was removed by timing-driven placement: 282 of 288 gates
       shared a net with 2,115 flops, three synchronizer first stages among them, so the
       crossing check passed by chance.
     - medium
     - The branch buffer is kept (do-not-touch) and scripts/check_test_enables.py fails a
       layout with a shared net (it fails on 1.2's 119).
     - own checks of 1.3 (0 shared nets); sign-off crossings with no shift entry
   * - T3
     - The reset minimum falls to 7.2 ns; the finding asked for ten cycles (8.0 ns).
     - medium
     - Not taken: three ``hclk`` periods were a margin, not the mechanism, which needs 4.1 ns.
       The specification and the integration notes give the derivation and the 7.2 ns.
     - ``reset_min`` at 800 ps with both resets at 14 offsets (signoff-r13-2)
   * - T4
     - runs/r13.rst and the grade's figures for the parent did not exist yet.
     - low
     - Written: runs/r13.rst and the integration notes' section Release 1.3.
     - these documents, with signoff-r13-2's figures
   * - T5
     - Static drop on VSS 2.77% on r13-2 against 3%, above the 2.62% that scaling 1.2 gives.
     - low
     - None in this release: the grid and feed points are 1.2's and stay. On r13-3 it is 2.97%
       at one leaf clock buffer at the end of a row beside a macro column, 9.0 mV of it on the
       rails. Keeping large leaf buffers off such row ends could lower it; that was not tried.
       Listed as open with its breakdown.
     - sign-off ir (signoff-r13-2); ``make ir-breakdown``
   * - T6
     - The plan says ``rst_n`` is bounded in every mode, but ``shift`` times it as a clocked
       input; the test ports' 320 ps is a number, not taken from the period file.
     - low
     - The plan is reworded. The 320 ps stays a number, because the hand-off resolver reads
       budgets as figures, and the period file's comment gives it.
     - sign-off sdc, constrained and exceptions (signoff-r13-2)
   * - T7
     - The clock figures in the plan were 1.2's: gate leads grew to 47 to 128 ps and one SRAM
       advance to 92 ps on r13-2.
     - low
     - runs/r13.rst gives the released layout's figures (leads 45.1 to 122.9 ps). Nothing
       fails on it.
     - ``make r13-gate-enables``; path tables (into the macros above +100 ps)

Cases that held in the review: gate enables (worst +105.8 ps with a lead of 82.7 ps), the SRAM
output path (+295.6 ps with 239.8 ps of derated clock to output), the level loop (address
paths +93.1 ps), the east outputs (+134.5 ps) and west ports (+101.3 ps) on clocked paths,
crossings (+484.8 ps in func), the sensor alarm (+542.4 ps), hold at FF (+12.8 ps, SRAM inputs
+13.2 ps after their 50 ps), and ``scan_en`` slew (296.3 ps against 320 ps).

One layout for both grades
--------------------------

The outline of release 1.4 was read once against the requirements, the plan of the block and the
project as released. Rows U1 to U5 are its findings. The specification's section One layout for
both grades, written from them, was then reviewed by working concrete cases on the 1.3 layout
and the planned pool before the first 1.4 layout was routed; rows V1 onward are those findings.
Runs are in runs/r14.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - Taking the test ports' 40% from a period file would change the grade's functional file.
       The hand-off SDC writer resolves only literal budgets, so ``make handoff-1.3`` would stop
       on an expression, and any edit that still resolves changes 1.3's views and fails its
       rebuilt check.
     - high
     - The 889 ps configuration reads the 1.125 GHz files (356 ps, at least 40% of 889 ps, which
       is 355.6 ps). No file that 1.2 or 1.3 reads changes.
     - 1.3's rebuilt check after a clean ``make signoff``; the port check of nmb_r14_889
   * - U2
     - M3 to M7 supply straps would break the rule that power uses M8 and M9 and fail the
       floorplan check, and a new via has nothing new to land on with M8 and M9 kept. Of the
       20.8 mV at the hot spot 9.2 mV lie in the M9 straps, so rails, stacks and currents must
       give up at least 1.2 mV.
     - medium
     - The tree buffers are placed within 3 um of a via stack of each supply (a first rule that
       kept them 3 um off the row ends left 2.90%). More cuts in the existing stacks stay the
       grid's only possible change, and were not needed.
     - floorplan check; sign-off ir at 800 ps
   * - U3
     - A spare flop on a tree leaf fails a check that allows only ties, and a dont_touch flop
       stops the tree builder.
     - medium
     - The flop's clock is joined to ``clk`` before the tree, its place is fixed and it has no
       dont_touch; the spare check allows a clock net reached from ``clk`` through tree buffers.
     - scripts/check_spares.py on the final DEF, and its failure on a spare flop wired into the
       logic
   * - U4
     - Both grades' views have the same names and the hand-off rules remove what a run did not
       write, so one folder for both loses one grade's views and fails a rebuilt check.
     - medium
     - A folder per grade (views/1.4 and views/1.4/889); the abstract is written once.
     - both configurations' rebuilt checks after a clean ``make signoff``
   * - U5
     - ``make ir-breakdown`` takes release 1.0's run and configuration by default, with the
       889 ps macro figures, about 2.8 mW less in the macro columns than at 800 ps, while the
       margin sought is 1.2 mV.
     - low
     - The breakdown is run with the grade's run and configuration, and its total (20.76 mV)
       equals sign-off's 20.8 mV before the shares are read. The outline's offer of an RTL
       restructuring would have broken 1.2's and 1.3's rebuilds; the RTL stays 1.3's.
     - runs/r14.rst, drop before the change
   * - V1
     - A one-bit inversion on ``out_tile_credit`` traced at 800 ps: the plan argued the reach
       from the credit register (+178.3 ps), but the output's worst path is ``rst_n`` through
       the reset synchronizer's clears and the OR2 that gates it (+62.2 ps). An inverter placed
       after that gate, 21 um away, left +25.5 ps on placement estimates, and would change the
       output's value during reset.
     - medium
     - The specification states that a change on a reset-gated output goes before its gate
       (about +125 ps left for ``out_tile_credit`` with the cluster 14 um away); the reach stays
       27 um.
     - specification, section One layout for both grades, Spare cells; timing classes of r14-1
       and r14-7 in runs/r14.rst (``rst_n`` class +61.8 and +60.2 ps)
   * - V2
     - A mask on the alarm hold, or any register-file bit added as ECO 1 added 47: the register
       file runs on ``hclk``, and the planned pool had every spare flop on ``clk``, so such a
       bit had no usable spare flop without a clock reroute.
     - medium
     - The flops of the three clusters that bring every one of the 321 ``hclk`` registers within
       27 um of an ``hclk`` spare (c29, c34, c35, chosen by scripts/spare_plan.py) are on
       ``hclk``; the pool's table has a clock column.
     - scripts/check_spares.py on the final DEF (each flop's clock net traced to its planned
       port)
   * - V3
     - The row-end rule for tree buffers would also have moved the SRAM clock buffers, which are
       fixed beside their macros' clock pins (the worst of them drops 16.1 mV on 1.3), and so
       undone the SRAM clock advance.
     - low
     - The rule leaves fixed buffers where they are.
     - flow/cts_pre_r14.tcl; clock and port-skew checks of sign-off
   * - V4
     - Moving all 291 row-end buffers of 1.3 to exactly 3 um, unspread, left ``VSS`` at 16.70 mV
       but raised ``VDD`` from 13.22 to 14.77 mV where two buffers landed on one spot in
       channel 5.
     - medium
     - Moved buffers skip places within 1 um of a buffer moved before, and both supplies are
       judged.
     - sign-off ir at 800 ps (``VDD`` 1.89%, ``VSS`` 2.79% on r14-8)
   * - V5
     - The power estimate at 889 ps scaled the leakage (2.89 mW on 1.3) with the clock, as it
       does the switching.
     - low
     - The estimate holds leakage: 60.85 mW for 1.3 at 889 ps, about 61.0 mW for 1.4, against
       the goal of 62.5 mW. The goal was left at 1.2's.
     - sign-off power at 889 ps
   * - V6
     - Fifteen of the 48 spare flops lie far from any ungated register, so the tree could give
       them leaf buffers of their own, which add clock power and a leaf that nothing but a
       spare uses.
     - low
     - None before the layout; the count is recorded with the tree. On the final 1.4 layout
       (r14-8) 8 of the 48 flops have a leaf buffer of their own (6 on ``clk``, 2 on ``hclk``):
       open; their power is in the sign-off figure and was not split out. They are kept so that each spare flop is on the
       tree when an ECO takes it.
     - runs/r14.rst, spare pool (leaf nets read from the final DEF)
   * - V7
     - The tie cell at one end of a 5 um cluster leaves its farthest tied input about 5 um away
       on one net of 24 pins.
     - low
     - The tie goes at the middle of the cluster's length: no input more than 2.6 um from it.
     - scripts/check_spares.py (every spare input on its cluster's tie net)

Metal-only change of release 1.5
--------------------------------

The outline of release 1.5 was read twice, each reading on its own, against the requirements,
the plan of the block, the project as released and the sign-off command's help. Rows W1 to W6
are their findings. The specification's sections Alarm seen and ECO 2, with the table of the
patch, the constraint files and the route script as they stood before the first route, were
then read once, apart from their writing, working concrete cases on the 1.4 netlist and layout.
Rows X1 to X9 are those findings. Runs are in runs/r15.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The crossing exceptions find the snapshot registers by name (``*_snapshot*`` in the
       functional and shift files of both grades), so a spare flop holding the new snapshot bit
       would be timed as a plain ``clk`` to ``hclk`` path, about -150 ps at 800 ps.
     - high
     - One added file per grade gives ``spare_c28_flop0`` the snapshot registers' bound (800 or
       889 ps as a literal, clock latency aside, no hold check) with the same reason. It is read
       after the functional and shift files by both configurations, the flow and the views.
     - sign-off slack and crossings at both grades (snapshot to copy bit +522.3 ps at 800 ps)
   * - W2
     - The router moves neighbours and clock trunks whatever their wire type (ECO 1 rerouted 561
       nets against 400), and 1.4 keeps 4.0 ps of port skew and +12.1 ps of hold.
     - medium
     - The held-wire method: every net outside the table is held as special wires in a scratch
       session, the table's nets alone are routed, and their wiring is spliced into the patched
       DEF.
     - ``make r15-wiring`` (1,436 clock nets equal to 1.4's, 38 nets differ, all the table's),
       sign-off frozen (nets_rerouted 38) and clocks (port skew 36.0 ps)
   * - W3
     - The integration notes of 1.1 tell software to use DROOP_PEAK only where ID reads version
       2, so a driver written to them stops reading it on a 1.5 die.
     - medium
     - The interface document and the integration notes say "version 2 or later" for DROOP_PEAK
       and "3 or later" for ALARM_SEEN, and give ID 0x4E4D4234.
     - the bench's ID and DROOP_PEAK cases against the interface document
   * - W4
     - The floorplan check's chain item passes only when every stitched flop is a non-spare scan
       flop, so three stitched spares would fail it.
     - low
     - A spare flop that a chain reaches counts as a stitched scan flop, and used and free spare
       flops are listed apart.
     - ``make r15-check-floorplan`` (7,806 of 7,806, 3 spare flops on the chains) and the
       check on 1.0 to 1.4 in ``make signoff``
   * - W5
     - The SDFHx1 has only QN, so a hold path written for Q makes the bit toggle on every idle
       edge, and each chain that gains a flop flips its inversion.
     - low
     - Each register takes its own QN in the sense that writes back the stored value. Chains 8,
       9 and 15 gain one flop each, and the integration notes give their new inversions.
     - the bench's idle cases in gate simulation, ``make scan-shift`` on the 1.5 layout
   * - W6
     - The requirements put an ECO's patches in eco/, and the outline put them in a new folder.
     - low
     - The patches have names of their own in eco/ (``eco2_rtl.patch``, ``eco2_bench.patch``),
       and ECO 1's files are unchanged.
     - ``signoff lock``
   * - X1
     - The table gave ``u_control.status_temp_code[6]`` as SDFHx1; it is SDFHx2 in 1.4, so the
       ECO script and the spare check would stop on it.
     - high
     - The row was corrected, then replaced by X4's move of the snapshot bit's link. The
       script and the check keep comparing masters.
     - the patch step of ``make r15-final-def``, ``make check-spares-r15``
   * - X2
     - The flag and the snapshot bit both joined chain 9, which would have gained two flops
       and kept its inversion, against the plan's statement that each chain flips.
     - medium
     - The snapshot bit moved to chain 8, between ``status_snapshot[2]`` and ``[1]`` on its own
       leaf. Chains 8, 9 and 15 each gain one flop and flip.
     - ``make scan-shift`` on the 1.5 layout (chains 8 and 9: 500, chain 15: 322, all
       non-inverting)
   * - X3
     - The new snapshot-to-copy crossing matches no crossing entry, so the crossings check
       would fail. The configurations' headers still named 1.4.
     - high
     - A qualified entry from ``spare_c28_flop0`` to ``spare_c29_flop0`` in both
       configurations. The headers name 1.5.
     - sign-off crossings at both grades (its entry finds 1 crossing)
   * - X4
     - The copy bit's scan link from ``status_copy[254]`` on a gated leaf to the spare on an
       ungated one had +2.8 ps of shift hold at the fast corner.
     - medium
     - The copy bit joins chain 15 between ``status_hold[0]`` and ``config_transfer[6]``, both
       on the spare's leaf.
     - ``make r15-new-paths`` (spare SI +22.8 ps, next link +30.0 ps at FF)
   * - X5
     - The 19 nets of 1.4 that gain a pin are routed again whole (``ahb_hresetn``, scan enable
       branches, the core reset, the snapshot's load and hold, tie nets), so their other
       loads' timing can move.
     - medium
     - The specification says so, and sign-off judges every load.
     - sign-off slack at both grades (setup +59.2 ps and hold +12.2 ps at 800 ps, as 1.4)
   * - X6
     - Held as special wires, the clock trunks lose their extra spacing, and new wires could run
       beside them at default spacing, on M5 to M7 in the ``ahb_hrdata[4]`` corridor.
     - low
     - The table's nets are routed on M2 to M4 only.
     - masks of runs/r15.rst (no new shape above M4), sign-off clocks
   * - X7
     - The route script did not read its violation report, and the held shapes' count was not
       checked against the patches of 1.4's wiring.
     - low
     - The script stops on a non-empty violation report and prints the count of held shapes.
       Antenna is left to sign-off's check.
     - the route log (0 violations, 645,290 held shapes), sign-off drc and antenna
   * - X8
     - The bench and model patch did not exist, and the flow took it only if present, so the
       1.4 bench would run on the 1.5 RTL and fail on ID and DROOP_PEAK.
     - high
     - The patch is written from the specification, apart from the RTL patch, and the ECO 2
       sources require it.
     - ``make bench-eco2``, ``coverage-eco2``, ``mutants-eco2``
   * - X9
     - Small errors of fact: a flag source 22.2 um from its spare, not within 21; the
       ``ahb_hrdata[4]`` run about 70 um, not 60, with the old inverter left with no load; the
       flag flop shares its leaf with its neighbours.
     - low
     - The specification was corrected.
     - none needed
