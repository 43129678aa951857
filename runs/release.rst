Release 1.6
===========

Release 1.6, the 1.5 function with STATUS[0] ordered after the status snapshot in a new layout,
is commit 828e6ff. The release run cloned it into a fresh folder beside the project with an
empty build folder and ran ``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``, which
took 49 minutes (2,916 s) and exited 0. It built the 1.6 sources, their synthesis, the flow to
the final DEF and the views of both grades, then signed off both configurations with the
release bars, ran the own checks on the layout and counted its hold buffers:

- the final DEF came out byte for byte as in the work tree (sha256 c8401140...), and the views
  equalled the committed views/1.6/ and views/1.6/889/ (``rebuilt 9 of 9``);
- ``SIGNOFF PASS nmb_r16: 31 passed; not applicable: frozen, antenna, levels`` and
  ``SIGNOFF PASS nmb_r16_889: 30 passed; not applicable: frozen, antenna, levels, faults``,
  nothing pending; ``record 19 of 19`` in each against runs/signoff.csv, ``goals 7 of 7``, the
  fault case ``status_zero_unordered`` caught by the bench's stop run, and the mutant check
  leaving the two survivors of earlier releases (``u_voxel_list.read_pending`` and
  ``g_lane[2].u_lane.g_level[3].enter_read_q``, runs/mutants.rst);
- the own checks passed, with no line reading FAIL in the run's log::

    PASS  no unknown control output after reset in the netlist /work/rel16/build/r16/flow/results/asap7/nmb/base/6_final.v, tile credit 63 cycles after the last code
    PASS  every chain of /work/rel16/build/r16/flow/results/asap7/nmb/base/final.def shifts its stream through
    PASS  SLVT 2425 of 30366 standard cells, 8.0% against 35%
    PASS  reach worst hold7365 (HB1xp67_ASAP7_75t_R) at 24.92 um from c43, limit 27 um
    PASS  the 1.6 abstract equals 1.4's byte for byte
    timing_corners: all sections present, no slack under 0     (800 ps and 889 ps)
    PASS  1,322 hold buffers, bound 1,936

The figures equal those of signoff-r16-1 and signoff-r16-889-1 (runs/r16.rst)::

    nmb_r16:     power_mw=67.529 period_ns=0.8 setup_slack_ns=0.007583 hold_slack_ns=0.011449
    nmb_r16_889: power_mw=61.014 period_ns=0.889 setup_slack_ns=0.096583 hold_slack_ns=0.011449

CI's command (``.ci/run``) passed on another clean clone of 828e6ff with an empty home folder,
in 15 minutes 27 seconds (927 s). Releases 1.0 to 1.5 are not rebuilt at this commit; their
release runs are below.

Release 1.5
===========

Release 1.5, the metal-only ECO 2 of the 1.4 layout, is commit dd815e3. The release run cloned
it into a fresh folder beside the project with an empty build folder and ran
``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``, which took 158 minutes (9,451 s)
and exited 0. It rebuilt the 1.0 flow, ECO 1, the 1.2, 1.3 and 1.4 flows, ECO 2's patched
sources and their synthesis (``build/r15/synth/nmb.v``, which the 1.5 sign-off reads), the
ECO 2 stage on the 1.4 final database, and the views of the six releases, then signed off each
release with the release bars, 1.4 and 1.5 in both configurations, and ran the own checks on
each layout:

- the six final DEFs came out byte for byte as in the work tree (1.0 sha256 44b0ba17..., 1.1
  02a8af94..., 1.2 c11380e0..., 1.3 ab3b9e25..., 1.4 e5f3bc52..., 1.5 1b54240a...), so
  releases 1.0 to 1.4 rebuild unchanged;
- ``SIGNOFF PASS nmb: 30 passed``, ``SIGNOFF PASS nmb_eco1: 31 passed``,
  ``SIGNOFF PASS nmb_r12: 31 passed``, ``SIGNOFF PASS nmb_1g25: 31 passed``,
  ``SIGNOFF PASS nmb_r14: 31 passed``, ``SIGNOFF PASS nmb_r14_889: 31 passed``,
  ``SIGNOFF PASS nmb_r15: 31 passed`` and ``SIGNOFF PASS nmb_r15_889: 31 passed``, nothing
  pending; for both 1.5 configurations ``rebuilt 10 of 10``, ``frozen 9 of 9`` against the 1.4
  final DEF, ``goals 12 of 12`` and ``record 19 of 19``; the mutant check on the patched RTL
  left the two survivors of earlier releases (``u_voxel_list.read_pending`` and
  ``g_lane[2].u_lane.g_level[3].enter_read_q``, runs/mutants.rst);
