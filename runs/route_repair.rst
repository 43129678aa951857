Timing repair on the routed wires
=================================

Sign-off run 3 passed hold by +4.5 ps at FF, on an SRAM write-data pin, although the flow
repairs hold after the clock tree with 20 ps of margin (``HOLD_SLACK_MARGIN``). That repair and
the one at global route time estimated wires. We added a repair step on the routed database,
timed on wires extracted from the layout itself, ahead of fill cells, metal fill and the GDS.

Cause
-----

On the routed databases of eco-0 and eco-3a, before any further repair, the new step's first
extraction read fast-corner hold at +8.3 ps and +4.5 ps, against the 20 ps that the repair after the tree
had aimed for. The worst paths run from a build-unit flop into an SRAM's ``wd_in``, which needs
50 ps of hold against a clock that comes one clock gate later than the launching flop's. A few
ps of extracted wire on either side is then enough to spend the margin. A path of eco-1, after
the repair::

    Startpoint: u_build.g_word[5].g_wide.written_counts[2]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_level5.u_macro
      20.5  169.6 ^ g_lane[1].u_lane.u_level5.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       8.0  202.0 ^ g_lane[1].u_lane.u_level5.u_macro/clk (fakeram_256x128)
      50.0  245.0   library hold time
      16.0   slack (MET)

Fix
---

``flow/route_repair.tcl`` runs as ``PRE_FILLCELL_TCL``, on ``5_2_route.odb``:

- ``extract_parasitics`` with the platform's rules (``RCX_RULES``, as the final report uses),
  ``write_spef``, and ``read_spef -corner`` for ``slow`` and for ``fast``. The ASAP7 rules hold
  one model (``DensityModel 0``), so both corners read the same file.
- Worst slack and TNS per corner, and the worst paths, go to
  ``reports/.../5_3_route_repair_before.rpt``.
- Inside ``global_route -start_incremental`` and ``-end_incremental``: ``repair_timing -setup``
  and ``-hold`` with the step's own margins, then ``detailed_placement`` with every unchanged
  cell set ``LOCKED`` and set ``PLACED`` again after it, so that only added and resized cells
  move.
- The wires of every net on an added or resized cell, and of every net whose pin count
  changed, are destroyed before the incremental global route closes.
- ``detailed_route`` writes ``5_3_route_repair_drc.rpt``, and the step stops if that report is
  not empty. Should the route stop with DRT-1231, every signal wire is destroyed and the design
  is routed again from its guides.
- ``check_antennas``, a second extraction and ``5_3_route_repair_after.rpt``.

The stock flow removes ``HOLD_SLACK_MARGIN`` and ``SETUP_SLACK_MARGIN`` from the environment
before the fill step, so the step has its own settings. The lines for ``flow/config.mk``::

    # ROUTING
    export ROUTING_LAYER_ADJUSTMENT      = 0.2
    # Setup and hold repaired again on the extracted routed wires, in ps.
    export PRE_FILLCELL_TCL              = $(FLOW_SCRIPTS)/route_repair.tcl
    export ROUTE_REPAIR_SETUP_MARGIN     = 20
    export ROUTE_REPAIR_HOLD_MARGIN      = 10

    # STAGE INPUTS
    $(FLOW_RESULTS_DIR)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL)

The hold margin of 10 ps is set from what was seen between the step and sign-off. Before the
repair, sign-off read up to 3.8 ps less hold at FF than the step (eco-0), and after it the two
agreed at FF to within 0.6 ps. The reroute itself moved the worst hold by 0.2 ps or less (16.05
ps at the end of the repair and 16.0 after routing in eco-1, 15.15 and 15.3 in eco-3b). That
leaves about 6 ps beyond the largest gap seen. The setup margin only acts below 20 ps, which no
run reached, so setup repair found nothing to do.

Runs
----

Every run but eco-0 used ``make final-def`` in the experiment folder with 4 threads, and
sign-off ran with ``--only slack,electrical`` on each run's ``final.def``.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - layout
   * - eco-0
     - the main flow's layout, as copied into the experiment folder (flow files of commit
       fd87978)
     - no route repair; its sign-off figures equal sign-off run 3's
   * - eco-1
     - uncommitted work tree on top of commit fd87978
     - eco-0's routed database through the route repair
   * - eco-2
     - uncommitted work tree between fd87978 and b799045, with an earlier form of the grid
       change (M9 pitch 12, whole pairs only)
     - flow rerun from the grid, with the route repair
   * - eco-3a
     - commit b799045
     - flow rerun from the floorplan, no route repair
   * - eco-3b
     - uncommitted work tree on top of commit b799045
     - eco-3a's routed database through the route repair

