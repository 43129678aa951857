Heathercock-NMB specification
=============================

Heathercock-NMB builds the neighbor map of one sparse-convolution cluster. It
takes a Morton-sorted tile of up to 2,048 occupied voxels from the voxelizer,
builds a pointer-free octree of the tile in SRAM, and then looks up the 27
kernel neighbors of every voxel, four lookups a cycle. Every lookup leaves the
east edge a fixed 22 cycles after it was issued, as an (offset, input index,
output index) slot that is valid when the neighbor exists. The block is taken
flat to GDS in ASAP7 at 1.125 GHz (889 ps), with 22 SRAM macros and the
power-management team's droop and thermal sensor inside.

Ports, handshakes and registers are specified in the interface document
(doc/interface.rst). This document gives the function, the timing rules that
the testbench predicts from, and the derived budgets.

Conventions
-----------

Rising edges of ``clk`` are numbered. An input is *taken at edge n* when it is
sampled by edge n, that is, it is stable in the cycle before edge n. An output
is *at edge n* when it is driven from a register loaded at edge n, so it is
visible in the cycle that follows edge n. A transfer on ``in_*`` is *accepted
at edge n* when ``in_valid`` and ``in_ready`` are both high just before edge n.

``LANES`` is 4. A three-lane build is described in section Lane count.

Function
--------

Codes
~~~~~

A code is 24 bits and holds eight octants of three bits, root first.
``code[23-3l -: 3]`` is the octant at level l, written ``{z, y, x}`` for bit
7-l of the voxel's coordinates. So ``x`` is made of code bits 21, 18, ..., 0,
``y`` of bits 22, 19, ..., 1 and ``z`` of bits 23, 20, ..., 2, each most
significant first. The coordinates run from 0 to 255.

Tiles
~~~~~

A tile is the sequence of codes accepted from the first code after the previous
tile's end up to and including the code that carries ``in_last``. Codes of a
tile must rise strictly. The build unit keeps the last code that it kept
(the *previous code*) with a valid bit. The bit is cleared at reset and at the
end of every tile. Each accepted code is handled in order:

1. If 2,048 codes of the tile are already kept, the code is dropped and the
   overflow error is set. The order check is not made.
2. Otherwise, if the previous code is valid and the code is equal to or below
   it, the code is dropped and the order error is set.
3. Otherwise the code is kept. Its rank among the kept codes of the tile is its
   *voxel index*, from 0.

A dropped code that carries ``in_last`` still ends the tile. The first code of
a tile is always kept, because the previous code is not valid then (so code
0x000000 is a legal first voxel). A tile therefore holds at least one voxel.
N denotes the number of kept codes of a tile, 1 to 2,048.

The octree
~~~~~~~~~~

Level l holds a node for every distinct prefix of l octants among the kept
codes, so level 0 has the root alone and level 7 has at most 2,048 nodes. Nodes
of a level are numbered in code order from 0. A node is an 8-bit child mask:
bit o is set when a kept code continues the node's prefix with octant o.

Each node pair (nodes 2p and 2p+1 of one level) carries a count: the number of
nodes on the next level that come before the pair's children. The child of
node n in octant o is then

::

    child = count(n >> 1)
          + (n odd ? popcount(mask(n - 1)) : 0)
          + popcount(mask(n) & ((1 << o) - 1))

and it exists only if ``mask(n)[o]`` is set. On level 7 the children are the
kept codes themselves, so the child number there is the voxel index.

The build unit forms the tree from the code stream. For a kept code it finds
the first level d at which the code's prefix differs from the previous code's
(d is 0 for the first code of a tile, where the previous code is not valid).
Node levels 0 to d-1 keep their current node. The current node on level d gains
bit o(d) if d is not 0, or the root is cleared and gains it for the first code.
A new node opens on every level from d+1 to 7, each with the one bit of the
code's octant at that level. The pair count of a new even node is the number of
nodes already on the next level before this code opened its own there.

Storage
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - nodes at most
     - storage
     - word
   * - 0 to 2
     - 1, 8, 64
     - flops in the build unit, read by every lane
     - masks and pair counts as registers
   * - 3
     - 512
     - one 256x32 macro a lane
     - [7:0] even mask, [15:8] odd mask, [27:16] pair count, [31:28] zero
   * - 4 to 7
     - 2,048
     - one 256x128 macro a level and lane
     - [63:0] eight masks (node 8w+i at [8i+7:8i]), [127:64] four 16-bit fields,
       pair i's count in the low 12 bits of field i, upper 4 bits zero
   * - voxel list
     - 2,048 codes
     - two 256x128 macros
     - four 24-bit codes a word (voxel 4w+i at [32i+23:32i], upper 8 bits of
       each lane zero); bank 0 holds voxels 0 to 1023, bank 1 the rest

Node n of level 3 is in word n >> 1; node n of levels 4 to 7 is in word n >> 3.
Voxel v is in bank v[10], word v[9:2], slot v[1:0].

The macros have no write mask, so every word is assembled in flops and written
whole, to every lane's copy in the same cycle. A word is written when its last
node is complete, that is, when the first node of the next word opens (node 2k
on level 3, node 8k on levels 4 to 7, voxel 4k in the list). After the tile's
last code the partial words of levels 3 to 7 and of the voxel list are written
by a flush, with unused slots as zero. The flush goes out one cycle after any
regular write that the last code caused, because the last code can open node 8k
and need its own write of word k-1 on the same macro.

Lookups
~~~~~~~

After the flush the offset unit walks the kept voxels in order. Lookup j of a
tile, for j from 0 to 27N-1, is voxel v = j / 27 with kernel offset k = j % 27,
where k = 9(dz+1) + 3(dy+1) + (dx+1) and dx, dy, dz are -1, 0 or +1. Its
neighbor code is the code of (x+dx, y+dy, z+dz). A neighbor with a coordinate
outside 0 to 255 is *out of range*. It is still issued, so the output order never
depends on the data, and it comes out as an invalid slot.

Lookup j goes to lane j % LANES. The lookups j = LANES*g to LANES*g+LANES-1
form *group* g and issue together, one group a cycle. In the last group, slots
past lookup 27N-1 carry no lookup.

A lane descends the tree with the formula above, level by level from the root.
The lookup *hits* when every level's mask has the neighbor's octant bit set;
then the level-7 child number is the neighbor's voxel index. Otherwise it
*misses* at the first level whose bit is clear, and reads no deeper level.

The output slot of lane s carries, in the cycle that the lookup leaves the
block:

.. list-table::
   :header-rows: 1

   * - field
     - hit
     - miss, out of range, or no lookup
   * - ``out_valid[s]``
     - 1
     - 0
   * - ``out_offset[5s+4:5s]``
     - k
     - 0
   * - ``out_in_index[11s+10:11s]``
     - the neighbor's voxel index
     - 0
   * - ``out_out_index[11s+10:11s]``
     - v, the lookup's own voxel index
     - 0

The self lookup (k = 13) always hits.

Ancestor reuse
~~~~~~~~~~~~~~

Each lane keeps a reference code with a valid bit. The bit is cleared at reset
and for the lane's lookup in a tile's group 0, even when that lookup is out of
range. For each in-range lookup the lane takes the *shared depth* s, the number
of leading octants equal to the reference code's (0 to 8), or 0 if the
reference is not valid, and then loads the reference with the lookup's code.
Outside group 0, an out-of-range lookup, or a slot with no lookup, leaves the
reference alone.

On a macro level l (3 to 7) an in-range lookup reads the macro when s < l and
it has not missed on a level above l. With s >= l the node on level l is the
reference's, whose fields the lane still holds, so the lane keeps its node
register and holds the macro's chip enable low. The node register takes only
the node's mask, the even neighbor's mask and the pair count from the word, in
the cycle of the read, and loads only when the lookup read the macro. An out-of-range lookup reads
nothing. A lookup that misses on level l has read level l.

The SRAM read counters count, for each macro level, the reads of all lanes
(section Registers of the interface document). The reference model counts them
with the same rule, so the testbench compares them after each tile.

Lane pipeline and latency
-------------------------

A lane takes one lookup a cycle. The offset unit's issue register is the lane's
first stage. A lookup *issues at edge I* when it is loaded into that register at
edge I.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - work
   * - levels 0 to 2
     - 1, 2 and 3, 6 in all
     - level 0 (the root, pair count 0) in one cycle; level 1 select and
       popcount, then the add; level 2 select from the build unit's flops,
       popcount, then the add that drives the level-3 macro's address
   * - levels 3 to 7
     - 3 each, 15
     - macro read into the node register, select and popcount, then the add
       that drives the next macro's address
   * - result
     - 1
     - the lane's result register to the east-edge output register
   * - total
     - 22
     - lookup issued at edge I is on ``out_*`` at edge I+22

The last add (level 7) gives the input index and loads the lane's result
register at edge I+21, and the output unit loads ``out_*`` at edge I+22. The
requirement allows 23 cycles, so one stage is spare. Every lookup, hit or not,
takes exactly 22 cycles; the testbench measures the latency of every lookup and
reports the largest and smallest.

Issue schedule
--------------

