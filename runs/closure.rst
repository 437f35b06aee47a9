Closure runs
============

These runs rebuild both levels on the flow of commit 07cdaf0 (RTL frozen at
cebfc31) after fixes for each class of the open items of slice-route-2 and
top-route-3. Each class below gives the diagnosis on the earlier runs, the
fix and the figures before and after. Slice stages ran as slice-place-5,
slice-cts-5 and slice-route-3, top stages as top-place-6, top-cts-4 and
top-route-4, all from one build folder, the routes beside each other at
eight threads each.

Data transitions at SS
----------------------

Of the top's 183 pins over 100 ps at SS, 89 nets were over on the
extracted parasitics of top-route-3. Each was compared with its slew on
the global routes (the database written before detailed routing):

.. list-table::
   :header-rows: 1

   * - driver
     - nets over 100 ps
     - typical net
   * - SDFHx1 and SDFHx2 scan flops
     - 27
     - 25 to 60 um, fanout 2 or 3
   * - BUFx2 and BUFx3 repair buffers
     - 29
     - 60 to 80 um, one load
   * - slice outputs (``ring_data``, ``slice_scan_out``)
     - 10
     - about 65 um to the next slice
   * - INVx1 into slice inputs (``in_addr``)
     - 9
     - 15 um
   * - others (AO21, AOI21, larger buffers)
     - 14
     -

Extracted slews read 1.02 times the global-route slews at the median, 1.19
at the 90th percentile and 1.54 at most (223 nets over 85 ps in both). 36
of the 89 nets were under 85 ps on the global routes, all of them long
nets that the detailed router lengthened. The weak drivers are the cause
more than the layers: the repair ran to the limit with no margin, and a
flop or a BUFx2 left at 90 ps on the global route has no room for the
detours.

Fix (commit 07cdaf0): after the last repair on the global routes, each
signal net still over 85 ps gets the next stronger cell of its driver's
function and threshold voltage, up to three passes, by swapping the
master. The resizer's own ``replace_cell`` could not be used, since every
resizer command after it stopped on EST-0104 (inconsistent parasitics
state), seen in two runs of the slice's route stage. The slice's output
ports are buffered with BUFx4 instead of the smallest buffer. The top
keeps no slew margin in its buffering repair, since with 20% its 1,152
buffers congested the incremental global route.

Clock transitions at SS
-----------------------

The clock report now judges every clock net at SS against the 60 ps limit.
On the finals of slice-route-2 and top-route-3 it found 1 slice net over
(87.9 ps) and 5 top nets (worst 75.7 ps):

::

  slice  clknet_4_11__leaf_u_tracker.g_group\[5\].group_clk  BUFx12f  6 loads  87.9 ps  130 um of route
  top    core_clk_trunk_east_2_net                           BUFx16f  2 loads  75.7 ps  194 um of route
  top    net32590                                            BUFx6f   1 load   69.8 ps  84 um, a repair repeater
  top    ring_clk_trunk_east_4_net                           BUFx16f  2 loads  69.7 ps  183 um
  top    net32591                                            BUFx6f   1 load   63.1 ps
  top    clknet_leaf_4_u_ingress.g_slice\[3\].stage_clk       BUFx24  20 loads  61.5 ps  84 um on M2

The tree is built on a model of M5 wires (19 ohm/um), and the slice's leaf
above read 76.8 ps on its global route and 87.9 ps extracted, against about
50 ps when the tree was built. Fix: after the repair on the global routes,
each clock buffer whose net is over 45 ps is sized up a step at a time
along the tree's buffer list.

Port buffers
------------

The scan chains are stitched after the ports are buffered, and the scan
nets are kept from that buffering, so ``scan_in[1]`` reached its first
flop directly. The stitch now puts a buffer on every scan port that has
none (two on the slice, the scan outputs already had one).

Hold in every mode
------------------

The flow repaired hold under the func constraints only, where the reset
pins' hold is a false path into their synchronizers. A stage after the
tree (``slice-cts-shift``, ``top-cts-shift``) now reads the shift
constraints in a session of its own and repairs hold there, leaving every
placed cell in place. On the top's tree of top-cts-3 it found 124
endpoints under the 12 ps margin (4.3 ps worst) and added 124 buffers.

