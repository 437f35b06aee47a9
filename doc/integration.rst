Integration
===========

The submission-queue engine is one hard block, ``sqe_top``, with its eight
``sqe_slice`` partitions and their 64 ``fakeram_256x64`` macros already
placed and routed inside it. You instance it once in the SSD controller,
feed it two clocks, two resets and a supply from the bump array, and
connect the host-write ingress on the west edge, the descriptor and
head-update links on the east edge and the register ring and test pins on
the south edge. This chapter tells you what the block expects of you and
what its hand-off views contain. The ports, registers and formats are
given in the interface chapter.

This chapter describes release 1.1 (commit da02d3e). Both levels pass
every check of the sign-off command in their release runs (Release 1.1,
section Sign-off command), and every check of the project's own passes on
the same layouts, the clock-trunk layer report included as it then stood
(it allowed hops of up to 2 um between the pins of a trunk, which the
report no longer does). The figures in
this chapter are those of the layouts that these runs judged: the top of
top-eco-6 and the slice of slice-eco-9, built by one ``make signoff``
(Closure runs: ``make signoff`` with the trunk pass). Where a figure has
not been measured, this chapter says that it is open.

Instancing the top
------------------

``sqe_top`` has no parameters, and its slices are built at their default
of four contexts. Its ports are those of the interface chapter (Interface,
section Top ports). In ``func`` mode you must tie ``scan_en`` and
``test_mode`` to 0. Between its pins and your registers the block asks
only for the port budgets below.

Outline and pin edges
---------------------

The outline is 658.80 x 329.44 um (217,035 um2, ``die_area_um2`` of the
top's release run of release 1.1). Release 1.2's is 719.28 x 359.68 um. The slices sit in two rows of four with a
40 um spine between them, and the block routes its signals on M2 to M7
and its supply on M8 and M9.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``hw_*``
     - M4
   * - east
     - ``dl_*``, ``hu_*``
     - M4
   * - south, middle channel
     - ``core_clk``, 0.064 x 0.256 um
     - M7
   * - south, channels and zones only
     - ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5
   * - north
     - none
     -

No south pin lies under a slice or within 2 um of a south slice's corner.
The exact pin positions are in the LEF abstract.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps of the top's mesh. The mesh
has 1.6 um straps on M9, with 25 um between the straps of one net, and
1.9 um straps on M8 every 12.5 um.
You feed it from bumps on M9, and the block's static IR-drop analysis
assumed the pattern below, in coordinates from the block's lower left
corner. Each rail has a bump on every other one of its M9 straps, in
rows 50 um apart, and the VSS rows lie 25 um above the VDD rows. A bump's
16 um pad lands on its strap over 14 um, which the analysis counts as
three feed points 7 um apart.

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns, x (um)
     - bump rows, y (um)
     - bumps
   * - ``VDD``
     - 7.2 to 657.2, every 50
     - 25 to 275, every 50
     - 14 x 6 = 84
   * - ``VSS``
     - 4.0 to 654.0, every 50
     - 50 to 300, every 50
     - 14 x 6 = 84

If your package gives the block fewer bumps or places them elsewhere, the
IR result below no longer holds and the analysis must be run again with
your feed points (Floorplan and power, section Supply sources).

The static drop may reach 2% of the supply on each rail, shared as 1.5%
for the top and 0.5% for each slice, because the two drops add. Each slice
is fed where the top's M7 straps cross its M6 straps (378 via stacks on
VDD and 351 on VSS).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - run
   * - static IR drop
     - 0.32% on VDD, 0.37% on VSS
     - 1.12% on VDD, 1.11% on VSS, with the slices' power
     - release runs of slice-eco-9 and top-eco-6
   * - power (``power_mw``, workload at TT)
     - 36.06 mW each, macros at an estimate
     - 301.9 mW with the eight slices
     - same runs

The power of ``fakeram_256x64`` is an estimate, since its model is a
typical view only (section Figures that are estimates).

Clocks
------

