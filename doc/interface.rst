Heathercock-NMB interface
=========================

The block has four edges of ports, an AHB-Lite register file on ``hclk`` and no
other way in or out. Edges and cycle conventions are those of the
specification (doc/specification.rst, section Conventions).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk``
     - a code is offered
   * - ``in_ready``
     - out
     - 1
     - west
     - ``clk``
     - the block takes the code
   * - ``in_code``
     - in
     - 24
     - west
     - ``clk``
     - voxel code, Morton order
   * - ``in_last``
     - in
     - 1
     - west
     - ``clk``
     - the code ends its tile
   * - ``out_valid``
     - out
     - 4
     - east
     - ``clk``
     - slot s holds a neighbor pair
   * - ``out_offset``
     - out
     - 20
     - east
     - ``clk``
     - kernel offset k of slot s at [5s+4:5s]
   * - ``out_in_index``
     - out
     - 44
     - east
     - ``clk``
     - neighbor's voxel index of slot s at [11s+10:11s]
   * - ``out_out_index``
     - out
     - 44
     - east
     - ``clk``
     - lookup's own voxel index of slot s at [11s+10:11s]
   * - ``out_tile_credit``
     - out
     - 1
     - east
     - ``clk``
     - one-cycle pulse with the tile's last slots
   * - ``hclk``
     - in
     - 1
     - north
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - north
     - ``hclk``
     - register file reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - north
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - north
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - south
     -
     - test mode, bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 16
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     -
     - scan chain outputs, low in the RTL until chains are stitched
   * - ``sns_test_en``
     - in
     - 1
     - south
     -
     - sensor test enable, held low in both modes
   * - ``sns_atb``
     - inout
     - 1
     - south
     -
     - sensor analog test bus

In functional use ``scan_en``, ``scan_mode`` and ``sns_test_en`` are held low.

Ingest stream
-------------

A code is accepted at an edge where ``in_valid`` and ``in_ready`` are both high.
``in_code`` and ``in_last`` are taken with it. The sender may hold ``in_valid``
high or low in any pattern; ``in_ready`` does not depend on ``in_valid`` in the
same cycle.

``in_ready`` is high when all of these hold:

- ``rst_n`` is high and the core's reset synchronizer has released,
- the core has applied a configuration with CONTROL.enable set, or a tile has
  already started,
- no tile is in its flush, issue or drain, that is, not between the acceptance
  of ``in_last`` (edge A) and edge C+1 (specification, section Tile timing).

CONTROL.enable only gates the start of a tile: once a tile's first code is
accepted the tile runs to its credit whatever the enable does.

Codes that are equal to or below the previous kept code, and codes past the
2,048th kept code, are accepted and dropped (specification, section Tiles).

Pair bus
--------

Every cycle carries four slots. Slot s belongs to lane s. A slot is valid when
its lookup hits; the fields of an invalid slot are zero. ``out_tile_credit``
is high for exactly one cycle per tile, together with the slots of the tile's
last group, whether or not those slots are valid. There is no backpressure: the
gather unit takes every cycle.

Register file
-------------

The register file is an AHB-Lite slave with zero wait states. ``ahb_hreadyout``
is always high and ``ahb_hresp`` is always OKAY. A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at an ``hclk``
edge; its write data is taken at the next edge. Only word writes
(``ahb_hsize`` = 2) change a register; other sizes are ignored. Reads of any
size return the whole word. Addresses are byte addresses; bits [1:0] are
ignored. Unlisted addresses read 0 and ignore writes. A read in the transfer
right after a write to the same register returns the new value. While
``ahb_hresetn`` is low no transfer is taken.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - 0x4E4D4234
     - [31:8] 0x4E4D42, [7:4] version (3; 2 in releases 1.1 to 1.4, 1 in release 1.0),
       [3:0] LANES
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
     - tiles completed (credits) since core reset
   * - 0x01C
     - ALARM_HOLD_CYCLES
     - R
     - 0
     - issue edges held by the alarm since core reset
   * - 0x020 to 0x030
     - READS_LEVEL3 to READS_LEVEL7
     - R
     - 0
     - macro reads of level 3 (0x020) to level 7 (0x030), all lanes, since
       core reset
   * - 0x034
     - TILE_VOXELS
     - R
     - 0
     - [11:0] kept codes N of the last completed tile
   * - 0x038
     - DROOP_PEAK
     - R, write clears
     - 0x0
     - [5:0] highest droop code, [15:8] temperature code taken with it
       (from release 1.1), [16] ALARM_SEEN (from release 1.5)

Fields:

- In every register, bits not listed read 0.
- CONTROL and SENSOR_CONFIG read back the held values.
- STATUS[0], configuration applied: no send is due or open, the core reports a
  valid configuration, and the snapshot fields come from a snapshot that the
  core took after it applied that configuration. Every snapshot field read once
  STATUS[0] reads 1 shows the new configuration's effect, and STATUS[2] shows a
  tile whose first code was accepted before ``in_ready`` followed a cleared
  enable. Software polls it after a write. It reads 1 at the latest in the read
  whose data phase ends 21 ``hclk`` cycles after the write's, or 28 when the
  write comes during an open transfer (release 1.6; in 1.0 to 1.5 it does not
  wait for the snapshot).
