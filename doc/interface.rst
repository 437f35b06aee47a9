Interface
=========

The submission-queue engine takes NVMe submission-queue entries and PRP
lists that the host writes into the controller memory buffer (CMB), and
turns every command into 4 KB segment descriptors for the back-end command
queues. This chapter gives everything that you see at the ports and in the
registers of both levels, ``sqe_top`` and its eight ``sqe_slice``
partitions. All numbers are little-endian, bit 0 is the least significant
bit, and a cycle is a ``core_clk`` cycle unless a ring cycle is named.

This chapter describes release 1.2 of the engine. Release 1.2 is release
1.1 (commit da02d3e: the RTL of commit cebfc31, laid out by the flow of
commit 281f8a8) with one functional change: error and abort descriptors
carry an NVMe status code in their address field (`Status codes`_), where
release 1.1 carries 0. It also repairs four faults of release 1.1. A
command that ends early clears its whole list (`PRP lists`_), a queue
disable no longer races a next-page claim (`Where requests meet`_), a
descriptor is no longer sent on a credit from before a one-cycle back-end
reset (`Credit link`_), a doorbell beat with a partial lane is dropped
(`Host-write ingress`_), and the list of an aborted command that lands
after the abort is no longer read by a later command (`PRP lists`_). The ports are unchanged. Release 1.2 is laid out
again from its RTL. The sign-off runs of each release, and what is still
open at it, are recorded in the runs folder, records "Release 1.1" and
"Release 1.2".

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz in ``func``, 100 MHz in ``shift``
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, up to 100 MHz, with no phase relation to
       ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``hw_valid``
     - in
     - 1
     - core
     - host-write beat present
   * - ``hw_ready``
     - out
     - 1
     - core
     - engine takes the beat; depends on reset state only
   * - ``hw_addr``
     - in
     - 64
     - core
     - byte address of the beat, 32-byte aligned (bits 4:0 are ignored)
   * - ``hw_data``
     - in
     - 256
     - core
     - write data, lane ``i`` in bits ``64i+63:64i``
   * - ``hw_be``
     - in
     - 32
     - core
     - byte enables, bit ``8i+j`` for byte ``j`` of lane ``i``
   * - ``dl_valid``
     - out
     - 1
     - core
     - segment descriptor on ``dl_data``, one credit spent
   * - ``dl_data``
     - out
     - 192
     - core
     - segment descriptor (see below)
   * - ``dl_credit``
     - in
     - 1
     - core
     - one credit returned by the back end in this cycle
   * - ``dl_up``
     - out
     - 1
     - core
     - the engine's core is out of reset
   * - ``dl_peer_up``
     - in
     - 1
     - core
     - the back end is out of reset
   * - ``hu_valid``
     - out
     - 1
     - core
     - head update on ``hu_data``
   * - ``hu_ready``
     - in
     - 1
     - core
     - completion engine takes the head update
   * - ``hu_data``
     - out
     - 32
     - core
     - head-update word (see below)
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring word present, one ring cycle a word
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - ring word from the ring master
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring word present
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - ring word back to the ring master
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: both reset pins act directly, bypassing their synchronizers
   * - ``scan_in``
     - in
     - 8
     - core, ring
     - scan chain inputs (chain 7 is the ``ring_clk`` chain)
   * - ``scan_out``
     - out
     - 8
     - core, ring
     - scan chain outputs

Every input and output on a clock is sampled and launched on the rising
edge. A valid/ready transfer happens at an edge where both are high. In the
``func`` mode ``scan_en`` and ``test_mode`` are 0.

Host-write ingress
------------------

The engine takes one beat every cycle. ``hw_ready`` is low while the core
is in reset and high otherwise, so no slice ever holds the ingress back.
Every beat that is taken is one of the following, by address. The two bases
are set over the register ring (`Top registers`_).

