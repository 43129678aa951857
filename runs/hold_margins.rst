Hold margins by stage
=====================

The tree stage and the global route stage repair hold on wire estimates, and the repair on the
extracted routed wires (flow/route_repair.tcl) repairs it again. In 1.0 and 1.1 the first two
used a margin of 20 ps, taken from the worst loss between the tree's estimate and the routed
wires (runs/route_repair.rst). That margin pads every endpoint by the worst error of the
estimate, and most of the 3,873 hold buffers of 1.1 came from it: 2,200 after the tree and 1,438
at global route, against 235 on the extracted wires.

Method
------

scripts/hold_slacks.tcl writes the hold slack of every register and macro input of one layout
with three parasitic models: the placement estimate (the tree stage's), the global-route
estimate and the extracted SPEF of the final layout. The netlist is the same in all three, so
the difference is the error of the estimate alone. scripts/hold_loss.py compares them class by
class for the endpoints whose extracted slack is below 60 ps. A positive loss means that the
estimate was optimistic.

Results
-------

Run hold-loss-1.0 on the 1.0 final layout (rebuilt byte for byte at commit 482b5fd) and hold-loss-1.2 on the first routed
1.2 layout (layout of 482b5fd, SRAM advance two buffers). Figures in ps.

.. list-table::
   :header-rows: 1

   * - layout, estimate
     - class
     - endpoints
     - most pessimistic
     - median
     - 99th percentile
     - most optimistic
   * - 1.0, tree
     - all
     - 15,193
     - -15.3
     - 0.4
     - 28.3
     - 52.0
   * - 1.0, global route
     - all
     - 15,193
     - -26.9
     - 0.1
     - 16.0
     - 43.8
   * - 1.2, tree
     - all
     - 14,730
     - -14.4
     - 0.4
     - 21.7
     - 62.0
   * - 1.2, global route
     - all
     - 14,730
     - -40.2
     - 0.1
     - 23.2
     - 46.4
   * - 1.2, tree
     - SI, same leaf
     - 6,641
     - -9.0
     - 0.1
     - 5.7
     - 12.4
   * - 1.2, tree
     - SRAM inputs
     - 2,011
     - -14.4
     - 5.9
     - 27.6
     - 51.4
   * - 1.2, global route
     - SRAM inputs
     - 2,011
     - -40.2
     - 7.6
     - 33.9
     - 46.4

The estimates err by up to 62 ps on the optimistic side, mostly at SRAM inputs and on data
paths across clock leaves, and by up to 40 ps on the pessimistic side. No single margin makes an
estimate safe: 20 ps was too small for the worst SRAM input and far too large for the median
endpoint.

On the released 1.2 layout (``make r12-hold-loss``, layout of b0f779e, rebuilt byte for byte
after commit 2731839) the most pessimistic errors are -18.0 ps for the tree's estimate (a data
endpoint) and -28.1 ps for global route's; the shift paths on one leaf err by at most 12.2 ps.

Margins of release 1.2
----------------------

- After the tree: -15 ps. An endpoint whose estimated slack is below the most pessimistic
  error (-15.3 ps on 1.0, -14.4 ps on the first 1.2 layout) fails on the routed wires for
  certain, so the buffers added there are needed in any case. On the released layout that
  error is -18.0 ps, so an endpoint estimated between -18 and -15 ps may have been padded
  without need; the tree stage added 35 hold buffers in all there.
- At global route: -40 ps, from the most pessimistic error on 1.2 (-40.2 ps; -26.9 ps on 1.0).
- On the extracted routed wires: 10 ps, as in 1.0. That repair's figures were within 3.8 ps of
  sign-off's (runs/route_repair.rst), and the final 1.2 run gives hold +12.3 ps at the fast
  corner in the flow against sign-off's figure in runs/r12.rst.

The margins were not lowered to reach a count. Each follows from the measured error of its
stage, and the last stage, whose error is smallest, does the repair that the earlier ones
leave. Whole classes would allow finer margins (shift paths on one leaf err by at most 12.4 ps
at the tree), but the repair takes one margin for every endpoint.

Unchecked
---------

The errors were measured on two layouts only, and the classes are those of
scripts/hold_slacks.tcl. A layout whose estimates err further would still be repaired on the
extracted wires, with more buffers there.
