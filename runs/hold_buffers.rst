Hold buffers by cause and stage
===============================

The layouts of release 1.0 and ECO 1 hold 3,873 hold buffers each, about one in nine placed
cells. Release 1.2 is to have at most 1,936, half of that. Before changing the flow we counted
where the buffers sit and which stage put them there, with a check that fails above the bound.

Count
-----

``make hold-buffers`` (scripts/hold_buffers.py) reads the final DEF and the DEFs of earlier
stages. The stage DEFs are written by the router from ``4_cts.odb``, ``5_1_grt.odb`` and
``5_3_fillcell.odb`` of the results folder ``HOLD_BUFFERS_RESULTS`` (1.0's by default).
``HOLD_BUFFERS_DEF`` names the final DEF, ``HOLD_BUFFERS_STAGES`` the stages in flow order as
``name=DEF``, and ``HOLD_BUFFERS_MAX`` the bound. ``make hold-buffers-eco`` runs it on
ECO 1's final DEF with 1.0's stages and the ECO as a fourth stage. Each run writes its table as
TSV to ``build/hold_buffers/``.

A hold buffer is an instance whose name begins with ``hold``, the name that the flow's hold
repair gives every buffer it adds. Each is classified as follows:

- Its output net is followed through further hold buffers to the pins beyond them. These
  are its sinks. Other buffers and inverters count as logic and are not followed.
- It is ``SRAM pin`` if any sink is a pin of a ``fakeram*`` macro, ``scan SI`` if every
  sink is the SI pin of a scan flop, ``functional`` if every sink is a D pin or another logic
  input, ``mixed`` if the sinks are SI pins and logic inputs, and ``other`` otherwise (ports,
  no load).
- Its stage is the first stage whose DEF holds an instance of its name. A buffer found in no
  stage DEF counts for a stage named ``final``.

The script fails on a file it cannot read, a section that is missing or whose count differs
from its header, a connection that it cannot parse, a DEF without ``END DESIGN`` and a DEF with
no components. It also counts every SI connection by clock leaf (below), and the functional
buffers whose sink is a buffer or an inverter that feeds SI or SRAM pins.

Results
-------

Run hold-1 was ``make hold-buffers`` and ``make hold-buffers-eco`` on commit 4bbf315, on copies
of the 1.0 and ECO 1 result folders of release 1.1. The databases were taken as they were (make
was told with ``-o`` not to rebuild them), and the stage DEFs were written by the rule. Both
runs ended in::

    FAIL  3,873 hold buffers, bound 1,936

.. list-table:: Hold buffers added, by cause and stage
   :header-rows: 1

   * - cause
     - tree (``4_cts``)
     - global route (``5_1_grt``)
     - routed wires (``5_3_fillcell``)
     - ECO 1
     - 1.0
     - 1.1
   * - scan SI
     - 1,508
     - 521
     - 24
     - 0
     - 2,053
     - 2,053
   * - SRAM pin
     - 594
     - 760
     - 134
     - 0
     - 1,488
     - 1,488
   * - functional
     - 91
     - 138
     - 73
     - 0
     - 302
     - 302
   * - mixed
     - 7
     - 19
     - 4
     - 0
     - 30
     - 30
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 2,200
     - 1,438
     - 235
     - 0
     - 3,873
     - 3,873

The stage DEFs held 2,200, 3,638 and 3,873 hold buffers, the counts we had taken in 1.0. No
buffer was added after ``5_3_fillcell`` (its DEF equals ``final.def`` byte for byte), none was
removed by a later stage, and no name left a stage and came back. ECO 1 added 248 cells and
removed 61, none of them a hold buffer, so the two releases have the same buffers.

Scan SI makes up 53% of the count and SRAM pins 38%. Most scan SI buffers come from the repair
after the tree, and the largest share of the SRAM buffers from the repair at global route. Of the 302 functional
buffers, 121 feed an SRAM pin through one inverter or buffer and 8 sit between a ``scan_in``
port and its input buffer, so the SRAM and scan shares are somewhat larger than the table
shows.

Removing every scan SI buffer would leave 1,820, under the bound. The SRAM and functional
buffers alone are then 1,790, so little room is left for new ones.

Scan SI and clock leaves
------------------------

Every SI pin of the 1.0 layout was traced back, past buffers and inverters, to the flop that
drives it, and the two flops' CLK nets were compared. A hold buffer on the connection takes the
connection's kind. The lines of run hold-1 on 1.0::

    scan flops         7,756 on 290 clock leaf nets
    scan SI connections, buffered of all  different leaves 1,069 of 2,831  from a port 16 of 16  other source 0 of 2  same leaf 899 of 4,907
    scan SI buffers    different leaves 1,109  from a port 46  same leaf 898

.. list-table:: SI connections of release 1.0
   :header-rows: 1

   * - launch and capture flops
     - connections
     - with a hold buffer
     - scan SI buffers
   * - on the same leaf net
     - 4,907
     - 899 (18%)
     - 898
   * - on different leaf nets
     - 2,831
     - 1,069 (38%)
     - 1,109
   * - driven from a ``scan_in`` port
     - 16
     - 16
     - 46
   * - other driver
     - 2
     - 0
     - 0

So at most 1,109 of the 2,053 scan SI buffers can come from skew between leaves, and 898 sit
between flops on the same leaf, where no tree skew exists. A connection across leaves gets a
buffer about twice as often as one within a leaf. Removing only the buffers across leaves would
leave 2,764, above the bound. ECO 1 has the same buffers and the same buffered connections. Its
47 added flops (7,803 on the same 290 leaf nets) brought 37 connections within a leaf and 10
across leaves.

Bad inputs
----------

We saw the script fail on bad inputs, each ending with exit 1 (commit 4bbf315)::

    $ python3 scripts/hold_buffers.py --max 3872 build/flow/results/asap7/nmb/base/final.def
    FAIL  3,873 hold buffers, bound 3,872
    $ python3 scripts/hold_buffers.py build/hold_buffers/truncated_nets.def
    FAIL  build/hold_buffers/truncated_nets.def: 23266 of 36743 NETS read
    $ python3 scripts/hold_buffers.py build/hold_buffers/truncated_components.def
    FAIL  build/hold_buffers/truncated_components.def: 47353 of 93092 COMPONENTS read
    $ python3 scripts/hold_buffers.py build/hold_buffers/no_components.def
    FAIL  build/hold_buffers/no_components.def: no COMPONENTS section
    $ python3 scripts/hold_buffers.py build/hold_buffers/zero_components.def
    FAIL  build/hold_buffers/zero_components.def: no components
    $ python3 scripts/hold_buffers.py build/hold_buffers/bad_connection.def
    FAIL  build/hold_buffers/bad_connection.def:360057: connection of _07557_ not parsed: ( hold5951 A extra )
    $ python3 scripts/hold_buffers.py build/hold_buffers/missing.def
    FAIL  cannot read build/hold_buffers/missing.def: [Errno 2] No such file or directory: ...
    $ python3 scripts/hold_buffers.py --stage cts=build/hold_buffers/truncated_nets.def build/flow/results/asap7/nmb/base/final.def
    FAIL  build/hold_buffers/truncated_nets.def: 23266 of 36743 NETS read

The truncated files are the first 600,000 and 50,000 lines of 1.0's ``final.def``. The others
are that DEF with its COMPONENTS section taken out, with an empty one (``COMPONENTS 0``), and
with a third word in the first connection of ``hold5951``. With ``--max 3873`` the same DEF
gave ``PASS  3,873 hold buffers, bound 3,873`` and exit 0.

Failed or unchecked
-------------------

- ``make hold-buffers`` fails on both released layouts, as it should until release 1.2 meets
  its bound. It is not part of ``make ci`` or ``make signoff``.
- The count rests on instance names. A hold buffer renamed by a later step, or a buffer that the
  repair added under another name, would be missed. The script does not check cell types. In
  1.0 the hold buffers are 3,455 BUFx2 and 418 BUFx4 cells, counted from the DEF by hand.
- The leaf comparison uses the nets on the CLK pins only. It does not time anything: clock
  arrival, skew and the hold slack of each SI connection were not read, and two leaves can have
  the same arrival. Whether the same-leaf buffers come from short clock-to-SI paths at FF or
  from the 20 ps margin of the repair after the tree was not tested.
- The classification stops at the first cell that is not a hold buffer. Paths through other
  buffers and inverters are only counted one cell deep.
- ``make hold-buffers-eco`` and the stage rule were run with the databases held as they were, and
  not from a clean checkout, where make would rebuild the layouts first.
