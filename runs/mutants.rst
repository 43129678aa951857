Mutant survivors
================

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in control logic, and
runs every bench entry on each. The recorded run signoff-8 (layout of commit 4c79cf1) passed
both bars but left four survivors in the first draw::

    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    survivor 1 (all): rtl/nmb_build.sv:195: u_build.apply_bit[18] inverted in '(apply_opens[2] ? 8'd0 : level2_mask[8*n +: 8]) | apply_bit[2]', ...
    survivor 11 (all): rtl/nmb_voxel_list.sv:46: u_voxel_list.read_pending stuck at 1
    survivor 16 (all): rtl/nmb_lane.sv:257: g_lane[2].u_lane.g_level[3].enter_read_q stuck at 1
    survivor 24 (all): rtl/nmb_control.sv:150: g_lane[0].u_lane.rst_core_n stuck at 1 as the condition of 'strobe_q <= '0;', ...

The RTL is frozen, so we answered each survivor from the specification with a test, or with the
reason why no legal stimulus shows it. Each mutant was applied by hand to a copy of ``rtl/``
outside the repository and the bench was run on it and on the clean RTL, built with the
sign-off's Verilator options through the simulator.

.. list-table::
   :header-rows: 1

   * - survivor
     - what changes
     - answer
   * - 1, level-2 mask
     - bit 2 of level-2 node 49 is inverted whenever the node opens or gains a child
     - new run ``test=tree``, fails on the mutant
   * - 11, voxel list read register
     - the register reloads from the bank every cycle, not only after a read
     - no legal stimulus, see below
   * - 16, lane 2 level-3 node register
     - the register loads the macro output every cycle, not only after a read
     - no legal stimulus, see below
   * - 24, level-5 read strobes
     - the registered strobes lose their reset
     - shown only by a reset of one edge, which needs scan mode; new run ``test=reset_scan``,
       fails on the mutant

Level-2 masks (survivor 1)
--------------------------

The draw lands in the mask register of node 49 alone (the ``$or`` of ``g_level2_node[49]``).
A wrong bit 2 there sets octant 2 in a node that has no such child, or clears it in a node whose
only child is octant 2, and it also moves the rank of every child above octant 2, so lookups
descend to the wrong level-3 node. Node 49 only exists in a tile with at least 50 distinct
level-2 prefixes, that is 50 occupied cubes of 64 voxels a side. Our random tiles are built
from boxes of at most 12 voxels a side around random centres and reach few of those cubes, and
no run caught a wrong mask there.

The new run ``test=tree`` sends four tiles that occupy all 64 level-2 nodes, so node n is prefix
n. The child masks rotate with the node number through octant 2 alone, one octant other than 2
(0, 1 and 3 to 7 in turn), octant 2 with one other, and all eight, and the rotation moves by one
node for each tile, so every node takes every kind. Each voxel sits at the corner of its octant
that faces the node's centre, so its 26 neighbors reach all eight octants of the node. Every
tile is followed by the counter check, which compares READS_LEVEL3 to READS_LEVEL7 exactly. A
tile has 192 voxels, and the run takes about 0.1 s. On the mutant::

    ERROR at 1170.369 ns: edge 1316 slot 0: pair (13, 145, 145) of lookup 3928 issued at edge 1288 never came out
    ERROR at 1509.198 ns: level-2 nodes, rotation 0, READS_LEVEL3: register 020 reads 00000dd1, expected 00000dce

Because another seed could draw another node or bit, we also inverted bit 2 in each of the 64
node registers, and each of the other seven bits in node 49, one at a time. ``test=tree`` alone
failed on all 71 copies and passes on the clean RTL.

Voxel list read register (survivor 11)
--------------------------------------

With ``read_pending`` stuck, the read register takes the selected bank's output at every edge.
A bank output changes only at the bank's own edges: at a read, whose word the register takes one
edge later in any case, and at a write, which returns the old word. Writes come only from the
build unit, up to the flush at A+4. The offset unit reads word 0 at A+5 and loads voxels 0 and 1
at A+7, and no code can be accepted from A to C+1, so during issue the banks only read. The
register is therefore always reloaded by a read after the last write and before its next use,
and no input sequence separates the mutant from the RTL. The check's proof cuts the macros out
and treats their outputs as free inputs that may change at any edge. Under that view the mutant
is observable, which fits its verdict of undecided.

