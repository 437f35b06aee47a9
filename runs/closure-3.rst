Closure runs: the trim pass and the spine split
===============================================

These runs start from the build of the previous closure runs (flow of
commit 5be3ef6, RTL frozen at cebfc31) and redo only the stages whose
inputs changed, on the flow of commit e08db09, 2026-12-23: the slice's ECO
and everything after it, and the top's tree and everything after it. The
stages below them (synthesis, both placements, the slice's tree and route)
are the same databases as in the previous closure runs, since each stage is
keyed by the content of its inputs.

Diagnosis of the top's setup miss
---------------------------------

The previous top (top-eco-4) missed setup by 40.1 ps at sign-off on 46
host-write capture registers. Timed in a session of the flow on each
database of that build, with both corners loaded:

.. list-table::
   :header-rows: 1

   * - database
     - host-write setup at SS
     - host-write hold at FF
   * - routed (top-route-5)
     - +56.9 ps worst
     - -24.3 ps worst (282 endpoints under 0)
   * - after the ECO's func pass, extracted
     - -17.2 ps (15 endpoints under 0)
     - +10.6 ps worst
   * - final, after the shift pass
     - -32.6 ps (19 endpoints under 0)
     - +12.1 ps worst

On the routed database every host-write endpoint had room for its hold
repair: its setup slack exceeded 2.8 times its hold deficit at FF, 2.8
being the ratio of a delay cell's delay at SS to its delay at FF. The
failing endpoints came out of the ECO with far more hold than the margin:
``u_ingress.capture_data[98]`` had setup -17.2 ps and hold +53.3 ps after
the func pass. Two causes add up:

- The hold repair's second round runs under the slow corner's derates,
  which read FF hold with a late cell derate of 1.1025 instead of 1.05 on
  the capture clock, about 16 ps too pessimistic at the 330 ps latency of
  these registers, and it judges setup before its buffers have wires
  (EST-0027). Its setup guard read every endpoint above the 10 ps margin;
  extracted, 15 were below zero.
- The shift pass repaired hold to its 12 ps margin on endpoints that the
  func pass had left just under it (RSZ-0064, +10.6 ps), reading setup
  under the 10 ns shift clock. A third HB4xp67 on ``hw_data[98]``
  (``hold34451``, 81.5 ps at SS) took func setup to -40.1 ps.

The clock itself is balanced: at SS the capture registers' mean arrival is
458 ps and the mean over the top's registers 467.9 ps. The 87 ps between
the budget's reference register (late, 507.7 ps) and the capture register
(early, 420.3 ps) in the sign-off path are the derates on the whole
latency, which OpenSTA does not credit back for an input delay's reference
pin.

The spine's two slow trunks (74.3 and 70.6 ps) were each the net of one
BUFx24 at the split in a half, driving both columns' runs, 155.8 um of
wire.

Changes
-------

- ECO trim pass (``FLOW_MODE=trim``, between the func and shift passes):
  on the func pass's extracted route, under the func constraints, each
  delay cell on a path under 20 ps of setup steps down to the next smaller
  delay cell, or out, while hold at every endpoint that it reaches stays at
  12 ps at FF under the fast derates and at SS under the slow ones.
- The top's shift pass repairs hold to 8 ps; the slice keeps 12 ps.
- Both passes size up drivers before any buffering, counting output ports
  with both edges (a port's ``slew_max`` gives the falling edge only), and
  put a BUFx4 halfway on nets that stay over 98 ps and run more than 30 um.
- The top's tree starts each column's run from a BUFx16f of its own at the
  split.
- ``make trunk-report`` runs its three parts even when one fails, so that
  its bad-input test runs.

Trial outside the build
-----------------------

The trim was first run on the previous build's routed top (top-route-5,
slice views of slice-eco-6) with a copy of the stage script, in a scratch
folder, with a 10 ps setup target: the func pass left setup -20.7 ps and
hold +10.5 ps extracted; the trim pass found 57 endpoints under 10 ps,
stepped 60 delay cells down and kept none back, and its route reached no
violation in 3 minutes; extracted, setup read +7.8 ps and hold +10.5 ps.
The shift pass then still ran ``repair_design`` first, which put a BUFx2
(``wire34424``) beside the BUFx24 of an 86 um net read at 102 ps; routed,
the net behind it read 124 to 136 ps, and the two port nets stayed at
113.0 and 105.4 ps. Sizing with both edges of ports and the halfway
repeater were added from that trial; run on its trimmed database without
routing, they sized 6 drivers and put 2 repeaters (49.6 and 92.0 um) and
left no pin over 98 ps. The setup target of the trim was raised to 20 ps,
since the flow's session took a different reference register for the
budgets than sign-off (500.2 ps against 507.7 ps late at SS).

Slice (slice-eco-7)
-------------------

The slice's ECO reran on the same routed database as slice-eco-6
(slice-route-4). Its func pass read setup +1.1 ps, hold -0.4 ps and 26 pins
over 100 ps, sized up 9 drivers in four passes, needed no repeater,
inserted 1 buffer for slews, added 33 hold buffers, split the 2 clock nets
over 57 ps, and routed 137 touched nets again to no violation. The trim pass
read setup +6.5 ps and hold +9.9 ps extracted; of the 191 endpoints under
20 ps, none had a delay cell on its path, so the database was kept:

::

  eco: trim mode, setup 6.5 ps, hold 9.9 ps, 2 slew and 0 capacitance violations
  eco: trim round 1, 191 endpoints under the setup margin, 0 steps taken
  eco: nothing to trim, the database is kept

The shift pass read hold +12.0 ps and 2 pins over 100 ps, resized one
driver and routed 2 nets again to no violation.

Sign-off, whole run with ``--record``:

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           (0.32057 % VDD, 0.374 % VSS, at most 0.5)
  PASS  drc          3 of 3 items passed (45 of 225 windows)
  SIGNOFF PASS sqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.7 ps (``u_bank.g_bank[1].offer_slot_q[1]`` to a tracker lane),
hold +12.0 ps at FF, the slowest data pin 96.1 ps at SS, register clock
pins 36.7 ps at TT, 36.06 mW. The release run
(``signoff run signoff/sqe_slice.toml --release``) gave
``SIGNOFF PASS sqe_slice: 29 passed``, its record check comparing the
figures with the run above. The DRC check run alone with ``--seed 2`` and
``--seed 3`` passed on two other draws of 45 windows each (258 rules; the
markers in the 12 rules that stock blocks break too are not judged).

Own checks on the slice: the clock report passes (56.3 ps worst at SS);
scan shift passes (2 chains, 6,884 flops); the SLVT share is 8.2%. The
clock-trunk layer report fails with 40 shapes outside M5-M6 on four nets:
the two that the func pass split (``clknet_4_11__leaf_u_tracker.g_group[15].group_clk``
and ``clknet_0_u_tracker.g_group[13].group_clk``) and the two split nets
``ecosplit_0_0_net`` and ``ecosplit_0_1_net``, which the ECO's incremental
route, run with every net at once, laid partly on M2 to M4.

Top (top-cts-6, top-route-6, top-eco-5)
----------------------------------------

top-cts-6 built the trunks with the split buffers, which add about 11 ps
at SS to every column alike; the balancing then padded the top's registers
as before (``core_clk`` to 458.9 ps, ``ring_clk`` to 334.5 ps at SS by
placement estimates). Setup read -0.68 ps after the tree and its repair,
and the shift-mode session repaired hold to +12.0 ps (173,401 um2, 80%).

top-route-6 routed globally without overflow, repaired setup with 284
buffers in 193 nets and hold to -12.3 ps on the global routes, sized
clock buffers and drivers (-6.95 ps, hold +3.7 ps on the global routes),
routed the 197 trunks first in four rounds to no shape off M6-M7, and
routed the rest to no violation in 70.6 minutes at eight threads.

The ECO's func pass (top-eco-5) read setup +54.3 ps, hold -22.9 ps and
55 pins over 100 ps on the extracted route. It sized up 41 drivers in five
passes, put a repeater on two nets (44.4 um and 92.0 um, the latter the
net that had come out at 140.7 ps behind ``wire34441`` in top-eco-4),
inserted 9 buffers in 6 nets with ``repair_design``, added 169 hold
buffers, sized up the two clock buffers of nets over 57 ps
(``core_clk_trunk_east_1`` and ``wire31371``), and routed 742 nets again
to no violation in 17 minutes. Extracted, setup read -28.1 ps and hold
+10.9 ps, with no pin over 100 ps. The trim pass:

::

  eco: trim mode, setup -28.1 ps, hold 10.9 ps, 0 slew and 0 capacitance violations
  eco: trim round 1, 157 endpoints under the setup margin, 184 steps taken
  eco: trim round 2, 3 endpoints under the setup margin, 3 steps taken
  eco: trim round 3, 0 endpoints under the setup margin, 0 steps taken
  eco: hold trim stepped 187 delay cells down, removed 0 and kept 0

It routed 367 nets again to no violation in 13 minutes. The shift pass
read hold -26.3 ps under the shift constraints, added 2 hold buffers and
routed to no violation in 4 minutes. The finished top, timed in the flow's
session with both corners, read setup +17.8 ps and hold +10.9 ps in func
mode with no pin over 100 ps.

Sign-off, whole run with ``--record``:

::

  PASS  electrical   13 of 14 items passed  (slew/func/SS: 0 pins over; worst place27541/A 0.09828 ns)
  FAIL  slack        30 of 31 items passed  (setup/func/SS: 0.015454 ns, hw_data[236] to u_ingress.capture_data[236])
  PASS  clocks       16 of 16 items passed
  PASS  ir           (1.1221 % VDD, 1.1076 % VSS, at most 1.5)
  PASS  drc          3 of 3 items passed (436 of 2,178 windows)
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL sqe_top (not signed off): 27 passed; failed: slack, electrical

``slack`` and ``electrical`` failed only on their pending rows
(``sqe_top:slack``, ``sqe_top:electrical``), under which nothing failed
any more: every item of both passed. The rows were removed, and the
release run below judges the same databases without them.

Setup +15.5 ps at SS in func mode (``hw_data[236]``), hold +12.1 ps at FF
in both modes, the slowest data pin 98.3 ps at SS, register clock pins
49.7 ps at TT, port registers within 46.0 ps of the mean (55.6 ps allowed),
301.9 mW with the slices, an outline of 217,035 um2 as before.

The release run on the same databases, without those rows, compared its
figures with the record of the run above:

::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS sqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on the finals
------------------------

``make signoff-own`` on the finals of these runs:

::

  clock_report: PASS   (sqe_slice: 56.3 ps worst at SS; sqe_top: 55.1 ps)
  clock-report-selftest: the report failed on the slowed leaf, as it must
  clock_trunk_report: 40 trunk shapes outside M5-M6, 0 trunk nets unrouted   (sqe_slice: FAIL)
  clock_trunk_report: 41 trunk shapes outside M6-M7, 0 trunk nets unrouted   (sqe_top: FAIL)
  trunk-report-selftest: the report failed on the trunk moved to M3, as it must
  four_state_reset: pass: 4068 samples of the control outputs, none unknown
  scan_shift_sim: pass: all 2 chains shift intact, 6884 scan flops
  scan_shift_sim: pass: all 8 chains shift intact, 62665 scan flops
  slvt_share: pass: SLVT share 8.2% (slice), 5.8% (top), limit 35%
  flat_timing: pass: worst slack 0.0058 ns over 4 sessions, every loaded net annotated
  signoff-own: FAIL: trunk-report

Flat timing, both netlists with each level's SPEF (worst setup and hold in
ns):

