Release 1.1
===========

Release 1.1 is commit da02d3e. Its RTL is that of commit cebfc31 (the RTL
freeze), and its flow, constraints and RTL are those of commit 281f8a8;
the commits between change only records, the README and the pending list
(removed, since nothing is open). The databases are the finals of one
``make signoff`` in a clean checkout of commit 281f8a8 (slice-eco-9 and
top-eco-6, record "Closure runs: ``make signoff`` with the trunk pass"),
which ended ``signoff: every part passed``. Commit da02d3e passed the
landing checks (``.ci/run`` with an empty HOME, in a clean clone).

The release runs below ran on 2026-12-24 in a clean clone of commit
da02d3e inside the working folder, so that the ``lock`` check compared
the locked limits, with its build folder linked to the build folder of
that ``make signoff``. Each stage of the flow is keyed by the content of
its inputs, and commit da02d3e changes none of them, so the finals are
the build's own.

Sign-off command
----------------

Release runs (``signoff run signoff/NAME.toml --release``), each in a
folder of its own (``--out build/release/NAME``), side by side: the slice
at five cores (73 minutes), the top at nine (98 minutes):

::

  SIGNOFF PASS sqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the top's run, ``levels`` read the slice's whole run of ``make
signoff`` on the same GDS (PASS), and ``record`` compared its 20 figures
with the recorded ones of release 1.0 and passed (20 of 20 at each level).
``lock`` passed (2 of 2) at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - sqe_slice
     - sqe_top
   * - setup, func at SS (aging and OCV)
     - +7.9 ps
     - +16.5 ps
   * - hold, both modes, SS, TT and FF
     - +12.0 ps (FF)
     - +12.1 ps (FF)
   * - clock pins at TT (``clock_slew_ps``)
     - 36.7 ps
     - 49.7 ps
   * - port registers from the mean arrival at SS (``port_skew_ns``)
     - 32.5 ps
     - 46.6 ps
   * - mean ``core_clk`` arrival at SS / TT / FF
     - 251.0 / 190.6 / 161.8 ps
     - 481.6 / 374.9 / 323.4 ps
   * - static IR drop (worst rail)
     - 0.37%
     - 1.12%
   * - power, workload at TT
     - 36.07 mW
     - 301.9 mW
   * - die area
     - 20,943.9 um2
     - 217,035.1 um2
   * - utilisation
     - 62.7%
     - 80.1%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - lines, branches
     - 99.3%, 98.4%
     - 99.4%, 98.8%
   * - mutants, control mutants
     - 100%, 100%
     - 100%, 95% (survivor 104)

DRC on more windows
-------------------

The DRC check samples windows of the die. Besides the release run's draw,
the check was run alone on the same finals (``--only drc``):

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
   * - sqe_slice
     - release run
     - 45 of 225
     - pass (258 rules, 0 judged markers; 19,477 markers in the 12 rules that stock blocks break too, not judged), 3,411 s into the run
   * - sqe_slice
     - ``--seed 2``, ``--seed 3``
     - 45 of 225 each
     - pass in each (3 of 3 items, 258 rules, 0 judged markers; 19,604 and 21,042 markers in the 12 rules that stock blocks break too, not judged), 1,851 and 1,882 s at two cores each, side by side
   * - sqe_top
     - release run
     - 436 of 2,178
     - pass (258 rules, 0 judged markers; 303,480 markers in the 15 rules that stock blocks break too, not judged), 5,883 s into the run
   * - sqe_top
     - ``--seed 2``
     - 436 of 2,178
     - pass (3 of 3 items, 258 rules, 0 judged markers; 303,771 markers in the 15 rules that stock blocks break too, not judged), 5,441 s at ten cores
   * - sqe_top
     - ``--seed 3`` (record "Closure runs: ``make signoff`` with the trunk pass")
     - 436 of 2,178
     - pass (3 of 3 items, 258 rules, 0 judged markers), 3,611 s at twelve cores

Own checks
----------

``make signoff-own`` ran on the same finals inside that ``make signoff``
and printed ``signoff-own: pass``; its lines are in the closure record,
section Own checks: the clock report (56.3 and 54.9 ps at SS, 60 ps
allowed), the clock-trunk layer report (0 shapes at both levels), flat
timing (+8.0 ps setup, +12.0 ps hold over both modes at SS and FF, every
loaded net annotated), scan shift (2 and 8 chains), four-state reset (0
unknown of 4,068 samples) and the SLVT share (8.2% and 5.8%); every bad
input fails as it must. They were not run again for the release, since
their inputs are the same files.

Hand-off
--------

``make handoff`` in the same clone (23 minutes, beside the sign-off runs)
built every view of both levels under ``build/handoff/`` (not committed):
GDS, routed database, netlist, LEF abstract, one SPEF (the kit has one
extraction model, which serves SS, TT and FF), timing models at SS, TT
and FF, the SDC of each mode at each corner, and the clock-trunk layer
report, with a manifest of 30 files and their checksums. The manifest
names commit da02d3e, a clean tree. The trunk reports' summary lines:

::

  sqe_slice: clock_trunk_report: 321 trunk nets, 542 leaf nets; trunk wire um: M2 80.9 M3 162.1 M4 146.1 M5 4259.2 M6 3686.3
  sqe_slice: clock_trunk_report: 0 trunk shapes outside M5-M6, 0 trunk nets unrouted
  sqe_slice: clock_trunk_report: PASS
  sqe_top:   clock_trunk_report: 197 trunk nets, 394 leaf nets; trunk wire um: M2 49.6 M3 102.6 M4 114.3 M5 116.1 M6 4743.1 M7 1861.7
  sqe_top:   clock_trunk_report: 0 trunk shapes outside M6-M7, 0 trunk nets unrouted
  sqe_top:   clock_trunk_report: PASS

Misses at this release
----------------------

No check of the sign-off command or of the project's own fails, and
``signoff/pending`` is empty. Listed without a failing check:

- Top mutant 104 (control) survives; the mutants check passes with 19 of
  20 control mutants caught (README, section "What is closed and what is
  open").
- The twelve-context bench's weakness in the release engine (same
  section); the specification sets no bound.

Record
------

After the release runs, ``--record`` runs on the same finals wrote their
figures to ``runs/signoff.csv`` in place of release 1.0's (slice 80
minutes at five cores beside the top's DRC draw, top 98 minutes at eleven
cores beside the CI check):

::

  SIGNOFF PASS sqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run times
---------

``make signoff`` took 6 hours 14 minutes with synthesis to both routes up
to date (closure record). The release runs took 73 minutes (slice, five
cores) and 98 minutes (top, nine cores) side by side, the slice's two
DRC draws 31 minutes side by side at two cores each, the top's ``--seed 2``
draw 91 minutes at ten cores, and
``make handoff`` 23 minutes.