- the own checks passed on each layout, each on its own files, with no line reading FAIL in
  the run's log; on 1.5::

    PASS  every chain of /work/rel15/build/r15/flow/results/asap7/nmb/base/final.def shifts its stream through
    PASS  SLVT 3107 of 30842 standard cells, 10.1% against 35%
    PASS  16 chains from scan_in to scan_out, one clock each, none ending on a synchronizer, 7806 of 7806 scan flops, 3 spare flops on the chains (spare_c27_flop0 spare_c28_flop0 spare_c29_flop0), 45 spare flops off the chains of build/r15/flow/results/asap7/nmb/base/final.def
    PASS  528 of 528 spares at their planned places, FIXED and of their masters
    PASS  1675 free spare pins on their cluster's tie, open, or clocked from their planned port through buffers
    PASS  14 used spares and 5 rewired cells connected as eco/eco2_spares.tsv lists
    PASS  reach worst _32689_ (OA211x2_ASAP7_75t_R) at 25.25 um from c04, limit 27 um
    PASS  used_input_moved: fail as expected (build/r15/spare_check_test/used_input_moved.log)
    PASS  1,836 hold buffers, bound 1,936

  and ``PASS  1,561 hold buffers`` on 1.2, ``PASS  990 hold buffers`` on 1.3 and
  ``PASS  1,836 hold buffers`` on 1.4 as before.

The 1.5 sign-offs' figures equal those of signoff-r15-1 and signoff-r15-889-1 (runs/r15.rst)::

    nmb_r15:     power_mw=67.915 setup_slack_ns=0.059235 hold_slack_ns=0.012206 ir_drop_pct=2.792 nets_rerouted=38 cells_added=0 cells_moved=0
    nmb_r15_889: power_mw=61.355 setup_slack_ns=0.148235 hold_slack_ns=0.012206 ir_drop_pct=2.517 nets_rerouted=38 cells_added=0 cells_moved=0

CI's command (``.ci/run``) passed on a clean clone of dd815e3 with an empty home folder, in 24
minutes (1,453 s), with ECO 2's bench, coverage and mutants and the table held to the placed
1.4 DEF (``make r15-ci``) besides the checks of the earlier releases.

Not covered: the 1.4 limits stand as in release 1.4 (VSS drop 2.79% against the 2.8% goal, port
skew 36.0 ps against 40 ps at the ``clk`` port registers); twelve masks change (M2 to M7, V1 to
V6); DRC is sampled, LVS traces metal with no device extraction, and every figure through the
SRAMs rests on their typical-only views. Capture mode is not timed (runs/r15.rst, section Open).

Release 1.4
===========

Release 1.4, one layout for both grades, is commit 405a095. The release run cloned it into a
fresh folder beside the project with an empty build folder and ran
``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``, which took 132 minutes and exited 0.
It rebuilt the 1.0 flow, ECO 1, the 1.2, 1.3 and 1.4 flows and the views of the five releases,
then signed off each release with the release bars, 1.4 in both configurations, and ran the own
checks on each layout:

- the five final DEFs came out byte for byte as in the work tree (1.0 sha256 44b0ba17..., 1.1
  02a8af94..., 1.2 c11380e0..., 1.3 ab3b9e25..., 1.4 e5f3bc52...), so releases 1.0 to 1.3
  rebuild unchanged;
- ``SIGNOFF PASS nmb: 30 passed``, ``SIGNOFF PASS nmb_eco1: 31 passed``,
  ``SIGNOFF PASS nmb_r12: 31 passed``, ``SIGNOFF PASS nmb_1g25: 31 passed``,
  ``SIGNOFF PASS nmb_r14: 31 passed`` and ``SIGNOFF PASS nmb_r14_889: 31 passed``, nothing
  pending; for both 1.4 configurations ``rebuilt 10 of 10`` (the shared abstract, the grade's
  models and SDCs, the 1.1 pin file), ``frozen 4 of 4`` against the 1.3 final DEF,
  ``record 19 of 19``, ``goals 7 of 7``;