``core_clk`` runs at 900 MHz (1.111 ns) in ``func`` and at 100 MHz in
``shift``. ``ring_clk`` runs at up to 100 MHz in both modes, with no phase
relation to ``core_clk``. Every path between the two stays inside the
engine and passes a ring node's synchronizers or a qualified crossing
(Constraints and budgets, section Clock crossings and exceptions). The
frequency bound matters for a ring reset that meets an access, which relies
on a ring cycle of more than about three ``core_clk`` cycles (at least nine
in ``func``). With a faster ring clock, a word taken in the first ring
cycle after such a reset can return the result of the lost access. The SDC
gives both clocks 33 ps of setup and 8 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the engine's
registers, not from the clock pin. Balance your clock tree so that the
engine's ``core_clk`` pin is reached earlier than your registers beside
the engine by the block's mean insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``core_clk`` pin to the top's registers at SS, min / mean / max
     - 434.6 / 481.6 / 573.5 ps (7,486 registers, spread 138.9 ps)
     - ``scripts/clock_report`` on the top's final database (Closure runs:
       ``make signoff`` with the trunk pass)
   * - ``core_clk`` pin to the top's registers at FF
     - 293.9 / 323.4 / 387.1 ps (spread 93.2 ps)
     - the same
   * - ``ring_clk`` pin to the top's registers at SS
     - 320.5 / 327.6 / 367.5 ps (107 registers)
     - the same
   * - ``core_clk`` pin to each slice's ``core_clk`` pin at SS
     - 242.8 to 255.2 ps
     - the same
   * - slice ``core_clk`` pin to the slice's registers at SS
     - 226.9 / 251.0 / 289.1 ps (6,787 registers)
     - the same, on the slice
   * - slice ``core_clk`` pin to the slice's registers at FF
     - 143.7 / 161.8 / 192.5 ps
     - the same, on the slice
   * - registers on port paths within the window of the mean arrival
     - passes at both levels; the top's ``core_clk`` port registers lie
       within 46.6 ps of the mean at SS, the slice's within 32.5 ps
       (55.6 ps allowed)
     - the ``clocks`` check of both release runs
   * - clock transition at SS
     - 54.9 ps worst at the top, 56.3 ps in the slice (60 ps allowed)
     - ``scripts/clock_report``
   * - mean ``core_clk`` insertion to the registers at TT
     - 374.9 ps at the top, 190.6 ps in the slice
     - ``clock_arrival_core_clk_func_TT_ns`` of both release runs

Resets
------

Each reset pin is asynchronous at the top and passes a two-flop
synchronizer there, so you can assert and release it at any time. It acts
two to five cycles of its clock after it falls and releases two to five
cycles after it rises. The domain's clock must run while its reset pin is
low, because the flops take their reset synchronously. You can reset each
domain alone.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - clears
     - keeps
   * - ``core_rst_n``
     - ``core_clk``
     - bases, windows, queues, contexts, credit count, counters and every
       lane-written bit
     - the ring, and the CMB macros' contents, which then count as
       unwritten
   * - ``ring_rst_n``
     - ``ring_clk``
     - the ring nodes' ring-side state and an access in progress
     - configuration, host traffic and descriptors

While the core is in reset, ``hw_ready``, ``dl_up``, ``dl_valid`` and
``hu_valid`` are low and every ring access returns the error flag. The
ring master must send again an access that a ring reset lost. The full
rules are in the interface chapter (Interface, section Resets).

In ``func`` each pin is bounded to one period of its clock into the
first stage of its synchronizer, with no hold check. In ``shift`` the
tester drives both pins as data through ``test_mode``, and hold passes
in both modes at SS, TT and FF at both levels (+12.1 ps worst at the top)
and in flat timing.

Port budgets
------------

