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
