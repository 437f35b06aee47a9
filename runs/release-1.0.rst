Release 1.0
===========

Release 1.0 is the RTL of commit cebfc31 (the RTL freeze), laid out by the
flow of commit e08db09, with the records, README and pending list of commit
9b2c221, the release commit (later commits change only records). The databases are those of the closure runs
slice-eco-7 and top-eco-5 (record "Closure runs: the trim pass and the
spine split"), built on 2026-12-23 in one build folder: the stages that
commit e08db09 changed ran again, on the synthesis, placements and slice
route of the build of commit 5be3ef6 from an empty folder the same day.
``make signoff`` was not run once from a clean checkout for this release;
the stages were run by their own targets (``make slice-final-views``,
``make top-route``, ``make top-finish``, ``make signoff-own``) and the
sign-off command by hand, as below.

Sign-off command
----------------

Whole runs with ``--record`` (figures in ``runs/signoff.csv``):

::

  SIGNOFF PASS sqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL sqe_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's two failures were its stale pending rows only (``nothing fails
under the pending row sqe_top:slack: remove the row``, and the same for
``electrical``); every item of both checks passed. The rows were removed
before the release runs.

Release runs (``signoff run signoff/NAME.toml --release``), which compare
their figures with the record:

::

  SIGNOFF PASS sqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the top's release run, ``levels`` read the slice's release run
(``build/signoff/sqe_slice_release/report.json says PASS``), and
``record`` compared its 20 figures with the top's whole run.

DRC on more windows
-------------------

The DRC check samples windows of the die. Besides the draw of each whole
run, the check was run alone (``--only drc``) with ``--seed 2`` and
``--seed 3``:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
   * - sqe_slice
     - whole run, seed 2, seed 3
     - 45 of 225 each
     - pass in each (258 rules, 0 judged markers; 19,403 to 20,817 markers in the 12 rules that stock blocks break too, not judged)
   * - sqe_top
     - whole run
     - 436 of 2,178
     - pass (258 rules; 302,739 markers in the 15 rules that stock blocks break too, not judged)
   * - sqe_top
     - seed 2
     - 436 of 2,178
     - pass (258 rules; 303,251 markers in the 15 rules that stock blocks break too, not judged), 4,691 s at five cores

``--seed 3`` was not run at the top, for lack of session time; the top's
DRC therefore rests on two draws of 436 windows.

Own checks
----------

``make signoff-own`` on the same finals ended ``signoff-own: FAIL:
trunk-report``: the clock report (56.3 and 55.1 ps at SS), flat timing
(+5.8 ps setup, +12.0 ps hold over both modes at SS and FF, every loaded
net annotated), scan shift (2 and 8 chains), four-state reset (0 unknown of
4,068 samples) and the SLVT share (8.2% and 5.8%) pass, and every bad input
fails as it must. The clock-trunk layer report fails at both levels: 40
shapes outside M5-M6 in the slice and 41 outside M6-M7 at the top, all on
trunks that the ECO touched and routed again with every other net.

Hand-off
--------

``make handoff`` on the same finals built every view of both levels under
``build/handoff/`` (not committed): GDS, routed database, netlist, LEF
abstract, one SPEF (the kit has one extraction model, which serves SS, TT
and FF), timing models at SS, TT and FF, the SDC of each mode at each
corner, and the clock-trunk layer report, with a manifest of 30 files and
their checksums. The manifest names the tree as commit e08db09 with local
changes, since the records of this release were not yet committed when it
ran; the flow files were those of e08db09. The trunk reports' summary
lines:

::

  sqe_slice: clock_trunk_report: 321 trunk nets, 542 leaf nets; trunk wire um: M2 83.3 M3 167.7 M4 160.6 M5 4256.3 M6 3670.3
  sqe_slice: clock_trunk_report: 40 trunk shapes outside M5-M6, 0 trunk nets unrouted
  sqe_slice: clock_trunk_report: FAIL
  sqe_top:   clock_trunk_report: 197 trunk nets, 394 leaf nets; trunk wire um: M2 49.6 M3 102.8 M4 117.1 M5 118.6 M6 4739.9 M7 1860.8
  sqe_top:   clock_trunk_report: 41 trunk shapes outside M6-M7, 0 trunk nets unrouted
  sqe_top:   clock_trunk_report: FAIL

Misses at this release
----------------------

- Clock-trunk layers, as above (listed in ``signoff/pending``).
- Top mutant 104 (control) survives; the bench has no test for it yet.
- The top's DRC covers two draws of windows, not three (see above).
- The release was not built by one ``make signoff`` from a clean checkout
  (see the first section).

Run times
---------

The slice's whole run 43 minutes at six cores beside the top's route, its
release run 35 minutes at five cores beside the top's ECO, its two DRC
draws 33 minutes one after the other at two cores; the top's whole run 42 minutes at
fourteen cores, its release run 52 minutes at ten cores beside the
hand-off, the CI check and a DRC draw.
