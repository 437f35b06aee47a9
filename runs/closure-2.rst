Closure runs: trunks first, the ECO applied
===========================================

These runs rebuild both levels from synthesis on the flow of commit
eced71a (RTL frozen at cebfc31), with three changes made from the
diagnoses of the previous closure runs:

- the clock trunks are routed first, in rounds, and held while every
  other net routes;
- the slice's rail ends beside macros get an M5 strap of their own, and
  the top's M8 mesh is widened;
- the ECO routes the nets whose wires were cut inside their own pins
  again, routes in steps with large workers, holds the untouched trunks,
  and is followed by a second pass under the shift-mode constraints.

The whole build ran as ``make signoff-build`` in one build folder, the two
routes beside each other at eight threads each, 2026-12-23. The same
stages had run once before on the same commit (slice to its finish, top to
its detailed route) when that machine was shut down; the diagnoses made on
those runs are marked as such, and every figure below is from the rebuild.

Clock trunks routed first
-------------------------

The trunk experiments of the previous closure runs left no trunk shape
off its layers when the trunks alone were routed in rounds with the lower
layers barred outside 0.8 um windows around their own pins. The route
stage now does that before anything else (``flow/scripts/route_trunks.tcl``):
each round routes the trunks that are still open, the trunk report lists
the ones that left their layers, those lose their wires, and the rest are
held as special nets. Trunks whose guides cross each other's pin windows
go to different rounds. After at most eight rounds every trunk turns back
into a regular net, held by the router as fixed wires while every other
net routes in the stage's full detailed route. A round that ends with
router violations, or trunks still off their layers after the last round,
hands the trunks to the full route with a message instead of stopping the
stage.

Supply
------

Diagnosis on the previous slice run: the 0.83% drop on VSS at
``clkload34`` sat on the row at y = 58.59 um, which starts at x = 92.23 um
beside the macro ``g_bank[1].g_lane[2]`` (x = 73.44 to 90.16 um). The
nearest VSS M5 strap (x = 92.04 to 92.16 um) lies just outside the row,
the next at 97.44 um, so a BUFx24 leaf buffer of the tree and a BUFx4
dummy load at the rail's end drew their current along 5.2 um of M1 rail.
The slice's grid now adds one M5 strap a rail at every row end beside a
macro where no strap lies within 1.0 um, with the strap width plus 0.2 um
of clearance (7 straps).

At the top, the mesh of M8 carries most of the drop between the bumps and
the slices' via stacks. Measured on the rebuilt grid with the slices'
power: M8 straps of 2.0 um every 12.5 um gave 1.12% on VDD and 1.10% on
VSS, 1.6 um gave 1.22% and 1.17%, against 1.71% and 2.33% before. The top
now uses 1.9 um every 12.5 um. M9, the bumps and the feed-point tables are
unchanged (``make supply-sources-check`` passes).

ECO
---

Diagnosis on the previous runs: DRT-1231 came from wires that the route
stage itself had cut at its workers' edges. The router's workers end on
gcell lines, and where a cut end falls on a pin whose access points all
lie across the line, as on the long M2 strips of SDFHx1's SE and SI pins,
the incremental route stops at the first worker that reads the kept wire,
whether the ECO touched the net or not. The ECO now lists every net whose
wire ends on a gcell line inside one of its own pins and routes it again.

Its route runs in steps: access points once, then one pass over every
worker from the guides and up to eleven passes over the workers with
violations, all with workers of 21 gcells (the router's own schedule
went over 14 GB at four threads). The trunks that the ECO does not touch
are held as special nets during its route. A second pass
(``FLOW_MODE=shift``) reads the func pass's result, extracted again,
under the shift-mode constraints, and repairs hold and the transitions
that the first pass's route left; both passes size up the driver of every
signal net whose loads stay over 98 ps.

Slice rebuild
-------------

slice-place-6 placed the slice as slice-place-5 did (setup -0.14 ps on
placement parasitics, 12,536 um2, 60%). slice-cts-6 built the tree and
repaired hold to +12.0 ps with 245 hold buffers (12,984 um2, 62%).

