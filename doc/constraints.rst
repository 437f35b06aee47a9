Constraints and budgets
=======================

The engine is timed in two modes at three corners. In the functional mode
``func`` the core clock runs at 900 MHz. In the scan mode ``shift`` it runs
at 100 MHz, like the register-ring clock, which is asynchronous to it in
both modes. Each level has one SDC file for each mode under
``constraints/``. The numbers that the kit gives (derates, transition limits
and trunk layers) are derived by ``scripts/derive_automotive`` into
``build/automotive/``, which every SDC reads, so you must run
``make automotive`` before any tool reads an SDC. The SDC files are read from
the project's root and are in the kit's units, ps and fF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
     - slice SDC
     - top SDC
   * - ``func``
     - 1111 ps
     - 10000 ps
     - 0
     - 0
     - ``sqe_slice_func.sdc``
     - ``sqe_top_func.sdc``
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1
     - 1
     - ``sqe_slice_shift.sdc``
     - ``sqe_top_shift.sdc``

Both test controls are held by case analysis. With ``scan_en`` at 1 every
clock gate is open through its test enable and the chains shift. With
``test_mode`` at 1 both reset pins act directly, past their synchronizers at
the top and past the input flops of the slices.

The clocks of every mode carry an uncertainty of 33 ps for setup and 8 ps
for hold. Each mode file sets the clocks and the test controls, and then
sources two shared files: ``sqe_automotive.tcl`` (derates, limits, drivers
and loads) and the level's interface file, ``sqe_slice.tcl`` or
``sqe_top.tcl`` (port budgets and clock crossings). What differs between
the modes follows in the mode file.

Settings derived from the kit
-----------------------------

``scripts/derive_automotive`` reads the kit's SS cell libraries (LVT and
SLVT), the Liberty file of ``fakeram_256x64`` and the technology LEF, and
writes ``derate.tcl``, ``limits.tcl`` and ``trunk_layers.tcl`` to
``build/automotive/``. It stops when an SS library is not at 0.63 V and
100 C or not in ps and fF, because the SDC numbers assume both.
``make automotive`` runs it again whenever the script or one of these kit
files changes. The table gives every setting that it derives, the kit's own
value, the value that the engine is timed and built with, and where the
setting takes effect.

.. list-table::
   :header-rows: 1

   * - setting
     - kit's value
     - automotive value
     - written to
     - applied in
   * - cell delay derate at SS, early / late
     - none (no OCV or aging tables)
     - 0.95 / 1.1025 (1.05 x 1.05)
     - ``derate.tcl``
     - ``set_timing_derate -cell_delay`` through
       ``constraints/sqe_automotive.tcl``, which every mode's SDC sources,
       and hold repair (``repair_hold_by_corner`` in
       ``flow/scripts/backend_settings.tcl``)
   * - cell delay derate at TT and FF, early / late
     - none
     - 0.95 / 1.05
     - ``derate.tcl``
     - as at SS
   * - net delay derate at every corner, early / late
     - none
     - 0.95 / 1.05
     - ``derate.tcl``
     - ``set_timing_derate -net_delay``, as for the cells
   * - ``fakeram_256x64`` derate at SS, early / late
     - typical view only (0.7 V, 25 C)
     - 0.90 / 1.155 (1.10 x 1.05)
     - ``derate.tcl``
     - ``set_timing_derate -cell_delay`` on the macro's library cells, in
       every session that loads its library
   * - ``fakeram_256x64`` derate at TT and FF, early / late
     - typical view only
     - 0.90 / 1.10
     - ``derate.tcl``
     - as at SS
   * - data transition limit
     - 320 ps (cells, default and tightest pin), 227 ps
       (``fakeram_256x64``)
     - 100 ps
     - ``limits.tcl``
     - ``set_max_transition 100 [current_design]`` through
       ``constraints/sqe_automotive.tcl``, which the flow's repairs read
   * - clock transition limit
     - as for data
     - 60 ps
     - ``limits.tcl``
     - ``set_max_transition 60 -clock_path [all_clocks]`` through
       ``constraints/sqe_automotive.tcl``, and ``scripts/clock_report``
   * - clock trunk layers of ``sqe_slice``
     - M5 vertical (0.048 um pitch), M6 horizontal (0.064 um pitch)
     - M5 and M6
     - ``trunk_layers.tcl``
     - ``set_routing_layers -clock`` in ``flow/scripts/session.tcl``, the
       trunk guides of ``flow/scripts/route.tcl`` and
       ``scripts/clock_trunk_report``
   * - clock trunk layers of ``sqe_top``
     - M6 horizontal, M7 vertical (0.064 um pitch each)
     - M6 and M7
     - ``trunk_layers.tcl``
     - as for the slice
   * - clock wire model
     - none
     - the vertical trunk layer, M5 in the slice and M7 at the top
     - ``trunk_layers.tcl`` (``clock_trunk_vertical``)
     - ``set_wire_rc -clock -layer`` in ``flow/scripts/constraints.tcl``,
       through ``clock_wire_layer`` in the level's ``settings.tcl``
   * - top signal layer
     - routing layers M1 to M9
     - M6 in the slice, M7 at the top, with M8 and M9 kept for power
     - ``trunk_layers.tcl`` (``signal_top_layer``)
     - ``set_routing_layers -signal`` and ``-clock`` from M2 in
       ``flow/scripts/constraints.tcl``, through ``signal_layers`` and
       ``clock_layers`` in the level's ``settings.tcl``