ECO stage
---------

The ECO's incremental detailed route stops on DRT-1231 at a scan-enable
pin that the ECO did not touch. The router raises it when none of a pin's
access points lies inside the worker's box while the net's kept wire
touches the pin, which is a case of the incremental mode at a worker's
edge. Three ways were tried on the ECO of slice-route-2:

- Routing the named net again from its guides (slice-eco-3): 233
  violations that eight more passes did not reduce.
- Routing again every net that gained or lost a pin, and finding the
  access points again before the route: no net had changed its pins,
  and the route stopped on the same pin.
- Holding every other net as special wires and routing only the 40 open
  nets: no DRT-1231, 2 shorts left after 16 passes, but the session then
  ended on an out-of-memory abort at 11 GB with 30 GB free. Holding only
  the nets near the open ones took 17 GB and was stopped.

The ECO therefore keeps the routed database when its route stops, as
before, and the classes above are fixed in the stages that make them.

Slice rebuild
-------------

slice-place-5 placed the slice with the scan port buffers and the BUFx4
output buffers (setup -0.14 ps on placement parasitics, 12,536 um2, 60%).
slice-cts-5 built the tree and repaired hold to +12.0 ps with 245 hold
buffers (12,984 um2, 62%); its shift-mode stage found hold met to the
margin in shift mode (+12.4 ps) and added no cell.

slice-route-3 first stopped twice in the route stage on EST-0104, once
after clock nets split by the database and once after cells resized by
``replace_cell``, both ahead of ``repair_design``. The stage now sizes by
swapping masters after its last repair. The third start routed globally
without overflow (34.2% of the resources), missed setup by 197 ps on the
global routes (1,902 endpoints), repaired it with 561 buffers and 114 hold
buffers to met and +10.2 ps of hold, then sized 28 clock buffers and one
signal driver, which left hold at +6.8 ps. The detailed router reached no
violation in seven passes, 62 minutes, at 22 GB:

::

  Total          2097631        716851           34.17%             0 /  0 /  0
  route: pass 1 sized up 18 clock buffers toward 45 ps
  route: pass 1 sized up 1 drivers of nets over 85 ps
  [INFO DRT-0199]   Number of violations = 21509.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The ECO (slice-eco-5) found setup +9.4 ps, hold +3.8 ps, 7 slew
violations and 2 clock nets over 57 ps on the extracted route, and its
incremental route stopped on DRT-1231 again, at the scan-enable pin of
another tracker flop (``u_tracker.g_group[3].g_slot[7].lane_q[1]``) on a
net that the ECO had not touched. The routed database is the final one.

The whole sign-off run of the slice ended SIGNOFF FAIL, with 26 checks
passing:

::

  OPEN  electrical   7 of 13 items passed, 141 s
  OPEN  clocks       14 of 16 items passed, 740 s
  FAIL  ir           1 of 2 items passed, 1426 s
  SIGNOFF FAIL sqe_slice (not signed off): 26 passed; failed: ir; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - slice at sign-off
     - slice-route-2
     - slice-route-3
   * - setup at SS
     - +8.4 ps
     - +9.4 ps
   * - hold
     - +11.6 ps
     - +9.4 ps (FF)
   * - data pins over 100 ps at SS
     - 5 (107.9 ps)
     - 1 (102.5 ps, ``_49311_/B``)
   * - clock pins over 60 ps at TT
     - 2 (83.4 ps)
     - 6 (255.5 ps), one leaf
   * - port buffers
     - ``scan_in[1]`` without
     - pass
   * - static drop on VSS
     - within 0.5%
     - 0.83% at ``clkload34``
   * - clock nets over 60 ps at SS (clock report)
     - 1 (87.9 ps)
     - 1 (256.0 ps)

Every remaining slew miss, data and clock, is on one clock leaf,
``clknet_4_11__leaf_u_tracker.g_group[15].group_clk``: a BUFx24 at
(48.1, 62.9) um drives eight loads up to 61.5 um away, and the router laid
182 um of wire for it, all on M2 to M4 (40 um of M2, 84 of M3, 58 of M4)
with 92 vias, so the flops at its far end see 256 ps. The leaf had no
non-default rule. Sizing its driver on the global routes could not mend a
wire of that resistance; splitting the leaf, which the ECO does, would.
The drop on VSS at ``clkload34`` (a dummy load of the tree at 92.5,
58.6 um) is new in this run and has not been looked into yet.

