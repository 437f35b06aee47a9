Release 1.2
===========

Release 1.2 adds the NVMe status code to error and abort descriptors
(interface chapter, section Status codes) and repairs four faults of
release 1.1: the race between a queue disable and a next-page claim, list
qwords left marked as written by a command that ended early, a descriptor
sent on a credit from before a one-cycle back-end reset, and a doorbell beat
with a partial lane taken as a doorbell. Owed qwords and late pointers
keep the list of an aborted command that lands after the abort from being
read by a later command (interface chapter, section PRP lists). The RTL and bench of release 1.1
stay frozen in ``rtl/`` and ``tb/``. Every change is a patch, and release
1.2 is laid out again from its RTL by the release flow.

Sources
-------

``make sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/src/``, applies the patches of ``eco/status_codes/``, then those of
``eco/repairs/``, ``eco/late_lists/`` and ``eco/owed_counts/``, each set in
name order, and writes every case again
from the patched model. The copy is made again whenever a patch or one of
the copied files changes. Synthesis, the design files and both sign-off
configurations read the copy, so ``make signoff`` builds release 1.2.

.. list-table::
   :header-rows: 1

   * - file
     - contains
   * - ``eco/status_codes/rtl.patch``
     - the parser's cause, the walker's alignment bits and causes, and the
       segmenter's status code
   * - ``eco/status_codes/bench.patch``
     - the model's status codes, the new scenarios of the cases
       ``errors``, ``lists``, ``disable``, ``core_reset``, ``contexts`` and
       ``contexts_12``, the case ``claim_race``, the bench's ``+cases=``
       argument, the model's unit tests and the comparison of every case
       with release 1.1's
   * - ``eco/repairs/rtl.patch``
     - the walk of the rest of a list after a command ends early
       (``sqe_prp_walker``, ``sqe_parser``, ``sqe_slice``), the stale
       descriptor of the final merge stage (``sqe_dispatch_merge``) and the
       partial-lane test of doorbell beats (``sqe_ingress``)
   * - ``eco/repairs/bench.patch``
     - the repaired model with owed qwords and late pointers, the cases of
       the repairs (``late_list``, ``late_list_order``,
       ``late_list_page_end``, ``late_list_many``, ``late_list_ahead`` and
       their twelve-context runs among them) and the bench's credit check
   * - ``eco/late_lists/rtl.patch``
     - owed bits, late-pointer records and the job register in the slot
       tracker, the aborted walk that reads over unlanded qwords and hands
       over a missing pointer, and the pointer lane of each bank's offer
   * - ``eco/owed_counts/rtl.patch``
     - a second bit beside each qword's lane-written and owed bits, which
       makes them a count from -2 to 2, and ``late_busy``, which holds live
       walks and held-page drops while a late pointer waits (``sqe_slot_tracker``, ``sqe_prp_walker``,
       ``sqe_write_check``, ``sqe_slice``)
   * - ``eco/owed_counts/bench.patch``
     - the model's counts and wait, and the cases ``late_list_early_page``,
       ``late_list_behind`` and ``late_list_twice`` with their
       twelve-context runs

The bench reads its cases from the folder that ``+cases=`` names, with
its trailing slash, or from ``tests/cases/`` without it.

``eco/sweepers/rtl.patch`` is an earlier form of the late-list patch, with
list sweepers in place of owed qwords. ``make sources`` does not apply it.
Only ``make sweepers-before`` reads it, to show that the late-list cases
fail on it.

New registers
-------------

At ``CONTEXTS`` = 4 the status codes add 15 flops to the slice, all on
``core_clk``. The repairs add one flop to the top. The late-list and
owed-count patches add 2,048 owed bits and 2,048 second bits
(``u_tracker.g_group[g].g_slot[i].owed_q`` and ``second_q``), and four
late-pointer records with the last pointer written to each page end and the
job register to the slice (section Owed qwords and late pointers of the
slice chapter).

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
   * - ``u_dispatch.stale`` (top)
     - 1
     - the final stage holds a descriptor that lost its credit to a
       back-end reset

Two bits of cause for each context hold every code that a context can end
with, since 08h comes from the abort itself.

Functional ECO
--------------

Release 1.2 was first made as a functional ECO on release 1.1's finished
slice, with the top only streamed again. The route of the ECO's edit did
not converge (runs record "Release 1.2"), and the repairs change logic of
the top as well, so release 1.2 is laid out again instead. The ECO's files
stay in the tree, outside the build and the landing checks: its make file
``eco/status_codes/eco.mk``, its sign-off configurations
``eco/status_codes/sqe_slice_eco.toml`` and ``sqe_top_eco.toml`` with their
design files, ``eco/status_codes/changed_registers.txt``, the edit stage
``flow/scripts/eco_functional.tcl`` with ``flow/scripts/eco_procs.tcl``,
and ``scripts/eco_cones`` and ``scripts/eco_frozen_except``. They run as
they stand at commit c27414d, where ``mk/eco.mk`` was part of the build.

``scripts/eco_cones`` gives each net of both netlists a signature, its
driver's cell and pin over the signatures of the driver's inputs, with
registers, macros, clock gates, ports and constants as the leaves and
buffers looked through. From each changed endpoint the walk goes back
through the patched netlist and stops at every net whose signature the
frozen netlist also has, so that the frozen gate driving it is used again.
For the status codes alone this gave 1,618 cells, 15 of them flops.
