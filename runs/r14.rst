Release 1.4: one layout for both grades
=======================================

Release 1.4 is the 1.3 netlist placed and routed anew with the spare-cell pool, with the tree's
buffers kept beside the supply stacks, and signed off twice from one final DEF and GDS: at
800 ps (signoff/nmb_r14.toml) and at 889 ps (signoff/nmb_r14_889.toml). The plan is the
specification's section One layout for both grades. The flow is flow/r14.mk (release 1.2's
rules in build/r14, on 1.3's synthesis), with the hooks flow/resize_spares.tcl and
flow/cts_pre_r14.tcl.

Path tables come from ``make path-classes`` on the flow's extracted wires, setup at SS and hold
at FF, one corner a session, with each grade's constraint files.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - source
     - change
     - result
   * - r14-1, signoff-r14-1
     - 6c1564d
     - first routed layout: pool in, tree buffers 3 um off the row ends
     - setup +56.9 ps, hold +10.4 ps; sign-off stopped in seven checks on the tie nets' names
       (below)
   * - r14-2, signoff-r14-2 and signoff-r14-889-2
     - dda6baf
     - tie nets renamed
     - 800 ps: 29 passed, failed goals (drop 2.903% against 2.8) and record; power 67.922 mW.
       889 ps: 30 passed, failed record only; power 61.36 mW, setup +145.9 ps. Hold buffers
       1,985 against the bound of 1,936
   * - r14a to r14g
     - experiments on dda6baf, build folders of their own
     - each cause of the hold buffers alone (table below)
     - every draw with the pool needed 1,985 to 4,315 hold buffers
   * - r14-3
     - e77ee80 at a reach of 3.0 um
     - tree buffers within 3 um of a stack of each supply; delay cells for the routed hold
       repair
     - 1,836 hold buffers; drop on VSS 19.54 mV (2.79%) at the same corner as r14-2
   * - r14-4
     - e77ee80 with the reach at 2.5 um, as committed in 1930d0b
     - reach 2.5 um
     - drop 2.57% VSS, 1.79% VDD; 1,874 hold buffers; one delay cell's slew 334.8 ps against
       320 ps
   * - r14-5, r14-6
     - working tree
     - a second hold pass after slew repair; a slew limit on the hold repair
     - 1,996 and 1,993 hold buffers: both dropped
   * - r14-7
     - 1930d0b
     - slew and load repaired once more after the hold repair
     - 1,874 hold buffers; sign-off slack and electrical pass, setup +53.7 ps, hold +1.0 ps

What failed and why
-------------------

