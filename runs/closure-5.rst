Closure runs: ``make signoff`` with the trunk pass
==================================================

This run, on 2026-12-24, is one ``make signoff`` in a fresh clone of
commit 281f8a8 (flow, constraints and RTL at that commit), in the build
folder of the build of the record "Closure runs: a build from an empty
folder and the ECO trunk pass". Each stage is keyed by the content of its
inputs: synthesis, both placements, both trees and both routes were up to
date from that build, which had started from an empty folder, and every
stage from the slice's ECO func pass on ran again, because commit c14fe4c
changed the ECO script. The clone stood outside the working copy's
folder, so the sign-off runs' ``lock`` check found no locked limits to
compare and reported N/A. It was run on its own from the working copy at
the same commit (``signoff run signoff/NAME.toml --only lock``): PASS, 2
of 2 items, at both levels.

The slice
---------

The func pass (slice-eco-9) came out as slice-eco-8 did: setup 1.1 ps and
hold -0.4 ps before repair, 38 cells added, 137 nets routed again, no
router violation, and 40 trunk shapes off M5-M6 on 4 trunk nets. The
trunk pass, the trim pass and the shift pass then gave:

.. code-block:: text

   eco_trunks: 4 trunk nets leave the trunk layers
   eco_trunks: 563 signal nets leave the trunks' corridors
   eco_trunks: the trunk route left 0 violations
   clock_trunk_report: 0 trunk shapes outside M5-M6, 0 trunk nets unrouted
   eco_trunks: signal pass 4 left 0 violations after 44 minutes
   eco_trunks: applied, 4 trunks on their layers, 563 signal nets routed again
   eco: trim mode, setup -3.4 ps, hold 10.4 ps, 2 slew and 0 capacitance violations
   eco: trim round 1, 353 endpoints under the setup margin, 0 steps taken
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   eco: attempt 1 pass 2 left 0 violations after 4 minutes
   eco: shift mode, setup 7508.3 ps, hold 12.0 ps, 2 slew and 0 capacitance violations
   eco: attempt 1 pass 2 left 0 violations after 5 minutes

These are the trial's figures of the earlier record, repeated in the
build at its own thread counts. The trunk report on the slice's final
database (``make trunk-report-slice``):

.. code-block:: text

   clock_trunk_report: 321 trunk nets, 542 leaf nets; trunk wire um: M2 80.9 M3 162.1 M4 146.1 M5 4259.2 M6 3686.3
   clock_trunk_report: 0 trunk shapes outside M5-M6, 0 trunk nets unrouted
   clock_trunk_report: PASS

The sign-off run (``signoff run signoff/sqe_slice.toml``, six cores,
57 minutes, beside the top's ECO):

.. code-block:: text

   SIGNOFF PASS sqe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func at SS
     - +7.9 ps (``u_bank.g_bank[1].offer_slot_q[1]`` to ``u_tracker.g_group[10].g_slot[5].lane_q[4]``)
   * - hold, worst of both modes and three corners
     - +12.0 ps at FF
   * - data transition at SS
     - 96.1 ps worst, 0 pins over 100 ps
   * - clock pins at TT
     - 36.7 ps worst, 0 of 6,884 over 60 ps
   * - port skew at SS (core_clk)
     - 32.5 ps from the mean, 55.6 ps allowed
   * - static IR drop
     - 0.32% VDD, 0.37% VSS
   * - DRC
     - pass (258 rules)
   * - mutants
     - 30 of 30, control 20 of 20
   * - coverage
     - 99.3% lines, 98.4% branches
   * - record
     - 20 of 20 figures within their bounds of the recorded ones (setup 7.894 ps against 6.663 ps recorded)

Stage times, at four threads and the router at eight:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - slice ECO func pass
     - 33.1
   * - slice trunk pass
     - 62.0
   * - slice trim pass, extractions
     - 13.4, 1.5 and 1.9
   * - slice shift pass
     - 18.8
   * - slice finish, GDS, picture, three views
     - 10.9
   * - top ECO func pass (beside the slice's sign-off run)
     - 49.9
   * - top trunk pass
     - 15.5

The top
-------

The top's func pass (top-eco-6) sized up ``core_clk_trunk_east_1`` for
slew, as in top-eco-5, and its route left 41 trunk shapes off M6-M7 on 3
trunk nets. The trunk pass:

.. code-block:: text

   clock_trunk_report: 41 trunk shapes outside M6-M7, 0 trunk nets unrouted
   eco_trunks: 3 trunk nets leave the trunk layers
   eco_trunks: 157 signal nets leave the trunks' corridors
   clock_trunk_report: 0 trunk shapes outside M6-M7, 0 trunk nets unrouted
   eco_trunks: signal pass 4 left 0 violations after 8 minutes
   eco_trunks: applied, 3 trunks on their layers, 157 signal nets routed again

The trim pass started from setup -28.5 ps (the host-write inputs, as on
top-eco-5) and stepped 195 delay cells down in three rounds.

A trial of the top's ECO chain on the slice's tree views, outside the
build at six threads, ran beside the build to see the trunk pass at the
top early. It gave the same trunk-pass lines. Its trim pass was killed by
the kernel for want of memory (19 GB) while the slice's sign-off run, the
build's top ECO and the trial ran together; the build went on.

The top's shift pass, finish and sign-off run, and the own checks, were
still running when this part of the record was written.
