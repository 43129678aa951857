Heathercock-NMB integration notes
=================================

Heathercock-NMB is placed twice in the accelerator, once in each sparse-convolution cluster,
between the cluster's voxelizer on its west edge and the gather unit on its east edge. Each
instance is a flat hard block in ASAP7 at 1.125 GHz with 22 SRAM macros, an AHB-Lite register
file on ``hclk`` and the power-management team's droop and thermal sensor, which has its own
supply ``VDD_SNS``. Function and timing rules are given in the specification, and ports,
handshakes and registers in the interface document. These notes give what the parent has to
provide around the block.

The outline is frozen. Every figure that depends on the routed layout is read from the layout
of release 1.0 (commit 4c79cf1) or from sign-off run 7 on that layout, unless section Release
1.1 gives it anew.

Placement
---------

Outline
~~~~~~~

The die is 352.08 x 176.04 um (61,980 um2), long side east-west. The core is 343.44 x 171.72 um
with its lower-left corner at (4.32, 2.16), so the block keeps 4.32 um between its rows and the
west and east edges, and 2.16 um at the north and south edges. Both sizes were fixed at RTL
freeze (specification, section RTL freeze). Coordinates in these notes are in the block's own
frame, in um, from the lower-left corner of the die with the block at R0.

Orientation
~~~~~~~~~~~

Each instance is placed at R0 or MX. Both keep the ingest stream on the west edge and the pair
bus on the east edge.

.. list-table::
   :header-rows: 1

   * - orientation
     - west edge
     - east edge
     - north edge
     - south edge
     - note
   * - R0
     - ``clk``, ``rst_n``, ``in_*``
     - ``out_*``
     - ``hclk``, ``ahb_*``
     - ``scan_*``, ``sns_*``
     - as laid out
   * - MX
     - ``clk``, ``rst_n``, ``in_*``
     - ``out_*``
     - ``scan_*``, ``sns_*``
     - ``hclk``, ``ahb_*``
     - a pin or point at y moves to 176.04 - y, and the pin order along the west and east edges
       is reversed
   * - MY, R180
     -
     -
     -
     -
     - not allowed, because ``in_*`` would face the gather unit and the assumed VDD bumps would
       fall on the block's VSS bump sites
   * - R90, R270, MXR90, MYR90
     -
     -
     -
     -
     - not allowed, because the edge pins and the M8 and M9 straps would run across their
       layers' routing directions

The VDD and VSS bump array that the drop analysis assumes (section Feed points) is symmetric
about the die's horizontal centre line, so under MX every ``VDD`` and ``VSS`` feed point lands
on a feed point of the same net. Only the ``VDD_SNS`` point moves, to (180.960, 87.864).

Pins
~~~~

The block has 266 signal pins (29 on the west edge, 113 east, 88 north and 36 south) and the
three supply pins of section Supplies. Signal pins are 0.024 um wide and 0.084 um deep at the
die edge, on M4 on the west and east edges and on M5 on the north and south edges. Their centres
lie on the block's M4 and M5 tracks, at 0.012 um plus a multiple of 0.048 um from the lower-left
corner, and stay on that grid under MX because 176.04 - 0.024 is a multiple of 0.048. The
block's origin must be placed so that these tracks fall on the parent's.

.. list-table::
   :header-rows: 1

   * - ports
     - edge (R0)
     - layer
     - position along the edge
   * - ``clk``
     - west
     - M4
     - y 76.044
   * - ``rst_n``
     - west
     - M4
     - y 24.396
   * - ``in_code[23:0]``
     - west
     - M4
     - y 3.084 to 147.756
   * - ``in_last``, ``in_ready``, ``in_valid``
     - west
     - M4
     - y 149.004, 149.484, 149.580
   * - ``out_valid``, ``out_offset``, ``out_in_index``, ``out_out_index``
     - east
     - M4
     - y 0.780 to 172.716
   * - ``out_tile_credit``
     - east
     - M4
     - y 95.628
   * - ``hclk``
     - north
     - M5
     - x 38.604
   * - ``ahb_*``
     - north
     - M5
     - x 0.780 to 44.268
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 23.340 to 304.812 (table in section Test)
   * - ``scan_en``, ``scan_mode``
     - south
     - M5
     - x 132.684, 234.828
   * - ``sns_test_en``, ``sns_atb``
     - south
     - M5
     - x 174.924, 175.020

The pin placer chose the positions within each edge's range, so bits are not in order and a bus
is spread along its edge (``in_code[1]`` is the bus's lowest pin and ``in_code[8]`` its
highest). No position has been fixed for the neighbours, so either their pins meet these
positions or the parent routes between them outside the block. The abstract ``views/1.1/nmb.lef``
carries every pin (section Hand-off views).

Keep-outs
~~~~~~~~~

The parent needs no placement halo around the block, but every shape of its own must stay
outside the die box. The block's rows stop at the core, but its routing uses the margins, and
port wires run along the north and south edges to within 0.04 um of the die edge. Abutment has
not been checked by DRC, because the block's DRC runs on the block alone.

The parent must route no signal over the block. The block's signals are routed on M1 to M7
everywhere, and its supply mesh takes M8 and M9 as well. M8 has eight pairs of ``VDD`` and
``VSS`` straps at a 20 um pitch. M9 has 35 ``VDD`` and 35 ``VSS`` straps over the whole core
height, 1.6 um wide and 3.9 to 8.4 um apart centre to centre, and the short ``VDD_SNS`` strap
over the sensor. The abstract has obstructions on M1 to M8 over the whole block. M9 carries no
obstruction, because its straps are the shapes of the ``VDD``, ``VSS`` and ``VDD_SNS`` pins, so
the parent must keep its own signal wires off M9 over the block.

