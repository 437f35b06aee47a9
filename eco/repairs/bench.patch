diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,12 +19,18 @@
 GENERATOR = "model/gen_cases.py"
 CASES = {}
 EXTENSIONS = {}
+ADDED = set()
 
 
-def case(function=None, name=None, contexts=CONTEXTS):
-    """Register a case, by default under its function's name and for the slice's default context count."""
+def case(function=None, name=None, contexts=CONTEXTS, added=False):
+    """Register a case, by default under its function's name and for the slice's default context count.
+
+    A case that release 1.2 adds (added) has no release 1.1 counterpart, so --base leaves it out.
+    """
     def register(function):
         CASES[name or function.__name__] = (function, contexts)
+        if added:
+            ADDED.add(name or function.__name__)
         return function
     return register(function) if function else register
 
@@ -1562,7 +1568,11 @@
             list_command(run, sq, index, 6, 1400, doorbell=False)
         else:
             pages, low, prp2, fields, code = item
-            expected.append((failing_entry(run, sq, index, pages, low=low, prp2=prp2, **fields), code))
+            entry = failing_entry(run, sq, index, pages, low=low, prp2=prp2, **fields)
+            expected.append((entry, code))
+            if prp2 == run.cmb_pointer(3, 1600):
+                # A rejected command walks a list that is aligned, in the window and free, so it is written
+                run.write_qwords(3, 1600, run.list_values(entry.pages() - 1))
     run.doorbell(sq, (first + len(sequence)) % queue.size)
     for entry, code in expected:
         expect_end(run, entry, STATUS_ERROR, code)
@@ -1574,15 +1584,408 @@
     read_counters(run, slices=[3])
 
 