An input budget is the time after the clock edge, at the engine's mean
register arrival, by which your logic must bring the signal to the pin.
An output budget is the time that your logic needs after the pin before
its capture edge. The minimum of 0 means that you must hold each input
until that edge, and that you can rely on each output staying steady
until it. The engine keeps the rest of the period. Every budget assumes
that a ``BUFx4_ASAP7_75t_L`` drives each input and that each output drives
5 fF. These are the specification's budgets, and the constraints chapter
sets them in the SDC (Constraints and budgets, section Top port budgets).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input max / min
     - output max / min
     - your share
   * - host-write ingress
     - ``hw_valid``, ``hw_addr``, ``hw_data``, ``hw_be``, ``hw_ready``
     - west
     - ``core_clk``
     - 722 / 0 ps
     - 722 / 0 ps
     - 65%
   * - descriptor link
     - ``dl_valid``, ``dl_data``, ``dl_up``, ``dl_credit``, ``dl_peer_up``
     - east
     - ``core_clk``
     - 444 / 0 ps
     - 444 / 0 ps
     - 40%
   * - head-update link
     - ``hu_valid``, ``hu_data``, ``hu_ready``
     - east
     - ``core_clk``
     - 611 / 0 ps
     - 611 / 0 ps
     - 55%
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - south
     - ``ring_clk``
     - 5000 / 0 ps
     - 5000 / 0 ps
     - 50%
   * - scan chains 0 to 6, in ``shift``
     - ``scan_in``, ``scan_out`` bits 6:0
     - south
     - ``core_clk``
     - 2000 / 0 ps
     - 2000 / 0 ps
     - 20% of 10 ns
   * - scan chain 7, in ``shift``
     - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ``ring_clk``
     - 2000 / 0 ps
     - 2000 / 0 ps
     - 20% of 10 ns
   * - resets, in ``shift``
     - ``core_rst_n``, ``ring_rst_n``
     - south
     - own clock
     - 2000 / 0 ps
     -
     - 20% of 10 ns

The functional budgets hold in both modes. ``scan_en`` and ``test_mode``
are held constant in each mode and have no budget, and a change between
modes is not timed.

Descriptor link credits
-----------------------

The engine sends a descriptor only with a credit in hand. Your back end
must follow the rule of the interface chapter (Interface, section Credit
link). When the link comes up, it discards any credit return still
pending, grants one credit for each free entry of its queue, and from then
on returns one credit for each entry that it removes. At most 255 credits
may be outstanding. A back end that grants its queue again after an
engine reset would be sent descriptors for entries that are still
occupied.

Scan and test mode
------------------

In ``shift`` mode you set ``scan_en`` and ``test_mode`` to 1 and run
``core_clk`` at 100 MHz. ``scan_en`` is also the test enable of the clock
gates, which lets the gated flops shift, and ``test_mode`` lets both reset
pins act directly, past their synchronizers. The chains run through the
slices in series.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
   * - 0 to 5
     - ``core_clk``
     - a sixth of the top's ``core_clk`` flops, then chain 0 of the slice
       of the same number (6,787 flops)
     - 8,034 or 8,035
   * - 6
     - ``core_clk``
     - chain 0 of ``u_slice6``, then of ``u_slice7``
     - 13,574
   * - 7
     - ``ring_clk``
     - the top's ``ring_clk`` flops, then chain 1 of every slice in ring
       order (97 flops each)
     - 883

All 62,665 scan flops lie on the eight chains, and every chain shifts
intact on the final netlists of release 1.1 (``scripts/scan_shift_sim``,
Closure runs: ``make signoff`` with the trunk pass, section Own checks). The kit's scan flops have only an inverting output, so every flop
of a chain inverts its bit; chains 1, 2, 4, 5 and 7 deliver their bits
inverted at ``scan_out``. A capture cycle at speed has no constraints,
because the engine is timed in ``func`` and ``shift`` only. Every port,
scan and test ports included, has its buffer (the ``electrical`` check of
both release runs).

Register ring
-------------

The ring runs from ``ring_in`` through the top's node (hop 0) and slices 0
to 7 (hops 1 to 8) back to ``ring_out``. Your ring master keeps one access
on the ring at a time and sends each 48-bit word for one ring cycle. After
a core reset, program ``CMB_BASE``, ``DB_BASE`` and ``WINDOW_CTRL`` at
hop 0, and in each slice ``LIST_BASE`` and the queues, before you ring a
doorbell. The word format and the registers are in the interface chapter
(Interface, sections Register ring, Top registers and Slice registers).

Hand-off views
--------------