The sensor (instance ``u_sensor``, 12 x 8 um) stands at (174.96, 84.00) to (186.96, 92.00), in
channel 5 at mid-height. The block has a placement blockage around it from (170.29, 81.00) to
(191.67, 95.00), and a routing blockage on M1 to M4 over it, with M4 left open for 0.19 um along
its west and east pin edges. Both lie inside the abstract's obstructions, so the parent needs no
blockage of its own for the sensor.

Clocks and budgets
------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - pin (R0)
     - period
     - setup and hold uncertainty
     - tree at commit 4c79cf1
   * - ``clk``
     - west, M4, y 76.044
     - 889 ps
     - 27 ps, 8 ps
     - 337 buffers on 7 levels, 7,480 sinks, 238.5 to 258.1 ps at the registers, skew 19.5 ps
   * - ``hclk``
     - north, M5, x 38.604
     - 2.5 ns
     - 75 ps, 8 ps
     - 19 buffers on 5 levels, 305 sinks, 168.5 to 176.0 ps, skew 7.6 ps

Each tree is rooted at a buffer beside its pin and built from SLVT buffers (specification,
section Floorplan and clocking). The tree figures were measured by scripts/clock_tree.tcl on the
routed wires at the slow corner, without derates.

The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a handshake, and
the handshakes rely on the ``hclk`` period being more than twice the ``clk`` period
(specification, section Clocks, resets and crossings), so the parent must keep that ratio.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, not from the clock
pin. The parent meets them when its registers on each interface see the clock about as late as
the block's registers do, so its trees must take each clock pin of the block as a sink that
carries the insertion delay of the timing models:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` insertion in the model, min to max
     - 198.1 to 231.3 ps
     - 131.1 to 158.9 ps
   * - ``hclk`` insertion in the model, min to max
     - 134.9 to 146.9 ps
     - 94.1 to 105.0 ps
   * - ``clk`` and ``hclk`` pin capacitance in the model
     - 2.96 fF, 2.63 fF
     - 3.45 fF, 3.13 fF
   * - mean arrival at the registers behind the ports, sign-off run 7 (commit 4c79cf1)
     - 245.4 ps on ``clk``, 170.9 ps on ``hclk``
     - 163.0 ps, 114.8 ps

The model figures are for a rising edge at zero input slew, and they leave out the driver that
the SDC puts on the clock port (``BUFx2_ASAP7_75t_L``). Sign-off counts that driver, so its
arrivals read higher.

Port budgets
~~~~~~~~~~~~

The block was closed to the budgets below in the functional and shift constraints
(constraints/nmb_func.sdc and constraints/nmb_shift.sdc, and the specification, section
Budgets). Every delay is counted from the clock edge at the block's registers, taken at the
tree's mean arrival. An input budget is the time that the parent's path to the pin may take, and
an output budget is the time left for the parent's path from the pin to the neighbour's
register, its setup included. The minimum is 0 on every timed port, so hold was closed for
neighbours clocked at the same moment as the block's registers. Any skew between the two is the
parent's to close. Inputs were timed with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a
5 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
   * - west, voxelizer stream
     - ``in_valid``, ``in_code``, ``in_last`` in, ``in_ready`` out
     - ``clk``
     - 400 ps
     - 400 ps
   * - east, pair bus and tile credit
     - ``out_*``
     - ``clk``
     -
     - 356 ps
   * - north, AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - south, test, in ``func``
     - ``scan_en``, ``scan_mode``, ``sns_test_en``, chains 0 to 14
     - ``clk``
     - 356 ps
     - 356 ps
   * - south, test, in ``func``
     - chain 15
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
   * - every port, in ``shift``
     -
     - the clock of the logic behind the port, 10 ns
     - 4 ns
     - 4 ns
   * - core reset
     - ``rst_n``
     - none in ``func``
     - at most 889 ps from the pin, no hold check
     -
   * - sensor test bus
     - ``sns_atb``
     - none
     - analog, not timed
     -

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
     - after release
   * - ``rst_n``
     - asynchronous, and ``in_ready``, ``out_valid``, ``out_tile_credit`` and the slot fields
       fall at once
     - after two ``clk`` edges, through the core's reset synchronizer
     - nine ``clk`` cycles (8.0 ns)
     - the core asks the register file for its configuration, and ``in_ready`` stays low until a
       configuration with CONTROL.enable set has been applied
   * - ``ahb_hresetn``
     - synchronous to ``hclk``, timed as an ``ahb_*`` input
     - synchronous, and a transfer in the first ``hclk`` cycle after it rises is taken
     - three ``hclk`` cycles (7.5 ns)
     - every register is at its reset value, and the reset configuration (enable clear) goes to the
       core, which keeps its last configuration until then

The two resets may come in either order or together (interface document, section Where
requests meet). A core reset alone needs no software write, because the register file's held
values survive it. A register file reset clears CONTROL.enable, so software must set it again.
Because ``rst_n`` clears the port signals asynchronously, a neighbour that stays out of reset
sees ``in_ready`` and ``out_valid`` fall between its clock edges. It must be reset with the
block or ignore these signals while the block's reset is low. In scan mode ``rst_n`` drives the
core reset directly and is timed as a synchronous input (section Test).

Power
-----

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - pin
     - nominal
     - drop limit
     - static drop, sign-off run 7 (commit 4c79cf1)
   * - ``VDD``
     - 35 M9 straps, 1.6 um wide, over the whole core height
     - 0.7 V
     - 3%
     - 1.99% (13.9 mV)
   * - ``VSS``
     - 35 M9 straps, 1.6 um wide, over the whole core height
     -
     - 3%
     - 2.49% (17.4 mV)
   * - ``VDD_SNS``
     - one M9 strap over the sensor, 1.6 um wide, x 180.960, y 84.672 to 91.680
     - 0.7 V
     - 2%
     - 0.27% (1.87 mV)

The corners run from 0.63 V (slow) to 0.77 V (fast) on ``VDD`` and ``VDD_SNS`` alike. ``VSS``
is shared by the cells, the macros and the sensor.

The M9 straps stand in ``VDD`` and ``VSS`` pairs, two pairs over each 256x128 column, one over
each 256x32 column, and over the rows as many as fit at an 8 um pitch. Channel 5 has no room for
a pair beside the sensor. It has a ``VDD`` strap at each edge and a ``VSS`` strap on either side
of the ``VDD_SNS`` strap, which is centred over the sensor.

Feed points
~~~~~~~~~~~

The drop analysis is static and feeds each net from ideal sources. It assumes the cluster's
bumps to be a 50 um array for each of ``VDD`` and ``VSS``, 7 x 4 bumps each, interleaved 25 um
apart and centred on the die, and one ``VDD_SNS`` bump over the sensor's pin. Each source lies
on the M9 strap of its net nearest the bump, at the bump's height. scripts/power_sources.py
prints the list from the routed layout's DEF, and the sign-off configuration holds the list for
the layout of commit 4c79cf1.

.. list-table::
   :header-rows: 1

   * - column
     - ``VDD`` bump x
     - ``VDD`` feed x
     - ``VSS`` bump x
     - ``VSS`` feed x
   * - 1
     - 13.54
     - 16.555
     - 38.54
     - 39.535
   * - 2
     - 63.54
     - 67.180
     - 88.54
     - 90.398
   * - 3
     - 113.54
     - 115.810
     - 138.54
     - 139.028
   * - 4
     - 163.54
     - 164.108
     - 188.54
     - 184.896
   * - 5
     - 213.54
     - 214.572
     - 238.54
     - 237.458
   * - 6
     - 263.54
     - 261.036
     - 288.54
     - 285.756
   * - 7
     - 313.54
     - 311.500
     - 338.54
     - 334.970

Every column has four points, at y = 13.02, 63.02, 113.02 and 163.02, for both nets. The
``VDD_SNS`` point is (180.960, 88.176).

The parent must bring ``VDD`` and ``VSS`` to all 56 points and ``VDD_SNS`` to its own point,
with a bump, or a connection at least as wide as the strap, on the strap of the net within 1 um
of each point. The drop limits cover the block from these points in, and the parent's drop up to
them comes on top. A parent that feeds the block at other points must repeat the analysis with
those points.

``VDD_SNS`` reaches the sensor only and must never be joined to ``VDD``, in the block or in
the parent.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

On the workload bench (a full 2,048-voxel tile, ``func``, typical corner, ``clk`` at 889 ps and
``hclk`` at 2.5 ns) sign-off run 7 (commit 4c79cf1) gives 65.4 mW, of which 45.6 mW is in the
macros. The sensor draws its stated 0.3 mW from ``VDD_SNS``. With every macro clocked in every
cycle the block would draw about 120 mW (specification, section Power), and the grid and the
bump sites were sized for that sum (design review, R10).

These figures are estimates:

- every timing path through an SRAM macro or the sensor, which carry 10% OCV instead of 5%,
  because the SRAM views are typical-only and the sensor's slow, typical and fast views carry
  one set of figures,
- the macro power, which is the SRAM Liberty's power plus the stated 1.2 mW for each 256x128,
  0.5 mW for each 256x32 and 0.3 mW for the sensor,
- the total power and the drop, which rest on the macro power.

The activity also comes from a simulation without cell delays, so glitch power is not included.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``sns_test_en``
     - ``clk``
     - ``hclk``
   * - ``func``
     - 0
     - 0
     - 0
     - 889 ps
     - 2.5 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns

In shift, ``scan_en`` selects the chains and opens every clock gate, as it is also the gates'
test enable. ``scan_mode`` hands the core reset straight to ``rst_n``, which is then timed as a
synchronous input on ``clk``, and the tester drives it. Every port has 4 ns, 40% of the period,
on the clock of the logic behind it, and the crossings keep their bound of 889 ps. No mode
constrains capture (``scan_mode`` high with ``scan_en`` low), so capture has not been timed.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ``scan_in`` x
     - ``scan_out`` x
     - flops
     - inverting
   * - 0
     - ``clk``
     - 23.340
     - 28.620
     - 496
     - no
   * - 1
     - ``clk``
     - 29.292
     - 44.268
     - 497
     - yes
   * - 2
     - ``clk``
     - 35.052
     - 39.564
     - 497
     - yes
   * - 3
     - ``clk``
     - 39.660
     - 81.804
     - 496
     - no
   * - 4
     - ``clk``
     - 78.924
     - 94.668
     - 497
     - yes
   * - 5
     - ``clk``
     - 88.524
     - 111.468
     - 497
     - yes
   * - 6
     - ``clk``
     - 115.788
     - 121.548
     - 497
     - yes
   * - 7
     - ``clk``
     - 119.724
     - 132.780
     - 496
     - no
   * - 8
     - ``clk``
     - 128.364
     - 176.076
     - 497
     - yes
   * - 9
     - ``clk``
     - 176.460
     - 183.468
     - 497
     - yes
   * - 10
     - ``clk``
     - 182.988
     - 229.164
     - 497
     - yes
   * - 11
     - ``clk``
     - 233.676
     - 239.916
     - 496
     - no
   * - 12
     - ``clk``
     - 240.396
     - 250.476
     - 497
     - yes
   * - 13
     - ``clk``
     - 247.212
     - 295.404
     - 497
     - yes
   * - 14
     - ``clk``
     - 296.364
     - 304.812
     - 497
     - yes
   * - 15
     - ``hclk``
     - 235.596
     - 239.148
     - 305
     - yes

Lengths are from sign-off run 7 (commit 4c79cf1), in which scripts/scan_shift.py shifted a
stream through every chain of the routed layout with 0 wrong bits, and the pin positions are
from that layout's DEF. The chains hold 7,756 flops, every flop of the block except the six of
the reset synchronizer, which have an asynchronous clear. The ASAP7 scan flop has only an
inverted output, so a chain of odd length inverts. Chains 0 to 14 hold the core's flops and
chain 15 the register file's. Each chain stays on one clock, so the tester can drive ``clk`` and
``hclk`` separately. The SRAM macros have no test logic in the block.

The chains are stitched after global placement, so they exist only in the layout. In the RTL
and the synthesized netlist ``scan_out`` is low, and patterns must be made from the routed
netlist (``nmb.v`` of the hand-off views).

Sensor test pins
~~~~~~~~~~~~~~~~

``sns_test_en`` drives the sensor's ``test_en`` and is held low by case analysis in both
modes, so its high state is never timed. The parent ties it low or drives it low in both modes.
``sns_atb`` is wired straight to the sensor's analog test bus pin with no logic. It has no
driver, load or timing in either mode, and the parent routes it as an analog net.

Software
--------

Registers
~~~~~~~~~

The register file is an AHB-Lite slave with zero wait states on ``ahb_haddr[11:0]``, so each
instance takes a 4 KB window in the fabric's map. Both instances read the same ID, and software
tells them apart by address. The map is summarized below. Fields, access rules and reset values
are specified in the interface document, section Register file.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - R
     - 0x4E4D4234
     - identifier, version 3 (2 in releases 1.1 to 1.4, 1 in release 1.0), LANES
   * - 0x004
     - CONTROL
     - RW
     - 0x2
     - [0] enable, [1] alarm hold enable
   * - 0x008
     - STATUS
     - R
     - 0x0
     - [0] configuration applied, [1] core ready, [2] busy, [3] alarm
   * - 0x00C
     - SENSOR_CONFIG
     - RW
     - 0x3F
     - [5:0] threshold, [8] sensor enable
   * - 0x010
     - SENSOR_READOUT
     - R
     - 0x0
     - [5:0] droop code, [15:8] temperature code, [16] alarm
   * - 0x014
     - ERRORS
     - R, W1C
     - 0x0
     - [0] order error, [1] overflow error
   * - 0x018
     - TILE_COUNT
     - R
     - 0
     - tiles completed since core reset
   * - 0x01C
     - ALARM_HOLD_CYCLES
     - R
     - 0
     - issue edges held by the alarm since core reset
   * - 0x020 to 0x030
     - READS_LEVEL3 to READS_LEVEL7
     - R
     - 0
     - macro reads of levels 3 to 7, all lanes, since core reset
   * - 0x034
     - TILE_VOXELS
     - R
     - 0
     - [11:0] kept codes of the last completed tile
   * - 0x038
     - DROOP_PEAK
     - R, write clears
     - 0
     - [5:0] highest droop code while the sensor was enabled, [15:8] temperature code with it,
       since core reset or the last clear (release 1.1), [16] ALARM_SEEN, set by an alarm
       while the sensor was enabled (release 1.5)

Handshakes
~~~~~~~~~~

Writes to CONTROL and SENSOR_CONFIG go to held values in the register file, which cross to the
core by a four-phase handshake (specification, section Configuration crossing). The bus never
waits, and the last write wins. Software follows these rules:

- To start, write SENSOR_CONFIG if the sensor is used, then CONTROL with the enable set, and
  poll STATUS[0] until it reads 1 before the voxelizer streams a tile. ``in_ready`` stays low
  until the configuration has been applied.
- After every later write to CONTROL or SENSOR_CONFIG, poll STATUS[0] again before relying on
  the new value. A write during an open transfer is sent after it, and STATUS[0] reads 1 only
  once no send is due or open. In release 1.6 it reads 1 within 21 ``hclk`` cycles of the
  write, or 28 if a transfer was open (interface, section Register file).
- After ``rst_n``, wait 4 ``hclk`` cycles before polling STATUS, because STATUS[0] and the
  snapshot fields may show the state from before the reset until the core's levels have
  crossed. The configuration is sent again without a write.
- After ``ahb_hresetn``, set CONTROL.enable again and poll STATUS[0].
- To stop, clear CONTROL.enable, poll STATUS[0], and then poll STATUS[2] until the tile in
  progress has sent its credit. The enable only gates the start of a tile. From release 1.6,
  STATUS[0] reads 1 only once the snapshot fields were taken after the core applied the
  configuration, so STATUS[2] also shows a tile whose first code was accepted just before
  ``in_ready`` fell. Releases 1.0 to 1.5 do not order the two: there, poll STATUS[2] only from
  16 ``hclk`` cycles after the read in which STATUS[0] read 1, the most that a snapshot may be
  older than a read.
- To clear an error, write 1 to its bit in ERRORS. The clear crosses by its own handshake and is
  applied once. An error set in the cycle of its clear stays set, a configuration write clears
  nothing, and ``ahb_hresetn`` drops clears still pending. Read ERRORS back before relying on the
  clear.
- To restart the droop peak, write any word to DROOP_PEAK. The clear goes with the error
  clears, acts once, and keeps a peak that arrives in its own cycle. While the sensor is
  disabled the peak holds and a clear sets it to 0. The clear restarts ALARM_SEEN in the same
  way.
- Read ID first. Use DROOP_PEAK where it reads version 2 or later, and ALARM_SEEN where it reads
  3 or later.
- STATUS[2:3], SENSOR_READOUT, the counters, TILE_VOXELS and DROOP_PEAK are snapshots no older than 16
  ``hclk`` cycles, and read as reset values while the core is in reset or not yet configured.
  The counters are 32 bits and wrap.

With the alarm hold enable set (the reset value), a sensor alarm holds the issue of lookups
while it lasts. The latency of every lookup stays 22 cycles and the tile takes longer by the
held edges, which ALARM_HOLD_CYCLES counts. The sensor itself stays off until SENSOR_CONFIG[8]
is set.

Hand-off views
--------------

``make handoff-1.0`` (flow/handoff.mk) builds the views below into ``build/handoff-1.0/`` from the
routed layout, and ``make handoff-1.1`` and ``make handoff`` build those of releases 1.1 and 1.2
in folders of their own, each from its own layout and with its release's mode SDCs. Each then
checks the abstract against the DEF and the interface document (scripts/check_abstract.py),
reads each stand-alone SDC alone and compares its port slacks with those of the original
constraints (scripts/check_sdc.tcl), and reads two instances back into an empty parent in each
mode (scripts/readback.tcl with scripts/readback_top.v and a parent SDC for each mode), which
times their port paths at both corners without judging slack. The abstract,
the models and the SDCs of release 1.0 are committed in ``views/1.0/``, and sign-off holds them
to the rebuilt copies. Sign-off's rebuilt check alone (run rebuilt-dev) found all nine equal to
the copies rebuilt from the layout of 4c79cf1.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``nmb.gds``
     - routed block merged with the standard cells' layout, with the SRAMs and the sensor as
       empty cells
     - copy of the flow's final GDS
   * - ``nmb.v``
     - final netlist without physical-only cells, scan chains included
     - copy of the flow's final netlist
   * - ``nmb_ss.spef``, ``nmb_ff.spef``
     - parasitics at SS and FF
     - extracted from the final database with the platform's single extraction model, one
       session a corner
   * - ``nmb.lef``
     - abstract: outline, 266 signal pins, the M9 supply straps as pins, obstructions on M1 to M8
       over the whole block
     - written from the final database, with the covers of M9 and the implant layers dropped
   * - ``nmb_func_ss.lib``, ``nmb_func_ff.lib``, ``nmb_shift_ss.lib``, ``nmb_shift_ff.lib``
     - timing models of ``func`` and ``shift``, one cell ``nmb`` in a library of the file's
       name, in ps and fF
     - written from the final database and its SPEF with the mode's SDC less its driving cell,
       one session for each mode and corner
   * - ``nmb_func_ss.sdc``, ``nmb_func_ff.sdc``, ``nmb_shift_ss.sdc``, ``nmb_shift_ff.sdc``
     - constraints of each mode for timing the block at one corner, with no file sourced
     - the mode's SDC with every port budget resolved to a figure from the routed tree at that
       corner

The resolved SDCs give the budgets of section Port budgets as delays from the clock ports. Each
input budget has the clock's arrival at a reference register added, and each output budget has
it taken off, the late arrival for ``-max`` and the early one for ``-min``. The register is the
one nearest the tree's mean arrival, as in sign-off, and the SDC names it with its arrivals. The
clocks are propagated by the SDC itself. Read with the netlist and the SPEF of the same corner,
each SDC gave every port's setup and hold slack within 0.005 ps of the original constraints in
run handoff-3 (run record Hand-off views, section Shift models and stand-alone SDCs).

Integrators should note the following:

- The setup and hold arcs of the models carry the block's 5% OCV and the macros' 10%, but the
  clock-to-output arcs carry no derate. The parent must derate the models' cell delays by 5%
  (0.95 early, 1.05 late), as the parent SDCs of the readback do. A cell-delay derate leaves the
  check arcs as they are.
- The budgets count from the block's own tree, so the readback reports every port path off by
  about one insertion delay until the parent's registers see the clock as late as the block's
  (section Insertion delay).
- The figures of a resolved SDC hold only for its corner and for the layout it was written from.
  An SDC of one corner must not be used at the other.
- The SDCs set the output loads. Where the SPEF is read before the SDC, OpenROAD counts those
  loads only once the SPEF is read again.
- Both SPEFs come from the one extraction model of the platform, so wire delay does not change
  between SS and FF.
- The models of both modes hold the same cell ``nmb``, so a session loads one mode. In ``func``
  the models give ``scan_in`` setup and hold arcs on the scan flops, and ``rst_n`` a setup arc
  against ``clk`` only. In ``shift``, ``rst_n`` has setup and hold arcs against ``clk`` and a
  combinational arc to ``in_ready`` and every ``out_*`` pin, which it gates. ``scan_en``,
  ``scan_mode``, ``sns_test_en`` and ``sns_atb`` have a capacitance and no arc in either mode,
  and the constant outputs ``ahb_hreadyout`` and ``ahb_hresp`` have no arc.

Sign-off coverage
-----------------

The block is signed off. The release run (``make signoff`` with the release bars on a clean
checkout of commit b5438b9, the layout of 4c79cf1) ended in SIGNOFF PASS with 30 checks passed
and nothing pending, and reproduced the figures of sign-off run 7. That run, on the same layout
in both modes, gave setup slack of +85.1 ps (``func``, slow corner) and hold slack of +12.5 ps (fast corner,
both modes). The project's corner timing (``make timing-corners``) on the same layout leaves at
least +480.8 ps of setup and +30.5 ps of hold at the sensor's pins in ``func``, the tightest
being hold into ``threshold`` at FF. The following were not covered:

- DRC ran on 130 of the die's 648 windows, a sample. The SRAM macros and the sensor are black
  boxes taken as their LEF pins, and 51,591 markers in 17 rules that the kit's stock blocks
  break as well were not judged.
- LVS traced metal and vias to the cells' pins. The kit has no LVS deck, so no device was
  extracted. It has no antenna rules either, so antenna was not checked.
- Timing through the SRAMs and the sensor, the macro power, the total power and the drop are
  estimates, because the SRAM views are typical-only (section Power on the workload).
- The drop is static, from ideal sources at the feed points.
- Equivalence of the layout with the RTL was proved with ``scan_en`` and ``scan_mode`` low, and
  26 of the 26,141 compare points rest on 64 random runs of 20,000 cycles instead of a proof.
  The ``scan_out`` ports were not compared, and the chains were checked by the project's shift
  simulation alone.
- The crossing check searched ``func`` only.
- Capture, abutment and the parent's wiring to the block are outside the block's sign-off.

Open items
----------

None remain.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0 (specification, section ECO 1). It adds DROOP_PEAK and reads
ID version 2. Ports, pins, outline, supplies, the placement of every 1.0 cell and the clock tree
are those of release 1.0, and sign-off's frozen check holds them to the 1.0 layout. For the
parent this means:

- The abstract ``views/1.1/nmb.lef`` is byte for byte that of release 1.0 (``views/1.0/nmb.lef``).
- The timing models and the stand-alone SDCs of release 1.1 are in ``views/1.1/``, those of release
  1.0 in ``views/1.0/``. They differ by the ECO's new read paths on ``ahb_hrdata`` and by the
  reference registers' arrivals, which the new registers move by under 1 ps.
- The 31 new ``clk`` registers are in one scan chain and the 16 new ``hclk`` registers in chain
  15, so those two chains are longer than in the table of section Chains. The scan shift check
  on the ECO layout gives the lengths.
- Software reads ID to tell the releases apart and uses DROOP_PEAK where ID reads version 2 or
  later.


Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function with register clock gates (specification,
section Clock gating), and the parent can take it in place of 1.1. Ports, pins and their
order, outline, supplies and feed points, macro places and orientations, the sensor with its
halo and blockage, the 16 chains, the latency and the tile time are those of 1.1, and
sign-off's frozen check holds ports, pins, pin order and outline to the 1.1 layout. For the
parent this means:

- The abstract ``views/nmb.lef`` is byte for byte that of release 1.1 (``views/1.1/nmb.lef``),
  so nothing changes at the pins or in the parent's floorplan.
- The timing models and the stand-alone SDCs of release 1.2 are in ``views/``, those of 1.1 in
  ``views/1.1/``. Port timing moves with the new tree: the mean ``clk`` latency at the registers
  is 273 ps at SS (release 1.1: 238 to 258 ps at the registers), and port budgets still count
  from it.
- The ``shift`` SDCs carry the case analysis of the gates' test enables at 0, which keeps the
  gated flops timed. Read them as they are, since OpenSTA passes no rising edge through an ICG
  whose test enable is held at 1.
- Power at the workload is 61.4 mW (65.4 mW in 1.1), 15.7 mW of it outside the macros, with the
  same feed points. The static drop is 2.00% on VDD, 2.35% on VSS and 0.27% on VDD_SNS.
- Every gate opens when ``scan_en`` is high, so shift is as before. In a capture cycle the gates
  follow their functional enables.
- Chain lengths are 1.1's, but the order of flops within each chain changed, so test patterns
  must be generated again from the 1.2 netlist.
- ID still reads version 2, so software sees no difference between 1.1 and 1.2.

Release 1.3, the 1.25 GHz grade
-------------------------------

Release 1.3 is the 1.2 function and abstract closed at an 800 ps core clock for the faster bin
(specification, section The 1.25 GHz grade). Release 1.2 stays the 1.125 GHz grade. The parent
takes either with no pin, outline or supply change. Figures below are from sign-off run
signoff-r13-2 and the views built from the same layout (runs/r13.rst). What differs for the
parent:

- The abstract ``views/1.3/nmb.lef`` is byte for byte that of release 1.2 (``views/nmb.lef``).
  Pins, pin order, outline, supplies, feed points and keep-outs are unchanged.
- ``clk`` runs at 800 ps in ``func``. The timing models and stand-alone SDCs are in
  ``views/1.3/``. The mean ``clk`` arrival at the registers is 286 ps at SS and 188 ps at FF
  (1.2: 273 ps at SS), and port budgets still count from it. The west and east budgets are 1.2's
  (400 and 356 ps); the test ports get 40% of the period in ``func``, 320 ps. ``hclk``, AHB and
  ``shift`` are 1.2's.
- Crossings are bounded to 800 ps in both modes, and ``rst_n`` to 800 ps in ``func``. The
  grade's constraints time ``rst_n`` through the reset synchronizer's clears to ``in_ready``
  and the east outputs, which therefore fall within 444 ps of ``rst_n`` at the pins (800 ps
  less the east budget). The ``func`` models carry these arcs from ``rst_n``, and the
  stand-alone ``func`` SDCs set ``sta_preset_clear_arcs_enabled`` and repeat the bound for each
  output budget. Read them as they are. In 1.2 these paths are untimed: on its layout ``rst_n``
  reaches ``out_*`` in about 750 ps.
- The minimum ``rst_n`` is nine ``clk`` cycles, 7.2 ns at 800 ps (8.0 ns in 1.2). The core's
  unreset synchronizers need one ``hclk`` edge and two ``clk`` edges, 4.1 ns, when both resets
  start together. ``ahb_hresetn`` keeps three ``hclk`` cycles. ``hclk`` must still be more than
  twice as long as ``clk`` (2.5 ns against 1.6 ns).
- Power at the workload is 67.4 mW, 16.9 mW of it outside the macros. The drop analysis takes
  the macros at 1.34 mW per 256x128 and 0.56 mW per 256x32. The static drop is 1.89% on VDD,
  2.97% on VSS and 0.27% on VDD_SNS, from the same feed points, so the VSS bumps leave 0.03
  points of the block's 3%.
- Every clock gate's test enable hangs on its own branch of ``scan_en``. The tester sees no
  difference, but the flops' order within each chain is new, so test patterns must be generated
  again from the 1.3 netlist.
- ID reads version 2 in both grades, so software cannot tell them apart; the parent knows which
  it placed.

Release 1.4, one layout for both grades
---------------------------------------

Release 1.4 is the layout that the parent tapes out for both bins: the 1.3 netlist placed and
routed anew with a pool of spare cells for metal-only ECOs, signed off from one final DEF and
GDS as the 1.25 GHz grade (800 ps) and as the 1.125 GHz grade (889 ps) (specification, section
One layout for both grades). It can replace 1.2 and 1.3 with no pin, outline or supply change.
Figures below are from sign-off runs signoff-r14-9 and signoff-r14-889-9 of the layout of
c434bbc and the views built from it (runs/r14.rst). What differs for the parent:

- The abstract ``views/1.4/nmb.lef`` is byte for byte that of releases 1.2 and 1.3. Pins, pin
  order, outline, supplies, feed points and keep-outs are unchanged; both grades share it, the
  GDS and the netlist.
- Each grade has its own timing models and stand-alone SDCs: the 1.25 GHz grade in
  ``views/1.4/``, the 1.125 GHz grade in ``views/1.4/889/``. Load the folder of the bin that the
  die was sorted into. The mean ``clk`` arrival at the port registers is 268 ps at SS and
  176 ps at FF (1.3: 286 and 188 ps), and port budgets count from it; the ``hclk`` mean is
  219 ps at SS.
- At 889 ps the grade's constraints are 1.2's with the reset gating file added, so ``rst_n``'s
  gating of ``in_ready`` and the east outputs is timed through the reset synchronizer's clears
  at 889 ps as well: the east outputs fall within 533 ps of ``rst_n`` at the pins and
  ``in_ready`` within 489 ps (1.2 left these paths untimed, at about 750 ps). At 800 ps the
  bounds are 1.3's (444 ps). The ``func`` models and SDCs of both folders carry these arcs;
  read them as they are.
- Power at the workload is 67.9 mW at 800 ps (17.4 mW outside the macros) and 61.4 mW at
  889 ps (15.7 mW). The static drop at 800 ps is 1.89% on VDD, 2.79% on VSS and 0.27% on
  VDD_SNS, and at 889 ps 1.70%, 2.52% and 0.27%, from the same feed points. The worst VSS
  point is now the west row end of channel 6, not 1.3's leaf buffer in the level 7 channel.
- The minimum ``rst_n`` is nine ``clk`` cycles: 7.2 ns at 800 ps, 8.0 ns at 889 ps.
- The 16 chains have 1.3's lengths, inversions and clocks (scripts/scan_shift.py on both final
  DEFs), but the order of flops within each chain changed with the new placement, so test
  patterns must be generated again from the 1.4 netlist. The 48 spare flops are on no chain.
- The block holds 48 spare clusters of 11 regular-Vt cells, each with a scan flop on a clock
  leaf (three on ``hclk``, the rest on ``clk``), inputs tied low and outputs open. Their places,
  cells and clock nets are in runs/r14.rst (section Spare pool) and flow/spare_pool.tsv. A
  metal-only ECO of this block uses them; the parent's own ECOs must not.
- ID reads version 2 in both grades, as in 1.2 and 1.3.


Release 1.5, metal-only change of 1.4
-------------------------------------

Release 1.5 is the 1.4 layout with ALARM_SEEN in DROOP_PEAK[16] and ID version 3, made only by
rewiring 14 of its spare cells (specification, sections Alarm seen and ECO 2). Every cell of 1.4,
spares, fillers and taps included, keeps its master, place and orientation, so a die of 1.5 is
a die of 1.4 with new metal masks. It is signed off from one final DEF and GDS as both grades.
Figures below are from sign-off runs signoff-r15-1 and signoff-r15-889-1 of the layout of
47f254a and the views built from it (runs/r15.rst). What differs for the parent:

- ID reads 0x4E4D4234. Software uses DROOP_PEAK where ID reads version 2 or later and
  ALARM_SEEN, DROOP_PEAK[16], where it reads 3 or later. The flag is set by an alarm that counts
  under the droop peak's rule and is restarted by the same clear.
- The masks of M2 to M7 and V1 to V6 change. The base layers, M1, V0, V7, M8, V8 and M9 are
  those of 1.4.
- Three chains gain a flop and now shift without inversion:

  .. list-table::
     :header-rows: 1

     * - chain
       - clock
       - flops in 1.4
       - flops in 1.5
       - inversion in 1.5
       - new flop, after
     * - 8
       - ``clk``
       - 499
       - 500
       - none (1.4: inverting)
       - ``spare_c28_flop0`` (``status_snapshot[266]``), after ``u_regs.status_snapshot[2]``
     * - 9
       - ``clk``
       - 499
       - 500
       - none (1.4: inverting)
       - ``spare_c27_flop0`` (``alarm_seen``), after ``g_lane[2].u_lane.tag_pipe[9]``
     * - 15
       - ``hclk``
       - 321
       - 322
       - none (1.4: inverting)
       - ``spare_c29_flop0`` (``status_copy[266]``), after ``u_regs.status_hold[0]``

  The other 13 chains are 1.4's. Test patterns must be generated again from the 1.5 netlist.
- The abstract ``views/1.5/nmb.lef`` has 1.4's pins, shapes, obstructions and outline; only the
  order of the three supply pins in the file differs (they come first), because the 1.5
  database is read from a DEF.
- The timing models and SDCs of both grades are written again (``views/1.5/``,
  ``views/1.5/889/``). The SDCs add the crossing bound of the new snapshot bit and their ``hclk``
  port budgets move by under 1 ps with the mean ``hclk`` arrival. In the ``func`` models the
  arcs to ``ahb_hrdata[16]`` and ``[4]``, which gained a gate and longer wires, are up to 55 and
  87 ps slower at SS (25 and 38 ps at FF), and other arcs move by a few ps; every port keeps its
  budget (``ahb_hrdata[4]`` +325.3 ps at SS).
- Power, drop, timing and the minimum ``rst_n`` are 1.4's: 67.9 mW at 800 ps and 61.4 mW at
  889 ps, ``VSS`` 2.79% and 2.52%, setup +59.2 and +148.2 ps, hold +12.2 ps.
- 45 spare clusters remain whole. c28 and c29 have no NOR2, AO22 or flop left, c29 no NAND2 and
  c27 no flop; the free pool's reach by kind is in runs/r15.rst.

Release 1.6, new layout of the 1.5 function
-------------------------------------------

Release 1.6 is the 1.5 function with STATUS[0] ordered after the status snapshot, placed and
routed anew with 1.4's flow, settings and spare pool, and signed off from one final DEF and GDS
as both grades (specification, section Release 1.6). It replaces 1.5 with no pin, outline or
supply change. Figures below are from sign-off runs signoff-r16-1 and signoff-r16-889-1 and the
views built from the same layout (runs/r16.rst). What differs for the parent:

- STATUS[0] reads 1 only once the snapshot fields were taken after the core applied the written
  configuration, within 21 ``hclk`` cycles of a write, or 28 if a transfer was open (interface,
  section Register file). The stop procedure of section Handshakes now ends only after the
  credit of a tile whose first code was accepted just before ``in_ready`` fell. ID still reads
  version 3, so software that must also run on 1.5 keeps the 16-cycle wait given there, which
  holds on 1.6 too.
- The sensor views (``views/droop_thermal_sensor_ss.lib``, ``_tt`` and ``_ff``) give each output
  arc twice, in the cell modes ``latest`` (150 ps after the clock pin) and ``earliest`` (0 ps),
  both active. A parent that times through the sensor, or reads these views, must keep both
  modes. Hold through the outputs at the readout registers is at least +24.4 ps
  (``droop_code`` at FF) in both modes of both grades; with these views the 1.5 layout misses
  it by 50.9 ps.
- The abstract ``views/1.6/nmb.lef`` is byte for byte that of 1.2, 1.3 and 1.4, and 1.5's but
  for the order of its supply pins. Every mask changes.
- Each grade has its own timing models and stand-alone SDCs, ``views/1.6/`` at 800 ps and
  ``views/1.6/889/`` at 889 ps. The mean ``clk`` arrival at the port registers is 267 ps at SS
  and 171 ps at FF, and the ``hclk`` mean is 201 ps at SS.
- Power at the workload is 67.5 mW at 800 ps and 61.0 mW at 889 ps. The static drop is 1.84%
  on VDD, 2.33% on VSS and 0.27% on VDD_SNS at 800 ps, and 1.66%, 2.10% and 0.27% at 889 ps.
- Setup is +7.6 ps at 800 ps, on ``rst_n``'s gating of ``in_ready`` (1.5: +59.2 ps on a level
  loop path), and +96.6 ps at 889 ps. Hold is +11.4 ps. Port skew at the ``clk`` port
  registers is 22.2 ps (1.5: 36.0 ps).
- The 16 chains hold 7,808 flops: chain 0 498, chains 1 to 14 499 each and chain 15 (``hclk``)
  324. Chain 0 and chain 15 shift without inversion, the others invert. Test patterns must be
  generated again from the 1.6 netlist. The 48 spare flops are on no chain.
- The block holds the 48 spare clusters of 1.4 at 1.4's places, all free.
- The minimum ``rst_n`` is nine ``clk`` cycles: 7.2 ns at 800 ps, 8.0 ns at 889 ps.
