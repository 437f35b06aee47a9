Verification
============

The engine is verified at the top level by one self-checking bench, ``sqe_tb``,
which drives every port of ``sqe_top`` the way the interface chapter describes
and compares what comes out with the results of a reference model. The same
bench tests each ``sqe_slice`` where it stands (``dut.u_slice0`` to
``dut.u_slice7``), so the slice has no bench of its own.

Expected results
----------------

The reference model (``model/sqe_model.py``) is a transaction-level model of the
whole engine, written from the interface chapter alone: windows and ingress
drops, the slot tracker, entry decode and command checks, the PRP walk with its
page pointers, list clearing, error and abort descriptors, queue control,
registers, counters and the credit-link rule. It is not cycle-exact. It gives,
for each input in order, the descriptors of every command (in segment order),
the head updates of every SQ (in entry order) and the value of every register
read.

The case generator (``model/gen_cases.py``) builds each run as a script of
host beats, ring accesses and waits, feeds the same script to the model, and
writes three files per run into ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.stim.hex``
     - the script, one 384-bit operation a line
   * - ``NAME.desc.hex``
     - the expected descriptors, grouped by command in segment order, each
       with the epoch (the number of core resets before it). Bit 247 marks a
       data descriptor that an abort may overtake, because it may still be
       in the top's merge stages when the queue is disabled. The bench lets
       an abort descriptor skip marked descriptors only.
   * - ``NAME.head.hex``
     - the expected head updates, grouped by SQ in entry order, with epochs

The files are generated and committed. Regenerate them with ``make cases``
after any change to the model or the generator. ``make model-test`` runs the
model's unit tests, and one of them fails when the committed cases differ from
what the generator writes.

Because the model is not cycle-exact, the generator only writes scripts whose
outcome does not depend on timing, and that keep the host rules of the
interface chapter. It waits before it writes a qword that a command may still
hold, before a doorbell whose validity depends on a head that is still moving,
and before every register access. It disables a queue only once every rung
entry is fetched, and enables it again only once its head updates have been
taken. A walk may read its list a half at a time, so wherever the script lets
a walk stall, the walk waits at the start of its list page or of a list half.
While the completion engine holds head updates back, the script waits only
for the head updates that it has already seen arrive. The generator stops with
an error when a script breaks one of these rules, or waits for a command that
the model has not ended.

Two runs break a host rule on purpose, each in the last use of the queue
concerned. The ``overtake`` and ``errors`` runs write into a live entry, and
``overtake`` also into a held list qword, whose outcomes the chapter's table
of meeting requests defines (dropped and counted). ``overtake`` also writes a
lane twice around its doorbell, in a lane that the engine ignores, so the
descriptors are the same for either value and the drop count is not checked.

Context counts
--------------

The model and the generator use the slice's default of four contexts, the
value that ``SQE_CONTEXTS`` gives ``CONTEXTS`` when it is not defined. A case
for another count carries the count in its name (``contexts_12``) and is
generated with the model at that count. It passes only on a bench built with
``SQE_CONTEXTS`` defined to match. The ``contexts`` case fails at any count but
its own: with one context fewer the ready entries never pass the stalled
walks, and with one more the entry that must wait is fetched early. Every
other case gives the same results at any count, which ``make model-test``
checks at 5, 8 and 12 contexts.

Signoff builds a bench for another count from an extra bench with its own
defines. The one below builds ``CONTEXTS = 12`` and runs three cases whose
results do not depend on the count:

.. code-block:: toml

   [[extra_bench]]
   top = "sqe_tb"
   files = ["tb/sqe_tb.sv"]
   defines = { SQE_CONTEXTS = 12 }
   plusargs = ["+test=mixed", "+test=disable", "+test=lists"]

Note that ``contexts_12`` cannot be among its runs. The mutants check runs
every bench on the design as Yosys elaborates it with the defines of
``design.json`` alone, which is the four-context slice, and there
``contexts_12`` fails with no mutant on, so the check cannot run. Run it by
hand on the twelve-context bench that the coverage check builds, from the
project root, where ``OUT`` is the output folder of the signoff run and the
last plusarg keeps the coverage data out of the project:
``OUT/coverage/line1/obj/bench +test=contexts_12 +verilator+coverage+file+OUT/contexts_12.dat``.

Running the bench
-----------------

``make bench`` runs the design and bench checks of signoff, which builds the
bench with Verilator and runs each case once. You can also run one case of a
built bench by hand from the project root, with ``+test=NAME``. Add
``+verbose`` to print every descriptor, head update and ring answer.

