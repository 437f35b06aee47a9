Release 1.2
===========

Release 1.2 carries the NVMe status code in error and abort descriptors and
repairs four faults of release 1.1. It was first made as a functional ECO on
release 1.1's finished slice. That ECO's route did not converge, and three
of the repairs change laid-out logic, one of them in the top, so release 1.2
is laid out again from its RTL (Release 1.2 chapter). This record covers
the runs of 2026-12-25. Release 1.2 is not signed off: its layout had not
reached sign-off when this record was written.

Repairs
-------

Each repair is a hunk of ``eco/repairs/rtl.patch`` with a case that fails
without it. ``make repairs-before`` builds the RTL without the repairs (the
frozen RTL with the status-code patch) and runs the cases and the three
design-bench runs that carry them. Every one fails there (first error of
each, on the bench of 2026-12-25):

.. code-block:: text

   list_end       ERROR cycle 2626: descriptor 1 of command 0108: got ...a666ea3bf5a85000 expected ...319cea7d30fe8000
   link_blip      ERROR cycle 5262: descriptor sent without a credit granted since the link came up
   doorbell_lanes ERROR cycle 2220: have 5 descriptors and 4 head updates, expected exactly 0 and 0
   disable        ERROR cycle 11690: descriptor 1 of command 0121: got ...754fa3cdf9cce000 expected ...0f10cfb42e604000
   backend_reset  ERROR cycle 3911: dl_valid at the second edge or later with the link down (dl_up 1, dl_peer_up 0)
   errors         ERROR cycle 74315: have 94 descriptors and 59 head updates, expected exactly 87 and 55

With the repairs all of them pass. The target itself fails when a case
passes without the repairs (tried with ``REPAIR_CASES=workload``:
``repairs-before: FAIL, workload passes without the repairs``).

List marks of ended commands
   The walker cleared only the page that a context held when its command
   ended, once. A later list page that the walk had not reached, and list
   writes that landed after that clear, stayed marked, so a later command
   whose list lay there walked the old entries and its own writes were
   dropped. Now a rejected command with a walkable first page (aligned, in
   the window, no overlap) and an aborted command keep walking to the end of
   the list, page by page through the pointers, with their entries dropped,
   and ``list_busy`` holds the error or abort descriptor until the walk is
   over, a pending next-page claim included. A rejected walk waits for its
   list like a live one; an aborted walk stops at the first qword that has
   not landed, so that a disable never waits for a list. In ``list_end``'s
   setups a, b and c (abort on the first page of a two-page list, a
   rejected Compare with the same list, a rejected Compare whose one-page
   list lands 30 cycles after the rejection) command B's second descriptor
   carried A's list entry without the repair. Setup a needs the back end
   filled first, so that A's walk stops on the first page with 2 credits
   left (with 16, about 22 descriptors leave and the walk reaches the
   pointer). Three cases of the design's bench had written no list for, or
   waited for the error of, a rejected command with a walkable list, which
   the host rules now forbid; their scripts changed accordingly.

The disable and next-page claim race
   Now part of the walk above: ``list_busy`` covers the pending claim, so
   the abort waits for it, and the aborted context clears the page that it
   claims. ``claim_race`` passes; ``make release-1.1-race`` still fails on
   release 1.1.

A send after a one-cycle back-end reset
   ``dl_peer_up`` is registered before the send decision, so at the edge
   where it is first low the final merge stage could still load a
   descriptor on a credit from before, and send it in the next cycle to a
   back end that was up again and had granted only its free entries. Now
   ``dl_valid`` is the final stage's valid gated by the registered link
   flag, and a descriptor that was not sent is kept, marked stale, until a
   credit granted after link-up arrives. One flop (``stale``) is added.

A doorbell beat with a partial lane
   The ingress tested partial lanes for CMB writes only. A doorbell beat
   with a partial lane 1, 2 or 3 is now dropped and counted.

Lists of aborted commands that land late
   The list walk of an aborted command stops at the first qword that has
   not landed and clears its page, so that a disable never waits for a
   list. A list that the host wrote before the doorbell can still land
   after the abort, since a doorbell may overtake its list by any time.
   Such a write met a qword that was neither held nor in flight, was
   accepted and marked, and a later command B whose list lay there walked
   A's entries (B's second descriptor carried A's list entry with bits 11:0
   cleared), in both variants of the case ``late_list`` (none of A's list
   landed before the disable, or only its first page with the pointer) and
   at four and twelve contexts. The mend is a set of list sweepers,
   ``eco/late_lists/rtl.patch`` on top of the repairs (Interface chapter,
   section PRP lists; Slice chapter, section List sweepers). ``make
   late-lists-before`` runs ``late_list`` on the RTL with the repairs and
   without the sweepers, where it fails.

Mutant 114 of the slice
-----------------------

The slice's mutants run (``signoff/sqe_slice.toml``, control set) left
mutant 114 alive in every CI run on the release 1.2 RTL, and it was not
listed until commit a91e290:

.. code-block:: text

   survivor 114 (control): src/rtl/sqe_prp_walker.sv:400: u_walker.claim_ok stuck at 1 in
   '~claim_ok', in the logic of u_walker.g_context[2].fail_q

A slice gives a fetched command its lowest free context, and the pointer
faults of ``errors`` held only context 0, so every faulting command was
walked by context 1. The run now also rings faulting commands in slice 7
while each of its contexts walks them in turn, with walks of SQ 28 that
wait on unwritten lists holding the lower contexts. Runs with ``--only``
in a scratch clone on the new bench patch:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - sqe_slice mutants
     - 30 of 30, control 19 of 20 (114 survives)
     - 30 of 30, control 20 of 20
   * - sqe_slice design, bench
     - pass
     - pass (16 of 16)
   * - sqe_top design, bench
     - pass
     - pass (16 of 16)
   * - ``make repairs-before``
     - pass
     - pass (``errors`` still fails without the repairs, before the new phase)