- **The tie nets' names (r14-1).** Each cluster's tie net had the tie cell's own name
  (``spare_c00_tie``). The sign-off netlist reader stopped on a wire and a cell of one name
  ("Cannot add cell `\spare_c00_tie' because a signal with the same name was already
  created"), which failed gatesim, equiv, rtl, structure, crossings, frozen and power, and the
  parasitics reader took ``spare_c00_tie:38`` for a pin of the instance, so the 48 tie nets had
  partial parasitics. The nets are now ``spare_cNN_low``.
- **The drop at a row end (r14-2).** Keeping tree buffers 3 um off the row ends moved 353 of
  them and took the old hot spot away, but the level-2 trunk buffer ``clkbuf_2_2__f_clk``
  (BUFx12f, 50 uW) stood exactly 3 um from the west row end of channel 6, 3.3 um of rail from
  its VSS stack, at a height where the M9 share is 11.9 mV: 20.32 mV, 2.90%. On that layout,
  moving it to the middle of its M9 pair gave 17.83 mV. The rule became a reach from the stacks:
  every tree buffer's centre within 2.5 um of a stack of each supply (760 buffers moved).
- **Hold buffers (r14-2 and the experiments).** 1.3 took 990 hold buffers, 124 of them at SRAM
  inputs. Every 1.4 draw took about twice as many, most of the growth at SRAM inputs. The
  experiments (``make hold-buffers`` on each):

  .. list-table::
     :header-rows: 1

     * - draw
       - pool
       - tree rule
       - SRAM clocks
       - hold buffers (SRAM inputs)
     * - 1.3 rebuilt in build/r14c, 4 threads
       - none
       - none
       - 2 buffers up
       - 990 (124), final DEF equal to 1.3's
     * - r14d
       - gates only
       - none
       - 2 buffers up
       - 2,283 (692)
     * - r14b
       - gates only
       - row ends
       - 2 buffers up
       - 2,221 (667)
     * - r14a
       - gates and flops
       - none
       - 2 buffers up
       - 2,225 (1,126)
     * - r14-2
       - gates and flops
       - row ends
       - 2 buffers up
       - 1,985 (975)
     * - r14e
       - gates and flops
       - row ends
       - walked up to a 50 ps lead
       - 4,315 (2,385)
     * - r14f
       - gates and flops
       - row ends
       - 2 up, never onto a net spanning over 100 um
       - 1,944 (1,173)

  ``scripts/clock_tree.tcl`` on r14-2 against 1.3 showed the cause at the SRAMs: the macros
  led the registers that drive them by -62 to +10 ps (1.3: -108 to -44 ps), because the fixed
  advance of two buffers had landed eight gates on one level-2 net that spans the die. Walking
  the gates up by estimated arrival (r14e) moved them onto the level-1 net, whose load then
  made every gate on it later (an SRAM gate's clock pin at 519 ps at FF); that was dropped.
  Any perturbation of the placement, the pool's gates alone included, moved the count from
  990 to over 2,000, so 1.3's count was a good draw rather than a margin. The routed hold repair
  now may use the kit's delay cells (HB1 to HB4), which give each endpoint its delay in about
  half the cells (r14g: 1,049 endpoints with 2,002 cells). The tree keeps 1.3's advance.
- **Slew behind a delay cell (r14-4).** An HB1xp67 placed to delay ``wd_in[84]`` of two level 5
  macros drove both across the channel at 334.8 ps. A second hold pass after the slew repair
  took 122 more cells for one endpoint, and a slew limit on the hold repair 119 more; both
  broke the bound. The flow now repairs slew and load once more after the hold repair, which
  resized that one cell, and sign-off's hold is +1.0 ps.

Where the time goes, start and end
----------------------------------

Worst setup slack at SS in ``func`` by class, in ps, on the flow's wires; no endpoint failed in
either mode at either period on any routed 1.4 layout. Hold at FF is the same at both periods.

.. list-table::
   :header-rows: 1

   * - class
     - 1.3 released, 800 ps
     - r14-1, 800 ps
     - r14-1, 889 ps
     - r14-7, 800 ps
     - r14-8, 889 ps
   * - level loop
     - +70.5
     - +53.0
     - above +100
     - +47.5 (r14-7)
     - not run
   * - ``rst_n`` to ``out_*``, ``in_ready``
     - +54.6
     - +61.8
     - above +100
     - +60.2 (r14-7)
     - not run
   * - west inputs
     - +44.5
     - +72.7
     - above +100
     - +54.6 (r14-7)
     - not run
   * - read counters and alarm counter
     - +62.6
     - +75.7
     - above +100
     - +81.2 (r14-7)
     - not run
   * - gate enables
     - +112.2
     - +99.3
     - above +100
     - +97.6 (r14-7)
     - not run
   * - hold, worst class
     - +12.4
     - +12.5
     - +12.5
     - +6.6 (r14-7, an SRAM input)
     - not run

Figures
-------

Sign-off of the layout of c434bbc (r14-8) with ``--only clocks,slack,electrical,power,ir`` at
800 ps: power 67.915 mW (goal 70.0), setup +59.3 ps, hold +12.1 ps, drop VSS 19.5 mV (2.79%,
goal 2.8), VDD 13.2 mV (1.89%), VDD_SNS 1.87 mV (0.27%); 1,836 hold buffers (bound 1,936).
At 889 ps the whole sign-off of r14-2 (signoff-r14-889-2) passed every check but record, with
power 61.36 mW against 62.5 and setup +145.9 ps; 889 ps has not been signed off on
r14-8.

Drop before and after
---------------------

``make ir-breakdown`` reads a sign-off run with its own configuration; its totals equal
sign-off's.

.. list-table::
   :header-rows: 1

   * - layout
     - VSS worst
     - at
     - rails, stacks, M8, M9 share (mV)
     - VDD worst
   * - 1.3 released (signoff-r13-2, 800 ps)
     - 20.76 mV, 2.97%
     - ``clkbuf_leaf_11_clk`` (290.6, 33.5), west row end, level 7 channel
     - 9.06, 5.76, 4.40, 9.23
     - 13.22 mV, 1.89%
   * - r14-2, row-end keep-out
     - 20.32 mV, 2.90%
     - ``u_reset_sync.hold_n`` (232.4, 82.6), west row end of channel 6, beside
       ``clkbuf_2_2__f_clk`` 3 um in
     - 7.71, 5.06, 4.32, 11.87
     - 12.41 mV, 1.77%
   * - r14-3, reach 3 um
     - 19.54 mV, 2.79%
     - the same row end
     - 6.92, 5.08, 4.32, 11.87
     - 13.2 mV, 1.89%
   * - r14-4, reach 2.5 um
     - 18.0 mV, 2.57%
     - not broken down
     - not broken down
     - 12.5 mV, 1.79%

Spare pool
----------

``make check-spares-r14`` passes on the r14-7 final DEF: 528 of 528
spares in place, 1,728 pins on their ties, open or on their clock, 48 clusters in 8 columns
within 32 um, 3 um clear of row ends and the sensor, reach at most 25.25 um (``_32689_``,
from c04) against 27 um. ``make check-spares-test`` shows the check failing on a spare removed,
a spare gate's input on a logic net and a spare flop's output on a logic net. The table it
writes (build/r14/spare_pool.tsv) is not yet copied here.

Not run or open
---------------

- The whole sign-off of r14-8 in both configurations (with ``--record``), its views
  (``make handoff-1.4``) in views/1.4 and views/1.4/889, the own checks with both drop runs,
  and the release run from a clean checkout have not been run; 1.4 is not released.
- The drop goal of 2.8% is met by 0.01 points on r14-8 (2.79%); r14-4's reach of 2.5 um gave
  2.57% but failed port skew by 1.9 ps at one register.
- Hold at the SRAM inputs: 1.4 needs delay cells to stay under the hold-buffer bound.