A run passes when its last line is ``BENCH PASS``. A mismatch prints an
``ERROR`` line with the cycle, the value seen and the value expected, and the
run goes on until ten errors. A wait that is not met in 20,000 cycles stops the
run at once, and a watchdog stops it after 300,000 cycles.

The bench
---------

.. list-table::
   :header-rows: 1

   * - part
     - behaviour
   * - host driver
     - plays the script's beats on ``hw_*``, one a cycle while ``hw_ready`` is
       high. Where the script asks, it offers a beat with no byte enabled in
       every idle cycle, so that the source offers a beat every cycle.
   * - ring master
     - keeps one access on the ring at a time on a 10 ns ``ring_clk``, checks
       done, error and the defined bits of the read data, and sends an access
       again when a ring reset lost it. After a ring reset it sends in the
       fifth ring cycle after ``ring_rst_n`` rises, the first in which the
       reset must have ended.
   * - back end
     - a queue of 16 entries that keeps the credit-link rule. When the link
       comes up it drops pending returns and grants one credit for each free
       entry, two cycles after it sees both sides up. It then returns one
       credit for each entry that it removes. It drains one entry a cycle,
       holds, or drains at random, as the script asks. While the engine's reset
       pin is held it also sends the returns it still owes, which the engine
       must ignore.
   * - completion engine
     - takes head updates always, at random (three cycles in four), or never,
       as the script asks.
   * - scoreboard
     - looks up each descriptor by its CID and compares all 192 bits with the
       command's next expected descriptor, and each head update with its SQ's
       next expected update. Commands of an earlier epoch may end early, but
       no descriptor of one may appear after the core reset acted. Where the
       script asks, it also checks that the four SQs of one slice, given
       equal work of one-descriptor commands, are served round-robin: their
       descriptors since the request may differ in number by at most 6.
   * - reset agent
     - pulls ``core_rst_n``, ``ring_rst_n`` or ``dl_peer_up`` low for a given
       time, a given number of cycles after the script arms it, while the
       script goes on.

Inputs change 100 ps after the clock edge, so that the design and the bench
sample the same value at the next edge.

Checks in every run
-------------------

These hold from the sixth cycle of the power-up reset on, in every run:

- from the sixth cycle after ``core_rst_n`` falls to the second after it
  rises, ``hw_ready``, ``dl_up``, ``dl_valid`` and ``hu_valid`` are low, and
  16 cycles after it rises ``hw_ready`` and ``dl_up`` are high
- ``hw_ready`` does not fall in the first two cycles after ``core_rst_n``
  falls, since the pin acts through its synchronizer (with ``test_mode``
  high the pin acts at the next edge, and the first check applies from the
  second cycle)
- a descriptor at the first edge with the link down (``dl_up`` or
  ``dl_peer_up`` low) spends a credit held before the drop, and
  ``dl_valid`` is low at every later edge until the link is up again
- every other descriptor has a credit that the engine received since the
  link last came up, and finds room in the back-end queue, which makes its
  grant at link-up before it counts a descriptor that arrives in the same
  cycle
- ``hu_valid`` and ``hu_data`` hold while ``hu_ready`` is low
- ``ring_out_valid`` is low from the sixth ring cycle after ``ring_rst_n``
  falls to the second after it rises