+# Release 1.2: repairs
+
+def chained_list(run, slice_index, start, values, follows):
+    """The writes of a list from start, as (qword, values) a page: where more entries are left than the
+    page holds, its last qword points to the next qword of follows."""
+    writes = []
+    here = start
+    rest = list(values)
+    follows = list(follows)
+    while len(rest) > PAGE_QWORDS - here % PAGE_QWORDS:
+        room = PAGE_QWORDS - here % PAGE_QWORDS
+        writes.append((here, rest[:room - 1] + [run.cmb_pointer(slice_index, follows[0])]))
+        rest = rest[room - 1:]
+        here = follows.pop(0)
+    writes.append((here, rest))
+    return writes
+
+
+# Entry checks that the command of queue A fails, and their codes; "low" sets PRP1's bits 1:0
+LIST_END_REJECTIONS = [(dict(opcode=0x00), SC_NOT_HANDLED), (dict(opcode=0x7E), SC_NOT_HANDLED),
+                       (dict(fuse=1), SC_INVALID_FIELD), (dict(psdt=2), SC_INVALID_FIELD),
+                       (dict(slba=1 << 50), SC_LBA_OUT_OF_RANGE), (dict(low=2), SC_PRP_OFFSET_INVALID)]
+LIST_END_SETUPS = "abcdef"
+LIST_END_TRIES = 4
+LIST_END_FILL = 7
+OPCODE_COMPARE = 0x05
+
+
+@case(added=True)
+def list_end(run):
+    """A command that ends early walks the rest of its list, so a later list on its qwords reads its own entries.
+
+    Slice 0 runs queue A (SQ 0, slots 0 to 7) and queue B (SQ 1, slots 8 to 15), with every list at
+    qword 512 or above. Each try ends a command of A, waits for its last descriptor and head update,
+    and then writes B's entry, rings B and writes B's list 40 cycles after the doorbell, on qwords that
+    A's list used:
+
+    a. A is a data command whose list starts n entries before qword 1023 (n from 24 to 60) and goes on
+       at qword 1024 through the pointer in qword 1023, with 8 to 40 entries there. The back end holds,
+       filled by seven two-page commands of B up to two credits, so A's walk stops on the first page,
+       and queue A is disabled: one abort (SC 08h). B's list starts at qword 1024.
+    b. The same list for a Compare (opcode 05h), rejected at allocation (SC 00h). B's list starts at
+       qword 1024.
+    c. A Compare with a one-page list of 6 to 40 entries that lands 30 cycles after its doorbell,
+       after the rejection. B's list starts where A's did.
+    d. A's list is one page and lands 40 cycles after A's doorbell, after A failed a random check
+    e. A's list runs over two or three pages through their pointers and lands before A's doorbell;
+       B's list lies on one of A's later pages
+    f. A's list runs from page 1 through its pointer into page 2, which has landed up to a half;
+       A waits there and queue A is disabled, so A ends with one abort; B's list lies on the landed part
+
+    B's segments must carry B's entries, and LANE_DROP_COUNT must stay 0.
+    """
+    run.configure(slices=[0])
+    list_end_tries(run, LIST_END_SETUPS)
+
+
+@extends(disable)
+def ended_lists(run):
+    """The tries of list_end in slice 0, which the case leaves unused."""
+    run.phase("lists of ended commands")
+    base = run.cmb_base
+    run.write(1, REG_LIST_BASE_LO, base & 0xFFFFFFFF)
+    run.write(1, REG_LIST_BASE_HI, base >> 32)
+    list_end_tries(run, LIST_END_SETUPS)
+
+
+def list_end_tries(run, setups):
+    """LIST_END_TRIES rounds of the setups of list_end that setups names, each with values of its own."""
+    run.setup_queue(0, 0, 8)
+    run.setup_queue(1, 8, 8)
+    run.completion(COMPLETION_RANDOM)
+    steps = {"a": list_end_abort, "b": list_end_compare, "c": list_end_late_compare,
+             "d": list_end_late_list, "e": list_end_pages, "f": list_end_landed}
+    for number in range(LIST_END_TRIES):
+        for setup in setups:
+            steps[setup](run, number)
+    read_counters(run, slices=[0])
+
+
+def list_end_reject(run, n, start):
+    """Write A's entry, with n list entries from qword start, failing a random check; return it and its code."""
+    fields, code = run.rng.choice(LIST_END_REJECTIONS)
+    fields = dict(fields)
+    low = fields.pop("low", 0)
+    entry = failing_entry(run, 0, run.queue(0).tail, n + 1, low=low, prp2=run.cmb_pointer(0, start), **fields)
+    return entry, code
+
+
+def list_end_ring(run, sq):
+    queue = run.queue(sq)
+    run.doorbell(sq, (queue.tail + 1) % queue.size)
+
+
+def list_end_second(run, first, last, at_first=False):
+    """B's data command, m list entries on qwords first to last - 1, from first or from a random place;
+    the list lands 40 cycles after the doorbell."""
+    m = run.rng.randrange(2, min(last - first, 40) + 1)
+    start = first if at_first else run.rng.randrange(first, last - m + 1)
+    entry = data_command(run, m + 1)
+    entry.prp2 = run.cmb_pointer(0, start)
+    run.write_entry(1, run.queue(1).tail, entry)
+    list_end_ring(run, 1)
+    run.wait(40)
+    run.write_qwords(0, start, run.list_values(m))
+    run.sync()
+    run.read(1, REG_LANE_DROP_COUNT)
+
+
+def list_end_two_pages(run, **fields):
+    """Write A's entry and its list, which ends in qword 1023 with a pointer to qword 1024; return the
+    entry and the number of list entries on the second page."""
+    first_count = run.rng.randrange(24, 61)
+    second_count = run.rng.randrange(8, 41)
+    start = 2 * PAGE_QWORDS - 1 - first_count
+    entry = data_command(run, 1 + first_count + second_count, **fields)
+    entry.prp2 = run.cmb_pointer(0, start)
+    run.write_entry(0, run.queue(0).tail, entry)
+    values = run.list_values(first_count + second_count)
+    for qword, page_values in chained_list(run, 0, start, values, [2 * PAGE_QWORDS]):
+        run.write_qwords(0, qword, page_values)
+    return entry, second_count
+
+
+def list_end_abort(run, number):
+    """Setup a of list_end: the back end holds while A walks its first page, and queue A is disabled."""
+    run.phase(f"a {number}: abort held by credits")
+    entry, second_count = list_end_two_pages(run)
+
+    # Fill the held back end with 14 descriptors of B, leaving the engine two credits
+    # With all 16 in hand, a walk with 24 entries on its first page reaches the pointer before it stops.
+    run.backend(BACKEND_HOLD)
+    for _ in range(LIST_END_FILL):
+        plain_command(run, 1, run.queue(1).tail, 2)
+    run.sync()
+    run.stall_data(True)
+    list_end_ring(run, 0)
+
+    # Disable with the walk held, then let the credits come back
+    queue = run.queue(0)
+    run.poll(1, queue_reg(0, REG_SQ_STATE), 0xFFFF00, (queue.fetch << 16) | (queue.tail << 8), sync=False)
+    run.write(1, queue_reg(0, REG_SQ_CTRL), 0, sync=False)
+    run.backend(BACKEND_DRAIN)
+    run.stall_data(False)
+    run.poll(1, queue_reg(0, REG_SQ_CTRL), 3, 2)
+    expect_end(run, entry, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
+    run.enable_queue(0)
+    list_end_second(run, 2 * PAGE_QWORDS, 2 * PAGE_QWORDS + second_count, at_first=True)
+
+
+def list_end_compare(run, number):
+    """Setup b of list_end: A is a Compare over the list of setup a, rejected at allocation."""
+    run.phase(f"b {number}: Compare over two pages")
+    entry, second_count = list_end_two_pages(run, opcode=OPCODE_COMPARE)
+    list_end_ring(run, 0)
+    expect_end(run, entry, STATUS_ERROR, SC_NOT_HANDLED)
+    run.sync()
+    list_end_second(run, 2 * PAGE_QWORDS, 2 * PAGE_QWORDS + second_count, at_first=True)
+
+
+def list_end_late_compare(run, number):
+    """Setup c of list_end: A is a Compare whose one-page list lands 30 cycles after its doorbell."""
+    run.phase(f"c {number}: Compare, list after bell")
+    count = run.rng.randrange(6, 41)
+    page = run.rng.randrange(1, 4)
+    start = page * PAGE_QWORDS + run.rng.randrange(0, PAGE_QWORDS - count + 1)
+    entry = data_command(run, 1 + count, opcode=OPCODE_COMPARE)
+    entry.prp2 = run.cmb_pointer(0, start)
+    run.write_entry(0, run.queue(0).tail, entry)
+    list_end_ring(run, 0)
+    run.wait(30)
+    run.write_qwords(0, start, run.list_values(count))
+    expect_end(run, entry, STATUS_ERROR, SC_NOT_HANDLED)
+    run.sync()
+    list_end_second(run, start, start + count, at_first=True)
+
+
+def list_end_late_list(run, number):
+    """Setup d of list_end: A's list is one page and lands 40 cycles after A's doorbell."""
+    run.phase(f"d {number}: list after rejection")
+    n = run.rng.randrange(2, 120)
+    page = run.rng.randrange(1, 4)
+    start = page * PAGE_QWORDS + run.rng.randrange(0, PAGE_QWORDS - n + 1)
+    entry, code = list_end_reject(run, n, start)
+    list_end_ring(run, 0)
+    run.wait(40)
+    run.write_qwords(0, start, run.list_values(n))
+    expect_end(run, entry, STATUS_ERROR, code)
+    run.sync()
+    list_end_second(run, start, start + n)
+
+
+def list_end_pages(run, number):
+    """Setup e of list_end: A's list runs over two or three pages and lands before A's doorbell."""
+    run.phase(f"e {number}: list over pages")
+    pages = run.rng.choice((2, 3))
+    counts = [run.rng.randrange(1, 60)] + [run.rng.randrange(2, 60) for _ in range(pages - 1)]
+    # Every page but the last ends in its pointer; the last page is page 2 or 3
+    starts = [2 * PAGE_QWORDS - counts[0] - 1]
+    if pages == 3:
+        starts.append(3 * PAGE_QWORDS - counts[1] - 1)
+    last_page = 3 if pages == 3 else run.rng.choice((2, 3))
+    starts.append(run.rng.randrange(last_page * PAGE_QWORDS, (last_page + 1) * PAGE_QWORDS - counts[-1] + 1))
+    n = sum(counts)
+    entry, code = list_end_reject(run, n, starts[0])
+    for qword, values in chained_list(run, 0, starts[0], run.list_values(n), starts[1:]):
+        run.write_qwords(0, qword, values)
+    list_end_ring(run, 0)
+    expect_end(run, entry, STATUS_ERROR, code)
+    run.sync()
+    later = run.rng.randrange(1, pages)
+    list_end_second(run, starts[later], starts[later] + counts[later])
+
+
+def list_end_landed(run, number):
+    """Setup f of list_end: A waits on page 2 of its list, landed up to a half, and queue A is disabled."""
+    run.phase(f"f {number}: abort on page 2")
+    first_count = run.rng.randrange(1, 40)
+    landed = 4 * run.rng.randrange(1, 8)
+    rest = landed + run.rng.randrange(1, 40)
+    follow = 4 * run.rng.randrange(2 * PAGE_QWORDS // 4, (3 * PAGE_QWORDS - rest) // 4)
+    start = 2 * PAGE_QWORDS - first_count - 1
+    entry, _ = list_end_reject(run, first_count + rest, start)
+    values = run.list_values(first_count + rest)
+    (first_page, first_values), (_, second_values) = chained_list(run, 0, start, values, [follow])
+    run.write_qwords(0, first_page, first_values)
+    run.write_qwords(0, follow, second_values[:landed])
+    list_end_ring(run, 0)
+    run.sync()
+    run.read(1, queue_reg(0, REG_SQ_STATE))
+    run.disable_queue(0)
+    expect_end(run, entry, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
+    run.enable_queue(0)
+    list_end_second(run, follow, follow + landed)
+
+
+# Back-end resets of one cycle, then at the points where earlier cycles are spent, and a few longer
+LINK_BLIP_DELAYS = (30, 17, 2, 45, 0, 23, 1, 60, 5, 3)
+
+
+@case(added=True)
+def link_blip(run):
+    """dl_peer_up low for a single cycle while one-page commands stream and descriptors leave every cycle.
+
+    Every slice rings 60 one-page commands of one queue together, and the back end drains an entry a
+    cycle, so that the engine holds credits and sends in every cycle. The back end then drops
+    dl_peer_up for one cycle at several points, some while it still grants the credits of the cycle
+    before. A descriptor loaded as the link went down must wait for a credit granted since the link
+    came up, and none may be lost. The rounds after run the same with a random back end, and with
+    resets of two and three cycles.
+    """
+    run.configure(slices=[])
+    link_blips(run, [(4 * k + k % 4, 64 * (k % 4)) for k in range(SLICES)])
+
+
+@extends(backend_reset)
+def backend_blips(run):
+    """The rounds of link_blip in a queue of every slice that the case leaves unused, at slots 192 on."""
+    run.phase("one-cycle back-end resets")
+    link_blips(run, [(4 * k + (k // 2) % 4, 192) for k in range(SLICES)])
+
+
+def link_blips(run, queues):
+    """The rounds of link_blip in the queues given as (SQ, first slot), 64 slots each."""
+    size = 64
+    sqs = [sq for sq, _ in queues]
+    for sq, base in queues:
+        run.setup_queue(sq, base, size)
+    rounds = [(BACKEND_DRAIN, (1,)), (BACKEND_RANDOM, (1,)), (BACKEND_DRAIN, (1, 2, 3))]
+    for number, (mode, lengths) in enumerate(rounds):
+        run.phase(f"round {number}")
+        run.backend(mode)
+        for sq in sqs:
+            queue = run.queue(sq)
+            for step in range(60):
+                plain_command(run, sq, (queue.tail + step) % size, 1, doorbell=False)
+        run.sync()
+        for sq in sqs:
+            queue = run.queue(sq)
+            run.doorbell(sq, (queue.tail + 60) % size)
+        for position, delay in enumerate(LINK_BLIP_DELAYS):
+            run.arm_reset(RESET_PEER, delay=delay, length=lengths[position % len(lengths)])
+        run.wait_reset()
+        run.sync()
+        run.backend(BACKEND_DRAIN)
+        run.wait(100)
+        run.read(0, REG_LINK_STATUS)
+        run.check_credits(16)
+    read_counters(run)
+
+
+# Byte enables of doorbells with lane 0 complete and lane 1, 2 or 3 partly enabled
+DOORBELL_PARTIAL_LANES = (0x0000_39FF, 0x0000_01FF, 0x0000_FEFF, 0x0080_FFFF, 0x00F0_00FF, 0x7F00_00FF,
+                          0x80FF_FFFF, 0x01FF_39FF)
+
+
+@case(added=True)
+def doorbell_lanes(run):
+    """Doorbell beats to an enabled queue whose lane 0 is complete and another lane partly enabled.
+
+    Each is dropped at the ingress: the tail stays, DROP_COUNT counts it and DOORBELL_ERROR_COUNT does
+    not. The entries are written before, so that a doorbell taken by mistake would fetch them. Doorbells
+    with lanes 1 to 3 fully enabled or not enabled then move the tail.
+    """
+    run.configure(slices=[])
+    doorbell_partial_lanes(run, (8, 21, 31))
+
+
+@extends(errors)
+def doorbell_lanes_after_errors(run):
+    """The doorbells of doorbell_lanes, in queues of slices 2, 5 and 7 that the case leaves idle."""
+    run.phase("doorbells with partial lanes")
+    doorbell_partial_lanes(run, (8, 21, 31))
+
+
+def doorbell_partial_lanes(run, sqs):
+    """The doorbells of doorbell_lanes in each of sqs, 16 slots from slot 16 * (SQ mod 4)."""
+    for sq in sqs:
+        run.setup_queue(sq, 16 * (sq % 4), 16)
+    for sq in sqs:
+        run.phase(f"SQ {sq}")
+        for index in range(4):
+            plain_command(run, sq, index, run.rng.choice((1, 2)), doorbell=False)
+        run.sync()
+        for byte_enables in DOORBELL_PARTIAL_LANES:
+            run.doorbell(sq, 4, byte_enables=byte_enables, extra=run.rng.randrange(1 << 48))
+        run.quiet(100)
+        run.read(hop_of(sq), queue_reg(sq, REG_SQ_STATE))
+        run.read(0, REG_DROP_COUNT)
+        run.read(hop_of(sq), REG_DOORBELL_ERROR_COUNT)
+        run.doorbell(sq, 2, byte_enables=0xFFFF_FFFF, extra=run.rng.randrange(1 << 48))
+        run.doorbell(sq, 4, byte_enables=0x0000_FFFF)
+        run.sync()
+        run.read(hop_of(sq), queue_reg(sq, REG_SQ_STATE))
+        run.read(0, REG_DROP_COUNT)
+    read_counters(run)
+
+
+@extends(errors)
+def pointer_faults_after_errors(run):
+    """Next-page pointers of slice 7 that fail one check each, after some segments were sent.
+
+    A walk of SQ 28 waits on its unwritten list at qwords 1300 to 1319 to be the live command. Each
+    command of SQ 29 has one to eleven entries at the end of page 3, its pointer in qword 2047 and two
+    to forty entries left for the page that the pointer names. Pointers outside the window or over
+    the live page give SC 02h, and misaligned ones in the window give SC 13h. The free pointers name
+    qword 700, which nothing writes, so a pointer taken by mistake stalls the walk there.
+    """
+    run.phase("pointer faults in slice 7")
+    held = 1300
+    held_count = 20
+    free = 700
+    _, stalled_values = list_command(run, 28, run.queue(28).tail, held_count + 1, held, write_list=False)
+    run.sync()
+
+    # Pointer of each command, from the entries left for its next page, and the code expected
+    faults = [
+        (lambda rest: run.cmb_pointer(6, free), SC_INVALID_FIELD),
+        (lambda rest: run.cmb_pointer(7, free) + 16384, SC_INVALID_FIELD),
+        (lambda rest: run.cmb_pointer(7, free) ^ (1 << 63), SC_INVALID_FIELD),
+        (lambda rest: (run.host_page() & ~0x3FFF) | (free * 8), SC_INVALID_FIELD),
+        (lambda rest: run.cmb_pointer(7, held + 4), SC_INVALID_FIELD),
+        (lambda rest: run.cmb_pointer(7, held - rest + 1), SC_INVALID_FIELD),
+        (lambda rest: run.cmb_pointer(7, held + held_count - 1), SC_INVALID_FIELD),
+        (lambda rest: run.cmb_pointer(7, free) + 4, SC_PRP_OFFSET_INVALID),
+        (lambda rest: run.cmb_pointer(7, free) + 2, SC_PRP_OFFSET_INVALID),
+        (lambda rest: run.cmb_pointer(7, free) + 1, SC_PRP_OFFSET_INVALID),
+    ]
+    sq = 29
+    for pointer_of, code in faults:
+        count = run.rng.randrange(1, 12)
+        rest = run.rng.randrange(2, 41)
+        start = 4 * PAGE_QWORDS - 1 - count
+        bad = data_command(run, 1 + count + rest, offset=run.rng.choice((0, 0x200, 0x804)))
+        bad.prp2 = run.cmb_pointer(7, start)
+        queue = run.queue(sq)
+        run.write_entry(sq, queue.tail, bad)
+        run.write_qwords(7, start, run.list_values(count) + [pointer_of(rest)])
+        run.doorbell(sq, (queue.tail + 1) % queue.size)
+        expect_end(run, bad, STATUS_ERROR, code)
+        sent = sum(1 for descriptor in run.engine.epoch_descriptors() if descriptor.cid == bad.cid)
+        if sent != count + 2:
+            raise AssertionError(f"{run.name}: command {bad.cid:#x} sends {sent} descriptors, expected "
+                                 f"{count + 1} segments and its error")
+        run.sync()
+
+    # Land the held list
+    run.write_qwords(7, held, stalled_values)
+    run.sync()
+    read_counters(run, slices=[7])
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the bench's cases from the reference model.")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
     parser.add_argument("--contexts", type=int, help="model every case with this many contexts per slice")
-    parser.add_argument("--base", action="store_true", help="leave out the scenarios that release 1.2 adds to the cases")
+    parser.add_argument("--base", action="store_true",
+                        help="leave out the scenarios that release 1.2 adds to the cases, and the cases that it adds")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     arguments = parser.parse_args()
     os.makedirs(arguments.out, exist_ok=True)
-    for name in arguments.names or CASES:
+    for name in arguments.names or [name for name in CASES if not (arguments.base and name in ADDED)]:
         function, contexts = CASES[name]
         run = Case(name, seed=sum(map(ord, name)), contexts=arguments.contexts or contexts)
         run.phase(f"case {name}")
diff -ruN a/model/sqe_model.py b/model/sqe_model.py
--- a/model/sqe_model.py
+++ b/model/sqe_model.py
@@ -201,6 +201,8 @@
     entries_left: int = 0
     ended: bool = False
     waiting_error: int = None
+    failed: int = None
+    list_over: bool = False
 
     def held_qwords(self):
         if self.held is None:
@@ -336,31 +338,38 @@
         sq = self.index * QUEUES_PER_SLICE + local
         command = Command(local=local, sq=sq, slot=slot, entry=entry, segments=entry.segment_lengths())
         code = self.entry_check(entry)
+        walks = False
         if entry.needs_list():
             qword = self.window_qword(entry.prp2)
             if qword is None and code is None:
                 code = SC_INVALID_FIELD
             if qword is not None:
                 first, last, pointer = list_page_range(qword, entry.pages() - 1)
-                if self.range_is_live(first, last) and code is None:
+                overlap = self.range_is_live(first, last)
+                if overlap and code is None:
                     code = SC_INVALID_FIELD
                 command.held = (first, last)
                 command.walk_qword = first
                 command.pointer_qword = last if pointer else None
                 command.entries_left = entry.pages() - 1
+                walks = not overlap and not entry.prp2 & 7
         self.contexts.append(command)
         self.engine.notify("allocated", self.index, command)
-        if code is not None:
+        if code is not None and walks:
+            # A rejected command whose list is aligned, in the window and free walks it first
+            command.failed = code
+        elif code is not None:
+            command.list_over = True
             self.fail(command, code)
 
-    def emit(self, command, addr, length, last, status):
+    def emit(self, command, addr, length, last, status, cuttable=False):
         entry = command.entry
         descriptor = Descriptor(addr=addr, slba=entry.slba, nsid=entry.nsid, cid=entry.cid, opcode=entry.opcode,
                                 length=length, first=command.sent == 0, last=last, status=status, sq=command.sq)
         command.sent += 1
         if status == STATUS_ERROR:
             self.command_error_count = saturating_increment(self.command_error_count)
-        self.engine.record_descriptor(descriptor)
+        self.engine.record_descriptor(descriptor, cuttable)
 
     def finish_with(self, command, status, code):
         """End a command with one error or abort descriptor that carries the status code."""
@@ -405,6 +414,12 @@
         """Send what the command can send now; return whether anything happened."""
         progress = False
         while not command.ended and command.waiting_error is None:
+            if command.failed is not None:
+                before = (command.walk_qword, command.entries_left, command.held)
+                if self.walk_list_out(command):
+                    self.fail(command, command.failed)
+                    return True
+                return progress or before != (command.walk_qword, command.entries_left, command.held)
             index = command.next_segment
             last = index == len(command.segments) - 1
             length = command.segments[index] - 1
@@ -414,44 +429,71 @@
                 if not self.written[qword]:
                     return progress
                 if qword == command.pointer_qword:
-                    self.follow_pointer(command)
+                    if self.engine.data_stalled:
+                        return progress
+                    code = self.follow_pointer(command)
+                    if code is not None:
+                        self.fail(command, code)
                     progress = True
                     continue
                 address = self.memory[qword] & ~(PAGE_BYTES - 1) & MASK64
                 command.walk_qword += 1
                 command.entries_left -= 1
+            if last and self.engine.data_stalled:
+                return progress
             command.next_segment += 1
             progress = True
             if last:
                 self.emit(command, address, length, True, STATUS_DATA)
                 self.end(command)
             else:
-                self.emit(command, address, length, False, STATUS_DATA)
+                self.emit(command, address, length, False, STATUS_DATA, cuttable=self.engine.data_stalled)
         return progress
 
     def follow_pointer(self, command):
-        """Claim the page that the pointer names, or end the command with an error.
+        """Claim the page that the pointer names; return None, or the status code of a pointer that fails.
 
         A pointer that is not qword aligned gives SC 13h wherever it points; an aligned one outside
-        the window, or whose page overlaps a live command, gives SC 02h.
+        the window, or whose page overlaps a live command, gives SC 02h. The walk ends at a pointer
+        that fails, and the page that it names is not cleared.
         """
         pointer = self.memory[command.walk_qword]
         qword = self.window_qword(pointer)
         if pointer & 7:
-            self.fail(command, SC_PRP_OFFSET_INVALID)
-            return
+            command.list_over = True
+            return SC_PRP_OFFSET_INVALID
         ok = qword is not None
         if ok:
             first, last, has_pointer = list_page_range(qword, command.entries_left)
             ok = not self.range_is_live(first, last, exclude=command)
         if not ok:
-            self.fail(command, SC_INVALID_FIELD)
-            return
+            command.list_over = True
+            return SC_INVALID_FIELD
         self.clear_qwords(command.held_qwords(), command)
         command.held = (first, last)
         command.walk_qword = first
         command.pointer_qword = last if has_pointer else None
         self.engine.notify("allocated", self.index, command)
+        return None
+
+    def walk_list_out(self, command):
+        """Walk the rest of a list that an ended command no longer sends; return whether the walk is over.
+
+        The walk reads each entry and follows each next-page pointer, so that every page of the list is
+        cleared as the context leaves it. It waits at a qword that has not landed (an aborted command
+        stops there instead), and ends at a pointer that fails its checks, keeping the first cause.
+        """
+        while not command.list_over and command.entries_left > 0:
+            qword = command.walk_qword
+            if not self.written[qword]:
+                return False
+            if qword == command.pointer_qword:
+                self.follow_pointer(command)
+                continue
+            command.walk_qword += 1
+            command.entries_left -= 1
+        command.list_over = True
+        return True
 
     def advance_head(self, local):
         queue = self.queues[local]
@@ -493,11 +535,13 @@
 
         A command whose error descriptor is still waiting gives the abort alone. The model takes the
         disable between two steps of a walk, so a command never holds a page past its abort: release
-        1.2 gives the same where the disable meets a next-page claim.
+        1.2 gives the same where the disable meets a next-page claim. An aborted command first walks
+        what has landed of the rest of its list, up to the first qword that has not.
         """
         queue = self.queues[local]
         queue.enabled = False
         for command in [command for command in self.contexts if command.local == local]:
+            self.walk_list_out(command)
             self.finish_with(command, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
         for slot in queue.slots():
             if not self.in_flight[slot]:
@@ -637,6 +681,8 @@
         self.heads = []
         self.in_reset = False
         self.descriptors_held = False
+        self.data_stalled = False
+        self.cuttable = set()
         self.observer = None
         self._reset_registers()
         self.link.set_engine_up(True)
@@ -654,14 +700,17 @@
         if self.observer is not None:
             getattr(self.observer, event)(slice_index, command)
 
-    def record_descriptor(self, descriptor):
+    def record_descriptor(self, descriptor, cuttable=False):
+        if cuttable:
+            self.cuttable.add(len(self.descriptors))
         self.descriptors.append((self.epoch, descriptor))
 
     def hold_descriptors(self, held):
         """Whether the back end holds descriptors back, full and with no credit to return.
 
         While it does, a command that fails a check keeps its context and its error descriptor waits.
-        Data descriptors are not held back, so the cases disable no queue with data still to send.
+        Data descriptors are not held back here; a case that disables a queue with data still to send
+        uses stall_data.
         """
         self.descriptors_held = held
         if not held:
@@ -669,6 +718,22 @@
                 one.send_waiting_errors()
                 one.settle()
 
+    def stall_data(self, stalled):
+        """Whether the back end returns no credit while walks have data to send.
+
+        The engine then sends on the credits that it holds until its buffers fill, and the model cannot
+        tell how far each walk got. While stalled, a walk gives the data descriptors of its list page as
+        ones that an abort may cut, and stops at the page's pointer and before its last segment. An abort
+        meanwhile ends the command after any prefix of them; the case must give the back end fewer credits
+        than the page has entries. Released, the walks go on and their descriptors count in full.
+        """
+        self.data_stalled = stalled
+        if not stalled:
+            live = {command.entry.cid for one in self.slices for command in one.contexts}
+            self.cuttable = {index for index in self.cuttable if self.descriptors[index][1].cid not in live}
+            for one in self.slices:
+                one.settle()
+
     def record_head(self, sq, head):
         self.heads.append((self.epoch, sq, head))
 
@@ -697,8 +762,9 @@
         lane_enables = [(byte_enables >> (8 * lane)) & 0xFF for lane in range(4)]
         doorbell_hit = bool(self.window_ctrl & 2) and (address >> 10) == (self.db_base >> 10)
         cmb_hit = bool(self.window_ctrl & 1) and (address >> 17) == (self.cmb_base >> 17)
+        partial = any(enables not in (0, 0xFF) for enables in lane_enables)
         if doorbell_hit:
-            if lane_enables[0] != 0xFF:
+            if lane_enables[0] != 0xFF or partial:
                 kind = "drop"
             else:
                 sq = (address >> 5) & 31
@@ -707,7 +773,7 @@
                 self.slices[slice_index].settle()
                 return "doorbell"
         elif cmb_hit:
-            if any(enables not in (0, 0xFF) for enables in lane_enables):
+            if partial:
                 kind = "drop"
             else:
                 lanes = sum(1 << lane for lane in range(4) if lane_enables[lane] == 0xFF)
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -152,7 +152,7 @@
 
     def sync(self):
         """Wait until every descriptor and head update that the model has given so far has arrived."""
-        if self.engine.descriptors_held:
+        if self.engine.descriptors_held or self.engine.data_stalled:
             raise AssertionError(f"{self.name}: no wait for the model's descriptors while the back end holds them")
         self.check_stalls()
         descriptors, heads = self.totals()
@@ -308,9 +308,10 @@
     def write(self, hop, reg, data, **options):
         return self.ring(hop, True, reg, data, **options)
 
-    def poll(self, hop, reg, mask, value, tries=60):
+    def poll(self, hop, reg, mask, value, tries=60, sync=True):
         """Read until the masked value matches, which the model must already read."""
-        self.sync()
+        if sync:
+            self.sync()
         result = self.engine.ring_access(hop, False, reg)
         if (result.data & mask) != value:
             raise AssertionError(f"{self.name}: the model never reads {value:#x} at hop {hop} reg {reg:#x}")
@@ -428,6 +429,10 @@
         """
         self.engine.hold_descriptors(held)
 
+    def stall_data(self, stalled):
+        """Tell the model whether the back end, held, has stopped the walks (Engine.stall_data)."""
+        self.engine.stall_data(stalled)
+
     def completion(self, mode):
         if mode == COMPLETION_HOLD and self.heads_held_at is None:
             self.heads_held_at = sum(self.waited_heads)
@@ -497,12 +502,13 @@
         header = f"// Generated by {generator} ({self.name}); do not edit.\n"
         stimulus = [header] + [f"{code:02x}{a:06x}{b:08x}{c:016x}{d:064x}\n" for code, a, b, c, d in self.ops]
         by_command = {}
-        for epoch, descriptor in self.engine.descriptors:
-            by_command.setdefault((epoch, descriptor.cid), []).append(descriptor)
+        for index, (epoch, descriptor) in enumerate(self.engine.descriptors):
+            by_command.setdefault((epoch, descriptor.cid), []).append((descriptor, index in self.engine.cuttable))
+        # Bit 247 marks a descriptor that an abort may cut
         descriptors = [header]
         for (epoch, _), group in by_command.items():
-            for descriptor in group:
-                descriptors.append(f"{0x80 | epoch:02x}{0:014x}{descriptor.pack():048x}\n")
+            for descriptor, cuttable in group:
+                descriptors.append(f"{0x80 | epoch:02x}{int(cuttable) << 55:014x}{descriptor.pack():048x}\n")
         heads = [header]
         for sq in range(SQ_COUNT):
             for epoch, one, head in self.engine.heads:
diff -ruN a/tb/sqe_tb.sv b/tb/sqe_tb.sv
--- a/tb/sqe_tb.sv
+++ b/tb/sqe_tb.sv
@@ -324,8 +324,6 @@
   int engine_credits;
   int link_up_edges;
   logic link_was_up;
-  logic link_was_up_earlier;
-  int grace_credits;
   logic ready_before_fall;
   int completion_mode;
   logic [31:0] lfsr;
@@ -364,8 +362,6 @@
     engine_credits = 0;
     link_up_edges = 0;
     link_was_up = 1'b0;
-    link_was_up_earlier = 1'b0;
-    grace_credits = 0;
     ready_before_fall = 1'b0;
     completion_mode = COMPLETION_READY;
     lfsr = 32'h1ace_b00c;
@@ -422,21 +418,19 @@
     $display("cycle %0d: core reset taken, epoch %0d", cycle, epoch);
   endtask
 
-  task automatic check_descriptor();
+  task automatic check_descriptor(input logic link_up);
     int cid;
     int index;
     logic [191:0] expected;
     cid = int'(dl_data[159:144]);
     if (verbose) $display("cycle %0d: descriptor %h", cycle, dl_data);
-    if (!link_was_up && !link_was_up_earlier) begin
-      fail($sformatf("dl_valid in the second cycle after the link went down (dl_up %b, dl_peer_up %b)", dl_up, dl_peer_up));
+    if (!link_up && !link_was_up) begin
+      fail($sformatf("dl_valid at the second edge or later with the link down (dl_up %b, dl_peer_up %b)", dl_up, dl_peer_up));
     end
     if (engine_credits > 0) begin
       engine_credits--;
-    end else if (grace_credits > 0) begin
-      grace_credits--;
     end else begin
-      fail("descriptor sent without a credit");
+      fail("descriptor sent without a credit granted since the link came up");
     end
     if (dl_peer_up) begin
       if (backend_count >= BACKEND_DEPTH) begin
@@ -453,6 +447,15 @@
       fail($sformatf("extra descriptor of command %04h: %h", cid, dl_data));
     end else begin
       index = command_first[cid] + command_got[cid];
+
+      // Skip the data that an abort cut off, where the case marks it so (bit 247)
+      if (dl_data[183:182] == 2'd2) begin
+        while (expected_descriptor[index][247] && command_got[cid] < command_count[cid] - 1) begin
+          command_got[cid]++;
+          descriptors_got++;
+          index++;
+        end
+      end
       expected = expected_descriptor[index][191:0];
       if (dl_data !== expected) begin
         fail($sformatf("descriptor %0d of command %04h: got %h expected %h", command_got[cid], cid, dl_data, expected));
@@ -562,28 +565,31 @@
       end
       if (core_rst_n) ready_before_fall = hw_ready;
 
-      // Score descriptors and count the engine's credits. In the first cycle after the link goes
-      // down a descriptor may still come, on a credit held before.
+      // The back end grants its free entries at link-up, before it counts a descriptor of the same cycle
       link_up = dl_up && dl_peer_up;
-      if (dl_valid) check_descriptor();
+      link_up_edges = link_up ? link_up_edges + 1 : 0;
+      if (!dl_peer_up) begin
+        backend_count = 0;
+        backend_pending = 0;
+      end else if (link_up_edges == 1) begin
+        backend_pending = BACKEND_DEPTH - backend_count;
+      end
+
+      // Score descriptors and count the engine's credits
+      // A descriptor at the first edge with the link down spends a credit held before. The count is
+      // cleared at that edge, so from the next edge on only a credit granted since link-up is counted.
+      if (dl_valid) check_descriptor(link_up);
       if (!link_up) begin
-        grace_credits = link_was_up ? engine_credits : 0;
         engine_credits = 0;
       end else if (dl_credit) begin
         engine_credits++;
       end
-      link_up_edges = link_up ? link_up_edges + 1 : 0;
 
-      // Grant free entries at link-up, then drain
-      if (!dl_peer_up) begin
-        backend_count = 0;
-        backend_pending = 0;
-      end else begin
-        if (link_up_edges == 1) backend_pending = BACKEND_DEPTH - backend_count;
-        if (backend_count > 0 && (backend_mode == BACKEND_DRAIN || (backend_mode == BACKEND_RANDOM && lfsr[3]))) begin
-          backend_count--;
-          backend_pending++;
-        end
+      // Drain
+      if (dl_peer_up && backend_count > 0 &&
+          (backend_mode == BACKEND_DRAIN || (backend_mode == BACKEND_RANDOM && lfsr[3]))) begin
+        backend_count--;
+        backend_pending++;
       end
 
       // Grants start two cycles after link-up. While the engine's reset pin is held, returns go out
@@ -594,7 +600,6 @@
       end else begin
         dl_credit <= 1'b0;
       end
-      link_was_up_earlier = link_was_up;
       link_was_up = link_up;
 
       // Score head updates
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -390,6 +390,95 @@
         self.check_page_free()
 
 
+class EndedWalks(unittest.TestCase):
+    """Release 1.2: a command that ends early walks the rest of its list, so that every page of it is cleared."""
+
+    def setUp(self):
+        self.bench = Bench()
+        self.bench.queue(0, 0, 8)
+        self.written = self.bench.engine.slices[0].written
+
+    def test_rejected_command_waits_for_its_list(self):
+        self.bench.entry(0, 0, Entry(cid=1, opcode=0x00, prp1=HOST, nlb=4 * 8 - 1, prp2=self.bench.pointer(0, 700)))
+        self.bench.doorbell(0, 1)
+        self.assertEqual(self.bench.descriptors(1), [])
+        self.bench.qwords(0, 700, [HOST + 0x1000, HOST + 0x2000])
+        self.assertEqual(self.bench.descriptors(1), [])
+        self.bench.qwords(0, 702, [HOST + 0x3000])
+        (only,) = self.bench.descriptors(1)
+        self.assertEqual((only.status, only.addr), (STATUS_ERROR, 0x00 << 2))
+        self.assertFalse(any(self.written[700:703]))
+        self.assertEqual(self.bench.ring(1, False, REG_LANE_DROP_COUNT).data, 0)
+
+    def test_rejected_command_clears_every_page(self):
+        entry = Entry(cid=2, fuse=1, prp1=HOST, nlb=6 * 8 - 1, prp2=self.bench.pointer(0, 1021))
+        self.bench.qwords(0, 1021, [HOST + 0x1000, HOST + 0x2000, self.bench.pointer(0, 1100)])
+        self.bench.qwords(0, 1100, [HOST + 0x3000, HOST + 0x4000, HOST + 0x5000])
+        self.bench.entry(0, 0, entry)
+        self.bench.doorbell(0, 1)
+        (only,) = self.bench.descriptors(2)
+        self.assertEqual((only.status, only.addr), (STATUS_ERROR, 0x02 << 2))
+        self.assertFalse(any(self.written[1021:1024]) or any(self.written[1100:1103]))
+
+    def test_aborted_walk_stops_where_the_list_ends(self):
+        entry = Entry(cid=3, slba=1 << 48, prp1=HOST, nlb=10 * 8 - 1, prp2=self.bench.pointer(0, 1021))
+        self.bench.qwords(0, 1021, [HOST + 0x1000, HOST + 0x2000, self.bench.pointer(0, 1100)])
+        self.bench.qwords(0, 1100, [HOST + 0x3000, HOST + 0x4000, HOST + 0x5000, HOST + 0x6000])
+        self.bench.entry(0, 0, entry)
+        self.bench.doorbell(0, 1)
+        self.assertEqual(self.bench.descriptors(3), [])
+        self.bench.ring(1, True, 2, 0)
+        (only,) = self.bench.descriptors(3)
+        self.assertEqual((only.status, only.addr), (STATUS_ABORT, 0x08 << 2))
+        self.assertFalse(any(self.written[1021:1024]) or any(self.written[1100:1107]))
+        self.assertEqual(self.bench.ring(1, False, REG_COMMAND_ERROR_COUNT).data, 0)
+
+    def test_overlapping_rejection_walks_nothing(self):
+        self.bench.queue(1, 8, 8)
+        self.bench.entry(0, 8, Entry(cid=4, prp1=HOST, nlb=12 * 8 - 1, prp2=self.bench.pointer(0, 1200)))
+        self.bench.doorbell(1, 1)
+        self.bench.entry(0, 0, Entry(cid=5, opcode=0x00, prp1=HOST, nlb=8 * 8 - 1, prp2=self.bench.pointer(0, 1205)))
+        self.bench.doorbell(0, 1)
+        (only,) = self.bench.descriptors(5)
+        self.assertEqual((only.status, only.addr), (STATUS_ERROR, 0x00 << 2))
+
+
+class StalledData(unittest.TestCase):
+    """A walk that the back end holds gives the data of its list page as descriptors that an abort may cut."""
+
+    def setUp(self):
+        self.bench = Bench()
+        self.bench.queue(0, 0, 8)
+        self.engine = self.bench.engine
+        self.bench.qwords(0, 1021, [HOST + 0x1000, HOST + 0x2000, self.bench.pointer(0, 1100)])
+        self.bench.qwords(0, 1100, [HOST + 0x1000 * (3 + k) for k in range(7)])
+        self.bench.entry(0, 0, Entry(cid=1, prp1=HOST, nlb=10 * 8 - 1, prp2=self.bench.pointer(0, 1021)))
+        self.engine.stall_data(True)
+        self.bench.doorbell(0, 1)
+
+    def test_walk_stops_at_the_pointer(self):
+        sent = self.bench.descriptors(1)
+        self.assertEqual([descriptor.addr for descriptor in sent], [HOST, HOST + 0x1000, HOST + 0x2000])
+        self.assertEqual(self.engine.cuttable, {0, 1, 2})
+        self.assertTrue(all(self.engine.slices[0].written[1021:1024]))
+
+    def test_abort_keeps_the_cut(self):
+        self.bench.ring(1, True, 2, 0)
+        self.engine.stall_data(False)
+        sent = self.bench.descriptors(1)
+        self.assertEqual(len(sent), 4)
+        self.assertEqual((sent[-1].status, sent[-1].addr, sent[-1].first), (STATUS_ABORT, 0x08 << 2, False))
+        self.assertEqual(self.engine.cuttable, {0, 1, 2})
+        self.assertFalse(any(self.engine.slices[0].written[1021:1024]) or any(self.engine.slices[0].written[1100:1107]))
+
+    def test_release_sends_the_rest_in_full(self):
+        self.engine.stall_data(False)
+        sent = self.bench.descriptors(1)
+        self.assertEqual(len(sent), 10)
+        self.assertEqual((sent[-1].status, sent[-1].last), (STATUS_DATA, True))
+        self.assertEqual(self.engine.cuttable, set())
+
+
 class Doorbells(unittest.TestCase):
     def test_validity(self):
         bench = Bench()
@@ -410,6 +499,18 @@
         self.assertEqual(bench.ring(0, False, REG_DROP_COUNT).data, 3)
         self.assertFalse(any(bench.engine.slices[0].written[0:4]))
 
+    def test_doorbell_with_a_partial_lane_is_dropped(self):
+        bench = Bench()
+        bench.queue(0, 0, 16)
+        bench.entry(0, 0, Entry(cid=1, prp1=HOST, nlb=0))
+        for be in (0x39FF, 0x0080FFFF, 0x7F0000FF):
+            self.assertEqual(bench.engine.host_write(DOORBELLS, [1, 0, 0, 0], be), "drop")
+        self.assertEqual(bench.ring(0, False, REG_DROP_COUNT).data, 3)
+        self.assertEqual(bench.ring(1, False, REG_DOORBELL_ERROR_COUNT).data, 0)
+        self.assertEqual((bench.ring(1, False, 3).data, bench.descriptors()), (0, []))
+        self.assertEqual(bench.engine.host_write(DOORBELLS, [1, 0, 0, 0], 0xFFFFFFFF), "doorbell")
+        self.assertEqual(len(bench.descriptors(1)), 1)
+
     def test_doorbell_wins_where_windows_meet(self):
         bench = Bench()
         bench.ring(0, True, REG_DB_BASE_LO, (CMB + 0x3000) & 0xFFFFFFFF)
diff -ruN a/tests/test_release_diff.py b/tests/test_release_diff.py
--- a/tests/test_release_diff.py
+++ b/tests/test_release_diff.py
@@ -1,5 +1,6 @@
 # Release 1.2 cases against release 1.1's: only the status of error and abort descriptors may change
 
+import difflib
 import os
 import subprocess
 import sys
@@ -15,6 +16,17 @@
 
 ADDR_MASK = (1 << 64) - 1
 STATUS_CODE_BITS = 0x1FFC
+OP_WAIT_COMMAND = "10"
+
+
+def rejected_commands(desc_name):
+    """CIDs of the commands that end with an error descriptor in one of release 1.1's cases."""
+    cids = set()
+    with open(os.path.join(RELEASE_CASES, desc_name)) as handle:
+        for line in handle:
+            if not line.startswith("//") and (int(line, 16) >> 182) & 3 == 1:
+                cids.add((int(line, 16) >> 144) & 0xFFFF)
+    return cids
 
 
 class ChangesFromRelease11(unittest.TestCase):
@@ -36,6 +48,9 @@
                     new = handle.read().splitlines()
                 with open(os.path.join(RELEASE_CASES, name)) as handle:
                     old = handle.read().splitlines()
+                if name.endswith(".stim.hex"):
+                    # A rejected command walks its list before its error (release 1.2 repair), so waits for it may go
+                    old = self.without_dropped_waits(name, old, new)
                 self.assertEqual(len(new), len(old), f"{name}: line count")
                 for number, (now, before) in enumerate(zip(new, old), 1):
                     if now == before:
@@ -54,6 +69,26 @@
                     changed += 1
             self.assertGreater(changed, 0)
 
+    def without_dropped_waits(self, name, old, new):
+        """Release 1.1's script without the waits that release 1.2's host no longer needs.
+
+        A rejected command now walks its list before its error descriptor is sent (repair of the list
+        marks of ended commands), so the host writes a list that lands after the doorbell without first
+        waiting for the command's error: only such waits, for commands that end in error, may go.
+        """
+        rejected = rejected_commands(name.replace(".stim.hex", ".desc.hex"))
+        kept = []
+        matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
+        for tag, old_first, old_last, new_first, new_last in matcher.get_opcodes():
+            if tag != "equal":
+                for line in old[old_first:old_last]:
+                    where = f"{name} line {old_first + 1}: {tag} of {line} ({new[new_first:new_last]} in its place)"
+                    self.assertEqual(tag, "delete", where)
+                    self.assertTrue(line.startswith(OP_WAIT_COMMAND) and int(line[2:8], 16) in rejected, where)
+                continue
+            kept.extend(old[old_first:old_last])
+        return kept
+
     def test_release_11_errors_carry_no_status(self):
         for name in sorted(os.listdir(RELEASE_CASES)):
             if not name.endswith(".desc.hex"):
