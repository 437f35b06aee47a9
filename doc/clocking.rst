Clock trees
===========

The engine has two clocks. ``core_clk`` runs at 900 MHz (1.111 ns) in the
``func`` mode and ``ring_clk`` at 100 MHz, asynchronous to it. Both trees
are built in the flow's clock tree stage of each level, after placement,
and every clock net must keep its transition within 60 ps at SS with the
aging derate. This chapter describes the trees of the slice and of the
top, how they are balanced against each other, and on which layers their
trunks run.

Trunks and leaves
-----------------

Each clock net is classed by its level in the tree. A net that drives a
clock buffer, an inverter, a clock gate or the clock pin of a hardened
slice is a trunk. A net that drives only register and memory clock pins is
a leaf. Trunks run on two layers of their own, and may leave them only for
the via stack down to a pin.

.. list-table::
   :header-rows: 1

   * - level
     - trunk layers
     - leaf layers
     - wire model for the tree
   * - ``sqe_slice``
     - M5 (vertical), M6 (horizontal)
     - M2 to M6
     - ``set_wire_rc -clock -layer M5``
   * - ``sqe_top``
     - M6 (horizontal), M7 (vertical)
     - M2 to M7
     - ``set_wire_rc -clock -layer M7``

The routing stage passes the trunk layers to the global router with
``set_routing_layers -clock``. The router applies that range only to clock
nets that drive no register clock pin, and it counts a slice's clock pin
as one, since the slice's timing view has clock-to-output arcs. A trunk
that also drives such a pin (the net from a top buffer to a slice clock
pin) therefore gets its route guides replaced after global routing: an L
on the two trunk layers from the driver to each load, and a via stack at
each pin.

The detailed router still steps trunks down to a lower layer, between two
tracks at the edge of its work regions and around blocked stretches, even
with no other net in its way (282 of 294 shapes stayed when the slice's
trunks were routed alone). The routing stage therefore routes the trunks
first, in rounds, before any other net:

1. Every other net's guides are set aside, and obstructions bar the layers
   below the trunk pair, except a window 0.8 um around each trunk pin for
   its via stack, and the layers above it.
2. The router routes the trunks alone, and the trunk report lists those
   that still left their layers. Those lose their wires.
3. Later rounds route them again while the good trunks are held as special
   nets. Trunks whose guides cross each other's pin windows go in separate
   rounds, since routed together they repeat the same steps.
4. Every trunk is then held as a special net, its wire copied into special
   wires, and the router routes all other nets around them.
5. The trunks become regular nets again, with their own wires, since
   extraction reads only regular wires.

A round whose trunks keep router violations, or a trunk still off its
layers after eight rounds, is left to the full route, and the trunk report
lists it. On the slice's tree of slice-route-3, five rounds left no trunk
off its layers, and the full route around them ended with no violation.

``scripts/clock_trunk_report DATABASE`` checks a routed database. It walks
each clock from its port through buffers, inverters and clock gates,
classes every net as above, and judges every trunk wire, patch and via off
the level's pair. A buffer whose output drives nothing is a dummy load of
the tree builder and counts as a register here.

Below the trunk layers the report allows via stacks and nothing else. A
stack starts with a via that lands on a pin of the net and climbs one layer
at a time to the lowest trunk layer. Each via must touch the one below it
on the layer that they share, so a stack can step aside by less than one
landing per layer, as the router's access vias do. A wire or patch below
the trunk layers is allowed only as the landing of a stack via. It must
touch that via, and the landing that it makes must not run past the vias'
own metal, or past the layer's minimum area at its width if that is longer,
by more than half the layer's wire width. The router's minimum-area patches
overshoot by a few nanometres, which that margin covers. Every other shape
is outside: a wire between two pins, a jog inside a stack, a trunk segment
on a lower layer, and any via that does not reach from a pin to the trunk
layers. Shapes above the trunk layers are always outside.

The report prints one line per trunk net, with up to ten of its outside
shapes, then a table of the shapes off the trunk layers by layer and a
summary. It exits with 1 on any shape outside or any unrouted trunk, and
with 2 when it cannot read the database or its wires.

.. list-table:: Columns of the layer table
   :header-rows: 1

   * - column
     - contents
   * - ``stack shapes``
     - vias of pin stacks, counted on their cut layer, and their landings
   * - ``stack um``
     - wire length of those landings
   * - ``outside shapes``
     - every other shape on the layer
   * - ``outside um``
     - wire length of the outside wires

Patches and vias count as shapes but add no length. ``make trunk-report``
runs the report on both finished levels and then on a copy of the slice in
which one trunk has been moved to M3 (``tests/cases/clock_trunk_on_m3.py``),
where it must fail.

