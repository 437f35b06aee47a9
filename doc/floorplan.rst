Floorplan and power
===================

The engine is one top of 2:1 with eight hardened slices in two rows of
four. Each slice is a square with its eight CMB macros along the edge away
from the spine, and all its pins on the edge that faces the spine. This
chapter derives both outlines from the synthesized areas, and gives the
macro array, the channels, the pin edges and the supply grids. The numbers
below are those of the current netlists. The flow derives them again on
every run, so when the area changes, you get new outlines and channels
without editing anything.

Slice outline
-------------

The slice starts at 54% utilization, counted as the synthesized cell area
plus the macros over the outline. The side is rounded down to 2.16 um, the
smallest step that is a whole number of rows (0.27 um) and of M4 tracks
(0.048 um), so that the macros, which sit on the M4 track grid, end flush
with the north edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 10,669 um2
   * - macros, 8 x 16.72 x 42.0 um
     - 5,618 um2
   * - side, sqrt(16,287 / 0.54) = 173.7 um, rounded down to 2.16 um
     - 172.80 um
   * - starting utilization
     - 54.5%

The floorplan keeps the synthesized cell area in the database, and the
floorplan check tests the outline's starting utilization from it. The
outline, 29,860 um2, is the specification's die-area goal. Release 1.1's
5,817 um2 of cells gave 144.72 um.

The core stops one row short of the north and south edges. The outer rails
then keep their vias inside the die, and the macros, which are placed by
odb rather than by ``place_macro``, still end flush with the die edges.

Macro array
-----------

The macros form a 2 x 4 array: rows are banks 0 and 1, columns are lanes 0
to 3, and bank 0 is the row at the north edge. A macro has all its pins on
its own west edge, so columns 0 and 2 are mirrored (``MY``). Each pair of
columns then faces a logic channel, and the backs of columns 1 and 2 meet
in the middle with a gap of 2.16 um. The same gap separates the two banks.

.. list-table::
   :header-rows: 1

   * - lane
     - x (um)
     - orientation
     - pins face
   * - 0
     - 0.00
     - ``MY``
     - west channel
   * - 1
     - 68.60
     - ``R0``
     - west channel
   * - 2
     - 87.48
     - ``MY``
     - east channel
   * - 3
     - 156.08
     - ``R0``
     - east channel

Bank 0 lies at y = 130.80 um and bank 1 at y = 86.64 um. Each channel is
(172.80 - 4 x 16.72 - 2.16) / 2 = 51.88 um wide, and the check holds it to
at least 30 um. The rows are cut 2 um around every macro, which is the
halo, and the area south of the array (86.6 um deep) takes the rest of the
logic.

Slice pins
----------

Every slice pin is on the south edge, which faces the spine at the top. The
signal pins are on M5. ``core_clk`` is on M6 at the middle of the edge, so
that the top's clock trunk reaches it straight from the spine. The pins are
placed once at the floorplan and again after the first global placement,
beside the cells that they serve.

Slice grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails under every row
     - 0.018
     - 0.27
   * - M5
     - straps, and the macros' M4 pins join them
     - 0.12
     - 5.4
   * - M6
     - straps, which are also the supply pins
     - 0.288
     - 5.4

The macros' supply pins are M4 rails across their width. A macro grid adds
the M4 to M5 vias over each macro, and the M5 and M6 straps run over the
macros, which block only M1 to M4.

