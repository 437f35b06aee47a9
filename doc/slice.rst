Slice microarchitecture
=======================

The slice is one pipeline from its ``in_`` port to its ``desc_`` port. Its
state is held in three places: the slot tracker (lane-written and in-flight
bits, queue pointers), the CMB banks with their write queues, and the
contexts, one for each command in flight. The parameter ``CONTEXTS`` sets
the number of contexts. It is 4 by default, and a build can choose another
count with the define ``SQE_CONTEXTS``. This chapter describes how the
units work together, cycle by cycle, and records the choices made where
the interface chapter leaves room. It is written for you as the author of a
testbench or a model of the slice.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``sqe_slice``
     - reset flops, ring node, wiring of the units
   * - ``sqe_slice_regs``
     - queue configuration, ``LIST_BASE``, counters, enable and refusal
       rules, answers to the ring node
   * - ``sqe_cmb_bank``
     - input register for writes, two banks of four macros, a two-entry
       write queue for each bank
   * - ``sqe_slot_tracker``
     - lane-written, owed and in-flight bits, queue pointers, doorbell
       check, fetch pick, head updates, release engine, late pointers
   * - ``sqe_write_check``
     - drop decision for the write offered to each bank
   * - ``sqe_parser``
     - entry capture, command checks, first list page
   * - ``sqe_prp_walker``
     - list state of each context, list reads, entry buffers, page moves
   * - ``sqe_segmenter``
     - command state of each context, descriptor dispatch, slot release
   * - ``sqe_list_claim``
     - overlap check of a list page against live commands
   * - ``sqe_range_match``, ``sqe_slot_decoder``, ``sqe_slot_select``,
       ``sqe_round_robin``
     - shared building blocks

Pipeline
--------

Edges are numbered as in the table of section Slice pipeline of the design
plan, with the top's slice input flops driving ``in_`` at edge 3.

.. list-table::
   :header-rows: 1

   * - edge
     - doorbell and fetch
     - write
   * - 4
     - doorbell checked from ``in_``, tail updated
     - write captured in the slice's input register
   * - 5
     - fetch pick: macro address and enables for both banks, slot set in
       flight, fetch pointer advanced, lowest free context reserved
     - write checked and written, or queued when its bank is read
   * - 6
     - parser registers the entry fields, the transfer size and the checks
       that need no other state
     -
   * - 7
     - first list page claimed, context written
     -
   * - 8
     - dispatch loads the first descriptor into the ``desc_`` flops
     -

A doorbell for an entry that is already written therefore reaches
``desc_valid`` one edge later than the table of the design plan shows,
which uses the one spare edge of the doorbell-to-descriptor budget. The
extra edge sits between the context write and the dispatch, so the
dispatch arbiter looks only at context registers. Writes pass the input
register before the write check, because the check compares the write
against every held list page and the top's wire to the slice already uses
part of the cycle. A doorbell needs no such check and acts from ``in_``.

Writes
------

A write of a half enters the input register when ``in_lanes`` is not 0 (a
write with no lane does nothing). In the next cycle each bank offers one
write to its macros: the head of its write queue if the queue holds
anything, otherwise the input register. The offered write is performed
when the bank is not read in that cycle. Otherwise it stays at the queue
head, and a write from the input register that meets a read or a non-empty
queue is appended, so writes to a bank keep their order.

The slot and lanes of the offered write come from a register of each bank,
which is loaded at every edge with the next offer (the next queue head, or
the write arriving at ``in_`` when the queue will be empty). The write
check therefore starts from a flop and not from the queue multiplexer. The
offered data is still selected from the queue head or the input register.

The write check runs on the offered write. A lane is dropped when its
qword is already written and either its slot is in flight or the qword
lies in the list page held by a live context (a page counts as held until
the release engine has cleared it). Every other lane is written and sets
its lane-written bit at the same edge. ``LANE_DROP_COUNT`` adds one for
each dropped lane, so a half with three dropped lanes adds three. A write
that is accepted in the same cycle as the release engine clears its qword
keeps its lane-written bit.

