Static drop on VSS
==================

The first whole sign-off runs left the static drop on ``VSS`` at 3.27% against the 3% limit,
with the worst pins in the middle band of channels 6 and 7. Wider M9 straps (1.96 um instead
of 1.6, grid-1) had given 3.25%, and M9 pairs every 8 um (grid-2) had fixed ``VSS`` but left
``VDD`` at 8.6% in the west logic. We broke the drop down by layer before changing the grid
again.

Breakdown
---------

``make ir-breakdown`` (scripts/ir_breakdown.py) solves the grid of one net with the sign-off
run's instance power, the stated macro power and the feed points of signoff/nmb.toml, once as
it is and once with each layer group at a thousandth of its resistance. The difference at a
pin is the share of its drop that the group carries. The platform's tech LEF has no
resistances, so the script takes them from the platform's RC values (M8 and M9 at M7's sheet
resistance, 0.40 ohm a square, which is what the sign-off analysis uses too). Its baseline
gave 22.76 mV on ``VSS``, the sign-off figure, on the layout of commit fd87978 (run ir-0:
``signoff run --only power,ir``).

Worst ``VSS`` pins, run ir-0::

    instance                        x        y   drop   rail  stack     m8     m9
    clkbuf_5_33_0_clk          290.28    84.24  22.76   7.55   6.64   4.16  10.19
    FILLER_200_4202            231.39    90.72  22.48   8.10   4.58   4.52  12.52

The worst pin is the first cell of a row at the west end of channel 7. The channel's rows
(x 289.94 to 307.32) had one pair at their centre, so every rail was fed from a single ``VSS``
stack at x 300.6, 10.7 um of M1/M2 rail away from the row end, and that one strap carried the
whole channel's current to the M8 crossings. Rail, stack and M9 shares all come from the same
fact: one stack a rail and one strap a channel. M8 carries the smallest share, so the denser
M8 mesh (more row bands, or rows under the straps) was not tried.

Fix
---

- Over the rows, each region gets as many M9 pairs as fit at an 8 um pitch (``POWER_M9_PITCH``,
  rounded down instead of to the nearest count). Every channel now has two pairs, and no row
  end is more than 6.5 um from a stack of its net.
- The grid script counts the straps that it asked for against those in the database, by net
  and layer, and stops with FLW-0144 when one is missing. Pitches below pair width plus
  spacing stop it too (FLW-0145).

The count explains grid-2. With its spacing (nearest count at 8 um, so 7.6 um in the west
logic) the floorplan now stops::

    [INFO FLW-0143] VDD M9 straps: 32 in the database, 36 asked for.
    [ERROR FLW-0144] 4 straps are missing from the grid: VDD M9 at 13.708, VDD M9 at 21.300,
    VDD M9 at 28.892, VDD M9 at 36.484.

Results
-------

Run ir-1 is commit b799045, flow and ``signoff run --only power,ir`` (the layout is byte for
byte the one the main flow builds at that commit).

.. list-table::
   :header-rows: 1

   * - figure
     - ir-0 (fd87978)
     - ir-1 (b799045)
   * - ``VSS`` drop
     - 3.25% (22.8 mV)
     - 2.35% (16.5 mV)
   * - ``VDD`` drop
     - 2.83% (19.8 mV)
     - 1.76% (12.3 mV)
   * - ``VDD_SNS`` drop
     - 0.42% (2.92 mV)
     - 0.42% (2.92 mV)
   * - M9 straps, ``VDD`` / ``VSS``
     - 30 / 29
     - 35 / 34
   * - global route overflow (tracks)
     - 2
     - 10
   * - router violations
     - 0
     - 0
   * - setup after repair at global route, flow's estimate (ps)
     - +91.5
     - +79.5

The worst ``VSS`` pin of ir-1 is ``g_lane[3].u_lane.tag_pipe[82]`` (174.34, 49.14) in
channel 5, whose only ``VSS`` strap runs over the sensor. There M9 carries 10.7 of its
16.5 mV, the rails 5.0, the stacks 3.1 and M8 3.2. The worst ``VDD`` pin is at (129.55, 83.43)
in channel 4, with 6.2 mV in the rails.

Channel 5
---------

With the new clock tree and the post-route repair (sign-off run 6, commit 317517e) the ``VSS``
drop rose to 2.93%, 20.5 mV at ``clkbuf_5_11__f_clk`` (172.91, 53.46), at the west row ends of
channel 5. The breakdown there (run ir-6, on that run's layout and power)::

    instance                        x        y   drop   rail  stack     m8     m9
    clkbuf_5_11__f_clk         172.91    53.46  20.50   9.11   3.20   3.30  10.53

Channel 5 still had one ``VSS`` strap, over the sensor at x 183.4, because the sensor leaves
no room for a pair beside it, so its west row ends drew ``VSS`` over 11 um of rail. The grid now
puts ``VDD`` at both edges of the channel, ``VDD_SNS`` over the sensor's centre, and ``VSS`` on
either side of it at 177.03 and 184.90, 3.9 um from their neighbours. The sensor's ``VSS`` and
``VDD_SNS`` pins are M4 stripes across its whole width, so both nets still reach it.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 6 (317517e)
     - ir-2 (4c79cf1)
   * - ``VSS`` drop
     - 2.93% (20.5 mV)
     - 2.49% (17.4 mV)
   * - ``VDD`` drop
     - 2.04% (14.3 mV)
     - 1.99% (13.9 mV)
   * - ``VDD_SNS`` drop
     - 0.42% (2.92 mV)
     - 0.27% (1.87 mV)

Run ir-2 is ``signoff run --only power,ir`` on the layout of 4c79cf1. The worst ``VSS`` pin
moved to the west row ends of channel 7 (``clkbuf_leaf_8_clk``, 290.57, 63.18). No point of a
rail is now more than 8 um from a stack of its own net (7.9 um on ``VDD`` in channel 5, 6.9 um
on ``VSS`` in the output unit's rows).

Not checked here: the drops rest on the SRAMs' typical-only Liberty, the stated macro power and
the assumed feed points, so they are estimates. Current density is not judged (the kit states
no limit).