- at the end, every command of the last epoch has sent all its descriptors,
  every SQ has sent all its head updates, and nothing more arrives in the
  last 600 cycles

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review finding
   * - ``workload``
     - measures the doorbell latency of a lone one-page command, then keeps all
       32 SQs busy with 32-page commands, PRP1 at a page start or at an offset,
       whose lists are written ahead of their doorbells. A slot is reused only
       after its head update, and the back end drains one entry a cycle.
       Prints the three figures below.
     -
   * - ``core_reset``
     - a core reset in mid-traffic, ring accesses to the top and a slice while
       it is held (error flag, data 0), a beat offered through the release
       (taken and counted as a drop), a ring access right after it, and then
       an entry and a list that the macros still hold from before the reset,
       which must not be used until they are written again
     - DR-5, DR-6, DR-7
   * - ``ring_reset``
     - a ring reset in mid-traffic with accesses queued, and one while idle.
       Traffic and configuration must be untouched and the lost access sent
       again. An access goes out in the first ring cycle after each reset.
     - DR-7
   * - ``backend_reset``
     - a back-end reset in mid-traffic and one while idle, with no descriptor
       lost. Then the back end holds 16 entries, the core is reset, the engine
       must get no credit until entries leave, and must end with 16.
     - DR-6
   * - ``overtake``
     - doorbells ahead of entries and lists that are then written one lane a
       beat in several orders, a lane written twice before its doorbell, lane
       writes into a live entry and into a held list (dropped and counted)
     - DR-1
   * - ``write_stream``
     - 188 written entries in the four SQs of slice 2, their doorbells, and a
       write into the same slice in every cycle, alternating halves. Every
       entry must be taken while the stream runs, with no gap of more than
       256 cycles between head updates.
     - DR-2
   * - ``contexts``
     - ``CONTEXTS - 1`` walks (three at the default of four) stalled on
       unwritten lists, then 40 ready entries in one SQ, which must all pass
       through the last context while the other heads stay. A further walk
       then stalls in the last context, and a ready entry behind it must
       wait until the lists land. Meanwhile the free qwords after each held
       list are written twice, which must count no drop. Two walks follow:
       one whose page pointer lands inside a page that another context
       holds, which must end in an error descriptor, and one aborted by a
       queue disable while it waits on a page that ends in a pointer, whose
       qwords must then count no drop.
     - DR-3
   * - ``disable``
     - a queue disabled with stalled walks (one abort each) and enabled again,
       with its list lanes, unread lanes included, and its slots cleared,
       two commands whose lists overlap, and an unchanged list that is not
       written again, which stalls until the queue is disabled while head
       updates are held back. That list starts in the last lane of a slot, so
       the walk's first read is that lane alone.
     - DR-8
   * - ``lists``
     - lists at qword offsets, lists outside the slice's window or misaligned,
       a five-page command with its list at page offset FF0h (pointer in the
       last qword), the cases with one entry left at the page end and with
       the list starting on the pointer, a 700-page command over three list
       pages, reuse of a cleared list page, a 1982-page command whose list
       covers slots 8 to 255 of slice 1 and whose pages are written only once
       the walk holds them, and pointers that are misaligned, outside the
       window or over a live command. Slice 0 then holds entries in flight
       at slots 101 and 118, which must leave their heads still, gets an
       entry whose lane 3 lands 60 cycles after its doorbell, lands a short
       list while a 401-page release runs and reuses that page unwritten,
       and sweeps a doorbell over eight cycles so that a page claim waits
       behind entry fetches while another walk becomes ready to claim.
     - DR-4
   * - ``errors``
     - reset values and read-back of the queue bases and sizes and of
       ``LIST_BASE`` in every slice, and an unknown register in each,
       register read-back and refusals, enables refused over the slots of
       each other queue, unknown registers and hops, invalid
       doorbells, window misses, partial-lane beats, both windows over one
       address, bad opcode, FUSE, PSDT, SLBA, PRP1 and PRP2 alignment, the
       counters with their clearing writes, and ``LANE_DROP_COUNT``
       saturating at FFFFh after 65,600 lanes written into a live entry
     -
   * - ``mixed``
     - random commands of 1 to 60 pages in twelve SQs of all slices, entries,
       lists and doorbells in random order, lists also written a qword a beat
       from the last, some bad commands, with a random back end and
       completion engine. Then in every slice four 40-page commands rung
       together, whose lists run through the pointer at the end of each of
       the four list pages, and writes twice into both halves of a slot that
       no queue or list uses, which must count no drop. Last, slices 0 to 3
       in turn disable their queues and run all four SQs (slots 0, 64, 128
       and 192 on, 64 entries) with 49 ready entries each, under the
       round-robin check. Entries 0, 16, 32 and 48 of each have their list
       inside their own slot and end with an error descriptor.
     -
   * - ``stalls``
     - the same with the completion engine holding head updates for spells of
       400 cycles and the round-robin part in slices 4 to 7, then seven head
       updates from every slice held back at once, all with ``test_mode``
       high (``+test_mode``)
     -
   * - ``list_reuse``
     - lists of slice 3 that start in the last lane of a slot, so that each
       walk first reads lane 3 of bank 1 alone, while another queue's
       entries are written into both banks. Each list is then written again
       for a second command, one list page is used again unchanged and must
       stall its walk until the host writes it again, and a list page whose
       pointer is its last qword is used twice.
     -