::

  func   slow       477747     0.0058    0.0296
  shift  slow       477747     4.2654    0.0331
  func   fast       477747     0.1788    0.0120
  shift  fast       477747     4.5949    0.0120

Every bad input failed as it must (four-state, scan shift with its uncut
twin passing, SLVT share, flat timing with a slowed and with an
unannotated net, the slowed clock leaf, the trunk moved to M3).

The trunk shapes are all on trunks that an ECO pass touched. The route
stage leaves none at either level (top-route-6: 0 shapes after four
rounds). At the top, the func pass sized up ``core_clk_trunk_east_1`` and
``wire31371`` (a repeater that the tree builder put on column 1's run) for
clock nets over 57 ps, which took the wires off their input and output
nets; the incremental route, with every touched net at once, laid 21
shapes of ``core_clk_trunk_rise_2_net`` and 20 of ``net31370`` and
``net31371`` below M6. In the slice the split nets and the two nets they
were split from hold the 40 shapes. Routing the touched trunks alone with
the lower layers barred, as the route stage does, was not tried: in the
ECO the other nets already have wires under such bars.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - closure-2 (top-eco-4, slice-eco-6)
     - these runs (top-eco-5, slice-eco-7)
   * - top setup at SS, sign-off
     - -40.1 ps (46 endpoints)
     - +15.5 ps
   * - top data pins over 100 ps at SS
     - 5 (140.7 ps)
     - 0 (98.3 ps)
   * - top clock nets over 60 ps at SS, clock report
     - 2 (74.3 ps)
     - 0 (55.1 ps)
   * - flat timing, worst setup
     - -48.2 ps
     - +5.8 ps
   * - slice setup, hold at sign-off
     - +7.0 ps, +12.1 ps
     - +6.7 ps, +12.0 ps
   * - trunk shapes off their layers
     - slice 21, top 0
     - slice 40, top 41

Run times
---------

top-cts-6 with its shift session about 15 minutes; top-route-6 70.6
minutes at eight threads; the top's ECO chain (func, trim and shift passes
with their extractions, finish and GDS) 63 minutes, of which the trim
pass took 28 (its route 13); the slice's ECO chain with its finish and
views about 30 minutes; the slice's whole sign-off run 43 minutes at six
cores beside the top's route, and the top's 42 minutes at fourteen cores
beside the own checks.