``make handoff`` delivers the views of both levels, ``sqe_top`` and
``sqe_slice``, each in a folder of its own under ``build/handoff/``, and
writes ``build/handoff/MANIFEST``. The views are made from copies of each
level's final database and GDS. You need the slice's views as well as the
top's, because the top's netlist and parasitics stop at the slice
boundary. The hand-off build of release 1.1 is recorded in Release 1.1,
section Hand-off.

.. list-table::
   :header-rows: 1

   * - view
     - file, for level ``LEVEL``
     - contents
   * - GDS
     - ``LEVEL.gds``
     - the final layout, which at the top holds the slices' layout
   * - routed database
     - ``LEVEL.odb``
     - the level's ``6_final.odb``
   * - netlist
     - ``LEVEL.v``
     - the final Verilog, without taps, fillers and decaps
   * - LEF abstract
     - ``LEVEL.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - a timing model for each corner
   * - SPEF
     - ``LEVEL.spef``
     - parasitics extracted with the kit's rules. ASAP7 has one set of
       extraction rules, so one SPEF a level serves SS, TT and FF.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, for ``func`` and ``shift`` at each corner
     - the mode's constraints as read on the extracted layout, with the
       corner's derates
   * - clock-trunk layer report
     - ``LEVEL_clock_trunks.txt``
     - ``scripts/clock_trunk_report`` on the delivered database

The manifest lists every file with its level, view, corner and mode, the
derates that apply to it, a note on how it was made and its SHA-256. It
also names the commit that the hand-off ran on, and says whether each
level's trunks stay on their layers and whether the slice views that the
top was finished with are the delivered ones.

What the views leave out
------------------------

Keep these points in mind when you time or place the engine with its
views:

- A timing model holds no derates. Apply the corner's derates from the
  manifest to its arcs, as the top does to the slices' arcs. The wider
  derate of the typical-only macros can no longer be applied apart,
  because their delays are merged into the model's arcs.
- The models are written under the ``func`` constraints. For ``shift``,
  time the netlist with its SPEF and the ``shift`` SDC.
- The models leave out the input drivers and the clocks' source latency.
- A model keeps only the arcs at the ports and the clock tree's latency.
  Paths between registers inside, the clock crossings and the slices'
  boundaries are judged by the sign-off runs and by flat timing, not by
  your timing with the views.
- The exceptions on ports (the reset pins' bound and the cut scan ports in
  ``func``) are not in a model. Take them from the mode's SDC.
- The abstract covers each layer that the block uses over the whole
  outline, and you cannot route across the engine on those layers.
- The netlist leaves out the physical cells, which only the GDS and the
  routed database hold.

Estimates from the typical-only macro
-------------------------------------

The kit characterizes ``fakeram_256x64`` only at 0.7 V and 25 C. Its
delays at SS and FF are therefore estimates, covered by a derate of 10%
each way (and aging at SS) in place of 5%, and its power is the
specification's estimate of 1.5 mW a macro. Every figure below rests on
that model.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - through
   * - slice setup and hold at sign-off
     - +7.9 ps, +12.0 ps
     - slice's release run
     - the macros' read and write paths
   * - flat timing, setup in ``func`` at SS
     - +8.0 ps
     - ``make flat-timing`` (Closure runs: ``make signoff`` with the trunk
       pass, section Own checks)
     - the macros inside each slice
   * - slice power
     - 36.07 mW
     - slice's release run
     - 1.5 mW for each of its 8 macros
   * - static IR drop of the slice and the top
     - 0.37% and 1.12% worst
     - both release runs
     - the power above
   * - memory clock arrival, aimed 60 ps before the register mean
     - 2.4 to 61.8 ps before the register mean of 251.0 ps at SS (macro
       clock pins at 189.2 to 248.6 ps); aimed by the slice's clock tree
       stage (Clock trees, section Memory leaves)
     - ``scripts/clock_report`` on the slice's final database
     - the macro's 50 ps hold time

Open items
----------

No check of the sign-off command or of the project's own is open at
release 1.1 (Release 1.1, section Misses at this release). These points
concern you:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - DRC draws
     - the top's DRC was judged on three draws of 436 of its 2,178 windows, the
       slice's on three draws of 45 of its 225
     - the release runs and the ``--seed`` runs
   * - typical-only SRAM model
     - the figures of the section above are estimates
     - every run