Let A be the edge at which the tile's ``in_last`` code is accepted. The build
unit takes the code at A, registers its decision (order check, first differing
level, node counters) at A+1, updates the tree flops and the word assembly at
A+2, writes any finished word at A+3 and flushes at A+4. The offset unit reads
the first voxel word at A+5, has it registered at A+6, and loads voxels 0 and 1
at A+7. The first issue edge is T0 = A+8.

The registered alarm R is loaded from the sensor's ``alarm`` output at every
edge, so R at edge n is the alarm value that the sensor drove after edge n-1.
Issue at edge n is *held* when the alarm hold enable (register CONTROL) is set
in the core and R was high after edge n-1. Group g issues at the (g+1)-th edge
n >= T0 that is not held. Without an alarm, group g issues at T0 + g.

Lookups already issued always finish at the fixed latency. The alarm hold
counter counts the held edges from T0 up to the last group's issue, across
tiles. With the hold enable clear, the alarm changes nothing but its readout.

With the sensor model used by the testbench, an alarm that the sensor samples at
edge e (the model drives ``alarm`` from edge e) holds issue at edge e+2.

Tile timing
-----------

``out_tile_credit`` is high at edge C = (last group's issue edge) + 22, the
same cycle as the tile's last slots, for one cycle. ``in_ready`` is low from
edge A and rises again at edge C+1, if the enable is still set, so the next
tile's first code can be accepted at edge C+2 at the earliest. Build and lookup
never overlap, because the macros are single-port and the next tile's codes
rewrite the level 0 to 2 flops that the last lookups still read.

A tile is measured from the edge at which its first code is accepted to edge C.
For a full tile at one code a cycle and no alarm:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - ingest, 2,048 codes (first to last acceptance)
     - 2,047
   * - flush to T0
     - 8
   * - issue, 55,296 lookups in 13,824 groups (T0 to last issue)
     - 13,823
   * - latency of the last group
     - 22
   * - total, first acceptance to credit
     - 15,900, against the limit of 16,500

Clocks, resets and crossings
----------------------------

All core logic, the macros and the sensor are on ``clk``. The register file is
on ``hclk``, asynchronous to ``clk``. Both are listed in the interface document.
The handshakes below rely on the ``hclk`` period being more than twice the
``clk`` period (2.5 ns against 0.889 ns), so that a request dropped by the
fabric reset is settled in the core before the register file can load the next
transfer.

Reset of the core (rst_n)
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` enters a reset synchronizer with asynchronous assertion and release
after two ``clk`` edges. Core flops take a synchronous reset from its output,
because the ASAP7 scan flop has no asynchronous reset. In scan mode the port
drives the core reset directly. ``in_ready``, ``out_valid``,
``out_tile_credit`` and the slot fields are ANDed with release flops of their
own in the same synchronizer, one for the west edge and one for the east edge,
also cleared asynchronously, so they fall as soon as ``rst_n`` falls, not one
edge later. These flops keep the core reset's large buffer tree out of the port
paths.

A core reset alone ends any tile in progress and clears the tile sequencer, the
pipeline's valid bits, the previous-code and reference valid bits, the sticky
errors, the counters and TILE_VOXELS, the registered alarm, and the core's copy
of the configuration (enable 0, alarm hold enable 1, threshold 63, sensor
enable 0).
The level 0 to 2 flops, the word assembly registers and the macros keep their
contents, because a node is always written when it opens, so no later tile reads
a node that it has not written. After release the core asks the register file for the configuration;
``in_ready`` stays low until a configuration with the enable set has been
applied. The register file's held values survive, so no software write is
needed.

The minimum length of ``rst_n`` is nine ``clk`` cycles (8.0 ns). The pipeline
needs only one edge, and the reset synchronizer adds two more after release in
any case. The length is set by the core's synchronizers, which have no reset:
when both resets start together, the register file's levels are known one
``hclk`` edge after its reset starts, and two ``clk`` edges later they have
passed both stages. Nine ``clk`` cycles cover three ``hclk`` periods (7.5 ns),
so the core never leaves reset reading an unsettled synchronizer. No handshake
needs the register file to see the core reset: the core's configuration-valid
level stays low until the register file has sent the configuration again.

Reset of the register file (ahb_hresetn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` is synchronous to ``hclk`` (AHB-Lite), so it is used directly as
the synchronous reset of the register file and timed against ``hclk``. A
transfer in the first ``hclk`` cycle after it rises is accepted. A register
file reset alone restores every register to its reset value, drops every open
request towards the core, and sends the reset configuration to the core once the
open transfers have finished. The core keeps working with its last
configuration until then. The minimum length is three ``hclk`` cycles. One
edge clears the register file, and two more pass the core's levels through the
register file's synchronizers, which have no reset, so the handshakes restart
from settled levels. The core's levels are known one ``clk`` edge after a core
reset starts, which is well inside the first ``hclk`` cycle.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Writes go to the *held* configuration in the register file, which the bus always
reads back. The held configuration crosses to the core under a four-phase
handshake from a separate transfer register:

- The transfer register is loaded from the held value only when the request and
  the synchronized acknowledge are both low, and a send is due. It has no reset.
  A send is due after a write to CONTROL or SENSOR_CONFIG, after the register
  file's reset, and whenever the core reports that its configuration is not
  valid (after a core reset).
- The core captures the transfer register when the synchronized request is high
  and its acknowledge is low, marks its configuration valid and raises the
  acknowledge. It lowers the acknowledge when the synchronized request is low.
  In core reset the acknowledge is held high, so a transfer that is open then
  closes without a capture, and the configuration goes again after release
  because the core reports it not valid.
- The register file lowers the request when it sees the acknowledge, and may
  start the next send when it sees the acknowledge low.

The request rises at the ``hclk`` edge after the one that ends the write's data
phase, unless a transfer is open at that edge. The core captures the
configuration at the third ``clk`` edge after the request rises, and
``in_ready`` follows the new enable from the next edge.

STATUS[0] also waits for the status snapshot (section Status and counters). Two
flags in the register file are cleared while the synchronized acknowledge of a
configuration is high. The first is set when a snapshot request rises after
that, and the second when the copy of that request's snapshot is loaded, in the
same edge. STATUS[0] is 1 when no send is due or open, the core reports a valid
configuration and the second flag is set. The snapshot is then taken at least
three ``clk`` edges after the capture, so it holds every effect of the new
configuration, busy from a tile whose first code was accepted before
``in_ready`` fell included.

The longest time from a write to STATUS[0] reading 1 follows from the
synchronizers. With ``clk`` at 889 ps or faster, the core's answer to a level
that the register file changes at an ``hclk`` edge is seen there at most 3
edges later, so a four-phase transfer closes at most 7 edges after its request
rose. Counted from
the edge that ends the write's data phase (edge W), the request rises at W+1,
the acknowledge is seen high by W+4, the request falls by W+5 and the
acknowledge is seen low by W+8. A snapshot request that rose at W+8 does not
count, and the next one rises at most 8 edges later (a snapshot loop takes 6 to
8 ``hclk`` cycles). Its copy is loaded by W+20, so STATUS[0] reads 1 in a read
whose data phase ends at W+21 at the latest. A write that comes during an open
transfer waits for it to close, which adds at most 7 cycles.

A write during an open transfer only updates the held value and makes a send
due, so the last write wins and the bus never waits. ``ahb_hresetn`` clears the
request but not the transfer register, so the core only ever captures a whole
old or whole new configuration.

Error clears
~~~~~~~~~~~~

The order and overflow errors are set and held in the core. Their levels cross
to ``hclk`` through two-flop synchronizers and are read in register ERRORS.
Writing 1 to a bit of ERRORS sets a *pending clear* bit for it; pending clears
are ORed over writes and are never part of the configuration. They cross by a
second four-phase handshake with its own transfer register, loaded when both
request and acknowledge are low and a clear is pending. The bits sent leave the
pending set as the transfer register takes them, so a bit written again while
the transfer is open is pending once more and goes with the next transfer. The core applies a received clear once, in
one cycle. An error set in that same cycle stays set (set wins). A code
accepted at edge n sets its error at edge n+1. A clear acts at the fourth
``clk`` edge after its request rises, as the peak's does (section Droop peak).
A clear is never sent again after either reset; ``ahb_hresetn`` drops the
pending bits.
From release 1.1 the transfer has a third bit, set by any word write to
DROOP_PEAK, which clears the droop peak in the same way (section Droop peak).

Status and counters
~~~~~~~~~~~~~~~~~~~

Status, sensor readout, counters and the droop peak cross to ``hclk`` as snapshots. The register
file requests a snapshot continuously; the core loads a snapshot register (no
reset) from its live values when it sees the synchronized request with its
acknowledge low, and the register file copies it when it sees the acknowledge.
A read returns a snapshot taken no more than 16 ``hclk`` cycles before the
read's address phase.

In the core, busy rises at the edge that accepts a tile's first code.
TILE_COUNT, TILE_VOXELS and busy change at edge C+1 (section Tile timing),
ALARM_HOLD_CYCLES counts a held edge at the held edge itself, and a macro read
is counted two edges after the edge at which the macro reads.

While the core is in reset, or has not yet been configured since its reset, the
register file returns the reset values of these fields. After ``ahb_hresetn``
rises, the snapshot fields read 0 for at most 7 ``hclk`` cycles.

Sensor
------

The sensor is a 12 x 8 um black box on ``clk`` (instance ``u_sensor``). Its
droop code (6 bits), ``alarm`` and temperature code (8 bits) are valid 150 ps
after its clock pin. No figure says when they may start to change, so the
timing views take the clock pin itself: each output arc comes twice, in the
cell modes latest (150 ps) and earliest (0 ps), and the readout registers' hold
is met against the earliest (release 1.6). Its ``threshold`` (6 bits) and ``enable`` inputs need 80 ps
of setup and 30 ps of hold and are driven straight from the core's configuration
flops. ``test_en`` comes from the port ``sns_test_en``, which is held low in
both modes, and ``atb`` goes straight to the analog port ``sns_atb``. The core
registers the alarm, the droop code and the temperature code at every edge.
The sensor draws 0.3 mW from its own supply ``VDD_SNS``.

The sensor model used in simulation raises ``alarm`` at an edge when it is
enabled and the droop level driven by the testbench is above the threshold. The
model drives the droop level as its droop code and the temperature as its
temperature code at every edge, also while it is disabled.

Droop peak
~~~~~~~~~~

From release 1.1 the core keeps the highest droop code that the sensor reported
while it was enabled, with the temperature code reported in the same cycle, for
register DROOP_PEAK. The sensor drives the codes of edge e under the enable that
it took at edge e, and the core registers them at e+1. The core delays its own
sensor enable by two edges to match, so a code *counts* when the enable at the
sensor's pin was high at edge e. At edge e+2 the peak takes the code and its
temperature code if the code counts and is above the peak. An equal or lower
code, or one that does not count, leaves the peak as it is. A code that the
sensor drives from edge e therefore first reads in the peak register from edge
e+2.

The core reset sets the peak and its temperature code to 0 and clears the enable delay, and
the core's copy of the sensor enable is 0 until the configuration is applied again, so no code
driven before or during a reset of any length counts after it. A clear is written
to DROOP_PEAK and crosses to the core with the error clears (section Error
clears, bit 2 of the same transfer). The core applies it once, at one edge, and
at that edge the peak restarts from the code being compared then: it takes that
code and its temperature code if the code counts, and 0 otherwise. A new peak
that arrives with the clear is therefore kept, and one that arrives at the edge
before is lost. While the sensor is disabled the peak holds, and a clear sets it
to 0.

The edge at which a clear acts follows from the crossing. The register file
raises the clear request at the ``hclk`` edge after the one that ends the
write's data phase, unless a clear transfer is still open. The first ``clk``
edge after the request rises takes it into the synchronizer, the second passes
it on, the third registers the one-cycle clear, and the fourth applies it to
the peak. In simulation, where no ``clk`` edge meets an ``hclk`` edge, this is
exact.

Alarm seen
~~~~~~~~~~

From release 1.5 the core also keeps a sticky flag, ALARM_SEEN, for DROOP_PEAK bit 16. It tells
software that an alarm counted while the alarm hold may have been disabled, which neither the live
alarm of SENSOR_READOUT nor ALARM_HOLD_CYCLES shows. The flag follows the peak's rule: the alarm
that the sensor drives from edge e counts when the enable at the sensor's pin was high at edge e,
the core registers it at e+1, and the flag is set at e+2. It then holds until a clear or a core
reset.

A clear written to DROOP_PEAK acts on the flag at the same edge as on the peak and in the same
way. At that edge the flag takes the alarm being compared then, 1 if it counts and is high and 0
otherwise, so an alarm that arrives with the clear is kept and one that arrives at the edge
before is lost. The core reset clears the flag. It crosses to ``hclk`` in the same snapshot and
copy as the peak, so one read of DROOP_PEAK gives the peak and the flag of one snapshot, and it
reads 0 whenever the other snapshot fields read their reset values. ID reads version 3 from
release 1.5.

Lane count
----------

The lane count is set from trial synthesis (runs/). Four lanes meet the tile
limit with 600 cycles to spare; three lanes would take 2,047 + 8 + 18,431 + 22 =
20,508 cycles against a limit of 20,500, and would need the changes listed in
the review table (design review, R9).

RTL freeze
----------

The RTL is frozen at commit deb3433. The outline is fixed from 53% starting utilization of the
netlist as it enters placement: 4,476.1 um2 of standard cells, each plain flop counted as the
scan flop that replaces it, and 26,781.1 um2 of macros give a core of 343.44 x 171.72 um and a
die of 352.08 x 176.04 um (61,980 um2). From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

ECO 1 (release 1.1)
-------------------

Release 1.1 adds the droop peak (section Droop peak) and reads ID version 2. It is made as an
ECO on the routed database of release 1.0, so that the placement, the clock tree and the
routing of 1.0 stay as they are. The frozen RTL, testbench and flow are unchanged and still
rebuild the 1.0 database. The change is a patch in eco/ that is applied to copies, and the
ECO is a scripted stage on the 1.0 final database:

- synthesis of the patched RTL with the frozen script and settings;
- the endpoints (register and macro inputs, output ports) whose logic differs or is new are
  found by comparing the two netlists, and their fan-in cones are copied from the patched
  netlist into the database, reusing the nets of existing gates that already compute a cone's
  function, after which logic that drives nothing is removed;
- the new registers become scan flops, join the nearest leaf of their clock tree and a scan
  chain next to the nearest chained register of their clock;
- the new cells are placed with every other cell locked, the new and changed nets are routed
  incrementally, timing is repaired on the extracted wires, and fill and the GDS follow as
  for 1.0.

The ECO has its own sign-off configuration with the same limits, a table of what must stay
frozen, and its own bounds on the size of the change, set at twice the estimate below.

Estimate, made from the comparison of the two netlists before the ECO was run:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - derivation
   * - new registers
     - 47
     - peak 14, its enable delay 2, clear pulse 1, snapshot 14, copy 14, pending and
       transfer bit 2
   * - changed endpoints
     - 17
     - ``ahb_hrdata`` bits 0 to 5 and 8 to 15, the clear request and two clear transfer bits
   * - cells added
     - 260
     - 47 registers and 183 gates of the cones (260 cone gates, 75 outputs taken from
       existing gates), about 30 buffers for new long paths and hold
   * - nets rerouted
     - 400
     - about 230 new nets, about 100 existing nets that gain or lose pins (cone sources,
       clock leaves, scan enables, the chain and the swept cells' inputs) and about 70
       neighbours that the router moves

Clock gating (release 1.2)
--------------------------

Release 1.2 is a new layout of the 1.1 function that the parent takes in place of 1.1. Its
ports, pins and pin order, outline, supplies and feed points, macro places and orientations,
the sensor with its halo and blockage, the 16 scan chains, the latency and the tile time are
those of 1.1. What changes is the clocking of the registers. In 1.1 every one of the 7,803
flops is clocked in every cycle, and about 3,100 of them hold their value through an enable
multiplexer. In 1.2 synthesis turns those enables into clock gates.

Register gates
~~~~~~~~~~~~~~

Synthesis infers the gates on the 1.1 RTL with the kit's ICGx1, so the RTL does not change.
Every enable shared by at least four register bits gets gates of at most 16 bits each, which
gives 266 gates for 2,738 bits; the rest keep their multiplexers. The widths were chosen from
the synthesis power estimate on the workload's activity (table below, slow corner, no clock
tree). Below four bits no set is left that a gate pays for. Above 16 bits the estimate gains
0.05 mW but an ICGx1 no longer drives its flops within the 60 ps clock slew limit, so the tree
needs a buffer behind each gate either way.

.. list-table::
   :header-rows: 1

   * - fewest / most bits
     - gates
     - gated bits
     - cell power estimate (mW)
   * - no gates
     - 0
     - 0
     - 12.73
   * - 4 / 8
     - 402
     - 2,738
     - 10.36
   * - 4 / 16
     - 266
     - 2,738
     - 10.21
   * - 4 / 32
     - 216
     - 2,738
     - 10.16
   * - 8 / 16
     - 260
     - 2,701
     - 10.18
   * - 12 / 16
     - 102
     - 1,351
     - 11.76

The estimate takes the registers' internal power from 8.53 to 5.88 mW (-31%). Scaled onto the
1.1 sign-off split (sequential 11.50 mW, clock tree 6.45, combinational 1.85, macros 45.64), the
sequential power falls by about 3.5 mW. We took the gates and the buffers behind them to add
about 0.5 mW, and halving the hold buffers to save about 0.2 mW, so we expected 16.6 mW outside
the macros (19.8 in 1.1) and 62.2 mW in all (65.4), against goals of 16.8 and 62.5 mW. This
estimate was written before any sign-off figure of 1.2 was read. The measured figures are in
runs/r12.rst: the sequential power fell by 2.9 mW, less than estimated, and the clock tree
first grew, because the builder put up to ten buffers behind a gate where we had assumed one.

Test enables
~~~~~~~~~~~~

An inferred gate's test enable (SE) comes out of synthesis tied low. The scan swap after the
floorplan joins every gate's SE to ``scan_en``, as the SRAM gates already are, so every gate is
open in ``shift`` and every flop shifts. In ``func``, and in a capture cycle of a scan test,
``scan_en`` is low and the gates follow their enables.

The timer passes no rising edge through an ICG whose SE is held at 1, so with ``scan_en`` held
at 1 in ``shift`` the flops behind every gate would be untimed. The ``shift`` mode of 1.2 reads a
second constraint file that holds the gates' SE pins at 0 for the timer. The gate's rising arc
from CLK to GCLK has no condition in the library, so the flops get their clock with the same
delays, and the enable checks that this adds are met by far at the 10 ns shift period. The
flow, the hand-off SDC and the shift timing models all read both files.

Clock tree
~~~~~~~~~~

The tree builder sees each gate's CLK pin as a sink and builds the subtree below every gate,
with the gate's flops as its sinks. A gate's flops are spread over 42 um on average, so the
builder puts one to ten buffers behind a gate (562 behind the 247 ``clk`` register gates on the
first routed layout). The
tree is offered BUFx4f and BUFx6f besides the frozen flow's BUFx12f, BUFx16f and BUFx24, and
sizes these light leaves by load. It balances the gated branches against the free ones, so a
gate is reached earlier than its flops by its own delay and that of its subtree: 50 to 103 ps
at the slow corner, 65 ps on average (runs/r12.rst). The placer puts each gate among its flops
and beside the logic of its enable.

The gate's enable is checked against the early clock at the gate, so an enable path has a
period less the gate's lead and the ICG setup. An enable comes from the same registers and
decode as the multiplexer it replaces, which had the full period. The worst enable path meets
setup by 75 ps at the slow corner, and no ``clk`` gate has an input port in its enable cone.

Each SRAM's clock gate is moved two buffers up the tree after the builder, so the macro is
clocked ahead of the registers that drive it, by 9 to 77 ps at the slow corner on the first
routed 1.2 layout, since the two buffers differ from branch to branch. The macros need 50 ps of hold on every input, which in
1.1 took 1,488 hold buffers and in 1.2 takes 591. The paths into the macros keep at least 95 ps
of setup slack at the slow corner and the paths out of them over 370 ps, so they can give up
the advance.

Scan order and hold
~~~~~~~~~~~~~~~~~~~

The chains are still stitched by location after the first global placement, and ordered again
after the tree so that flops on one leaf net follow each other. Each chain keeps its flops and
its ports. A shift path between two flops on one leaf has almost no skew, so only the changes of leaf
along a chain (about 1,300 of 7,800 connections) should need hold buffers. In the released 1.2
layout 8 of the 6,492 connections on one leaf have one.

Hold is repaired where the wire estimate can be trusted. Each stage before routing repairs
only the endpoints that its estimate shows to fail for certain, so its margin is the largest
pessimism of its estimate against the extracted wires of the same layout: -15 ps after the
tree and -40 ps at global route (runs/hold_margins.rst). The repair on the extracted routed
wires keeps its 10 ps, since its figures were within 3.8 ps of sign-off (runs/route_repair.rst).
It also mends slew and load, on the test ports' nets too, which the functional constraints hold
by case analysis and sign-off still checks.

Pins
~~~~

The pin placer picks slots from the global placement, which the gates change. The 1.2 flow
therefore places every signal pin where the 1.1 final DEF has it and leaves the placer nothing
to place.

The 1.25 GHz grade (release 1.3)
--------------------------------

The accelerator's faster bin runs its clusters at 1.25 GHz. Release 1.3 is the 1.2 function
and abstract closed at an 800 ps core clock, beside 1.2, which stays the 1.125 GHz grade. Its
netlist is synthesized again from the same RTL (ECO 1's patched sources, with the same register
clock gates) at 800 ps and placed and routed anew. Ports, pins and pin order, the outline,
supplies and feed points, macro places and orientations, the sensor with its halo and blockage,
the 16 scan chains, the latency of 22 cycles and the tile time are those of 1.2, and the cycle
behaviour is 1.2's exactly: the testbench, model and ECO bench patch are unchanged. The parent
sees new timing models, SDCs and power.

Limits
~~~~~~

Against the 1.125 GHz grade the grade's limits change three things: the core clock in ``func``
is 800 ps (setup uncertainty 27 ps and hold 8 ps as before); crossings and ``rst_n`` are
bounded to one core period, 0.800 ns, in every mode (in ``shift`` ``rst_n`` is a clocked input
with the tester's budget, so the bound there covers the crossings); and for the drop analysis the macros draw
1.34 mW per 256x128 and 0.56 mW per 256x32, the 1.125 GHz figures scaled to 1.25 GHz and
rounded up. The port budgets are the neighbours' own path times and stay: 400 ps in and out on
the west stream and 356 ps on the east pair bus and credit. The block's share of a port path
therefore shrinks from 462 to 373 ps on the west and from 506 to 417 ps on the east, after
uncertainty. The test ports keep 40% of their clock's period outside ``shift``, which for the
core's chains and ``scan_en``, ``scan_mode`` and ``sns_test_en`` is 320 ps. ``hclk``, scan
shift, the sensor's views, corners and OCV, hold at FF, the layers, the drop limits, the SLVT
share, the tile time, the latency and the outline are those of the 1.125 GHz grade. The test
ports' 320 ps is written as a figure, since the hand-off resolver reads budgets as figures.

The grade's constraints take the core period from one file, read first in both modes, which
sets it for the functional clock, for the crossing bound in ``func`` and ``shift`` and for the
bound on ``rst_n`` in ``func``. The 1.125 GHz grade's constraint files stay as they are, so the
SDCs, views and layouts of 1.0, 1.1 and 1.2 rebuild byte for byte.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Before any change the routed 1.2 layout was timed with the grade's constraints, at SS for
setup and FF for hold, one corner a session, on the flow's extracted wires
(scripts/path_classes.sh, run r13-0 in runs/r13.rst). Every endpoint below +100 ps is sorted
into the classes below by its start and end point. At 889 ps the same script reads the offset
path at +57.2 ps, against sign-off's +64.2 ps on its own extraction, so these figures are about
7 ps pessimistic.

.. list-table::
   :header-rows: 1

   * - class (setup, SS)
     - failing endpoints
     - worst at 800 ps
     - worst path
   * - offset unit
     - 2
     - -31.8 ps
     - ``u_offset.slot_spill[3]`` to ``u_offset.lookup_code[94]``
   * - level loop
     - 5
     - -20.4 ps
     - ``g_lane[1].u_lane.level1_node_q[1]`` to ``level1_rank_q[2]``: level 1 select and
       popcount
   * - other: the read counters
     - 4
     - -12.4 ps
     - ``u_control.read_counts[128]`` to ``read_counts[159]``: a 32-bit counter's carry
   * - clock gate enables
     - 1
     - -10.4 ps
     - ``u_build.ingest_code[2]`` to ``clockgate$_34/ENA``
   * - into the macros
     - 0
     - +72.5 ps
     - ``u_build.list_write_word[5]`` to the voxel list's address
   * - out of the macros
     - 0
     - above +100 ps
     -
   * - ports
     - 0
     - west +33.3 ps, east +63.4 ps
     - ``in_valid`` to ``u_control.ready``; ``out_index[2]`` to its port
   * - sensor
     - 0
     - above +100 ps
     -

Hold at FF held its worst of +12.4 ps, and ``shift`` had no endpoint below +100 ps of setup.
The level loop from the registered SRAM word through pair select, popcount and add to the next
macro's address in two cycles has no path below +84 ps on the lanes' levels 3 to 7, and the
``rst_n`` paths that end at ``out_*`` and ``in_ready`` showed no path below +100 ps. That figure
was the release flops' clocked paths: the paths from ``rst_n`` itself pass the flops'
asynchronous clears, where the timer stopped, and were found untimed in the plan's review
(section Reset gating at the ports). Twelve endpoints fail, none by more than 32 ps, all inside
one unit and one or two logic levels short. No class calls for a move of logic between stages,
a macro move or a change of floorplan, so the plan is synthesis and repair at the grade's
period first, and RTL restructuring only where a path still fails after that.

Fixes by class
~~~~~~~~~~~~~~

Synthesis maps the grade's netlist at 800 ps, and the flow places, builds the tree and repairs
against the grade's constraints with release 1.2's settings (runs r13-1 to r13-3 in
runs/r13.rst). That closed every class of the table without a change of RTL, floorplan or
macro place:

.. list-table::
   :header-rows: 1

   * - class
     - path that called for the fix, 1.2 layout at 800 ps
     - fix
     - worst on the released 1.3 layout (flow's wires)
   * - offset unit
     - ``slot_spill[3]`` to ``lookup_code[94]``, -31.8 ps
     - mapping and sizing at 800 ps
     - above +100 ps
   * - level loop
     - ``level1_node_q[1]`` to ``level1_rank_q[2]``, -20.4 ps
     - mapping and sizing at 800 ps
     - +70.5 ps (level 2 select)
   * - read counters
     - ``read_counts[128]`` to ``read_counts[159]``, -12.4 ps
     - mapping and sizing at 800 ps
     - +62.6 ps
   * - clock gate enables
     - ``ingest_code[2]`` to ``clockgate$_34/ENA``, -10.4 ps
     - placement beside the gate and sizing at 800 ps; leads of 45 to 123 ps leave each
       enable more than 112 ps
     - +112.2 ps at the enable (``clockgate$_95``)
   * - west inputs
     - ``in_valid`` to ``u_control.ready``, +33.3 ps
     - none needed
     - +44.5 ps
   * - ``rst_n`` to ``out_*`` and ``in_ready``
     - not timed in 1.2, -219.1 ps once timed (below)
     - timed through the clears, then repaired
     - +54.6 ps

The grade's tree stage reads its constraints again after the tree, so the enable of a gate that
is reached earlier than its flops is repaired against the gate's own early clock. No enable
needed a gate clone or a new gating width.

Reset gating at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` gates ``in_ready`` and the east outputs through the release flops of the reset
synchronizer, which it clears asynchronously. The timer stops at an asynchronous clear unless
it is told to pass it, so neither 1.2 nor the first grade layouts timed these paths, and the
bound of one core period from ``rst_n`` covered only its paths to the clear pins. Timed through
the clears, ``rst_n`` reached ``out_*`` in about 750 ps on both layouts, against 444 ps (the
period less the east budget) at 800 ps and 533 ps at 889 ps: it enters on the west edge and
the east release flop sits by the east pins, behind eleven repair buffers that only mended slew.

The grade's functional mode reads a third file (constraints/nmb_1g25_reset.sdc) that has the
timer pass the clears and takes every register out of that bound, since a register that the
clears reach takes the core reset at the next edge and is held for at least nine cycles. The
flow then repairs the crossing like any other path. Synthesis reads the first two files only,
because an exception into every register leaves its clock gating no enable to take. The
stand-alone SDCs keep the same bound (section Hand-off views of the integration notes).

Test enables
~~~~~~~~~~~~

In the grade every clock gate's test enable, the SRAM gates' included, hangs on a buffer of its
own behind ``scan_en``, whose net reaches no flop. The buffer is kept through timing-driven
placement, which otherwise removes it and lets repair build one tree for gates and flops. The
shift constraints hold the gates' test enables at 0 for the timer, and on their own branch that
value reaches no flop's scan enable, so the crossing search sees every flop in shift with its
scan enable at 1 and the grade needs no crossing entry for ``shift``. scripts/check_test_enables.py
fails a layout where any net drives both kinds of pin.

Hold and the reset in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` ``rst_n`` is a synchronous input with a minimum delay of 0, and its removal checks
at the reset synchronizer count there. The flow repairs with the functional constraints, where
``rst_n`` has no hold check, and the first grade layout missed removal by 25.7 ps at FF in
``shift``. The grade's flow reads a last file that gives ``rst_n`` its shift minimum delay and
its hold checks back (constraints/nmb_flow_reset_hold.sdc). Sign-off never reads it.

The hold margins of 1.2 stand. On the grade's layout (``make r13-hold-loss``) the most
pessimistic errors are -17.4 ps for the tree's estimate and -33.0 ps for global route's,
against 1.2's -18.0 and -28.1 ps on its released layout and -40.2 ps on its first, so the
margins of -15 and -40 ps and the 10 ps on the extracted wires are kept.

Minimum core reset
~~~~~~~~~~~~~~~~~~

The core's synchronizers have no reset, so ``rst_n`` must last until they hold settled levels.
When both resets start together, the register file's levels are known one ``hclk`` edge after
its reset starts (2.5 ns at most) and pass the core's two stages in two ``clk`` edges (1.6 ns at
800 ps), so the mechanism needs 4.1 ns. The grade keeps nine ``clk`` cycles as the minimum,
7.2 ns at 800 ps, which covers the 4.1 ns. The 1.125 GHz grade's nine cycles (8.0 ns) also
covered three ``hclk`` periods, which the mechanism does not need. The testbench's
``reset_min`` run applies nine cycles at 800 ps, with both resets at 14 offsets.

Power estimate
~~~~~~~~~~~~~~

Written before any sign-off figure of the grade was read. At 889 ps release 1.2 drew 61.391 mW
at the workload, of which 15.745 mW outside the macros and 45.646 mW in them; of the latter
25.3 mW are the drop analysis's fixed figures (20 x 1.2 mW, 2 x 0.5 mW and 0.3 mW for the
sensor) and 20.35 mW the macros' Liberty power. Every cycle of the workload does the same work
at 800 ps, so the Liberty power of cells and macros scales by 889/800: 17.50 and 22.61 mW. The
fixed figures become 28.22 mW (20 x 1.34, 2 x 0.56 and 0.3). That gives 68.3 mW, and repair at
the shorter period should add upsizing of about 3% of the cells' power, 0.5 mW, so we expect
about 68.8 mW against the goal of 70.0 mW. The sign-off run of the released layout measured
67.4 mW, 16.9 mW of it outside the macros (runs/r13.rst, run signoff-r13-2).

One layout for both grades (release 1.4)
----------------------------------------

The accelerator sorts each die into one of its two bins by test, so the parent tapes out one
layout of this block and sells it at 1.125 GHz or at 1.25 GHz. Release 1.4 is that layout: the
1.3 netlist (the same RTL, synthesized at 800 ps with the same register clock gates) placed and
routed anew with a pool of spare cells for metal-only ECOs, with the tree's buffers kept beside
the supply stacks, away from the row ends where 1.3's drop on ``VSS`` came within 0.03 points
of its limit. Pins, pin
order, outline, supplies, feed points, macro places, the sensor's halo and blockage and the 16
scan chains are those of 1.3 (which are 1.2's). The testbench, model and ECO bench patch are
unchanged, and the cycle behaviour is that of 1.2 and 1.3.

Two configurations
~~~~~~~~~~~~~~~~~~

One final DEF and GDS are signed off twice:

- the 1.25 GHz grade, with the grade's limits, its design file at 800 ps and the grade's
  constraints in both modes, as for 1.3;
- the 1.125 GHz grade, with the limits of the 1.125 GHz grade, a design file at 889 ps and the
  1.125 GHz constraint files (the functional file, then in ``shift`` the shift file and the
  gates' file), with the reset gating file read after the functional one. ``rst_n``'s gating of
  ``in_ready`` and the east outputs through the reset synchronizer's clears is then timed at
  889 ps as well: 533 ps to the east pins (889 less the 356 ps budget) and 489 ps to
  ``in_ready``. Release 1.2 left these paths untimed at about 750 ps.

The functional files of the two grades differ only in the period, the crossing and ``rst_n``
bounds and the test ports' literal budgets (320 ps at 800 ps, 356 ps at 889 ps, each at least
40% of its period). No constraint file that 1.2 or 1.3 reads changes, because their views are
rebuilt from them byte for byte and the hand-off writer resolves only literal budgets. The
layout is closed at 800 ps. The 889 ps sign-off needs no layout step of its own: a miss that
only it shows (a hold check, a port budget, the reset gating at 533 ps) is mended in the one
layout for both.

Each grade gets its own views (timing models and stand-alone SDCs in both modes at SS and FF),
in a folder of its own, because the two sets have the same names. The LEF abstract and the
netlist are written once.

Spare cells
~~~~~~~~~~~

A metal-only ECO rewires cells that are already on the die. The pool is sized from the changes
that this block can be expected to take after tape-out, judged from ECO 1 (a status register,
a clear and an ID change) and from the control, status and error logic that such a change
touches:

.. list-table::
   :header-rows: 1

   * - change
     - cells it needs
   * - a gate or two on a control or error path (an extra condition on a clear, an error
       that must also stop a lane)
     - NAND2 or NOR2, or one AOI22 or OAI21 for an and-or term
   * - a mask or an inversion on a status or handshake bit (``out_tile_credit``, the alarm
       hold)
     - an inverter, or a NAND2 and an inverter for an AND
   * - a register bit with its enable (a sticky flag, a held level)
     - a flop, an AO22 as the enable's multiplexer and an inverter for the select
   * - a compare widened by a bit (a count or threshold bit more)
     - an XNOR2 for the bit's equality and a NAND2 or NOR2 to join it to the old result

One cluster holds each of these once, and the commonest twice: two INVx2, two NAND2x1, a
NOR2x1, an AOI22x1, an OAI21x1, an AO22x1, an XNOR2x1 and an SDFHx1, with one TIELOx1 at the
middle of the cluster's length that holds every input low (24 inputs, none more than 2.6 um from
it). All are regular Vt, like the
frozen netlist's flops, so a cell taken into a path has the delay that the RTL's mapping would
have given it; a path that needs faster cells gets them by the layout's own sizing of its other
cells. The flop is a scan flop, so that a metal-only ECO can also stitch it into a chain. The
cells abut in one row, 5.02 um long.

Reach. A spare taken into a net adds the way from the net's cells to the cluster and back. The
registers and gates that such changes touch are the register file, the control and error logic
and the output unit. With the clusters no more than 27 um (Manhattan, cell centre to cluster
centre) from any cell of the logic, a rewired net grows by at most 54 um. On M3 at the slow
corner (36 ohm and 0.154 fF per um) that is about 2 kohm and 8 fF: about 7 ps of wire and
30 ps for an x1 spare to drive it, about 45 ps with the spare gate itself. On the 1.3 layout at
800 ps (SS, the flow's wires, release 1.3's constraints) the credit register
``u_output.credit`` reaches ``out_tile_credit`` with +178.3 ps and the alarm hold
configuration reaches its counter with +196.4 ps, so either carries such a change with more than
100 ps left. The level loop, which no such change touches, has +45 to +70 ps. The reach is
therefore 27 um.

The east outputs and ``in_ready`` are gated by the reset synchronizer's release flops, and
their worst path is ``rst_n`` through the clears, +54.6 to +63 ps at 800 ps. A change on such an
output goes before its reset gate (for ``out_tile_credit`` on the input of the OR2 that gates
it, with the cluster 14 um away and about +125 ps left); after the gate it would lengthen the
``rst_n`` path, where an inverter 21 um away left +25.5 ps on placement estimates, and it would
also change the output's value during reset.

Number and pitch. The rows form seven regions: the west logic (37.9 um wide), five level
channels (17.3 um) and the east edge (19.7 um), each 171.5 um tall. A region up to 30 um wide
gets one column of clusters at its centre, the west logic two, at a quarter and three quarters
of its width; each column holds six clusters, at the centres of six equal bands of the rows'
height, each on the row nearest its band's centre, so 28.6 um apart in y (28.3 to 31.9 um where
the rows step over the M8 bands). The farthest cell of a channel is then 8.7 um across and at
most 16 um along from a cluster centre, 24.6 um in all, and of the west and east regions 25.4
and 25.8 um; the 27 um reach leaves about 1 um for the cluster's half width. That gives 8
columns and 48 clusters: 528 cells, about 1.8% of the 1.3 layout's 29,289 placed cells, and
65.1 um2, 0.2 points of utilization of the free core area (32,194 um2). The starting
utilization of 53% that fixed the outline is unchanged and stays the reference.