A row that ends at a macro's halo can end up to a strap pitch away from the
next M5 strap of one rail, and the thin rails then carry a whole cluster's
current to that strap. A BUFx24 clock buffer at such an end read 0.83% of
drop on VSS (slice-route-3). The grid script therefore looks at every row
end beside a macro, and where no M5 strap of a rail lies within 1 um inside
the row, it adds one strap of that rail there, at least 0.2 um from any
other strap (the grid builder drops a strap closer than that to another
set's). The slice gets seven such straps. The slice routes its signals on M2 to
M6, and nothing of the slice lies above M6.

Top outline
-----------

The height is two slices and the spine, and the width is twice the height.
The width left over by four slice columns and three channels goes to the
west and east zones, rounded to 0.432 um (8 sites and 9 M5 tracks), so that
every slice starts on both grids.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - slice side
     - 172.80 um
   * - spine
     - 40.0 um
   * - height, 2 x 172.80 + 40.0
     - 385.60 um
   * - width, 2 x height
     - 771.20 um
   * - channels between slices
     - 10.8 um
   * - west and east zones, (771.20 - 4 x 172.80 - 3 x 10.8) / 2
     - 23.76 um
   * - width as built, 2 x 23.76 + 4 x 172.80 + 3 x 10.8
     - 771.12 um

The outline, 297,344 um2, is within the specification's die-area goal of
297,400 um2.

The north row is ``u_slice0``, ``u_slice2``, ``u_slice4`` and ``u_slice6``
in ``R0``, and the south row ``u_slice1``, ``u_slice3``, ``u_slice5`` and
``u_slice7`` in ``MX``, so
column ``c`` holds slices ``2c`` and ``2c+1``, whose column merge stage
sits in the spine between them. Both rows face the spine with their pin
edges. The north row lies 0.016 um below the die edge, so that the
slices' M6 clock pins fall on M6 tracks. The south row lies 0.048 um above
the die edge for the same reason, raised by whole M6 tracks until each
mirrored clock pin lies inside one global-route gcell (0.57 um, from the
die origin). A pin that crosses a gcell line lies partly in a gcell that the
slice fills, which has no capacity on M6 and M7 at the top. With 172.80 um
slices the south row lies 0.24 um above the edge, and the spine between the
rows is 39.76 um.

Spine
-----

The spine carries the ingress broadcast from the west to every slice and
the merge trees toward the east, and holds the slice input flops and the
merge stages. Its height is set by its horizontal wires, not by its cells.

.. list-table::
   :header-rows: 1

   * - bundle at the cut between columns 2 and 3
     - wires
   * - ingress: data, address, lanes, doorbell and the one-hot slice select
     - 278
   * - output of the half stage of columns 0 and 1: descriptor and head word, with their handshakes
     - 214
   * - output of the column 2 stage, the same
     - 214
   * - total
     - 706

M4 and M6 give 1 / 0.048 + 1 / 0.064 = 36.5 horizontal tracks a micron. At
half of them for these buses, the rest going to local wiring, 706 wires need
38.7 um, which is rounded up to a spine of 40 um. The cells fit easily: a
column holds about 1,200 flops of the slice inputs and the column stage
(440 um2), which fill 3 um of a 155 um wide spine.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``hw_*``, beside the ingress capture flops
   * - east
     - ``dl_*`` and ``hu_*``, beside the final merge stages
   * - south
     - ring, clocks, resets and test pins, in the channels and zones only
   * - south, middle channel
     - ``core_clk`` on M7, where the clock trunk rises to the spine

The north edge has no pins, and no south pin lies under a slice.

Top grid
--------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails under every row
     - 0.018
     - 0.27
   * - M5, M6
     - straps over the spine, channels and zones, as in the slice
     - 0.12, 0.288
     - 5.4
   * - M7
     - straps over everything, joined to the slices' M6 pins
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.9
     - 12.5
   * - M9
     - mesh, with the supply pins
     - 1.6
     - 25.0

With M8 at 1.6 um on a 25 um pitch, the top read 1.71% on VDD and 2.33%
on VSS once the slices' current was counted, and an analysis with each
layer's resistance set to zero in turn put most of that drop in the M8 and
M9 mesh, M8 first. M8 is therefore twice as dense and just under the
deck's 2.0 um width limit. The same analysis on the rebuilt grid read
1.12% on VDD and 1.10% on VSS with M8 at 2.0 um (1.22% and 1.17% at
1.6 um), and the sign-off run of the rebuilt top gives the figure that
counts.

The vias between M6 and M7, and between M8 and M9, are given cut pitches
of 0.078 and 0.114 um, because the default via arrays fail the V6 spacing
rule and, between M8 and M9, the layout's wire check. The top routes its
signals on M2 to M7.

Supply sources
--------------

The static-drop limit of 2% a rail is split into 1.5% for the top and 0.5%
for each slice, since their drops add. Each level's analysis is fed where
its supply really arrives, never over whole straps.

The top is fed by a bump array on M9. Its bumps sit on every other M9 strap
of their rail, so each rail's bumps are 50 um apart in both directions, and
the VSS rows are offset by 25 um from the VDD rows. The pitch follows from
the die. With 25 um between a rail's M9 straps, a 50 um pitch puts a bump
on each strap pair and gives 105 bumps a rail on the 719.3 x 359.7 um die,
while a 150 um pitch would leave about a ninth as many. A bump's 16 um pad lands on its strap over 14 um, which the analysis
counts as three feed points on the strap, 7 um apart.

A slice is fed only where the top's M7 straps cross its M6 straps, which is
where the top's via stacks land. These positions are the same in the
``R0`` and ``MX`` copies (450 on VDD and 420 on VSS), so the drop along the
M6 straps between stacks counts in the slice's share.

Both tables are generated from the top's grid by
``scripts/supply_sources.py`` into ``signoff/sqe_top.sources.toml`` and
``signoff/sqe_slice.sources.toml`` (``make supply-sources``), and the
release build fails while they differ from the grid.

Scan chains
-----------

The flops are swapped for scan flops right after the floorplan, and the
chains are stitched after global placement, by clock and then by a
serpentine over vertical stripes, from and back to the south edge. A
synchronizer's second stage always follows its first, so that no chain
ends on a first stage and no first stage feeds anything but its second.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - contents
   * - slice
     - 0
     - ``core_clk``
     - every ``core_clk`` flop
   * - slice
     - 1
     - ``ring_clk``
     - every ``ring_clk`` flop
   * - top
     - 0 to 5
     - ``core_clk``
     - a sixth of the top's ``core_clk`` flops, then chain 0 of the slice of the same number
   * - top
     - 6
     - ``core_clk``
     - chain 0 of ``u_slice6``, then of ``u_slice7`` below it
   * - top
     - 7
     - ``ring_clk``
     - the top's ``ring_clk`` flops, then chain 1 of every slice in ring order

The RTL feeds ``scan_in[0]`` to both ``u_slice0`` and ``u_slice7`` and
leaves the slices' chain outputs open. The stitch replaces those
connections, so every port chain runs through its slices in series.

Once the clock tree is built, each chain's own flops are put in order
again, this time by the leaf net that clocks them. Neighbours on a chain
then share a leaf, so their scan path sees almost no skew. Ordered by
position alone, neighbours on different branches needed hold buffers on
1,179 scan inputs at FF (27.6 ns of padding in all) on the first slice
tree, and 59 (1.3 ns) once ordered by leaf. A chain keeps its flops, its
ends and its slices, and the leaves follow the same serpentine as before.
The chain's end is relinked at the first pin of the buffer path that
feeds the end alone, since a repair buffer on the last flop's output can
feed functional loads too, and relinking its input would move them. The
reorder then checks that every functional input (every input of a cell
that is not a plain buffer, scan inputs left out, and every output port
but the scan outputs) reaches the same driver back through plain buffers
as before, and stops the stage if one does not.

Running the flow
----------------

Each stage reads the previous stage's database under ``build/LEVEL/`` and
writes its own. A stage runs again only when the content of one of its
inputs (netlist, database, scripts, settings or constraints) has changed.

.. list-table::
   :header-rows: 1

   * - target
     - writes
   * - ``slice-floorplan``, ``top-floorplan``
     - outline, macros or slices, pins, taps, scan flops
   * - ``slice-pdn``, ``top-pdn``
     - supply grid
   * - ``slice-global-place``, ``top-global-place``
     - timing-driven placement and the stitched chains
   * - ``slice-repair``, ``top-repair``
     - repaired slew, capacitance, fanout and setup
   * - ``slice-place``, ``top-place``
     - legal placement, repaired again after legalization
   * - ``slice-report``, ``top-report``
     - placed timing in both modes, and a picture
   * - ``slice-views``
     - early views of the placed slice, in ``views_placed/``
   * - ``slice-cts``, ``top-cts``
     - clock trees, chains in leaf order, setup and hold repair, then hold repair under the shift constraints in a session of its own
   * - ``slice-route``, ``top-route``
     - global route with repair, detailed route, fill
   * - ``slice-eco``, ``top-eco``
     - extraction, repair on extracted parasitics, and a new route where anything changed, then a second extraction and hold repair under the shift constraints
   * - ``slice-finish``, ``top-finish``
     - final database, DEF, netlist, parasitics, GDS and picture
   * - ``slice-final-views``
     - the finished slice's abstract and its three timing views, in ``views/``
   * - ``signoff``
     - everything above, then the sign-off command and the own checks at both levels
   * - ``ci-flow``
     - the slice through global placement, its early sign-off and the floorplan check

The placement stages release ``scan_en`` and ``test_mode`` from the modes'
case analysis, so that repair buffers the scan enable and times both modes
in one run. The reports read the modes' SDCs as they are. The views are
written one corner a session, without the derates, which the top applies
to the slice again, and without the input drivers. The top is placed, and
its tree built and routed, on the views of the slice's tree stage, so that
both levels route at the same time. Its ECO, finish and sign-off read the
finished slice's views.

The repair on the global routes keeps 30 ps of setup margin and, in the
slice, keeps signal slews 20% under their limit. At the top that margin
made the repair add 1,152 buffers, after which the incremental global
route ended congested (GRT-0116), so the top repairs slews to the limit.
On the first routed slice the global routes read setup up to 24 ps better
than extraction did (+10 ps against -13.7 ps), and 194 pins came out up
to 22% over the slew limit. After the last repair, each driver whose net
is still over 85 ps on the global routes is sized up a step within its
function and threshold voltage, and each clock buffer whose net is over
45 ps a step along the tree's buffer list. The sizing swaps masters in the
database and is followed by no resizer command, since the resizer stops
(EST-0104) on cells changed under global-route parasitics. The sized cells
are legalized and their nets routed again incrementally.

Hold in shift mode is repaired after the tree in a session that reads the
shift constraints alone (``slice-cts-shift``, ``top-cts-shift``), with
every placed cell held in place. The func constraints make the reset pins'
hold a false path into their synchronizers, and the tester drives those
pins in shift mode with the scan inputs' budget.

The ECO stage reads parasitics that a session of its own extracted, because
extraction drops the router's patches from the database in memory and the
ECO writes the database again. It repairs on them. It first sizes up the
driver of each signal net whose loads, output ports included, stay over
98 ps (``repair_design`` passes over loads a few picoseconds over the
100 ps limit, and over output ports), since a stronger driver changes no
wire. A net that stays over 98 ps and runs more than 30 um from its driver
to the middle of its loads then gets a BUFx4 halfway: its transition comes
from the wire's resistance, and ``repair_design`` had put a BUFx2 next to a
BUFx24 on such an 86 um net, whose new net came out at 124 to 141 ps once
routed. Only then does ``repair_design`` run. The stage sizes up the clock
buffers whose nets are over 57 ps and, in the slice, splits the nets that
stay over it, since a tracker leaf that met the tree's 50 ps on placement
estimates reached 138 ps once routed. The stage then takes the wires off
every net of a new, resized or moved cell and every net that gained or
lost a pin, and routes those nets again over the kept wires, with the
untouched trunks held as special nets so that they keep their layers.

The route stage leaves some wires cut at a router worker's edge on top of
a pin whose access points all lie across that edge, such as the long M2
strip of an SDFHx1's SE and SI pins. A full route never revisits such a
worker once it is clean, but an incremental route does, and it stopped
there on DRT-1231 (no access point) with no change of the ECO anywhere
near. The ECO therefore also takes the wires off every net that ends on a
gcell line inside one of its own pins (32 nets on slice-route-3). It
routes in steps with workers of 21 gcells, three times the router's own,
since the router's schedule passed 14 GB on the slice: one pass over every
worker from the guides, then passes over the workers with violations only,
until none is left. If the router stops or leaves violations, the routed
database is kept as it is and ``eco/eco_status.txt`` says why.

The trunks whose cells the func pass resized or split are routed again
with every other net, and the router then steps them off their layers
(slice-eco-7 and slice-eco-8: 40 shapes on four slice trunks; top-eco-5:
41 on three top trunks). The trunk pass that follows
(``eco/eco_trunks.odb``) runs the trunk report on the func pass's result
and routes the trunks that it lists again, in two routes:

1. Every regular net whose guides reach within a gcell of an offending
   trunk's guides on the trunk layers gives up its wire (563 signal nets
   on slice-eco-8). Every other routed net is held as special wires, and
   the offending trunks are routed alone between the route stage's bars:
   the layers below the trunk pair are closed except a window 0.8 um
   around each trunk pin, and the layers above it are closed.
