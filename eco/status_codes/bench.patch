diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,12 +10,15 @@
 from sqe_model import (CONTEXTS, PAGE_QWORDS, QUEUES_PER_SLICE, SLICES, SQ_COUNT, REG_DROP_COUNT, REG_LINK_STATUS,
                        REG_LANE_DROP_COUNT, REG_DOORBELL_ERROR_COUNT, REG_COMMAND_ERROR_COUNT, REG_SQ_BASE,
                        REG_SQ_SIZE, REG_SQ_CTRL, REG_SQ_STATE, REG_WINDOW_CTRL, REG_CMB_BASE_LO, REG_CMB_BASE_HI,
-                       REG_DB_BASE_LO, REG_DB_BASE_HI, REG_LIST_BASE_LO, REG_LIST_BASE_HI, Entry)
+                       REG_DB_BASE_LO, REG_DB_BASE_HI, REG_LIST_BASE_LO, REG_LIST_BASE_HI, Entry, STATUS_ABORT,
+                       STATUS_ERROR, SC_ABORTED_SQ_DELETION, SC_INVALID_FIELD, SC_LBA_OUT_OF_RANGE, SC_NOT_HANDLED,
+                       SC_PRP_OFFSET_INVALID, status_address)
 from stimulus import (Case, BACKEND_DRAIN, BACKEND_HOLD, BACKEND_RANDOM, COMPLETION_RANDOM,
                       COMPLETION_HOLD, MEASURE_WORKLOAD, MEASURE_STREAM, RESET_CORE, RESET_RING, RESET_PEER)
 
 GENERATOR = "model/gen_cases.py"
 CASES = {}
+EXTENSIONS = {}
 
 
 def case(function=None, name=None, contexts=CONTEXTS):
@@ -26,6 +29,18 @@
     return register(function) if function else register
 
 
+def extends(base):
+    """Register scenarios that run at the end of every case of the function base, after its own.
+
+    Release 1.2 adds its scenarios this way, so that the cases of release 1.1 stay a prefix of
+    them and --base can write those alone.
+    """
+    def register(function):
+        EXTENSIONS.setdefault(base, []).append(function)
+        return function
+    return register
+
+
 def slice_of(sq):
     return sq // QUEUES_PER_SLICE
 
@@ -1299,10 +1314,271 @@
     run.read(hop_of(sq), queue_reg(sq, REG_SQ_STATE))
 
 
