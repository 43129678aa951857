Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, 10% on the SRAMs and the sensor, and the specification's uncertainty, with ideal
clocks before the clock tree. Setup slack is for the ``clk`` group unless the note says
otherwise. Hold is the worst hold slack at the slow corner with ideal clocks. Cells count the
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
