ECO 1: droop peak and ID version 2
==================================

Release 1.1 adds the DROOP_PEAK register and reads ID version 2 (specification, sections Droop
peak and ECO 1). We made it as an ECO on the routed database of release 1.0: the frozen RTL,
bench and flow are untouched, the RTL change is ``eco/rtl.patch`` and the ECO is the make
stage ``eco-final-def`` (``flow/eco.mk``). The runs below are on commits 088102c to
b53c032; the layout of record is that of f359d5f, which every later commit rebuilds.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - time at 8 threads
   * - ``eco-synth``
     - the frozen synthesis script on the patched copy of the RTL
     - a few seconds
   * - ``eco-plan``
     - ``scripts/eco_cones.py`` compares the frozen and the patched netlist and writes the
       cones to copy
     - 3 min
   * - ``eco-route``
     - ``flow/eco_patch.tcl`` on a copy of the 1.0 ``6_final.odb``: cells, sweep, places,
       clock leaves, scan, legalization with the start locked, incremental global and
       detailed routing
     - 15 s
   * - ``eco-finish``
     - the flow's fill-cell stage with the post-route repair on extracted wires (slew, load,
       setup and hold, every start cell kept as it is), the finish stage and the GDS, in a
       work area of its own
     - 25 s

The comparison matched 18,449 endpoints by name. Random patterns found 15 that differ. Every
endpoint that they left equal was then decided exactly, 17,932 by all patterns of their
sources (18 at most) and 502 by the solver, which found two more: ``ahb_hrdata[12]`` and
``ahb_hrdata[14]``, whose new word decode no random pattern had opened. From
``build/eco1/plan/cones.rpt``::

    endpoints decided by all patterns 17932, by the solver 502 (2 different, 0 undecided and taken as changed)
    changed endpoints 17, new endpoints 94, new registers 47
    cone gates 260, of whose outputs 75 are taken from old gates; gates to add 183

The changed endpoints are ``ahb_hrdata`` bits 0 to 5 and 8 to 15, the clear request and clear
transfer bits 0 and 1. The new endpoints are the D, SE and SI inputs of the 47 new registers.

Failed attempts
---------------

Run eco-1 stopped because two read-data ports are driven through an inverter pair and a delay
cell that repair had added in 1.0, not a port buffer. The stage now follows the port's chain of
buffers and inverters back to its first cell and adds an inverter where the chain inverts.

Run eco-2 reached the routed layout but its repair before routing resized 187 cells, took out
43 buffers and inserted 157 across the whole design, and timed the new snapshot bits as plain
``clk`` to ``hclk`` paths (-347 ps). The start's SDC lists the crossing registers by name, so
the new ones had no exception. We now read the project's SDC again after the edits, run
setup and hold repair only when an end fails, with the options that keep it to failing paths
and move no cell, and give the post-route repair the same options through
``ROUTE_REPAIR_SETUP_ARGS`` and ``ROUTE_REPAIR_HOLD_ARGS``. The 1.0 flow leaves them unset and
rebuilt a final DEF byte for byte equal to the released one.

Run eco-3 was clean in the flow, but the first whole sign-off of the ECO (eco-so-1) failed
``parasitics`` on 109 nets and ``hold`` by 1.6 ps on a new scan hop. The new registers had
been created with plain brackets in their names, where the database keeps the netlist's
escaped ones, so the extracted nets did not reach their pins::

    fail SS: 109 of 36504 loaded nets have no or partial parasitics (unrouted or open?): _00210_, _00509_, clknet_leaf_0_hclk, ...
    fail hold/func/FF: -0.001581 ns (at least 0), u_regs.clear_pending[2]$_SDFF_PP0_/QN to u_regs.status_copy[81]$_SDFFE_PP0P_/SI