Placement. The clusters go in after global placement, at the places that
scripts/spare_plan.py writes from the floorplan's rows into flow/spare_pool.tsv, and are fixed
there before legalization, so that the logic is legalized around them. No cluster lies within
the sensor's 3 um halo or under its M1 to M4 blockage, since no row reaches there, and each is
centred in its region, more than 6 um from any row end, so none takes the access that a
macro's pins need from the rows beside them. Every spare gate and tie is dont_touch, and so is
each cluster's tie net, so that repair, the tree, timing-driven steps and the hold fix never
size, move, remove, buffer or use them. Outputs stay open.

The spare flops' clock. Each cluster's flop has its clock joined to a clock port before the tree
is built, so the tree builder takes it as a sink on the leaf nearest it, and a metal-only ECO
uses it with the tree's skew and no clock reroute. Its place is fixed and it has no dont_touch,
because a dont_touch flop stops the tree builder. The register file runs on ``hclk``, and most of
ECO 1's 47 new registers were its bits, so the flops of the clusters that bring every ``hclk``
register within 27 um of an ``hclk`` spare are on ``hclk`` (three clusters of channels 5 and 6,
chosen by the plan's script for the 321 ``hclk`` registers of the 1.3 layout) and the other 45
on ``clk``. The pool's table names each flop's clock. D, SI and SE are tied low; the flops stay
off the scan chains, and the scan and floorplan checks list them as off-chain spares. The 48
flops add about 23 fF to the leaves and about 0.1 mW of clock power at 800 ps. Some of the
clusters lie far from any ungated register, so the tree can add leaf buffers for them; the
count is recorded with the tree. A spare flop with a tied clock would have needed a clock
reroute when used, with its skew unknown until then.

Checks. scripts/check_spares.py reads a DEF and flow/spare_pool.tsv and fails when a cluster is
missing, a spare is moved, resized or connected to anything but its cluster's tie (and, for
the flop's clock, a clock net reached from its planned port through tree buffers only), a cluster lies
outside the plan's pitch, or a cell of the logic lies more than 27 um from every cluster. It
prints the pool's table from the layout. The spares count in every cell figure. The scan shift
simulation, the gate-level bench, the equivalence of the placed netlist and sign-off's
structure checks run with them in.

A metal-only change lists the spares it uses in a table, one line for each cell with its
instance, master, function and the net of every pin (``PIN=NET``, output included). Given that
table, the check fails when a used spare has another master or any pin on another net, no net or
a net that the table does not list, and it holds the free spares to the rules above with their
outputs open. Cells of the logic that the change rewires (the scan link after a stitched spare
flop, a port buffer) can have rows too, which list only the pins that move, and only those pins
are compared. The check then prints the used and free cells of each cluster and of each kind, and
for information the reach of each kind's free spares. The pass bar on reach stays the clusters'
27 um. On the placed DEF from before the change, only the table's instances and masters are
compared with the layout. The floorplan check counts a spare flop that a scan chain reaches as
a scan flop and lists the spare flops on and off the chains apart.

The drop on VSS
~~~~~~~~~~~~~~~

On the 1.3 layout the worst ``VSS`` pin is ``clkbuf_leaf_11_clk``, a BUFx12f buffer of the
``clk`` tree (named a leaf by the tree builder, it drives four buffers and two clock gates)
drawing 33 uW (47 uA) at the workload, placed at the west end of a row of the
level 7 channel (x 290.1 um, y 33.2 um), against the level 7 macro column of lanes 0 and 1. It
drops 20.76 mV (2.97%), and the breakdown by layer (``make ir-breakdown`` with the 1.3 run and
the grade's configuration, whose total equals sign-off's 20.8 mV) gives 9.06 mV to the M1 and
M2 rails, 5.76 mV to the via stacks, 4.40 mV to M8 and 9.23 mV to M9 (each figure is what the
drop loses when that layer group alone is made near ideal). Each channel has two M9 pairs, and
each pair puts its ``VDD`` strap west of its ``VSS`` strap. In the level 7 channel the nearest
``VSS`` stack to the west row ends is therefore 6.3 um away (at 296.3 um), while the nearest
``VDD`` stack is 2.3 um away, and the east row ends have it the other way round. The second
worst pin, ``clkbuf_leaf_9_clk`` (17.9 mV), is a leaf buffer at the west row end of the level 6
channel. The cause is the largest standard cells on the tree, each drawing about as much as 30
logic cells, at the rail points farthest from their stack.

The fix is the tree buffers' placement: once the tree is built, every tree buffer whose centre
lies more than 3 um from the nearest M9 stack of either supply moves along its row to the nearest
place within that reach, skipping places within 1 um of a buffer moved before, ahead of the
timing repair and legalization of the tree stage (a first rule that only kept buffers 3 um off
the row ends left 2.90%, runs/r14.rst). The SRAM clock buffers are fixed beside their macros' clock
pins and stay (the worst of them drops 16.1 mV on 1.3). Moving the two buffers 3 um inward on
the 1.3 layout, with nothing else changed, gave a worst ``VSS`` drop of 16.70 mV (2.39%) at the
same row end, now without the buffer, and removing the current of every leaf buffer gave
15.35 mV. Moving all 291 such buffers to exactly 3 um, unspread, left ``VSS`` at 16.70 mV but
raised ``VDD`` from 13.22 to 14.77 mV (2.11%) where two buffers landed on one spot in channel 5,
so both nets are judged.
The grid stays as it is: power on M8 and M9, rails on M1 and M2, no strap on M3 to M7, the
same bumps, feed points and straps. More cuts in the existing stacks (they keep to four a layer)
would be the grid's only change, if the placement falls short.

The goal is 2.8% on each supply at 800 ps (19.6 mV of 700 mV), a margin of 0.2 points for the
next metal-only change; ``VDD_SNS`` stays within 2%. At 889 ps the macros draw 1.2 and 0.5 mW
instead of 1.34 and 0.56 mW, and the same 1.3 layout with its dynamic power scaled drops
18.70 mV (2.67%) there.

Timing and hold
~~~~~~~~~~~~~~~

The layout is closed at 800 ps with 1.3's settings: margins, tree cells, SRAM clock advance and
repair. Uncertainty, derates, port budgets, hold margins and exceptions are unchanged. The
timing classes of section Where the time goes are measured on the first routed 1.4 layout and
on the released one, at both periods, and a miss is mended in the layout (placement, the tree
or sizing). Hold margins are measured again on the 1.4 layout by the method of section Hold
and the reset in shift, and kept if its errors stay within them.

Two repair settings differ from 1.3's, because every placement draw with the pool needed about
2,000 hold buffers of 1.3's kind, most of them at SRAM inputs, against the bound of 1,936
(1.3's 990 proved a good draw, runs/r14.rst): the routed hold repair may also use the kit's
regular-Vt delay cells (HB1 to HB4), which give an endpoint its delay in about half the cells,
and slew and load are repaired once more after it, since one delay cell drove two macro pins
beyond the slew limit. On the final layout the estimates' errors went beyond the margins
(-18.1 ps after the tree, -50.7 ps at global route); margins derived again from them (-18 and
-50 ps) gave a new draw with 14 fewer buffers and errors of their own beyond them again
(-22.7 ps after the tree), so 1.2's margins stay.

Power estimate of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written before any sign-off figure of 1.4 was read. At 800 ps release 1.3 drew 67.403 mW, of
which 16.9 mW outside the macros. The spares add the 48 flops' clock pins and their share of
the leaves, about 0.1 mW, and 528 cells' leakage, below 0.01 mW at TT, so we expect about
67.5 mW against the goal of 70.0 mW. At 889 ps the same layout does the same work per cycle:
the Liberty power of cells and macros scales by 800/889 (16.9 to 15.2 mW outside the macros,
22.3 to 20.1 mW in them) and the macros' fixed figures return to 25.3 mW, so we expect about
60.7 mW against the goal of 62.5 mW (1.2 drew 61.391 mW). The plan's review found that this
scales leakage (2.89 mW on 1.3) with the clock too; with leakage held, 1.3 gives 60.85 mW at
889 ps and 1.4 about 61.0 mW.

ECO 2 (release 1.5)
-------------------

Release 1.5 adds ALARM_SEEN (section Alarm seen) and reads ID version 3. The parent tapes out the
1.4 layout for both grades, so its base layers are fixed from here: every cell of 1.4, spares,
fillers and taps included, keeps its master, place and orientation, and only wires and vias
change. The change is made from the spare pool of 1.4 (section Spare cells). The RTL change is
a patch of its own in eco/, applied after ECO 1's to a copy of 1.4's RTL, and the bench and
model change is another, applied after the frozen bench, model and ECO 1's bench patch. ECO 1's
files stay as they are. Ports, pins, latency, tile time and every other register and reset
value are 1.4's.

What changes
~~~~~~~~~~~~

The patched RTL is synthesized with 1.3's script and settings at 800 ps and compared with the
1.3 netlist, which 1.4 places, by the comparison of ECO 1 (random patterns, then every
equal-looking endpoint exactly):

- three new registers: ``u_control.alarm_seen``, ``u_regs.status_snapshot[266]`` and
  ``u_regs.status_copy[266]``;
- two changed outputs: ``ahb_hrdata[16]`` (DROOP_PEAK bit 16) and ``ahb_hrdata[4]`` (the ID's
  version goes from 2 to 3, which sets bit 4);
- five copy registers (``status_copy`` bits 191, 206, 221, 236 and 251) whose clock comes from
  another of the copy's clock gates, because synthesis groups the copy's bits onto its gates
  again once the copy grows by a bit. Every copy gate has the same enable and clock, so these need
  no change.

Synthesis maps the new logic to 18 gates. Mapped by hand onto the pool's kinds it needs 11 gates
and 3 flops.

The patch
~~~~~~~~~

A spare flop sits on an ungated leaf and has only QN. Each new register therefore takes its
enable as a multiplexer in front of D, takes a synchronous reset as a gate on D, and takes its
own QN back into the multiplexer in the sense that makes an idle edge write back the stored
value. The flag stores the complement of ``alarm_seen``, so that its QN is the flag itself, and
the snapshot and copy bits store their bits as the RTL does (the equivalence of an unrouted
patched netlist showed that a complemented register without a reset, such as a snapshot bit,
finds no partner in the synthesized netlist).

.. list-table::
   :header-rows: 1

   * - register (spare)
     - next state, from the pins of 1.4 named in the table
     - gates
   * - ``alarm_seen`` (``spare_c27_flop0``, ``clk``), stored inverted
     - D = NAND2(AO22(counts, counts, peak_clear_n, alarm_seen), rst_core_n), where counts =
       NOR2 of the QN of ``peak_enable[1]`` and of ``status_alarm``, and peak_clear_n is the QN of
       ``peak_clear``
     - NOR2, AO22, NAND2 of c28
   * - ``status_snapshot[266]`` (``spare_c28_flop0``, ``clk``)
     - D = AOI22(load, alarm_seen_n, hold, QN), where alarm_seen_n is the flag inverted, and load
       and hold are the snapshot's load (``status_request_sync`` and not
       ``status_acknowledge``) and its complement, both already buffered beside c28
     - INV, AOI22 of c28
   * - ``status_copy[266]`` (``spare_c29_flop0``, ``hclk``)
     - D = NOR2(AO22(acknowledge_n, QN, acknowledge, snapshot QN), clear), where
       acknowledge_n is the QN of ``status_acknowledge_sync``, acknowledge its inverse, and clear
       = NAND2(``ahb_hresetn``, ``config_valid_sync``)
     - INV, AO22, NOR2, NAND2 of c29

With the clear low the copy's multiplexer gives the complement of the copy, or of the snapshot
while the synchronized acknowledge is high, and the NOR2 restores the sense. The other copy bits
take the same acknowledge as the enable of their clock gates and the same clear.

The read data changes in front of the port buffers. ``ahb_hrdata[16]`` = OAI21(word 14 not
selected, copy QN, old bit inverted): the old bit, or the copy when DROOP_PEAK is read, with the
word-14 decode that DROOP_PEAK's other bits already use and the inverted old bit of the read
multiplexer. ``ahb_hrdata[4]`` = NAND2 of the old bit inverted and of the ID decode inverted, both
already in the read multiplexer. These take c29's OAI21 and second NAND2. The inverters that
drove the two port buffers in 1.4 (``_26795_`` and ``_26701_``) stay in place with no load.
With the copy at its reset value (0) bit 16 reads as in 1.4, and the copy's clear is the clear of every other
snapshot field, so the flag reads 0 whenever they read their reset values.

The table of the patch names each spare taken, its function and the net on each of its pins,
and each cell of 1.4 whose pin moves (three scan links and the two port buffers). The ECO's
script makes exactly those connections and reads nothing else. The new nets are named after the
RTL's registers (``u_control.alarm_seen``, ``u_regs.status_snapshot_alarm_seen``,
``u_regs.status_copy_alarm_seen`` and their next states).

