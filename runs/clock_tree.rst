Clock trees from the data flow
==============================

We replaced the stock clock tree (the builder's defaults, RVT buffers, the SRAMs' clock gates
wherever placement left them) with one set up from the floorplan: SLVT clock buffers, leaf
clusters no wider than a level channel, trunks on M5 to M7 under a wide rule, and each SRAM's
clock gate moved beside the macro's clock pin with one clock buffer behind it. The hooks are
``flow/cts_pre.tcl`` (PRE_CTS_TCL) and its second half, called from ``flow/cts_post.tcl``. The
tree cost no sign-off slack: against the stock tree built from the same inputs, setup went from
+99.2 to +105.7 ps and hold from +14.9 to +16.2 ps, with a quarter less insertion delay and
about 2,100 fewer hold buffers.

Runs
----

All runs used the router through the ORFS make flow at 4 threads, in
``build/exp_cts`` (nothing of the main flow's folder was touched), and ``signoff run ... --only
slack,clocks,electrical`` on the routed DEF with a copy of ``signoff/nmb.toml`` that names that
DEF and GDS and nothing else.

``base``
    The routed layout copied from the main flow into ``build/exp_cts`` before we started (work
    tree of commit fd87978, M9 grid pitch 12 um), stock tree. Its sign-off gave sign-off run 3's
    figures again: setup +108.7 ps, hold +4.5 ps.
``stock-2``
    The stock tree rebuilt from the synthesized netlist in ``build/exp_cts/stock``, commit d18623d
    (M9 pitch 8 um since b799045, which reran the flow from the floorplan), no hook of ours. The
    reference for cts-1.
``cts-1``
    Uncommitted work tree on top of commit d18623d: ``cts_pre.tcl`` with the SRAM clock gates taken
    off the tree before the builder and hung back on it afterwards (below).
``cts-2``
    Uncommitted work tree on top of commit 9e232af, whose ``flow/config.mk`` (from 10fa221) adds
    the post-route repair before fill: ``cts_pre.tcl`` as it stands now, the gates left on the tree
    for the builder to balance. This is the tree we propose.
``stock-3``
    The stock tree again, on commit 9e232af, post-route repair included: the reference for cts-2.
    The post-route repair came in between our runs; stock-2 and cts-1 ran without it, cts-2 and
    stock-3 with it, so each tree is compared only with the stock tree of its own commit.

The measuring script is ``scripts/clock_tree.tcl`` (``DEF=... SPEF=... openroad -exit -no_init
scripts/clock_tree.tcl``), run on each routed ``final.def`` with the flow's own ``6_final.spef``,
slow corner, both modes. Its arrivals are the late arrival of the active edge with the SDC's
derates taken off, so they compare with the builder's latencies; sign-off judges the derated
paths. Levels count buffers from the port. The offset is the macro's clock arrival less the mean
arrival at the lane's own registers on paths into the macro (the table's "in" column of the
script; the "out" column, registers the macro's outputs reach, lies within a few picoseconds of
it in every run).

Before and after
----------------

``clk``, 7,480 sinks (7,457 register clock pins, 22 SRAMs behind 22 gates, the sensor):

.. list-table::
   :header-rows: 1

   * - run, mode
     - buffers
     - levels
     - registers min / max (mean), ps
     - skew, ps
     - SRAMs min / max, ps
     - SRAM offset to lane registers, ps
     - sign-off setup / hold, ps
   * - base, func
     - 402
     - 6-8
     - 326.6 / 356.3 (343.1)
     - 29.8
     - 338.6 / 358.8
     - -2.9 to +17.2
     - +108.7 / +4.5
   * - base, shift
     - 402
     - 6-8
     - as func
     - 29.8
     - 338.6 / 366.9 (fall)
     - -2.4 to +25.3
     - +573.8 / +4.5
   * - stock-2, func
     - 538
     - 7
     - 322.5 / 352.5 (338.9)
     - 30.0
     - 324.8 / 361.9
     - -13.0 to +23.6
     - +100.1 / +4.5
   * - stock-2, shift
     - 538
     - 7
     - as func
     - 30.0
     - 318.0 / 367.3 (fall)
     - -18.4 to +25.8
     - +576.4 / +4.5
   * - cts-1, func
     - 324
     - 7
     - 247.8 / 271.1 (259.8)
     - 23.2
     - 245.1 / 285.6
     - -15.6 to +25.1
     - +87.7 / **-2.0**
   * - cts-1, shift
     - 324
     - 7
     - as func
     - 23.2
     - 247.4 / 290.9 (fall)
     - -13.4 to +30.3
     - +566.7 / **-2.0**
   * - stock-3, func
     - 538
     - 7
     - 322.6 / 352.7 (339.1)
     - 30.1
     - 325.0 / 362.4
     - -13.2 to +23.8
     - +99.2 / +14.9
   * - stock-3, shift
     - 538
     - 7
     - as func
     - 30.1
     - 318.1 / 367.5 (fall)
     - -18.5 to +26.0
     - +576.3 / +14.9
   * - cts-2, func
     - 320
     - 7
     - 238.1 / 260.5 (250.0)
     - 22.4
     - 240.5 / 262.2
     - -10.9 to +13.5
     - +105.7 / +16.2
   * - cts-2, shift
     - 320
     - 7
     - as func
     - 22.4
     - 243.4 / 263.3 (fall)
     - -8.0 to +15.1
     - +577.0 / +16.2