2. The bars are lifted, every trunk is held as a special net, and the
   displaced nets are routed again over the kept wires in the func pass's
   steps.

With the signal wires left in place, the trunk route kept 41 spacing and
short violations on M5 and M6 that it could not clear, since it may move
nothing but the trunks. If either route leaves a violation, or the report
still lists a trunk, the pass keeps the func pass's database as it was and
``eco/eco_trunks_status.txt`` says why. The shift pass reads the
extraction of this result and the trim pass that of the shift pass's, so
their timing includes the moved trunks and nets, and they hold every trunk
as a special net.

The shift pass reads an extraction of the trunk pass's database and the
shift constraints (``eco/eco_shift.odb``). It repairs hold, since on the
routed top the reset pin's shift-mode hold came out 36 ps below what the
tree stage had read, and the transitions that the earlier routes left, by
sizing and repeaters first as above. At the top it repairs hold to 8 ps
instead of 12: it reads setup under the shift clock's 10 ns, so a delay
cell that it adds to a path that the func pass left just under 12 ps
spends func setup that it does not see (a third HB4xp67 on ``hw_data[98]``
took func setup to -40.1 ps at sign-off). The slice keeps 12 ps in every
pass, since flat timing reads hold inside it a few ps worse than the slice
alone.

The trim pass comes last. It reads a new extraction of the shift pass's
database under the func constraints (``eco/eco_trim.odb``), since each
delay cell that the shift pass adds spends func setup that the shift
constraints do not show (``hold33012`` on ``hw_data[57]``: -22.6 ps at SS
at sign-off, where hold passed by 68 ps at FF). The hold repair judges
setup before its buffers have wires, and its second round reads FF under
the slow corner's derates (see below), so on inputs whose window between
hold and setup is narrow it spends setup that hold did not need: on the
top the func pass left the host-write capture registers 17 to 21 ps
short. On the extracted route, each delay cell on a path under 20 ps of
setup steps down to the next smaller delay cell, or out, as long as hold
at every endpoint it reaches stays at the 12 ps margin at FF under the
fast derates and at SS under the slow ones; a step that breaks hold is
taken back. The 10 ps above the repair's setup margin cover sign-off's
choice of the budgets' reference register, which it takes nearest the
mean at SS alone, where a session with both corners loaded takes the
register nearest the mean at both: on the top that read the host-write
inputs 7.5 ps worse at sign-off.