Clusters. The logic that the change touches lies in the control and register file at about x =
180 um, between y = 128 and 174 um. Cluster c28 lies 1.1 um from the snapshot's load nets and
within 23 um of the three sources of the flag, so it takes the flag's gates and the snapshot
bit. c29 is an ``hclk`` cluster within 12 um of the copy's sources, the read multiplexer and
the ``ahb_hrdata[16]`` port buffer. The flag needs a second ``clk`` flop, and the nearest is
c27's, 28 um south of c28 in the same column. The ``VSS`` hot spot of 1.4
(``u_reset_sync.hold_n``, 19.54 mV of the 19.6 mV goal) lies 16 um from c32 and 27 um from
c33, and c27 to c29 are more than 50 um from it, so no cell near it gains switching.

Scan. Full scan stays. Each new flop joins a chain of its clock between two neighbouring links
on its own leaf, within 9 um: the flag in chain 9 after ``g_lane[2].u_lane.tag_pipe[9]`` and
before ``u_build.g_word[5].g_wide.written_counts[19]``, the snapshot bit in chain 8 after
``u_regs.status_snapshot[2]`` and before ``u_regs.status_snapshot[1]``, and the copy bit in
chain 15 after ``u_regs.status_hold[0]`` and before ``u_regs.config_transfer[6]``. Its SI takes
the net that fed the next link's SI, the next link's SI takes its QN, and its SE takes the scan
enable of a link beside it, a branch of ``scan_en`` that reaches flops. Chains 8 and 9 then hold
500 flops and chain 15 holds 322, and each of the three flips its inversion. Links on one leaf
keep the shift hold of their neighbours: the copy bit between ``status_copy[254]`` and
``[257]``, on a gated leaf, would have had +2.8 ps at the fast corner.