Fetch pick
----------

Queue ``q`` is ready when it is enabled, its fetch pointer differs from its
tail, all eight lanes of the slot at the fetch pointer are written, and no
queued write targets that slot. The pick further needs a free context, no
list read in that cycle and room in both write queues. Among the ready
queues it picks round-robin. A context reserved in one cycle reads busy
only from the next, so the pick leaves it out for that cycle.

For each queue a register holds whether the slot at its fetch pointer is
full. It is loaded every cycle from the slot at the fetch pointer, or from
the next slot when the queue is picked, so one queue can be picked in
every cycle. The register lags the lane-written bits by one cycle. The valid
bits of the four write-queue entries, which the pick compares with the slot
at each fetch pointer, are registers as well. The pick path is therefore a
register, an arbiter and the address multiplexer in front of the macros. A queue is picked and takes doorbells from the cycle
after its enable, in which its pointers are cleared.

An entry read enables only the macros that hold lanes 0, 3, 4, 5 and 6,
which are the lanes that the parser uses.

Commands and contexts
---------------------

The parser captures the entry at edge 6, together with ``E``, the number
of pages less one, computed from ``PRP1[11:0] + (NLB + 1) * 512 - 1``, and
with every check that needs no other state. At edge 7 it claims the first
list page and writes the context. A command needs one page when ``E`` is
0, two pages when ``E`` is 1 and a list otherwise. A listed command holds
its first list page from allocation when ``PRP2`` is qword aligned and
inside the window, even when another check fails. When a check other than
the overlap fails, the walker still walks that list to its end and drops
its entries (see PRP walker). When the page overlaps a live command, the
page is released at once, less the qwords that other live commands hold.
A misaligned or outside ``PRP2`` holds nothing.

The overlap check (``sqe_list_claim``) compares the page range with the
held page of every live context, including a page that is still being
released, and with every in-flight entry slot, including the command's own
slot. The parser and the walker each have one. The walker selects a
context in one cycle and claims its page in the next, and it waits while
the parser claims, so two claims never miss each other.

A context is reserved at the pick and becomes live at edge 7. It is freed,
and its entry slot released, in the cycle after its last descriptor is
taken.

PRP walker
----------

A context reads its list one half at a time. A read covers the qwords from
the context's next qword to the end of the half or of the held range,
pointer included. It is started only when the context's entry buffer is
empty, and goes through four stages:

.. list-table::
   :header-rows: 1

   * - stage
     - action
   * - select
     - round-robin among contexts that can read
   * - check
     - every qword of the read is written, else the context retries later
   * - issue
     - the bank is read when its write queue has room, else retry
   * - load
     - the half is written into the context's buffer, the pointer (if any)
       is kept

The buffer holds one half. A single context therefore sends up to four
list segments on consecutive cycles, and the next half arrives about five
cycles after its buffer has drained. Several contexts together keep the
descriptor port busy.

When the held range has been read in full, the context asks the release
engine to clear it. For a page that ends in a pointer, the next page is
checked only after the old one is released, so a context never holds two
pages. The pointer must be qword aligned, inside the window and free of
overlap with live commands. A failing pointer ends the command with an
error descriptor, which follows the segments already read from the old
page. A pointer may point to the last qword of a page, which then holds
only the next pointer when more than one entry remains.

A command that has failed or is aborted keeps walking, so that every page
of its list is cleared before its last descriptor. Its loads leave the
buffer empty, and its reads do not wait for the buffer. A failed command
waits for unwritten qwords as a live one does. An aborted command's reads
pass their check whether or not their qwords have landed, since the list
may never be written, except a read that holds a next-page pointer that
has not landed. That read ends the walk and leaves a late pointer (see
Owed qwords and late pointers). A claim that fails ends the walk. ``list_busy`` stays high
from allocation to the end of the walk, pending next-page claims included,
and the error and abort descriptors wait for it.

