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
