Release 1.6: STATUS[0] ordered, sensor hold, new layout
========================================================

Release 1.6 mends two faults of 1.5 (specification, section Release 1.6). STATUS[0] could read 1
while the status copy still held a snapshot from before the core applied a cleared enable, so the
stop procedure could end while a tile accepted just before ``in_ready`` fell was still running.
And the sensor views gave each output one delay of 150 ps, which the timer also took as the
earliest change, so hold through the outputs was never timed against an output that moves at the
clock pin. The RTL patch eco/r16_rtl.patch gates STATUS[0] with a fresh snapshot, the views now
carry an earliest arc of 0 ps, and the layout is new: 1.4's flow, settings and spare pool on the
1.6 netlist (flow/r16.mk), signed off at 800 ps (signoff/nmb_r16.toml) and 889 ps
(signoff/nmb_r16_889.toml).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - source
     - change
     - result
   * - views-1.5a
     - 1.5 layout (final DEF 1b54240a) rebuilt from ece710c, ``make timing-corners`` with the
       1.5 SDCs of each grade
     - the sensor views as released
     - hold through ``droop_code`` +87.1 ps at SS and +104.6 at FF, ``temp_code`` +83.7 and
       +99.8, ``alarm`` +122.6 and +121.5, in both modes and at both grades
   * - views-1.5b
     - the same layout, views of a4ad6ed
     - earliest change 0 ps
     - ``droop_code`` -47.9 and -30.4 ps, ``temp_code`` -51.3 and -35.2, ``alarm`` -12.4 and
       -13.5; setup unchanged
   * - signoff-r15-views, signoff-r15-889-views
     - the same layout and views, ``signoff run ... --only slack`` of both 1.5 configurations
     - sign-off's check with the corrected views
     - FAIL: hold -50.9 ps at SS, -38.7 at TT, -34.7 at FF in both modes, 15 of 18,134
       endpoints, every one a readout register (``status_droop_code``, ``status_temp_code``,
       ``status_alarm``); setup +59.2 and +148.2 ps as before
   * - stop-1.5, stop-1.6
     - the bench with eco/r16_bench.patch on 1.5's RTL and on 1.6's, ``+test=tree +then=stop``
       and ``+test=stop``, seeds 1 to 3 at 889 and 800 ps, in the simulator and in Verilator
     - the new run
     - 1.5: BENCH FAIL in every run (118 to 154 errors), first failing trial 0 to 4, every
       failure at the read in which STATUS[0] first reads 1, for example ``first code accepted
       at edge 1052, -4 from the apply edge 1056; STATUS read 7 after the write returned
       00000003 at 952.389 ns, before the credit at edge 1119``; 1.6: BENCH PASS, 240 of 320
       first codes accepted before ``in_ready`` fell in every run
   * - stop-bound
     - 1.6's RTL, the run's STATUS[0] bound set to 12 cycles in a scratch copy
     - can the bound check fail
     - BENCH FAIL, ``STATUS[0] still 0 12 hclk cycles after the write``
   * - r16-1
     - working tree of a4ad6ed with the RTL patch (committed in 16d6545 and c6b3068)
     - synthesis and flow to the final DEF (c8401140)
     - 23,642 cells from synthesis, proved equal to the RTL, and the placed netlist too; route
       repair ended at setup +15.4 ps and hold +33.6 ps at SS (+171.1 and +12.5 at FF)
   * - timing-corners-r16
     - the layout of r16-1
     - ``make timing-corners-r16`` and ``timing-corners-r16-889``
     - sensor hold +52.5 ps at SS and +24.4 at FF (``droop_code``), +55.5 and +29.6
       (``temp_code``), +78.6 and +31.8 (``alarm``); setup through the sensor +379.0 ps at
       800 ps and +468.0 ps at 889 ps
   * - signoff-r16-pre, signoff-r16-889-pre
     - the layout of r16-1, before the bench patch
     - whole sign-off of both grades
     - 23 and 24 passed; bench, coverage, mutants and gatesim failed on the missing run ``stop``,
       and design on 13 runs against the bench's 12, so the stop run follows ``+test=tree``
   * - signoff-r16-1, signoff-r16-889-1
     - c6b3068 (final DEF c8401140), views of c6b3068, rebuilt on a fresh build folder
     - whole sign-off of both grades with ``--record``, then ``make own-checks-r16``
     - SIGNOFF PASS, 30 and 29 passed; 67.529 and 61.014 mW, setup +7.6 and +96.6 ps, hold
       +11.4 ps; own checks passed (section Sign-off)

Sensor hold
-----------