Owed qwords and late pointers
-----------------------------

Each lane of the slot tracker holds a count from -2 to 2 in three flops, in
the same clock-gated groups: the lane-written bit (1 and 2), the owed bit
(-1 and -2) and a second bit (2 and -2). The walker, the fetch and the write
check read only the lane-written bit. A write that the bank stores adds one,
a job takes one away, and the two in one cycle leave the count, each
saturating. A clear sets the count to 0, except
that a write in its cycle counts as landed unless the lane was owed. The
write check sees only the lane-written bit, so a write on an owed lane is
never dropped or counted.

The page of an aborted context is not cleared by the release engine. The
tracker's job register takes it in one cycle instead, and takes one from
the count of every lane of the held range. The job answers the context's
release request in the same cycle. A release that the release engine had
already started before the abort finishes there, since that page was read
in full.

When the aborted walk ends at a missing pointer, the walker passes the page
and the entries still needed beyond the pointer (the entries left less
those of the read) to the record of that page end. There are four records,
one for each page end (qwords 511, 1023, 1535 and 2047 of the window). A
record waits for the next write that the bank stores on its qword while
the lane is not written. That write, checked a cycle ahead by bank 1 as
qword aligned and inside the window, makes the record ready, and a ready
record loads the job register in the next cycle, ahead of an aborted
page. The job covers the named qword to the page end when the list goes on
(entries left beyond the room on the page), or else to the list's last
entry, with the same arithmetic as the walker's claim. Each job touches
one page, so it enables four clock groups.

Where a job's page ends in a pointer, the record of that page end takes
the entries beyond it. The record is ready at once when the pointer lands
in the job's cycle (its value from the bank) or had landed before (its
value from the last write stored on that page end, which the tracker keeps
for each page end), and waits otherwise. The clear of a disabled queue's
slots clears the counts of its lanes and idles the record of a page end
that it passes.

The tracker's ``late_busy`` is high while a record is not idle or the job
register holds a job. The walker then rejects every check of a context that
is not aborted, and the write check does not drop a written lane of a held
page, so that a write that lands between a pointer and its job is counted.

Release engine
--------------

The release engine clears the counts of one slot a cycle. Its jobs are, in order of priority, the held
page of a context that is not aborted and all slots of a disabled queue. In every job it skips qwords held by another live context
and whole slots that are in flight. An entry release (the last descriptor
of a command taken) clears the slot's in-flight bit and all its lanes. It
uses the same clear port, so the engine waits for that cycle.

A page share takes up to 64 cycles and a queue of ``SQ_SIZE`` slots takes
``SQ_SIZE`` cycles, plus one cycle to start each job.

Dispatch
--------

Each live context can offer one of four kinds of descriptor. Abort comes
first, then the rest in segment order.

.. list-table::
   :header-rows: 1

   * - kind
     - when
     - fields
   * - abort
     - the queue is disabled and the list walk is over
     - status 2, last, first when nothing was sent
   * - error
     - a check failed, the first segment and every buffered segment are
       sent, and the list walk is over
     - status 1, last, first when nothing was sent
   * - first
     - the first segment is not yet sent
     - ``PRP1``, length to the end of its page or of the transfer
   * - data
     - the buffer holds an entry; for the last segment the held page is
       also released
     - the entry with bits 11:0 cleared (``PRP2`` for a two-page
       command), 4096 bytes or the remainder

The dispatch picks round-robin among the contexts with a descriptor ready
and loads the ``desc_`` flops when they are empty or being taken.
``desc_ready`` only enables that load, so it stays off the arbitration
path. Error and abort descriptors carry the entry's SLBA, NSID, CID and
opcode, the status code in the address (Interface, section Status codes)
and length 0. ``COMMAND_ERROR_COUNT`` counts status 1
descriptors when they are taken.