Constraints. The crossing exceptions find the snapshot registers by name (``*_snapshot*``), and
the new snapshot bit is ``spare_c28_flop0``. Each grade gets one file more, read after its
functional and shift files by the 1.5 configurations, flow and views, which gives that flop the
snapshot registers' bound: one core period as a literal (800 or 889 ps), clock latency aside,
and no hold check, for the same reason. The copy bit is a qualified crossing like the peak's
copy. No constraint file that 1.0 to 1.4 read changes.

Wiring
~~~~~~

Every net outside the table keeps its wiring exactly, clock nets and trunks included: 1.4 keeps
4.0 ps of its port skew (36.0 of 40 ps) and +12.1 ps of hold, and the router moves the wires of
regular nets in its way whatever their type (ECO 1 rerouted 561 nets against an estimate of
400). The ECO therefore routes in a scratch session: the table's connections are made on the 1.4
final database, every other net becomes a special net that holds its own shapes, and the
table's nets alone are routed globally and in detail, on M2 to M4, below the clock trunks, whose
extra spacing a held wire no longer carries. The route must end with no violation. Their wiring is
spliced into a copy of the 1.4 final DEF that has the same connections and every other wire as
it was, and the flow's report and GDS steps follow. A net of 1.4 that gains or loses a pin is
routed again whole, so the timing of its other loads can move: the 19 such nets include
``ahb_hresetn`` (38 pins), three scan enable branches, the core reset, the snapshot's load and
hold, and the three tie nets. Sign-off judges their loads with the rest. No placement, tree, repair, hold or fill step runs. A path that
misses is mended only with spares (an inverter pair as a buffer, a nearer spare) or with the
table's routing, never with a change of a base cell or of a constraint.