The readout registers sit in ``u_control`` beside the sensor, so the paths from its outputs are
a few microns of wire. Against an output that changes at the clock pin, 1.5 missed hold by up to
51.3 ps. The new layout's flow reads the corrected views at both corners, so the tree's and the
routed repair's hold fixes see these paths and buffer them. Worst slack through each output
pin, both modes of both grades (the sensor pins' hold does not depend on the grade), in ps:

.. list-table::
   :header-rows: 1

   * - pins
     - 1.5, views as released (SS / FF)
     - 1.5, corrected views
     - 1.6, corrected views
   * - ``droop_code``
     - +87.1 / +104.6
     - -47.9 / -30.4
     - +52.5 / +24.4
   * - ``temp_code``
     - +83.7 / +99.8
     - -51.3 / -35.2
     - +55.5 / +29.6
   * - ``alarm``
     - +122.6 / +121.5
     - -12.4 / -13.5
     - +78.6 / +31.8
   * - ``threshold`` (input)
     - +108.7 / +29.0
     - +108.7 / +29.0
     - +128.8 / +31.5
   * - ``enable`` (input)
     - +116.6 / +30.8
     - +116.6 / +30.8
     - +140.8 / +38.6

Setup
-----

Sign-off reads +7.6 ps at 800 ps on ``rst_n`` to ``in_ready`` through the reset synchronizer's
clear (1.5: +59.2 ps on a level loop path, with this port path above +60 ps). The routed repair
put a delay cell (``hold7769``, HB1xp67, 35 ps at SS) on ``rst_n``'s branch to
``u_reset_sync.in_hold_n`` for the reset's removal in ``shift``, which is +20.1 ps at FF with it;
the same pin starts the path to ``in_ready``, so the two checks trade against each other there.
The synchronizer stands where it stood in 1.4 (x = 128 to 129 um), but the path's buffers and
wires take about 25 ps more. The worst register path is +41.8 ps (a level loop, 1.5: +59.2 ps).
Both meet the limit, and no stage was changed for margin.

Sign-off
--------

``signoff run signoff/nmb_r16.toml -j 8 --record`` and ``signoff run signoff/nmb_r16_889.toml
-j 8 --record`` ran on the layout rebuilt from c6b3068 on a fresh build folder (final DEF
sha256 c8401140..., the same bytes as r16-1) with the views of ``make handoff-views-1.6``,
which equalled the committed views/1.6/ and views/1.6/889/. They took 24 and 14 minutes::

    signoff-r16-1:     SIGNOFF PASS nmb_r16: 30 passed; not applicable: frozen, antenna, levels, record
    signoff-r16-889-1: SIGNOFF PASS nmb_r16_889: 29 passed; not applicable: frozen, antenna, levels, faults, record

    nmb_r16:     power_mw=67.529 period_ns=0.8 setup_slack_ns=0.007583 hold_slack_ns=0.011449 synth_cells=23642 timed_endpoints=36635
    nmb_r16_889: power_mw=61.014 period_ns=0.889 setup_slack_ns=0.096583 hold_slack_ns=0.011449 synth_cells=23642 timed_endpoints=36635

    output_setup/func/SS  0.007583 ns, rst_n to in_ready                     (889 ps: 0.096583 ns)
    setup/func/SS         0.041804 ns, g_lane[0].u_lane.level1_node_q[1] to level1_rank_q[2] (889 ps: 0.1308 ns)
    hold/func/FF          0.011449 ns, scan_in[8] to u_build.previous_code[6]/SI
    port_skew/func/SS/clk 0.022223 ns (at most 0.04), mean 0.2674; hclk 0.01095 ns, mean 0.2008
    drop/VDD 1.8443 %, drop/VSS 2.3329 % at clkbuf_2_0_0_clk, drop/VDD_SNS 0.26743 %   (889 ps: 1.6626, 2.1047, 0.26729 %)
    mutants all 28 of 30 caught (survivors u_voxel_list.read_pending, g_lane[2].u_lane.g_level[3].enter_read_q stuck at 1), control 20 of 20
    coverage lines 521 of 521, branches 239 of 239
    faults status_zero_unordered: caught by bench:run/test=tree,then=stop: BENCH FAIL: 126 errors,
      ERROR at 6155.200 ns: stop trial 0: first code accepted at edge 7657, -5 from the apply edge 7662;
      STATUS read 6 after the write returned 00000003 at 6141.698 ns (STATUS[0] set from read 6), before the credit

The fault case, a copy of the patched register file whose STATUS[0] leaves out the fresh
snapshot flag, runs in the 800 ps configuration only. Power outside the macros, summed from
the power check's instance table, is 17.06 mW at 800 ps and 15.39 mW at 889 ps. The records
went into runs/signoff.csv as rows ``nmb_r16`` and ``nmb_r16_889``.

``make own-checks-r16`` then passed on the same layout with the drop of both runs, with no line
reading FAIL::

    PASS  no unknown control output after reset in the netlist .../r16/flow/results/asap7/nmb/base/6_final.v, tile credit 63 cycles after the last code
    PASS  every chain of .../r16/flow/results/asap7/nmb/base/final.def shifts its stream through
    PASS  SLVT 2425 of 30366 standard cells, 8.0% against 35%
    PASS  30366 of 30366 standard cells placed, 0.61 times the planned 50000, besides 23 macros
    PASS  starting utilization 52.70% ((4301.3 + 26781.1 um2) / 343.440 x 171.720 um), against 53% within 1 point
    PASS  16 chains from scan_in to scan_out, one clock each, none ending on a synchronizer, 7808 of 7808 scan flops, 48 spare flops off the chains
    PASS  528 of 528 spares at their planned places, FIXED and of their masters
    PASS  reach worst hold7365 (HB1xp67_ASAP7_75t_R) at 24.92 um from c43, limit 27 um
    PASS  the 1.6 abstract equals 1.4's byte for byte
    timing_corners: all sections present, no slack under 0      (800 ps and 889 ps)
    PASS  1,322 hold buffers, bound 1,936

The sensor table of ``make timing-corners-r16`` (800 ps; the 889 ps run differs only in setup,
by the period)::

    mode   corner  pins            setup      hold
    func   SS      droop_code      406.1      52.5
    func   SS      alarm           416.1      78.6
    func   SS      temp_code       379.0      55.5
    func   FF      droop_code      501.2      24.4
    func   FF      alarm           505.0      31.8
    func   FF      temp_code       486.5      29.6
    shift  SS      droop_code     9606.1      52.5
    shift  FF      droop_code     9701.2      24.4
