Release 1.2: clock gating
=========================

Release 1.2 is a new layout of the 1.1 function with register clock gates (specification,
section Clock gating). Synthesis infers 266 ICGx1 gates for 2,738 register bits on the 1.1 RTL,
the gates' test enables are joined to ``scan_en`` at the scan swap, the pins come from the 1.1
final DEF, the chains are ordered again by clock leaf after the tree, each SRAM gate is clocked
two buffers up the tree, and hold is repaired where the wire estimate can be trusted
(runs/hold_margins.rst). The configuration is signoff/nmb_r12.toml.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - change
     - result
   * - r12-1
     - 482b5fd, no SRAM advance
     - gates, reorder by leaf, margins -15 and -25 ps
     - 2,976 hold buffers, 1,964 of them at SRAM inputs
   * - r12-2
     - 482b5fd
     - SRAM gates two buffers up the tree
     - 1,348 hold buffers (SRAM inputs 230). Workload fails on the final netlist
       (signoff r12-power)
   * - r12-3, signoff-r12-1
     - 168134e
     - reorder rewires ``scan_out`` only at the port or its buffer
     - 1,343 hold buffers. 28 passed, failed crossings (shift), goals (62.649 and 17.003 mW),
       record
   * - r12-4
     - aed1035
     - BUFx4f and BUFx6f offered to the tree, margin -40 ps at global route
     - 61.391 mW, but 7 SE pins at 338 ps against 320 ps at SS (electrical)
   * - r12-6, signoff-r12-2
     - b0f779e
     - route repair mends slew on the test ports' nets
     - 29 passed, failed crossings in shift only (next section), figures recorded
   * - signoff-r12-3
     - same layout
     - crossing entry for shift
     - crossings 11 of 11 (``--only crossings``)

What failed and why
-------------------

- **The workload on the final netlist (r12-2).** The power check reported "the workload
  test=workload fails on the final netlist: BENCH FAIL: 1002 errors". The synthesized netlist and
  the placed one passed the same run in the simulator, the netlist after the tree did not, and
  the reorder alone on the placed database broke it. Repair had put ``scan_out`` of four chains
  behind inverters that also drive functional loads, and the reorder rewired the input of such an
  inverter. The reorder now rewires only the port or its own buffer.
- **The power goals (signoff-r12-1).** 62.649 mW against 62.5, and 17.003 mW outside the macros
  against 16.8. The sequential power fell from 11.50 to 8.63 mW, but the clock tree rose from
  6.45 to 6.71 mW: the builder put 562 buffers behind the 247 ``clk`` register gates, all of
  them from the large BUFx12f, BUFx16f and BUFx24. With BUFx4f and BUFx6f offered for the light
  leaves the tree draws 5.47 mW.
- **Slew on the scan enable (r12-4).** Sign-off read 337.7 ps at the far SE pins against the
  slow corner's 320 ps. The flow's repair skipped the net because the functional constraints hold
  ``scan_en`` by case analysis. The route repair now lifts that case while it mends slew and load.
- **Crossings in shift (signoff-r12-1 and -2).** The second shift constraint file holds the
  gates' test enables at 0 for the timer, and the crossing search took that value for the whole
  scan enable net of each gate, so flops on the same net as a gate looked functional in shift
  (for example ``u_regs.config_request`` into ``u_regs.u_sync_config_request.meta``, whose SE net
  holds two gates). An entry of scheme other for mode ``shift`` lists this layout's sources, with
  that reason. In the chip ``scan_en`` is 1 at every flop in shift.

Figures
-------

Sign-off run signoff-r12-2 (layout of b0f779e), against the 1.1 run signoff-eco-1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, mW
     - 65.435
     - 61.391
   * - of it macros
     - 45.644
     - 45.646
   * - outside the macros (goal at most 16.8)
     - 19.79
     - 15.745
   * - sequential
     - 11.50
     - 8.58
   * - clock tree
     - 6.45
     - 5.47
   * - combinational
     - 1.85
     - 1.69
   * - setup, SS, both modes
     - +85.1 ps
     - +64.2 ps (``u_offset.slot_spill[3]`` to ``u_offset.lookup_code[94]``)
   * - hold, FF, both modes
     - +13.0 ps
     - +6.9 ps (``u_build.g_word[5].g_wide.written_counts[26]`` to a level 5 macro's ``wd_in``)
   * - drop VDD, VSS, VDD_SNS
     - 2.02, 2.49, 0.27%
     - 2.00, 2.35, 0.27%
   * - placed cells
     - 33,857
     - 29,935
   * - hold buffers (bound 1,936)
     - 3,873
     - 1,561
   * - sensor interface, SS and FF, both modes
     - setup +481.1, hold +30.7 ps
     - setup +475.9, hold +31.5 ps (``make timing-corners``)

Hold buffers by cause and stage (``make hold-buffers-r12``), against 1.1's (runs/hold_buffers.rst):

.. list-table::
   :header-rows: 1

   * - cause
     - 1.1
     - 1.2 after the tree
     - 1.2 at global route
     - 1.2 on the routed wires
     - 1.2 total
   * - scan SI
     - 2,053
     - 12
     - 0
     - 374
     - 386
   * - SRAM inputs
     - 1,488
     - 19
     - 0
     - 572
     - 591
   * - functional
     - 302
     - 4
     - 0
     - 569
     - 573
   * - mixed and other
     - 30
     - 0
     - 0
     - 11
     - 11
   * - total
     - 3,873
     - 35
     - 0
     - 1,526
     - 1,561

Of 7,803 shift connections, 6,492 join flops on one leaf and 8 of them have a hold buffer. The
1,295 changes of leaf carry 341 of the SI buffers.

Enable timing at the gates (scripts/gate_enables.tcl on the routed layout, slow corner): the
worst register gate enable meets setup by 75.2 ps (``clockgate$_34``, 12 flops, 102.8 ps lead),
hold by at least 67.2 ps; the gates lead their flops by 50 to 103 ps, 65 ps on average. The
SRAM gates' enables meet setup by at least 148 ps.

Not run or open
---------------

- The power was measured on the workload of ECO 1's bench, as the sign-off configuration
  names; no other workload was run.
- The list of the shift crossing entry follows this layout, so a new layout can need a new list.
- The hold errors behind the margins were measured on two layouts (runs/hold_margins.rst).
- The power estimate of the specification was made before the first 1.2 sign-off run and
  missed the clock tree's growth behind the gates (review finding G2).
