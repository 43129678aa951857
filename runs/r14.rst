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
     - 1,874 hold buffers. Whole sign-off (not recorded): at 800 ps 29 passed, failed clocks
       (port skew 41.9 ps against 40 ps at one port register), setup +53.7 ps, hold +1.0 ps;
       at 889 ps SIGNOFF PASS, 30 passed (61.374 mW). Hence r14-8's reach of 3 um
   * - r14-8, signoff-r14-9 and signoff-r14-889-9
     - c434bbc (final DEF e5f3bc52), views of f157b66
     - reach 3.0 um with the final hold stage (the layout of r14-3); whole sign-off of both
       grades with ``--record``
     - 800 ps: SIGNOFF PASS, 30 passed; 67.915 mW, setup +59.3 ps, hold +12.1 ps, VSS 2.79%.
       889 ps: SIGNOFF PASS, 30 passed; 61.354 mW, setup +148.3 ps, hold +12.1 ps, VSS 2.52%.
       1,836 hold buffers
   * - r14m
     - c434bbc with the hold margins at -18 and -50 ps, in build/r14m
     - hold margins derived again from r14-8's errors (below)
     - 1,822 hold buffers, setup +45.8 ps, hold +12.9 ps, VSS 2.78% (``--only
       clocks,slack,electrical,power,ir``); its own errors -22.7 and -48.7 ps; not taken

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

Worst slack by class in ps, on the flow's extracted wires (``make path-classes``, setup at SS in
``func``, hold at FF in both modes). r14-1 is the first routed layout, r14-8 the final one; at
889 ps the 1.125 GHz grade's constraint files are read with the reset gating file. No endpoint
failed in either mode at either period on any routed 1.4 layout. Hold does not depend on the
period, and r14-8 gives the same hold figures at both.