Mutant 114 fails in the new phase (``context 2``, a descriptor missing
at cycle 101525) and passes the previous cases. Hand-made copies of the
fault in contexts 0 and 3 fail in their own phases. The top's mutants run
was not repeated on this bench patch.

List sweepers
-------------

The mend of late list writes went through three RTL versions on the bench
(verilator, four contexts, every case; twelve contexts for ``mixed``,
``lists``, ``contexts_12``, ``list_end``, ``claim_race``):

.. list-table::
   :header-rows: 1

   * - version
     - what it did
     - result
   * - sweepers as walks
     - eight walk slots, the second four taking over aborted walks through
       the walker's read pipeline and holding their pages
     - ``claim_race`` hung: it writes the named page twice back to back,
       and the second write, the next use's, landed before the sweep had
       read the first and was cleared with it; ``disable`` and ``list_end``
       setup f rejected a later list that overlapped a page whose list
       never lands
   * - sweepers at the write check
     - each sweeper compares the writes that land with the run of qwords it
       waits for and takes them in that cycle, unmarked (commit e648fc9)
     - every case passes; a probe by the bench's author found a window of
       46 to 104 cycles after the disable (400 entries) in which a late
       write met the aborted context's own page, still held until its
       release, and ended the sweeper; mended in eefcfd5
   * - registered hand-over
     - the first release build (r14 at eefcfd5) came out of placement
       repair at -256.5 ps, every failing endpoint a lane-written flop
       reached from the walker's check stage through the combinational
       hand-over; the hand-over is registered, with the writes of its
       cycle (commit 468c569)
     - every case of the bench of the time passes
   * - short path to the lane-written bits
     - the build at 468c569 reached its slice tree at -132.2 ps, 2,289
       endpoints, 929 of them lane-written flops from the release engine's
       queue clear and 713 from the registered hand-over, through the
       sweeper's next-state muxes into its output; the kept lanes now come
       from registered state and the offered write only (commit cac8d15)
     - every case of the bench of the time passes; on the bench of
       5f4324d ``late_list_12`` fails in try 62 (100 entries, 44 cycles):
       B's descriptors 26 to 35 carry A's entries
   * - two-half window
     - a write that landed in the hand-over's two cycles on a half after
       the first run, or in one cycle with the run's last lane on the
       other bank, was marked, cleared with A's page and waited for ever
       after; each sweeper now waits on two halves, and the hand-over's
       cycles are covered by the walker's signals and the registered
       hand-over (commit 845abfc)
     - all 19 cases at four contexts, eight at twelve; the build reached
       placement repair at -40.8 ps, from the check stage into the
       hand-over's kept lanes and from the banks' write queues through the
       pointer compare into the sweepers
   * - nothing from the check stage to the marks
     - the writes of the check's cycle are only counted as taken (marked
       and cleared with A's page); each bank checks the pointer lane of
       its next offer a cycle ahead (commit b27dbc6)
     - all cases pass; placement repair closed (0 ps), the tree stage
       started at -152.5 ps, as release 1.2 without the sweepers started
       at -104.3 ps on the same kind of paths
   * - step over both halves
     - a window taken whole stepped by one half, so a write one half ahead
       of the first qword not yet landed met a window that did not cover
       it (found by the bench's author with halves landing out of order
       between the banks); the window now steps by both (commit 174991c)
     - all cases of the bench of 032d519 pass

At cac8d15 the build's slice came out of placement at -4.9 ps and its tree
stage's setup repair ran for over 40 minutes before the build was stopped
for the hole above; release 1.2 without the sweepers reached its tree at
-104.3 ps on the same paths (from ``u_bank`` offer registers into the
lane-written flops), which its repair then closed in 7.4 minutes.

The bench author's late-list work (commit 5f4324d) was measured on the RTL
of eefcfd5: the function checks (``--only design,bench,coverage,mutants``)
passed at both levels, slice mutants 30 of 30 and 20 of 20 in control (29
and 17 before the added ``disable`` scenarios), top 29 of 30 and 19 of 20
(survivors 3 and 108, the known ones). The mutant sets of the later RTL
are those of the landing checks.

Synthesis of the slice with the sweepers at b27dbc6: 54,565 cells against
48,068 for release 1.2 without them (468c569 gave 51,557 cells and 7,248
flops, 349 of them the sweepers' state and the registered hand-over). The
outline stays at the specification's 144.72 um (the floorplan now caps the
side at the die area goal), so the floorplan starts at 58.1% utilization
against 54.9%, and placement ends at 65%.

Owed qwords
-----------