Lane node register (survivor 16)
--------------------------------

With ``enter_read_q`` stuck, the level-3 node register of lane 2 loads the macro's output at every
edge. A lookup skips the read only when it shares its level-3 node with the lane's reference,
which is the lane's previous in-range lookup. That lookup read the same word, or skipped it for
the same reason, and an out-of-range lookup in between reads nothing. So the macro still holds
the word of the shared node, and the lookup's own slot selects the same node that the register
held. The macros are written only while a tile builds, and group 0 clears the reference, so the
first lookup of a tile that reaches a macro level reads it. The mutant's extra loads change the
register only while no live lookup uses it.

To back both arguments we ran a copy of the testbench with probes inside the design, outside the
repository because the bench may not reach into the design. For every lane and macro level, and
for the voxel list, it counted the edges where an extra load would have changed the register,
the uses where the mutant's value could differ (a live lookup that skipped the read, or a take by
the offset unit), and the uses where it did differ. Over the eleven bench runs and
``test=random`` with seeds 3 to 5:

.. list-table::
   :header-rows: 1

   * - register
     - edges where an extra load changes it
     - uses checked
     - uses that differ
   * - lane node registers, 4 lanes, levels 3 to 7
     - 3,120,581
     - 2,371,915
     - 0
   * - voxel list read register
     - 38,635
     - 31,838
     - 0

Both mutants also passed ``test=random`` with seeds 3 to 6 and ``test=tree``.

Read strobe reset (survivor 24)
-------------------------------

The level-5 strobes come from the lanes' ``read_q``, which the core reset clears at its first
edge. Without their own reset the strobe registers take those zeros at the second edge, and the
sum register and the counter are reset at both edges. The reset synchronizer holds the core
reset low for at least two ``clk`` edges after any ``rst_n`` pulse, even one with no edge inside
it, so the stale strobes never reach READS_LEVEL5. Only in scan mode, where ``rst_n`` drives the
core reset directly, can a reset last a single edge.

We showed this with a copy of the bench that resets the core twelve times in mid-issue of
150-voxel tiles, while the level-5 macros are read, and then compares the counters:

.. list-table::
   :header-rows: 1

   * - reset
     - clean RTL
     - mutant
   * - 9 ``clk`` cycles, the minimum
     - pass
     - pass
   * - 1 ``clk`` cycle
     - pass
     - pass
   * - pulse between two edges
     - pass
     - pass
   * - 9 cycles with ``scan_mode`` high
     - pass
     - pass
   * - 1 edge with ``scan_mode`` high
     - pass
     - fail: ``READS_LEVEL5: register 028 reads 00000001, expected 00000000``

``scan_mode`` is held low in functional use, so at first we added no test for it and listed the
survivor as a weakness. Because the specification defines the bypass (section Reset of the core),
the bench now has a run for it.

The new run ``test=reset_scan`` raises ``scan_mode`` a cycle before each core reset and lowers it
four edges after release, with ``scan_en`` low throughout. Ten resets hold ``rst_n`` low over
exactly one ``clk`` edge in mid-issue of 128-voxel tiles, at a random point of the cycle for both
edges of ``rst_n``. Each tile is made of 2 x 2 x 2 blocks across the centre of 16 random 16-cubes,
so the neighbors of every voxel lie in eight occupied 8-cubes and most lookups of all four lanes
read the level-5 macros. Nine more resets of one edge, two edges and nine cycles fall during
ingest, issue and drain of random 150-voxel tiles. Every reset is followed by the configuration,
a short tile and the counter check, which compares READS_LEVEL3 to READS_LEVEL7, TILE_COUNT,
ALARM_HOLD_CYCLES, TILE_VOXELS, ERRORS and STATUS with the model exactly.

We applied the stuck-at by hand to the level-5 instance of a copy of ``rtl/`` outside the
repository and built the bench on it as before. The run passes on the clean RTL and fails on the
copy at all ten mid-issue resets, with the first errors::

    ERROR at 1090.533 ns: scan-mode reset of one edge after 369 groups, READS_LEVEL5: register 028 reads 00000028, expected 00000025
    ERROR at 1540.533 ns: scan-mode reset of one edge after 60 groups, READS_LEVEL5: register 028 reads 00000065, expected 00000061