The levels' ``settings.tcl`` source ``trunk_layers.tcl`` and
``constraints/sqe_automotive.tcl`` sources the other two, so a change of
the kit reaches the flow and the SDC without an edit.

Derates
~~~~~~~

The engine is signed off at SS (0.63 V, 100 C) with a 5% aging derate on
top of 5% on-chip variation. The kit's Liberty files hold no variation or
aging tables, so every factor is applied with ``set_timing_derate`` on the
whole design, to data and clock paths alike. Aging slows the cells late in
life, so it is applied only to late cell delays at the slow corner. Hold is
checked fresh at FF, with variation alone.

The kit characterizes ``fakeram_256x64`` only at 0.7 V and 25 C, so its own
delays are not known at SS or FF. It is derated by 10% each way in place of
5%, and by the aging factor on top at the slow corner. The macro is derated
only where its library is loaded, because an empty object list would move
the whole design to the macro's factors.

``derate.tcl`` picks the role from the Tcl or environment variable
``SIGNOFF_ROLE``, else from ``SIGNOFF_CORNER`` (SS, TT or FF), and falls
back to the slow role when neither is set. A flow that times both corners
in one session therefore carries the slow factors. That is the safe side
for setup, and it makes hold at FF pessimistic by the aging factor on the
late paths. Hold repair avoids this by sourcing ``derate.tcl`` once for
each role, the fast one first. An unknown role stops the SDC with an error.

Transition limits
~~~~~~~~~~~~~~~~~

The limits of 100 ps on data and 60 ps on clocks are the specification's.
The script compares each with the smallest ``default_max_transition`` and
pin ``max_transition`` of the SS libraries in use and keeps the tighter
one. ``limits.tcl`` sets the clock limit on the clock paths of every clock,
so it must be sourced after the clocks are created.

Clock trunk layers
~~~~~~~~~~~~~~~~~~

``trunk_layers.tcl`` sets the Tcl arrays ``clock_trunk_layers``,
``clock_trunk_horizontal``, ``clock_trunk_vertical`` and
``signal_top_layer``, indexed by the level's module name. The script checks
against the technology LEF that each trunk pair has one layer of each
direction and lies below the level's top signal layer, and that no signal
layer reaches the power layers. Power uses M8 and M9 at both levels.

Port drive and load
-------------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. When you write the timing views of a hardened block, set the Tcl
variable ``::writing_views`` to 1 before you read the SDC. The drivers are
then left out, because the timing model would otherwise count the driver's
delay into every arc, and the top would count it a second time.

Top port budgets
----------------

The top's budgets are part of the specification. They count from the mean
clock arrival at the registers (``at_mean_arrival``), so a budget stays
right once the clock tree is built. In a flow, read the SDC again after the
tree is built, with ``::clock_tree_built`` set to 1, so that the port
delays move to the tree's mean arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input max/min
     - output max/min
     - share of the period
   * - ``hw_*``
     - west
     - ``core_clk``
     - 722 / 0 ps
     - 722 / 0 ps
     - 65%
   * - ``dl_*``
     - east
     - ``core_clk``
     - 444 / 0 ps
     - 444 / 0 ps
     - 40%
   * - ``hu_*``
     - east
     - ``core_clk``
     - 611 / 0 ps
     - 611 / 0 ps
     - 55%
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - ``ring_clk``
     - 5000 / 0 ps
     - 5000 / 0 ps
     - 50%
   * - ``scan_in``, ``scan_out`` 0 to 6
     - south
     - ``core_clk``
     - 2000 / 0 ps
     - 2000 / 0 ps
     - 20% in ``shift``
   * - ``scan_in``, ``scan_out`` 7
     - south
     - ``ring_clk``
     - 2000 / 0 ps
     - 2000 / 0 ps
     - 20% in ``shift``
   * - ``core_rst_n``, ``ring_rst_n``
     - south
     - own clock
     - 2000 / 0 ps in ``shift``
     -
     - 20% in ``shift``

The functional budgets hold in both modes, which is easy at 10 ns. In the
scan mode the tester drives the scan inputs and, through ``test_mode``, both
reset pins as data. It is given a fifth of the 10 ns period each way, which
leaves the chains and the reset fan-out 8 ns inside the die.

