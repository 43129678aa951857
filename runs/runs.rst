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
     - AHB pins over the west logic
   * - place-4
     - uncommitted
     - detailed placement
     - -520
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
     - density 0.65, no region
   * - place-6
     - uncommitted
     - detailed placement
     - -105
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
     - node counter increment registered
   * - place-8
     - see placement record
     - placement timing repair
     - +42
     - 0
     - +31
     - -
     - -
     - 31,500 (cells and macros)
     - offset slot registers; -183 before the repair step