The stale strobes of all four lanes reach the counter, so it reads three or four too many. With
seeds 2 to 7 the run also passed on the clean RTL and failed on the copy, with 10 or 11 errors.

Results
-------

Bench run tb-1 and mutant run mutants-1, uncommitted work tree on top of commit ac471de, which
adds ``test=tree`` to the bench and to ``design.json``::

    PASS  bench        15 of 15 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 209 s
    90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8
     - tb-1 and mutants-1
   * - bench runs
     - 10
     - 11
   * - simulation time of all runs (s)
     - 3.08
     - 2.67
   * - first draw caught
     - 26 of 30
     - 27 of 30
   * - control draw caught
     - 20 of 20
     - 20 of 20
   * - proved equivalent
     - 2
     - 2
   * - survivors
     - 1, 11, 16, 24
     - 11, 16, 24

Mutant 1 is now caught by ``test=tree``, with the same first errors as on our hand-made copy.
Survivors 11 and 16 remain, because no legal stimulus shows them, and 24 remains as a weakness
that only scan mode could show. The gate-level simulation and coverage checks were not run with
the new bench entry.

Bench run tb-2 and mutant run mutants-2, ``make bench`` and ``make mutants`` with ``JOBS=4`` on
commit 35b601f, which adds ``test=reset_scan`` to the bench and to ``design.json``::

    PASS  bench        16 of 16 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 154 s
    93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - tb-1 and mutants-1
     - tb-2 and mutants-2
   * - bench runs
     - 11
     - 12, the most that the bench may have
   * - simulation time of all runs (s)
     - 2.67
     - 2.43
   * - first draw caught
     - 27 of 30
     - 28 of 30
   * - control draw caught
     - 20 of 20
     - 20 of 20
   * - proved equivalent
     - 2
     - 2
   * - survivors
     - 11, 16, 24
     - 11, 16

Mutant 24 is now caught by ``test=reset_scan``, and its
log in the mutant run starts with the same two errors as our hand-made copy. Survivors 11 and 16
remain, because no legal stimulus shows them. The coverage check, ``make coverage`` on the same
commit, passed with 486 of 486 lines and 218 of 218 branches. The gate-level simulation was not
run with the new bench entry.

ECO 1: DROOP_PEAK and ID version 2
==================================

Release 1.1 adds DROOP_PEAK at 0x038 and reads version 2 in ID. The 1.0 testbench and model
stay as they are, and ``eco/bench.patch`` turns copies of them into the bench of the patched
RTL. The patch applies to the bench after ``test=reset_scan`` and touches neither the RTL nor its
patch.

Bench and model
---------------

The model package gains the peak rule of the specification (section Droop peak) as a class,
with self-test cases for rising, equal and falling codes, codes that do not count and clears. The
bench drives it edge by edge. At each ``clk`` edge it takes the code and temperature code that
the sensor samples and, from the sensor's pin observation, whether the enable at its pin was
high, and two edges later it compares that code with the peak. A core reset sets the peak to 0
at every edge in which the core is in reset. All writes to the sensor inputs now fall between
edges, so that the bench and the sensor model always see the same code.

A word write to DROOP_PEAK raises the clear request at the ``hclk`` edge after its data phase,
and the fourth ``clk`` edge after that applies the clear. The bench predicts that edge exactly
when no clear transfer may still be open, which it assumes for 16 ``hclk`` cycles after any
clear request, error clears included, and after any core reset, because the core holds its
acknowledge in reset. A request that meets a ``clk`` edge, or may wait behind an open transfer,
has no known edge, so the bench tries every edge of a window of eight more ``hclk`` cycles and
requires them to agree. The runs hold the codes still where that happens. A core reset cancels
a clear whose request has risen, and a fabric reset at the request's edge drops it. DROOP_PEAK
is read once the peak has held for 17 ``hclk`` cycles, so the snapshot rule (at most 16 cycles
old) gives one value. Every counter check of the 1.0 runs now reads DROOP_PEAK too.

