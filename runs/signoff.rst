Sign-off runs
=============

The first full runs of ``signoff run`` on the routed levels, each with its
own ``--out``. The check lines below are the command's own. Both runs used
seven cores beside each other.

Slice, first run
----------------

``signoff run signoff/sqe_slice.toml --out build/signoff/sqe_slice -j 7``
on the finish built by the flow of commit 023712a. It was stopped after 30 minutes,
once its layout checks had shown that the finish had lost the router's
patches, so its function checks past coverage did not report.

::

  FAIL  structure    5 of 6 items passed, 70 s
  FAIL  crossings    1 of 2 items passed, 190 s
  FAIL  equiv        4 of 6 items passed, 208 s
  FAIL  lvs          6 of 7 items passed, 318 s
          fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 27.387 um
  FAIL  electrical   7 of 13 items passed, 441 s
  FAIL  slack        35 of 36 items passed, 448 s
  PASS  coverage     3 of 3 items passed, 1217 s
  FAIL  clocks       14 of 16 items passed, 1480 s
  FAIL  rtl          3 of 6 items passed, 1594 s
  FAIL  routing      4 of 20 items passed, 1644 s
          fail rules/Corner_Spacing/M3: 5237 in .../routing/violations.txt
  PASS  power        4 of 4 items passed, 1763 s

Causes and fixes:

- structure: ten outputs are constant by the specification (descriptor
  address bits 1:0, head bits 15:8). They are now listed with their
  reasons.
- crossings: the ring node's handshake had no entries. Its request and
  acknowledge synchronizers, the core-up flag and the two held words are
  now listed by scheme.
- equiv and rtl: the scan that the flow inserts was not declared. It is
  now listed under ``[[inserted]]``, compared with ``scan_en`` and
  ``test_mode`` at 0.
- routing and lvs: the ECO session wrote the database after its
  extraction, which drops the router's patches. The ECO stage now copies
  the routed database.

Slice, second run
-----------------

The same command after those fixes (configuration of commit 0f4317b, finish built by the flow of 2c27f15), with ``--record``.

::

  PASS  placement    4 of 4 items passed, 43 s
  PASS  grid         7 of 7 items passed, 56 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 270 s
  PASS  crossings    6 of 6 items passed, 317 s
  PASS  macros       7 of 7 items passed, 339 s
  PASS  lvs          7 of 7 items passed, 353 s
  PASS  parasitics   3 of 3 items passed, 485 s
  FAIL  electrical   7 of 13 items passed, 485 s
          fail slew/func/SS: 194 pins over; worst u_tracker.g_group[4].g_slot[4].flight_q$_SDFF_PN0_/CLK 0.1382 ns (at most 0.1)
  FAIL  slack        35 of 36 items passed, 486 s
          fail setup/func/SS: -0.013696 ns (at least 0), u_bank.g_bank[1].offer_slot_q[2]$_SDFF_PN0_/QN to u_tracker.g_group[4].g_slot[8].lane_q[5]$_SDFF_PN0_/D; 110 of 14390 endpoints miss, by 0.45 ns in all
  PASS  corners      11 of 11 items passed, 486 s

Later lines of the same run::

  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      5 of 5 items passed
  FAIL  clocks       14 of 16 items passed, 1826 s
          fail slew/func/TT: 135.14 ps (at most 60), u_tracker.g_group[4].g_slot[4].flight_q$_SDFF_PN0_/CLK; 8 of 6884 pins over
  PASS  exceptions   3 of 3 items passed, 1826 s
  PASS  constrained  19 of 19 items passed, 1826 s
  PASS  sdc          23 of 23 items passed, 1828 s
  FAIL  drc          3 of 4 items passed, 1901 s
          fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (72.60, 0.13) in sqe_slice, (72.12, 0.13) in sqe_slice; stock blocks have none

With the patches kept, the routing check passes and the GDS holds every
wire. The two M6.W.3 markers are the ``core_clk`` pin, which the tree
stage deepens to 0.256 um, eight times M6's minimum width. The run's
mutants, power, gatesim, IR, goals, levels and record lines had not been
printed when the session ended (power, gatesim and IR passed on the top's
run), so its verdict is not known.

Top, first run
--------------

``signoff run signoff/sqe_top.toml --out build/signoff/sqe_top -j 7
--record`` on the finish of the top built on the slice's tree views,
beside the slice's second run. It had not finished when the session
ended.

