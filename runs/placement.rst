Placement at 889 ps
===================

The first placements of the full RTL missed setup by up to 520 ps. Each run below changed one
thing, chosen from the failing paths of the run before. Slack is at the slow corner with ideal
clocks, OCV and uncertainty, from ``report_checks`` on the placed database.

Paths and causes
----------------

``place-1``: the worst group was ``rst_n`` into every core flop::

    Startpoint: rst_n (input port)
    Endpoint: u_control.ready$_DFF_P_
    -122.4   slack (VIOLATED)

Synthesis had merged the reset synchronizer's scan-mode select into the logic behind it, so
case analysis on ``scan_mode`` could not cut ``rst_n``, and the 889 ps bound on ``rst_n``
reached 7,700 flops. The selects are now kit cells kept through synthesis. The same run showed
the release flop of the port gates placed at the west edge with ``out_*`` at the east edge
(-126 ps), so each edge now has its own release flop.

``place-2``: the lane's level-2 select (a 64-way select from the build unit's flops) and its
popcount shared one cycle; the read counters added four lanes' strobes and a 32-bit value in
one cycle; the build unit's order check, node counters and word assembly shared one cycle
while the assembly registers sit near the macros they feed. The RTL now gives level 0 one
cycle and level 2 three (latency unchanged at 22), registers the strobes and their sum, and
registers the build unit's decision before applying it (T0 unchanged at A+8).

``place-3``: the register file and sequencer were placed 250 um east of the ingest port,
pulled by AHB pins that the pin placer had put over the eastern channels. The AHB pins now sit
over the west logic.

``place-4``: the registers of the west units were held in a placement region. The logic
between them was not (only registers keep their unit's name after synthesis), and it was
placed outside the region, so paths got longer (-520 ps). The region was dropped.

``place-5`` to ``place-7``: at the default density the west logic, about half the cell area,
spread across the first channels. Density 0.65 kept it in place (-73 ps); 0.8 was no better
(-105 ps). Registering the node counters' increment removed the build unit's worst path.

``place-8``: registering the offset unit's slot digits took the kernel arithmetic off the
issue path. Before repair the slack still moved between -86 and -183 ps from one netlist to the
next, on paths that had not changed, so the stock setup repair now follows detailed placement.
After it::

    g_lane[2].u_lane.level1_rank_q[2]$_DFF_P_/D   810.40   768.16   42.23 (MET)
    tns max 0.00
    worst slack min 31.24

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
   * - place-1
     - -135 (clk), -265 (rst_n)
     - -17,894
   * - place-2
     - -321
     - -14,275
   * - place-8, before repair
     - -183
     - not taken
   * - place-8, after repair
     - +42
     - 0

Not checked at this stage: hold with a real clock tree, the fast corner, and routed
parasitics. The SLVT share after repair is 4.3% (``scripts/check_cells.tcl``).