The bench may have twelve runs, and after ``test=reset_scan`` the 1.0 bench has twelve, so the
two new scenarios ride on existing runs. ``+then=NAME`` starts a second scenario once the first
has finished, from the state that it left, and the first keeps its own stimulus. Each scenario
can also run alone as ``+test=droop`` or ``+test=droop_resets``.

.. list-table::
   :header-rows: 1

   * - run
     - what the patch adds
   * - ``test=registers``
     - ID version 2, DROOP_PEAK reset value with the core in reset, 0x038 no longer unlisted
   * - ``test=alarm +then=droop``
     - rising, equal and falling codes with a temperature code that changes at every edge, so
       the peak's temperature code names the edge that was taken; random code sequences; a clear
       with a one-edge code from three edges before to three edges after the clear's edge, below
       and above the old peak; the enable falling during a rising ramp and rising during a
       falling one; codes and clears with the sensor disabled, and 0 until an enabled code above
       0; byte and halfword writes, an ERRORS write of bit 2, unaligned addresses and reads of
       every size; a peak clear next to an error clear in both orders, each acting once; both
       errors and the peak cleared with the request at each eighth of the ``clk`` cycle
   * - ``test=reset_core +then=droop_resets``
     - ``rst_n`` in mid-issue with the codes moving, DROOP_PEAK and SENSOR_READOUT read in reset
       and DROOP_PEAK read in the first ``hclk`` cycle after release; ``rst_n`` of the minimum
       length during ingest with a clear in the first cycle after it; ``rst_n`` with a clear
       open; ``ahb_hresetn`` in mid-issue with reads in the first cycle after it, which give 0
       while the core keeps its peak; ``ahb_hresetn`` during ingest with a clear in the first
       cycle after it; ``ahb_hresetn`` with a clear pending, which is dropped
   * - every run
     - DROOP_PEAK in each counter check

Checks seen to fail
-------------------

We gave each new check a wrong reference once, in scratch copies of the patched bench and model
outside the repository, and ran the two scenarios on the patched RTL with the simulator. Every
copy failed, and the clean bench passed:

.. list-table::
   :header-rows: 1

   * - reference changed to
     - an error that it gave on the patched RTL
   * - equal codes update the peak
     - ``codes equal to the peak: register 038 reads 00009a0d, expected 0000460d``
   * - codes count with the sensor disabled
     - ``sensor disabled during a rising ramp: register 038 reads 0000a510, expected 0000703f``
   * - a clear always gives 0
     - ``clear at code 0: register 038 reads 00000600, expected 00000000``
   * - the peak compares the code of one edge before
     - ``clear at code 0: register 038 reads 00000600, expected 00002b00``
   * - a clear acts one edge later
     - ``clear with code 20 at -3 edges from it: register 038 reads 0000620a, expected 0000870a``
   * - a core reset keeps the peak
     - ``after a core reset in mid-issue, DROOP_PEAK: register 038 reads 00006d2b, expected 0000b62c``
   * - a fabric reset keeps a pending clear
     - ``after a fabric reset with a clear pending, DROOP_PEAK: register 038 reads 00006e3f, expected 00005030``
   * - the read in reset made at once
     - ``DROOP_PEAK in core reset: register 038 reads 0000b62c, expected 00000000``
   * - the reads after ``ahb_hresetn`` made 20 cycles later
     - ``DROOP_PEAK reads 0000dd1d and 0000dd1d just after ahb_hresetn, expected 0 until the first snapshot``

So the reads in reset and after the fabric reset give 0 while the snapshot holds a peak. A core
reset that meets an open clear shows only in the bench's own bookkeeping, because the reset
clears the peak in any case (see the weaknesses below). This was done before the phase sweep of
the clears was added and before the bench kept its times in whole picoseconds.

Results
-------

All runs below are on the ECO's patched sources, ``make bench-eco``, ``make mutants-eco`` and
``make coverage-eco`` with ``JOBS=4``. Run eco-1 is commit 79d6e72, the first bench patch. Run
eco-2 is commit 56a5b25, which adds the phase sweep of the clears. The seed draws are
``signoff run signoff/nmb_eco1.toml --only mutants --seed N`` on the same sources.