Top rebuild
-----------

top-place-6 placed the top on the slice views of slice-cts-5 with setup
met (173,183 um2, 80%). top-cts-4 built the trunks and repaired hold with
920 buffers, but the slow corner's pass stopped short of the 12 ps margin
(RSZ-0064) and left hold at +1.5 ps and setup at -3.4 ps on placement
parasitics; top-route-3's tree had ended at +12.1 ps. The shift-mode stage
then found hold in shift mode at +12.0 ps and added no cell.

top-route-4 routed globally without overflow (14.2%), missed setup by
53.2 ps on the global routes, and its repair buffered 188 nets (275
buffers) to met setup. Hold repair stopped on RSZ-0064 at -9.8 ps, and
the sizing that followed (41 clock buffers, 362 signal drivers) left it
at -7.4 ps. The detailed router reached no violation in seven passes and
32 minutes:

::

  Total          7215349       1023218           14.18%             0 /  0 /  0
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack min -9.82
  route: pass 1 sized up 30 clock buffers toward 45 ps
  route: pass 1 sized up 304 drivers of nets over 85 ps
  worst slack min -7.44
  [INFO DRT-0199]   Number of violations = 13188.
  ...
  [INFO DRT-0199]   Number of violations = 0.

On its extracted route the ECO (top-eco-3) read setup +54.3 ps and hold
-24.8 ps (both corners in one session), 61 slew violations and 5 clock
nets over 57 ps. Its repair added 337 cells, and its incremental route
for the first time got past its first pass (1,310, then 187 violations)
before it stopped on DRT-1231, again at a scan-enable pin
(``u_ingress.capture_data[244]``). The routed database is the final one.

The worst hold path at FF on the routed top runs from ``hw_data[248]``
into ``u_ingress.capture_data[248]``: the port's budget refers to a
register clocked at 298.1 ps, and the capture register is clocked at
343.8 ps, so the 45.7 ps of skew eats the hold buffer that the path has
(-11.9 ps against 8 ps of uncertainty). The hold repair stopped there on
its setup margin, since the same inputs carry the top's tightest setup
budget (722 ps).

The clock report finds 3 top clock nets over 60 ps at SS, all of them
spine trunks of about 156 um between two column buffers, driven by
BUFx24 after the sizing: ``core_clk_trunk_east_2_net`` at 87.8 ps,
``ring_clk_trunk_east_4_net`` at 81.5 ps and ``ring_clk_trunk_west_1_net``
at 74.7 ps. The trunk report finds 485 trunk shapes below M6 (364 in
top-route-3), so these trunks run partly on resistive lower layers.

Clock-trunk layers
------------------

The trunk report found 291 trunk shapes below M5 in slice-route-3 (294 in
slice-route-2) and 485 below M6 at the top (364 in top-route-3). The flow
guides the trunks on their layers, but the detailed router takes them off.
Experiments on the slice's tree of slice-route-2, each with four threads,
measured by the trunk report:

.. list-table::
   :header-rows: 1

   * - experiment
     - trunk shapes below M5
     - finding
   * - routed slice (slice-route-2)
     - 294
     - the baseline
   * - the 309 trunks routed alone, every other net's guides removed
     - 282
     - the router leaves the trunk layers with no other net in its way,
       mostly 0.1 to 0.5 um M4 jogs between two M5 tracks and a few long
       M4 detours (28.6 um on one net)
   * - the trunks alone, M2 to M4 barred by obstructions except 0.8 um
       windows around the trunks' own pins
     - 156 on 19 nets
     - every remaining shape lies inside the window of another trunk's pin
   * - the same in rounds, the trunks of a round frozen as special nets
       before the next, trunks whose guides cross each other's pin windows
       kept in separate rounds
     - 0
     - three rounds after the first, each of 4 to 6 minutes, no router
       violation

