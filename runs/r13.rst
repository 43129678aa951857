Release 1.3: the 1.25 GHz grade
===============================

Release 1.3 is the 1.2 function and abstract closed at an 800 ps core clock (specification,
section The 1.25 GHz grade). The RTL is 1.2's, synthesized again at 800 ps with the same clock
gates, and the layout is new inside 1.2's outline with 1.2's pins. The configuration is
signoff/nmb_1g25.toml, the flow is flow/r13.mk (release 1.2's rules in build/r13), and the
constraints are constraints/nmb_1g25_*.sdc.

Path tables come from ``make path-classes`` (scripts/path_classes.sh): every endpoint below
+100 ps, setup at SS and hold at FF, one corner a session, on the flow's extracted wires. They
read about 7 ps lower than sign-off, which extracts again.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - change
     - result
   * - r13-0
     - 1.2 as released (b0f779e)
     - none, timed with the grade's constraints
     - 12 setup endpoints fail, worst -31.8 ps (table below); hold and shift clean
   * - r13-1
     - 588fd53 and the flow of e400b72 without the branch
     - 1.2's flow at 800 ps
     - first stopped in the tree stage (below); then setup met (+77.0 ps), but ``rst_n``
       removal in ``shift`` at FF -25.7 ps at the reset synchronizer (4 endpoints)
   * - r13-2, signoff-r13-1
     - e400b72
     - flow gives ``rst_n`` its shift hold checks; gates' test enables on a branch
     - setup +66.5 ps, hold +12.8 ps on the flow's wires. Sign-off: power 67.875 mW, setup
       +70.6 ps, hold +10.0 ps; every check passed but rebuilt (no views yet) and record
   * - r13-3, signoff-r13-2
     - a46146e (views of 44cef7a)
     - ``rst_n`` timed through the synchronizer's clears; branch kept through placement
     - 29 checks passed, rebuilt failed only on the 1.1 pin file, which was not built in that
       session; rebuilt passed alone (r13-rebuilt) once it was. Figures recorded

What failed and why
-------------------

- **The tree stage of r13-1.** The SRAM clock advance walked the block's list of cells while it
  removed a tree buffer that drove only an SRAM gate, and then read the removed buffer ("cts.tcl,
  90 dbInst_getName: the object was destroyed"). In 1.2 no such buffer came after the one
  removed. The advance now lists the SRAM buffers first.
- **Removal of rst_n in shift (r13-1).** ``rst_n`` to ``u_reset_sync.meta_n`` at FF, -25.7 ps:
  the synchronizer's flops sat on a leaf 31 ps later than the reference register, and the flow,
  which repairs with the functional constraints, never saw the check. The grade's flow reads
  constraints/nmb_flow_reset_hold.sdc after them; r13-2 read +80.3 ps and r13-3 +14.1 ps.
- **Reset gating untimed (r13-2, found in the plan review).** The timer stopped at the release
  flops' asynchronous clears, so ``rst_n`` to ``out_*`` and ``in_ready`` had no check. Timed
  through the clears, 114 endpoints failed: -296.3 ps on r13-2 and -219.1 ps on 1.2 at 889 ps
  (``rst_n`` to ``out_out_index[18]``, this project's run on the released 1.2 layout). The
  grade's constraints now pass the clears (specification, section Reset gating at the ports),
  and r13-3 reads +54.6 ps. With the clears passed and no exception, the same bound also reached
  687 endpoints on r13-2, 567 of them registers behind the core reset and the release flops (338
  failing, worst -234.2 ps at ``u_control.tile_count[20]``), which take the core reset at the next
  edge anyway. The new exception takes registers out of that bound; afterwards 123 endpoints
  remain: the 114 ports, the six clear pins and the three scan-mode selects.
- **No clock gates (first try of r13-3).** With the new exception into every register in the
  file that synthesis read, synthesis reported "no clock gates: no enable can be taken" and
  mapped 22 gates, the SRAMs' alone. The run was stopped before the tree; the exception moved to
  constraints/nmb_1g25_reset.sdc, which synthesis does not read, and the 288 gates came back.
- **Branch removed (r13-2, found in the plan review).** Timing-driven placement removed the
  gates' ``scan_en`` buffer, and repair then built one tree for gates and flops: 282 of 288
  gates shared a net with 2,115 scan flops. Sign-off's crossings still passed, by chance of
  which flops shared a net. The buffer is now kept, and scripts/check_test_enables.py, which
  failed on 1.2's layout (119 shared nets), passes on r13-3 with none.
- **Stand-alone SDC (views of r13-3).** The SDC check of ``make handoff-1.3`` failed: "in_ready
  setup 163.414 against 62.835". The resolved budgets had the reference arrival taken off, and
  the ``rst_n`` bound, which ignores clock latency, no longer met them as written. The resolver
  now repeats that bound for each output budget (flow/handoff_sdc.tcl), and the check passes
  with a largest difference of 0.005 ps.

Where the time goes, start and end
----------------------------------

Worst setup slack at SS in ``func`` by class, in ps; failing endpoints in brackets.

.. list-table::
   :header-rows: 1

   * - class
     - r13-0, 1.2 layout at 800 ps
     - r13-3, released layout
   * - offset unit
     - -31.8 (2)
     - above +100
   * - level loop
     - -20.4 (5), level 1 select and popcount
     - +70.5, level 2 select
   * - other, read counters
     - -12.4 (4)
     - +62.6
   * - clock gate enables
     - -10.4 (1)
     - above +100 (+112.2 at the enable)
   * - into the macros
     - +72.5
     - above +100
   * - out of the macros
     - above +100
     - above +100
   * - west inputs
     - +33.3
     - +44.5 (``in_valid`` to ``u_control.ready``)
   * - east outputs, clocked
     - +63.4
     - above +100
   * - ``rst_n`` to ``out_*`` and ``in_ready``
     - not timed (-219.1 ps once timed, at 889 ps)
     - +54.6 (``out_offset[10]``)
   * - sensor
     - above +100
     - above +100

Hold at FF on r13-3: +13.3 ps worst (a shift path inside ``u_offset``), SRAM inputs +22.1 ps,
west inputs +20.8 ps, ``rst_n`` removal in ``shift`` +14.1 ps. ``shift`` setup has no endpoint
below +100 ps.

Enable timing at the gates (``make r13-gate-enables``, slow corner): the worst register gate
enable meets setup by 112.2 ps (``clockgate$_95``, 9 flops, 78.5 ps lead); the 266 register
gates lead their flops by 45.1 to 122.9 ps, 63.4 ps on average (1.2: 50 to 103 ps).

Figures
-------

Sign-off run signoff-r13-2 on r13-3, against 1.2's signoff-r12-2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 889 ps
     - release 1.3, 800 ps
   * - power, mW (goal at most 70.0; estimate 68.8)
     - 61.391
     - 67.403
   * - of it macros
     - 45.646
     - 50.504
   * - outside the macros
     - 15.745
     - 16.899
   * - sequential
     - 8.58
     - 9.56
   * - clock tree
     - 5.47
     - 5.58
   * - combinational
     - 1.69
     - 1.76
   * - setup, SS, both modes
     - +64.2 ps
     - +45.7 ps
   * - hold, FF, both modes
     - +6.9 ps
     - +12.6 ps
   * - drop VDD, VSS, VDD_SNS
     - 2.00, 2.35, 0.27%
     - 1.89, 2.97, 0.27%
   * - placed cells
     - 29,935
     - 29,289
   * - clock latency at the registers, SS; skew
     - 273 ps
     - 286 ps; 58 ps
   * - hold buffers (bound 1,936)
     - 1,561
     - 990

The power came in 1.4 mW under the estimate: the cells outside the macros drew 16.9 mW against
the 17.5 mW that scaling 1.2 by the clock gave, and repair added no measurable power.

The drop on VSS is 20.8 mV, 2.97% against 3%, at ``clkbuf_leaf_11_clk`` (290.6, 33.5 um), a leaf
clock buffer at the end of a row beside a macro column. ``make ir-breakdown`` on that run gives
9.0 mV of it to the M1 and M2 rails and 9.0 mV to the M9 straps: near-ideal rails would leave
1.96%. VDD's worst is 1.89%. The grid, its straps and the feed points are 1.2's and stay.

Hold buffers by cause and stage (``make hold-buffers-r13``):

.. list-table::
   :header-rows: 1

   * - cause
     - after the tree
     - at global route
     - on the routed wires
     - total
   * - scan SI
     - 19
     - 0
     - 354
     - 373
   * - SRAM inputs
     - 0
     - 0
     - 124
     - 124
   * - functional
     - 7
     - 0
     - 471
     - 478
   * - mixed and other
     - 0
     - 0
     - 15
     - 15
   * - total
     - 26
     - 0
     - 964
     - 990

Hold margins (``make r13-hold-loss`` on r13-3): the tree's estimate errs by -17.4 ps at most on
the pessimistic side, global route's by -33.0 ps, so 1.2's -15 and -40 ps stand
(runs/hold_margins.rst).

Not run or open
---------------

- The VSS drop has 0.03 points of margin on this layout, at one leaf clock buffer at a row end.
  Keeping large leaf buffers off row ends beside macro columns could lower it; not tried.
- Release 1.2 keeps the untimed reset gating: on its layout ``rst_n`` reaches ``out_*`` in about
  750 ps, against the 533 ps that its constraints meant. Its configuration, views and layout stay
  as released, and the integration notes give the figure.
- The sensor interface (``make timing-corners-r13``, which now takes each mode's SDC list) meets
  setup by 448.7 ps and hold by 27.4 ps over both modes and corners on r13-3. The 1.2 figure in
  the README came from the same target before it took lists, so its ``shift`` rows were timed
  without the gates' constraint file.
- DRC ran on sign-off's sample of 130 of 648 windows; the SRAMs have typical views only.
- Mutant survivors 11 and 16 (``u_voxel_list.read_pending`` and a level 3 ``enter_read_q`` stuck
  at 1) are those listed for 1.2 in runs/mutants.rst.
