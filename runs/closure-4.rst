Closure runs: a build from an empty folder and the ECO trunk pass
================================================================

These runs, on 2026-12-23 and 24, started from an empty build folder in a
fresh clone of commit 2517d28 (the release 1.0 content). After both
placements, ``make signoff`` went on in the same folder on commit dafd49d,
whose changes (the trunk pass of 03a091c, the order of ``make signoff``,
a bench case) leave the inputs of every stage up to the slice's ECO func
pass unchanged. Each stage is keyed by the content of its inputs.

The build
---------

The slice's route (slice-route-5) came out as slice-route-4 did, with
409,061 um of wire, and the top's route (top-route-7, on top-cts-7) has
582,327 um. Both route stages leave no router violation and no trunk
shape off its layers. The slice's ECO func pass (slice-eco-8) ends with the same
trunk report as slice-eco-7 (40 shapes):

.. code-block:: text

   eco: func mode, setup 1.1 ps, hold -0.4 ps, 26 slew and 0 capacitance violations
   eco: 2 clock nets over 57 ps
   eco: 38 cells added, 68 cells new, resized or moved
   eco: 137 nets to route again
   eco: attempt 1 pass 3 left 0 violations after 16 minutes
   clock_trunk_report: 40 trunk shapes outside M5-M6, 0 trunk nets unrouted

Stage times on this machine, at four threads and the router at eight, the
two route stages side by side:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis of both levels
     - about 4
   * - slice placement (global, repair, detailed)
     - 17.0
   * - slice tree and shift-mode hold
     - 12.4
   * - top placement
     - 27.6
   * - top tree and shift-mode hold
     - 41.9
   * - slice route, with its trunk rounds
     - 176.5
   * - top route, with its trunk rounds
     - 145.4
   * - slice ECO func pass
     - 30.3

The route stages took about twice as long as in the earlier build. Each
of the trunk rounds runs pin access over the whole level again (about ten
minutes a round on the slice, six rounds). The build was stopped after the
slice's func pass, so the slice's later passes, finish and views, the
top's ECO and both sign-off runs were not run on this build.

The trunk pass
--------------

The func pass routes the trunks of the cells that it resizes or splits
together with every other net, and the router steps them off their layers.
The trunk pass reroutes the four slice trunks that the report lists.

The first version held every other routed net (55,592) as special wires
and routed the four trunks alone between the route stage's bars. The
route kept 41 violations on M5 and M6 for more than half an hour (15
spacing and 6 shorts on M5, 5 and 4 on M6, 3 cut spacing on V5, 6 end of
line), since the signal wires that the func pass had put on the trunk
layers sat in the trunks' corridors and nothing but the trunks could
move. It was stopped.

The second version (commit of this record) first takes the wires off the
signal nets whose guides reach within a gcell of an offending trunk's
guides on the trunk layers, 563 nets, routes the trunks alone, and then
routes those nets again with every trunk held. If either route leaves a
violation, the pass keeps the func pass's database. A trial run of it on
slice-eco-8 outside the build, at six threads:

.. code-block:: text

   eco_trunks: 4 trunk nets leave the trunk layers
   eco_trunks: 563 signal nets leave the trunks' corridors
   eco_trunks: 55029 nets held, 589 left without guides, in 58 s
   eco_trunks: the trunk route left 0 violations
   clock_trunk_report: 0 trunk shapes outside M5-M6, 0 trunk nets unrouted
   clock_trunk_report: PASS
   eco_trunks: signal pass 1 left 994 violations after 15 minutes
   eco_trunks: signal pass 2 left 541 violations after 30 minutes
   eco_trunks: signal pass 3 left 1 violations after 33 minutes
   eco_trunks: signal pass 4 left 0 violations after 33 minutes
   eco_trunks: applied, 4 trunks on their layers, 563 signal nets routed again

The trunk report on the written database, run again on its own, gives
``0 trunk shapes outside M5-M6, 0 trunk nets unrouted`` and PASS (trunk
wire on M5 and M6 grew from 7,926.6 to 7,945.5 um, below them it fell
from 411.6 to 389.1 um). The pass took 46 minutes at six threads beside
the build. Its database is 118 MB against the func pass's 105 MB; the
difference was not looked into. Extracted and timed in a session of the flow under the func constraints
(both corners loaded), against the func pass's database timed the same
way:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - TNS
     - hold
   * - func pass (slice-eco-8)
     - +6.49 ps
     - 0
     - +8.22 ps
   * - trunk pass trial
     - -3.42 ps
     - -5.29 ps
     - +8.49 ps

The three failing endpoints are lane registers of tracker group 15
(``u_tracker.g_group[15].g_slot[15].lane_q[6]`` and slots 13 and 14),
clocked by one of the moved trunks, so the new trunk route shifted that
group's clock. The trim pass as it stood found no delay cell to take back
on those paths (353 endpoints under its margin, 0 steps) and kept the
database, and the shift pass does not repair func setup.

The trim pass therefore now runs ``repair_timing -setup`` to the 10 ps
margin when setup misses after its trim. A trial on the trunk pass's
result, outside the build at eight threads: the repair resized two cells
and swapped the pins of one (repair's own figure +13.25 ps), and the pass
routed 9 touched and 17 cut-wire nets again to no violation in two router
passes. Extracted and timed as above:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - TNS
     - hold
     - trunk report
   * - func pass (slice-eco-8)
     - +6.49 ps
     - 0
     - +8.22 ps
     - 40 shapes, FAIL
   * - trunk pass trial
     - -3.42 ps
     - -5.29 ps
     - +8.49 ps
     - 0 shapes, PASS
   * - trim pass trial with the setup repair
     - +7.89 ps
     - 0
     - +8.49 ps
     - 0 shapes, PASS

The shift pass, run on that result in the same way, resized one cell,
routed 2 nets again to no violation in two router passes and reported
hold +12.0 ps under the shift constraints. Its database, extracted and
timed under the func constraints, reads setup +7.89 ps, TNS 0 and hold
+8.49 ps, and its trunk report gives 0 shapes outside M5-M6 (PASS). The
finish, views and the sign-off run on this chain were not run, and the
top has run neither the trunk pass nor the new trim step.

Not run
-------

The trunk pass at the top; the slice's trim and shift passes, finish and
views on this build; the
top's ECO and finish; both sign-off runs; the own checks; the top's DRC
with ``--seed 3``.