Slice port budgets
------------------

The slice's budgets are the project's own. Every slice input comes from a
flop of the top placed beside the slice's pins, and every slice output
leaves a flop of the slice, so each core budget covers one short hop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max/min
     - output max/min
   * - ``in_*``, ``desc_ready``, ``head_ready``, ``core_rst_n``
     - ``core_clk``
     - 200 / 30 ps
     -
   * - ``desc_valid``, ``desc_data``, ``head_valid``, ``head_data``
     - ``core_clk``
     -
     - 200 / 0 ps
   * - ``ring_rst_n``
     - ``ring_clk``
     - 200 / 30 ps
     -
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2000 / 30 ps
     - 2000 / 0 ps
   * - ``scan_in[0]``, ``scan_out[0]`` in ``func``
     - ``core_clk``
     - 200 / 30 ps
     - 200 / 0 ps
   * - ``scan_in[0]``, ``scan_out[0]`` in ``shift``
     - ``core_clk``
     - 2000 / 30 ps
     - 2000 / 0 ps
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 2000 / 30 ps
     - 2000 / 0 ps

The core input budget of 200 ps is made up as follows. A top flop
(``DFFHQNx1`` and the inverter after its QN) takes about 100 ps at SS with
the derates, into a 5 fF load. A repeater and the short wire to the pin
take about 40 ps, and the remaining 60 ps cover the skew between that flop
and the slice's mean clock arrival. That leaves 878 ps (1111 - 200 - 33)
for the slice's own path from the pin to its first flop or macro pin. The
30 ps minimum is below the fastest clock-to-output of the same flop and
inverter, about 39 ps at FF with the early derate, so the slice must hold
against the earliest arrival that a top flop can give.

The core output budget of 200 ps covers the repeater and wire to the top's
capture flop (40 ps), its setup time at SS (about 20 ps), the same 60 ps of
skew, and 80 ps of margin for the top's placement. The minimum of 0 means
that the slice keeps its outputs steady until the clock edge, and the top
answers for its own skew on hold. The reset inputs come from the top's
per-slice reset flops, so they are timed as core inputs of their own clock.

Ring words and scan data cross the top between nodes that can lie on
opposite sides of the spine. A repeated wire across the 630 um of the top
takes about 0.5 ns at SS, so each side gets 2.0 ns, a fifth of the 10 ns
period, and the ring logic inside the slice keeps 6 ns. The core chain
keeps the core budget in the functional mode. It carries no data there,
but the scan flops still check their scan inputs, and a timed chain at the
slice needs no exception. The top then times the chain between slices like
any other path.

Clock crossings and exceptions
------------------------------

Every path between ``core_clk`` and ``ring_clk`` runs through a ring node's
two-flop synchronizers, or carries address, data or read data that the
node holds stable until a synchronized handshake qualifies it. Such paths
are bounded with ``set_max_delay -ignore_clock_latency`` and left without a
hold check. The bound is one ``core_clk`` period, the shorter of the two
clocks: data launched with or before a request then settles before the
second synchronizer stage can release it, in either direction.

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - modes
     - bound
     - reason
   * - ``set_max_delay``, ``set_false_path -hold`` between the clocks
     - both
     - both
     - 1111 ps in ``func``, 10000 ps in ``shift``
     - synchronized or qualified crossings
   * - ``set_max_delay``, ``set_false_path -hold`` from ``core_rst_n``
     - top
     - ``func``
     - 1111 ps
     - asynchronous pin into its synchronizer
   * - ``set_max_delay``, ``set_false_path -hold`` from ``ring_rst_n``
     - top
     - ``func``
     - 10000 ps
     - asynchronous pin into its synchronizer
   * - ``set_false_path`` from ``scan_in``, to ``scan_out``
     - top
     - ``func``
     - none
     - ``scan_en`` is 0, so every scan flop ignores its scan input
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``
     - both
     - both
     - none
     - mode selection (see Modes)

A reset pin acts two to five cycles of its own clock after it changes. A
bound of one period of that clock on the path to the first synchronizer
stage keeps the pin within that window. In the scan mode the pins are timed
as tester inputs instead (see Top port budgets).

The top's pins face the tester, so its scan ports are cut in the
functional mode instead of timed. These false paths find no path on a
synthesized netlist, since the scan flops are swapped in and stitched after
synthesis.

Checking the constraints
------------------------

These commands run from the project's root:

.. code-block:: sh

   make automotive
   make top-synth
   make early-top

``make early-top`` runs ``signoff run signoff/sqe_top.toml --early`` on
``build/sqe_top/synth/1_synth.v``, with the output in
``build/signoff_early/top``. Its best verdict is ``SIGNOFF PARTIAL``. Until
the slice's views are built, paths into and out of the slices are not
judged there.
