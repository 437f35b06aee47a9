Top clock tree, route and finish
================================

These runs take top-place-5 through the clock tree, routing, the ECO and
the finish. Timing is at SS and FF with the automotive derates, 5% OCV and
the SDC's uncertainty, from the flow's own reports, with the slices timed
by their views.

All of these stages read the slice views written once the slice's tree was
built (``views_tree``, from slice-cts-3), not the finished slice's views,
because the slice's route took until after midnight and the top was routed
beside it (``make top-finish BACKEND_TOP_VIEW_DIR=build/sqe_slice/views_tree``).
The committed flow balances the top's tree against the finished slice's
views. Those views carry the routed slice's latency, so the top's balance
and hold margins below are those of the earlier views.

Clock tree
----------

The top's trunks rise from the south pin up the middle channel, run along
the spine to each column, and feed each slice pin from its own buffer.
The slice's view gave 221.8 ps from its clock pin to its registers at SS,
and the slice pins were reached at about 212 ps, so each column's own
registers were padded by four or five buffers (88 to 111 ps) to meet the
slices' 439 ps.

::

  top_trunk: core_clk registers inside sqe_slice at 221.8 ps from its pin, by its slow view
  top_trunk: core_clk local1 registers at 335.7 ps, 5 buffers add 110.7 ps toward 439.2 ps
  top_trunk: core_clk u_slice3 registers at 439.2 ps, within 5.0 ps of 439.2 ps
  scan_reorder: chain 0 on core_clk, 1247 flops in leaf order
  scan_reorder: removed 269 buffers left without loads
  [INFO RSZ-0032] Inserted 906 hold buffers.
  [INFO RSZ-0032] Inserted 23 hold buffers.

The stage took 21.5 minutes and ended with setup met and hold at +12.1 ps
on placement parasitics.

Route
-----

Global routing used 14% of the resources, without overflow. Repair on the
global routes buffered 161 slew violations and left setup met and hold at
+4.8 ps. The detailed router was capped with ``-droute_end_iter 3``,
which ran its passes 0 to 3, and it left 40 violations.

::

  Total          7215537       1023972           14.19%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 12759.
  [INFO DRT-0199]   Number of violations = 1381.
  [INFO DRT-0199]   Number of violations = 744.
  [INFO DRT-0199]   Number of violations = 40.

The stage took 100.5 minutes. The router's four passes took 27, 29, 11
and 5 minutes. An earlier version of this record read the count after the
third pass (744) as the last.

ECO and finish
--------------

On the extracted parasitics, setup was met by 11.6 ps and hold by 6.5 ps,
158 pins were over the transition limit (worst 139 ps, a placement
buffer) and 33 trunk nets had shapes off M6 and M7. The ECO stage keeps
the routed database unchanged (see the slice record), so these go to
sign-off as they are.

::

  eco: setup 11.6 ps, hold 6.5 ps, 158 slew and 0 capacitance violations
  eco: 33 trunk nets leave the trunk layers
  eco: repairs not applied; the routed database is kept

Rebuild on a new machine
------------------------

The build folder was lost with its machine, so every stage was run again
from the committed files. top-cts-2 and top-route-2 ran on the flow of
commit 94ca301, on the slice views of slice-cts-4; top-cts-3 and
top-route-3 on commit 4e83a7e, which changed only the top's pins and
grid. Each stage ran on its own build folder, four threads for the tree
and eight for the route.

top-route-2 routed globally without overflow (14.3% of the resources),
repaired 211 slew violations with 322 buffers and left hold at -0.45 ps
(RSZ-0064: not every hold check could be repaired to the 12 ps margin). Its detailed router ran all 64 passes
in 47 minutes and stopped at 16 violations, the same cells in every pass
after the fourth:

::

  [INFO DRT-0199]   Number of violations = 12389.
  [INFO DRT-0199]   Number of violations = 1219.
  [INFO DRT-0199]   Number of violations = 788.
  ...
  [INFO DRT-0199]   Number of violations = 16.
      4 violation type: Lef58EolKeepOut
      4 violation type: Lef58SpacingEndOfLine
      4 violation type: Metal Spacing
      4 violation type: Short

Diagnosis, from the router's report and the database:

- 14 markers lie on the die's south edge, at four ports whose pins the
  pin placer had put within 0.02 um of a south slice's corner
  (``ring_in_data[27]``, ``ring_rst_n``, ``ring_out_data[10]``,
  ``scan_in[3]``: end-of-line and spacing on M4 against the slice) and at
  ``ring_clk`` beside ``u_slice1`` (two shorts on M4 and M5). The
  exclusions for the south pins ended exactly at the slices' edges.