``hclk``, 305 register sinks, no gate:

.. list-table::
   :header-rows: 1

   * - run
     - buffers
     - levels
     - registers min / max (mean), ps
     - skew, ps
   * - base
     - 19
     - 5
     - 246.7 / 254.6 (252.4)
     - 7.8
   * - stock-2
     - 20
     - 6
     - 261.6 / 269.6 (267.2)
     - 8.0
   * - cts-1
     - 20
     - 5
     - 165.1 / 169.4 (167.4)
     - 4.3
   * - stock-3
     - 20
     - 6
     - 261.8 / 269.7 (267.2)
     - 7.9
   * - cts-2
     - 20
     - 5
     - 164.6 / 169.5 (167.9)
     - 5.0

The shift rows differ from func only at the SRAMs: ``scan_en`` holds every gate open there, and
OpenSTA then passes only the falling edge through an ICG (``signoff help closing``, asap7), so
the script reports the latency of the fall. Sign-off setup and hold are the worst over SS, TT and
FF in each mode; hold is at FF in every run. cts-2 buffers: 298 from the builder (BUFx12f, x16f
and x24 in SLVT) and the 22 BUFx12f_SL behind the gates. Sign-off's own clock figures for stock-3
and cts-2: mean arrival at SS 328 and 247 ps, skew 28.2 and 21.7 ps, worst register clock slew
at TT 30.0 and 22.0 ps; port skew 15.7 and 10.8 ps (limit 44.5). stock-2 and stock-3 have the
same tree (the post-route repair comes after it).

What the tree is
----------------

The hook finds the macro columns by query (the x spans of the gated macros, merged where they
overlap) and the pin channels between them (gaps with a clock pin on an edge): five channels of
21.38 um, so ``set_cts_config -sink_clustering_max_diameter 21``. The builder gets
``-buf_list {BUFx12f BUFx16f BUFx24}_ASAP7_75t_SL`` and ``-apply_ndr none``; the root it picked
is a BUFx12f_SL at the west edge for ``clk`` and one at the north edge for ``hclk``. Trunk nets (tree nets that reach no register or macro) get
``NMB_CLK_TRUNK``, double width and spacing on M5 to M7, after the tree is built, and
``set_routing_layers -clock M5-M7`` keeps them up there; ``set_wire_rc -clock -layer M5`` sets
the estimate, which the router does not use for trunks, since it prices them by their layers. In
cts-2 the 44 trunk nets have 4,915 um of wire, 4,637 of it on M6 and M7; the other 297 clock
nets 7,781 um, mostly M2 to M4. Detailed routing ended with no violation.

Each SRAM gate is moved to the channel side of its macro's clock pin (the pin sits at the top
corner of each macro), outside the 2 um halo, with a BUFx12f_SL inserted behind it
(``insert_buffer`` with its names given), legalized, locked and kept from repair. In cts-2 each
gate's output is 0.3 to 3.2 um from its buffer, and twenty buffers are 3.1 to 4.6 um from their
pin; the two of the lower level-5 macros are 15.1 and 17.0 um away, because the sensor's halo
covers the spot beside their pins.

Why each run
------------

Sweeps of the builder alone, on ``3_place.odb`` (CTS stage only, a few seconds each), chose the
cells. The stock builder reported 348 to 372 ps; RVT BUFx12f/16f/24 345 to 375; the same in LVT
270 to 295; in SLVT 218 to 238. A larger cluster size (64), a root BUFx24, a longer buffer
distance or ``-max_slew 60`` each made latency or skew worse. ``set_wire_rc -clock`` changed
nothing.

The stock sign-off showed where the tree matters. Setup (+108.7) was a lane's count register
into its level-6 macro's address, with the macro's clock branching off at the tree's second
level and 25.6 ps of reconvergence credit; hold (+4.5, FF) was the build unit's write data into
a level-7 macro, with the macro clocked about 10 ps after the registers around it::

    Startpoint: g_lane[3].u_lane.count_q[5][0]$_DFF_P_
    Endpoint: g_lane[3].u_lane.u_level6.u_macro
         1.2091 ^ clkbuf_0__10224_/Y (BUFx12_ASAP7_75t_R)     builder's buffer behind the gate
         0.0256    1.2102   clock reconvergence pessimism
                   0.1087   slack (MET)