The trim pass then repairs the setup that the routes of the earlier
passes took, without the resizer: on the slice of the owed-qword RTL the
func pass's repair estimated +1.7 ps, and its buffers and clones, once
routed, read -56.4 ps on 566 endpoints (``clone34332`` alone took 86 ps),
and ``repair_timing`` in the trim pass stopped on RSZ-0074 (the global
route of one net reached one of its two pins). The repair works in three
steps, each change kept only if hold at every endpoint that the cell
reaches (for a register, also at its own data inputs) stays at the
12 ps margin:

1. Every cell on a path under 20 ps of setup takes the fastest threshold
   voltage of its footprint (SLVT). The flavors of a cell share their
   outline and pin shapes, so the cell keeps its place and its nets keep
   their wires.
2. On each path still under 20 ps, the cell of the slowest stage that
   gains at the endpoint takes the next stronger size.
3. A register that launches a path still under 20 ps takes its clock
   from the input of its leaf repeater, where the setup at its own data
   inputs and the hold of the paths that it launches, read before the
   move, allow the gain. Steps 3 and 1 run once more after a move.

On the shift pass's extracted slice these took the worst setup from -56.4
to -16.3 ps (3,012 swaps, 153 size-ups) and to -7.0 ps (two bank offer
registers, 33 ps earlier), in sessions that read that database apart
from the stage. The resized cells and the nets of a moved clock pin are
placed and routed again as in the func pass. Where nothing is under the
margin, the database is kept.