The sweepers held their list in a window of two halves. Four cases written
from the fault report (commit d6b686c of the bench's author) each fail on
the RTL of 174991c (``make sweepers-before``, first errors):

.. list-table::
   :header-rows: 1

   * - case
     - first error on the sweeper RTL
   * - ``late_list_order``
     - cycle 2631, descriptor 6 of command 0101 carries another entry
   * - ``late_list_order_12``
     - cycle 2869, descriptor 25 of command 0102 (a try's A walking the
       page-2 qwords that the try before left marked)
   * - ``late_list_page_end``
     - cycle 6273, descriptor 1 of command 010e; of C's nine entry places
       only the one that makes bank 1 store the pointer beside qwords 1024
       to 1027 fails, as the report found
   * - ``late_list_many``, ``late_list_many_12``
     - cycles 3579 and 3426, descriptor 1 of B
   * - ``late_list_ahead``
     - cycle 4202, descriptor 4 of command 0105

The cause is the window: a late write outside it, a list beyond the
sweepers' count, or a write on a live command's page was marked. The mend
keeps the fact per qword. Every qword of the window has an owed bit, set
where an aborted command's page is released with the qword not landed and
cleared by the first write to it, which is stored but not marked. Only the
pages beyond a pointer that has not landed are not known at the abort, so
a record at each of the four page ends waits for that pointer and makes its
page owed in one cycle. A job over a whole page in one cycle, rather than
the release engine's one slot a cycle, leaves no cycles in which a write of
the old list could be marked on a page that a later command holds.

Synthesis of the slice (``flow/synth/synthesize``, the flow's settings):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - cell area, um2
   * - release 1.2 without a late-list mend
     - 48,068
     - 6,899
     - 5,869.5
   * - list sweepers (174991c)
     - 54,751
     - 7,259
     - 6,586.2
   * - owed bits, aborted pages through the release engine (first form)
     - 70,706
     - 9,155
     - 8,459.4
   * - owed bits, aborted pages in one job (a497832)
     - 71,281
     - 9,160
     - 8,361.1

Each owed bit takes a flop and about eight cells of update logic, since
its next state depends on the stored write, the clear port, the job and
the lane-written bit. At the specification's 54% the slice's outline is
159.84 um (25,549 um2) against the die-area goal of 22,862 um2, which holds
about 7,080 um2 of cells.

With the owed bits every run of the bench passes in Verilator: the 22 runs
at four contexts and the ten at twelve.

Bench credit check
------------------

The bench turned the credits held at a link drop into grace credits that
survived the link coming up, and counted a descriptor arriving at link-up
into the back end's queue before the grant, so it could not fail the send
above. The grace credits are gone: a descriptor at the first edge with the
link down may spend a credit held before the drop, any later one with the
link down fails, and every other needs a credit granted since link-up. The
back end makes its grant at link-up before it counts a descriptor of the
same cycle. The old check passed release 1.1's RTL on ``link_blip``; the
new one fails it, and fails ``backend_reset`` there too (lines above).

Clock-trunk layer report
------------------------

The report allowed any shape below the trunk layers that was at most 2 um
long with both ends within 1 um of pins of the net. It now allows only the
vias of a stack that climbs from a pin of the net to the lowest trunk layer
and their landings. ``make trunk-report-fixtures`` draws four small
databases from the kit's LEFs and runs the report on each, in 4.6 s:

.. list-table::
   :header-rows: 1

   * - fixture
     - report now
     - report before
   * - good (clean stacks)
     - PASS, 26 stack shapes
     - PASS
   * - hop (0.648 um M2 wire between two leaves)
     - FAIL, 2 shapes outside
     - PASS
   * - m4 (4.32 um M4 run)
     - FAIL, 4 shapes outside
     - FAIL
   * - jog (0.3 um M3 jog inside a stack)
     - FAIL, 5 shapes outside
     - PASS

A trial route of a 60-leaf M5-M6 trunk in a scratch database, with M2-M4
barred outside 0.8 um windows around the pins as the flow's trunk rounds do,
gave clean stacks at only 6 to 11 of 61 pins and 380 to 450 shapes outside,
mostly M2 and M3 jogs of pin access. No final of either release was on the machine to count.

On the release 1.2 routes' databases after their trunk rounds
(``route/trunks.odb`` of slice-route-7 and top-route-9, which the full route
then keeps), the report finds the same kind of shapes:

.. code-block:: text

   sqe_slice: 312 trunk nets; trunk wire um: M2 76.9 M3 143.8 M4 146.9 M5 4359.4 M6 4148.0
              6325 trunk shapes outside M5-M6 (M2 75.294 um, M3 140.016 um, M4 141.819 um)
   sqe_top:   198 trunk nets; trunk wire um: M2 46.5 M3 80.8 M4 94.6 M5 115.0 M6 4531.1 M7 1917.5
              6130 trunk shapes outside M6-M7 (M2 46.026 um, M3 79.074 um, M4 91.998 um, M5 112.400 um)

In the slice 317 pins are reached by a clean stack and about 845 by a via
that is not. The trunk rounds bar M2 to M4 (M5 at the top) except in 0.8 um
windows around each pin, and the router steps aside inside them. The miss
is listed in ``tb/pending`` until the trunk route is mended.

A first attempt at the mend narrowed the windows in which the trunk rounds
leave M2 to M4 open, from 0.8 um around each pin to 0.1 um and to 0.05 um,
in two trials of the slice's route on slice-cts-7 (three threads each, in
scratch folders, stopped after the first trunk round's passes):

.. list-table::
   :header-rows: 1

   * - pin window
     - first round, violations after each pass
   * - 0.8 um (slice-route-7)
     - 25, 9, 2, 2, then 0
   * - 0.1 um
     - 809, 436, 430, 321, 306, 287, 279, 272 (still routing after about 90 minutes)
   * - 0.05 um
     - 4,159 after the first pass (stopped to free memory)

The router cannot reach most pins through a window that small, so a
narrower window alone is not the mend. The next attempts are to give each
pin a prepared via stack before the trunk rounds, or to keep the 0.8 um
window and straighten each stack afterwards. The flow keeps its own
selection of trunks to route again (``flow/scripts/trunk_offenders``, the
former rule), because routing a trunk again for a pin-access jog gives the
same jog.

A second attempt shaped the windows by layer: on each layer below the trunk
layers a window reaches along the layer's direction only as far as a via
stack's landing needs, and one or two tracks across it. Probes routed the
same 32 trunks of the slice (every tenth by name) alone, from slice-route-7's
global routes, with two router passes, in scratch folders; the strict report
counted their shapes below M5:

.. list-table::
   :header-rows: 1

   * - windows below M5 (um beyond each pin, along and across the layer)
     - router violations after two passes
     - shapes outside, 32 trunks
   * - 0.8 all round (the flow, slice-route-7's trunk round)
     - 0 (after its full round)
     - 599
   * - 0.1 all round
     - 45
     - 254
   * - M2 0.08/0.01, M3 0.08/0.04, M4 0.10/0.03
     - 46
     - 472
   * - M2 0.08/0.01, M3 0.08/0.04, M4 0.16/0.03
     - 25
     - 568

Shaped windows did worse than a plain 0.1 um window: the router uses
whatever length a window leaves along a layer, and treats the window's
edges as metal, so most violations are spacings to the bars on M4 and, on
M5, between a trunk and a supply strap. A window cannot force a straight
stack where the router's path cost prefers a step.

A third attempt leaves the stacks to a plan rather than to the router
(``flow/trunk_stacks/``: the planner, its procedures and the flow change as
a patch, not part of ``make signoff``; trials in scratch folders): each trunk pin gets a straight stack of default vias, from a
point on its M1 shape up to the lowest trunk layer, each via on the tracks
of its layers and each landing stretched only to its layer's minimum area,
kept clear of the supply wiring, the macros and the other stacks by each
layer's spacing, end-of-line and corner rules. While the trunks are routed,
each planned pin is disconnected and stood in for by a terminal on its
stack's top, so the router works on the trunk layers only; the pins are then
joined again and the stacks added to the trunks' wires. On the slice (from
slice-route-7's global routes):

- 1,055 of the 1,181 trunk pins have room for a stack in place; 126 sit
  under or beside an M5 supply strap pair (0.312 um every 5.4 um), where no
  M5 track is free above the pin.
- Moving the trunk cells that have no room to the nearest free place in
  their row, or an even number of rows away, up to about 4 um, where every
  trunk pin of the cell has room, leaves 16 pins of 8 cells without a stack
  (109 cells moved, 1,165 pins with a stack); the moves come before the
  incremental global route that precedes the trunk rounds.
- The first trial (stacks without the moves, one trunk round as the flow
  routes it) came down to 4 violations in 64 router passes (487, 57, 30,
  12, 5, then 4 from the 33rd pass on): three M5 spacings between trunks and
  VSS straps, one M4 short with a bar at a pin without a stack. The flow
  then hands every trunk of the round to the full route, which would undo
  the stacks; the trial's rounds instead route again only the trunks that
  the last violations name.
- The second trial (with the moves, 16 passes a round) reached 34
  violations after four passes (453, 80, 48, 34) and was then stopped
  to keep memory for the release routes beside it.
- The third trial runs the whole routing stage with the change, on
  slice-cts-8 of the 144.72 um build: 104 trunk cells moved to free places
  and 10 over other cells (the detailed placer moved those aside), then
  1,167 of the 1,172 trunk pins got a stack (5 without). A memory watch
  stopped it in the first router pass of its first trunk round (265
  violations halfway through), when the machine had 5.4 GB left beside the
  release build; its result, the trunk report on its trunks and its full
  route are not known. The moves are 0.32 um (x plus y) at the
  median and 4.48 um at most (a clock gate); a moved trunk cell shifts
  its branch's clock arrival, which the route stage's repairs and the ECO
  passes would have to absorb; that is not measured yet either.

The layout of release 1.2
-------------------------

``make signoff`` was started from an empty build folder in a clean clone
of commit c37ecaa (later pulled to 69b5628, which changed only the trunk
report and the flow's trunk selection before the route stages started).
Synthesis: slice 48,068 cells (6,899 flops; release 1.1 47,261 and 6,884),
top 25,309 (7,594 flops; release 1.1 25,287). Figures from the flow's own
reports, setup at SS with the aging derate, hold the worst of FF and SS:

.. list-table::
   :header-rows: 1

   * - run
     - stages and minutes
     - setup WNS (ps)
     - hold (ps)
     - area
   * - slice-place-7
     - global placement 6.4, repair 0.4, detailed placement 1.6
     - -0.69 (144 endpoints before the tree's repair)
     - n/a
     - 12,614 um2 (59%)
   * - slice-cts-7
     - tree 5.3, shift-mode hold 0.8, tree views 1.2
     - 0 (met)
     - +12.00 (1,401 hold buffers)
     - 13,006 um2 (61%)
   * - top-place-8
     - global placement 8.0, repair 1.2, detailed placement 3.3
     - 0 (met)
     - n/a
     - 178,232 um2 (80%)
   * - top-cts-8
     - tree 12.4, shift-mode hold 0.5
     - 0 (met)
     - +12.03 (69 hold buffers)
     - 178,449 um2 (80%)
   * - top-route-8
     - stopped by GRT-0116 after 9.9
     - n/a
     - n/a
     - 206 overflow
   * - slice-route-6
     - stopped by hand after about 55, when the fix below changed the route script
     - n/a
     - n/a
     - n/a

From the empty folder to both routes took 57 minutes. The top's first
global route ended with 206 overflow (M6 170, M7 32, M5 4) and stopped the
stage:

.. code-block:: text

   violation type: Vertical congestion  srcs: net:u_slice4_core_clk_buffer_net
        comment: capacity:0 usage:1 overflow:1
        bbox = (412.6800, 186.3900) - (413.2500, 186.9600) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell that the report names lies at a slice's clock pin.
The stage runs pin access before its global route, and the access points
put those pins in gcells that the M7 straps around each pin's cleared
window leave without capacity. The same global route on the same tree
database without pin access first has no overflow on any layer (14.54% of
the resources), so the top now routes globally from the pins' shapes
(commit 817c701). Detailed routing still starts from pin access at both
levels. The slice keeps pin access first, but its stage key changed with
the script, so its route started again with the top's.

The top's route (top-route-9) then ran in 89.8 minutes at eight threads:
global route without overflow (14.54% of the resources), setup met and hold
+5.5 ps on the global routes after the repairs and the sizing of 39 clock
buffers and 449 signal drivers, five trunk rounds, and a full route from
11,882 violations to 0 in four passes (1,348, 786, 11, 0), with 602,235 um
of wire and 403,835 vias (release 1.1: 582,327 um and 402,052). Its peak
memory was 15.2 GB.

The slice's route (slice-route-7) routed globally without overflow (32.17%
of the resources; release 1.1 34.48%), met setup and kept hold at +0.24 ps
on the global routes, and finished its six trunk rounds in about 55
minutes. Its full route started at 19,684 violations. In its second pass,
after 80.3 minutes in all, the kernel stopped it for lack of memory
(``Out of memory: Killed process ... (openroad.bin) ... anon-rss:23605380kB``)
while the top's route and a CI run shared the machine. The slice's route
needs about 24 GB here, more than the 14 GB seen at release 1.1. It was
started again (slice-route-8), and the kernel stopped it once more after
43.0 minutes, in its last trunk round at 15.7 GB, because two trials of
smaller trunk pin windows (13.7 GB each, see Clock-trunk layer report) and
a CI run had been started beside it. That was a fault of the session's
load. The route was started a third time (slice-route-9) with at most one
trial beside it. The top's repair passes wait for the slice's final views.
Both routes side by side, as ``make signoff`` runs them, need about 40 GB
of the machine's 47.

The next session resumed the build (slice-route-10): the slice routed to
no violation in 79.7 minutes (398,326 um, 633,906 vias, peak 26.1 GB), and
its ECO passes, finish, GDS and views followed in 23 minutes (flow setup
+12.6 ps, hold +7.6 ps). The release build then stopped at
``supply-sources-check``: the committed supply feed points no longer
matched the top's grid, because the top had grown to 667.44 x 333.76 um.
The floorplan sized the slice as the square root of the synthesized area
at 54% utilization rounded to the nearest 2.16 um step; release 1.2's
5,871.3 um2 of cells (release 1.1: 5,817) gave 145.86 um and thus
146.88 um, a slice of 21,574 um2 against the outline's limit of 20,944
and a top of 222,765 um2 against 217,100. The specification's outline was
sized rounded down, so the floorplan now rounds down (commit 852a4c8) and
the slice stays at 144.72 um (54.9% starting utilization); everything from
the floorplan was built again, and the 146.88 um build was set aside.

From the floorplan to both routes took 43 minutes (slice-place-8,
slice-cts-8, top-place-9, top-cts-9). The slice's route (slice-route-11)
took 92.5 minutes beside the top's: global route without overflow, six
trunk rounds (one trunk of 309 left to the full route), and a full route
from 19,883 violations to 0 (400,885 um, 637,339 vias, peak 27.1 GB). A
trunk-stack trial beside the trunk rounds was stopped by a memory watch
when less than 6 GB was left, and with both full routes running the machine
had 6 GB free at the lowest.

The top's route (top-route-10) took 105.1 minutes: eight trunk rounds (one
trunk left to the full route), a full route from 12,346 violations to 0
(593,279 um, 402,407 vias, peak 16.2 GB), hold +2.0 ps on the global
routes. The slice's repair passes (slice-eco-11) took 58 minutes with
finish, GDS and views: the func pass routed to no violation in three
router passes (560, 174, 0); the trunk pass was not applied, since one
trunk stayed off its layers by the flow's rule; the trim pass (9, 0) and
the shift pass followed. Flow timing on the final: setup +2.6 ps, hold
+5.9 ps.

The sign-off command on the slice's final (``make signoff``'s slice run,
six jobs, 35 minutes beside the top's repair passes) failed one check:

.. code-block:: text

   electrical  fail  slew/func/SS   1 pins over; worst desc_data[47] 0.1062 ns (at most 0.1)
                     slew/shift/SS  1 pins over; worst desc_data[47] 0.1062 ns (at most 0.1)
                     slew/func/TT   0 pins over; worst desc_data[47] 0.09469 ns
   figures     setup_slack_ns 0.002616, hold_slack_ns 0.011041 (FF), die_area_um2 20943.8784

Every other check passed or did not apply (goals, DRC on 45 of 225
windows, LVS by tracing, IR drop, clocks, mutants with survivor 114 in
control). The output port's driver needs a repair on the routed slice; the
top's repair passes read the slice's views, which this does not change.

The clock-trunk layer report on the slice's final (``6_final.odb`` of
slice-eco-11):

.. code-block:: text

   clock_trunk_report: layer  stack shapes  stack um outside shapes outside um
   clock_trunk_report: V1              297     0.000            865      0.000
   clock_trunk_report: M2              297     1.368            956     76.842
   clock_trunk_report: V2              300     0.000            917      0.000
   clock_trunk_report: M3              379     3.759            969    142.998
   clock_trunk_report: V3              300     0.000            757      0.000
   clock_trunk_report: M4              595     4.947           1160    158.634
   clock_trunk_report: V4              300     0.000            814      0.000
   clock_trunk_report: 315 trunk nets, 543 leaf nets; trunk wire um: M2 78.2 M3 146.8 M4 163.6 M5 4470.7 M6 4041.2
   clock_trunk_report: 6438 trunk shapes outside M5-M6, 0 trunk nets unrouted
   clock_trunk_report: FAIL

The top's repair passes (top-eco-7, on the slice's final views) and finish
ended at setup -0.73 ps and hold +10.7 ps in the flow's timing. The top's
sign-off run (``make signoff``, eleven jobs, about 80 minutes beside the
own checks) failed three checks:

.. code-block:: text

   slack   fail  setup/func/SS -0.022582 ns, hw_data[57] to u_ingress.capture_data[57]$_DFF_P_/D;
                 45 of 17799 endpoints miss, by 0.2521 ns in all
   levels  fail  sqe_slice: build/signoff/sqe_slice/report.json says FAIL
   record  fail  setup_slack_ns -0.022582, recorded as 0.016547 (within 0.0222)
   SIGNOFF FAIL sqe_top (not signed off): 27 passed; failed: slack, levels, record

Clocks, electrical, DRC (2,178 windows drawn, 436 judged), IR drop, goals
(217,035 um2) and the function checks passed; hold +12.3 ps at FF. The own
checks of ``make signoff`` on both finals:

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - clock report (60 ps at SS)
     - pass, 55.7 ps
     - fail, 2 nets of the top's own core_clk trunk at 62.1 and 61.8 ps
   * - clock-trunk layer report
     - fail, 6,438 shapes outside M5-M6
     - fail, 6,208 shapes outside M6-M7
   * - flat timing
     - fail, setup -47.7 ps (func, SS); 9 loaded nets without parasitics in one run
     -
   * - scan shift
     - pass, 2 chains, 6,899 flops
     - pass, 8 chains, 62,786 flops
   * - four-state reset
     - pass, 0 unknown of 4,068 samples
     -
   * - SLVT share
     - 6.9%
     - 5.9%

The input ports of the top's ingress carry 65% of the period from across the
die, and the top's own ECO did not close them on the release 1.2 tree; the
slice's port transition and the top's trunk slews need repairs of their
own. None of these was attempted at this stop.

Functional ECO
--------------

The sections below record the functional ECO of the status codes on release
1.1's finished slice, which release 1.2 no longer uses (its files run at
commit c27414d).