.. list-table::
   :header-rows: 1

   * - kind
     - address match
     - fields
   * - CMB write
     - ``WINDOW_CTRL.cmb`` is 1 and ``hw_addr[63:17] == CMB_BASE[63:17]``
     - slice ``addr[16:14]``, slot ``addr[13:6]``, half ``addr[5]``
   * - tail doorbell
     - ``WINDOW_CTRL.doorbell`` is 1 and ``hw_addr[63:10] == DB_BASE[63:10]``
     - SQ ``addr[9:5]`` (slice ``addr[9:7]``, local SQ ``addr[6:5]``),
       new tail in ``hw_data[15:0]``

A CMB write carries up to four 8-byte lanes. Lane ``i`` is written when all
eight of its byte enables are set. A beat in which some lane has only part
of its byte enables set, a doorbell whose lane 0 is not fully enabled, and a
beat that matches neither window are taken and dropped, and each adds one to
``DROP_COUNT``. A CMB write with no lane enabled is taken and does nothing.
Where both windows match, the beat is a doorbell.

Each slice owns 16 KB of the CMB: 256 slots of 64 bytes. Half 0 of a slot
is its lower 32 bytes (lanes 0 to 3), half 1 the upper 32 bytes (lanes 4
to 7). A qword of the slice is addressed by its index ``8 * slot + lane``,
0 to 2047.

Submission queues
-----------------

Slice ``k`` serves SQs ``4k`` to ``4k+3`` (local SQ 0 to 3). A queue is a
run of ``SQ_SIZE`` consecutive slots from slot ``SQ_BASE`` of its slice.
Entry index ``i`` of the queue lives in slot ``SQ_BASE + i``. The engine
keeps a tail, a fetch and a head pointer for each queue, all entry indexes
that wrap at ``SQ_SIZE``, and all 0 when the queue is enabled.

Doorbell
   A doorbell with tail ``t`` is valid when the queue is enabled,
   ``t < SQ_SIZE`` and ``(t - head) mod SQ_SIZE >= (tail - head) mod
   SQ_SIZE``, so that the tail never moves back or past the head. A valid
   doorbell sets the tail to ``t``. An invalid one changes nothing and adds
   one to ``DOORBELL_ERROR_COUNT``. A doorbell that repeats the tail is
   valid and does nothing.

Fetch
   The entry at the fetch pointer is fetched when the fetch pointer differs
   from the tail, all eight lanes of its slot have been written since the
   slot was last released, and a context is free. The doorbell may arrive
   before the entry's lanes, in any order, because inside the controller a
   doorbell can overtake its entry. The entry is read whole, and the fetch
   pointer advances by one. The four queues of a slice are served
   round-robin.

Head
   The head advances in order, one entry at a time, over entries that have
   been fetched and whose slot has been released. Every advance sends one
   head update, so a queue gives exactly one head update for each entry
   that it takes, in entry order.

Release
   A slot is released when the last descriptor of its command has been
   taken by the merge tree. Release clears the slot's eight lane-written
   bits.

Entry format
------------

The engine reads these fields of the 64-byte entry. Every other bit is
ignored.

.. list-table::
   :header-rows: 1

   * - bits of the entry
     - lane
     - field
   * - 7:0
     - 0
     - opcode
   * - 9:8
     - 0
     - FUSE, must be 0
   * - 15:14
     - 0
     - PSDT, must be 0 (PRPs)
   * - 31:16
     - 0
     - CID
   * - 63:32
     - 0
     - NSID
   * - 255:192
     - 3
     - PRP1
   * - 319:256
     - 4
     - PRP2
   * - 383:320
     - 5
     - SLBA
   * - 399:384
     - 6
     - NLB, zero-based number of logical blocks

The logical block is 512 bytes and the memory page 4 KB, so a command moves
``(NLB + 1) * 512`` bytes. NLB allows up to 32 MB, but a command with a PRP
list moves at most 8,314,880 bytes (`PRP lists`_).

Command checks
--------------

A command is checked when its context is allocated. It ends with a single
error descriptor (status 1) and moves no data when any of these holds. The
checks are listed in the specification's check order, and the status code
that the error descriptor carries is the code of the first one that fails.

