Release 1.5: metal-only ECO 2
=============================

Release 1.5 is the 1.4 layout with ALARM_SEEN in DROOP_PEAK[16] and ID version 3, wired through
14 spare cells with every cell of 1.4 in its place (specification, section ECO 2). It is signed
off twice from one final DEF and GDS: at 800 ps (signoff/nmb_r15.toml) and at 889 ps
(signoff/nmb_r15_889.toml). The flow is flow/r15.mk: the table eco/eco2_spares.tsv, the patch
and scratch sessions of flow/eco2_patch.tcl, the splice of scripts/eco2_splice.py and the load
of flow/eco2_load.tcl, then the stock flow's report and GDS steps. The stage takes about 30
seconds on 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - source
     - change
     - result
   * - r15-0
     - working tree of 8029cf5, patch step alone, in build/r15try
     - the first table (12 spares, every new register stored inverted)
     - equivalence of the unrouted patched netlist failed: ``ahb_hrdata[16]`` differs, and the
       snapshot and copy bits found no partner. The flag, stored inverted but reset, matched
   * - r15-0b
     - the same, with the snapshot and copy bits in the RTL's sense
     - 14 spares (an INV more for each of the two bits, an OAI21 for bit 16)
     - equivalence passed (6 of 6), rtl passed (64 random runs, 27 points on random cycles)
   * - plan review
     - 8029cf5 and the working tree
     - rows X1 to X9 of the design review
     - the snapshot bit moved to chain 8 and the copy bit to a link on its own leaf (+2.8 ps
       shift hold before), the table's nets kept to M2 to M4, the route stops on violations
   * - r15-1
     - 30cc0fc
     - first route
     - the splice stopped on the DEF's last net (an off-by-one in the NETS section's end),
       mended before any layout was used; the route itself ended with 0 violations
   * - r15-1, signoff-r15-try1 and signoff-r15-889-try1
     - 30cc0fc with the splice mended (final DEF 1b54240a)
     - ``--only frozen,equiv,crossings,slack,clocks``
     - passed at both grades: 38 nets rerouted, 0 cells changed, setup +59.2 and +148.2 ps,
       hold +12.2 ps, port skew 36.0 ps
   * - signoff-r15-1 and signoff-r15-889-1
     - 47f254a (final DEF 1b54240a), views of 1afed1e
     - whole sign-off of both grades with ``--record``
     - SIGNOFF PASS at 800 ps (30 passed) and at 889 ps (30 passed)
   * - clean-1.5a
     - clean checkout of 987a490 in a folder of its own
     - the 1.5 layout, its views and both configurations with ``--release``
     - 18 passed, then design, bench, equiv, rtl and their followers failed: the layout's
       targets did not build the patched sources and their synthesis (mended in 7b80802 at the
       layout's targets, then moved to ``make signoff``, which is what reads them)
   * - clean-1.5b
     - clean checkout of 7b80802, ``make r15-final-def`` (and 1.4's flow under it), then both
       configurations with ``--release``, ``make own-checks-r15 hold-buffers-r15``
     - the same with the mend
     - SIGNOFF PASS at 800 ps (31 passed, records compared) and at 889 ps (31 passed); final
       DEFs 1.4 e5f3bc52 and 1.5 1b54240a byte for byte; own checks and the hold-buffer bound
       passed; exit 0 in 32.5 minutes after the layouts of clean-1.5a

The final DEF was rebuilt from the 1.4 final database three more times (after a change of the
script's date, and twice inside ``make own-checks-r15``), each time to sha256 1b54240a, and the
1.4 final DEF each time to e5f3bc52. The GDS differs between runs only in its date records.

Used spares
-----------

``make check-spares-r15`` on the final DEF (PASS, 528 of 528 spares at their places, 14 used
spares and 5 rewired cells as the table lists, 1,675 free pins on their ties):

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - free
     - free pool's reach (um)
   * - INVx2
     - 2
     - 94
     - 27.14
   * - NAND2x1
     - 3
     - 93
     - 52.89
   * - NOR2x1
     - 2
     - 46
     - 69.66
   * - AOI22x1
     - 1
     - 47
     - 39.20
   * - OAI21x1
     - 1
     - 47
     - 51.65
   * - AO22x1
     - 2
     - 46
     - 69.74
   * - XNOR2x1
     - 0
     - 48
     - 25.25
   * - SDFHx1
     - 3
     - 45
     - 73.95

The clusters' reach is unchanged (25.25 um against 27 um), but a next change near x = 180 um
finds no free NOR2, AO22 or flop in c28 and c29 and no NAND2 in c29, so its reach for those
kinds is that of the neighbouring clusters, 50 to 74 um. The reach of each free kind is measured to the
spare's own centre, so INVx2 shows 27.14 um with nothing used. ``make check-spares-test-r15``
fails as it must on copies of the final DEF with a spare removed, a free gate's input and a
free flop's output on logic, a free input off its tie, and ``spare_c28_nor0`` A moved to
another net.

New paths
---------

``make r15-new-paths`` times every path to a pin of the table on the extracted wires, both
modes of both grades at SS and FF. Worst in either mode, in ps:

.. list-table::
   :header-rows: 1

   * - end
     - setup 800 ps (SS)
     - setup 889 ps (SS)
     - hold (FF)
     - estimate
   * - flag D (``spare_c27_flop0``), from the core reset
     - +372.7
     - +461.7
     - +75.6
     - +500 or more
   * - snapshot bit D (``spare_c28_flop0``), from the load
     - +368.7
     - +457.7
     - +37.6
     - +500 or more
   * - copy bit D (``spare_c29_flop0``), from the snapshot bit
     - +522.3
     - +611.3
     - +62.7
     - +600 or more
   * - spare SI, worst of three
     - +639.4
     - +728.4
     - +22.8
     - met
   * - next link SI, worst of three
     - +582.5
     - +671.5
     - +30.0
     - met
   * - ``ahb_hrdata[16]``
     - +445.7
     - +445.7
     - +100.5
     - +1,000 or more
   * - ``ahb_hrdata[4]``
     - +325.3
     - +325.3
     - +161.4
     - +1,000 or more

The estimate was wrong in two places. The flag's worst path starts at the core reset, which
arrives late through its buffer tree (the reach argument counted only the new gates and wire),
and the snapshot bit's starts at the snapshot load, whose slack the 266 old bits share. The read
data ports' worst paths start at the address register, not at the copy, and the 1,250 ps output
budget leaves +325 ps, not +1,000 ps. Every new path still has more than 300 ps. The worst
hold, +22.8 ps, is on the scan links into the spares; the copy bit's link on its first place
(from a gated leaf) had +2.8 ps, review row X4.

Wiring kept
-----------

``make r15-wiring`` compares every net of the 1.5 final DEF with the 1.4 final DEF:

::

   nets: 33435 in the start, 33449 after, 38 differ (24 in their wiring, 14 new)
   clock nets: 1436, 1436 with wiring and pins equal to the start
   the change's nets: 38, of which 38 differ
   PASS  every net outside the change has the start's pins and wiring

Sign-off's frozen check counts the same 38 nets rerouted (estimate 38, goal 76). The scratch
session held 32,701 nets as special wires in 645,290 shapes and routed the 38 on M2 to M4 with 0
violations after three optimization passes (15, 1, 1, 0). The 19 existing nets that gained a pin
were routed again whole. Port skew at the ``clk`` port registers stays 36.0 ps and hold
+12.2 ps (1.4: +12.1 ps).

Masks
-----

``make r15-masks`` compares the 1.4 and 1.5 GDS layer by layer (XOR of each layer, flat):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes in 1.4
     - shapes in 1.5
     - XOR polygons
     - XOR area (um2)
   * - M2 (20/0)
     - 399,737
     - 399,745
     - 1,408
     - 3.018
   * - V1 (21/0)
     - 1,731,623
     - 1,731,636
     - 173
     - 0.056
   * - V2 (25/0)
     - 143,915
     - 143,934
     - 457
     - 0.148
   * - M3 (30/0)
     - 279,487
     - 279,853
     - 1,318
     - 8.662
   * - V3 (35/0)
     - 71,378
     - 71,596
     - 438
     - 0.189
   * - M4 (40/0)
     - 137,843
     - 138,111
     - 754
     - 12.857
   * - V4 (45/0)
     - 71,001
     - 70,947
     - 54
     - 0.031
   * - M5 (50/0)
     - 116,768
     - 116,649
     - 119
     - 2.397
   * - V5 (55/0)
     - 28,452
     - 28,437
     - 15
     - 0.011
   * - M6 (60/0)
     - 81,739
     - 81,689
     - 50
     - 1.383
   * - V6 (65/0)
     - 59,469
     - 59,451
     - 18
     - 0.018
   * - M7 (70/0)
     - 43,870
     - 43,843
     - 27
     - 0.771

No difference on: 1/0, 1/251, 2/0, 3/251, GATE, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, V0, M1, M1.PIN, M2.PIN, 31/0, M4.LABEL, M4.PIN, M5.LABEL, M5.PIN, V7, M8, V8, 88/0, M9, M9.LABEL, M9.PIN, 97/0, 98/0, BOUNDARY, DIEAREA.

Every base layer, M1, V0, the grid's M8 and M9 with V7 and V8, and the pin and label layers are
unchanged. The ECO changes the masks of M2 to M7 and V1 to V6. Nothing new is drawn above M4;
M5 to M7 and V4 to V6 differ because the 19 existing nets that gained a pin had wires there in
1.4 and were routed again on M2 to M4.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 at 800 ps
     - 1.5 at 800 ps
     - 1.4 at 889 ps
     - 1.5 at 889 ps
   * - power (mW)
     - 67.915
     - 67.915
     - 61.354
     - 61.355
   * - setup slack (ps)
     - +59.3
     - +59.2
     - +148.3
     - +148.2
   * - hold slack (ps)
     - +12.1
     - +12.2
     - +12.1
     - +12.2
   * - drop on VSS
     - 2.79%
     - 2.79% (19.54 mV)
     - 2.52%
     - 2.52% (17.62 mV)
   * - port skew, ``clk`` (ps)
     - 36.0
     - 36.0
     - 36.0
     - 36.0
   * - wire length (um)
     - 433,497
     - 433,781
     - 433,497
     - 433,781
   * - placed cells
     - 30,842
     - 30,842
     - 30,842
     - 30,842

Sign-off excerpts (signoff-r15-1, build/signoff/nmb_r15):

::

   PASS  frozen       9 of 9 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  crossings    9 of 9 items passed, 270 s
   PASS  bench        16 of 16 items passed, 719 s
   PASS  gatesim      24 of 24 items passed, 823 s
   PASS  ir           3 of 3 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS nmb_r15: 30 passed; not applicable: antenna, levels, faults, record

signoff-r15-889-1 (build/signoff/nmb_r15_889):

::

   SIGNOFF PASS nmb_r15_889: 30 passed; not applicable: antenna, levels, faults, record

The sensor interface (``make timing-corners-r15`` and ``-r15-889``) keeps 1.4's figures: setup
+443.6 ps at 800 ps and +532.6 ps at 889 ps, hold +29.0 ps at both.

The clean checkout of 7b80802 with the release bars (clean-1.5b), in each configuration:

::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       9 of 9 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nmb_r15: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nmb_r15_889: 31 passed; not applicable: antenna, levels, faults

Own checks (``make own-checks-r15``, ``make hold-buffers-r15``): four-state simulation with
DROOP_PEAK read after configuration (0 unknown samples; a copy of the netlist with the flag's
reset gate tied high fails on DROOP_PEAK[16]), scan shift through 16 chains and 7,806 stages
(chains 8 and 9: 500 stages, chain 15: 322, all three now non-inverting), floorplan 29 of 29
(7,806 of 7,806 scan flops, 3 spare flops on the chains), SLVT 10.1%, 1,836 hold buffers
against 1,936, test enables, ``VDD_SNS`` 0.27%, spare check and its test: all pass.

Open
----

- Closed after this record: the release run of 1.0 to 1.5 on a clean checkout of dd815e3
  (``make signoff SIGNOFF_ARGS=--release JOBS=8 FLOW_CORES=8``, 158 minutes) ended in SIGNOFF
  PASS for all eight configurations, 31 checks each for 1.5, with the six final DEFs byte for
  byte and the own checks passing (runs/release.rst, section Release 1.5).
- CI (``.ci/run`` on clean checkouts of 987a490 and 256d802: 26 minutes; of dd815e3: 24
  minutes) takes 7 to 9 minutes more than 1.4's 17, for ECO 2's bench, coverage and mutants,
  above the 20 minutes aimed at.
- The abstract differs from 1.4's only in the order of the supply pins, which come first
  because the 1.5 database is read from the spliced DEF.
- Twelve metal and via masks change, where a change that kept the 19 existing nets' wires and
  added branches would have touched fewer. The router's incremental mode moves neighbours, so
  the held-wire method routes those nets whole.
- No mutant of the default draw landed on the new logic. The bench cannot tell an RTL flag that
  ignores the sensor enable from one that does not, because the sensor model drives the alarm
  only while enabled.
- The test of the one-snapshot case is random: it catches a flag that crosses apart from the
  peak only if the skew falls between snapshot loads in one of its eight trials.
