First sign-off passes on the routed design
==========================================

Three whole runs of ``signoff run signoff/nmb.toml`` on the routed layout, each after the fixes
that the one before asked for. The flow to GDS takes about two minutes (placement 35 s, tree
12 s, routing 20 s, finish 18 s), and a whole sign-off run seven and a half minutes on 12 cores.

Run 1 (commit 5d8747e plus the crossing list)
---------------------------------------------

21 checks passed. The failures and their causes::

    FAIL  structure  fail constant_output: ahb_hreadyout, ahb_hresp
    FAIL  crossings  fail reset/rst_n: stage 1 of 2 (u_reset_sync.meta_n) must feed one flip-flop
    FAIL  slack      fail hold/func/FF: -6.6e-05 ns ... to g_lane[0].u_lane.u_level7.u_macro/wd_in[116]
    FAIL  rtl        fail registers: 4 of 7762 registers' next states differ from the RTL
    FAIL  drc        fail rule/M7.W.2: 746 of 'Max. horizontal width of M7 : 640nm'
    FAIL  ir         fail drop/VDD: 3.8456 %

- The constant and unread AHB pins are by design and are listed under ``[[allow]]`` with their
  reasons, and every crossing under ``[[crossing]]``.
- One synchronizer stage fed three release flops; each port edge now has its own chain.
- The level-2 select registers were aliased into the later levels' arrays, so the RTL check
  could not pair them; they are the arrays' own elements now.
- The SRAM grid's M4-to-M9 stacks had M7 landings as wide as the M9 straps; they are limited to
  four columns like the core grid's.
- Hold repair after the tree keeps 20 ps instead of 10.

Run 2 (commit 7c5599e)
----------------------

25 checks passed; DRC, RTL, crossings, structure and slack now pass. New::

    FAIL  electrical  fail slew/func/SS: 28 pins over; worst ...g_keep[7].pipe[12]$_DFF_P_/SE 0.4027 ns
    FAIL  ir          fail drop/VDD: 3.9987 %, 28 mV at clkbuf_3_2__f_clk (188.514, 102.87)

``scan_en`` had no buffer tree, because repair leaves a net that case analysis holds constant.
The VDD drop sat east of the sensor, where channel 5 had only VSS on M9.

Run 3 (commit 79c30ab, recorded in runs/signoff.csv)
----------------------------------------------------

27 checks passed, IR on VSS failed::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           fail drop/VSS: 3.2684 % (at most 3), 22.9 mV at clkbuf_5_33_0_clk (290.277, 84.24)
    figures: ... setup_slack_ns=0.10871 hold_slack_ns=0.004476 power_mw=63.928 ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - checks passed
     - 21
     - 25
     - 27
   * - setup slack (ps)
     - +91
     - +112
     - +109
   * - hold slack (ps)
     - -0.07
     - +4.9
     - +4.5
   * - VDD drop
     - 3.85%
     - 4.00%
     - within 3%
   * - VSS drop
     - 3.14%
     - 3.02%
     - 3.27%
   * - DRC rules broken
     - 1 (M7.W.2)
     - 0
     - 0

The 50 pins over the VSS limit lie in the middle band of channels 6 and 7 (y about 84 um),
between the stacked SRAM rows, 21 to 29 um from the nearest bump row. The power figures rest on
the SRAMs' typical-only Liberty and the stated macro power, so the drop is an estimate.

The project's own checks on the same layout: ``scan_shift`` 16 chains, 7,756 stages, 0 wrong;
``x_after_reset`` 0 unknown control samples on the routed netlist; ``vdd_sns_drop`` 0.42%
against 2%; ``slvt_share`` 4.0%; ``placed_cells`` 34,709; ``sensor_wires`` 0 nets over the
sensor on M1 to M4. Not run on this layout: a DRC deck run over all 648 windows (the sign-off
run samples 130).
