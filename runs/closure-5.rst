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

The trim pass met setup after its trim, so its setup repair did not run;
its route of 380 touched and 42 cut-wire nets took six router passes to
no violation (31 minutes). The shift pass found shift hold at -26.3 ps
before repair (the ring reset input, as in top-eco-5), added 2 cells and
routed to no violation. The trunk report on the top's final database:

.. code-block:: text

   clock_trunk_report: 197 trunk nets, 394 leaf nets; trunk wire um: M2 49.6 M3 102.6 M4 114.3 M5 116.1 M6 4743.1 M7 1861.7
   clock_trunk_report: 0 trunk shapes outside M6-M7, 0 trunk nets unrouted
   clock_trunk_report: PASS

The sign-off run (``signoff run signoff/sqe_top.toml``, eleven cores,
88 minutes, beside the own checks):

.. code-block:: text

   SIGNOFF PASS sqe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func at SS
     - +16.5 ps (``hw_data[53]`` into ``u_ingress.capture_data[53]``)
   * - hold, worst of both modes and three corners
     - +12.1 ps at FF
   * - data transition at SS
     - 97.8 ps worst, 0 pins over 100 ps
   * - clock pins at TT
     - 49.7 ps worst, 0 of 7,593 over 60 ps
   * - port skew at SS (core_clk)
     - 46.6 ps from the mean, 55.6 ps allowed
   * - static IR drop
     - 1.12% VDD, 1.11% VSS
   * - DRC
     - pass (258 rules)
   * - levels
     - the slice's run of the same build says PASS
   * - goals
     - die 217,035 um2 (at most 217,100), doorbell 11 cycles, ingress 1000 and dispatch 1000 per 1000 cycles
   * - mutants
     - 30 of 30, control 19 of 20 (survivor 104, as before)
   * - coverage
     - 99.4% lines, 98.8% branches

Own checks
----------

``make signoff-own`` ran beside the top's sign-off run and printed
``signoff-own: pass``. Its lines:

.. code-block:: text

   clock_slew core_clk: 853 nets, 8784 pins, worst 56.3 ps at macro_clkrelay_0/A, 0 over 60 ps      (slice)
   clock_slew core_clk: 523 nets, 8794 pins, worst 54.9 ps at core_clk_trunk_east_2/A, 0 over 60 ps (top)
   clock_report: PASS (both levels; the self-test's bad input fails as it must)
   clock_trunk_report: 0 trunk shapes outside M5-M6, 0 trunk nets unrouted (slice), PASS
   clock_trunk_report: 0 trunk shapes outside M6-M7, 0 trunk nets unrouted (top), PASS
   clock_trunk_report: 1 trunk shapes outside M5-M6, 0 trunk nets unrouted (bad input), FAIL
   scan_shift_sim: pass: all 2 chains shift intact, 6884 scan flops    (slice)
   scan_shift_sim: pass: all 8 chains shift intact, 62665 scan flops   (top)
   four_state_reset: pass: 4068 samples of the control outputs, none unknown
   slvt_share: pass: SLVT share 8.2%, limit 35%   (slice)
   slvt_share: pass: SLVT share 5.8%, limit 35%   (top)
   flat_timing: func slow: 482190 drivers, 479384 annotated, 0 partly annotated, 0 loaded without parasitics, 2806 with no load and no parasitics
   flat_timing: pass: worst slack 0.0080 ns over 4 sessions, every loaded net annotated

Flat timing by mode and corner (ns):

.. code-block:: text

     mode   corner      cells   setup ns   hold ns
     func   slow       477747     0.0080    0.0296
     shift  slow       477747     4.2655    0.0331
     func   fast       477747     0.1798    0.0120
     shift  fast       477747     4.5601    0.0120

The 2,806 unloaded outputs are counted apart as before: 2,592 clock-tree
dummy loads, 5 unloaded input ports, 208 memory outputs of unread bits and
1 other output.

``make signoff`` ended with ``signoff: every part passed``, 6 hours 14
minutes after it started (from 04:55 to 11:09 UTC, with synthesis to both
routes up to date). Further stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - top trim pass
     - 56.4
   * - top shift pass
     - 15.6
   * - top finish, GDS, picture
     - 3.8
   * - slice sign-off run (six cores)
     - 57
   * - top sign-off run (eleven cores)
     - 88

The layout pictures ``sqe_slice-routed.png`` and ``sqe_top-routed.png``
in this folder come from these finals' GDS (the flow's picture stage).

Not run
-------

The sign-off command's ``--record`` and ``--release`` runs on these
finals. Each whole run's ``record`` check compared its figures with the
recorded ones of release 1.0 and passed (20 of 20 at each level).

The top's DRC with ``--seed 3`` (``signoff run signoff/sqe_top.toml --only drc
--seed 3``, twelve cores, 3,611 s) on these finals: PASS, 3 of 3 items, 436
of 2,178 windows, 258 rules, 0 judged markers.