The last row holds only the trunks. Routing every other net around the
frozen trunks, and turning them back into regular nets afterwards (OpenRCX
extracts nothing from special wires: RCX-0107, "Nothing is extracted"),
was started and stopped for lack of memory beside this session's
sign-off run, so the whole method has not reached a routed slice yet.

Top sign-off
------------

The first whole run of the top was ended about 15 minutes in when the
machine ran out of memory (the kernel stopped the command's own process
beside a flat-timing session and a trunk experiment). The second run,
``signoff run signoff/sqe_top.toml --only`` every check but ``drc`` and
``mutants`` with ``-j 8``, took 10 minutes. DRC has therefore not judged
this layout. CI passed the mutants on the same RTL.

::

  OPEN  electrical   7 of 13 items passed, 139 s
  OPEN  slack        24 of 30 items passed, 141 s
  PASS  clocks       16 of 16 items passed, 341 s
  PASS  lvs          7 of 7 items passed, 486 s
  PASS  routing      5 of 5 items passed, 536 s
  FAIL  ir           0 of 2 items passed, 589 s
          fail drop/VDD: 1.7094 % (at most 1.5), 12 mV at u_slice2 (251.64, 220.064)
          fail drop/VSS: 2.3287 % (at most 1.5), 16.3 mV at u_slice3 (251.64, 109.525)
  OPEN  levels       0 of 1 items passed, 0 s
  FAIL  record       17 of 19 items passed, 0 s
          fail power_mw: 301.86, recorded as 13.216 (within 0.264)
  SIGNOFF FAIL sqe_top (not signed off): 23 passed; failed: ir, record; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc

.. list-table::
   :header-rows: 1

   * - top at sign-off
     - top-route-3 (top-eco-1)
     - top-route-4 (top-eco-3)
   * - setup at SS
     - +18.1 ps
     - +51.7 ps
   * - hold, func
     - met
     - -10.3 ps at SS, -11.0 ps at FF (``hw_data[248]``)
   * - hold, shift
     - -20.0 ps at FF (``ring_rst_n``)
     - -24.2 ps at FF (``ring_rst_n``)
   * - data pins over 100 ps at SS
     - 183 (134.6 ps)
     - 61 (119.8 ps)
   * - data pins over 100 ps at TT and FF
     - 2
     - 11
   * - static drop
     - within 1.5%
     - 1.71% VDD, 2.33% VSS
   * - power
     - 13.2 mW
     - 301.9 mW

The power figure now counts the eight slices (8 x 36.1 mW beside the top's
own 13 mW), which the previous run left out, and with their current the
top's grid misses its share of the drop. The shift-mode hold stage after
the tree read the ``ring_rst_n`` path at +12 ps on placement parasitics,
and the extracted route reads it 36 ps lower, so that repair has to follow
the route as well.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, slice
     - FAIL: 1 net over 60 ps at SS (256.0 ps)
   * - clock report, top
     - FAIL: 3 nets over (87.8 ps)
   * - trunk report
     - FAIL: 291 shapes in the slice, 485 at the top
   * - scan shift
     - pass: slice 2 chains, 6,884 flops; top 8 chains, 62,665 flops
   * - SLVT share
     - pass: slice 8.1%, top 5.8%
   * - four-state reset
     - pass: 0 unknown samples
   * - flat timing
     - FAIL: hold -14.8 ps (shift, FF), -7.7 ps (func, SS), -6.2 ps (func, FF); setup +11.7 ps; 0 loaded nets without parasitics
   * - bad inputs (four-state, scan, SLVT, flat timing twice, clock report, trunk report)
     - each failed as it must

The first flat-timing run lost its func SS session to the same shortage of
memory (exit -9) and failed for that; the figures above are from the
second run.

Next steps
----------

- Split slow clock leaves before the route, on a wire model of the layers
  that leaves take (M2 to M4), and keep the clock sizing ahead of the hold
  repair.
- Repeat the shift-mode hold repair on the global routes and on the
  extracted route.
- Balance the ingress capture registers' clock at the top against the
  registers that the port budgets refer to.
- Route the trunks first in rounds and the signal nets around them, and
  turn the trunks back into regular nets for extraction.
- Find why the ECO's route always stops on a scan-enable pin.