The change on the RTL
~~~~~~~~~~~~~~~~~~~~~

The patched RTL passes every bench run at both levels, and the mutants and
coverage checks, in the ECO's sign-off configurations (runs with
``--only``, each in a folder of its own):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``sqe_top_eco --only lock,design,bench``
     - PASS, 16 of 16 bench items (12 runs and the four extra runs, among
       them ``claim_race``), 104 s
   * - ``sqe_slice_eco --only lock,design,bench``
     - PASS
   * - ``sqe_top_eco --only coverage,mutants``
     - PASS: lines 99.5%, branches 98.8%; mutants 30 of 30 and 19 of 20 in
       control. The survivor is release 1.1's mutant 104 (``bank_read``
       stuck at 0 in a write pin of slice 3's lane 3), as at release 1.1
   * - ``sqe_slice_eco --only coverage,mutants``
     - PASS

``make release-1.1-race`` runs the case ``claim_race`` on the frozen RTL
and bench, and it fails there, as ``tb/pending`` lists:

.. code-block:: text

   cycle 15973: race 19 lead 35 delay 9
   ERROR cycle 16564: ring access 101000000000: read 00000003, expected 00000000 under mask 0000ffff
   ERROR cycle 16727: descriptor 0 of command 013a: got 00700001013a...0000000000000000 expected 001fff01013a...ec7fe8c73a057000
   BENCH FAIL: waited for 200 descriptors and 60 head updates, have 197 and 60