The design's bench has twelve runs, the most that signoff allows, so
``list_reuse`` runs on an extra bench at the default context count. Extra
benches count for coverage and mutants but not at a release, and the bench
check does not run them. Run it by hand on the bench that the coverage or
mutants check builds, as for ``contexts_12``.

Figures
-------

``FIGURE doorbell_latency_cycles`` counts edges from the edge that takes the
doorbell beat to the first edge at which ``dl_valid`` carries the command's
first descriptor. The command is already written, needs no list, and meets no
other traffic. ``FIGURE ingress_permille`` is the number of beats taken per
1000 beats offered, and ``FIGURE dispatch_permille`` the number of descriptors
per 1000 cycles, both over the workload's sustained phase. That phase starts
once the host has queued a command in every slot of every SQ, and ends when
the last command is queued, so every slice has work throughout. The signoff
goals judge these three figures. The write stream also prints
``stream_fetch_permille`` (entries taken per 1000 cycles, from the first
doorbell to the last head update) and ``stream_pick_wait_cycles`` (the
longest gap between head updates in that time).

Not covered
-----------

The bench does not exercise scan shifting, the 255-credit limit, saturation
of ``DROP_COUNT``, ``DOORBELL_ERROR_COUNT`` and ``COMMAND_ERROR_COUNT``
(65,535 events each, checked only in the model's tests), a write to an
unknown register, or an enable refused because the queue is not yet idle.
A ring access that a ring
reset abandons while a node's core side still waits for its answer cannot
happen at 900 MHz: the core side answers within two core cycles, and the
request can only drop at a ring edge, 10 ns after it rose.

RTL freeze
----------

The RTL is frozen at commit cebfc31, the last change to ``rtl/``. The
clock trees, routes and sign-off runs of both levels were made on that RTL
and called for no further change. From here on, an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
names that reason.

Coverage is judged in CI by ``signoff run --only coverage`` at both
levels, against 90% of lines and branches. No code is excluded. The
figures of the last landing are 99.4% of lines and 98.8% of branches at
the top, and 99.3% and 98.4% in the slice.

Release 1.2
-----------

Release 1.2 runs the same twelve runs on the patched RTL, with the cases
written again by the patched model (Release 1.2 chapter). Its new scenarios
are folded into existing runs, so that they count at a release:

.. list-table::
   :header-rows: 1

   * - run
     - adds
   * - ``errors``
     - 21 commands with two or three failing checks each, for the priority
       of the codes, and a good list command after them
   * - ``lists``
     - next-page pointer faults after 7 sent segments: misaligned (13h),
       and aligned but outside the window or into a live page (02h)
   * - ``disable``
     - a disable while failed commands wait behind a full back end: one
       abort with 08h each and no error; a held error that leaves as 80h
       once the back end drains
   * - ``core_reset``
     - a core reset while errors wait, a CMB write in the first cycle after
       it, then every code again with data commands between
   * - ``contexts``, ``contexts_12``
     - errors and data through one context in turn, with every other
       context stalled
   * - ``disable``
     - list marks of ended commands (``list_end``): command A ends by an
       abort (its walk stopped on the first list page), by a rejection
       with a two-page list, or by a rejection with a one-page list that
       lands after it, and command B's list then lands 40 cycles after B's
       doorbell on qwords of A's list
   * - ``disable``
     - lists of aborted commands that land after the abort (``late_list``),
       in slice 0: over one and three pages, one qword a beat, with a
       failing pointer, with the walk stopped inside a half, four at once,
       and landing 72 cycles (400 entries) and 56
       cycles (100 entries) after a disable that is not waited for, while
       the aborted command's page is still being released. Four at once
       again, landing by halves with each odd half written after the even
       half that follows it. Then four at once in each of slices 1 to 7,
       side by side, and two lists of 400 entries in slice 1 that land 54
       and 55 cycles after the disable, as the aborted walk ends, so that
       the first writes meet the release of its page.
   * - ``disable``
     - late lists whose later pages land before the pointers that name
       them: in slice 0 a list over pages 1, 3 and 2, and one over pages
       1, 2 and 3, whose middle page lands ahead of page 1, so that the
       late pointer at qword 1023 leads to a page whose own pointer has
       already landed. Then four at once in slice 1 with 8 to 15, 24 to
       31 or 40 entries beyond each pointer, and a list over slots 1 to 15
       of slice 1 that lands in order after its abort, so that its owed
       qwords meet writes to their own clock group. Command B's list lies
       on the qwords that landed last.
   * - ``backend_reset``
     - one-cycle back-end resets while a descriptor leaves every cycle
       (``link_blip``), beside two- and three-cycle ones
   * - ``errors``
     - doorbell beats with lane 0 full and a partial lane 1, 2 or 3
       (``doorbell_lanes``), and next-page pointer faults in slice 7 after
       2 to 12 sent segments: outside the window or into a live page (02h),
       and misaligned (13h), first with one context held and then in each
       of the four contexts in turn

The case ``claim_race`` sweeps a queue disable over the cycles around a
next-page claim and runs as an extra run of ``sqe_top``. Release 1.1 fails
it (``make release-1.1-race``). The scenarios of ``list_end``, ``link_blip``
and ``doorbell_lanes`` are also cases of their own, and ``make
repairs-before`` runs them and the three runs that carry them on the
release 1.2 RTL without the repairs, where each must fail.

The case ``late_list`` (and ``late_list_12``, modelled at twelve contexts)
holds every late-list try, and lands each set of four lists both in order
and with its halves swapped in pairs. Its last tries sweep the delay from
the disable to the first list write from 32 to 116 cycles, for lists of 400
and 100 entries, so that the first writes land on every stage of the
aborted walk and of its page's release. ``make
late-lists-before`` runs ``late_list`` and ``disable`` on the RTL without
the late-list patch, where both must fail.

Four more cases each hold one way in which a late list write used to be
marked, and each is a run of its own in both configurations:

.. list-table::
   :header-rows: 1

   * - case
     - scenario
   * - ``late_list_order`` (``late_list_order_12``)
     - the rest of a two-page list lands as writes of lane subsets in
       random order, with none or only the first page landed before the
       disable; B's list starts on the first qword of A's that landed late
   * - ``late_list_page_end``
     - a list with its pointer at qword 1023 lands as whole quads in order,
       and command C's entry is read at each of nine places around the
       quad of the pointer, so that bank 1 stores the pointer in the cycle
       in which bank 0 stores qwords 1024 to 1027
   * - ``late_list_many`` (``late_list_many_12``)
     - one more aborted list than contexts, all landing after the aborts,
       each followed by a command on its qwords
   * - ``late_list_ahead``
     - B's entry and doorbell are taken 0 to 10 cycles before A's one-page
       list lands on B's held page

``make sweepers-before`` runs them on the RTL of ``eco/sweepers/rtl.patch``
(list sweepers in place of owed qwords), at four and at twelve contexts,
where each must fail.

Each qword now counts the writes that have landed on it less the writes that
aborted lists still owe it. Three more cases each hold one way in which a late
list write was taken as the next command's while a qword kept a single owed
flag, and each is a run of its own in both configurations:

.. list-table::
   :header-rows: 1

   * - case
     - scenario
   * - ``late_list_early_page`` (``late_list_early_page_12``)
     - page 2 of A's list lands, as whole quads or as lane subsets, before
       page 1 and the pointer that names it. B is rung with its list on page
       2 just before the pointer lands, and must wait for its own entries.
   * - ``late_list_behind`` (``late_list_behind_12``)
     - A's list lands with page 1 last, and B's list lands on page 2 from the
       cycle after the pointer's beat on, ahead of B's entry and doorbell
   * - ``late_list_twice`` (``late_list_twice_12``)
     - two aborted one-page lists on the same qwords, the second in queue A
       or in a third queue, land in turn before B's list on those qwords

A walk that is not aborted waits while a late pointer of its slice is
pending, so the tries of ``late_list`` that ring B while four lists are owed
check B only once those lists have landed. ``make owed-before`` builds the
bench on the RTL with the late-list patch but without the counts, at four and
at twelve contexts, and runs the three cases and their twelve-context forms
there, where each must fail.

The run ``disable`` also aborts lists over every qword of pages 1 to 3 in
slice 0 (``owed_pages`` in ``gen_cases.py``), two commands on each list in
each of four rounds, with one part of each list landed twice before the aborts
and the rest twice after them, as lane subsets in random order. After each
round command B's lists over the three pages land 40 cycles after B's
doorbells, so a qword whose count goes wrong shows up as B reading an aborted
list's entry or waiting for a write that was taken as owed.

Written without the scenarios that release 1.2 adds (``gen_cases.py
--base``), every case has the same data descriptors, bit for bit, as in
release 1.1. Its script differs only where the host no longer waits for a
rejected command's error descriptor before it writes that command's list,
since the error now follows the walk of the list. The patched copy's
``tests/test_release_diff.py`` checks both.