With escaped names (eco-4, sign-off eco-so-2 on parasitics, slack, frozen, equiv, power and ir)
all of these passed, and the hold miss was gone. But eco-4 had 25 buffers from the slew repair
before routing, some on old nets in the west logic far from the change, because estimates of the
start's routed nets read slews that the routed nets do not have. Moving that repair behind the
routing, on extracted wires, then resized seven old NAND2 gates whose nets the patch loads,
and the resizing moved three of them by up to 0.3 um (frozen placement failed on them). The
post-route repair now gets the list of the start's cells (``ROUTE_REPAIR_KEEP``), leaves them
as they are, and buffered those seven nets instead (eco-5).

Result
------

The layout of record is eco-5, signed off in run signoff-eco-1 (``signoff run
signoff/nmb_eco1.toml --record`` on b53c032): SIGNOFF PASS, 30 checks passed, antenna, levels,
faults and record not applicable, figures written to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - specification's estimate
     - bound (goal)
     - signoff-eco-1
   * - cells added
     - 260
     - 520
     - 248 (47 scan flops, 183 cone gates, inverters and ties of the stage, 7 buffers of the
       post-route repair)
   * - cells removed
     - 
     - listed under [frozen] except
     - 61
   * - cells moved, resized
     - 0
     - 
     - 0, 0
   * - nets rerouted
     - 400
     - 800
     - 561

Nets rerouted came out 40% above the estimate, because the router also rewired neighbours of
the new pins. The post-route repair of eco-5::

    route repair, before route repair: slow             84.1          0.0         39.8          0.0
    route repair, before route repair: fast            276.1          0.0         13.6          0.0
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    route repair: 7 cells added or resized

The [frozen] check of signoff-eco-1::

    PASS  frozen       7 of 7 items passed, 84 s
            note: placement: frozen.except allows 61 changes
            note: clock_tree: frozen.except allows 47 changes

Ports, pins, pin order and outline have no change. The 61 placement changes are the removed
gates, and the 47 clock-tree changes the new registers on existing leaves.

Timing and supply, sign-off of release 1.0 (signoff-9) against the ECO (signoff-eco-1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup, func, SS / TT / FF (ps)
     - +85.1 / +235.3 / +280.3
     - +85.1 / +234.2 / +280.5
   * - hold, func, SS / TT / FF (ps)
     - +41.2 / +26.7 / +12.5
     - +38.7 / +23.1 / +13.0
   * - setup, shift, SS / TT / FF (ps)
     - +531.3 / +647.0 / +708.2
     - +531.5 / +647.2 / +708.2
   * - hold, shift, SS / TT / FF (ps)
     - +41.2 / +26.7 / +12.5
     - +38.7 / +23.1 / +13.0
   * - static drop VDD / VSS / VDD_SNS
     - 1.99% / 2.49% / 0.27%
     - 2.02% / 2.49% / 0.27%
   * - power, workload (estimate)
     - 65.4 mW
     - 65.4 mW
   * - sensor interface, worst setup / hold, both modes (ps)
     - +480.8 / +30.5 (4c79cf1)
     - +481.1 / +30.7 (``make timing-corners`` on eco-5)
   * - placed cells, SLVT
     - 33,670, 5.4%
     - 33,857, 5.3%
   * - mutants (patched RTL for the ECO)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The project's own checks on the ECO layout (``make own-checks`` with the ECO's results) all
passed: no unknown control output after reset in the patched RTL and the routed netlist, 16
chains with 7,803 stages shifting clean (chain 11 grew from 496 to 527 stages, chain 15 from
305 to 321), VDD_SNS 0.27% and reaching only the sensor, and no signal wire above M7 or on M1
to M4 over the sensor. The floorplan check passed too, but not on the ECO layout (see Own
checks below).

Own checks
----------

In signoff-eco-1 and in the release run of 1.1, ``make own-checks`` was given the ECO's results
but left ``OWN_PLACED`` at its default, the placed DEF of 1.0, so the floorplan check judged the
1.0 layout (``7756 of 7756 scan flops``, where the ECO layout has 7,803). The other checks read
the ECO layout. ``make own-checks-eco1`` (commit dcb47c8) now gives the floorplan check the
ECO's final DEF for every item, because the ECO has no placed DEF of its own, and the placed DEF
of 1.0 for the starting utilization alone, which [frozen] holds to the start.