The register read is ``LANE_DROP_COUNT``: the page that the ended context
still holds drops the host's second write of the pointer's page, and the
next command whose list starts there ends with an error descriptor. The
case sweeps the disable over 40 rounds, since the walker looks for an
unwritten qword every second cycle. A pass alone therefore does not prove
that the race was met. A probe outside the bench showed the disable acting
in the claim's cycle in rounds 19 and 21 on the patched RTL.

Cone difference
~~~~~~~~~~~~~~~

``make eco-cones`` synthesizes the patched slice with the release scripts
(48,005 cells, 15 flops more than release 1.1's 47,261 and 6,884) and
compares the two netlists:

.. code-block:: text

   changed endpoints   24
   new flops           15
   new logic cells     1603
   cone difference     1618 cells, 15 of them flops
   nets reused         785

The 24 endpoints are the inputs of the 15 new flops, of the four contexts'
``held_q`` and of descriptor bits 2, 3, 5, 6 and 9. Of the 1,603 logic
cells, about 1,260 are the fan-in of ``held_q``, whose next state goes
through the claim's overlap check, and about 190 are the send arbiter and
address multiplexer in front of the descriptor bits. Compared over every
endpoint, the two netlists differ in structure at 4,233 endpoints, since
synthesis maps the whole slice anew, so the list of changed registers is
what keeps the ECO to the change.

The edit
~~~~~~~~

The edit stage (eco-slice-apply) created the 1,603 cells and the 15 scan
flops, stitched the flops into chain 0 (now 6,802 flops long), moved the 9
changed register inputs to their new cones and swept 54 dead gates,
among them 11 HB4 hold cells of the old ``held_q`` and descriptor paths.
Legalization moved no frozen cell (new cells at most 12.3 um from their
first place, HPWL up 1%). It then routes the 2,429 nets that gained or lost
a pin, with 311 trunks held.

The first run of the stage did not converge. In a trial of the same edit
the first route pass reached half of the slice with 2,042 violations after
11 minutes, and the stage itself was still routing after three hours. A
second trial of the route alone, with the router's own schedule on the
edited database, counted 6,811 violations a third of the way through its
first pass. Two causes were found, the second of them later.

The new cells' supply pins had no net while the route ran:

.. code-block:: text

   1603 eco cells, 3206 power pins without a net

The release flow's repair passes tie their few new cells to the supplies
only after routing. The stage now runs ``global_connect`` before it routes.
This was not what held the route up. The stage, started again with the
tie, was still in its first pass after 2.5 hours with a single worker
busy in its repair search (``FlexDR::searchRepair``,
``FlexGCWorker::checkMetalEndOfLine``), and the router's own schedule on
the tied database counted the same 6,811 violations at the same point
(19,653 at nine tenths of its first pass, where it was stopped).

The new cells stand where fillers stood, under M1 and M2 wires of nets that
the edit did not touch, which were legal over the fillers. An incremental
route keeps those wires and cannot repair the shorts with the new pins. On
the edited database 1,142 such nets cross a new cell on M1 or M2 (the same
count from a Python reading of the wires and from the stage's Tcl
procedure). The stage now routes them again too. In its run started at the end of the
session the list of nets to route (``apply/rerouted.txt``) has 4,264 nets,
more than the 2,429 changed nets and the 1,142 counted on the earlier
database together, which is not yet explained. That run had not finished its
first route pass when the session ended, so no figure of its route exists.

Most of the 2,429 changed nets belong to the copy of the claim's overlap
check in the ``held_q`` cones, about 1,260 of the 1,603 cells. The frozen
next state of ``held_q`` is already in the database, and the change only
clears it when the claiming context is no longer live. Taking the frozen
input of ``held_q`` as a leaf of the new cone would keep the ECO to about
360 cells. ``scripts/eco_cones`` matches nets by structure alone and cannot
find that, so it is the next change to try if the route stays slow.

The build from an empty folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started from an empty build folder on the release 1.1
commit, at the session's start, beside the ECO work and below its
priority. Every stage that it finished so far wrote a file byte for byte
equal to release 1.1's (the same SHA-256), so synthesis, both placements
and both trees are reproduced exactly at the pinned thread counts, and the
top's route gives the same layout:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - output equal to release 1.1's
   * - synthesis of both levels
     - about 3
     - yes (both netlists)
   * - slice floorplan, grid, placement
     - 22.5
     - yes (``floorplan.odb``, ``placed.odb``)
   * - slice tree and shift-mode hold
     - 18.4
     - yes (``cts_func.odb``, ``cts.odb``)
   * - slice tree views
     - 2.3
     - yes (``sqe_slice_SS.lib``)
   * - top floorplan, grid, placement
     - 27.6
     - yes (``placed.odb``)
   * - top tree and shift-mode hold
     - 39.2
     - yes (``cts_func.odb``, ``cts.odb``)
   * - top route, with its trunk rounds
     - 212.6
     - the same DEF; the database's bytes differ
   * - slice route
     - stopped after 138.8
     - n/a

The top's route took 212.6 minutes. Its databases (``global.odb``,
``routed.odb``) are not byte for byte release 1.1's, but the DEF written
from each is (``odb.write_def`` of both builds, compared with ``cmp``), and
the route reports the same 582,327 um of wire and 402,052 vias. The layout is
therefore the same, and the bytes differ only in what the database keeps
beside it, which was not looked into further.