.. list-table::
   :header-rows: 1

   * - class
     - 1.3 released, 800 ps
     - r14-1, 800 ps
     - r14-1, 889 ps
     - r14-8, 800 ps
     - r14-8, 889 ps
   * - level loop
     - +70.5
     - +53.0
     - above +100
     - +56.5
     - above +100
   * - ``rst_n`` to ``out_*``, ``in_ready``
     - +54.6
     - +61.8
     - above +100
     - +64.0
     - above +100
   * - west inputs
     - +44.5
     - +72.7
     - above +100
     - +79.1
     - above +100
   * - into the macros
     - above +100
     - above +100
     - above +100
     - +71.3
     - above +100
   * - read counters and tile counter (``u_control``)
     - +62.6
     - +75.7
     - above +100
     - +73.6
     - above +100
   * - other, lane 1 (level 1 rank from the build unit's masks)
     - not a class of its own in runs/r13.rst
     - above +100
     - above +100
     - +55.2
     - above +100
   * - gate enables
     - +112.2
     - +99.3
     - above +100
     - +78.1
     - above +100
   * - hold, worst class
     - +12.4
     - +12.5
     - +12.5
     - +13.1 (scan inputs in ``u_build`` and lane 3)
     - +13.1

On r14-8 the worst setup path at 800 ps is ``u_build.level1_mask[24]`` to lane 1's
``level1_rank_q[2]`` (+55.2 ps), a level loop path of the build unit; sign-off's worst is
+59.3 ps. The gate enables' timing (``make r14-gate-enables``): worst enable setup +78.0 ps at
lane 0's level 6 SRAM gate, leads of the 266 register gates 50.8 to 136.3 ps (mean 67.3 ps).
The sensor interface (``make timing-corners-r14`` and ``-r14-889``) keeps setup +443.6 ps at
800 ps and +532.6 ps at 889 ps, hold +29.0 ps (into ``threshold`` at FF) at both.

Figures
-------

Whole sign-off of the final layout (r14-8, commit c434bbc, final DEF sha256 e5f3bc52), with
``--record``, committed as the rows ``nmb_r14`` and ``nmb_r14_889`` of runs/signoff.csv:

.. code-block:: text

   signoff-r14-9 (signoff/nmb_r14.toml, 800 ps, 14 min at -j 8)
   PASS  rebuilt      10 of 10 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed   port skew clk 35.99 ps (at most 40) at SS
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed     67.91 mW on the run test=workload, mode func, corner TT
   PASS  ir           3 of 3 items passed     VDD 1.8853 %, VSS 2.7917 % (19.5 mV at
                                              u_reset_sync.hold_n), VDD_SNS 0.26743 %
   PASS  drc          3 of 3 items passed     130 of 648 windows
   PASS  goals        7 of 7 items passed
   figures: power_mw=67.915 period_ns=0.8 setup_slack_ns=0.059261 hold_slack_ns=0.012124
   SIGNOFF PASS nmb_r14: 30 passed; not applicable: antenna, levels, faults, record

   signoff-r14-889-9 (signoff/nmb_r14_889.toml, 889 ps, 16 min at -j 8)
   PASS  clocks       16 of 16 items passed   port skew clk 35.99 ps (at most 44.45) at SS
   PASS  ir           3 of 3 items passed     VDD 1.6993 %, VSS 2.517 % (17.6 mV), VDD_SNS 0.26729 %
   figures: power_mw=61.354 period_ns=0.889 setup_slack_ns=0.14826 hold_slack_ns=0.012124
   SIGNOFF PASS nmb_r14_889: 30 passed; not applicable: antenna, levels, faults, record

Power at the workload by group (sign-off's power check, TT), in mW:

.. list-table::
   :header-rows: 1

   * - group
     - 1.3, 800 ps (signoff-r13-2)
     - 1.4, 800 ps
     - 1.4, 889 ps
   * - total (goal)
     - 67.403 (70.0)
     - 67.915 (70.0)
     - 61.354 (62.5)
   * - macros
     - 50.504
     - 50.505
     - 45.648
   * - outside the macros
     - 16.899
     - 17.410
     - 15.706
   * - clock tree
     - 5.583
     - 6.032
     - 5.453
   * - sequential
     - 9.556
     - 9.660
     - 8.703
   * - combinational
     - 1.760
     - 1.718
     - 1.550
   * - leakage (in the above)
     - 2.888
     - 2.890
     - 2.890

The estimate written before the first figure was 67.5 mW at 800 ps and about 61.0 mW at 889 ps
with leakage held (specification, section Power estimate of release 1.4). At 800 ps the layout
draws 0.4 mW more than estimated, nearly all in the clock tree (+0.45 mW against 1.3). The
growth was not split by cause. The estimate counted the spare flops' clock pins only; the tree
buffers that the stack rule moves (wires to and from the new places) and the 8 leaf buffers that
drive a spare flop alone (below) are the likely rest, not measured. Both goals hold.

Own checks on the final layout (``make own-checks-r14``, with the drop of both sign-off runs):
all passed. No unknown control output after reset in the RTL and the routed netlist; 16 chains
shift, 7,803 stages, the 48 spare flops and 6 reset synchronizer flops listed off the chains;
``VDD_SNS`` 0.27% at both periods and reaching only the sensor; SLVT 3,107 of 30,842 standard
cells (10.1%); 30,842 placed cells; starting utilization 52.70%; 29 floorplan checks; no
signal wiring above M7; 288 gate and 7,851 flop test enables with no net shared; the spare
check below. ``make hold-buffers-r14``: 1,836 hold buffers against 1,936 (by cause and stage
below).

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
   * - r14-8, final (signoff-r14-9, ``make ir-breakdown-r14``)
     - 19.54 mV, 2.79%
     - ``u_reset_sync.hold_n`` (232.36, 82.62), the same row end as r14-3
     - 6.92, 5.08, 4.32, 11.87
     - 13.20 mV, 1.89%, at lane 2's level 7 SRAM clock gate (306.61, 173.07), at the north
       end of the level 7 channel (rails 3.18, stacks 5.74, M8 4.37, M9 6.34)

On the final layout the worst ``VSS`` point has moved from 1.3's leaf buffer in the level 7
channel to the west row end of channel 6, where the reset synchronizer's flop stands beside the
level-2 trunk buffer; its rail share fell from 9.06 to 6.92 mV and its M9 share rose from 9.23
to 11.87 mV, because the point lies midway between M8 bands. At 889 ps the same layout drops
17.6 mV on ``VSS`` (2.52%) and 11.9 mV on ``VDD`` (1.70%), at the same two places.

Spare pool
----------

``make check-spares-r14`` passes on the final DEF (r14-8): 528 of 528 spares at their planned
places, fixed and of their masters; 1,728 spare pins on their cluster's tie, open, or clocked
from their planned port through tree buffers; 48 clusters in their rows, 8 columns within
32 um; clusters 3 um clear of the row ends and the sensor; reach at most 25.25 um (``_32689_``,
an OA211x2, from c04) against 27 um. ``make check-spares-test`` shows the check failing on a
spare removed, a spare gate's input on a logic net and a spare flop's output on a logic net.

The pool's table as the check prints it from the final DEF (build/r14/spare_pool.tsv; place is
the cluster's centre in um; each cluster holds two INVx2, two NAND2x1, a NOR2x1, an AOI22x1, an
OAI21x1, an AO22x1, an XNOR2x1, an SDFHx1 and a TIELOx1):

.. code-block:: text

   cluster  x_um  y_um  cells  clock_net
   c00  13.797  13.365  11  clknet_leaf_103_clk
   c01  13.797  44.955  11  clknet_leaf_80_clk
   c02  13.797  73.575  11  clknet_leaf_93_clk
   c03  13.797  102.465  11  clknet_leaf_90_clk
   c04  13.797  130.815  11  clknet_leaf_133_clk
   c05  13.797  162.675  11  clknet_leaf_150_clk
   c06  32.751  13.365  11  clknet_leaf_104_clk
   c07  32.751  44.955  11  clknet_leaf_81_clk
   c08  32.751  73.575  11  clknet_leaf_86_clk
   c09  32.751  102.465  11  clknet_leaf_121_clk
   c10  32.751  130.815  11  clknet_leaf_135_clk
   c11  32.751  162.675  11  clknet_leaf_155_clk
   c12  84.051  13.365  11  clknet_leaf_113_clk
   c13  84.051  44.955  11  clknet_leaf_68_clk
   c14  84.051  73.575  11  clknet_leaf_137_clk
   c15  84.051  102.465  11  clknet_leaf_386_clk
   c16  84.051  130.815  11  clknet_leaf_148_clk
   c17  84.051  162.675  11  clknet_leaf_158_clk
   c18  122.175  13.365  11  clknet_leaf_411_clk
   c19  122.175  44.955  11  clknet_leaf_200_clk
   c20  122.175  73.575  11  clknet_leaf_167_clk
   c21  122.175  102.465  11  clknet_leaf_392_clk
   c22  122.175  130.815  11  clknet_leaf_397_clk
   c23  122.175  162.675  11  clknet_leaf_185_clk
   c24  180.981  13.365  11  clknet_leaf_217_clk
   c25  180.981  44.955  11  clknet_leaf_209_clk
   c26  180.981  73.575  11  clknet_leaf_402_clk
   c27  180.981  102.465  11  clknet_leaf_398_clk
   c28  180.981  130.815  11  clknet_leaf_174_clk
   c29  180.981  162.675  11  clknet_leaf_6_hclk
   c30  239.787  13.365  11  clknet_leaf_366_clk
   c31  239.787  44.955  11  clknet_leaf_350_clk
   c32  239.787  73.575  11  clknet_leaf_337_clk
   c33  239.787  102.465  11  clknet_leaf_376_clk
   c34  239.787  130.815  11  clknet_leaf_11_hclk
   c35  239.787  162.675  11  clknet_leaf_10_hclk
   c36  298.647  13.365  11  clknet_leaf_316_clk
   c37  298.647  44.955  11  clknet_leaf_302_clk
   c38  298.647  73.575  11  clknet_leaf_295_clk
   c39  298.647  102.465  11  clknet_leaf_269_clk
   c40  298.647  130.815  11  clknet_leaf_275_clk
   c41  298.647  162.675  11  clknet_leaf_271_clk
   c42  337.905  13.365  11  clknet_leaf_291_clk
   c43  337.905  44.955  11  clknet_leaf_328_clk
   c44  337.905  73.575  11  clknet_leaf_329_clk
   c45  337.905  102.465  11  clknet_leaf_334_clk
   c46  337.905  130.815  11  clknet_leaf_278_clk
   c47  337.905  162.675  11  clknet_leaf_277_clk

Eight leaf nets drive a spare flop alone (read from the final DEF's nets): those of c00 and
c05 at the west edge, c34 and c35 on ``hclk`` in channel 6, and c43, c44, c46 and c47 at the
east edge. The tree gave those eight flops a leaf buffer of their own (review row V6); why the
builder did not join them to a register leaf nearby was not looked into.

Hold buffers and margins
------------------------

``make hold-buffers-r14`` on the final DEF, by cause and by the stage that added them:

.. code-block:: text

   cause            cts     grt   route   final   total
   scan SI            6       0     418       0     424
   SRAM pin           0     177     552       0     729
   functional         3       0     667       0     670
   mixed              0       0      12       0      12
   other              0       0       1       0       1
   total              9     177   1,650       0   1,836
   PASS  1,836 hold buffers, bound 1,936

1.3 took 990 (124 at SRAM pins). The routed stage adds most of 1.4's, and the delay cells
(HB1 to HB4) among them give each endpoint its delay in about half the cells.

``make r14-hold-loss`` measures each estimate's error against the extracted wires on the final
layout (in ps; pessimism is the estimate reading worse than the routed wires):

.. code-block:: text

   estimate        class            endpoints  pessimism  median     p99  optimism
   tree            data                  5345      -18.1     0.6    19.3      88.1
   tree            sram                  1965      -10.0     6.7    28.4      43.9
   tree            all                  14900      -18.1     0.4    22.5      88.1
   grt             data                  5345      -32.2     0.1    15.1      31.9
   grt             sram                  1965      -50.7     6.5    34.1      47.2
   grt             all                  14900      -50.7     0.1    22.3      47.2

The errors moved beyond the margins (-15 ps after the tree, -40 ps at global route; 1.3 gave
-17.4 and -33.0 ps), so the margins were derived again by that method, -18 and -50 ps, and the
layout built with them in build/r14m (run r14m). It took 1,822 hold buffers (14 fewer), met
clocks, slack, electrical, power and drop at 800 ps (setup +45.8 ps, hold +12.9 ps, VSS
2.78%), and its own errors were -22.7 ps after the tree and -48.7 ps at global route: the
tree's error moves with the draw by more than the change of margin, so a derived margin does not
stay derived. Too-low margins only add buffers that the routed stage would not have needed; the
routed repair on extracted wires decides every endpoint. The layout keeps 1.2's margins (-15 and
-40 ps): r14m, a new draw, saved 14 buffers and lost 13.5 ps of setup against r14-8.

Not run or open
---------------

- Release 1.4 is commit 405a095. Its release run (runs/release.rst) passed every
  configuration with the release bars and rebuilt the five final DEFs byte for byte.
- Port skew at the ``clk`` port registers is 36.0 ps against 40 ps at SS (1.3: 22.8 ps). It
  grew with the tree buffers' move to the stacks (41.9 ps at a reach of 2.5 um, r14-7); the
  growth was not taken apart further.
- The drop goal of 2.8% is met by 0.01 points at 800 ps (2.79%); r14-4's reach of 2.5 um gave
  2.57% but failed port skew by 1.9 ps at one register, and no third attempt was made once
  2.79% met the goal.
- Hold at the SRAM inputs: 1.4 needs delay cells to stay under the hold-buffer bound, and
  every placement draw with the pool moved the count by hundreds.
- The estimate of power at 800 ps missed the clock tree's growth by 0.4 mW; the growth was not
  split by cause.
- Eight spare flops have a leaf buffer of their own.