The repair itself:

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - cells resized
     - nets routed again
     - router violations, first pass to last
     - time of the step
   * - eco-1
     - 110
     - 13
     - 228
     - 2 to 0
     - 8 s
   * - eco-2
     - 498
     - 63
     - 1,026
     - 26 to 0
     - not taken
   * - eco-3b
     - 549
     - 45
     - 1,144
     - 31 to 0
     - 8 s

The repair went past its margin. In eco-3a three endpoints were under 10 ps at FF and twenty
under 15 ps. After the repair (eco-3b) none was under 15 ps, at the cost of 549 buffers (the
repair reported +0.1% of area). The cells of eco-3b's netlist went from 35,439 to 35,988.

Results from the flow's own extraction
--------------------------------------

These come from the step's own reports, with the ``func`` constraints as written after the tree
(``5_1_grt.sdc``), in ps. The before and after figures of each pair are taken on the same routed
database::

    eco-3b, 5_3_route_repair_before.rpt
    corner       setup_ws    setup_tns      hold_ws     hold_tns
    slow             92.4          0.0         27.9          0.0
    fast            266.9          0.0          4.5          0.0

    eco-3b, 5_3_route_repair_after.rpt
    slow             92.4          0.0         36.5          0.0
    fast            267.2          0.0         15.3          0.0

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - eco-0 (before)
     - eco-1 (after)
     - eco-3a (before)
     - eco-3b (after)
   * - slow
     - setup
     - +103.7
     - +103.7
     - +92.4
     - +92.4
   * - slow
     - hold
     - +35.7
     - +38.7
     - +27.9
     - +36.5
   * - fast
     - setup
     - +282.1
     - +282.1
     - +266.9
     - +267.2
   * - fast
     - hold
     - +8.3
     - +16.0
     - +4.5
     - +15.3

Results from sign-off
---------------------

Each layout's own sign-off run, in ps. Electrical passed on all four::

    eco-3a  figures: period_ns=0.889 setup_slack_ns=0.10006 hold_slack_ns=0.004498
    eco-3b  figures: period_ns=0.889 setup_slack_ns=0.099196 hold_slack_ns=0.014923

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - eco-0
     - eco-1
     - eco-3a
     - eco-3b
   * - func
     - SS
     - setup
     - +108.7
     - +108.7
     - +100.1
     - +99.2
   * - func
     - SS
     - hold
     - +36.5
     - +39.7
     - +26.2
     - +36.7
   * - func
     - TT
     - setup
     - +226.7
     - +226.5
     - +232.1
     - +231.2
   * - func
     - TT
     - hold
     - +22.2
     - +27.8
     - +22.9
     - +27.0
   * - func
     - FF
     - setup
     - +276.2
     - +276.1
     - +280.1
     - +280.3
   * - func
     - FF
     - hold
     - +4.5
     - +16.6
     - +4.5
     - +14.9
   * - shift
     - SS
     - setup
     - +573.8
     - +573.7
     - +576.4
     - +576.3
   * - shift
     - SS
     - hold
     - +36.5
     - +39.7
     - +26.2
     - +36.7
   * - shift
     - TT
     - setup
     - +685.2
     - +685.2
     - +688.4
     - +687.9
   * - shift
     - TT
     - hold
     - +22.2
     - +27.8
     - +22.9
     - +27.0
   * - shift
     - FF
     - setup
     - +745.0
     - +745.0
     - +746.5
     - +746.1
   * - shift
     - FF
     - hold
     - +4.5
     - +16.6
     - +4.5
     - +14.9

The worst hold at FF moved off the SRAM pins in eco-3b, to a scan input
(``u_build.g_word[4].g_wide.written_masks[50]$_DFF_P_/QN`` to
``u_build.g_word[4].masks[35]$_DFFE_PP_/SI``). Setup at SS lost 0.9 ps in eco-3b and nothing in
eco-1. Shift-mode hold equals ``func``'s in every run, although the flow repairs with the
``func`` constraints alone.

On the released layout
----------------------

With the clock tree of cts-2 and the channel 5 grid (commit 4c79cf1), the step's own reports
read, in ps::

    before route repair
    corner       setup_ws    setup_tns      hold_ws     hold_tns
    slow             84.1          0.0         41.6          0.0
    fast            279.5          0.0          9.4          0.0
    after route repair
    slow             84.1          0.0         41.6          0.0
    fast            279.5          0.0         15.5          0.0

The repair added or resized 242 cells and routed 466 nets again. Sign-off of that layout
(signoff-7) gave setup +85.1 ps at SS and hold +12.5 ps at FF, both in ``func``, and
``make timing-corners`` read the same layout at +84.0 ps of setup at SS and +14.6 ps of hold at
FF in both modes.