The slice's route did not finish. After 138.8 minutes the kernel stopped
it for lack of memory (exit -9, ``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:14134660kB``), while it ran beside the top's
route, the ECO's edit stage, a trial route of the ECO and a CI run. That is
a fault of the session's load, not of the stage, which needs about 14 GB.
The top's route went on. The build folder is kept, so the next ``make
signoff`` there resumes at the first stage without a stamp, the slice's
route, and it should run with nothing else that large beside it.

The layout of the owed-qword RTL
--------------------------------

``make signoff`` in a clean clone of a497832 (build folder empty but for
the sources and synthesis). The slice is 159.84 um square at 54.7%, the
top 719.28 by 359.68 um. Figures from the flow's own reports, setup at SS
with the aging derate:

.. list-table::
   :header-rows: 1

   * - run
     - stages and minutes
     - setup WNS (ps)
     - area
   * - slice-place-13
     - global placement 15.2 (-98.7 before repair), repair 1.3, detailed
       placement 2.3
     - -4.3
     - 15,731 um2 (62%)
   * - slice-cts-13
     - tree 11.5, shift-mode hold 1.4, tree views 1.4
     - 0 (met)
     - 16,122 um2 (63%)
   * - top-place-10
     - global placement 8.2 (-22.1 before repair), repair 1.1, detailed
       placement 4.1
     - 0 (met)
     - 210,181 um2 (81%)
   * - slice-route-12
     - stopped by DRT-0218 in its first trunk round, after about 33
     - -10.5 on the global routes
     - n/a
   * - top-route-11
     - stopped by hand in its first trunk round, when the fix below
       changed the stage's inputs
     - 0 (met), hold -9.0 on the global routes
     - n/a