The route and the ECO passes choose the trunks that they route again with
``flow/scripts/trunk_offenders``, which reads the wires in the same way but
leaves out shapes below the trunk layers that stay within 1 um of a pin of
the net and are at most 2 um long. Routing a trunk again for such a jog
gives the same jog, so the flow takes up only trunks that run off their
layers between pins. The report above counts every such jog.

``make trunk-report-fixtures`` needs no layout and is one of the landing
checks. ``tests/cases/clock_trunk_fixture.py`` draws a small database from
the kit's technology and cell LEFs, with a BUFx12f root, four BUFx8 leaves
and an M5-M6 trunk reached through full stacks from M1. The good fixture
must pass. Each bad one must fail, with its planted wire listed as outside.

.. list-table:: Trunk report fixtures
   :header-rows: 1

   * - fixture
     - contents
     - result
   * - ``good``
     - clean stacks, one with a minimum-area patch on M2 and one with VIA45
       stepped 24 nm aside on M4
     - pass
   * - ``hop``
     - a 0.648 um M2 wire from one leaf's A pin to the stack of the leaf
       that abuts it, in place of its own stack
     - fail
   * - ``m4``
     - a 4.32 um M4 run from a leaf's pin to another leaf's stack
     - fail
   * - ``jog``
     - a 0.3 um M3 jog inside one leaf's stack
     - fail

Slice tree
----------

``core_clk`` enters on M6 at the middle of the spine edge and ``ring_clk``
on M5 beside it. The stage first deepens the M6 pin to 0.288 um, since a
pin one wire width deep on an edge that its layer runs along leaves the
router no legal via. The depth is nine times M6's minimum width, because
the deck bars an even multiple (M6.W.3 at 0.256 um). The tree builder then makes an H-tree from each port:
clusters of up to 20 registers within 40 um, leaf buffers of BUFx8 and
branch buffers of BUFx12f, all SLVT. The buffers that the port drives are
moved 5 um inside the pin, so that the wire from the pin is driven by a
clock buffer and not by the weak driver outside the port.

The clock gates (``ICGx1``, one per gated group, 38 in the slice) are
sinks of a tree of their own, which the tree builder balances against the
register tree with delay buffers. Each gated net gets its own tree below
its gate. The root buffer of each gated tree is moved next to its gate,
since the tree builder puts it among the gated registers and leaves the
weak gate with the whole wire. ``ring_clk`` gets a small tree of its own
for the ring node and the ring-side flops.

Two repairs then hold every clock net to 50 ps at SS, which leaves 10 ps
for the routed wires. A buffer whose net is slower is sized up a step at a
time, up to BUFx24. A net that stays slower has a wire too long for any
driver, so its loads are cut in two halves across the longer side of
their box, and each half gets a BUFx12f at its middle. That adds one level
below the net, so the registers of a split net come about 25 ps later than
their neighbours.

The tree builder balances the gated trees against the free one coarsely,
and the moves and splits above shift them further. The stage therefore
measures, at SS, the registers below each clock gate and then below each
leaf buffer, and puts BUFx4 buffers ahead of any whose registers arrive
more than 12 ps before the clock's mean, up to six each. Late branches
stay as they are. On the first four-context tree this raised the earliest
register from 203 to 218 ps and cut the spread from 92 to 70 ps at SS.

Memory leaves
~~~~~~~~~~~~~

The eight ``fakeram_256x64`` clock pins (25 fF each) are detached before
the tree is built. The tree builder would otherwise give them a tree of
their own, clocked well before the registers. Once the register tree
exists, each memory gets its own buffer placed in the channel beside its
clock pin, and that buffer is fed from the net that feeds a nearby leaf
buffer, so the memory sits one buffer below the same branch point as its
neighbouring registers. The three nearest feeds and five buffer sizes
(BUFx6f to BUFx16f) are tried. The one kept brings the memory's clock
closest to its target at SS while every pin on the changed nets stays
within 50 ps. Where none lands within 10 ps of the target, a relay buffer
(BUFx8 or BUFx12f) halfway to the pin is tried as well, fed from the same
net or from any of the six levels above it. After legalization the stage
fails if a memory buffer ended more than 10 um from its pin.

The target is 60 ps before the mean register arrival. The memory's hold
time is 50 ps, the largest of any endpoint, and its write inputs come
straight from registers. Clocked with its registers, every one of its 74
inputs needed hold buffers (the worst missed by 85 ps at FF). Clocked
early, the write inputs give up setup slack they do not need, and the read
path, whose 218 ps access time binds, gains the same amount. The relays
do not always reach that far, and on the first tree the memories landed
between 188 and 261 ps against a target of 176 ps.

