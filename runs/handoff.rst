Hand-off views
==============

The accelerator takes the block as two instances, so we build a set of views of the routed
design for its integration with ``make handoff`` (``flow/handoff.mk``), and read the abstract and
the timing models back into an empty parent with two instances. The figures below are from run
handoff-1: the uncommitted work tree on top of commit fd87978, on the layout of that commit
(``6_final.odb``, ``final.def``, ``6_final.gds`` and ``6_final.v`` of one flow run). The whole
target took 18 s.

Views
-----

Everything is written to ``build/handoff/``. The abstract and the models of the released layout
are committed in ``views/`` (see Committing below).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``nmb.gds``
     - routed block, merged with the cells
     - copy of ``6_final.gds``
   * - ``nmb.v``
     - final netlist without physical-only cells
     - copy of ``6_final.v``
   * - ``nmb_func.sdc``, ``nmb_shift.sdc``
     - constraints of both modes
     - copies of ``constraints/``
   * - ``nmb_ss.spef``, ``nmb_ff.spef``
     - parasitics at SS and FF
     - ``6_final.odb``, the platform's extraction rules, one session a corner
   * - ``nmb.lef``
     - abstract: outline, pins, obstructions
     - ``6_final.odb``
   * - ``nmb_ss.lib``, ``nmb_ff.lib``
     - timing models in ``func``
     - ``6_final.odb`` with its SPEF, one session a corner

The platform's rules hold a single extraction model, so both SPEFs come from the same rules with
only the Liberty of the session changed. They differ in 32 lines, each a resistor in its fourth
digit, and the FF one equals the flow's ``6_final.spef`` byte for byte.

The models are written from ``constraints/nmb_func.sdc`` without its ``set_driving_cell`` line,
with the clock trees propagated and the port budgets read after the parasitics, so they count from
the routed tree's mean arrival as in sign-off. Both models and the abstract came out byte for byte
the same in a second build.

Note that the SDC copies source the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so an integrator who reads them needs that file or the flow's written
``6_final.sdc``.

Abstract
--------

``scripts/check_abstract.py`` compares the abstract with the interface document's port table and
with the DEF. Every check passed:

.. list-table::
   :header-rows: 1

   * - item
     - handoff-1
   * - outline
     - 352.08 x 176.04 um, the die
   * - signal pins
     - 266, the interface's 266, each with its direction
   * - west, east, north, south
     - 29, 113, 88, 36, each pin on its own edge
   * - pins against the DEF
     - 269 of 269 with the same layer and shape (M4 on west and east, M5 on north and south)
   * - supply pins on M9
     - VDD 30 straps, VSS 29, VDD_SNS 1 (1.6 x 7.01 um over the sensor)
   * - obstructions
     - M1 to M8, each over the whole block; none on M9

The raw abstract also covers M9 and the six Vt implant layers. We drop those covers: M9 holds
only the supply straps, which are the pins the parent joins, and no router reads an implant
layer. M8 stays covered, because its straps are no pins. No signal wire of the DEF lies on M8 or
M9.

Timing models
-------------

Each model is one cell ``nmb`` in a library ``nmb_ss`` or ``nmb_ff``, in ps and fF. Both have the
same arcs:

.. list-table::
   :header-rows: 1

   * - arc
     - count
     - pins
   * - setup, hold
     - 68, 67
     - 67 read inputs on ``clk`` or ``hclk`` (28 unread AHB inputs have none), and ``rst_n``,
       which has a setup arc only
   * - clock to output
     - 162 pins, early and late
     - every output but ``ahb_hreadyout`` and ``ahb_hresp``, which are constant
   * - clock tree path, min and max
     - 2 each
     - ``clk``, ``hclk``
   * - minimum period, pulse width
     - 2 each
     - ``clk``, ``hclk``