The slice's tree has 918 clock nets and 375 trunks. Its global route needed 22 extra
iterations to clear overflow and used 42.1% of the resources (803,003 um).
On the global routes, before the stage's repairs, setup read -243.5 ps and
hold -183.1 ps; after them -10.7 and +8.8; after the sizing of 60 clock
buffers toward 45 ps, -10.5 and -86.3. The ECO's passes on extracted
parasitics are to repair that hold.

The first trunk round stopped the slice's route:

.. code-block:: text

   clock_tree: clksplit_27_1_net guided on M6 and M5
   [ERROR DRT-0218] Guide is not connected to design for net clksplit_27_1_net

The net is a mixed trunk (it drives four leaf buffers and one register),
and its five loads lie left of and below its driver at (115.0, 12.8) um.
``guide_trunk`` ran each leg of an L from the driver's side to the far side
of the load, so for such loads the legs only abutted the pins' stacks and
each other (for example the M5 leg at 2.85 to 12.54 um against the stack
at 2.28 to 2.85 um). Each leg now reaches half a gcell past both ends
(commit b132a30). The change is in ``clock_tree.tcl``, an input of every
stage from the tree on, so both trees and both routes were run again. The
slice's tree views came out the same (the top's placement stages, which
read them, were up to date).

The top's route after the fix (top-route-12) took 79.0 minutes at eight
threads: global route without overflow (14.20% of the resources, 712,012
um), setup met and hold -9.0 ps on the global routes after the repairs and
the sizing of 43 clock buffers and 438 signal drivers, three trunk rounds
(240 trunks; 15 and then 2 routed again), and a full route to 0 violations,
with 638,393 um of wire and 414,095 vias (top-route-9 on the smaller
outline: 602,235 um and 403,835). Its peak memory was 14.4 GB.

The slice's route after the fix (slice-route-13) took 154.8 minutes at
eight threads, beside the top's for its first 79: six trunk rounds (375
trunks, 2 left to the full route), and a full route to 0 violations in
five passes, with 644,003 um of wire and 987,274 vias. Its peak memory was
35.5 GB, so nothing else of size can run beside it on this machine (a CI
run started beside it was stopped at 3 GB free). On the extracted
parasitics the ECO stage started at setup -40.7 ps (1,780 endpoints) and
hold -56.7 ps, with 29 slew violations. Its func pass, before its reroute,
estimated setup +1.7 ps and hold +12.1 ps at the fast corner and +12.0 ps
at the slow one, with 284 cells added and 503 new, resized or moved.

