Runs
====

Every run that decided something, in order. Timing is setup at SS with the
aging derate, 5% OCV and 33 ps of uncertainty, hold at FF and SS with
8 ps, from the flow's own reports: on placement runs with ideal clocks
and parasitics estimated from placement, on tree runs with the built tree,
on route runs from the global routes or, where the row says so, from the
flow's own extraction. Hold is the worst hold slack at FF and SS. The
sign-off command's figures are in the sign-off record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - slice-place-1
     - sqe_slice
     - CONTEXTS 8, 57,715 cells, RTL of 16:00
     - detailed placement
     - -13.4
     - -674
     - n/a
     - n/a
     - n/a
     - 14,107 (60%)
   * - slice-place-2
     - sqe_slice
     - CONTEXTS 4, 47,391 cells, commit 597eeee
     - detailed placement
     - -2.7
     - -22.1
     - n/a
     - n/a
     - n/a
     - 12,706 (59%)
   * - slice-place-3
     - sqe_slice
     - CONTEXTS 4, 47,261 cells, commit 83ac9e0
     - detailed placement
     - +43.7
     - 0
     - +23.6
     - n/a
     - n/a
     - 12,523 (60%)
   * - top-place-1
     - sqe_top
     - 25,306 cells, top RTL of e3d959a, slice views of slice-place-1
     - global placement, stopped (RSZ-2008)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-place-2
     - sqe_top
     - 25,306 cells, top RTL of e3d959a, slice views of slice-place-1
     - detailed placement
     - -291.6
     - -860
     - +10.7
     - n/a
     - n/a
     - 194,174 (81%)
   * - top-place-3
     - sqe_top
     - 25,287 cells, commit cebfc31, slice views of slice-place-1
     - detailed placement
     - +4.1
     - 0
     - +10.9
     - n/a
     - n/a
     - 194,197 (81%)

   * - slice-cts-1
     - sqe_slice
     - placement of slice-place-1
     - clock tree, repair, global route
     - -82.8 (global-route parasitics)
     - -23,400
     - -38.2
     - 0
     - n/a
     - 67% after 10,938 hold buffers
   * - slice-place-4
     - sqe_slice
     - CONTEXTS 4, commit cf5a680
     - detailed placement
     - +36.3
     - 0
     - +23.6
     - n/a
     - n/a
     - 12,530 (60%)
   * - top-place-5
     - sqe_top
     - commit be04f9f, slice views of slice-cts-3
     - detailed placement
     - +3.7
     - 0
     - +10.7
     - n/a
     - n/a
     - 173,235 (80%)
   * - slice-cts-3
     - sqe_slice
     - slice-place-4, commit 0629e7e
     - clock tree and repair
     - met (placement parasitics)
     - 0
     - +12.1
     - n/a
     - n/a
     - 12,967 (62%) after 1,328 hold buffers
   * - slice-route-1
     - sqe_slice
     - slice-cts-3
     - global route, repair, detailed route
     - +10.1 after repair (global-route parasitics)
     - 0
     - +11.7
     - 0
     - 0 after 8 router passes
     - 12,999 (62%)
   * - slice-finish-2
     - sqe_slice
     - slice-route-1, ECO kept the routed database, commit 2c27f15
     - finish, GDS, views, sign-off
     - -13.7 (extracted, sign-off)
     - -450
     - met
     - 0
     - see sign-off record
     - 12,999 (62%)
   * - top-cts-1
     - sqe_top
     - top-place-5, slice views of slice-cts-3
     - clock tree and repair
     - met (placement parasitics)
     - 0
     - +12.1
     - n/a
     - n/a
     - 173,457 (80%)
   * - top-route-1
     - sqe_top
     - top-cts-1, commit 068fdfa
     - global route, repair, four router passes, finish
     - +11.6 (flow's extraction); met at sign-off
     - 0
     - +6.5
     - 0
     - 40 left by the router
     - 173,499 (80%)
   * - slice-cts-4
     - sqe_slice
     - slice-place-4 rebuilt, commit 94ca301
     - clock tree
     - met
     - 0
     - +12.1
     - n/a
     - n/a
     - 12,967 (62%)
   * - slice-route-2
     - sqe_slice
     - slice-cts-4, commit 94ca301
     - global route, repair, detailed route to no violation, extraction
     - +8.4 (flow's extraction)
     - 0
     - +4.8
     - 0
     - 0
     - 13,040 (62%)
   * - slice-eco-1 to -4
     - sqe_slice
     - slice-route-2, commits f851243 to 0f7dbca
     - ECO repair; its route stopped (DRT-1231) or left 233 to 241 violations, so the routed database is kept
     - +8.4
     - 0
     - +4.8
     - n/a
     - 0 (routed database)
     - 13,040 (62%)
   * - top-cts-2
     - sqe_top
     - top-place rebuilt on slice-cts-4's views, commit 94ca301
     - clock tree
     - met
     - 0
     - +12.0
     - n/a
     - n/a
     - 173,424 (80%)
   * - top-route-2
     - sqe_top
     - top-cts-2, commit 94ca301
     - global route, repair, 64 router passes
     - met (global routes)
     - 0
     - -0.45
     - 0
     - 16 left by the router
     - 173,467 (80%)
   * - top-cts-3
     - sqe_top
     - top placement with the pin and strap changes, commit 4e83a7e
     - clock tree
     - met
     - 0
     - +12.1
     - n/a
     - n/a
     - 173,418 (80%)
   * - top-route-3
     - sqe_top
     - top-cts-3, commit 4e83a7e
     - global route, repair, detailed route to no violation
     - met (global routes)
     - 0
     - +5.8
     - 0
     - 0
     - 173,459 (80%)
   * - top-eco-1
     - sqe_top
     - top-route-3, commit 0f7dbca
     - ECO repair; its route stopped (DRT-1231), so the routed database is kept and finished
     - +18.1 (sign-off)
     - 0
     - -20.0 (sign-off, shift mode)
     - n/a
     - 0 (routed database)
     - 173,459 (80%)
   * - top-eco-2
     - sqe_top
     - top-route-3, commit 5a1c05e
     - ECO repair, every net routed again from its guides, finish
     - -7.8 (sign-off, one input path)
     - -7.8
     - -25.6 (sign-off, shift mode)
     - n/a
     - 0
     - 173,469 (80%)
   * - slice-place-5
     - sqe_slice
     - CONTEXTS 4, commit 07cdaf0 (scan port and BUFx4 output buffers)
     - detailed placement
     - -0.1
     - -0.1
     - n/a
     - n/a
     - n/a
     - 12,536 (60%)
   * - slice-cts-5
     - sqe_slice
     - slice-place-5, commit 07cdaf0
     - clock tree, repair, shift-mode hold (no cell added)
     - met
     - 0
     - +12.0
     - n/a
     - n/a
     - 12,984 (62%)
   * - slice-route-3
     - sqe_slice
     - slice-cts-5, commit 07cdaf0
     - global route, repair, sizing, detailed route to no violation (7 passes)
     - -197.0 before repair, met after (global routes)
     - 0
     - +6.8
     - 0
     - 0
     - 13,073 (63%)
   * - slice-eco-5
     - sqe_slice
     - slice-route-3, commit 07cdaf0
     - ECO repair; its route stopped (DRT-1231), routed database kept and finished
     - +9.4 (sign-off)
     - 0
     - +9.4 (sign-off)
     - n/a
     - 0 (routed database)
     - 13,073 (63%)
   * - top-place-6
     - sqe_top
     - commit 07cdaf0, slice views of slice-cts-5
     - detailed placement
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 173,183 (80%)
   * - top-cts-4
     - sqe_top
     - top-place-6, commit 07cdaf0
     - clock tree, repair (RSZ-0064), shift-mode hold (no cell added)
     - -3.4
     - -3.4
     - +1.5
     - n/a
     - n/a
     - 173,398 (80%)
   * - top-route-4
     - sqe_top
     - top-cts-4, commit 07cdaf0
     - global route, repair, sizing, detailed route to no violation (7 passes)
     - -53.2 before repair, met after (global routes)
     - 0
     - -7.4 (RSZ-0064)
     - 0
     - 0
     - 173,431 (80%)
   * - top-eco-3
     - sqe_top
     - top-route-4, commit 07cdaf0
     - ECO repair (337 cells); its route stopped (DRT-1231) after two passes, routed database kept and finished
     - +51.7 (sign-off)
     - 0
     - -24.2 (sign-off, shift mode at FF); -11.0 (func at FF)
     - n/a
     - 0 (routed database)
     - 173,431 (80%)
   * - slice-place-6
     - sqe_slice
     - synthesis rebuilt on a new machine, commit eced71a
     - detailed placement
     - -0.14
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,536 (60%)
   * - slice-cts-6
     - sqe_slice
     - slice-place-6, commit eced71a
     - clock tree, hold repair in both modes
     - met
     - 0
     - +12.0
     - n/a
     - n/a
     - 12,984 (62%)
   * - slice-route-4
     - sqe_slice
     - slice-cts-6, commit eced71a
     - global route, repair, trunks first in six rounds, detailed route to no violation
     - -44.2 on the global routes, repaired
     - 0
     - +1.3 (global routes)
     - 0
     - 0
     - 13,073 (63%)
   * - slice-eco-6
     - sqe_slice
     - slice-route-4, commit 5be3ef6
     - ECO in func mode (41 cells, 2 clock nets split, 2 drivers sized), then shift mode (1 cell resized); both routes to no violation
     - +7.0 (sign-off)
     - 0
     - +12.1 (sign-off, FF)
     - n/a
     - 0 (SIGNOFF PASS)
     - 13,078 (63%)
   * - top-place-7
     - sqe_top
     - synthesis rebuilt, slice views of slice-cts-6, commit eced71a
     - detailed placement
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 173,068 (80%)
   * - top-cts-5
     - sqe_top
     - top-place-7, commit eced71a
     - clock tree, hold repair in both modes
     - met
     - 0
     - +1.5
     - n/a
     - n/a
     - 173,398 (80%)
   * - top-route-5
     - sqe_top
     - top-cts-5, commit eced71a
     - global route, repair, trunks first in six rounds, detailed route to no violation
     - -53.2 on the global routes, repaired
     - 0
     - -7.4 (global routes)
     - 0
     - 0
     - 173,431 (80%)
   * - top-eco-4
     - sqe_top
     - top-route-5, slice views of slice-eco-6, commit 5be3ef6
     - ECO in func mode (338 cells, 14 drivers sized), then shift mode (11 cells); both routes to no violation
     - -40.1 (sign-off, 46 endpoints after the shift pass's hold buffers)
     - -434
     - +12.1 (sign-off, FF)
     - n/a
     - 0 (sign-off DRC)
     - n/a
   * - top-eco-trial
     - sqe_top
     - top-route-5, slice views of slice-eco-6, a copy of the ECO script in a scratch folder
     - func pass, trim pass (10 ps target), shift pass; routes to no violation
     - +7.8 (flow extraction, after trim); -20.7 before it
     - n/a
     - +10.5 (flow extraction)
     - n/a
     - 0 (router)
     - n/a
   * - slice-eco-7
     - sqe_slice
     - slice-route-4, commit e08db09
     - ECO func pass (9 drivers sized, 33 hold buffers, 2 clock nets split), trim pass (nothing to trim), shift pass (1 cell resized); routes to no violation
     - +6.7 (sign-off)
     - 0
     - +12.0 (sign-off, FF)
     - n/a
     - 0 (SIGNOFF PASS, release run too)
     - 13,078 (63%)
   * - top-cts-6
     - sqe_top
     - top-place-7, commit e08db09
     - clock tree with a buffer per column run at each split, hold repair in both modes
     - -0.68
     - -0.68
     - +12.0
     - n/a
     - n/a
     - 173,401 (80%)
   * - top-route-6
     - sqe_top
     - top-cts-6, commit e08db09
     - global route, repair, trunks first in four rounds, detailed route to no violation
     - -6.95 (global routes, after sizing)
     - -11.5
     - +3.7 (global routes)
     - 0
     - 0
     - 173,437 (80%)
   * - top-eco-5
     - sqe_top
     - top-route-6, slice views of slice-eco-7, commit e08db09
     - ECO func pass (339 cells, 41 drivers sized, 2 repeaters), trim pass (187 delay cells stepped down), shift pass (2 cells); routes to no violation
     - +15.5 (sign-off)
     - 0
     - +12.1 (sign-off, FF)
     - n/a
     - 0 (sign-off DRC)
     - 173,470 (80%)
   * - slice-eco-8
     - sqe_slice
     - slice-route-5 (same database as slice-route-4, build from an empty folder), commit dafd49d
     - ECO func pass (38 cells added, 137 nets routed again, no router violation); trunk pass trial: 4 trunks on M5-M6 and 563 signal nets routed again, no router violation, trunk report 0 shapes, func setup +6.49 to -3.42 ps, +7.89 ps after the trim pass's setup repair (flow timing)
     - +1.1 before repair (extracted)
     - n/a
     - -0.4 before repair
     - n/a
     - 0 (router)
     - 13,073 (63%)
   * - slice-eco-9
     - sqe_slice
     - slice-route-5, commit 281f8a8 (``make signoff`` in a clean clone)
     - ECO func pass (38 cells, 137 nets routed again), trunk pass (4 trunks on M5-M6, 563 nets routed again), trim pass (2 cells resized, 1 pin swap), shift pass; routes to no violation; trunk report 0 shapes
     - +7.9 (sign-off)
     - 0
     - +12.0 (sign-off, FF)
     - n/a
     - 0 (SIGNOFF PASS)
     - 13,078 (63%)
   * - top-eco-6
     - sqe_top
     - top-route-6, slice views of slice-eco-9, commit 281f8a8 (``make signoff`` in a clean clone)
     - ECO func pass (1 trunk buffer sized), trunk pass (3 trunks on M6-M7, 157 nets routed again), trim pass (195 delay cells stepped down), shift pass (2 cells); routes to no violation; trunk report 0 shapes
     - +16.5 (sign-off)
     - 0
     - +12.1 (sign-off, FF)
     - n/a
     - 0 (SIGNOFF PASS)
     - 173,470 (80%)
   * - slice-fix-1
     - sqe_slice
     - release 1.1's slice-eco-9 with the release 1.2 cones (1,603 cells, 15 flops, 54 gates swept)
     - ECO edit, route of 2,429 nets stopped after three hours (kept wires of 1,142 untouched nets over the new cells; supply pins untied)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,042 halfway through the first pass (trial)
     - n/a
   * - slice-fix-2
     - sqe_slice
     - as slice-fix-1, supply pins tied before the route
     - ECO edit, stopped in its first route pass after 2.5 hours
     - n/a
     - n/a
     - n/a
     - n/a
     - not counted (first pass unfinished)
     - n/a
   * - slice-place-7
     - sqe_slice
     - release 1.2 (status codes and repairs), 48,068 cells, commit c37ecaa
     - detailed placement
     - -0.69
     - -0.69
     - n/a
     - n/a
     - n/a
     - 12,614 (59%)
   * - slice-cts-7
     - sqe_slice
     - slice-place-7
     - clock tree and repair, shift-mode hold
     - met (placement parasitics)
     - 0
     - +12.0
     - n/a
     - n/a
     - 13,006 (61%)
   * - top-place-8
     - sqe_top
     - release 1.2, 25,309 cells, slice views of slice-cts-7
     - detailed placement
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 178,232 (80%)
   * - top-cts-8
     - sqe_top
     - top-place-8
     - clock tree and repair, shift-mode hold
     - met (placement parasitics)
     - 0
     - +12.0
     - n/a
     - n/a
     - 178,449 (80%)
   * - top-route-8
     - sqe_top
     - top-cts-8, commit 69b5628
     - global route stopped (GRT-0116) after pin access
     - n/a
     - n/a
     - n/a
     - 206 (M6 170, M7 32, M5 4)
     - n/a
     - n/a
   * - slice-route-6
     - sqe_slice
     - slice-cts-7, commit 69b5628
     - stopped by hand in detailed routing, when the top's fix changed the route script
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-route-9
     - sqe_top
     - top-cts-8, commit 817c701 (global route from the pins' shapes)
     - route, with trunk rounds (602,235 um, 403,835 vias)
     - met (global-route parasitics)
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 178,493 (80%)
   * - slice-route-7
     - sqe_slice
     - slice-cts-7, commit 817c701
     - killed by the kernel for lack of memory in the full route's second pass (23.6 GB, beside the top's route and a CI run)
     - met (global-route parasitics)
     - 0
     - +0.2
     - 0
     - 19,684 after the first pass
     - n/a
   * - slice-route-8
     - sqe_slice
     - as slice-route-7
     - killed by the kernel for lack of memory after 43.0 minutes, in its last trunk round, beside two trunk-window trials of 13.7 GB each and a CI run
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - slice-route-9
     - sqe_slice
     - as slice-route-7
     - stopped with its session, in its full route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - slice-route-10
     - sqe_slice
     - as slice-route-7 (146.88 um outline), commit 9c6299b
     - global route, repair, six trunk rounds, full route to no violation in 79.7 minutes (398,326 um, 633,906 vias, 26.1 GB); its ECO passes and finish followed (flow setup +12.6 ps, hold +7.6 ps); set aside, since the outline was over its limit (see below)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 13,087 (61%)
   * - slice-place-8
     - sqe_slice
     - release 1.2, 48,068 cells, 144.72 um outline, commit 852a4c8
     - global placement 6.7 min, repair 0.6, detailed placement 1.9
     - 0 (met)
     - 0
     - n/a
     - n/a
     - n/a
     - 12,614 (60%)
   * - slice-cts-8
     - sqe_slice
     - slice-place-8
     - tree 7.4 min (610 hold buffers), shift-mode hold 0.7, tree views 1.0
     - 0 (met)
     - 0
     - +11.9
     - n/a
     - n/a
     - 12,942 (62%)
   * - top-place-9
     - sqe_top
     - release 1.2, 25,309 cells, on slice-cts-8's views, commit 852a4c8
     - global placement 7.1 min, repair 1.1, detailed placement 2.9
     - 0 (met)
     - 0
     - n/a
     - n/a
     - n/a
     - 173,180 (80%)
   * - top-cts-9
     - sqe_top
     - top-place-9
     - tree 12.2 min (1,053 hold buffers), shift-mode hold 0.6 (12 buffers)
     - 0 (met)
     - 0
     - +12.0
     - n/a
     - n/a
     - 173,406 (80%)
   * - slice-route-11
     - sqe_slice
     - slice-cts-8, commit 852a4c8
     - global route, repair and sizing, six trunk rounds (1 trunk left to the full route), full route to no violation in 92.5 minutes (400,885 um, 637,339 vias, 27.1 GB)
     - 0 (met, global routes)
     - 0
     - -1.3 (global routes, before the ECO)
     - 0
     - 0 (router)
     - n/a
   * - top-route-10
     - sqe_top
     - top-cts-9, slice-cts-8's tree views, commit 852a4c8
     - global route, repair and sizing, eight trunk rounds (1 trunk left to the full route), full route to no violation in 105.1 minutes (593,279 um, 402,407 vias, 16.2 GB)
     - 0 (met, global routes)
     - 0
     - +2.0 (global routes)
     - 0
     - 0 (router)
     - n/a
   * - slice-eco-11
     - sqe_slice
     - slice-route-11, commit 852a4c8
     - ECO func pass 22.5 min (router 560, 174, 0), trunk pass not applied (1 trunk still off its layers by the flow's rule), trim pass 16.7 min (9, 0), shift pass 10.0 min, finish 1.1 min, GDS and views
     - +2.6 (flow extraction, finish)
     - 0
     - +5.9 (flow extraction, finish)
     - n/a
     - 0 (router)
     - 13,057 (63%)
   * - top-eco-7
     - sqe_top
     - top-route-10, slice views of slice-eco-11, commit 852a4c8
     - ECO func pass 18.4 min, trunk pass not applied (1 trunk still off its layers by the flow's rule), trim pass 0.8 min, shift pass 23.9 min, finish 1.0 min, GDS and picture; own clock report FAIL (2 trunk nets over 60 ps at SS, worst 62.1 ps)
     - -0.73 (flow extraction, finish)
     - -0.79
     - +10.7 (flow extraction, finish)
     - n/a
     - 0 (router)
     - 173,481 (80%)
   * - slice-place-9
     - sqe_slice
     - eefcfd5, 51,870 cells (sweepers)
     - placement repair
     - -256.5
     - -464,029
     - n/a
     - n/a
     - n/a
     - 13,230 (63%)
   * - slice-place-10
     - sqe_slice
     - 468c569, 51,557 cells
     - slice tree (before the tree's repair)
     - -132.2
     - -168,467
     - n/a
     - n/a
     - n/a
     - 13,177 (63%)
   * - slice-place-11
     - sqe_slice
     - 845abfc, 53,641 cells
     - placement repair
     - -40.8
     - -2,241
     - n/a
     - n/a
     - n/a
     - 13,412 (64%)
   * - slice-place-12
     - sqe_slice
     - b27dbc6, 54,565 cells
     - slice tree (before the tree's repair)
     - -152.5
     - -183,278
     - n/a
     - n/a
     - n/a
     - 13,513 (65%)
   * - slice-place-13
     - sqe_slice
     - a497832, 71,281 cells (owed qwords), 159.84 um outline
     - detailed placement
     - -4.3
     - -67
     - n/a
     - n/a
     - n/a
     - 15,731 (62%)
   * - slice-cts-13
     - sqe_slice
     - a497832
     - slice tree, after its repair
     - 0 (met)
     - 0
     - n/a
     - n/a
     - n/a
     - 16,122 (63%)
   * - top-place-10
     - sqe_top
     - a497832, 719.28 x 359.68 um outline
     - detailed placement
     - 0 (met)
     - 0
     - n/a
     - n/a
     - n/a
     - 210,181 (81%)
   * - top-route-12
     - sqe_top
     - a497832, flow of b132a30
     - detailed route
     - 0 (met, global routes)
     - 0
     - -9.0 (global routes)
     - 0
     - 0 (router)
     - 210,484 (81%)
   * - slice-route-13
     - sqe_slice
     - a497832, flow of b132a30
     - detailed route, then extraction
     - -40.7 (extracted)
     - -4,576
     - -56.7 (extracted)
     - 0
     - 0 (router)
     - 16,336 (64%)
   * - slice-route-14
     - sqe_slice
     - a497832, flow of 0eb0725 (mended scan reorder)
     - detailed route
     - -86.1 (global routes)
     - -1,476
     - -41.7 (global routes)
     - 0
     - 0 (router)
     - 16,385 (64%)
   * - slice-eco-13
     - sqe_slice
     - a497832, flow of 09eb9a8 (scan reorder fault from its tree on)
     - sign-off run on the finals (crossings, equiv, slew and setup FAIL)
     - -28.9
     - -48
     - met
     - n/a
     - 0 (52 windows)
     - n/a
   * - slice-place-14
     - sqe_slice
     - 93,592 cells, commit 70a3ed0 (owed counts), 172.80 um square
     - detailed placement
     - -2.65
     - -10.8
     - n/a
     - n/a
     - n/a
     - 18,646 (63%)
   * - slice-cts-14
     - sqe_slice
     - 93,592 cells, commit 70a3ed0
     - clock tree and its repairs (1,244 hold buffers)
     - -4.11
     - -4.9
     - +11.9
     - n/a
     - n/a
     - 19,071 (64%)
   * - top-place-11
     - sqe_top
     - 25,309 cells, commit 70a3ed0, views of slice-cts-14
     - detailed placement
     - 0.00
     - 0
     - n/a
     - n/a
     - n/a
     - 244,804 (82%)
   * - top-route-13
     - sqe_top
     - commit 70a3ed0, views of slice-cts-14, south row at 0.048 um
     - global route, stopped (GRT-0116)
     - n/a
     - n/a
     - n/a
     - M6 213, M7 144 (at the south slices' clock pins)
     - n/a
     - n/a
   * - slice-route-15
     - sqe_slice
     - commit 70a3ed0, flow of 0eb0725 (owed counts, 172.80 um square)
     - detailed route
     - -7.76 (global routes)
     - -35
     - +5.5 (global routes)
     - 0
     - 0 (router)
     - 19,245 (65%)
   * - top-route-14
     - sqe_top
     - commit 70a3ed0, flow of 15ea1ed (south row at 0.24 um), views of slice-cts-14
     - detailed route
     - 0.00 (global routes)
     - 0
     - -7.7 (global routes)
     - 0
     - 0 (router)
     - n/a

Area is the placed cell area over the core (for the top, the eight slices
count as macros; from top-place-5 on, the design area with the slices). Each run has a record below, with the lines of the
report that decided it.

.. toctree::

   slice-place
   top-place
   slice-backend
   top-backend
   signoff
   closure
   closure-2
   closure-3
   release-1.0
   closure-4
   closure-5
   release-1.1
   release-1.2

The first clock-tree runs on the real slice are recorded in
``2026-12-21-sqe_slice-cts.txt``, and slice-backend takes the causes of
its 10,938 hold buffers apart.