Estimate
~~~~~~~~

Made from the table before the first route:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - derivation
   * - spares taken
     - 14 of 528
     - 3 SDFHx1, 3 NAND2x1, 2 NOR2x1, 2 AO22x1, 2 INVx2, 1 AOI22x1 and 1 OAI21x1, in c27, c28 and
       c29
   * - nets rerouted
     - 38
     - 14 new nets, 19 nets of 1.4 that gain a pin (the sources, scan enables, decodes and the
       three chain links, which also lose the next link's SI), ``net787`` and ``net806`` whose
       port buffers move, and the three clusters' tie nets, which lose pins
   * - cells added, removed, resized, moved
     - 0
     - base layers kept
   * - slack at 800 ps, ``clk``
     - +500 ps or more
     - the flag's next state has three x1 gates and at most 23 + 28 um of wire, under 150 ps
       after the clock against 800 ps less setup and uncertainty; the snapshot bit has one
       AOI22 on the load nets, as its 266 neighbours have one AO32
   * - slack, ``hclk`` and ports
     - +1,000 ps or more
     - 2.5 ns ``hclk``; the copy's sources are within 12 um of c29; the read data ports have a
       1,250 ps budget and gain one gate and at most 70 um (``ahb_hrdata[4]``, whose buffer lies
       at x = 119.7 um), about 50 ps by the reach argument of section Spare cells
   * - snapshot to copy
     - +600 ps or more
     - one core period, clock latency aside, over 32 um and one AOI22
   * - hold
     - met
     - every new functional path has a flop's clock to QN, a gate and at least 5 um of wire;
       each new scan link joins two flops of one leaf

The goal for nets rerouted is twice the estimate (76). Cells added, removed, resized and moved
are 0 by the frozen base layers, and the power and drop goals are 1.4's.

Release 1.6
-----------

Release 1.6 is the 1.5 function with STATUS[0] ordered after the status snapshot (section
Configuration crossing), placed and routed anew. The new layout also closes hold through the
sensor's outputs from their earliest change (section Sensor), which releases 1.0 to 1.5 were not
timed against. ID reads version 3, as in 1.5, and ports, pins, latency, tile time and every
register field but STATUS[0] are 1.5's.

- RTL. The change is a patch of its own in eco/, applied after ECO 2's. It adds the two flags of
  section Configuration crossing (two flops on ``hclk`` and their gates) and gates STATUS[0]
  with the second. The bench patch that follows ECO 2's adds the run ``stop``, which sweeps a
  tile's first code across the edge at which the core applies a cleared enable and fails when
  the stop procedure ends before the tile's credit.
- Netlist. The patched RTL is synthesized with 1.3's script, clock gates and 800 ps constraints,
  as 1.4's netlist was.
- Layout. The flow is 1.4's with its settings and spare pool (section Spare cells), the grade's
  flow constraints and the 1.1 pins. The abstract must equal 1.4's byte for byte, which 1.5's
  equals but for the order of its supply pins, so the parent places 1.6 where 1.5 stood.
- Sensor hold. The flow reads the sensor's views at SS and FF, so each stage's hold repair sees
  the readout paths from 0 ps and buffers them. Against the earliest change the 1.5 layout
  fails hold at all 15 readout registers, by up to 50.9 ps at SS and 34.7 ps at FF.
- Sign-off. Two configurations, the grades' locked limits and 1.4's goals. The metal-only flow
  of ECO 2 and the earlier releases' flows stay in the tree, outside the build and CI; each
  earlier release is rebuilt and signed off at its own commit.

Floorplan and clocking
----------------------

The die is a 2:1 rectangle, long side east-west, sized from 53% starting
utilization of the macros and the netlist as it enters placement, scan flops
included. The macros stand upright in columns two high. From west to east:
the build, offset and level 0 to 2 logic, the voxel-list column, the level-3
column, and for each level 4 to 7 a column of lanes 0 and 1 (mirrored, pins
east) and a column of lanes 2 and 3 (pins west) facing each other across that
level's channel, which holds the four copies' pins, the level's lane logic and
its write bus. The output unit sits at the east edge. The sensor sits in
channel 5 at mid-height, inside the middle third of the outline, with a 3 um
placement halo and a routing blockage on M1 to M4 over it.

``clk`` enters on the west edge and ``hclk`` on the north edge. Each SRAM macro's
clock comes through its own clock gate, enabled when the macro reads or writes.

The clock trees are built after placement by the router's tree builder, set up by the flow's
clock hook (flow/cts_pre.tcl) from the floorplan: SLVT buffers (BUFx12f, BUFx16f and BUFx24),
rooted at a BUFx12f beside each clock port, and leaf clusters no wider than a level channel
(21 um, found from the macro columns). Trunk nets, those that reach no register or macro, run
on M5 to M7 under a rule of double width and spacing. Each SRAM's clock gate sits on the
channel side of the macro's clock pin, at the top corner of the macro (the two beside the
sensor's halo 15 to 17 um away), with one clock buffer between gate and pin, so that the gated
branch is a short fixed stage that the builder balances against the registers. The timing
repair that follows reads the constraints again with the tree built, so port budgets count
from the tree's mean arrival. On the released
layout (commit 4c79cf1, measured by scripts/clock_tree.tcl on the routed wires at the slow
corner without derates) the ``clk`` tree has 337 buffers on 7 levels for 7,480 sinks, with
238 to 258 ps of latency at the registers and 20 ps of skew, and each macro's clock arrives
within -11 to +11 ps of the mean at the registers that talk to it. The ``hclk`` tree has 19
buffers for 305 sinks, with 169 to 176 ps and 8 ps. The stock tree had 323 to 353 ps on
``clk`` (runs/clock_tree.rst).

Power
-----

Cell rails are M1 and M2 followpins. The mesh is M8 horizontal and M9 vertical,
reaching the rails and the macros' M4 pins through via stacks. Signals use M1
to M7. ``VDD_SNS`` has its own straps over the sensor and its own block pin and
is never joined to ``VDD``. ``VSS`` is shared. For the static analysis the
macros draw 1.2 mW per 256x128 and 0.5 mW per 256x32 on top of their Liberty
power, which charges 1.345 pJ at every clock edge, so a 256x128 clocked every
cycle reads about 4.4 mW and the block about 120 mW. The limits are 3% on
``VDD`` and 2% on ``VDD_SNS``.

The M8 straps run in pairs at a 20 um pitch in bands without rows. The M9 straps
run in pairs of 1.6 um straps 2.4 um apart: two pairs over each 256x128 column,
one over each 256x32 column, and over the rows as many pairs as fit at an 8 um
pitch, never closer, because the grid generator silently drops a strap that
stands 2 um or less from its neighbour. Every channel therefore has two pairs.
Channel 5 has a ``VDD`` strap at each edge, the ``VDD_SNS`` strap over the
sensor's centre and a ``VSS`` strap on either side of it, 3.9 um apart. No point
of a rail is more than 8 um from a stack of its own net.

Feed points
~~~~~~~~~~~

No package drawing exists for the cluster yet, so the static analysis assumes
the bump array that we expect the parent to provide. ``VDD`` and ``VSS`` each
have bumps at a 50 um pitch in both directions, the two arrays interleaved 25 um
apart east to west, centred on the die with every bump at least 10 um inside
its edge (7 x 4 bumps of each net). ``VDD_SNS`` has one bump over its own strap
above the sensor. Each bump feeds the block at one point on the nearest M9 strap
of its net (scripts/power_sources.py prints the list for the sign-off
configuration from the routed layout). The parent must therefore:

- land a bump, or a top-level connection of at least the strap width, on the
  block's M9 strap of the net within 1 um of each feed point;
- hold the supply at those points, because the block's 3% covers only the drop
  from the feed points to the cells, and the parent's own drop adds to it;
- feed ``VDD_SNS`` from its own bump and never join it to ``VDD``.

A parent with other bump sites must run the analysis again with those sites.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget
   * - west ``in_*``
     - ``clk``
     - input 400 ps, output 400 ps
   * - east ``out_*``
     - ``clk``
     - output 356 ps
   * - north ``ahb_*``
     - ``hclk``
     - 1.25 ns in and out
   * - every port in ``shift``
     - both at 10 ns
     - 4 ns in and out (40%)
   * - ``scan_*`` in ``func``
     - the chain's clock
     - 40% of its period in and out
   * - ``sns_test_en``
     -
     - held low by case analysis in both modes
   * - ``sns_atb``
     -
     - analog port, no timing
   * - crossings and ``rst_n``
     -
     - set_max_delay 0.889 ns at most

Setup uncertainty is 27 ps on ``clk`` and 75 ps on ``hclk``, hold uncertainty
8 ps. Every corner carries 5% OCV on cells and nets and 10% on the macros,
which have a typical view only.

The level loop gives each register-to-macro path one cycle: from the select
register, a 12-bit add and the wire across two macro widths (about 60 um) to the
next macro's address, which must meet the macro's 50 ps setup after a 10%
derate on the 218 ps clock-to-output of the macro before it.