A memory never hangs on a shared leaf. A leaf of 20 registers is already
loaded to its transition budget, and 25 fF more would break 60 ps.

Top tree
--------

The top builds its trunks itself and leaves only the local trees to the
tree builder. Each clock rises from its south pin (``core_clk`` on M7 in
the middle channel) to the spine, splits west and east to the middle of
each half, and then to the middle of each column, with a BUFx16f at least
every 80 um. At the split in each half, each column's run starts from a
BUFx16f of its own: one BUFx24 driving both runs saw 155.8 um of wire and
70.6 ps (``core_clk``) and 74.3 ps (``ring_clk``) at SS, over the 60 ps
limit. The H is symmetric about the middle channel, so the four
column taps of ``core_clk`` see the same insertion delay.

Each column tap drives the two slice clock pins of its column and a local
root for the top's own registers. A slice pin is driven by its own BUFx12f
placed 2 um outside the slice, on the spine side. The top's registers and
clock gates go to the local root of the nearest column, and the tree
builder makes a tree below each local root and below each clock gate.

Balancing against the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers inside a slice are clocked later than its pin by the slice's
own insertion delay. The top reads it from the slice's slow timing view,
midway between its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and counts each slice's registers at the arrival at its pin plus that
delay. The top's registers are counted at their mean arrival by column.
Every group that comes earlier than the latest one by more than 5 ps gets
BUFx4 pad buffers at the head of its branch, between the column tap and
either the local root or the slice's pin buffer, until the difference is
below half a pad buffer.

Checking the trees
------------------

``scripts/clock_report LEVEL DATABASE [--spef FILE]`` times a database at
SS and at FF, one corner a session, and prints for each clock the number
of registers, their shortest, mean and longest arrival, the spread, the
worst transition anywhere on the tree, the arrival at every macro clock
pin, the setup and hold skew from ``report_clock_skew`` and the
utilization.

At SS it also judges every clock net, from the clock port to the register,
macro and block clock pins, against the clock transition limit of the
derived limits (60 ps). It reads the slew at the driver and at every load
of each net, lists the nets over the limit with their driver, fanout, span
and capacitance, prints ``FIGURE clock_slew_over_limit`` and
``FIGURE clock_slew_worst_ps``, and exits with a failure when any pin is
over. ``make clock-report-selftest`` swaps the largest leaf buffer of the
finished slice for the smallest buffer and expects the report to fail on
that leaf.

Measured trees
--------------

The numbers below are from ``scripts/clock_report`` on the tree stage's
``tree.odb`` (after the tree, before timing repair), with parasitics
estimated from placement on the clock wire model. The slice is the placed
slice of the current netlist. The top was built on a placed top of the
current top netlist, with timing views of an earlier, smaller slice, so its
slice latency (81 ps) is not that of the real slice.

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - registers
     - insertion, min / mean / max (ps)
     - worst transition (ps)
   * - slice, ``core_clk``
     - SS
     - 6,787
     - 203 / 238 / 295
     - 70.7
   * - slice, ``core_clk``
     - FF
     - 6,787
     - 129 / 153 / 193
     - 69.5
   * - slice, ``ring_clk``
     - SS
     - 97
     - 52 / 58 / 62
     - 47.6
   * - top, ``core_clk``
     - SS
     - 7,486
     - 316 / 341 / 423
     - 49.1
   * - top, ``core_clk``
     - FF
     - 7,486
     - 211 / 226 / 277
     - 43.0

In the slice, the eight memory clock pins land between 247 and 326 ps at
SS against a register mean of 238 ps. The memories of this placement have
no leaf buffer within 50 um, so each is fed through a relay from the level
above, which leaves them 9 to 88 ps late. One net
(``clknet_2_3_0_core_clk_regs``) stays at 70.7 ps, since a relay joined it
after the nets were sized and split.

At the top, the eight ``core_clk`` slice pins arrive within 3.6 ps of each
other (249 to 253 ps at SS), and each slice branch took two BUFx4 pads
(45 ps) to meet the top's registers.

Open points
-----------

- The slice's memory leaves assume a leaf buffer close to each memory. A
  placement that keeps the channels' north ends empty needs a memory
  branch of its own from a higher level, with repeaters, and balancing by
  pads as at the top.
- Splitting slow nets adds a level below them, which widens the spread
  (92 ps in the slice). The tree builder's own gated trees leave 17 to 19
  nets over 50 ps, all wire-limited.
- Routing the trunks first adds about an hour of trunk rounds to the
  slice's routing stage, most of it pin access, which runs again each
  round.