::

  PASS  size         2 of 2 items passed, 58 s
  PASS  placement    4 of 4 items passed, 77 s
  PASS  design       14 of 14 items passed, 88 s
  FAIL  structure    5 of 7 items passed, 93 s
  FAIL  crossings    1 of 2 items passed, 252 s
  PASS  parasitics   3 of 3 items passed, 268 s
  FAIL  electrical   7 of 13 items passed, 269 s
          fail slew/func/SS: 201 pins over; worst place28611/A 0.1604 ns (at most 0.1), u_slice5/desc_data[184] 0.1547 ns (at most 0.1)
  PASS  corners      11 of 11 items passed, 275 s
  PASS  slack        30 of 30 items passed, 290 s
  PASS  grid         7 of 7 items passed, 320 s
  FAIL  equiv        5 of 6 items passed, 336 s
  FAIL  lvs          1 of 3 items passed, 694 s
          fail gds/cells: 1 cells differ between the GDS and the database: sqe_slice is not drawn as in its library
  PASS  constrained  19 of 19 items passed, 776 s
  PASS  exceptions   3 of 3 items passed, 776 s
  PASS  clocks       16 of 16 items passed, 776 s
  PASS  sdc          23 of 23 items passed, 782 s
  PASS  macros       7 of 7 items passed, 799 s

Later lines::

  PASS  bench        16 of 16 items passed, 956 s
  FAIL  rtl          5 of 6 items passed, 957 s
  PASS  power        4 of 4 items passed, 1019 s
  PASS  gatesim      24 of 24 items passed, 1124 s
  PASS  coverage     3 of 3 items passed, 1148 s
  PASS  ir           2 of 2 items passed, 1386 s
          note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 252 points of power.sources
  FAIL  routing      3 of 16 items passed, 1416 s
          fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: inst:u_slice1 and ring_in_data[15] at 23.754 0.108 um, ...
          fail rules/Metal_Spacing/M7: 2 in .../routing/violations.txt: VSS and u_slice6_core_clk_buffer_net at 562.876 184.688 um, ...

The static drop passes with the top fed only at its bump array. The
routing check found 24 markers, where south-edge pins meet the south
slices' corners, at three M3 wires beside VSS, and at two slice clock
buffers, against the router's own 40 after its last pass; that difference was
not looked into.

Causes, and what was changed after the run:

- structure: the top's netlist sees the descriptor's address bits and the
  head's high bits as slice pins, not constants, so those entries matched
  nothing, and the beat address bits 4:0, which the specification ignores,
  were unread. The entries were corrected.
- crossings: the reset synchronizers, the top's ring node, the scan inputs
  and the slices' outputs had no entries. The slices take two clocks, so
  the search can't tell which one launches their outputs; those are listed
  as ``other`` with the reason that both ends are on ``core_clk``.
- equiv: the stitch rewires the slices' scan inputs, which are now listed
  as inserted too.
- lvs: the top's GDS was streamed before the slice's finish was rebuilt,
  so it holds the slice's earlier layout. A new ``make top-finish``
  streams it again.

Setup and hold at the top pass at every corner and in both modes on the
finished slice's views, with the top's tree balanced against the earlier
views.

Slice, whole run on the rebuilt layout
--------------------------------------

Both whole runs of 2026-12-22 were made with ``--record``, and the
command wrote their main figures to ``runs/signoff.csv`` (18 a level); the
file is the command's output, committed as written.

``signoff run signoff/sqe_slice.toml --out build/signoff/sqe_slice --record -j 6``
on the finish of slice-route-2 (flow of commit 0f7dbca, the ECO not
applied), 2026-12-22. It ran to its verdict in 29 minutes, beside the
top's finish and run.