``scan_en``, ``scan_mode`` and ``sns_test_en`` are held low by the SDC and have capacitance only,
and ``sns_atb`` likewise. Figures at zero input slew and the smallest load of each table:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` insertion, min to max (ps)
     - 274.0 to 320.6
     - 160.3 to 185.1
   * - ``hclk`` insertion, min to max (ps)
     - 202.7 to 217.9
     - 118.2 to 130.5
   * - ``clk`` minimum period (ps)
     - 785.5
     - 445.8
   * - ``clk`` and ``hclk`` capacitance (fF)
     - 2.92, 2.48
     - 3.35, 2.90
   * - input capacitance, other inputs (fF)
     - 0.01 to 14.57
     - 0.01 to 14.78
   * - ``in_valid`` setup, hold (ps)
     - -48.7, 187.1
     - -26.4, 110.2
   * - ``out_valid[0]`` clock to output, early and late (ps)
     - 498.2, 559.4
     - 281.5, 329.0
   * - block slack in the same session, setup and hold (ps)
     - +103.5, +10.8
     - +281.7, +8.4
   * - mean arrival of ``clk``, ``hclk`` (ps)
     - 297.9, 210.6
     - 172.0, 125.9

Note that these arrivals and insertion delays leave out the clock port's driver, which the SDC of
record gives and a whole sign-off run counts, so they read lower than the figures of such a run.

The setup and hold arcs carry the SDC's 5% OCV and the macros' 10%, but the clock-to-output arcs
carry no derate: a model written with every ``set_timing_derate`` removed had the same output
tables. A parent must therefore derate the model's delay arcs by 5% (``-cell_delay`` leaves the
check arcs alone), as ``scripts/readback_top.sdc`` does.

Readback
--------

``scripts/readback.tcl`` runs in OpenROAD on the abstract and the two models only. It places
``u_nmb0`` and ``u_nmb1`` of ``scripts/readback_top.v`` side by side in an empty 764.16 x
216.04 um die, 20 um apart, with the scan chains joined from the first block to the second, and
times the port paths at both corners with the block's budgets counted from the parent's clock
ports (``scripts/readback_top.sdc``). It fails on a missing file, a model that does not load, a
missing instance, or a report without a path. It does not judge slack. The worst lines of each
group::

    ss setup, inputs to the blocks: u_nmb0/in_valid (nmb)     901.03  400.00  501.03 (MET)
    ss hold, inputs to the blocks: u_nmb0/in_code[8] (nmb)    264.49    0.00 -264.49 (VIOLATED)
    ss setup, blocks to outputs: out0_offset[18] (output)     506.00  670.24 -164.24 (VIOLATED)
    ss hold, blocks to outputs: scan_out[15] (output)           8.00  387.66  379.66 (MET)
    ss setup, u_nmb0 to u_nmb1: u_nmb1/scan_in[2] (nmb)       924.93  618.22  306.71 (MET)
    ss hold, u_nmb0 to u_nmb1: u_nmb1/scan_in[11] (nmb)       191.84  401.22  209.38 (MET)
    ff setup, inputs to the blocks: u_nmb0/in_valid (nmb)     885.31  400.00  485.31 (MET)
    ff hold, inputs to the blocks: u_nmb0/in_code[8] (nmb)    148.70    0.00 -148.70 (VIOLATED)
    ff setup, blocks to outputs: in0_ready (output)           462.00  352.16  109.84 (MET)
    ff hold, blocks to outputs: scan_out[15] (output)           8.00  205.40  197.40 (MET)
    ff setup, u_nmb0 to u_nmb1: u_nmb1/scan_in[0] (nmb)       919.34  315.91  603.43 (MET)
    ff hold, u_nmb0 to u_nmb1: u_nmb1/scan_in[11] (nmb)       133.28  218.89   85.60 (MET)

The violations are the convention, not the block. The parent's clock is ideal up to the blocks'
pins, while the block's budgets count from its tree's mean arrival, so every port figure here is
off by about one insertion delay. A parent meets the budgets when its own registers see the clock
about as late as the block's (298 ps at SS, 172 ps at FF). We checked the offset against the flat
block at SS, with the same SPEF and SDC:

.. list-table::
   :header-rows: 1

   * - path at SS
     - flat block
     - readback, model as written
     - readback, output arcs derated
   * - ``in_valid`` setup slack
     - +180.55, launched at the reference pin's 320.48 ps
     - +501.03
     - +501.03
   * - ``out_offset[18]`` arrival
     - 669.75
     - 638.32
     - 670.24

The input slack differs from the flat figure by exactly the reference pin's arrival. The output
arrival is 31 ps early without the parent's derate and within 0.5 ps of the flat figure with it.

Failures seen
-------------

- The first readback found no path in any report and failed, as it should. The reports had been
  run in a scope that did not see the path selection.
- ``check_abstract.py`` failed on the raw abstract, for its M9 cover, and on a copy with
  ``in_code[3]`` moved to the east edge (``not in_code[3](east, not west)``, and its shape unlike
  the DEF's).
- The readback failed with exit 2 from make on a folder without ``nmb_ff.lib``
  (``FAIL .../nmb_ff.lib not found``), and on a copy of ``nmb_ff.lib`` cut off after 300 kB
  (``FAIL nmb_ff.lib does not load: STA-1866``, an unterminated string at line 8277).

Not checked
-----------

- The parent was not placed, routed or given a clock tree. Its wires are ideal, and no router has
  tried to reach the M4 and M5 pins under the abstract's whole-die covers.
- The GDS and netlist are the flow's files, copied. They were not checked again here.
- There is no ``shift`` model, and no model or SPEF for RC corners other than the one extraction
  model.
- In ``func``, ``scan_in`` gets setup and hold arcs on the scan flops' SI pins, as in sign-off,
  although ``scan_en`` is low. ``rst_n`` has a setup arc against ``clk`` in place of the block's
  bound of one core period with the clock latency ignored, and no removal arc.
- The figures above rest on the layout of handoff-1, whose VSS drop was still open. The
  released layout's readback follows below.

Committing
----------

The abstract and the models of the released layout (commit 4c79cf1) are committed as
``views/nmb.lef``, ``views/nmb_ss.lib`` and ``views/nmb_ff.lib``, and listed under
``[[rebuilt]]`` in signoff/nmb.toml, so every whole sign-off run holds them to the ones that
``make handoff-views`` has just built (``make signoff`` builds them first). Their first line
names the make rule that wrote them. Before that, we tried the check on copies outside the
tree: it passed on equal files, failed on a copy of the LEF with a moved pin, and failed on an
SS model with one insertion delay raised by 5% (``336.61 against 320.58``). The check passed in
signoff-7 and signoff-8.

On the released layout
----------------------

``make handoff`` on the layout of 4c79cf1 (handoff-2) read the views back as before::

    readback_abstract   269 pins, 3 supply
    readback_model_ss   467 arc sets
    readback_ss   setup inputs to the blocks: 420.08 ps
    readback_ss   hold inputs to the blocks: -190.71 ps
    readback_ss   setup blocks to outputs: -72.52 ps
    readback_ss   setup u_nmb0 to u_nmb1: 304.51 ps
    readback_ss   hold u_nmb0 to u_nmb1: 203.85 ps
    readback_ff   hold inputs to the blocks: -136.25 ps
    readback_ff   setup blocks to outputs: 135.92 ps
    readback_ff   hold u_nmb0 to u_nmb1: 87.29 ps

The port figures still carry the parent's ideal clock against the block's tree, as described
under Readback, and are not judged. The paths from one block to the other, which see both
trees, meet setup and hold at both corners.

Shift models and stand-alone SDCs
---------------------------------

The views of 1.0 had two gaps. The SDCs were copies of ``constraints/``, which source the
sign-off command's SDC procedures from a path of this machine and set every port budget with
``at_mean_arrival``, so a parent could not read them. And there were timing models of ``func``
only. We also made the rules take the layout as a parameter, because the
block is to get a second layout.

- ``HANDOFF_RESULTS`` names the folder of the routed layout (``6_final.odb``, ``6_final.gds``,
  ``6_final.v``, ``final.def``) and defaults to the flow's results. With it and ``HANDOFF_DIR``
  on the command line the same rules build another layout's views into another folder.
- Each mode and corner has its own model, written in a session of its own from the mode's SDC
  less its driving cell: ``nmb_func_ss``, ``nmb_func_ff``, ``nmb_shift_ss`` and
  ``nmb_shift_ff``, with library names alike. The SPEFs are extracted in a session for each
  corner, and every model session must extract the same bytes.
- Each mode and corner also has its own SDC, ``nmb_MODE_CORNER.sdc``. A session on the
  hand-off netlist and the corner's SPEF reads the original SDC, writes the port slacks it gives,
  and writes the SDC again with each budget resolved to a figure. The reference register that
  ``at_mean_arrival`` chose has its late arrival added to an input's ``-max`` and taken off an
  output's, and its early arrival likewise for ``-min``, which is how the timer counts a
  reference pin. The SDC propagates the clocks itself and sources nothing.
- ``make check-sdc`` (part of ``make handoff``) reads each resolved SDC alone in a fresh session
  and fails when it sources a file or calls ``at_mean_arrival``, leaves a clock ideal, or gives
  any port's worst setup or hold slack more than 1 ps from the original's.
- The readback runs once for each mode, with a parent SDC for ``shift`` beside the functional
  one, because the models of both modes hold the same cell.

The figures are from run handoff-3, ``make handoff`` on the layout of commit f6ca920, which is
the 1.0 layout (``final.def`` rebuilt by ``make final-def``, sha256
44b0ba17651480483bc956a58c910d10d79824c2303a87ccf6e984c644f0a6aa).
The rules were those of commit b684b2c, and the views it built are committed in ``views/1.0/``.
Run handoff-4, ``make handoff HANDOFF_RESULTS=build/layout-1.0 HANDOFF_DIR=build/handoff-copy``
on commit b191359, built every view again from an empty folder, through a folder of links to
the same layout given by relative paths. All 13 views came out byte for byte the same as
handoff-3's, and its checks gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure, handoff-3
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - ``clk`` reference register, early and late arrival (ps)
     - 223.89, 261.30
     - 148.54, 171.54
     - 223.89, 261.30
     - 148.54, 171.54
   * - ``hclk`` reference register, early and late arrival (ps)
     - 156.66, 182.09
     - 105.30, 121.51
     - 156.66, 182.09
     - 105.30, 121.51
   * - port slacks compared
     - 459
     - 459
     - 460
     - 460
   * - largest difference from the original SDC (ps)
     - 0.003
     - 0.005
     - 0.004
     - 0.005
   * - worst port setup slack, original SDC (ps)
     - +149.20 (``in_valid``)
     - +280.93 (``in_valid``)
     - +1416.06 (``out_in_index[12]``)
     - +1663.02 (``out_out_index[7]``)
   * - worst port hold slack, original SDC (ps)
     - +52.50 (``in_code[9]``)
     - +14.63 (``scan_in[15]``)
     - +52.50 (``in_code[9]``)
     - +14.63 (``scan_in[15]``)
   * - model arc sets
     - 467
     - 467
     - 696
     - 696

The reference registers are ``u_build.g_word[4].counts[8]$_DFFE_PP_`` and
``u_regs.status_copy[66]$_SDFFE_PP0P_`` at SS, and
``g_lane[1].u_lane.g_octant[7].pipe[2]$_DFF_P_`` and ``u_regs.status_copy[118]$_SDFFE_PP0P_``
at FF. The SS input budget of the voxelizer stream, for example, reads::

    set_input_delay -clock clk -max 661.30 [get_ports {in_valid in_code[*] in_last}]
    set_input_delay -clock clk -min 223.89 [get_ports {in_valid in_code[*] in_last}]

A port slack is the worst over the paths from an input or to an output. Ports without a path
(the clock ports, the constant and unread pins, ``sns_atb``) must have none in both. The shift
models add hold on ``rst_n``, which is a synchronous input in that mode, and combinational arcs
from it to ``in_ready`` and the 113 ``out_*`` pins. The func models equal release 1.0's byte for
byte but for the library name, and the abstract is unchanged. The readback in ``func`` gave the
figures of handoff-2 again, and in ``shift``::

    readback_model_shift_ss   696 arc sets
    readback_shift_ss   setup inputs to the blocks: 5378.47 ps
    readback_shift_ss   hold inputs to the blocks: -190.71 ps
    readback_shift_ss   setup u_nmb0 to u_nmb1: 9415.51 ps
    readback_shift_ff   hold inputs to the blocks: -136.25 ps
    readback_shift_ff   hold u_nmb0 to u_nmb1: 87.29 ps

As in ``func``, the port figures carry the parent's ideal clock against the block's tree and are
not judged. The chains from one block to the other meet setup and hold at both corners.

``signoff run signoff/nmb.toml --only rebuilt`` (rebuilt-dev) held the nine committed views of
``views/1.0/`` to the built ones and passed 9 of 9 items. The whole of ``make handoff`` took
5 min 11 s from an empty folder at 4 threads in handoff-4, most of it in the eight SDC sessions.

Failures seen
~~~~~~~~~~~~~

- A copy of ``nmb_func_ss.sdc`` with the ``out_*`` output figure raised by 2 ps, from 94.70 to
  96.70, failed the SDC check::

      FAIL  nmb_func_ss_altered: 459 port slacks against the original SDC's, largest difference
            1.998 ps, 113 over 1 ps apart or missing: out_in_index[0] setup 206.233 against 208.230, ...

- ``constraints/nmb_func.sdc`` itself failed the same check, for its ``source`` and
  ``at_mean_arrival`` lines, its ideal clocks and 421 slacks up to 50.6 ps apart.
- The resolving session stopped on a copy of the functional SDC with ``-add_delay`` in one
  budget line (``not resolved: set_output_delay {*}$core -add_delay -max 356 ...``), and make
  failed.
- The shift readback failed on a folder without ``nmb_shift_ff.lib``.
- ``signoff``'s rebuilt check failed on the same raised figure in ``views/1.0/nmb_func_ss.sdc``
  (rebuilt-dev-altered, ``differs from build/handoff/nmb_func_ss.sdc``). The file was restored.
- It also failed on a ``build/handoff/`` that still held a model under the old name
  (rebuilt-dev-stale, ``4 files are committed and 5 built: nmb_ss.lib``). ``make handoff-views``
  now removes every file there that is not one of its views, and with a stale model and SDC
  planted it removed both, after which the check passed again.

Not checked
~~~~~~~~~~~

- The resolved SDCs were compared on port slacks only. Paths between registers do not depend on
  the budgets, and were not compared.
- The resolved figures were timed in OpenROAD on the hand-off netlist and SPEF, not in a whole
  sign-off run.
- No second layout was built. The parameter was tried on a folder of links to the 1.0 layout.
- The model sessions time the block without the driver on its inputs, and at FF their own
  reports give hold on ``in_code[9]`` as -0.58 ps in both modes, as the rules of 1.0 did. With
  the driver the worst port hold at FF is +14.63 ps (table above). It was not judged further.

Views by release
----------------

Release 1.2 re-implements the function of 1.1 with clock gates on its registers, and its
``shift`` mode reads ``constraints/nmb_shift_gates.sdc`` after ``constraints/nmb_shift.sdc``. The
views of each release are therefore built from its own layout with its own list of mode SDCs,
set in ``flow/handoff.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - release
     - layout
     - mode SDCs
     - built in
     - committed in
   * - ``make handoff-1.0``
     - 1.0
     - ``FLOW_RESULTS``
     - ``nmb_func.sdc``; ``nmb_shift.sdc``
     - ``build/handoff-1.0/``
     - ``views/1.0/``
   * - ``make handoff-1.1``
     - 1.1
     - ``ECO_RESULTS``
     - ``nmb_func.sdc``; ``nmb_shift.sdc``
     - ``build/handoff-1.1/``
     - ``views/1.1/``
   * - ``make handoff``
     - 1.2
     - ``R12_RESULTS``
     - ``nmb_func.sdc``; ``nmb_shift.sdc`` then ``nmb_shift_gates.sdc``
     - ``build/handoff/``
     - ``views/``, once 1.2 is routed

A model's SDC is the mode's list without its driving cells. The resolving session reads the
list in order and copies every line that is not a budget into the stand-alone SDC, so the shift
SDCs of 1.2 end with the gates' case analysis and source nothing. The views of 1.1 moved from
``views/`` to ``views/1.1/`` unchanged, and signoff/nmb_eco1.toml now holds them to
``build/handoff-1.1/``.

Run handoff-5 (commit 1337ded) built all three targets from empty folders at 4 threads. The
release 1.2 flow file is not in the tree yet, so ``R12_RESULTS`` kept its default, the ECO
layout. The build folder held copies of the two layouts without a synthesis netlist, so make
was given ``-o`` on the 1.0 ``6_final.odb`` and ``placed.def`` and the ECO ``6_final.odb``
(in ``MAKE`` as well, for the inner calls), which keeps it from rebuilding the layouts.

.. list-table::
   :header-rows: 1

   * - target, handoff-5
     - result
     - time
   * - ``make handoff-1.0``
     - 9 of 9 committed views of ``views/1.0/`` equal byte for byte, every check passed
     - 6 min 38 s
   * - ``make handoff-1.1``
     - 9 of 9 of ``views/1.1/`` equal byte for byte, every check passed
     - 6 min 44 s
   * - ``make handoff`` on the ECO layout
     - abstract, the four models and the ``func`` SDCs equal 1.1's byte for byte; the ``shift``
       SDCs are 1.1's with the seven lines of ``nmb_shift_gates.sdc`` at the end; every check
       passed (460 port slacks, largest difference 0.004 ps at SS and 0.005 ps at FF)
     - 6 min 41 s

The three ran side by side. ``signoff run CONFIG --only rebuilt`` then passed 9 of 9 items for
signoff/nmb.toml (rebuilt-1.0) and for signoff/nmb_eco1.toml (rebuilt-1.1), and failed on the
latter with ``build/handoff-1.1/`` moved away (``there is no file build/handoff-1.1/nmb.lef``).

On the ECO layout the case analysis reaches the ``SE`` pins of the 22 SRAM clock gates (22 pins
matched on the hand-off netlist), and the shift models come out as 1.1's. A first attempt ran
``make handoff`` without ``-o`` on the outer make, which synthesized again and rebuilt the 1.0
flow and the ECO in the build folder. The rebuilt layouts equal the copies: the 1.0
``final.def`` written again from the new database has the sha256 given above, the netlists and
the FF SPEFs are byte for byte the same, and the GDS files differ only in the dates of their
library and structure records. Because that rebuild overlapped the other two builds, all three
were run again as handoff-5.

Not checked:

- No view of release 1.2 has been built from its own layout, and none is committed.
- The SDC check compares port slacks only. A copy of the 1.2 shift SDC at SS without the gates'
  line still passed it on the ECO layout (460 slacks, 0.004 ps), because no port path there
  passes a clock gate. On the 1.2 layout a missing line shows only where a port path reaches a
  flop behind a gate.

Scan pins of the shift models
-----------------------------

The readback now fails unless each shift model gives every ``scan_in`` pin of the abstract a
setup and a hold arc from its chain's clock (``hclk`` for chain 15, ``clk`` for the others), and
every ``scan_out`` pin a clock-to-output arc from it. The model writer gives each output a late
and an early arc, so a pin with fewer arcs of a kind than another pin fails as well. The shift
models of 1.0 and 1.1, committed and rebuilt, already have all of them, and so do those of the
1.2 rules on the ECO layout. ``make handoff-1.0``, ``make handoff-1.1`` and ``make handoff``
each gave::

    readback_scan_shift_ss   16 scan_in, 16 scan_out, 0 short of arcs
    readback_scan_shift_ff   16 scan_in, 16 scan_out, 0 short of arcs

It failed, with exit 2 from make, on a copy of 1.1's ``nmb_shift_ff.lib`` without the two timing
groups of ``scan_out[7]``, and on one without only its late group::

    FAIL  model nmb_shift_ff times 16 scan_in and 16 scan_out pins of the abstract against their
          clocks, 1 short: scan_out[7] Reg Clk to Q from clk, 0 of 2 arcs
    FAIL  ... 1 short: scan_out[7] Reg Clk to Q from clk, 1 of 2 arcs

Every other line of the readback passed on both copies, so the readback before this check
passed them.

Views of the 1.25 GHz grade
---------------------------

``make handoff-1.3`` builds release 1.3's views from the grade's layout into build/handoff-1.3/
with the grade's mode SDCs, and they are committed in views/1.3/. The abstract equals 1.2's byte
for byte. The readback's parent constraints take each release's core period (800 ps for 1.3,
889 ps for the others) and give the test ports 40% of it.

The first views of the third layout failed the SDC check::

    FAIL  nmb_func_ss: 459 port slacks against the original SDC's, largest difference 269.761 ps,
          115 over 1 ps apart or missing: in_ready setup 163.414 against 62.835, ...

The grade's func mode passes the reset synchronizer's clears, so ``rst_n`` reaches the output
ports under its bound of 800 ps, which ignores clock latency and so counts each output budget
as written. The resolved SDC takes the reference arrival off each output budget, which left
that bound 100 to 270 ps looser. The resolver now repeats the bound for each output budget with
the same arrival taken off, when the clears are passed, and the check gives a largest
difference of 0.005 ps in both modes and corners. Releases whose constraints do not pass the
clears resolve as before, and their rebuilt views stay equal. The func models of 1.3 carry 228
arcs from ``rst_n``, which 1.2's have none of.