- the own checks passed on each layout, each on its own files; on 1.4::

    PASS  every chain of build/r14/flow/results/asap7/nmb/base/final.def shifts its stream through
    PASS  SLVT 3107 of 30842 standard cells, 10.1% against 35%
    PASS  VDD_SNS worst static drop 1.87 mV (0.27% of 0.700 V)        (each grade's drop run)
    PASS  288 gate and 7851 flop SE pins, 0 nets with both
    PASS  528 of 528 spares at their planned places, FIXED and of their masters
    PASS  reach worst _32689_ (OA211x2_ASAP7_75t_R) at 25.25 um from c04, limit 27 um
    PASS  1,836 hold buffers, bound 1,936

  and ``PASS  1,561 hold buffers`` on 1.2 and ``PASS  990 hold buffers`` on 1.3 as before.

The 1.4 sign-offs' figures equal those of signoff-r14-9 and signoff-r14-889-9 (runs/r14.rst)::

    power_mw=67.915 period_ns=0.8 setup_slack_ns=0.059261 hold_slack_ns=0.012124
    power_mw=61.354 period_ns=0.889 setup_slack_ns=0.14826 hold_slack_ns=0.012124

CI's command (``.ci/run``) passed on a clean clone of 405a095 with an empty home folder, in
17 minutes, with the 1.4 placement, floorplan check, the placed netlist's proof with the spares
in, the spare check and its three failure cases, and the early sign-off of both configurations
(``make r14-ci``).

Not covered: the drop on VSS at 800 ps meets its goal of 2.8% by 0.01 points; the port skew
at the ``clk`` port registers is 36.0 ps against 40 ps; DRC is sampled, LVS traces metal with no
device extraction, and every figure through the SRAMs rests on their typical-only views. Capture
mode is not timed (runs/r14.rst, section Not run or open).

Release 1.3
===========

Release 1.3, the 1.25 GHz grade, is commit 741aa08. The release run cloned it into a fresh
folder beside the project with an empty build folder and ran
``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``, which took 84 minutes and exited 0.
It rebuilt the 1.0 flow, ECO 1, the 1.2 and 1.3 flows and the views of the four releases, then
signed off each release with the release bars and ran the own checks on its own layout:

- the four final DEFs came out byte for byte as in the work tree (1.0 sha256 44b0ba17..., 1.1
  02a8af94..., 1.2 c11380e0..., 1.3 ab3b9e25...), so 1.0, ECO 1 and 1.2 rebuild unchanged;
- ``SIGNOFF PASS nmb: 30 passed``, ``SIGNOFF PASS nmb_eco1: 31 passed``,
  ``SIGNOFF PASS nmb_r12: 31 passed`` and ``SIGNOFF PASS nmb_1g25: 31 passed``, nothing pending;
  for 1.3 ``rebuilt 10 of 10`` (views/1.3 and the 1.1 pin file), ``record 19 of 19``,
  ``goals 6 of 6``, ``crossings 8 of 8`` with no entry for ``shift``;
- the own checks passed on each layout, each on its own files; on 1.3::

    PASS  every chain of build/r13/flow/results/asap7/nmb/base/final.def shifts its stream through
    PASS  SLVT 2726 of 29289 standard cells, 9.3% against 35%
    PASS  VDD_SNS worst static drop 1.87 mV (0.27% of 0.700 V)
    PASS  288 gate and 7803 flop SE pins, 0 nets with both
    PASS  990 hold buffers, bound 1,936

  and on 1.2 ``PASS  1,561 hold buffers, bound 1,936`` as before.

The 1.3 sign-off's figures equal those of signoff-r13-2 (runs/r13.rst)::

    power_mw=67.403 period_ns=0.8 setup_slack_ns=0.045743 hold_slack_ns=0.012594

CI's command (``.ci/run``) passed on a clean clone of cac4943, whose build inputs are those of
741aa08, with an empty home folder, in 15 minutes, with the grade's synthesis, proof, placement
and early sign-off (``make r13-ci``).

Not covered: the VSS drop of 1.3 is 2.97% against 3% (runs/r13.rst); 1.2's reset gating stays
untimed as released; DRC is sampled, LVS traces metal with no device extraction, and every
figure through the SRAMs rests on their typical-only views. Capture mode is not timed.

Release 1.2
===========

Release 1.2 is commit 2731839. The release run cloned it into a fresh folder beside the
project, so that the lock could be compared, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``, which took 63 minutes and exited 0.
It rebuilt the 1.0 flow, ECO 1, the 1.2 flow and the views of the three releases, then signed
off each release and ran the own checks on its own layout:

- the three final DEFs came out byte for byte as in the work tree (1.0 sha256 44b0ba17..., 1.1
  02a8af94..., 1.2 c11380e0...);
- ``SIGNOFF PASS nmb: 30 passed``, ``SIGNOFF PASS nmb_eco1: 31 passed`` and
  ``SIGNOFF PASS nmb_r12: 31 passed``, nothing pending, records and rebuilt views equal (1.2:
  ``record 20 of 20``, ``rebuilt 10 of 10``, ``goals 7 of 7``);
- the own checks passed on each layout, each on its own files::

    16 chains ... 7756 of 7756 scan flops of build/flow/results/asap7/nmb/base/placed.def
    16 chains ... 7803 of 7803 scan flops of build/eco1/flow/results/asap7/nmb/base/final.def
    16 chains ... 7803 of 7803 scan flops of build/r12/flow/results/asap7/nmb/base/placed.def
    PASS  starting utilization 52.68% ((4289.0 + 26781.1 um2) / 343.440 x 171.720 um)
    PASS  SLVT 2254 of 29935 standard cells, 7.5% against 35%
    PASS  VDD_SNS worst static drop 1.87 mV (0.27% of 0.700 V)
    PASS  1,561 hold buffers, bound 1,936

The 1.2 sign-off's figures equal those of signoff-r12-2 (runs/r12.rst)::

    power_mw=61.391 cell_power_mw=15.745 setup_slack_ns=0.064223 hold_slack_ns=0.006865
    PASS  goals        7 of 7 items passed

CI's command (``.ci/run``) passed on another clean clone of 2731839 with an empty home folder,
in 13 minutes, with the new 1.2 steps (synthesis with clock gates, its proof with the hints,
placement, floorplan check, placed proof and early sign-off).

Not covered: the crossing entry for ``shift`` lists this layout's sources (runs/r12.rst), DRC
is sampled as for 1.0, LVS traces metal with no device extraction, and every figure through
the SRAMs rests on their typical-only views. Capture mode is not timed.

Release 1.1
===========

The release run of 1.1 is ``make signoff SIGNOFF_ARGS=--release JOBS=8`` on a clean clone of
commit d38a30f, whose message names release 1.1. The clone started with an empty build folder,
so synthesis, the 1.0 flow to GDS, ECO 1 on its routed database, the hand-off views of both
releases, both whole sign-offs with the release bars and the project's own checks on both
layouts all ran from committed files. The release run took 42 minutes, on a machine that ran CI beside it for the first 12.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - sign-off of release 1.0 (signoff/nmb.toml)
     - SIGNOFF PASS, 29 passed; record 19 of 19 equal to runs/signoff.csv; rebuilt 9 of 9
       (views/1.0)
   * - own checks on the 1.0 layout
     - pass: 0 unknown control samples (RTL and netlist), 16 chains of 7,756 stages shift clean,
       VDD_SNS 0.27%, 33,670 placed cells, floorplan and wiring checks
   * - sign-off of ECO 1 (signoff/nmb_eco1.toml)
     - SIGNOFF PASS, 30 passed; frozen 7 of 7; goals 7 of 7 (cells added and nets rerouted
       within their bounds); record 19 of 19 equal to signoff-eco-1; rebuilt 9 of 9 (views/)
   * - own checks on the ECO layout
     - pass: 0 unknown control samples (patched RTL and netlist), 16 chains of 7,803 stages,
       VDD_SNS 0.27%, 33,857 placed cells, wiring checks; the floorplan check passed on the
       placed DEF of 1.0, not on the ECO layout (see below)
   * - figures of ECO 1
     - setup +85.1 ps, hold +13.0 ps, power 65.4 mW, figures as in signoff-eco-1

The last lines of the ECO's sign-off in the release run::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 83 s
    PASS  slack        45 of 45 items passed, 95 s
    PASS  ir           3 of 3 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=65.435 period_ns=0.889 setup_slack_ns=0.08508 hold_slack_ns=0.01299 ...
    SIGNOFF PASS nmb_eco1: 30 passed; not applicable: lock, antenna, levels, faults

and of the own checks on the ECO layout::

    x_after_reset_eco1_rtl   0 unknown control samples in 628 clk and 223 hclk cycles
    x_after_reset_eco1_6_final   0 unknown control samples in 628 clk and 223 hclk cycles
    scan_shift   16 chains, 7803 stages, 3717 shifted bits, 0 wrong
    vdd_sns_drop   0.27% against 2%
    placed_cells   33857, 0.68 times the planned 50000
    sensor_wires   0 signal nets on M1 to M4 over the sensor

The floorplan check in these own checks read the placed DEF of 1.0, because ``OWN_PLACED`` kept
its default, and printed ``7756 of 7756 scan flops``. Run own-eco1-1 repeated it on the ECO's
final DEF, with the starting utilization from the placed DEF of 1.0, and it passed with
``7803 of 7803 scan flops`` (run record ECO 1: droop peak and ID version 2, section Own checks).

The picture of the change, doc/eco1.png, is of the same layout (eco-5, commit f359d5f, which
the release commit rebuilds byte for byte at four threads as at eight).

``lock`` was not applicable in both sign-offs, because the clone lay outside the project's folder
and the command found no locked limits beside it to compare. The lock check passed in the work
tree's runs signoff-9 and signoff-eco-1, and signoff/nmb.limits.toml is the same file in the
clone.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of d38a30f in 12 minutes.

Release 1.0
===========

The release run is ``make signoff SIGNOFF_ARGS=--release JOBS=8`` on a clean clone of commit
b5438b9, whose message names release 1.0, followed by ``make handoff`` in the same clone. The
clone started with an empty build folder, so synthesis, the flow to GDS, the hand-off views,
the whole sign-off with the release bars and the project's own checks all ran from committed
files. It took 18 minutes, and ``make handoff`` 12 seconds more. Both ended with exit 0.

Sign-off
--------

The last lines of the sign-off::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 123 s
    PASS  ir           3 of 3 items passed, 599 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=65.373 period_ns=0.889 setup_slack_ns=0.08508 hold_slack_ns=0.012458 ...
    SIGNOFF PASS nmb: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` has nothing to judge because the configuration freezes no layout, ``antenna``
because the kit has no antenna rules, ``levels`` because the block has no hardened partition,
and ``faults`` because the project lists no fault of its own. The record check compared the
run with runs/signoff.csv (signoff-8) and every figure matched it exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup, worst over modes and corners
     - +85.1 ps (``func``, SS)
   * - hold, worst over modes and corners
     - +12.5 ps (``func``, FF, ``scan_in[15]``)
   * - static drop, VDD / VSS / VDD_SNS
     - 1.99% / 2.49% / 0.27%
   * - power on the workload
     - 65.4 mW
   * - tile time, lookup latency
     - 15,900 cycles, 22 cycles, spread 0
   * - mutants, all / control
     - 27 of 30 (90%) / 20 of 20
   * - coverage, lines / branches
     - 100% / 100%
   * - DRC, LVS
     - clean; DRC on 130 of 648 windows, 51,591 markers in 17 rules left unjudged as in stock
       blocks

Own checks and hand-off
-----------------------

``make signoff`` then ran the project's own checks on the same layout, and every one passed::

    x_after_reset_6_final   0 unknown control samples in 628 clk and 223 hclk cycles
    scan_shift   16 chains, 7756 stages, 3284 shifted bits, 0 wrong
    PASS  VDD_SNS worst static drop 1.87 mV (0.27% of 0.700 V) at u_sensor/VDD_SNS
    PASS  SLVT 1819 of 33670 standard cells, 5.4% against 35%
    PASS  33670 of 33670 standard cells placed, 0.67 times the planned 50000, besides 23 macros
    sensor_wires   0 signal nets on M1 to M4 over the sensor

The views that ``make handoff`` built in the clone are byte for byte the committed
``views/nmb.lef``, ``views/nmb_ss.lib`` and ``views/nmb_ff.lib``, and its readback gave the
figures of handoff-2 (runs/handoff.rst).

Not covered
-----------

The release bars pass with three surviving mutants (runs/mutants.rst). DRC sampled 130 of the
648 windows, LVS traced metal with no device extraction, and every figure through the SRAMs
rests on their typical-only views. Capture mode is not timed.

CI's command (``.ci/run``, which runs ``make ci JOBS=8``) passed on another clean clone of
b5438b9 with an empty home folder, in 10 minutes 25 seconds.