+# Release 1.2: status codes in error and abort descriptors
+
+def expect_end(run, entry, status, code):
+    """Check that the model ends the command with a descriptor of this status and status code.
+
+    The cases name each code from the specification's tables, so that a wrong code in the model
+    stops the generator instead of becoming an expectation.
+    """
+    sent = [descriptor for descriptor in run.engine.epoch_descriptors() if descriptor.cid == entry.cid]
+    if not sent or (sent[-1].status, sent[-1].addr, sent[-1].last) != (status, status_address(code), True):
+        got = [(descriptor.status, descriptor.addr) for descriptor in sent]
+        raise AssertionError(f"{run.name}: command {entry.cid:#x} ends with {got}, expected status {status} code {code:#04x}")
+
+
+def failing_entry(run, sq, index, pages, low=0, prp2=None, **fields):
+    """Write an entry of pages pages with fields set, PRP1's bits 1:0 at low and PRP2 at prp2 if given.
+
+    Blocks come off the transfer until the page count holds with PRP1's new offset.
+    """
+    entry = data_command(run, pages)
+    for field, value in fields.items():
+        setattr(entry, field, value)
+    entry.prp1 |= low
+    for _ in range(8):
+        if entry.pages() == pages:
+            break
+        entry.nlb -= 1
+    if entry.pages() != pages:
+        raise AssertionError(f"{run.name}: no {pages}-page entry with PRP1 {entry.prp1:#x}")
+    if prp2 is not None:
+        entry.prp2 = prp2
+    elif pages == 2:
+        entry.prp2 = run.host_page()
+    run.write_entry(sq, index, entry)
+    return entry
+
+
+def failing_command(run, sq, pages, code, low=0, prp2=None, **fields):
+    """Ring one entry that fails a check; with a code, check that its error descriptor carries it."""
+    queue = run.queue(sq)
+    entry = failing_entry(run, sq, queue.tail, pages, low=low, prp2=prp2, **fields)
+    run.doorbell(sq, (queue.tail + 1) % queue.size)
+    if code is not None:
+        expect_end(run, entry, STATUS_ERROR, code)
+    return entry
+
+
+@extends(errors)
+def status_priority(run):
+    """Commands that fail two or three checks carry the code of the first in the specification's order.
+
+    A walk of SQ 28 waits on its unwritten list at qwords 1200 to 1210, and its entry slot is in
+    flight, so that the lists of SQ 29 can overlap a live command.
+    """
+    run.phase("status code priority")
+    held = 1200
+    stalled, stalled_values = list_command(run, 28, run.queue(28).tail, 12, held, write_list=False)
+    in_flight = run.queue(28).slot_of((run.queue(28).tail - 1) % run.queue(28).size) * 8
+    run.sync()
+
+    def window(qword):
+        return run.cmb_pointer(7, qword)
+
+    other_window = run.cmb_pointer(6, 300)
+    sq = 29
+    # Pages, PRP1's bits 1:0, PRP2 (None for the usual one), other fields, and the code expected
+    pairs = [
+        (1, 0, None, dict(opcode=0x00, fuse=1), SC_NOT_HANDLED),
+        (1, 1, None, dict(opcode=0x7F, slba=1 << 48), SC_NOT_HANDLED),
+        (6, 2, run.host_page() + 4, dict(opcode=0x81, psdt=1), SC_NOT_HANDLED),
+        (1, 0, None, dict(fuse=2, slba=1 << 50), SC_INVALID_FIELD),
+        (1, 2, None, dict(psdt=1), SC_INVALID_FIELD),
+        (5, 0, run.host_page(), dict(psdt=2), SC_INVALID_FIELD),
+        (5, 0, window(held + 3), dict(fuse=1), SC_INVALID_FIELD),
+        (1, 3, None, dict(slba=1 << 63), SC_LBA_OUT_OF_RANGE),
+        (2, 0, run.host_page() + 0x800, dict(slba=1 << 48), SC_LBA_OUT_OF_RANGE),
+        (5, 0, window(1400) + 4, dict(slba=0xFFFF << 48), SC_LBA_OUT_OF_RANGE),
+        (5, 0, other_window, dict(slba=1 << 55), SC_LBA_OUT_OF_RANGE),
+        (5, 0, window(held), dict(slba=1 << 52), SC_LBA_OUT_OF_RANGE),
+        (2, 1, run.host_page() + 0x10, {}, SC_PRP_OFFSET_INVALID),
+        (5, 2, other_window, {}, SC_PRP_OFFSET_INVALID),
+        (5, 1, window(held + 4), {}, SC_PRP_OFFSET_INVALID),
+        (5, 0, run.host_page() + 4, {}, SC_PRP_OFFSET_INVALID),
+        (5, 0, other_window + 1, {}, SC_PRP_OFFSET_INVALID),
+        (5, 0, window(held + 2) + 2, {}, SC_PRP_OFFSET_INVALID),
+        (5, 0, window(in_flight + 5), {}, SC_INVALID_FIELD),
+        (5, 0, window(held + 6), {}, SC_INVALID_FIELD),
+        (5, 0, other_window, {}, SC_INVALID_FIELD),
+    ]
+    for pages, low, prp2, fields, code in pairs:
+        # Each error clears the list qwords that it named, so the next command waits for it
+        failing_command(run, sq, pages, code, low=low, prp2=prp2, **fields)
+        run.sync()
+    list_command(run, sq, run.queue(sq).tail, 5, 1440)
+    run.sync()
+    run.write_qwords(7, held, stalled_values)
+    run.sync()
+    read_counters(run, slices=[7])
+
+
+@extends(lists)
+def pointer_faults(run):
+    """Next-page pointers that fail two ways at once, each after seven segments were sent.
+
+    A pointer that is not qword aligned gives SC 13h outside the window or over a live page too;
+    aligned, the same places give SC 02h. A walk of SQ 4 waits on its unwritten list at qwords 512
+    to 540 of slice 1 to be the live page.
+    """
+    run.phase("pointer faults together")
+    sq = 4
+    stalled, stalled_values = list_command(run, sq, run.queue(sq).tail, 30, 64 * 8, write_list=False)
+    run.sync()
+    start = 4 * PAGE_QWORDS - 7
+    faults = [(run.host_page() + 4, SC_PRP_OFFSET_INVALID), (run.cmb_pointer(0, 600) + 4, SC_PRP_OFFSET_INVALID),
+              (run.cmb_pointer(1, 64 * 8 + 8) + 2, SC_PRP_OFFSET_INVALID), (run.cmb_pointer(1, 64 * 8 + 8), SC_INVALID_FIELD),
+              (run.cmb_pointer(0, 600), SC_INVALID_FIELD), (run.host_page() | 0xFF8, SC_INVALID_FIELD)]
+    for pointer, code in faults:
+        bad = data_command(run, 9)
+        bad.prp2 = run.cmb_pointer(1, start)
+        queue = run.queue(sq)
+        run.write_entry(sq, queue.tail, bad)
+        run.write_qwords(1, start, run.list_values(6) + [pointer])
+        run.doorbell(sq, (queue.tail + 1) % queue.size)
+        expect_end(run, bad, STATUS_ERROR, code)
+        if sum(1 for descriptor in run.engine.epoch_descriptors() if descriptor.cid == bad.cid) != 8:
+            raise AssertionError(f"{run.name}: command {bad.cid:#x} must send seven segments before its error")
+        run.sync()
+    run.write_qwords(1, 64 * 8, stalled_values)
+    run.sync()
+    read_counters(run, slices=[0, 1])
+
+
+@extends(disable)
+def disable_before_error(run):
+    """Commands that fail their checks while a full back end holds descriptors back.
+
+    A 30-page walk of SQ 20 fills the back end and the path out of slice 5, so that the errors of
+    SQ 21 wait in the slice. Disabling SQ 21 ends each of them with one abort (SC 08h) and no error
+    descriptor, and the command error count does not move for them. An error of SQ 20 waits until
+    the back end drains and then keeps its code.
+    """
+    run.phase("disable before an error is sent")
+    run.sync()
+    run.backend(BACKEND_HOLD)
+    list_command(run, 20, run.queue(20).tail, 30, 1400)
+    run.wait(300)
+    run.hold_descriptors(True)
+    flush = failing_command(run, 21, 1, None, opcode=0x00)
+    outside = failing_command(run, 21, 5, None, prp2=run.cmb_pointer(4, 64))
+    late = failing_command(run, 20, 1, None, slba=1 << 60)
+    run.wait(100)
+    run.read(6, queue_reg(21, REG_SQ_STATE), sync=False)
+    run.write(6, queue_reg(21, REG_SQ_CTRL), 0, sync=False)
+    run.wait(100)
+    run.hold_descriptors(False)
+    run.backend(BACKEND_DRAIN)
+    expect_end(run, flush, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
+    expect_end(run, outside, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
+    expect_end(run, late, STATUS_ERROR, SC_LBA_OUT_OF_RANGE)
+    run.sync()
+    run.poll(6, queue_reg(21, REG_SQ_CTRL), 3, 2)
+    run.read(6, REG_COMMAND_ERROR_COUNT)
+    run.enable_queue(21)
+    plain_command(run, 21, 0, 2)
+    run.sync()
+    run.wait(100)
+    run.check_credits(16)
+
+
+@extends(core_reset)
+def reset_during_error(run):
+    """A core reset while errors wait behind a full back end, a beat in the first cycle after it, and
+    every status code again after it.
+
+    A 30-page walk of SQ 5 fills the back end and the path out of slice 1, so that the errors after
+    it wait in the slice until the reset clears them.
+    """
+    run.phase("core reset before an error is sent")
+    run.sync()
+    run.backend(BACKEND_HOLD)
+    list_command(run, 5, run.queue(5).tail, 30, 1500)
+    run.wait(300)
+    run.hold_descriptors(True)
+    failing_command(run, 5, 1, None, slba=1 << 48)
+    failing_command(run, 5, 4, None, low=2)
+    run.wait(100)
+    run.arm_reset(RESET_CORE, delay=20, length=300)
+    run.core_reset_point()
+    run.hold_descriptors(False)
+    lost = data_command(run, 1)
+    run.first_beat_after_reset(run.cmb_address(1, 8, 0), lost.qwords()[0:4], 0xFFFFFFFF)
+    run.read(0, REG_DROP_COUNT, sync=False)
+    run.backend(BACKEND_DRAIN)
+
+    run.phase("status codes after the reset")
+    run.configure(slices=[1])
+    sq = 5
+    run.setup_queue(sq, 8, 8)
+    codes = [(1, 0, None, dict(opcode=0x00), SC_NOT_HANDLED), (1, 0, None, dict(fuse=1), SC_INVALID_FIELD),
+             (1, 0, None, dict(slba=1 << 48), SC_LBA_OUT_OF_RANGE), (1, 1, None, {}, SC_PRP_OFFSET_INVALID),
+             (2, 0, run.host_page() + 0x200, {}, SC_PRP_OFFSET_INVALID),
+             (5, 0, run.cmb_pointer(1, 900) + 4, {}, SC_PRP_OFFSET_INVALID),
+             (5, 0, run.cmb_pointer(2, 900), {}, SC_INVALID_FIELD)]
+    for pages, low, prp2, fields, code in codes:
+        failing_command(run, sq, pages, code, low=low, prp2=prp2, **fields)
+        plain_command(run, sq, run.queue(sq).tail, run.rng.choice((1, 2)))
+    list_command(run, sq, run.queue(sq).tail, 6, 960)
+    run.sync()
+    stalled, _ = list_command(run, sq, run.queue(sq).tail, 6, 1000, write_list=False)
+    run.sync()
+    run.disable_queue(sq)
+    expect_end(run, stalled, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
+    read_counters(run, slices=[1])
+    run.wait(100)
+    run.check_credits(16)
+
+
+@extends(contexts)
+def context_after_error(run):
+    """Every context but one stalled, so that each command of SQ 15 takes the context that the one
+    before it left, errors and data in turn."""
+    run.phase("one context for errors and data")
+    count = run.engine.slices[3].context_count
+    waiting = []
+    for number in range(count - 1):
+        sq = 12 + number % 2
+        list_qword = 1100 + number * 16
+        _, values = list_command(run, sq, run.queue(sq).tail, 10, list_qword, write_list=False)
+        waiting.append((list_qword, values))
+    run.sync()
+    sq = 15
+    queue = run.queue(sq)
+    first = queue.tail
+    # Failing entries as in status_priority; None is a data command, "list" one with a written list
+    sequence = [(1, 0, None, dict(opcode=0x00), SC_NOT_HANDLED), None,
+                (1, 0, None, dict(slba=1 << 49), SC_LBA_OUT_OF_RANGE), (3, 1, run.cmb_pointer(3, 1600), {}, SC_PRP_OFFSET_INVALID),
+                None, (5, 0, run.cmb_pointer(2, 64), {}, SC_INVALID_FIELD), "list",
+                (1, 0, None, dict(fuse=2), SC_INVALID_FIELD), (5, 0, run.cmb_pointer(3, 1500) + 4, {}, SC_PRP_OFFSET_INVALID),
+                (5, 0, run.cmb_pointer(3, 1102), {}, SC_INVALID_FIELD), None]
+    expected = []
+    for step, item in enumerate(sequence):
+        index = (first + step) % queue.size
+        if item is None:
+            plain_command(run, sq, index, step % 2 + 1, doorbell=False)
+        elif item == "list":
+            list_command(run, sq, index, 6, 1400, doorbell=False)
+        else:
+            pages, low, prp2, fields, code = item
+            expected.append((failing_entry(run, sq, index, pages, low=low, prp2=prp2, **fields), code))
+    run.doorbell(sq, (first + len(sequence)) % queue.size)
+    for entry, code in expected:
+        expect_end(run, entry, STATUS_ERROR, code)
+    run.sync()
+    run.read(4, queue_reg(sq, REG_SQ_STATE))
+    for list_qword, values in waiting:
+        run.write_qwords(3, list_qword, values)
+    run.sync()
+    read_counters(run, slices=[3])
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the bench's cases from the reference model.")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
     parser.add_argument("--contexts", type=int, help="model every case with this many contexts per slice")
+    parser.add_argument("--base", action="store_true", help="leave out the scenarios that release 1.2 adds to the cases")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     arguments = parser.parse_args()
     os.makedirs(arguments.out, exist_ok=True)
@@ -1311,6 +1587,9 @@
         run = Case(name, seed=sum(map(ord, name)), contexts=arguments.contexts or contexts)
         run.phase(f"case {name}")
         function(run)
+        if not arguments.base:
+            for extension in EXTENSIONS.get(function, []):
+                extension(run)
         run.finish()
         ops, descriptors, heads = run.write_files(arguments.out, GENERATOR)
         print(f"{name}: {ops} ops, {descriptors} descriptors, {heads} head updates")
diff -ruN a/model/sqe_model.py b/model/sqe_model.py
--- a/model/sqe_model.py
+++ b/model/sqe_model.py
@@ -23,6 +23,14 @@
 OPCODE_WRITE = 0x01
 OPCODE_READ = 0x02
 
+# NVMe status codes of error and abort descriptors, all of status code type 0 (generic command status)
+SC_NOT_HANDLED = 0x00
+SC_INVALID_FIELD = 0x02
+SC_ABORTED_SQ_DELETION = 0x08
+SC_PRP_OFFSET_INVALID = 0x13
+SC_LBA_OUT_OF_RANGE = 0x80
+SCT_GENERIC = 0
+
 # Top registers (hop 0)
 REG_CMB_BASE_LO = 0x00
 REG_CMB_BASE_HI = 0x01
@@ -48,6 +56,11 @@
     return min(value + 1, COUNTER_MAX)
 
 
+def status_address(code, code_type=SCT_GENERIC):
+    """The addr field of an error or abort descriptor: SC in bits 9:2, SCT in bits 12:10, the rest 0."""
+    return ((code & 0xFF) << 2) | ((code_type & 7) << 10)
+
+
 @dataclass(frozen=True)
 class Descriptor:
     addr: int
@@ -187,6 +200,7 @@
     pointer_qword: int = None
     entries_left: int = 0
     ended: bool = False
+    waiting_error: int = None
 
     def held_qwords(self):
         if self.held is None:
@@ -296,39 +310,48 @@
                 return True
         return False
 
-    def command_is_bad(self, entry):
+    def entry_check(self, entry):
+        """Status code of the first check in the specification's order that the entry itself fails, or None.
+
+        The checks of the list's page, which need the slice's state, follow these.
+        """
         if entry.opcode not in (OPCODE_WRITE, OPCODE_READ):
-            return True
+            return SC_NOT_HANDLED
         if entry.fuse != 0 or entry.psdt != 0:
-            return True
+            return SC_INVALID_FIELD
         if entry.slba >> 48:
-            return True
+            return SC_LBA_OUT_OF_RANGE
         if entry.prp1 & 3:
-            return True
+            return SC_PRP_OFFSET_INVALID
         if entry.pages() == 2 and entry.prp2 & (PAGE_BYTES - 1):
-            return True
-        return False
+            return SC_PRP_OFFSET_INVALID
+        if entry.needs_list() and entry.prp2 & 7:
+            return SC_PRP_OFFSET_INVALID
+        return None
+
+    def command_is_bad(self, entry):
+        return self.entry_check(entry) is not None
 
     def allocate(self, local, slot, entry):
         sq = self.index * QUEUES_PER_SLICE + local
         command = Command(local=local, sq=sq, slot=slot, entry=entry, segments=entry.segment_lengths())
-        bad = self.command_is_bad(entry)
+        code = self.entry_check(entry)
         if entry.needs_list():
             qword = self.window_qword(entry.prp2)
-            if qword is None or entry.prp2 & 7:
-                bad = True
+            if qword is None and code is None:
+                code = SC_INVALID_FIELD
             if qword is not None:
                 first, last, pointer = list_page_range(qword, entry.pages() - 1)
-                if self.range_is_live(first, last):
-                    bad = True
+                if self.range_is_live(first, last) and code is None:
+                    code = SC_INVALID_FIELD
                 command.held = (first, last)
                 command.walk_qword = first
                 command.pointer_qword = last if pointer else None
                 command.entries_left = entry.pages() - 1
         self.contexts.append(command)
         self.engine.notify("allocated", self.index, command)
-        if bad:
-            self.finish_with(command, STATUS_ERROR)
+        if code is not None:
+            self.fail(command, code)
 
     def emit(self, command, addr, length, last, status):
         entry = command.entry
@@ -339,11 +362,27 @@
             self.command_error_count = saturating_increment(self.command_error_count)
         self.engine.record_descriptor(descriptor)
 
-    def finish_with(self, command, status):
-        """End a command with one error or abort descriptor."""
-        self.emit(command, 0, 0, True, status)
+    def finish_with(self, command, status, code):
+        """End a command with one error or abort descriptor that carries the status code."""
+        command.waiting_error = None
+        self.emit(command, status_address(code), 0, True, status)
         self.end(command)
 
+    def fail(self, command, code):
+        """End a command with an error descriptor, which waits while the back end holds descriptors back.
+
+        A disable before it is sent ends the command with one abort instead (`disable`).
+        """
+        if self.engine.descriptors_held:
+            command.waiting_error = code
+        else:
+            self.finish_with(command, STATUS_ERROR, code)
+
+    def send_waiting_errors(self):
+        for command in list(self.contexts):
+            if command.waiting_error is not None:
+                self.finish_with(command, STATUS_ERROR, command.waiting_error)
+
     def end(self, command):
         self.clear_qwords(command.held_qwords(), command)
         command.held = None
@@ -365,7 +404,7 @@
     def walk(self, command):
         """Send what the command can send now; return whether anything happened."""
         progress = False
-        while not command.ended:
+        while not command.ended and command.waiting_error is None:
             index = command.next_segment
             last = index == len(command.segments) - 1
             length = command.segments[index] - 1
@@ -391,14 +430,22 @@
         return progress
 
     def follow_pointer(self, command):
+        """Claim the page that the pointer names, or end the command with an error.
+
+        A pointer that is not qword aligned gives SC 13h wherever it points; an aligned one outside
+        the window, or whose page overlaps a live command, gives SC 02h.
+        """
         pointer = self.memory[command.walk_qword]
         qword = self.window_qword(pointer)
-        ok = qword is not None and pointer & 7 == 0
+        if pointer & 7:
+            self.fail(command, SC_PRP_OFFSET_INVALID)
+            return
+        ok = qword is not None
         if ok:
             first, last, has_pointer = list_page_range(qword, command.entries_left)
             ok = not self.range_is_live(first, last, exclude=command)
         if not ok:
-            self.finish_with(command, STATUS_ERROR)
+            self.fail(command, SC_INVALID_FIELD)
             return
         self.clear_qwords(command.held_qwords(), command)
         command.held = (first, last)
@@ -442,10 +489,16 @@
         return False
 
     def disable(self, local):
+        """End every live command of the queue with one abort descriptor (SC 08h).
+
+        A command whose error descriptor is still waiting gives the abort alone. The model takes the
+        disable between two steps of a walk, so a command never holds a page past its abort: release
+        1.2 gives the same where the disable meets a next-page claim.
+        """
         queue = self.queues[local]
         queue.enabled = False
         for command in [command for command in self.contexts if command.local == local]:
-            self.finish_with(command, STATUS_ABORT)
+            self.finish_with(command, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
         for slot in queue.slots():
             if not self.in_flight[slot]:
                 for lane in range(LANES):
@@ -583,6 +636,7 @@
         self.descriptors = []
         self.heads = []
         self.in_reset = False
+        self.descriptors_held = False
         self.observer = None
         self._reset_registers()
         self.link.set_engine_up(True)
@@ -603,6 +657,18 @@
     def record_descriptor(self, descriptor):
         self.descriptors.append((self.epoch, descriptor))
 
+    def hold_descriptors(self, held):
+        """Whether the back end holds descriptors back, full and with no credit to return.
+
+        While it does, a command that fails a check keeps its context and its error descriptor waits.
+        Data descriptors are not held back, so the cases disable no queue with data still to send.
+        """
+        self.descriptors_held = held
+        if not held:
+            for one in self.slices:
+                one.send_waiting_errors()
+                one.settle()
+
     def record_head(self, sq, head):
         self.heads.append((self.epoch, sq, head))
 
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -152,6 +152,8 @@
 
     def sync(self):
         """Wait until every descriptor and head update that the model has given so far has arrived."""
+        if self.engine.descriptors_held:
+            raise AssertionError(f"{self.name}: no wait for the model's descriptors while the back end holds them")
         self.check_stalls()
         descriptors, heads = self.totals()
         if self.heads_held_at is not None:
@@ -417,6 +419,15 @@
     def backend(self, mode):
         self.op(OP_BACKEND, a=mode)
 
+    def hold_descriptors(self, held):
+        """Tell the model whether the back end, full and held, keeps descriptors back.
+
+        Errors of commands that fail meanwhile wait in the model until this is released. Switch it on
+        only once the held back end is full and a walk of the same slice has more to send, so that
+        the slice cannot send an error descriptor either.
+        """
+        self.engine.hold_descriptors(held)
+
     def completion(self, mode):
         if mode == COMPLETION_HOLD and self.heads_held_at is None:
             self.heads_held_at = sum(self.waited_heads)
diff -ruN a/tb/sqe_tb.sv b/tb/sqe_tb.sv
--- a/tb/sqe_tb.sv
+++ b/tb/sqe_tb.sv
@@ -138,8 +138,9 @@
     .scan_out       (scan_out)
   );
 
-  // Case files
+  // Case files, read from +cases=FOLDER/ (with its slash) or from tests/cases/ of the folder the run starts in
   string test_name;
+  string cases_folder;
   logic [383:0] stim [STIM_WORDS];
   logic [255:0] expected_descriptor [DESC_WORDS];
   logic [39:0]  expected_head [HEAD_WORDS];
@@ -209,6 +210,8 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("no +test= given, running %s", test_name);
     end
+    cases_folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", cases_folder));
     for (index = 0; index < STIM_WORDS; index++) stim[index] = '0;
     for (index = 0; index < DESC_WORDS; index++) expected_descriptor[index] = '0;
     for (index = 0; index < HEAD_WORDS; index++) expected_head[index] = '0;
@@ -224,9 +227,9 @@
       head_next[index] = 0;
       head_got[index] = 0;
     end
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", test_name, ".desc.hex"}, expected_descriptor);
-    $readmemh({"tests/cases/", test_name, ".head.hex"}, expected_head);
+    $readmemh({cases_folder, test_name, ".stim.hex"}, stim);
+    $readmemh({cases_folder, test_name, ".desc.hex"}, expected_descriptor);
+    $readmemh({cases_folder, test_name, ".head.hex"}, expected_head);
 
     // Index descriptors by command identifier
     for (index = 0; index < DESC_WORDS; index++) begin
@@ -258,7 +261,7 @@
       end
       head_next[sq] = head_first[sq];
     end
-    $display("case %s loaded", test_name);
+    $display("case %s loaded from %s", test_name, cases_folder);
   end
 
   // Reset agent
@@ -900,7 +903,7 @@
     dl_peer_up = 1'b1;
     while (!dl_up) next_cycle();
     if (stim[0][383:376] != OP_PHASE) begin
-      fail($sformatf("no stimulus in tests/cases/%s.stim.hex", test_name));
+      fail($sformatf("no stimulus in %s%s.stim.hex", cases_folder, test_name));
     end
 
     pc = 0;
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -7,7 +7,7 @@
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
 
 from sqe_model import (CONTEXTS, CreditLink, Descriptor, Engine, Entry, list_page_range, pack_head_update, STATUS_ABORT,
-                       STATUS_ERROR, REG_CMB_BASE_HI, REG_CMB_BASE_LO, REG_DB_BASE_HI, REG_DB_BASE_LO,
+                       STATUS_DATA, STATUS_ERROR, status_address, REG_CMB_BASE_HI, REG_CMB_BASE_LO, REG_DB_BASE_HI, REG_DB_BASE_LO,
                        REG_WINDOW_CTRL, REG_DROP_COUNT, REG_LINK_STATUS, REG_LIST_BASE_LO, REG_LIST_BASE_HI,
                        REG_LANE_DROP_COUNT, REG_DOORBELL_ERROR_COUNT, REG_COMMAND_ERROR_COUNT)
 
@@ -156,15 +156,16 @@
         self.assertTrue(self.bench.descriptors(4)[-1].last)
 
     def test_bad_commands_end_with_one_error(self):
-        bad = [dict(opcode=0), dict(fuse=1), dict(psdt=2), dict(slba=1 << 48), dict(prp1=HOST + 2),
-               dict(nlb=15, prp2=HOST + 0x800), dict(nlb=31, prp2=self.bench.pointer(0, 300) + 4),
-               dict(nlb=31, prp2=self.bench.pointer(1, 300))]
-        for index, fields in enumerate(bad):
+        bad = [(dict(opcode=0), 0x00), (dict(fuse=1), 0x02), (dict(psdt=2), 0x02), (dict(slba=1 << 48), 0x80),
+               (dict(prp1=HOST + 2), 0x13), (dict(nlb=15, prp2=HOST + 0x800), 0x13),
+               (dict(nlb=31, prp2=self.bench.pointer(0, 300) + 4), 0x13), (dict(nlb=31, prp2=self.bench.pointer(1, 300)), 0x02)]
+        for index, (fields, code) in enumerate(bad):
             entry = Entry(**{**dict(cid=10 + index, prp1=HOST, nlb=0), **fields})
             self.bench.entry(0, index, entry)
             self.bench.doorbell(0, index + 1)
             (only,) = self.bench.descriptors(10 + index)
-            self.assertEqual((only.status, only.first, only.last, only.addr, only.length), (STATUS_ERROR, True, True, 0, 0))
+            self.assertEqual((only.status, only.first, only.last, only.addr, only.length),
+                             (STATUS_ERROR, True, True, code << 2, 0))
         self.assertEqual(self.bench.ring(1, False, REG_COMMAND_ERROR_COUNT).data, len(bad))
 
     def test_lane_write_to_live_slot_is_dropped(self):
@@ -197,13 +198,198 @@
         self.bench.doorbell(0, 1)
         self.bench.ring(1, True, 2, 0)
         first, abort = self.bench.descriptors(40)
-        self.assertEqual((abort.status, abort.first, abort.last), (STATUS_ABORT, False, True))
+        self.assertEqual((abort.status, abort.first, abort.last, abort.addr), (STATUS_ABORT, False, True, 0x08 << 2))
         self.assertFalse(any(self.bench.engine.slices[0].written[700:703]))
         self.assertEqual(self.bench.heads(0), [(0, 1)])
         self.assertEqual(self.bench.ring(1, False, 2).data, 2)
         self.assertEqual(self.bench.ring(1, False, 3).data, 0x010101)
 
 
+class StatusCodes(unittest.TestCase):
+    """Status codes of error and abort descriptors: SC in addr bits 9:2, SCT (0) in bits 12:10, the rest 0."""
+
+    def setUp(self):
+        self.bench = Bench()
+        self.bench.queue(0, 0, 64)
+        self.bench.queue(1, 64, 8)
+        self.index = 0
+        self.cid = 0x100
+
+    def ring(self, **fields):
+        """Ring one entry of SQ 0, one page read from HOST unless fields say otherwise; return its descriptors."""
+        entry = Entry(**{**dict(cid=self.cid, prp1=HOST, nlb=0), **fields})
+        self.bench.entry(0, self.index, entry)
+        self.index += 1
+        self.cid += 1
+        self.bench.doorbell(0, self.index)
+        return self.bench.descriptors(entry.cid)
+
+    def assert_error(self, descriptors, code, first=True):
+        self.assertEqual(descriptors[-1].status, STATUS_ERROR)
+        self.assertEqual((descriptors[-1].addr, descriptors[-1].length), (code << 2, 0))
+        self.assertEqual((descriptors[-1].first, descriptors[-1].last), (first, True))
+        self.assertTrue(all(one.status == STATUS_DATA for one in descriptors[:-1]))
+
+    def stall(self, qword, pages=12):
+        """A walk of SQ 1 that waits on its unwritten list at qword, so that the list's qwords are live."""
+        self.bench.entry(0, 64, Entry(cid=0x80, prp1=HOST, nlb=8 * pages - 1, prp2=self.bench.pointer(0, qword)))
+        self.bench.doorbell(1, 1)
+
+    def test_address_field(self):
+        self.assertEqual(status_address(0x13), 0x4C)
+        self.assertEqual(status_address(0x80), 0x200)
+        self.assertEqual(status_address(0xFF, 7), 0x1FFC)
+        self.assertEqual(status_address(0x08) & ~0x1FFC, 0)
+
+    def test_each_check_alone(self):
+        list_pages = dict(nlb=8 * 5 - 1)
+        cases = [(dict(opcode=0x00), 0x00), (dict(opcode=0x03), 0x00), (dict(opcode=0xFF), 0x00),
+                 (dict(fuse=1), 0x02), (dict(fuse=3), 0x02), (dict(psdt=1), 0x02), (dict(psdt=3), 0x02),
+                 (dict(slba=1 << 48), 0x80), (dict(slba=1 << 63), 0x80),
+                 (dict(prp1=HOST + 1), 0x13), (dict(prp1=HOST + 3), 0x13),
+                 (dict(nlb=15, prp2=HOST + 0x10000 + 8), 0x13), (dict(nlb=15, prp2=HOST + 0x10000 + 0x800), 0x13),
+                 (dict(prp2=self.bench.pointer(0, 900) + 1, **list_pages), 0x13),
+                 (dict(prp2=self.bench.pointer(0, 900) + 4, **list_pages), 0x13),
+                 (dict(prp2=self.bench.pointer(1, 900), **list_pages), 0x02),
+                 (dict(prp2=HOST + 0x8000, **list_pages), 0x02)]
+        for fields, code in cases:
+            descriptors = self.ring(**fields)
+            self.assertEqual(len(descriptors), 1, fields)
+            self.assert_error(descriptors, code)
+        self.assertEqual(self.bench.ring(1, False, REG_COMMAND_ERROR_COUNT).data, len(cases))
+
+    def test_overlap_alone(self):
+        self.stall(1000)
+        self.assert_error(self.ring(nlb=8 * 5 - 1, prp2=self.bench.pointer(0, 1005)), 0x02)
+        # The live entry slot of SQ 1 is slot 64, qwords 512 to 519
+        self.assert_error(self.ring(nlb=8 * 5 - 1, prp2=self.bench.pointer(0, 514)), 0x02)
+
+    def test_first_failing_check_wins(self):
+        self.stall(1000)
+        lists = dict(nlb=8 * 5 - 1)
+        outside = self.bench.pointer(1, 900)
+        overlap = self.bench.pointer(0, 1004)
+        cases = [(dict(opcode=0x00, fuse=1), 0x00), (dict(opcode=0x09, slba=1 << 48, prp1=HOST + 1), 0x00),
+                 (dict(opcode=0x05, prp2=outside, **lists), 0x00), (dict(fuse=2, slba=1 << 50), 0x02),
+                 (dict(psdt=1, prp1=HOST + 2), 0x02), (dict(psdt=2, prp2=HOST + 0x10000 + 4, **lists), 0x02),
+                 (dict(slba=1 << 60, prp1=HOST + 3), 0x80), (dict(slba=1 << 48, nlb=15, prp2=HOST + 0x20000 + 0x100), 0x80),
+                 (dict(slba=1 << 49, prp2=outside + 4, **lists), 0x80), (dict(slba=1 << 49, prp2=overlap, **lists), 0x80),
+                 (dict(prp1=HOST + 1, nlb=15, prp2=HOST + 0x20000 + 0x100), 0x13),
+                 (dict(prp1=HOST + 2, prp2=outside, **lists), 0x13), (dict(prp1=HOST + 2, prp2=overlap, **lists), 0x13),
+                 (dict(prp2=outside + 4, **lists), 0x13), (dict(prp2=HOST + 0x30000 + 2, **lists), 0x13),
+                 (dict(prp2=overlap + 2, **lists), 0x13), (dict(fuse=1, prp2=overlap, **lists), 0x02)]
+        for fields, code in cases:
+            descriptors = self.ring(**fields)
+            self.assertEqual(len(descriptors), 1, fields)
+            self.assert_error(descriptors, code)
+
+    def test_pointer_faults_after_segments(self):
+        self.stall(1536)
+        live = self.bench.pointer(0, 1540)
+        faults = [(self.bench.pointer(0, 1100) + 4, 0x13), (HOST + 0x40000 + 4, 0x13), (self.bench.pointer(1, 64) + 2, 0x13),
+                  (live + 1, 0x13), (HOST + 0x40000, 0x02), (self.bench.pointer(1, 64), 0x02), (live, 0x02)]
+        for fault, code in faults:
+            start = 512 + 509
+            entry_fields = dict(nlb=8 * 6 - 1, prp2=self.bench.pointer(0, start))
+            self.bench.qwords(0, start, [HOST + 0x1000, HOST + 0x2000, fault])
+            descriptors = self.ring(**entry_fields)
+            self.assertEqual(len(descriptors), 4, hex(fault))
+            self.assert_error(descriptors, code, first=False)
+
+    def test_disable_aborts_with_08h(self):
+        self.stall(1000)
+        self.bench.ring(1, True, 4 + 2, 0)
+        first, abort = self.bench.descriptors(0x80)
+        self.assertEqual((first.status, first.addr), (STATUS_DATA, HOST))
+        self.assertEqual((abort.status, abort.addr, abort.first, abort.last, abort.length), (STATUS_ABORT, 0x08 << 2, False, True, 0))
+
+    def test_data_descriptors_keep_their_addresses(self):
+        (one,) = self.ring(prp1=HOST + 0x204, nlb=3)
+        self.assertEqual((one.status, one.addr), (STATUS_DATA, HOST + 0x204))
+        first, second = self.ring(prp1=HOST + 0x800, nlb=7, prp2=HOST + 0x7000)
+        self.assertEqual((first.addr, second.addr), (HOST + 0x800, HOST + 0x7000))
+
+
+class HeldDescriptors(unittest.TestCase):
+    """Errors that wait while the back end holds descriptors back, and a disable that meets them."""
+
+    def setUp(self):
+        self.bench = Bench()
+        self.bench.queue(0, 0, 8)
+        self.bench.queue(1, 8, 8)
+        self.bench.engine.hold_descriptors(True)
+
+    def test_disable_gives_one_abort_and_no_error(self):
+        self.bench.entry(0, 0, Entry(cid=1, opcode=0x00, prp1=HOST))
+        self.bench.entry(0, 1, Entry(cid=2, prp1=HOST, nlb=8 * 5 - 1, prp2=self.bench.pointer(1, 100)))
+        self.bench.doorbell(0, 2)
+        self.assertEqual(self.bench.descriptors(), [])
+        self.assertEqual(self.bench.heads(), [])
+        self.bench.ring(1, True, 2, 0)
+        self.bench.engine.hold_descriptors(False)
+        for cid in (1, 2):
+            (only,) = self.bench.descriptors(cid)
+            self.assertEqual((only.status, only.addr, only.first, only.last), (STATUS_ABORT, 0x08 << 2, True, True))
+        self.assertEqual(self.bench.heads(0), [(0, 1), (0, 2)])
+        self.assertEqual(self.bench.ring(1, False, REG_COMMAND_ERROR_COUNT).data, 0)
+        self.assertEqual(self.bench.ring(1, False, 2).data, 2)
+
+    def test_error_waits_and_keeps_its_code(self):
+        self.bench.entry(0, 8, Entry(cid=3, prp1=HOST, slba=1 << 48))
+        self.bench.doorbell(1, 1)
+        self.assertEqual(self.bench.descriptors(3), [])
+        self.bench.entry(0, 0, Entry(cid=4, prp1=HOST + 0x100, nlb=0))
+        self.bench.doorbell(0, 1)
+        self.assertEqual(len(self.bench.descriptors(4)), 1)
+        self.bench.engine.hold_descriptors(False)
+        (only,) = self.bench.descriptors(3)
+        self.assertEqual((only.status, only.addr), (STATUS_ERROR, 0x80 << 2))
+        self.assertEqual(self.bench.ring(1, False, REG_COMMAND_ERROR_COUNT).data, 1)
+
+    def test_core_reset_drops_waiting_errors(self):
+        self.bench.entry(0, 0, Entry(cid=5, prp1=HOST + 1))
+        self.bench.doorbell(0, 1)
+        self.bench.engine.core_reset()
+        self.bench.engine.hold_descriptors(False)
+        self.assertEqual(self.bench.descriptors(5), [])
+
+
+class DisableMeetsClaim(unittest.TestCase):
+    """Release 1.2: a disable and a walk's next-page claim leave no page held, in either order."""
+
+    def setUp(self):
+        self.bench = Bench()
+        self.bench.queue(0, 0, 8)
+        self.entry = Entry(cid=6, prp1=HOST, nlb=8 * 4 - 1, prp2=self.bench.pointer(0, 511))
+        self.bench.entry(0, 0, self.entry)
+        self.bench.doorbell(0, 1)
+        self.assertEqual(len(self.bench.descriptors(6)), 1)
+
+    def check_page_free(self):
+        first, abort = self.bench.descriptors(6)
+        self.assertEqual((abort.status, abort.addr, abort.first), (STATUS_ABORT, 0x08 << 2, False))
+        self.assertEqual(self.bench.engine.slices[0].contexts, [])
+        self.bench.qwords(0, 600, [HOST + 0x1000, HOST + 0x2000, HOST + 0x3000])
+        self.bench.qwords(0, 600, [HOST + 0x4000, HOST + 0x5000, HOST + 0x6000])
+        self.assertEqual(self.bench.ring(1, False, REG_LANE_DROP_COUNT).data, 0)
+        self.bench.ring(1, True, 2, 1)
+        self.bench.entry(0, 0, Entry(cid=7, prp1=HOST, nlb=8 * 4 - 1, prp2=self.bench.pointer(0, 600)))
+        self.bench.doorbell(0, 1)
+        addresses = [one.addr for one in self.bench.descriptors(7)]
+        self.assertEqual(addresses, [HOST, HOST + 0x4000, HOST + 0x5000, HOST + 0x6000])
+
+    def test_claim_then_disable(self):
+        self.bench.qwords(0, 511, [self.bench.pointer(0, 600)])
+        self.assertEqual(self.bench.engine.slices[0].contexts[0].held, (600, 602))
+        self.bench.ring(1, True, 2, 0)
+        self.check_page_free()
+
+    def test_disable_then_pointer(self):
+        self.bench.ring(1, True, 2, 0)
+        self.bench.qwords(0, 511, [self.bench.pointer(0, 600)])
+        self.check_page_free()
+
+
 class Doorbells(unittest.TestCase):
     def test_validity(self):
         bench = Bench()
diff -ruN a/tests/test_release_diff.py b/tests/test_release_diff.py
--- a/tests/test_release_diff.py
+++ b/tests/test_release_diff.py
@@ -0,0 +1,71 @@
+# Release 1.2 cases against release 1.1's: only the status of error and abort descriptors may change
+
+import os
+import subprocess
+import sys
+import tempfile
+import unittest
+
+ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
+
+# Release 1.1's cases, by default tests/cases of the folder where the tests run. From a copy of the
+# sources with the release 1.2 patches applied, run the tests from the folder that holds release
+# 1.1, or name its cases in SQE_RELEASE_CASES.
+RELEASE_CASES = os.environ.get("SQE_RELEASE_CASES", os.path.join("tests", "cases"))
+
+ADDR_MASK = (1 << 64) - 1
+STATUS_CODE_BITS = 0x1FFC
+
+
+class ChangesFromRelease11(unittest.TestCase):
+    def setUp(self):
+        if os.path.realpath(RELEASE_CASES) == os.path.realpath(os.path.join(ROOT, "tests", "cases")):
+            self.fail(f"{RELEASE_CASES} holds this copy's own cases, not release 1.1's; "
+                      "run from the folder that holds release 1.1 or set SQE_RELEASE_CASES")
+
+    def test_only_status_codes_change(self):
+        with tempfile.TemporaryDirectory() as folder:
+            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--base", "--out", folder],
+                           check=True, capture_output=True)
+            made = sorted(os.listdir(folder))
+            released = sorted(name for name in os.listdir(RELEASE_CASES) if name.endswith(".hex"))
+            self.assertEqual(made, released)
+            changed = 0
+            for name in made:
+                with open(os.path.join(folder, name)) as handle:
+                    new = handle.read().splitlines()
+                with open(os.path.join(RELEASE_CASES, name)) as handle:
+                    old = handle.read().splitlines()
+                self.assertEqual(len(new), len(old), f"{name}: line count")
+                for number, (now, before) in enumerate(zip(new, old), 1):
+                    if now == before:
+                        continue
+                    where = f"{name} line {number}: {before} became {now}"
+                    self.assertTrue(name.endswith(".desc.hex"), where)
+                    now_value, before_value = int(now, 16), int(before, 16)
+                    status = (now_value >> 182) & 3
+                    self.assertIn(status, (1, 2), where)
+                    self.assertEqual(now_value & ~ADDR_MASK, before_value & ~ADDR_MASK, where)
+                    self.assertEqual(before_value & ADDR_MASK, 0, where)
+                    address = now_value & ADDR_MASK
+                    self.assertEqual(address & ~STATUS_CODE_BITS, 0, where)
+                    code = address >> 2
+                    self.assertIn(code, (0x02, 0x13, 0x80) if status == 1 else (0x08,), where)
+                    changed += 1
+            self.assertGreater(changed, 0)
+
+    def test_release_11_errors_carry_no_status(self):
+        for name in sorted(os.listdir(RELEASE_CASES)):
+            if not name.endswith(".desc.hex"):
+                continue
+            with open(os.path.join(RELEASE_CASES, name)) as handle:
+                for line in handle:
+                    if line.startswith("//"):
+                        continue
+                    value = int(line, 16)
+                    if (value >> 182) & 3:
+                        self.assertEqual(value & ADDR_MASK, 0, f"{name}: {line.strip()}")
+
+
+if __name__ == "__main__":
+    unittest.main()
