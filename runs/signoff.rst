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