The slice's ECO chain then stopped. The func pass (30.6 minutes) rerouted
its 1,215 nets to 0 violations in four passes; the trunk pass took 12.2
minutes and the shift pass 15.1, which found no hold miss and added no
buffer. On the extraction after the shift pass, the trim stage read func
setup at -56.4 ps (566 endpoints, TNS -2,263.8 ps, worst
``u_tracker.g_group[15].g_slot[0].lane_q[0]``, a lane-written bit) and
hold +1.1 ps, against the func pass's estimate of +1.7 ps before its
reroute, so the reroute and extraction cost the setup. The trim rounds
stepped 7 delay cells and then none (1,445 and 1,418 endpoints under the
margin), and the stage's setup repair stopped on the global routes:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_088922_/Y'
   and net '_031805_' at grid (102315, 124545): found route to 1 pins, expected 2

The trim stage was then mended (commit 09eb9a8, see below) and the build
went on from it; that run is slice-eco-13.

The trim pass's in-place setup repair (slice-eco-13)
----------------------------------------------------

Probe sessions read the shift pass's database with its extraction apart
from the stage. On the worst path the launch register ``offer_slot_q[0]``
of bank 0 reached the group-15 lane bit through 17 buffers, most of them
the placement's and the func pass's repeaters; the func pass's clone
``clone34332`` (BUFx4, LVT) alone took 86 ps at SS. Against the route
stage, the func pass's clock work moved that launch 20.6 ps later and the
capture 13.1 ps later (``ecosplit_3_0``, split after the repair, and two
clock drivers sized up). Swapping every cell of the paths under 20 ps to
SLVT, which keeps each cell's outline, pins and wires, and then sizing the
slowest stage of each path still short, took the worst setup from -56.4 to
-16.3 ps (3,012 swaps, 153 size-ups, 347 s); 41 of the 44 endpoints then
under zero were launched by bank 0's ``offer_slot_q[0]`` and
``offer_slot_q[1]``, which had more than 230 ps of setup at their own inputs and 45
and 56 ps of launched hold. Clocking those two from the input of their
leaf buffer took the worst to -7.0 ps. In that session the timer's worst
slack read -516.8 ps after the swaps, where its paths, and the same
database read again, gave -16.3 ps, so the stage reads paths only. The
trim pass now does those three steps in place of ``repair_timing``
(commit 09eb9a8, chapter "Floorplan and flow", ECO section).

Changing ``eco.tcl`` reran the whole chain: the func pass (33.8 minutes)
and the shift pass (15.8) wrote the same databases as before, so the trunk
pass and both extractions were up to date. The trim stage took 46.2
minutes: 7 delay cells stepped down; 2,950 cells swapped and 148 sized up
(584 changes taken back for hold); the two offer registers clocked 33.2 ps
earlier; a second round of 65 swaps and 7 size-ups; 161 cells resized or
moved and 2,951 swapped in place, 331 nets routed again in six passes
(5,924, 2,310, 9, 1, 1 and 0 violations, 31 minutes). The finish stage's
report read setup -28.95 ps (TNS -48.3 ps) and hold +2.62 ps.

The slice's sign-off run on those finals (``signoff run
signoff/sqe_slice.toml --out build/signoff/slice-eco-13 -j 4``):

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_ring_node.ring_out_data[24] (ring_clk) to u_ring_node.reg_addr[0] (core_clk)
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 9160 registers' next states differ from the
         synthesised netlist: u_ring_node.reg_addr[0]
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 8 pins over; worst place26163/A 0.107 ns (at most 0.1)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.028946 ns, u_bank.g_bank[1].count[0] to
         u_bank.g_bank[1].offer_pointer_low_q[10]; 3 of 18942 endpoints miss, by 0.0483 ns in all

The setup misses are bank 1's ``offer_pointer_low_q[10]`` (-28.9 ps) and
``offer_pointer_ok_q`` (-15.7 ps), both from ``count[0]``, and the
group-10 clock gate's enable (-3.7 ps); in the probe before the trim's
reroute the first two read -5.2 ps, so the reroute of the resized cells
cost them about 24 ps. The eight slews over 100 ps came with that reroute
too, and the trim pass repairs no transition that its own route makes.

Scan reorder fault
------------------

The crossing and the ``equiv`` miss are one fault of the tree stage, not
of the ECO. Between the placement (``place/placed.odb``) and the tree
(``cts/tree.odb``) the input of ``wire30656``, a placement-repair buffer
that ``u_ring_node.held_register[0]`` drove, moved to
``u_ring_node.ring_out_data[24]``. That buffer fed both the register
interface's address capture (``reg_addr[0]``) and the path to the end of
scan chain 1; the reorder of the chains by clock leaf relinked the chain's
end at the first load on the old last flop's output net that led there,
and so moved the functional load with it. The database of every stage from
the tree on carries it (read in ``tree.odb``, ``cts_func.odb``,
``routed.odb``, ``eco.odb``, ``eco_shift.odb`` and ``eco_trim.odb``).

The mend (commits f38dc8a and 0eb0725): the end is relinked at the first
pin of the buffer path that feeds the chain alone, and the reorder records,
for every functional input, the first driver back through plain buffers,
and stops the stage if any differs afterwards. On a tree database written
just before the reorder, the previous relink fails that check ("1
functional inputs reach another source than before: _084835_/A", the gate
before ``reg_addr[0]``) and the new one passes. ``scan_procs.tcl`` is an
input of both levels' global placement and trees, so the build runs again
from global placement; the slice-eco-13 finals are superseded, and the
top's ECO, begun on them, was stopped.