slice-route-4 routed globally without overflow (34.48% of the resources),
missed setup by 44.2 ps on the global routes, repaired it with 581 buffers
in 355 nets and 362 resized cells, and repaired hold with 65 buffers to
+6.8 ps (the fast corner's pass stopped on RSZ-0064); sizing 25 clock
buffers and 5 signal drivers left hold at +1.3 ps. The trunk rounds then
routed the 318 trunks:

::

  route_trunks: 318 clock trunks
  route_trunks: round 1 routes 318 of 318 unrouted trunks
  clock_trunk_report: 98 trunk shapes outside M5-M6, 0 trunk nets unrouted
  route_trunks: round 2 routes 10 of 24 unrouted trunks
  clock_trunk_report: 0 trunk shapes outside M5-M6, 14 trunk nets unrouted
  ...
  route_trunks: round 6 routes 1 of 1 unrouted trunks
  clock_trunk_report: 0 trunk shapes outside M5-M6, 0 trunk nets unrouted

The full detailed route around the held trunks reached no violation
(409,061 um of wire); the whole stage took 77.7 minutes at eight threads
beside the top's route, 20 minutes less than the same stage before the
machine was replaced, and at most 25 GB.

The ECO (slice-eco-6) read setup +1.1 ps, hold -0.4 ps and 26 pins over
100 ps on the extracted route, 6 of them the register clock pins of the
tracker leaf ``clknet_4_11__leaf_u_tracker.g_group[15].group_clk`` at
234.9 ps. It inserted 4 buffers for slews, resized 27 cells for setup,
added 33 hold buffers (+12.1 ps), sized up 2 drivers of nets over 98 ps,
and split the 2 clock nets over 57 ps with the largest buffer. It routed
again 136 touched nets and 36 nets with wires cut inside their own pins,
with 317 trunks held, and the route reached no violation in four passes
and 6 minutes:

::

  eco: attempt 1 pass 1 left 392 violations after 2 minutes
  eco: attempt 1 pass 2 left 148 violations after 5 minutes
  eco: attempt 1 pass 3 left 5 violations after 6 minutes
  eco: attempt 1 pass 4 left 0 violations after 6 minutes
  eco: applied, no router violations left

Its shift-mode pass read hold +12.1 ps and 2 pins over 100 ps, resized one
cell, and routed 2 nets and 17 cut-wire nets again to no violation.

Before the ECO sized drivers and the shift pass repaired transitions (the
same stages run once on commit eced71a), the whole sign-off run of that
slice failed only on 6 data pins over 100 ps at SS (119.4 ps worst, at
``place14925/A`` behind the hold buffer ``hold19877``, and four AND-OR
inputs at 101.4 ps on one net) and on the pending rows for ``clocks`` and
``ir``, which now pass: the tracker leaf is split (36.7 ps worst register
clock pin at TT), and the static drop is 0.32% on VDD and 0.37% on VSS
with the rail-end straps. DRC passed on the 45 windows of its draw.

Top rebuild
-----------

top-place-7 placed the top on the slice views of slice-cts-6 (173,068 um2,
80%). top-cts-5 built the trunks and repaired hold with 919 buffers; the
slow corner's pass stopped on RSZ-0064 at +1.46 ps (173,398 um2), and the
shift-mode stage found hold at +12.0 ps and added no cell.

top-route-5 routed globally without overflow (14.18%), missed setup by
53.2 ps on the global routes (328 endpoints) and repaired it, then stopped
its hold repair on RSZ-0064 at -9.8 ps; sizing 41 clock buffers and 362
signal drivers left hold at -7.4 ps, as in top-route-4. The trunk rounds
took the 189 trunks from 73 shapes below M6 after the first round to none
after six:

::

  route_trunks: round 1 routes 189 of 189 unrouted trunks
  clock_trunk_report: 73 trunk shapes outside M6-M7, 0 trunk nets unrouted
  route_trunks: round 2 routes 5 of 12 unrouted trunks
  clock_trunk_report: 0 trunk shapes outside M6-M7, 7 trunk nets unrouted
  ...
  route_trunks: round 6 routes 1 of 1 unrouted trunks
  clock_trunk_report: 0 trunk shapes outside M6-M7, 0 trunk nets unrouted

The full detailed route reached no violation (581,990 um of wire); the
stage took 78.1 minutes beside the slice's route.

The ECO (top-eco-4) read setup +56.9 ps, hold -24.3 ps and 54 pins over
100 ps on the extracted route. It inserted 30 buffers for slews, found no
setup to repair, added 116 hold buffers (the slow corner's pass ended at
+10.2 ps, short of the 12 ps margin, on RSZ-0064), and sized up 14 drivers
of nets over 98 ps. It routed again 707 touched nets and 61 cut-wire nets,
with 189 trunks held, to no violation in four passes and 14 minutes, and
the stage took 18.1 minutes:

::

  eco: attempt 1 pass 1 left 582 violations after 4 minutes
  eco: attempt 1 pass 2 left 254 violations after 13 minutes
  eco: attempt 1 pass 3 left 12 violations after 14 minutes
  eco: attempt 1 pass 4 left 0 violations after 14 minutes
  eco: applied, no router violations left

The shift-mode pass read hold -42.7 ps in shift mode (``ring_rst_n`` into
``u_ring_reset.u_sync.stage1``, -34.1 ps at FF) and 4 pins over 100 ps. It
inserted one buffer for the slews and 10 hold buffers, and routed 22
touched and 44 cut-wire nets to no violation in 6.5 minutes.

Sign-off
--------

Both whole runs were made with ``--record``, so ``runs/signoff.csv`` holds
their figures as the command wrote them. The slice's run
(``signoff run signoff/sqe_slice.toml --out build/signoff/sqe_slice -j 6
--record``) took 24 minutes on the finish of slice-eco-6:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  lvs          7 of 7 items passed, 118 s
  PASS  macros       7 of 7 items passed, 149 s
  PASS  electrical   13 of 13 items passed, 161 s
  PASS  parasitics   3 of 3 items passed, 164 s
  PASS  corners      11 of 11 items passed, 164 s
  PASS  slack        36 of 36 items passed, 165 s
  PASS  crossings    6 of 6 items passed, 181 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  bench        16 of 16 items passed, 406 s
  PASS  exceptions   3 of 3 items passed, 632 s
  PASS  clocks       16 of 16 items passed, 632 s
  PASS  constrained  19 of 19 items passed, 632 s
  PASS  sdc          23 of 23 items passed, 632 s
  PASS  coverage     3 of 3 items passed, 891 s
  PASS  routing      5 of 5 items passed, 988 s
  PASS  drc          3 of 3 items passed, 1046 s
  PASS  power        4 of 4 items passed, 1064 s
  PASS  rtl          6 of 6 items passed, 1158 s
  PASS  gatesim      24 of 24 items passed, 1228 s
  PASS  ir           2 of 2 items passed, 1263 s
  PASS  mutants      2 of 2 items passed, 1459 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run (``-j 8 --record``) took 45 minutes on the finish of
top-eco-4, DRC 45 of them on 436 of the die's 2,178 windows. Its
``ir``, ``levels`` and ``record`` checks failed only on pending rows that
had nothing left under them: the static drop now passes (1.12% on VDD and
1.11% on VSS against 1.5%), the slice's own run passes, and the figures
were recorded. Those rows are now removed.

::

  OPEN  electrical   9 of 13 items passed, 306 s
          fail slew/func/SS: 5 pins over; worst place24586/A 0.1407 ns (at most 0.1), u_ingress.g_slice[3].stage_data[89]$_DFF_P_/D 0.1406 ns (at most 0.1) 
          fail slew/func/TT: 2 pins over; worst place24586/A 0.1041 ns (at most 0.1), u_ingress.g_slice[3].stage_data[89]$_DFF_P_/D 0.104 ns (at most 0.1) 
          fail slew/shift/SS: 5 pins over; worst place24586/A 0.1407 ns (at most 0.1), u_ingress.g_slice[3].stage_data[89]$_DFF_P_/D 0.1406 ns (at most 0.1) 
          fail slew/shift/TT: 2 pins over; worst place24586/A 0.1041 ns (at most 0.1), u_ingress.g_slice[3].stage_data[89]$_DFF_P_/D 0.104 ns (at most 0.1) 
  OPEN  slack        29 of 30 items passed, 321 s
          fail setup/func/SS: -0.040052 ns (at least 0), hw_data[98] to u_ingress.capture_data[98]$_DFF_P_/D; 46 of 17797 endpoints miss, by 0.4338 ns in all 
  FAIL  ir           2 of 3 items passed, 635 s
          fail pending/*: nothing fails under the pending row sqe_top:ir: remove the row
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row sqe_top:levels: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row sqe_top:record: remove the row
  SIGNOFF FAIL sqe_top (not signed off): 25 passed; failed: ir, levels, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - at sign-off
     - slice, slice-eco-6
     - top, top-eco-4
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 25 checks pass
   * - setup at SS
     - +7.0 ps
     - -40.1 ps (func; 46 endpoints, host-write inputs)
   * - hold, worst of SS, TT and FF in both modes
     - +12.1 ps
     - +12.1 ps
   * - data pins over 100 ps at SS
     - 0
     - 5 (140.7 ps)
   * - clock pins over 60 ps at TT
     - 0 (36.7 ps worst)
     - 0
   * - static drop
     - 0.32% VDD, 0.37% VSS (0.5%)
     - 1.12% VDD, 1.11% VSS (1.5%)
   * - DRC on the drawn windows
     - 0 (45 of 225 windows)
     - 0 (436 of 2,178 windows)
   * - power
     - 36.1 mW
     - 301.9 mW with the slices
   * - outline
     - 20,943.9 um2
     - 217,035 um2

Top misses
----------

Setup. The worst path runs from ``hw_data[98]`` through three hold
buffers into ``u_ingress.capture_data[98]``. The first of them,
``hold34451``, is not in the func pass's database: the shift-mode pass put
it there. That pass reads only the shift constraints, whose 10 ns shift
clock leaves the host-write inputs about 4.3 ns of setup slack, so its
repair of hold up to the 12 ps margin (``u_ingress.capture_data[173]`` at
+10.6 ps) was free to spend the func setup of 46 such inputs. Hold under
the func constraints had been repaired by the func pass already.

The func pass had left setup short too. Timed in the flow's own session on
its extracted result (``eco/eco.odb``), func setup reads -17.2 ps: the
pass judged its 116 hold buffers against the 10 ps setup margin before
they had wires (EST-0027, no estimated parasitics for the new nets), and
their routed wires took the rest. A trial of the shift pass with a hold
margin of zero (a copy of the stage script, run on the same database
outside the build) added 3 hold buffers instead of 10 and left func setup
at that -17.2 ps, hold at +10.6 ps and the same 5 slew pins. A zero margin
in the shift pass therefore removes the shift pass's part only.

The cause under both is the clock of these registers. The budget of the
``hw_*`` inputs refers to a register on column 2's local tree
(``u_dispatch.g_half[1].u_stage.skid0_data[148]``, clocked at 507.7 ps at
SS), and the capture registers sit on column 0's (420.3 ps), so the
window between hold and setup on these 46 inputs is 87 ps narrower at SS
than the budget assumes, and any hold buffer whose wire the repair did not
see takes setup. Balancing the ingress capture registers to the
reference, or taking the reference from their own tree, needs the top's
tree stage and everything after it again, which did not fit this session.

Data transitions. ``wire34441`` is the buffer that the shift pass's
``repair_design`` put on a net that it read at 104 ps; routed, the new net
reads 140.7 ps at its two loads. The pass's driver sizing ran before that
route, so it did not see it. ``dl_data[160]`` (an output, 113.0 ps) and
``hu_data[15]`` (an input, 105.4 ps) are port nets: ``repair_design``
passes over them, and the driver sizing counts only cell loads.

Clock transitions. The clock report finds 2 top clock nets over 60 ps at
SS: the east spine trunks between the column-1 and column-2 buffers,
``ring_clk_trunk_east_4_net`` at 74.3 ps and ``core_clk_trunk_east_2_net``
at 70.6 ps, each 155.8 um from a BUFx24. They now run on M6 and M7 (core 87.8 ps and ring
81.5 ps in top-route-4, partly below M6), so what is left is the length of
one spine segment; a repeater between the column buffers would split it,
which needs the top's tree stage again.

Own checks
----------

``make signoff-own`` on the same finals, with ``make trunk-report-top``
run on its own, since ``make trunk-report`` stops at its first failing
part (the slice's):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, slice
     - PASS: 0 nets over 60 ps at SS (56.3 ps worst, ``macro_clkrelay_0/A``)
   * - clock report, top
     - FAIL: 2 nets over (74.3 ps, ``ring_clk_trunk_column2_1/A``; 70.6 ps, ``core_clk_trunk_column2_1/A``)
   * - clock report's bad input (a slice leaf slowed to BUFx2)
     - failed as it must
   * - trunk report, slice
     - FAIL: 21 shapes outside M5-M6 on 3 nets made by the ECO's leaf split
   * - trunk report, top
     - PASS: 0 shapes outside M6-M7
   * - four-state reset
     - pass: 0 unknown samples of 4,068
   * - scan shift
     - pass: slice 2 chains, 6,884 flops; top 8 chains, 62,665 flops
   * - SLVT share
     - pass: slice 8.2%, top 5.8%
   * - flat timing
     - FAIL: setup -48.2 ps in func mode at SS (host-write inputs, as at the top's sign-off); hold +32.8 ps (func, SS), +33.1 ps (shift, SS), +12.1 ps (both modes, FF); setup +156.3 ps at FF; 0 loaded nets without parasitics
   * - bad inputs of the own scripts
     - each failed as it must (four-state, scan, SLVT, flat timing twice), and the uncut scan twin passed

The trunk report's bad input did not run in this pass, since ``make
trunk-report`` stopped at the slice's failure before it.

Next steps
----------

- Balance the ingress capture registers at the top to the register that
  the ``hw_*`` budget refers to (87 ps apart at SS), in the tree stage, so
  that hold repair on those inputs costs no setup.
- Let the ECO's hold repair see the wires of its new buffers (estimate
  them before judging setup), and let the shift pass read func setup or
  repair only what misses in shift mode.
- Check the transitions after each ECO route and size the drivers of port
  nets too.
- Route the nets that the ECO turns into trunks by the trunk rounds.
- Put a repeater on the two 155.8 um east spine segments.