That route moves paths in its turn: on slice-eco-13 the finish read
-28.9 ps on bank 1's offer-pointer captures, which the trim's session had
read no worse than -5.2 ps, launched by ``count[0]``, which then had 35 ps
of launched hold to spare. The touch pass (``eco/eco_touch.odb``) reads an
extraction of the trim pass's database and runs steps 1 and 3 again,
without the delay-cell trim and without sizing, so that only the nets of
moved clock pins are routed again. The finish reads its database.

Hold is repaired at each corner under that corner's own derates, the fast
corner first. OpenSTA applies one set of derates to every corner of a
session, and the slow corner's late cell derate (1.1025 against 1.05) on
the capture clock overstates hold at FF. On the first four-context tree
that overstatement alone added about 850 hold endpoints at FF. In the fast
pass the slow corner's setup reads about 5% of a period too good, so that
pass keeps 60 ps more setup margin. The kit's delay cells (``HB1xp67`` to
``HB4xp67``), barred elsewhere with the other small cells, are allowed in
hold repair.

Checking a floorplan
--------------------

You check a placed database with ``scripts/check_floorplan LEVEL
DATABASE``. It holds the database and the level's flow settings to the
targets of this chapter: the starting utilization, the outline's aspect,
the macro array and its orientations, the halos, legal macros, the pin
edges, the routing and supply layers, every supply pin on its net, and the
scan chains. It exits with 1 on any failure. ``make flow-selftest`` runs it
on the bad cases in ``tests/cases/floorplan_*.tcl``, each of which must
fail.