Heads and queue disable
-----------------------

The head of a queue advances over an entry when the head differs from the
fetch pointer and the entry's slot is no longer in flight, whether the
queue is enabled or not. It stands still only in the cycle in which an
enable clears the pointers. The four queues share the ``head_`` flops
round-robin, one update a cycle.

Writing ``SQ_CTRL.enable`` to 0 stops fetching at once. Every live context
of the queue whose last descriptor has not been sent is aborted, including
an entry that is between pick and parse, and a pending error or buffered
segment is discarded. Each aborted context walks its list up to a pointer
that has not landed, or to its end, and releases each page before its abort
descriptor, so the rest of each list becomes owed. When the abort
descriptor is taken, the
entry's slot is released and the head advances over it with a head update,
as for a completed command.

The queue's slots are cleared by the release engine. The queue reads idle
when it has no context left, no clear pending and its head equals its
fetch pointer, so the last head update has been loaded into the ``head_``
flops before idle rises. The pointers keep their values in ``SQ_STATE``
until the next enable clears them.

Registers
---------

Every access is answered one cycle after ``reg_valid``. ``reg_rdata`` is 0
for a write and for a refused access. An accepted change of
``SQ_CTRL.enable`` reaches the tracker one cycle after the write, and a
disabled queue reads busy during that cycle.

.. list-table::
   :header-rows: 1

   * - access
     - result
   * - ``SQ_BASE`` or ``SQ_SIZE`` write, queue not idle
     - refused
   * - ``SQ_SIZE`` write, idle
     - bits 8:0 stored, any value; the range is checked at enable
   * - ``SQ_CTRL`` write 1 to a disabled queue
     - refused unless idle, size 2 to 256, ``SQ_BASE + SQ_SIZE`` at most
       256, and no shared slot with a queue that is enabled or not idle
   * - ``SQ_CTRL`` write of the current enable value
     - accepted, no change
   * - ``SQ_STATE`` write, or write or read of 13h or above 15h
     - refused
   * - counter write
     - counter cleared, an event in the same cycle is lost

Resets and clock gates
----------------------

Each reset pin feeds one flop at the slice pins, whose output resets the
whole domain, so the pin net has one load besides the test-mode multiplexer.
In ``test_mode`` the pins drive the resets directly. Every flop has a
synchronous reset or none. Flops without a reset hold only data that is
qualified by a valid bit.

Clock gates (``sqe_clock_gate``, test enable on ``scan_en``) gate the
input register, the four write-queue entries, the parser's entry register,
the tracker bits in 16 groups of 16 slots, and for each context its entry
buffer and its command fields. Reset forces every gate's enable high. The
slice has ``22 + 2 * CONTEXTS`` gates, 30 with four contexts.

Notes for verification
----------------------

- The slice contains clock gates. In a Verilator testbench, drive the
  slice inputs away from the rising edge of ``core_clk`` (for example on
  the falling edge), or gated flops and plain flops can see a changed
  input at different edges.
- An entry whose last lane is sampled from ``in_`` at edge ``n`` can be
  fetched at edge ``n + 3``, because the write passes the input register
  and the fetch register lags the lane-written bits.
- One queue can be picked in consecutive cycles. With eight or more
  contexts, six one-page commands rung by one doorbell leave on six
  consecutive edges.
- The first descriptor of a command with an entry already written is
  taken five edges after its doorbell is sampled from ``in_`` (with
  ``desc_ready`` high).
- A queue disable with no live context and no other release job waiting
  reads idle after about ``SQ_SIZE`` cycles (one slot a cycle, plus three
  cycles to hand the clear over and start it).
- ``LANE_DROP_COUNT`` takes a drop two cycles after the write is offered,
  and the other counters one cycle after their event.

Open points
-----------

- The design plan's pipeline table places the first descriptor at edge 7.
  The slice delivers it at edge 8, using the spare edge.