- 2 shorts on M5 at the ``core_clk`` pins of ``u_slice6`` and ``u_slice7``.
  The pin is the slice's only signal pin on M6, and its abstract blocks M5
  around it, so the pin can only be reached from M7. For slices 0 to 5 the
  router came down from M7; over slices 6 and 7 a VSS strap on M7
  (x 562.328 to 562.872 um) covers the pin (x 562.44 to 562.92 um), and
  the router came up from M5 into the slice instead.

Commit 4e83a7e keeps the south pins 2 um clear of the south slices'
corners and cuts the M7 strap for 1.2 um either side of each clock pin
that it covers (two straps, those over slices 6 and 7). The cut lies
outside the slice straps that the top feeds, and the feed tables of both
levels are unchanged (``make supply-sources-check``).

top-cts-3 ended with hold at +12.1 ps (939 and 67 hold buffers) and setup
met. top-route-3 routed globally without overflow (14.2%), repaired 207
slew violations with 298 buffers, and left hold at +5.8 ps under the
margin. The detailed router reached no violation in five passes:

::

  Total          7215357       1024234           14.20%             0 /  0 /  0
  [INFO RSZ-0038] Inserted 298 buffers in 207 nets.
  worst slack min 5.76
  [INFO DRT-0199]   Number of violations = 12930.
  [INFO DRT-0199]   Number of violations = 1338.
  [INFO DRT-0199]   Number of violations = 766.
  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0199]   Number of violations = 0.

Stage times: top-cts-3 15.0 minutes, top-route-3 44.5 minutes (33 of
them in detailed routing, peak 13 GB).

ECO on the rebuilt top
----------------------

On its extracted parasitics, read with the finished slice's views,
top-route-3 met setup by 35.7 ps, missed hold by 0.1 ps, and had 183
slew violations, 5 clock nets over the ECO's 57 ps target and 28 trunk
nets off M6 and M7. The ECO's repair sized 4 clock buffers up and added
117 cells (134 new, resized or moved, 271 nets to route again).

::

  eco: setup 35.7 ps, hold -0.1 ps, 183 slew and 0 capacitance violations
  eco: 28 trunk nets leave the trunk layers
  eco: 5 clock nets over 57 ps
  eco: 117 cells added, 134 cells new, resized or moved
  eco: 271 nets to route again

- top-eco-1 (commit 0f7dbca): the incremental route stopped on
  ``[ERROR DRT-1231] Pin u_regs.doorbell_base\[52\]$_SDFFE_PN0P_/SE does
  not have access point``, a scan-enable pin of a flop that the ECO did
  not touch, and the stage kept the routed database. This is the layout
  of the top's whole sign-off run.
- top-eco-2 (commit 5a1c05e, in a build folder of its own): where the
  incremental route stops, every signal net loses its wires and is routed
  again from the kept guides. The route took 32 minutes on eight threads
  (peak 13 GB) and left no violation:

  ::

    eco: detailed route attempt 1 stopped: DRT-1231
    eco: 39327 nets lose their wires and are routed again from their guides
    [INFO DRT-0199]   Number of violations = 12820.
    ...
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: applied, no router violations left

  A partial sign-off run on that layout (``signoff run signoff/sqe_top.toml
  --only slack,electrical,clocks,routing,parasitics``, its finish in place
  of top-eco-1's) shows the repair working on the slews and the full route
  costing timing elsewhere:

  ::

    OPEN  electrical   11 of 13 items passed, 83 s
            fail slew/func/SS: 38 pins over; worst place26547/A 0.1137 ns (at most 0.1), u_ingress.g_slice[5].stage_data[183]$_DFF_P_/D 0.1136 ns (at most 0.1)
    OPEN  slack        26 of 30 items passed, 83 s
            fail setup/func/SS: -0.007774 ns (at least 0), hw_data[239] to u_ingress.capture_data[239]$_DFF_P_/D; 1 of 17797 endpoints miss
            fail hold/shift/SS: -0.00403 ns (at least 0), scan_in[1] to u_ingress.g_slice[1].stage_data[49]$_DFF_P_/SI; 1 of 17803 endpoints miss
            fail hold/shift/TT: -0.007745 ns (at least 0), ring_rst_n to u_ring_reset.u_sync.stage1$_DFF_P_/D; 1 of 17803 endpoints miss
            fail hold/shift/FF: -0.025574 ns (at least 0), ring_rst_n to u_ring_reset.u_sync.stage1$_DFF_P_/D; 1 of 17803 endpoints miss
    PASS  clocks       16 of 16 items passed, 231 s
    PASS  routing      5 of 5 items passed, 323 s

  The slews at SS fell from 183 to 38 and those at TT and FF are gone, but
  the new route gave one input path a setup miss of 7.8 ps and deepened
  the shift-mode hold miss on ``ring_rst_n`` to 25.6 ps. The ECO repaired
  on the old route's parasitics and did not time the new route, so a
  second round on the new extraction is the next step. Until then the
  top's final layout stays that of top-eco-1.
