Slice clock tree, route and finish
==================================

These runs take slice-place-4 through the clock tree, routing, the ECO and
the finish. Timing is at SS and FF with the automotive derates, 5% OCV and
the SDC's uncertainty, from the flow's own reports. The final figures of
the sign-off command are in the sign-off record.

Clock tree
----------

slice-cts-1, on the eight-context placement, needed 10,938 hold buffers
(utilization 61% to 67%) and 70 minutes, and missed setup by 83 ps on
global-route parasitics. Its tree on the first four-context placement was
read again at the start of these runs. Under the 12 ps hold margin at FF
were 477 memory inputs, the worst short by 85 ps, and 1,301 flop inputs,
most of them scan inputs. The memories had been balanced to the register
mean and came out up to 80 ps after the registers that write them, against
a 50 ps hold time. And the two-corner session applied the slow corner's
late derate at FF too: read under the fast corner's own derates, 1,778
endpoints were short instead of 2,632.

slice-cts-2 clocked the memories 60 ps ahead of the mean, let their relays
tap up to six levels above the leaf, delayed the branches that arrive more
than 12 ps early (5 gate and 13 leaf buffers), and repaired hold at each
corner under its own derates, with the kit's delay cells allowed. It took
4,949 hold buffers. On its tree the scan inputs were now most of what was
short, 1,179 at FF with 27.6 ns of padding in all, because the chains were
stitched by position at placement and neighbours on a chain sat on
branches up to 70 ps apart. Its fast-corner hold pass also broke setup
(-43 ps), since under the fast derates the slow corner's setup reads about
5% of a period too good.

slice-cts-3 orders each chain by clock leaf once the tree is built, which
leaves 59 scan inputs short (1.3 ns), and its fast-corner hold pass keeps
60 ps more setup margin. It is the tree that the route starts from.

.. list-table::
   :header-rows: 1

   * - quantity
     - slice-cts-1
     - slice-cts-2
     - slice-cts-3
   * - placement
     - eight contexts
     - slice-place-4
     - slice-place-4
   * - hold buffers
     - 10,938
     - 4,949
     - 1,328 (970 at FF, 358 at SS)
   * - setup after the stage, placement parasitics
     - -27.4 ps
     - -43.2 ps
     - met (0 TNS)
   * - hold after the stage
     - +9.5 ps
     - +11.5 ps
     - +12.1 ps
   * - utilization
     - 67%
     - 64%
     - 62%
   * - run time
     - 70 min
     - 14.0 min
     - 9.5 min

The tree of slice-cts-3, from ``scripts/clock_report`` on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min / mean / max (ps)
     - worst slew (ps)
   * - ``core_clk``
     - SS
     - 6,787
     - 217.7 / 246.0 / 287.4
     - 61.2
   * - ``core_clk``
     - FF
     - 6,787
     - 138.7 / 157.1 / 189.0
     - 57.4
   * - ``ring_clk``
     - SS
     - 97
     - 52.3 / 58.4 / 62.3
     - 47.6

The memory clocks land between 188 and 261 ps at SS against a target of
176 ps.

::

  scan_reorder: chain 0 on core_clk, 6787 flops in leaf order
  scan_reorder: chain 1 on ring_clk, 97 flops in leaf order
  repair_hold: hold repair under the fast corner's derates, setup margin 70 ps
  [INFO RSZ-0032] Inserted 970 hold buffers.
  repair_hold: hold repair under the slow corner's derates, setup margin 10 ps
  [INFO RSZ-0032] Inserted 358 hold buffers.

Left open by the tree: one trunk net (``delaynet_18_core_clk``) at
61.2 ps against the 60 ps clock limit, and the memory of bank 1, lane 3,
which landed at 261 ps, 85 ps after its target, since no tap within the
slew limit was earlier. The spread of 70 ps at SS comes from the late
branches, mostly those below split nets, which the stage does not speed
up.

Route
-----

slice-route-1 routed globally without overflow (33% of the resources),
then repaired on the global routes: 152 slew violations (233 buffers),
setup from -40.4 ps to met, and 43 hold buffers.

::

  Total          2097512        700292           33.39%             0 /  0 /  0
  tns max -10524.97
  wns max -40.40
  [INFO RSZ-0038] Inserted 233 buffers in 152 nets.
  [INFO RSZ-0032] Inserted 43 hold buffers.
  tns max 0.00
  wns max 0.00
  worst slack min 11.71

Detailed routing took eight passes and 110 minutes on eight threads
(peak 20.9 GB), from 20,345 violations after the first pass to 0.

::

  [INFO DRT-0199]   Number of violations = 20345.
  [INFO DRT-0199]   Number of violations = 3623.
  [INFO DRT-0199]   Number of violations = 2742.
  [INFO DRT-0199]   Number of violations = 102.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DPL-0001] Placed 64502 filler instances.

The stage's script was edited while the router ran (a pass limit for the
top only), and the interpreter, which reads the script as it goes, then
stopped on a fragment of the new file after the stage had written every
database. The database was kept, and the stage's stamp was written for
the new script, whose commands for the slice are unchanged.

ECO
---

