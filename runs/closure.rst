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