::

    eco-2  PASS  bench        16 of 16 items passed, 119 s
    eco-2  PASS  mutants      2 of 2 items passed, 197 s
           93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    eco-2  PASS  coverage     3 of 3 items passed, 127 s
           lines 100 % (at least 90), 504 of 504 covered
           branches 100 % (at least 90), 229 of 229 covered

.. list-table::
   :header-rows: 1

   * - figure
     - tb-2 and mutants-2 (1.0)
     - eco-1
     - eco-2
   * - bench runs
     - 12
     - 12
     - 12
   * - simulation time of all runs (s)
     - 2.43
     - 2.64
     - 4.44
   * - first draw caught
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - control draw caught
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - survivors
     - 11, 16
     - 11, 16
     - 11, 16
   * - coverage, lines and branches
     - 486 and 218 of as many
     - 504 and 229 of as many
     - 504 and 229 of as many

The longest run is ``test=alarm +then=droop`` at 126 us simulated and 1.3 s, because each step
of the phase sweep needs a full tile for the overflow error. The default draw holds no mutant in
the peak logic itself. Its mutant on the sensor's clock is caught in the runs that carry the new
scenarios, but by the lookup latency check of their first part, not by a DROOP_PEAK check.

Other draws
-----------

Because the default draw has nothing in the new logic, we also ran seeds 2 and 3 on eco-1:

::

    seed 2  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
            85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    seed 3  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
            75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - seed, survivor
     - what changes
     - answer
   * - 2, 31
     - the clear transfer register drops bit 1 (overflow error) one ``hclk`` cycle after it is
       loaded
     - the phase sweep of eco-2; caught by ``test=alarm +then=droop`` in a new seed-2 draw on
       eco-2 (29 of 30, 17 of 20)
   * - 2, 104 and 3, 91
     - the core reloads the status snapshot while its acknowledge is high, or without a request
     - no output difference in simulation, see below
   * - 3, 12
     - the sensor's ``test_en`` pin stuck at 0
     - ``sns_test_en`` is held low in both modes, and the sensor model has no test behaviour
   * - 2, 10; 2, 94 and 106; 3, 98 and 100
     - an address bit of a level-6 macro, node registers loading on every edge (as 16), a build
       mask enable, and lane 0's ``read_q`` reset
     - release 1.0 logic that the ECO does not touch; not answered here

With the snapshot mutants the register file still copies a whole value at an ``hclk`` edge in a
zero-delay simulation, only a fresher one, and a fresher snapshot is within the rule that a read
is at most 16 ``hclk`` cycles old. What they break is the crossing's hold of the snapshot while it
is copied, which only real timing shows and which the sign-off crossing check judges from
structure.

On mutant 31 the new steps fail where the first ``clk`` edge after the request comes late in the
cycle, so that the core takes the transfer register after the ``hclk`` edge that drops the bit::

    ERROR at 111900.926 ns: clear of both errors at phase 6: ERRORS reads 00000002, expected 0
    ERROR at 126648.426 ns: clear of both errors at phase 7: ERRORS reads 00000002, expected 0

Mutant 100 of seed 3 takes away a reset in lane 0 that, like survivor 24, matters only at a reset
of one edge. ``test=reset_scan`` did not catch it, so its single-edge resets may not meet a lane-0
read at the right stage. We did not look further, because the lanes are release 1.0 logic.

Weaknesses
----------

- A core reset that meets an open clear clears the peak in any case, so only the bench's own
  bookkeeping and the exact edge of the next clear show that the clear closed without acting.
- The clear written in the first cycle after ``rst_n`` has no known edge, because the core holds
  the clear acknowledge in reset, so that step holds the code and temperature still and checks
  only the outcome.
- The specification does not say whether a code driven in the two edges before a core reset of
  fewer than nine cycles can count after release. The bench follows the text literally (a code
  counts when the enable at the pin was high at its edge), and no run reads the peak before a
  later code makes both readings agree, so this case is not tested.
- The twelve-run limit is reached, so ``test=alarm`` and ``test=reset_core`` appear in the ECO's
  list only with their second scenario.
- The gate-level simulation was not run with the patched bench.