Timing by mode and corner
-------------------------

``scripts/timing_corners.tcl`` times a DEF with one SPEF for each corner, in both modes, with
the router as the timer. With the final report's ``6_final.spef`` for both corners it read, in
ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - eco-3a setup
     - eco-3a hold
     - eco-3b setup
     - eco-3b hold
   * - func
     - SS
     - +92.3
     - +27.9
     - +92.2
     - +36.6
   * - func
     - FF
     - +268.5
     - +4.6
     - +268.6
     - +15.3
   * - shift
     - SS
     - +573.2
     - +27.9
     - +573.2
     - +36.6
   * - shift
     - FF
     - +741.4
     - +4.6
     - +741.4
     - +15.3

Hold agrees with sign-off to within 1.7 ps, and 0.4 ps at FF. Setup at SS reads 7 to 8 ps under
sign-off's, so the script is the stricter of the two there. The table is written to
``TIMING_OUT/timing_corners.txt``.

We saw the script fail on three bad inputs, each with exit 1:

- eco-0's DEF with eco-1's netlist and SPEF:
  ``ERROR hold10181 (BUFx2_ASAP7_75t_R) of the DEF differs from .../6_final.v``, in both modes.
  The last version of the script failed the same way on eco-3a's DEF with eco-3b's netlist.
- eco-0's DEF with eco-1's SPEF alone: ``ERROR 95 drivers are only partly annotated``.
- A SPEF path that does not exist: ``FAIL .../missing.spef not found``.

Its first run on a good layout also failed, because 419 drivers had no parasitics. These were
open outputs (unread SRAM data bits and unused carry outputs), which have no wire. The script
now accepts an unannotated driver only where its net has no load.

Sensor interface
----------------

Worst slack at ``u_sensor``'s pins in eco-3b, setup / hold in ps, from the same run of the
script. The inputs are the endpoints of the sensor's own checks (80 ps setup, 30 ps hold in its
Liberty), and the outputs are the paths through each output pin.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - threshold
     - enable
     - droop_code
     - alarm
     - temp_code
   * - func
     - SS
     - +430.1 / +136.5
     - +467.8 / +159.4
     - +558.3 / +86.8
     - +588.9 / +147.8
     - +489.7 / +86.7
   * - func
     - FF
     - +621.9 / +37.1
     - +641.8 / +46.4
     - +625.3 / +109.4
     - +638.5 / +139.6
     - +592.0 / +109.6
   * - shift
     - SS
     - +9,541.1 / +136.5
     - +9,578.8 / +159.4
     - +9,669.3 / +86.8
     - +9,699.9 / +147.8
     - +9,600.7 / +86.7
   * - shift
     - FF
     - +9,732.9 / +37.1
     - +9,752.8 / +46.4
     - +9,736.3 / +109.4
     - +9,749.5 / +139.6
     - +9,703.0 / +109.6

The tightest is hold into ``threshold`` at FF. The repair changed the sensor figures by 0.5 ps at
most.

Routing
-------

The router's own check on the final databases (``drt::check_drc`` on ``6_final.odb``) found 0
violations for eco-1, eco-3a and eco-3b. The step's DRC report was empty in eco-1, eco-2 and
eco-3b, and its antenna report in eco-1 and eco-3b, as was the flow's ``5_route_drc.rpt`` in eco-0
and eco-3a.

Failed or unchecked
-------------------

- Only the slack and electrical checks of sign-off ran on these layouts. DRC, LVS, antenna, IR,
  equivalence of the routed netlist and the project's own checks were not run on eco-1 or
  eco-3b.
- eco-2 failed sign-off's electrical check at SS, with 7 pins over the slew limit (worst
  ``rebuffer5953/A`` 0.3232 ns against 0.32). The net is the same before and after the repair in
  our timer, which reads no violation on it. eco-2's layout without the repair was not judged,
  so the cause is not settled. That grid was replaced by b799045, on which eco-3a and eco-3b
  pass.
- The DRT-1231 branch never ran, because the incremental route finished every time.
- Setup repair was never exercised, since no run came under the 20 ps setup margin.
- Before the repair, eco-0's FF hold read 3.8 ps higher in the flow than at sign-off, on the
  same endpoint. Sign-off times the clock gates with the ``when`` lines of their Liberty taken
  out, and the SRAMs' clocks pass through those gates. We did not test whether that is the
  cause.
- The router's extraction left the wiring unchanged (DEF written before and after
  ``extract_parasitics`` on eco-0's ``5_2_route.odb`` were identical), so the step writes no
  database ahead of its extractions. A router whose extraction drops metal patches would need
  one.
- The flow has no typical corner, so TT is seen only at sign-off.