.. list-table::
   :header-rows: 1

   * - check
     - read in signoff-eco-1 and release-1.1
     - reads now
   * - ``x_after_reset``
     - patched RTL, the ECO's ``6_final.v``
     - the same
   * - ``scan_shift.py``, ``check_wires.py``
     - the ECO's ``final.def``
     - the same
   * - ``check_power.py``
     - the ECO's sign-off IR run and ``final.def``
     - the same
   * - ``check_cells.tcl``
     - the ECO's ``final.def``, and the outline report of 1.0 for the starting utilization
     - the same
   * - ``check_floorplan.tcl``
     - the placed DEF of 1.0 for every item
     - the ECO's ``final.def``, and the placed DEF of 1.0 for the starting utilization

Run own-eco1-1 (``make own-checks-eco1`` on commit dcb47c8, on the ECO layout of record) passed
every check. The floorplan check printed, among its 29 passes::

    layout                build/eco1/flow/results/asap7/nmb/base/final.def
    starting utilization  build/flow/results/asap7/nmb/base/placed.def
    PASS  die 352.080 x 176.040 um, aspect 2.0000, target 2:1 within 1%
    PASS  utilization 53.4% of build/flow/results/asap7/nmb/base/placed.def (macros 26781 um2,
          cells 4739 um2, core 58976 um2), target 53% within 1 point
    PASS  22 of 22 SRAMs found by their instance paths
    PASS  no cell inside the 3 um sensor halo
    PASS  every port on its edge
    PASS  16 chains from scan_in to scan_out, one clock each, none ending on a synchronizer,
          7803 of 7803 scan flops of build/eco1/flow/results/asap7/nmb/base/final.def
    29 checks, 0 failed

and the other checks gave the figures of the release run (``scan_shift   16 chains, 7803
stages, 3717 shifted bits, 0 wrong``, ``placed_cells   33857``, ``slvt_share   5.3%``,
``start_utilization   53.00%``, ``vdd_sns_drop   0.27%``, ``sensor_wires   0``). The utilization
of the ECO's own ``final.def`` is 54.2% (cells 5,171 um2, which hold the clock tree, the repair
after placement and the ECO's cells), which is why it is not judged there. The check failed on a copy of that DEF with
``in_code[3]`` moved to the east edge (``FAIL  every port on its edge {in_code[3] on right}``),
with the ECO's ``final.def`` given as the start (``FAIL  utilization 54.2% of ...final.def``),
and on a start DEF that does not exist (``FAIL  start DEF not readable``).

``make own-checks`` on the 1.0 layout (own-1.0-1) reads what it read before and passed with the
figures of the release run, the floorplan check ``7756 of 7756 scan flops of
build/flow/results/asap7/nmb/base/placed.def``. The floorplan check took 8 s on the ECO's final
DEF, where it had taken over 9 minutes, because the chain walk no longer counts the instances
at every step. Its verdicts are unchanged.

Picture
-------

.. image:: ../doc/eco1.png

Every cell that the start lacks, in yellow on the routed layout (``make eco-picture``, eco-5),
zoomed to the box of those cells with 20 um around them. The box is widened toward the
picture's 4:3 within the die and the picture takes its aspect, so the view stays inside the die
(x 18.99 to 266.51 um, y 0.14 to 176.04 um, 1600 x 1137 pixels). The earlier drawing fitted the
box into a 4:3 picture, which showed a band of nothing above the north edge. Most of the cells
sit in the channel of level 6 (x 235 to 245 um), where the register file's snapshot, copy and
read multiplexer are, near the north edge. The peak registers
(240, 128 um) sit about 20 um above the core's registered sensor codes in the same channel.
The cells further out are mostly inverters of register outputs at the east edge of channel 5,
beside the registers that they read.

Not checked here
----------------

- The estimate of nets rerouted counted only pins, not the router's rewiring of neighbours.
- The cone comparison is only the ECO's means of finding what to copy. The proof is sign-off's
  equivalence of the routed netlist with the resynthesized patched netlist.