- STATUS[1], core ready: the core is out of reset. It follows ``rst_n`` within
  4 ``hclk`` cycles, falling and rising.
- STATUS[2], busy: a tile has started and its credit has not yet gone out.
- STATUS[3] and SENSOR_READOUT: the core's registered sensor outputs.
- ERRORS reads the synchronized sticky levels. Writing 1 to a bit clears it
  once (specification, section Error clears); writing 0 does nothing.
- Counters are 32 bits and wrap.
- DROOP_PEAK holds the highest droop code that the sensor reported while it was
  enabled, since the core reset or the last clear, and the temperature code
  reported in the same cycle (specification, section Droop peak). A word write
  to DROOP_PEAK clears it, whatever the data.
- DROOP_PEAK[16], ALARM_SEEN, is set when an alarm counts under the same rule
  as a droop code, and holds until a clear or the core reset (specification,
  section Alarm seen). The clear that restarts the peak also restarts the flag
  from the alarm compared at its edge.
- ID's version tells software which fields exist: DROOP_PEAK where it reads 2
  or later, ALARM_SEEN where it reads 3 or later.
- STATUS[2:3], SENSOR_READOUT, the counters, TILE_VOXELS and DROOP_PEAK come
  from the snapshot and read as reset values while the core is in reset or not
  yet configured.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a code equal to or below the previous kept code
     - dropped, order error set, tile goes on
   * - a repeated code
     - same as above
   * - the 2,049th and later kept-eligible codes of a tile
     - dropped, overflow error set, no order check
   * - a dropped code with ``in_last``
     - ends the tile
   * - write to CONTROL or SENSOR_CONFIG during an open transfer
     - held value updated, read back at once, sent after the open transfer ends;
       the last write wins
   * - write to CONTROL or SENSOR_CONFIG while the core is in reset
     - held value updated, sent once the core asks for its configuration
   * - CONTROL.enable cleared during a tile
     - the tile completes, no new tile starts
   * - error set in the cycle that its clear is applied
     - the error stays set
   * - two clears written during one open clear transfer
     - both pending, both applied by the next transfer
   * - clear written while the error is not set
     - applied, no effect
   * - a configuration write
     - clears no error
   * - alarm while the tile builds or drains
     - no effect on the build or on lookups already issued
   * - alarm during issue, hold enabled
     - issue held at edge e+2 for an alarm sampled at e, and as long as the
       alarm stays
   * - alarm at T0-1
     - group 0 is held
   * - ``rst_n`` during ingest, issue or drain
     - ``in_ready``, ``out_valid`` and ``out_tile_credit`` fall at once; the tile
       is abandoned without a credit; the next tile starts fresh after the
       configuration is applied again
   * - ``ahb_hresetn`` during an AHB transfer
     - the transfer is dropped; reads in reset return 0
   * - ``ahb_hresetn`` during a configuration or clear transfer
     - the request is dropped; the core has captured a whole old or whole new
       configuration; pending clears are dropped; the reset configuration is
       sent after the open handshake has closed
   * - ``rst_n`` during a configuration transfer
     - the transfer closes without a capture; the configuration is sent again
       after release
   * - STATUS read soon after ``rst_n`` falls
     - STATUS[0], STATUS[1] and the snapshot fields may show the state before the
       reset for up to 4 ``hclk`` cycles, until the core's levels have crossed;
       software waits that long before it polls
   * - error clear written in the cycles before ``ahb_hresetn``
     - the order is free: the clear acts if its transfer was captured before the
       reset, and is dropped otherwise
   * - a droop code equal to the peak
     - the peak and its temperature code stay as they are
   * - droop codes while the sensor is disabled
     - ignored; the peak holds its value
   * - DROOP_PEAK clear and a new peak in one cycle
     - the new code is kept as the first peak after the clear
   * - DROOP_PEAK clear while the sensor is disabled
     - the peak reads 0 until an enabled code above 0 arrives, and ALARM_SEEN
       reads 0 until an alarm counts
   * - DROOP_PEAK clear and a counting alarm in one cycle
     - ALARM_SEEN stays set; an alarm one cycle earlier is cleared
   * - DROOP_PEAK clear and an error clear written close together
     - both go in one clear transfer, or in two back to back; each acts once
   * - ``rst_n`` with a DROOP_PEAK clear open
     - the peak is reset; the clear closes without acting
   * - error or DROOP_PEAK clear written while the core is in reset
     - acts once after the release, or is dropped; the order is free
   * - ``ahb_hresetn`` with a DROOP_PEAK clear pending
     - the clear is dropped; the core keeps its peak, which reads 0 until the
       first snapshot after the reset, like the other snapshot fields
   * - both resets together
     - each side as above; the core is configured with the reset values, so
       ``in_ready`` stays low until software sets CONTROL.enable