cts-1 took the gates off the tree before the builder (the closing notes' advice for SRAMs on a
macro tree), and after it hung each gate on the register tree: for each gate, tree nets within
reach were tried straight or through a tap buffer at the tap, measured, and the one whose macro
arrival came nearest the mean of the macro's own registers kept, preferring taps with more of
those registers below them. At the CTS stage it met the aim within 10 ps for 18 of the 22 gates,
but a gate plus its buffer takes about two tree levels (75 ps), so four found no tap nearer than
15 to 27 ps, and the taps loaded the tree they hung on. Routed, the offsets spread to -15.6 to
+25.1 ps, and sign-off got worse on both counts against stock-2: setup +87.7 (a lane's level-1
node register to its rank register, launched late under a level-4 net that two gates had been
hung on) and hold -2.0 ps at FF::

    hold/func/FF: -0.002006 ns, u_build.g_word[4].g_wide.written_counts[33]$_DFF_P_/QN
                  to g_lane[0].u_lane.u_level4.u_macro/wd_in[112]

That macro was clocked 12.5 ps after its registers (20 ps in the flow's own estimate). A second
version on the CTS stage alone (tap buffers only, a smaller tap buffer, an aim 10 ps early, a
second pass) converged worse (up to +86 ps off), and the hung taps widened the register
arrivals from 10.5 to 14.8 ps, so we dropped detaching.

cts-2 leaves the gates on the tree. Beside their pins, each gated branch is one short, fixed
stage (gate, buffer, 3 um of wire), which the builder balances well: SRAM offsets -10.9 to
+13.5 ps, against -13.2 to +23.8 for stock-3. The worst setup is now a register-to-register path
inside one lane (launch and capture share the tree down to the buffer before their leaves,
31.2 ps of reconvergence credit)::

    Startpoint: g_lane[2].u_lane.level1_node_q[1]$_DFF_P_
    Endpoint: g_lane[2].u_lane.level1_rank_q[2]$_DFF_P_
              0.0312    1.1235   clock reconvergence pessimism
                        0.1057   slack (MET)

The worst hold is a scan path between two lanes' registers (+16.2 ps at FF; stock-3's, +14.9,
is one inside the build unit). The SRAMs' write data, the worst hold before the post-route
repair (+4.5 in stock-2), is at +18.5 ps in cts-2 and +19.5 in stock-3: after that repair the
tree no longer decides it. The flow inserted 2,363 hold buffers at the CTS stage and 187 after
routing for cts-2, against 4,106 and 549 for stock-3 (and 189 at the CTS stage before the grid
change of b799045: the jump comes with that change, not with the tree).

What failed or went unchecked
-----------------------------

- cts-1, as above: setup -12.4 ps and hold -6.5 ps against stock-2. Its code was taken out of
  the hook when cts-2 was adopted; the second version of it ran only on the CTS stage and never
  through a full flow.
- Compared with ``base`` (sign-off run 3's layout, the older grid), cts-2's setup is 3.0 ps lower
  (+105.7 against +108.7). The fair comparison is stock-3, built from the same commit; base and
  stock-3 differ by 9.5 ps of setup without any change to the tree.
- The hold gain over stock-3 is 1.3 ps, within what the builder's draw can move; the setup gain
  is 6.5 ps. cts-2 has 36 setup endpoints under 130 ps at SS, against 25 for stock-3: the worst
  moved up, the paths near it did not all. It has 352 hold endpoints under 20 ps at FF, against
  416.
- Only slack, clocks and electrical were run. DRC, LVS, antenna, IR drop, power and the
  project's own checks (check_wires.py, check_cells.tcl, check_floorplan.tcl) were not run on
  cts-2. SLVT share and leakage were not counted: 340 SLVT clock buffers in the two trees, about
  1% of the cells.
- The builder's latency moved by 10 to 25 ps between settings that should matter little: with
  SLVT cells its lowest latency ranged from 208 to 242 ps over the sweeps. cts-2 is one draw.
- ``report_clock_skew`` fails in this openroad (``can't read "clks"``), so the script computes
  skew as the spread of register arrivals, without CRPR.
- Without a SPEF the script estimates wires from the placement with the platform's clock RC (51
  ohm/um): on cts-2 that read 338.5 to 397.1 ps, far from the routed 238.1 to 260.5.

The script fails as asked: ``CLOCKS="clk bogus_clk"`` exits 1 with ``FAIL func: no clock named
bogus_clk``; a clock on ``in_last`` added to the SDC exits 1 with ``FAIL nosink: clock noclk
reaches no sink``; a missing DEF exits 1 with ``FAIL DEF not readable: build/exp_cts/no_such.def``;
and while we wrote it, an arrival report it could not read stopped it with ``FAIL func: cannot
parse report_arrival at u_build.apply_closed\[37\]$_DFF_P_/CLK`` and exit 1.

Flow settings
-------------

``flow/config.mk`` sets ``PRE_CTS_TCL`` and ``CTS_BUF_LIST`` under CLOCK TREE, and the tree stage
depends on both hooks. The flow clears ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER`` and
``MACRO_ROWS_HALO_X`` before that stage, so the hook reads them as ``NMB_ROUTING_LAYERS`` and
``NMB_MACRO_HALO``. CTS_ARGS stays unset: ``-apply_ndr none`` and the cluster size come from the
hook's ``set_cts_config``. With the hook trimmed to cts-2's path and these settings, the main
flow at the commit that adopted it rebuilt cts-2's final DEF byte for byte.