::

  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  grid         7 of 7 items passed, 26 s
  PASS  structure    7 of 7 items passed, 28 s
  PASS  design       14 of 14 items passed, 57 s
  PASS  crossings    6 of 6 items passed, 79 s
  PASS  lvs          7 of 7 items passed, 144 s
  PASS  macros       7 of 7 items passed, 166 s
  OPEN  electrical   10 of 13 items passed, 238 s
          fail slew/func/SS: 5 pins over; worst place16872/A 0.1079 ns (at most 0.1), _63044_/A 0.1072 ns (at most 0.1)
          fail slew/shift/SS: 5 pins over; worst place16872/A 0.1079 ns (at most 0.1), _63044_/A 0.1072 ns (at most 0.1)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
  PASS  parasitics   3 of 3 items passed, 240 s
  PASS  corners      11 of 11 items passed, 240 s
  FAIL  slack        36 of 37 items passed, 240 s
          fail pending/*: nothing fails under the pending row sqe_slice:slack: remove the row
  PASS  equiv        6 of 6 items passed, 406 s
  PASS  bench        16 of 16 items passed, 481 s
  PASS  exceptions   3 of 3 items passed, 682 s
  OPEN  clocks       14 of 16 items passed, 682 s
          fail slew/func/TT: 83.375 ps (at most 60), u_tracker.g_group[5].g_slot[11].flight_q$_SDFF_PN0_/CLK; 2 of 6884 pins over
          fail slew/shift/TT: 83.375 ps (at most 60), u_tracker.g_group[5].g_slot[11].flight_q$_SDFF_PN0_/CLK; 2 of 6884 pins over
  PASS  constrained  19 of 19 items passed, 682 s
  PASS  sdc          23 of 23 items passed, 683 s
  PASS  coverage     3 of 3 items passed, 699 s
  PASS  routing      5 of 5 items passed, 872 s
  PASS  rtl          6 of 6 items passed, 1177 s
  FAIL  drc          3 of 4 items passed, 1325 s
          fail pending/*: nothing fails under the pending row sqe_slice:drc: remove the row
          note: the deck ran on 45 of the die's 225 windows; --seed draws others
          note: 17381 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 1378 s
  PASS  power        4 of 4 items passed, 1418 s
  PASS  ir           2 of 2 items passed, 1579 s
  PASS  mutants      2 of 2 items passed, 1726 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row sqe_slice:levels: remove the row
          note: no macro is a hardened block with a gds and no netlist
  figures: ... setup_slack_ns=0.008354 hold_slack_ns=0.011578 timed_endpoints=29274 ... power_mw=35.971 ...
  SIGNOFF FAIL sqe_slice (not signed off): 23 passed; failed: drc, slack, levels; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

The three failures are pending rows under which nothing fails any more:
setup is met (+8.4 ps), the M6.W.3 markers at the clock pin are gone
with the pin drawn 0.288 um deep, and the slice holds no hardened block
of its own. Those rows were removed after the run (the run was not
repeated), and the checks left open are clocks and electrical, both on
the pending list:

- electrical: five data pins at SS, 0.5 to 7.9 ps over the limit, which
  the ECO buffers but could not route (slice-backend, "Rebuild on a new
  machine"); and ``scan_in[1]``, the ring clock's chain input, which
  reaches its first flop directly.
- clocks: two register clock pins of the tracker leaf whose driver the
  ECO sizes up, 83.4 ps at TT against 60 ps.

The DRC deck ran on a fifth of the die's windows, as the command does
for a die of this size; the other windows were not checked in this run.

Top, whole run on the rebuilt layout
------------------------------------

``signoff run signoff/sqe_top.toml --out build/signoff/sqe_top --record -j 8``
on the finish of top-route-3 (flow of commit 0f7dbca, the ECO not
applied), with the slice's final views and GDS, 2026-12-22, beside the
slice's run.

::

  PASS  size         2 of 2 items passed, 32 s
  PASS  placement    4 of 4 items passed, 42 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 71 s
  PASS  grid         7 of 7 items passed, 73 s
  OPEN  electrical   7 of 13 items passed, 166 s
          fail slew/func/SS: 183 pins over; worst place30557/A 0.1346 ns (at most 0.1), _24162_/B 0.1337 ns (at most 0.1)
          fail slew/func/TT: 2 pins over; worst place30557/A 0.1187 ns (at most 0.1), place27901/A 0.1121 ns (at most 0.1)
          fail slew/func/FF: 2 pins over; worst place30557/A 0.1109 ns (at most 0.1), place27901/A 0.1086 ns (at most 0.1)
          (the same three in shift mode)
  PASS  parasitics   3 of 3 items passed, 166 s
  FAIL  slack        28 of 30 items passed, 170 s
          fail hold/shift/TT: -0.001736 ns (at least 0), ring_rst_n to u_ring_reset.u_sync.stage1$_DFF_P_/D; 1 of 17803 endpoints miss, by 0.001736 ns in all
          fail hold/shift/FF: -0.019948 ns (at least 0), ring_rst_n to u_ring_reset.u_sync.stage1$_DFF_P_/D; 1 of 17803 endpoints miss, by 0.01995 ns in all
  PASS  corners      11 of 11 items passed, 171 s
  PASS  macros       7 of 7 items passed, 179 s
  PASS  bench        16 of 16 items passed, 304 s
  PASS  crossings    10 of 10 items passed, 368 s
  PASS  rtl          6 of 6 items passed, 369 s
  PASS  coverage     3 of 3 items passed, 506 s
  PASS  power        4 of 4 items passed, 554 s
  PASS  clocks       16 of 16 items passed, 572 s
  PASS  constrained  19 of 19 items passed, 572 s
  PASS  exceptions   3 of 3 items passed, 572 s
  PASS  sdc          23 of 23 items passed, 575 s
  FAIL  routing      5 of 6 items passed, 614 s
          fail pending/*: nothing fails under the pending row sqe_top:routing: remove the row
  FAIL  gatesim      24 of 25 items passed, 650 s
          fail pending/*: nothing fails under the pending row sqe_top:gatesim: remove the row
  FAIL  lvs          7 of 8 items passed, 807 s
          fail pending/*: nothing fails under the pending row sqe_top:lvs: remove the row
  PASS  ir           2 of 2 items passed, 904 s
  PASS  mutants      2 of 2 items passed, 2461 s
  FAIL  drc          3 of 4 items passed, 3673 s
          fail pending/*: nothing fails under the pending row sqe_top:drc: remove the row
          note: the deck ran on 436 of the die's 2178 windows; --seed draws others
          note: 229591 markers lie in 15 rules that stock blocks break too, and are not judged
  OPEN  levels       0 of 1 items passed, 0 s
          fail sqe_slice: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... setup_slack_ns=0.018135 hold_slack_ns=-0.019948 timed_endpoints=36134 ... power_mw=13.216 ...
  SIGNOFF FAIL sqe_top (not signed off): 22 passed; failed: gatesim, routing, drc, lvs, slack; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Routing, gatesim, LVS and DRC fail only on rows of the earlier runs under which
nothing fails now, and those rows were removed after the run. Setup is
met at every corner in both modes. The hold miss is one path in shift
mode, where the tester's budget gives ``ring_rst_n`` no input delay, into
the first stage of its synchronizer; in func mode the path passes. The
slews are those that the ECO buffers (183 cells at SS, the worst a
placement buffer's input); the ECO's repair did not reach the layout.

Own checks on the rebuilt layout
--------------------------------

Run by ``make`` on the final netlists, databases and parasitics of the
two whole runs above, 2026-12-22.

::

  scan_shift_sim: pass: all 2 chains shift intact, 6884 scan flops          (slice)
  scan_shift_sim: pass: all 8 chains shift intact, 62665 scan flops         (top, through the slices)
  slvt_share: pass: SLVT share 8.0%, limit 35%                             (slice, 54,891 logic cells)
  slvt_share: pass: SLVT share 5.6%, limit 35%                             (top)
  clock_report sqe_slice, SS: core_clk 6787 registers 213.9 / 239.9 / 289.1 ps, spread 75.2, slew 87.9 ps
  clock_report sqe_top, SS:   core_clk 7486 registers 412.9 / 442.9 / 500.3 ps, spread 87.4, slew 75.7 ps
  clock_trunk_report: 294 trunk shapes outside M5-M6, 0 trunk nets unrouted (slice, 309 trunk nets): FAIL
  clock_trunk_report: 364 trunk shapes outside M6-M7, 0 trunk nets unrouted (top, 189 trunk nets): FAIL
  trunk-report-selftest: the report failed on the trunk moved to M3, as it must
  four_state_reset: pass: 4068 samples of the control outputs, none unknown
  flat_timing (make flat-timing, both netlists, each slice's SPEF with -path):
    mode   corner      cells   setup ns   hold ns
    func   slow       476481     0.0075    0.0290
    shift  slow       476481     4.2440    0.0313
    func   fast       476481     0.1796    0.0102
    shift  fast       476481     4.5914   -0.0176
    shift fast: worst hold, ring_rst_n (input port clocked by ring_clk) to u_ring_reset.u_sync.stage1, -17.566 ps
    2883 drivers without parasitics in each session: FAIL, FIGURE flat_worst_slack_ns -0.0176

Flat timing repeats sign-off's one hold miss (-17.6 ps flat against
-19.9 ps at sign-off) and meets setup with less margin than the top's
own run (+7.5 ps flat, +18.1 ps at sign-off), since flat timing also
times the paths inside the slices and across their boundary with both
levels' parasitics. Of the drivers that read no parasitics, 2,669 are the
outputs of the clock tree's dummy loads, which drive nothing; 208 are
memory outputs and 5 are address ports, not checked one by one; 267 are top repair
buffers (``wire*``) that drive slice inputs, whose nets the top's SPEF
does hold, and why the flat session does not annotate them was not found
in this session.

The clock report's slews are the worst over all clock nets with the
routed parasitics, the sign-off command's ``clocks`` check judges the
register clock pins. The first flat-timing run stopped on its own sanity
check, 40 slice instances found instead of 8: the pattern ``u_slice*``
also matched the top's clock buffers named after the slices. The script
now finds the slices by their cell.