.. list-table::
   :header-rows: 1

   * - check that fails
     - status code (SC)
   * - the opcode is neither 01h (write) nor 02h (read)
     - 00h
   * - FUSE or PSDT is not 0
     - 02h, Invalid Field in Command
   * - ``SLBA[63:48]`` is not 0
     - 80h, LBA Out of Range
   * - ``PRP1[1:0]`` is not 0
     - 13h, PRP Offset Invalid
   * - the command needs exactly two pages and ``PRP2[11:0]`` is not 0
     - 13h, PRP Offset Invalid
   * - the command needs a PRP list and ``PRP2[2:0]`` is not 0
     - 13h, PRP Offset Invalid
   * - the command needs a PRP list and the list's first page (`PRP
       lists`_) does not lie inside ``LIST_BASE`` to ``LIST_BASE + 16 KB``
       of the slice that owns the SQ
     - 02h, Invalid Field in Command
   * - the command needs a PRP list, and a qword of the list's first page
       belongs to a live command (an entry slot in flight, or the list page
       that a live context holds)
     - 02h, Invalid Field in Command

An unsupported opcode carries SC 00h because the engine moved no data for
it. The back end decides what to post from the descriptor's opcode field,
so that a Flush (opcode 00h), which the engine does not handle, is not
reported as Invalid Command Opcode.

Segments
--------

The first segment starts at PRP1 and runs to the end of PRP1's page or to
the end of the transfer, whichever comes first. Every later segment is one
page, the last one possibly shorter. The second segment's address is PRP2
when the command needs exactly two pages. When it needs more, PRP2 points
to a PRP list and each later segment takes the next list entry in order.

The descriptors of one command leave in segment order. Descriptors of
different commands of a slice interleave in any order (the slice serves its
contexts round-robin), and so do those of different slices.

PRP lists
---------

A list lies in the CMB window of the slice that owns the SQ. Its entries
are qwords, and bits 11:0 of an entry are ignored. Where a list reaches the
last qword of its 4 KB page and more than one entry is still needed, that
last qword points to the next list page, as NVMe requires, and the engine
follows it. The pointer must be qword aligned, lie in the same window and
not overlap a live command, or the command ends there with an error
descriptor after the segments already sent. The list goes on at the qword
that the pointer names. A pointer that is not qword aligned gives SC 13h,
whether or not it also lies outside the window or overlaps. An aligned
pointer outside the window, or one whose page overlaps a live command,
gives SC 02h.

A context holds one list page at a time: the qwords from the list's start
on that page to the last one that it needs there, pointer included. Writes
into a held qword that has not been written since its release are accepted
(the doorbell overtook the list), and the walker waits until every qword
that it reads has been written. When the context leaves a list page, the
lane-written bits of the page are cleared, except qwords that another live
command holds. An aborted command's page is cleared whole, since the host
rules keep other lists and enabled queues' slots off it.

A command that ends early still walks the rest of its list, page by page
through the pointers, and sends no segment for it. Its last descriptor (the
error or abort descriptor) is sent once the walk is over, so every page of
its list that the walk reached has been cleared by then.

- A command rejected at allocation whose list pointer is qword aligned and
  lies in the window walks its list like a live command and waits for each
  qword that it reads to land. A command rejected because its first list
  page overlaps a live command walks nothing, and only the qwords of that
  page that no other live command holds are cleared.
- An aborted command never waits for a qword, so a disable never waits for
  a list. Its walk reads over the qwords that have not landed and follows
  a next-page pointer that has landed, with the checks above. It ends at a
  pointer that has not landed.
- A walk stops at a next-page pointer that fails its checks. The page that
  such a pointer names is not cleared.

The rest of an aborted list can still be on its way, because a doorbell can
overtake its list by any time. Each qword of the window therefore keeps a
count of the writes that have landed on it less the writes that aborted
lists still owe it, from -2 to 2. A qword reads as written while its count is
above 0. Every accepted write adds one, and a clear sets the count to 0.
When an aborted command releases a list page, each qword of the page that it
held owes one write, so its count goes down by one: a qword that had landed
once is cleared and one that had not becomes owed. A write to an owed qword is the
old list's: its data is written, the qword does not read as written, and
``LANE_DROP_COUNT`` does not change. This holds whichever command holds the
qword, so a later command's list on the same qwords waits for its own
writes, and a second aborted list on qwords that are still owed owes them
once more.

Where an aborted walk ends at a pointer that has not landed, the slice
keeps the number of entries still needed for that page end (one record
for each of the four page ends). The next write to land on that qword while
it does not read as written is the pointer. When it is qword aligned and
inside the window, each qword of the list on the page that it names, from
the named qword to the last one that the list needs there, owes one write as
above. Where that page ends in a pointer, the slice follows it the same way,
at once when it has already landed. A pointer that fails these checks ends
the list.

Until such a pointer has landed and its page owes its writes, a write of the
old list on that page cannot be told from a later list's. While a record
waits, or its page is being made owed, the slice's walks that are not
aborted wait, and a second write to a qword that a live command holds is
counted rather than dropped. A write of the old list that landed before its
page was known is then taken off the count, and a later list's write that
landed after it stays, so the later walk reads its own list.

You must write every list entry again for each command, a retried command,
an unchanged list and a command that the engine will reject included. A
list that is not written again after its release is never read: the walk
stalls and the SQ head stops, until you disable the queue. A stalled walk
holds its context, so with every context of the slice stalled, the slice's
other queues wait too.

A command's list must fit in its window with each page used once, because a
list page is written again only after the last descriptor of the command
that used it. The window's four pages also hold the slots of the slice's
queues, and a list must stay out of the slots of a queue that is enabled or
not yet idle (`Host rules`_), its own included. The largest transfer is
therefore 2,030 pages (8,314,880 bytes, NLB 16,239). It needs ``PRP1`` page
aligned and a queue of two slots as the only queue of the slice in use.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - doorbell before its entry's lanes
     - the entry is fetched once the last lane lands
   * - lane write to a slot that is not in flight
     - accepted, sets the lane-written bit; a second write of a lane
       replaces the data if it lands before the fetch
   * - a lane written twice before its doorbell
     - the entry holds either value, because the doorbell can overtake the
       second write; a write that the entry did not use is dropped and
       counted if it lands before the slot is released; a later one counts
       as a write for the slot's next use
   * - lane write to an in-flight entry slot
     - dropped, adds one to ``LANE_DROP_COUNT`` for each lane; the fetched entry is
       unchanged
   * - lane write and fetch of the same slot meeting in the slice
     - the order is free: the entry holds either value, and a write that the
       entry did not use is dropped and counted
   * - list write after its doorbell, qword not yet written
     - accepted, and the walk goes on once every qword that it reads has
       landed
   * - list write to a held qword already written
     - dropped and counted, except while a late pointer of the slice waits
       (`PRP lists`_), when it is counted on the qword
   * - two commands whose list pages share qwords
     - the later one (by allocation) ends with an error descriptor, and its
       non-shared qwords are cleared
   * - queue disabled with walks stalled
     - every live context of the queue ends with one abort descriptor
       (status 2, SC 08h), its slots and the qwords of its list that have
       landed are cleared, the rest of each list becomes owed, and the
       queue reads idle; a later enable starts from empty
       pointers
   * - list write of an aborted command that lands after the abort
     - taken as owed, neither marked as written nor counted, whichever
       command holds the qword, once for each aborted list that owes the
       qword
   * - write of a later page of an aborted list that lands before the
       pointer that names the page
     - taken off the qword's count when the pointer lands; the slice's
       walks wait until then
   * - queue disabled while a command has failed a check and its error
       descriptor is not yet sent
     - one abort descriptor (SC 08h) and no error descriptor
   * - queue disabled in the cycle after the walker selects a context for
       its next-page claim
     - the context holds the page, clears it as an aborted walk does, and
       ends with one abort descriptor. Release 1.1 holds the page for the
       ended
       context until the context is allocated again, so that writes to the
       page are dropped and a new list there is refused as overlapping.
   * - ring access to a slice whose core is in reset
     - returns at once with the error flag
   * - base or size write to a queue that is not idle
     - refused, error flag, no change

Host rules
----------

The engine relies on these rules. Where the host breaks one, the outcome
for the queues concerned is undefined until they are disabled and idle,
except that a list that you rang and never wrote stays owed for every
queue until you write it or clear its slots (see below). Other queues are
affected only through the contexts that these queues hold, and through a
late pointer of such a list, which holds the slice's walks.
A stalled walk holds its context, so with every context of the slice
stalled, the slice's other queues wait too.

- A queue's slots are written only between the head update that released
  them and the doorbell that hands them over, and a list page only between
  the last descriptor of the command that used it and the doorbell of the
  next command that uses it.
- A list page must not lie in the slots of a queue that is enabled or not
  yet idle.
- Write each lane and each list qword once for each use. A second write may
  or may not reach the engine before the fetch (see above). A list qword
  written twice counts both writes, so after an abort it still reads as
  written until its slots are cleared.
- Before you disable a queue, read ``SQ_STATE`` until its tail equals the
  last tail that you rang and its fetch pointer equals its tail. Writes or
  doorbells to a queue that are still on their way when it is disabled can
  mark a slot of the re-enabled queue as written or move its tail.
- A list page written for a command that the engine never fetched keeps its
  lane-written bits, and a later command that uses it could read the old
  list. The rule above prevents this, since every rung command is fetched
  before the disable and then aborted, which clears its list.
- Write every list that you ring, also for a command that you then
  disable. The qwords of an aborted command's list that never lands stay
  owed, and the next writes to them are taken as that list, whichever
  queue's list they are. A late pointer of it that never lands holds every
  walk of the slice. Before you use those qwords for another list, write
  the rest of the old list, or enable and disable a queue over their slots.
- A qword counts up to two owed writes and two landed ones. Put no third
  list on qwords of two aborted lists whose writes may still be on their
  way.
- Enabling a queue does not clear the lane-written bits of its slots. Clear
  slots that held list data, by enabling and disabling a queue over them,
  before a queue uses them.
- Enable a queue again only after the completion engine has taken every
  head update of the queue that was sent before the disable.

Segment descriptor
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - addr
     - host address of the segment; in error and abort descriptors, the
       status (`Status codes`_)
   * - 111:64
     - slba
     - ``SLBA[47:0]`` of the command
   * - 143:112
     - nsid
     - NSID
   * - 159:144
     - cid
     - CID
   * - 167:160
     - opcode
     - opcode
   * - 179:168
     - length
     - segment bytes less one (0 to 4095); 0 in error and abort descriptors
   * - 180
     - first
     - first descriptor of the command
   * - 181
     - last
     - last descriptor of the command
   * - 183:182
     - status
     - 0 data, 1 error, 2 abort
   * - 188:184
     - sq
     - SQ number, 0 to 31
   * - 191:189
     -
     - 0

Error and abort descriptors have ``last`` set, and ``first`` set when no
earlier descriptor of the command was sent.

Status codes
~~~~~~~~~~~~

Error and abort descriptors carry the NVMe completion status of the command
in their address field, for the back end's firmware to post. Every other
field keeps its meaning, and data descriptors are unchanged.

.. list-table::
   :header-rows: 1

   * - bits of ``addr``
     - field
     - value
   * - 1:0
     -
     - 0
   * - 9:2
     - SC, status code
     - from the check that failed (`Command checks`_, `PRP lists`_), or
       08h (Command Aborted due to SQ Deletion) in an abort descriptor
   * - 12:10
     - SCT, status code type
     - 0, generic command status
   * - 63:13
     -
     - 0

Release 1.1 carries 0 in every bit of ``addr`` of an error or abort
descriptor. Bits 1:0 stay unused because the slice drives
``desc_data[1:0]`` at a constant 0.

Credit link
-----------

``dl_up`` is low while the engine's core is in reset. ``dl_peer_up`` is
low while the back end is in reset. The link is up while both are high. The
engine's credit count is 0 while the link is down, rises by one for each
cycle with ``dl_credit`` high while the link is up, and falls by one with
each descriptor sent. The engine sends only with a credit in hand. A
descriptor that the back end samples at the first edge with ``dl_peer_up``
low meets a back end in reset. From the next edge on, ``dl_valid`` is low
until the engine holds a credit that was granted after the link came up
again. A descriptor that the engine had already loaded for that next edge
is kept and sent on such a credit, so no descriptor is lost while the back
end is up, even when ``dl_peer_up`` is low for a single cycle. A
``dl_credit`` pulse while the link is down is ignored. At most 255 credits
may be outstanding.

The back end must follow this rule: when the link comes up, it discards any
credit return still pending, grants one credit for each free entry of its
queue, and from then on returns one credit for each entry that it removes.
So entries still occupied when the engine was reset are not granted again.

Head-update link
----------------

``hu_valid`` and ``hu_ready`` form a valid/ready pair. The word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - new head of the SQ (entry index)
   * - 20:16
     - SQ number, 0 to 31
   * - 31:21
     - 0

``hu_valid`` is low while the core is in reset.

Register ring
-------------

The ring runs from ``ring_in`` through the top's node (hop 0) and slices 0
to 7 (hops 1 to 8) back to ``ring_out``. The ring master keeps one access
on the ring at a time and sends each word for one ring cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:44
     - hop
     - nodes still to pass; each node passes a word with hop above 0 one
       lower, and takes one with hop 0
   * - 43
     - write
     - 1 write, 0 read
   * - 42
     - done
     - set by the node that took the access; later nodes pass it unchanged
   * - 41
     - error
     - set with done when the access was refused
   * - 40
     -
     - 0
   * - 39:32
     - register
     - register address in the node
   * - 31:0
     - data
     - write data, or read data on return

A node that takes an access carries it into the core domain, waits for it
to complete and then forwards the word with done set, so a word spends a
few ring cycles at its node and one ring cycle at every other node. A word
that returns with done clear named no node. A read of an unknown register,
or a write to a read-only one, returns done and error. An access to a node
whose core is in reset returns at once with done and error, and read data
0. A word sent while the ring is in reset is lost.

Top registers
-------------

Hop 0. Reset values are 0. Bits that the table does not name read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - contents
   * - 00h
     - ``CMB_BASE_LO``
     - RW
     - bits 31:17 of the CMB base; bits 16:0 read 0
   * - 01h
     - ``CMB_BASE_HI``
     - RW
     - bits 63:32 of the CMB base
   * - 02h
     - ``DB_BASE_LO``
     - RW
     - bits 31:10 of the doorbell base; bits 9:0 read 0
   * - 03h
     - ``DB_BASE_HI``
     - RW
     - bits 63:32 of the doorbell base
   * - 04h
     - ``WINDOW_CTRL``
     - RW
     - bit 0 ``cmb`` window on, bit 1 ``doorbell`` window on
   * - 05h
     - ``DROP_COUNT``
     - RO, write clears
     - beats dropped at the ingress, saturating at FFFFh (bits 15:0)
   * - 06h
     - ``LINK_STATUS``
     - RO
     - bits 7:0 credits in hand, bit 8 link up

A credit shows in ``LINK_STATUS`` two cycles after its ``dl_credit`` pulse.

Slice registers
---------------

Slice ``k`` is hop ``k + 1``. ``q`` is the local SQ, 0 to 3. Reset values
are 0, except ``SQ_CTRL.idle``, which reads 1. Bits that the table does not
name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - contents
   * - ``4q + 0``
     - ``SQ_BASE``
     - RW while idle
     - bits 7:0 first slot of the queue
   * - ``4q + 1``
     - ``SQ_SIZE``
     - RW while idle
     - bits 8:0 entries, 2 to 256
   * - ``4q + 2``
     - ``SQ_CTRL``
     - RW
     - bit 0 enable; bit 1 idle (read only)
   * - ``4q + 3``
     - ``SQ_STATE``
     - RO
     - bits 7:0 head, 15:8 tail, 23:16 fetch pointer
   * - 10h
     - ``LANE_DROP_COUNT``
     - RO, write clears
     - lane writes dropped, saturating at FFFFh (bits 15:0)
   * - 11h
     - ``DOORBELL_ERROR_COUNT``
     - RO, write clears
     - invalid doorbells, saturating at FFFFh (bits 15:0)
   * - 12h
     - ``COMMAND_ERROR_COUNT``
     - RO, write clears
     - error descriptors sent, saturating at FFFFh (bits 15:0)
   * - 14h
     - ``LIST_BASE_LO``
     - RW
     - bits 31:14 of this slice's CMB window; bits 13:0 read 0
   * - 15h
     - ``LIST_BASE_HI``
     - RW
     - bits 63:32 of this slice's CMB window

``LIST_BASE`` must be programmed to ``CMB_BASE + 16 KB * k`` before any
command with a PRP list is fetched. A queue is idle when it is disabled and
has no live context and no slot waiting to be cleared.

Writing ``SQ_CTRL.enable`` from 0 to 1 is refused, with the error flag, when
the queue is not idle, ``SQ_SIZE`` is below 2 or above 256,
``SQ_BASE + SQ_SIZE`` exceeds 256, or the queue's slots overlap those of
another queue of the slice that is enabled or not yet idle. Enabling sets
the queue's pointers to 0. Writing it from 1 to 0 disables the queue: every
live context of the queue ends with one abort descriptor, the lane-written
bits of all the queue's slots and of the landed qwords of its contexts'
lists are cleared, the rest of each list becomes owed, the head advances
with one head update for each aborted entry, and the queue then reads
idle. The clear of the queue's slots also clears their owed writes and the
late pointers at page ends in them. Doorbells to
a disabled queue are invalid. Data descriptors of an aborted command that
have already left its slice (up to six, in the top's merge stages) are
still sent, ahead of its abort descriptor.

Resets
------

A reset pin acts two to five cycles of its own clock after it falls and
releases two to five cycles after it rises. The slices act one cycle after
the top. While a domain is in reset no
port behind it takes a transfer: ``hw_ready`` is low and ``dl_up``,
``dl_valid`` and ``hu_valid`` are low in a core reset, and the ring ignores
``ring_in`` and holds ``ring_out_valid`` low in a ring reset.

Core reset alone
   Clears every register of the core domain: the bases, windows, queue
   configuration and pointers, contexts, credit count and counters, and
   every lane-written bit (the CMB macros keep their contents, which then
   count as unwritten). The ring stays up. Accesses to any node return the
   error flag until the core is out of reset and for up to three ring
   cycles after ``hw_ready`` rises. The first beat after
   ``hw_ready`` rises is taken (and dropped, since the windows are off).

Ring reset alone
   Clears the ring nodes' ring-domain state and loses an access in
   progress, which the ring master sends again. Configuration, host traffic
   and descriptors are untouched. A ring word in the first ring cycle after
   the reset ends is taken.

Slice ports
-----------

A slice sees only the top. Every slice input comes from a flop of the top
placed beside the slice's pins, and every slice output leaves a flop inside
the slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - synchronous resets, active low, already synchronized by the top
   * - ``in_valid``
     - in
     - 1
     - write or doorbell for this slice, one per cycle, no ready
   * - ``in_doorbell``
     - in
     - 1
     - 1 doorbell, 0 CMB write
   * - ``in_addr``
     - in
     - 9
     - write: ``{slot, half}``; doorbell: local SQ in bits 1:0
   * - ``in_lanes``
     - in
     - 4
     - write: lanes of the half to write
   * - ``in_data``
     - in
     - 256
     - write data of the half; doorbell: tail in bits 15:0
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - descriptor handshake; ``desc_ready`` comes from a flop of the top
   * - ``desc_data``
     - out
     - 186
     - descriptor bits 185:0 (the top puts the slice number in bits 188:186)
   * - ``head_valid``, ``head_ready``
     - out, in
     - 1
     - head-update handshake
   * - ``head_data``
     - out
     - 18
     - head bits 15:0, local SQ bits 17:16 (the top puts the slice number in
       bits 20:18 of ``hu_data``)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring word to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain 0 ``core_clk``, chain 1 ``ring_clk``

The slice has no identity pins. Its hop count is its place in the ring, and
the top adds the slice number to descriptors and head updates.

Latency and throughput
----------------------

With no contention, a doorbell for an entry that is already written and
needs no list is accepted at edge 0 and its first descriptor is taken at
edge 11. The ingress takes a beat every cycle, and the descriptor link
carries one descriptor every cycle while credits last.