On the extracted parasitics the routed slice missed setup by 13.7 ps
(110 endpoints, TNS -450 ps), held hold by 1.4 ps against the 12 ps
margin, had 194 pins over the 100 ps transition limit and 42 trunk nets
with shapes off M5 and M6.

::

  eco: setup -13.7 ps, hold 1.4 ps, 194 slew and 0 capacitance violations
  eco: 42 trunk nets leave the trunk layers

The repair itself worked: 55 buffers for 49 slew violations, setup back to
+10 ps with 137 resized cells, and 23 hold buffers, 207 cells changed in
all. Routing the changes did not.

- The first attempt also gave the stray trunks guides of their own after
  the incremental global route, and the detailed router refused them
  (DRT-0218, guide not connected to the design). Its fallback, a full route
  capped at three passes, would have left about 2,700 violations, so the
  run was stopped.
- The second attempt routed only the 454 nets of changed cells over the
  kept wires. After 20 minutes in its first pass the router stopped the
  whole session in its connectivity check, on ``in_addr[4]``, a port net
  that the repair had buffered. The same check had stopped the incremental
  route on the flow's stand-in slice.

Until that is solved, the ECO stage reports and keeps the routed database,
so the misses above go to sign-off as they are.

Finish
------

The first finish wrote the database that the ECO session had saved after
its extraction, which drops the router's patches, and sign-off's routing
check then found 7,700 corner-spacing markers on M2 to M6 where the
router had reported none. The ECO stage now copies the routed database
instead of writing it again.

Rebuild on a new machine
------------------------

The build folder was lost with its machine, so every stage was run again
from the committed files, four threads a stage and eight for routing.
slice-cts-4 and slice-route-2 ran on the flow of commit 94ca301, which
draws the clock pin on M6 0.288 um deep (an odd multiple of M6's minimum
width), repairs on the global routes with 30 ps of setup margin and 20%
of slew margin, and lets the router take as many passes as it needs.

slice-cts-4 gave the tree of slice-cts-3 again: 1,328 hold buffers (970
at FF, 358 at SS), hold +12.05 ps, setup met, 12,967 um2 (62%).

slice-route-2 routed globally without overflow (33.5% of the
resources). On the global routes it missed setup by 73.4 ps (1,999
endpoints); the repair buffered 526 slew violations (540 buffers, 320
cells resized), met setup with the 30 ps margin and added 82 hold
buffers. The detailed router reached no violation in six passes and 51
minutes; the stage took 61 minutes.

::

  Total          2097512        701532           33.45%             0 /  0 /  0
  wns max -73.37
  [INFO RSZ-0038] Inserted 540 buffers in 343 nets.
  [INFO RSZ-0032] Inserted 20 hold buffers.
  [INFO RSZ-0032] Inserted 62 hold buffers.
  worst slack min 12.00
  [INFO DRT-0199]   Number of violations = 20758.
  [INFO DRT-0199]   Number of violations = 3297.
  [INFO DRT-0199]   Number of violations = 2829.
  [INFO DRT-0199]   Number of violations = 102.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  Design area 13040 um^2 62% utilization.

On its extracted parasitics the routed slice met setup by 8.4 ps and hold
by 4.8 ps (against the 12 ps margin that the ECO repairs to), had 5 pins
over the transition limit, one clock net over the ECO's 57 ps target, and
46 trunk nets with shapes off M5 and M6:

::

  eco: setup 8.4 ps, hold 4.8 ps, 5 slew and 0 capacitance violations
  eco: 46 trunk nets leave the trunk layers
  eco: 1 clock nets over 57 ps

The ECO's repair is small: one clock buffer sized up, 3 slew buffers, one
cell resized for setup and 14 hold buffers, 19 cells added and 21 new,
resized or moved, 40 nets to route again. Routing them did not succeed
in four tries:

- slice-eco-1 (commit f851243): the router stopped ten minutes in on
  ``[ERROR DRT-1231] Pin u_tracker.g_group\[4\].g_slot\[0\].lane_q\[2\]$_SDFF_PN0_/SE
  does not have access point``, a scan-enable pin of a flop that the ECO
  did not touch. The error that the script catches carries only the
  message's number, so the stage could not name the net, and kept the
  routed database.
- slice-eco-2 (commit 4e83a7e) reads the router's own error lines, and
  routed the pin's net (``net16522``, a scan-enable branch) again from
  its guides. The second route ran, but its three passes left 241
  violations (627, 395, 373, 241).
- slice-eco-3 (commit 73f11cb) allowed twelve passes. After the fourth
  the count stood at 233 for eight passes: 95 metal spacing, 78 shorts,
  34 end-of-line keep-out, 14 cut spacing, 7 end-of-line spacing and
  5 cut shorts, 67 of them against VDD or VSS, spread over the whole
  slice. Most pair a net that the ECO made (``net19691`` to ``net19704``,
  ``ecosplit_0_1_net``) with a kept wire, at steps of about 4 um.
- slice-eco-4 (commit 0f7dbca) routes once and keeps the routed database
  when the route stops or leaves violations. It stopped on the same pin,
  and the routed database of slice-route-2 is the slice's final one.

So the small misses above go to sign-off unrepaired. Destroying every
wire and routing again from the kept guides would take about the
51 minutes of the first route; that was not run in this session.
