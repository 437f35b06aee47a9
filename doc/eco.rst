Release 1.2 ECO
===============

Release 1.2 adds the NVMe status code to error and abort descriptors
(interface chapter, section Status codes) and ends the race between a queue
disable and a next-page claim (interface chapter, section Where requests
meet). It is made as a functional ECO on the finished slice of release 1.1,
so that release 1.1's RTL, bench, flow and databases stay as they are and
``make signoff`` still builds them. The top is not edited: its layout is
streamed again with the ECO slice and timed with the ECO slice's views.

Sources
-------

Everything that the change adds to the RTL, the reference model, the bench
and its cases is a patch in ``eco/status_codes/``. ``make eco-sources``
copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/status_codes/src/``, applies the patches in name order and
writes every case again from the patched model. The copy is made again
whenever a patch or one of the copied files changes.

.. list-table::
   :header-rows: 1

   * - file
     - contains
   * - ``rtl.patch``
     - the parser's cause, the walker's alignment bits and causes, the
       segmenter's status code, and the claim that holds no page for an
       aborted context
   * - ``bench.patch``
     - the model's status codes, the new scenarios of the cases
       ``errors``, ``lists``, ``disable``, ``core_reset``, ``contexts`` and
       ``contexts_12``, the bench's ``+cases=`` argument, the model's unit
       tests and the comparison of every case with release 1.1's
   * - ``changed_registers.txt``
     - the frozen registers whose next state the change alters
   * - ``sqe_slice.json``, ``sqe_top.json``
     - the design files of the patched RTL, for the ECO's sign-off
       configurations

The bench reads its cases from the folder that ``+cases=`` names, with
its trailing slash, or from ``tests/cases/`` without it. Release 1.1's
cases are unchanged. Regenerated with the patched model, they differ from
release 1.1's only in the address field of error and abort descriptors
(``tests/test_release_diff.py`` of the patched copy, run by CI).

New registers
-------------

The frozen parser registers one flag for the four entry checks and the
walker one bit for the next-page pointer, so the cause is registered where
those flags are formed. At ``CONTEXTS`` = 4 the change adds 15 flops, all
on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - holds
   * - ``u_parser.command_cause``
     - 2
     - the first failing entry check, beside ``bad_command`` (edge 6, on
       the entry clock gate)
   * - ``u_walker.g_context[c].next_page_aligned_q``
     - 4
     - the next-page pointer's qword alignment, beside ``next_page_ok_q``
   * - ``u_walker.claim_pointer_aligned``
     - 1
     - the same bit in the claim stage
   * - ``u_walker.g_context[c].cause_q``
     - 8
     - the context's cause: 0 for 00h, 1 for 02h, 2 for 80h, 3 for 13h

Two bits of cause for each context hold every code that a context can end
with, since 08h comes from the abort itself. The plan had allowed three.

The ECO stages
--------------

Each stage runs through ``scripts/flow_stage`` like the release flow's and
is skipped when its inputs are unchanged. ``make eco-top`` runs them all.

.. list-table::
   :header-rows: 1

   * - target or stage
     - does
   * - ``eco-synth``
     - synthesizes the patched slice with the release scripts
   * - ``eco-cones``
     - compares the two synthesized netlists and writes the plan of the
       edit (``scripts/eco_cones``)
   * - ``eco-slice-apply``
     - copies the cones into the frozen slice's final database, sweeps the
       dead gates, adds and stitches the scan flops, places the new cells
       with every frozen cell locked, and routes the changed nets and the
       nets whose M1 or M2 wires cross a new cell
       (``flow/scripts/eco_functional.tcl``)
   * - ``eco-slice-repair``, ``eco-slice-trunks``, ``eco-slice-trim``,
       ``eco-slice-shift``
     - the release flow's repair passes on the ECO database, each on the
       parasitics extracted from the one before
   * - ``eco-slice-finish``, ``eco-slice-gds``, ``eco-slice-views-*``
     - finish, stream and write the views, as for release 1.1; the
       abstract must equal release 1.1's
   * - ``eco-top-gds``
     - streams the frozen top's layout with the ECO slice

``scripts/eco_cones`` gives each net of both netlists a signature, its
driver's cell and pin over the signatures of the driver's inputs, with
registers, macros, clock gates, ports and constants as the leaves and
buffers looked through. The changed endpoints are the inputs of the new
registers and of those in ``changed_registers.txt``. From each of them the
walk goes back through the patched netlist and stops at every net whose
signature the frozen netlist also has, so that the frozen gate driving it is
used again. What remains is the cone difference: the cells that the ECO
must add. Synthesis maps the patched RTL differently almost everywhere, so
a comparison of every endpoint finds 4,233 endpoints changed in structure,
and the list of changed registers is what keeps the ECO to the change.
The equivalence check of ``sqe_slice_eco`` proves the result against the
patched RTL's netlist, so that a register missing from the list fails
there.

The new flops are scan flops from the start. Each takes the clock leaf of
the frozen register of the same clock with the nearest name and goes into
chain 0 right after the chain-0 flop on that leaf that lies nearest to it.

Sign-off
--------

``signoff/sqe_slice_eco.toml`` and ``signoff/sqe_top_eco.toml`` include the
locked limits of their level unchanged. Their ``[frozen]`` tables name the
frozen final databases. The slice keeps its ports, pins, pin order, outline
and placement, and its removed gates and added flops are listed under
``except`` by ``scripts/eco_frozen_except`` from the edit's record. The top
keeps its netlist, placement, base layers and every routing layer. The goals
are no start cell moved and, in the slice, at most 1.5 times the cone
difference of cells added.

The disable race is reproduced on release 1.1 by ``make release-1.1-race``,
which runs the case ``claim_race`` on the frozen RTL and bench. It fails
there, as ``tb/pending`` records, and passes in ``sqe_top_eco``'s bench.
