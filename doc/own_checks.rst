Own checks
==========

The signoff command judges the RTL, the bench, the layout and the timing of
each level, but four properties of the engine are left to the project's own
scripts. Reset must leave no control output unknown, every scan chain must
shift, SLVT cells must stay a minority, and the top must meet timing when it
is timed flat with its slices. Each script reports its progress as it runs,
ends with one ``FIGURE`` line and exits non-zero when the check fails. A
missing input, a tool error or an output line that the script can't read is
a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - reads
     - figure
     - passes at
   * - ``four-state``
     - ``scripts/four_state_reset``
     - ``rtl/*.sv``
     - ``four_state_unknown_samples``
     - 0
   * - ``scan-sim-slice``, ``scan-sim-top``
     - ``scripts/scan_shift_sim``
     - final netlists
     - ``scan_chains_ok``
     - 2 at the slice, 8 at the top
   * - ``slvt-share-slice``, ``slvt-share-top``
     - ``scripts/slvt_share``
     - final netlists
     - ``slvt_share_pct``
     - 35 or less
   * - ``flat-timing``
     - ``scripts/flat_timing``
     - final netlists and SPEF of both levels
     - ``flat_worst_slack_ns``
     - 0 or more

``make own-checks`` runs every target above and then ``own-bad-inputs``,
goes on past a failure, and fails if any of them failed. Each target keeps
its log in ``build/own/`` and its work files in a folder of the same name.
The final netlists are ``build/sqe_slice/final/6_final.v`` and
``build/sqe_top/final/6_final.v``. You can point the targets at others with
``OWN_SLICE_NETLIST`` and ``OWN_TOP_NETLIST``.

``make own-bad-inputs`` runs each script on its bad input from
``tests/cases/`` and passes only when every script fails, and with the
figure that the fault should give. It also runs the scan check on the uncut
twin of its bad netlist, which must pass.

Four-state reset
----------------

The check simulates ``sqe_top`` in Icarus Verilog with four-state values,
using the bench ``tests/four_state_tb.sv``. The run powers up with every
flop and memory word unknown and both reset pins low, releases them, and
programs the windows and SQ 0 of slices 0 and 5 over the ring. It then
writes four entries to each queue and rings the doorbells. A core reset of
eight cycles is asserted while further entries, doorbells and a ring read
are in flight. After the reset the queues are programmed and fed again, and
the run ends with a ring reset of four ring cycles.

A reset acts within five cycles of its own clock (Interface, Resets). From
the fifth ``core_clk`` edge with ``core_rst_n`` low until the end of the
run, the bench samples ``hw_ready``, ``dl_valid``, ``dl_up``, ``hu_valid``
and each slice's ``desc_valid`` and ``head_valid`` between ``core_clk``
edges. From the fifth ``ring_clk`` edge with ``ring_rst_n`` low it samples
``ring_out_valid`` between ``ring_clk`` edges. The slice signals are read
inside the top, since the top's ports don't show them.

The check passes when no sample is unknown, and when descriptors and head
updates leave the engine both before and after the core reset, so that the
run is known to have moved traffic.

Icarus can't read some of the RTL's SystemVerilog (packed-array parameters,
and generate loops that write one element of an array declared outside
them). The script therefore has Yosys elaborate the RTL with ``read_slang``,
as synthesis does, and write it out as plain Verilog with the hierarchy
kept. A procedural ``if`` becomes a multiplexer there, and a multiplexer
with an unknown select gives an unknown output. The simulation is thus more
pessimistic than Icarus would be on the RTL itself, which takes the ``else``
branch.

The kit cells in the RTL have models of the project's own in
``tb/models/``. The clock-gate model holds its output unknown while its
latched enable is unknown, because Icarus takes a step from 0 to X as a
rising edge and would clock the flops behind a gate that reset never
opened. Every gate's enable must be forced while the core is in reset
(review finding DR-5), or the flops behind it keep their power-up X. The
memory model replaces the addressed word on a write, where the kit's model
ORs the data into the old word, and holds its output while it is not
enabled.

The whole check takes about a minute. On a copy of the RTL in which the
slot tracker's group gates lost their forced enable, it counted 1,560
unknown samples, the first when the first entry reached the tracker.

The bad input, ``tests/cases/own_four_state_gated_head.sv``, is a stand-in
top with the ports of ``sqe_top`` and eight stand-in slices. Its
``hu_valid`` flop sits behind a clock gate whose enable is low during
reset. You run it with::

   scripts/four_state_reset --sources tests/cases/own_four_state_gated_head.sv rtl/sqe_clock_gate.sv

``hu_valid`` is then unknown from the first sampled cycle until the enable
rises, and the check fails with ``four_state_unknown_samples`` above 0.

Scan shift
----------

The check reads a stitched netlist, followed by the netlist of any block
that it instantiates. At the top that is the slice's netlist::

   scripts/scan_shift_sim build/sqe_top/final/6_final.v build/sqe_slice/final/6_final.v --top sqe_top

It first traces every chain back from ``scan_out[i]`` to ``scan_in[i]``,
through buffers, inverters, lockup latches and the ports of blocks, and
counts the chain's scan flops and its inversions. ASAP7's ``SDFH`` flops
have only a ``QN`` output, so each flop inverts. The clock of every flop is
traced back to its port through buffers and clock gates. The trace fails
when it meets a tie cell, an undriven net, a logic cell or a flop without
scan.

The script then builds cell models in its work folder. Yosys reads the
kit's Liberty for each threshold-voltage flavor that the netlist uses and
writes Verilog models of its cells. Liberty gives no function for the
clock gates, so the script writes a latch-based model for each gate type,
and ``fakeram_256x64`` takes the model from ``tb/models/``. Verilator
simulates the netlist with ``scan_en`` and ``test_mode`` at 1, both reset
pins high and every other input at 0. Both clocks run together, and every
chain shifts at once. Each chain gets its length plus 128 bits: 32
alternating bits, a walking one in 32 bits, then random bits.

On the slice after global placement (69,000 instances, chains of 8,684
and 97 flops) the check took three and a half minutes. On a stand-in top
of eight such slices, stitched as the top's flow stitches them, Verilator
took 12 minutes to build the simulation with four jobs and the shift took
about two.

A chain passes when all of the following hold:

- the trace reaches ``scan_in[i]`` with no fault
- every flop of the chain is clocked by the chain's clock, ``ring_clk`` for
  the last chain and ``core_clk`` for the others
- the pattern comes out whole exactly once, after as many cycles as the
  trace found flops, inverted when the trace found an odd number of
  inversions

The chains together must also hold every scan flop of the design. The
figure is the number of chains that pass, so the check passes at 2 for the
slice and 8 for the top.

The bad input, ``tests/cases/own_scan_chains_cut.v``, is a hand-stitched
netlist of two chains whose chain 0 is cut after its second flop, where a
tie cell drives the next flop's scan input. The trace stops at the tie
cell, the pattern never leaves chain 0 and the check fails with
``scan_chains_ok 1``. Its uncut twin, ``tests/cases/own_scan_chains.v``,
passes with 2, with chain 0 inverted (four flops and an inverter) and
chain 1 crossing a sub-block.

SLVT share
----------

The check reads a mapped netlist and counts its leaf cells through the
hierarchy by the flavor suffix of the kit's cell names (``_L``, ``_SL``,
``_R``). Fill, tap and decap cells are listed apart and not counted.
Instances of cells that are not the kit's, such as ``fakeram_256x64`` and
the slices at the top, are listed and left out too, so each level is
judged on its own logic. Every statement of the netlist must be a
declaration, an ``assign`` or an instance, or the check fails.

The figure is the SLVT share of the counted cells in percent, and the check
fails above 35.

The bad input, ``tests/cases/own_slvt_heavy.v``, has five SLVT cells among
its eight logic cells besides a tap, a fill, a decap and a macro. It fails
with ``slvt_share_pct 62.5``.

Flat timing
-----------

The check times ``sqe_top`` flat with its eight slices in OpenSTA, in one
``sta`` session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
     - parasitics
   * - slow
     - SS, with the slow automotive derate
     - max RC
   * - fast
     - FF, with the fast automotive derate
     - min RC

Each session reads the kit's Liberty for the flavors in the netlists and
``fakeram_256x64.lib``, reads both netlists and links ``sqe_top``. It reads
the top's SPEF first and then the slice's SPEF once for each copy with
``read_spef -path u_sliceK``. The order matters. The top's SPEF ends a net
that crosses the slice boundary at the block pin, and the slice's SPEF
starts it at the port, so OpenSTA joins the two halves when the slice is
read second. Read the other way round, the top's SPEF replaces each crossing
net by its own half, and a net driven from inside a slice loses all of its
wire (``desc_data[0]`` read 0.00 fF instead of 16.35 fF). ASAP7 has one set
of extraction rules, so the same SPEF serves both corners.

With ``::clock_tree_built`` set, the session sources the mode's SDC
(``constraints/sqe_top_func.sdc`` or ``constraints/sqe_top_shift.sdc``) and
reads the top's SPEF again, because OpenSTA times a load set after
``read_spef`` wrongly until the parasitics are read once more. That read
drops the slice halves again, so the script then reads only the slices'
port nets once more, from ``slice_ports.spef``, which it writes from the
slice's SPEF. Reading the whole slice SPEF again would count the nets inside
the slice twice. The clocks are then propagated.

The script reports the worst setup and hold slack of each session, and the
worst setup and hold path into the slices and out of them. It fails on a
negative slack in any session, on a driver with loads but without
parasitics or with only part of them, on a cell without a timing model
(fill, tap and decap cells aside) and on a session that stops with an
error. Drivers without loads are counted apart with their reason: the
clock tree's dummy loads, memory outputs of unread bits, input ports that
the logic does not read (``hw_addr[4:0]``) and other outputs that drive
nothing. ``FIGURE flat_unannotated_loaded_nets`` gives the count of loaded
drivers without full parasitics, and ``FIGURE flat_worst_slack_ns`` the
worst slack. A second bad input, the slice's SPEF with two nets taken out,
must fail with 9 such drivers.

The paths of the four inputs are set at the top of the script, and can be
given on the command line. ``--no-spef`` is meant for development on
netlists without parasitics. Such a run keeps the clocks ideal, and it
always fails, because a figure without parasitics is no sign-off figure.

The bad input is ``tests/cases/own_flat_top.v`` and
``tests/cases/own_flat_slice.v`` with a hand-written SPEF for each
(``own_flat_top.spef``, ``own_flat_slice.spef``). The top has every port
that its constraints name and one flop, which launches into a flop of each
slice. Eight buffers inside the slice delay that flop's clock, a skew that
neither level shows alone. Hold fails by 132 ps at the slow corner and by
70 ps at the fast one, and the check ends with
``flat_worst_slack_ns -0.1322``.
