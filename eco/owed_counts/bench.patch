--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1964,10 +1964,16 @@
     run.write_entry(0, run.queue(0).tail, entry)
     for qword, values in landed:
         run.write_qwords(0, qword, values)
-    list_end_ring(run, 0)
-    run.disable_queue(0)
+    late_list_disable(run, 0, entry)
+
+
+def late_list_disable(run, sq, entry):
+    """Ring queue sq for its written entry, disable the queue while the walk waits, and enable it again
+    once the command has ended with its abort."""
+    list_end_ring(run, sq)
+    run.disable_queue(sq)
     expect_end(run, entry, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
-    run.enable_queue(0)
+    run.enable_queue(sq)
 
 
 def late_list_ring(run, sq, list_qword, count, write_list=False):
@@ -2139,13 +2145,13 @@
 
     queues gives queues A and B of each slice, which may be one queue. List k has n entries (24 to
     60) at the end of page k. Where pointers[k] is set, the page's last qword holds a pointer to m
-    more entries (8 to 40) on another page, which lands ahead of the rest of its half. B walks a
-    list of its own while A's lists are owed. Once they have landed, B reads a list on the last
-    qwords of each, written 40 cycles after B's doorbell, which a list that was not taken to its end
-    would have left marked. Behind each list that goes on through a pointer, B then reads a list
-    that lands before its doorbell, which owed qwords past the list's last entry would take. With
-    swapped, A's lists land by halves, each odd half after the even half that follows it. With beyond,
-    m is drawn from beyond.
+    more entries (8 to 40) on another page, which lands ahead of the rest of its half. B is rung on
+    a list of its own while A's lists are owed, and walks it once their late pointers have landed.
+    Then B reads a list on the last qwords of each, written 40 cycles after B's doorbell, which a
+    list that was not taken to its end would have left marked. Behind each list that goes on through
+    a pointer, B then reads a list that lands before its doorbell, which owed qwords past the list's
+    last entry would take. With swapped, A's lists land by halves, each odd half after the even half
+    that follows it. With beyond, m is drawn from beyond.
     """
     order = " swapped" if swapped else ""
     run.phase(f"{number}: four lists, pointers {''.join(str(int(pointer)) for pointer in pointers)}{order}")
@@ -2178,13 +2184,14 @@
     for sq, _ in queues.values():
         run.enable_queue(sq)
 
-    # Let B walk a list of its own while A's lists are owed, then land them
+    # Ring B on a list of its own while A's lists are owed, then land them
+    # B's walk waits until the last late pointer has landed, so B is checked only after that.
     seconds = [late_list_ring(run, sq, LATE_LIST_BETWEEN, run.rng.randrange(2, 41), write_list=True)
                for _, sq in queues.values()]
-    late_list_check(run, seconds)
     for slice_index, commands in lists.items():
         for _, pages in commands:
             late_list_land(run, slice_index, pages, swapped)
+    late_list_check(run, seconds)
 
     # Ring B for the last qwords of each list, and write B's lists 40 cycles later
     seconds = []
@@ -2529,6 +2536,262 @@
     late_list_check(run, [(second, own, start + offset)], [0])
 
 
+# Tries of late_list_early_page, late_list_behind and late_list_twice at random sizes
+EARLY_PAGE_TRIES = 6
+BEHIND_TRIES = 4
+TWICE_TRIES = 6
+
+# late_list_early_page: cycles from B's doorbell to the first write of A's page 1
+EARLY_PAGE_DELAYS = range(11)
+
+
+def quad_beats(qword, count):
+    """Beats of count qwords from qword written as whole quads."""
+    return len(range(qword // 4, (qword + count - 1) // 4 + 1))
+
+
+@case(name="late_list_early_page_12", contexts=12, added=True)
+@case(added=True)
+def late_list_early_page(run):
+    """A later page of an aborted list lands ahead of the pointer that names it, and B's list lies on it.
+
+    Slice 0 runs queue A (SQ 0, slots 0 to 7) and queue B (SQ 1, slots 8 to 15). A's list holds q
+    entries (4 to 60) up to the pointer in qword 1023, which names qword 1024, and m entries (8 to
+    40) from there. None of it has landed when queue A is disabled. A's page 2 then lands, one beat
+    a cycle, as whole quads in list order or, in every second try, as lane subsets in random order.
+    B is rung 20 cycles later with a list of 2 to m - 1 entries at qword 1024, and A's page 1 lands
+    0 to 10 cycles after B's doorbell, so that B's walk meets A's landed page 2 before the pointer
+    has named it. B's list is written 40 cycles after B's doorbell. B's segments must carry B's
+    entries, and LANE_DROP_COUNT must stay 0.
+    """
+    run.configure(slices=[0])
+    run.setup_queue(0, 0, 8)
+    run.setup_queue(1, 8, 8)
+    run.completion(COMPLETION_RANDOM)
+    for number in range(EARLY_PAGE_TRIES):
+        q, m = run.rng.randrange(4, 61), run.rng.randrange(8, 41)
+        early_page_try(run, number, q, m, run.rng.choice(EARLY_PAGE_DELAYS), bool(number % 2))
+    read_counters(run, slices=[0])
+
+
+def early_page_try(run, number, q, m, delay, shuffled):
+    run.phase(f"{number}: q {q} m {m}, {delay} cycles{' lanes' if shuffled else ''}")
+    start = 2 * PAGE_QWORDS - 1 - q
+    entry = data_command(run, 1 + q + m)
+    first_page, second_page = chained_list(run, 0, start, run.list_values(q + m), [2 * PAGE_QWORDS])
+    late_list_abort(run, entry, start)
+
+    # Land page 2 ahead of its pointer
+    if shuffled:
+        shuffled_lanes(run, 0, [second_page])
+    else:
+        run.write_qwords(0, *second_page)
+    run.wait(20)
+
+    # Ring B on page 2, then land page 1 and B's own list
+    count = run.rng.randrange(2, m)
+    second, values, list_qword = late_list_ring(run, 1, 2 * PAGE_QWORDS, count)
+    run.wait(delay)
+    run.write_qwords(0, *first_page)
+    run.wait(40 - delay - quad_beats(start, q + 1))
+    run.write_qwords(0, list_qword, values)
+    late_list_check(run, [(second, values, list_qword)], [0])
+
+
+@case(name="late_list_behind_12", contexts=12, added=True)
+@case(added=True)
+def late_list_behind(run):
+    """B's list lands in the cycle after an aborted list's late pointer, on the page that the pointer names.
+
+    Slice 0 runs queue A (SQ 0, slots 0 to 7) and queue B (SQ 1, slots 8 to 15). A's list holds q
+    entries (4 to 60) up to the pointer in qword 1023, which names qword 1024, and m entries (8 to
+    40) from there. None of it has landed when queue A is disabled. The list then lands as whole
+    quads, one beat a cycle, page 2 first and then page 1 in list order, so that the quad of qwords
+    1020 to 1023 with the pointer is A's last beat. B's list of 2 to m entries from qword 1024 lands
+    as whole quads from the next cycle on, while the pointer's page is made owed, and B's entry and
+    doorbell follow. B's segments must carry B's entries, and LANE_DROP_COUNT must stay 0.
+    """
+    run.configure(slices=[0])
+    run.setup_queue(0, 0, 8)
+    run.setup_queue(1, 8, 8)
+    run.completion(COMPLETION_RANDOM)
+    for number in range(BEHIND_TRIES):
+        behind_try(run, number, run.rng.randrange(4, 61), run.rng.randrange(8, 41))
+    read_counters(run, slices=[0])
+
+
+def behind_try(run, number, q, m):
+    run.phase(f"{number}: q {q} m {m}")
+    start = 2 * PAGE_QWORDS - 1 - q
+    entry = data_command(run, 1 + q + m)
+    first_page, second_page = chained_list(run, 0, start, run.list_values(q + m), [2 * PAGE_QWORDS])
+    late_list_abort(run, entry, start)
+
+    # Land page 2, then page 1 up to the pointer's quad
+    run.write_qwords(0, *second_page)
+    run.write_qwords(0, *first_page)
+
+    # B's list back to back behind the pointer, then B's entry and doorbell
+    # Keep B's first beat in the cycle right after the pointer's, since only there does it meet the
+    # job that makes the pointer's page owed.
+    second = late_list_ring(run, 1, 2 * PAGE_QWORDS, run.rng.randrange(2, m + 1), write_list=True)
+    late_list_check(run, [second], [0])
+
+
+@case(name="late_list_twice_12", contexts=12, added=True)
+@case(added=True)
+def late_list_twice(run):
+    """Two aborted lists on the same qwords owe each qword twice, so B's list there reads its own entries.
+
+    Slice 0 runs queue A (SQ 0, slots 0 to 7), queue B (SQ 1, slots 8 to 15) and queue C (SQ 2,
+    slots 16 to 23). A1's one-page list of 6 to 40 entries from a qword between 512 and 911 has not
+    landed when queue A is disabled. A2's one-page list of 6 to 40 entries from the same qword is
+    then aborted the same way. A2 is the next command of queue A, or in every second try a command
+    of queue C whose entry landed before A1's. A1's list and then A2's land as whole quads in list
+    order, one beat a cycle. B is rung 20 cycles later with a list of 2 to 39 entries on the same
+    qwords, written 40 cycles after B's doorbell. B's segments must carry B's entries, and
+    LANE_DROP_COUNT must stay 0.
+    """
+    run.configure(slices=[0])
+    run.setup_queue(0, 0, 8)
+    run.setup_queue(1, 8, 8)
+    run.setup_queue(2, 16, 8)
+    run.completion(COMPLETION_RANDOM)
+    for number in range(TWICE_TRIES):
+        twice_try(run, number, run.rng.randrange(6, 41), run.rng.randrange(6, 41), 2 if number % 2 else 0)
+    read_counters(run, slices=[0])
+
+
+def twice_try(run, number, first_count, second_count, sq):
+    """One try of late_list_twice with A2 in queue sq."""
+    start = run.rng.randrange(PAGE_QWORDS, 912)
+    run.phase(f"{number}: A1 {first_count} A2 {second_count} at {start} SQ {sq}")
+    first = data_command(run, 1 + first_count)
+    second = data_command(run, 1 + second_count)
+    second.prp2 = run.cmb_pointer(0, start)
+
+    # Abort A1 and A2 with none of their lists landed
+    if sq != 0:
+        run.write_entry(sq, run.queue(sq).tail, second)
+    late_list_abort(run, first, start)
+    if sq == 0:
+        run.write_entry(sq, run.queue(sq).tail, second)
+    late_list_disable(run, sq, second)
+
+    # Land both lists, then ring B on the same qwords
+    run.write_qwords(0, start, run.list_values(first_count))
+    run.write_qwords(0, start, run.list_values(second_count))
+    run.wait(20)
+    late_list_second(run, start, run.rng.randrange(2, 40))
+
+
+# owed_pages: the pages that its lists cover, the fewest entries of a list, the placements of A's
+# lists, and the commands of A or B that wait at once, which a slice of the fewest contexts can hold
+OWED_PAGES = range(1, 4)
+OWED_LIST_MIN = 8
+OWED_PLACEMENTS = 2
+OWED_BATCH = CONTEXTS
+
+
+@extends(disable)
+def owed_pages(run):
+    """Aborted lists over every qword of pages 1 to 3 in slice 0, each qword owed twice in each of four
+    rounds, and after each round B's lists over the same qwords.
+
+    Queue A (SQ 0) places two lists a page, split at a random qword, of 8 to 504 entries each, and
+    each list is cut again at a random half. In a round one part of every list lands twice, then two
+    commands of A abort on each list, four at a time and in random order, and then the other part
+    lands twice. Every pass lands as lane subsets in random order. Where the first part has landed,
+    A's walks read it, and the releases owe qwords that have landed. Each of two placements runs a
+    round with the first parts landed first and then one with the last parts. After each round queue
+    B (SQ 1) reads lists over all three pages, split at places of their own, four commands at a time,
+    each list written 40 cycles after the doorbells. B's segments must carry B's entries, and
+    LANE_DROP_COUNT must stay 0.
+    """
+    run.phase("owed qwords of pages 1 to 3")
+    for placement in range(OWED_PLACEMENTS):
+        lists = owed_lists(run)
+        for first_parts in (True, False):
+            run.phase(f"{placement}: {'first' if first_parts else 'last'} parts landed first")
+            owed_round(run, lists, first_parts)
+            owed_check(run)
+    read_counters(run, slices=[0])
+
+
+def owed_lists(run):
+    """Two lists a page over every qword of OWED_PAGES, split at a random qword, as (start, count, cut)
+    with a random half boundary cut inside the list."""
+    lists = []
+    for page in OWED_PAGES:
+        first = page * PAGE_QWORDS
+        split = run.rng.randrange(OWED_LIST_MIN, PAGE_QWORDS - OWED_LIST_MIN + 1)
+        for start, count in ((first, split), (first + split, PAGE_QWORDS - split)):
+            lists.append((start, count, 4 * run.rng.randrange(start // 4 + 1, (start + count - 1) // 4 + 1)))
+    return lists
+
+
+def owed_batches(items):
+    return [items[place:place + OWED_BATCH] for place in range(0, len(items), OWED_BATCH)]
+
+
+def owed_round(run, lists, first_parts):
+    """Land one part of each (start, count, cut) of lists twice, the part before the cut with first_parts
+    and the part from it otherwise, abort two commands of A on each list, and land the other part twice."""
+    early, late = [], []
+    for start, count, cut in lists:
+        parts = [(start, cut - start), (cut, start + count - cut)]
+        if not first_parts:
+            parts.reverse()
+        early.append(parts[0])
+        late.append(parts[1])
+    owed_land(run, early)
+
+    # Two aborts on each list
+    # A batch never holds one list twice, since its second command would find the page live.
+    placed = [(start, count) for start, count, _ in lists]
+    first, second = list(placed), list(placed)
+    run.rng.shuffle(first)
+    run.rng.shuffle(second)
+    while any(len(set(batch)) < len(batch) for batch in owed_batches(first + second)):
+        run.rng.shuffle(second)
+    for batch in owed_batches(first + second):
+        queue = run.queue(0)
+        entries = []
+        for offset, (start, count) in enumerate(batch):
+            entry = data_command(run, 1 + count)
+            entry.prp2 = run.cmb_pointer(0, start)
+            run.write_entry(0, (queue.tail + offset) % queue.size, entry)
+            entries.append(entry)
+        run.doorbell(0, (queue.tail + len(batch)) % queue.size)
+        run.disable_queue(0)
+        for entry in entries:
+            expect_end(run, entry, STATUS_ABORT, SC_ABORTED_SQ_DELETION)
+        run.enable_queue(0)
+
+    owed_land(run, late)
+
+
+def owed_land(run, parts):
+    """Land each (qword, count) of parts twice, each time as lane subsets in random order.
+
+    The random beats vary, from qword to qword and from round to round, how many cycles of a qword's
+    clock group pass between its writes and the jobs that owe it.
+    """
+    for _ in range(2):
+        shuffled_lanes(run, 0, [(qword, run.list_values(count)) for qword, count in parts])
+
+
+def owed_check(run):
+    """Ring B for lists over every qword of OWED_PAGES, a batch at a time, and write each batch's lists
+    40 cycles after its doorbells."""
+    for batch in owed_batches(owed_lists(run)):
+        seconds = [late_list_ring(run, 1, start, count) for start, count, _ in batch]
+        run.wait(40)
+        for _, values, list_qword in seconds:
+            run.write_qwords(0, list_qword, values)
+        late_list_check(run, seconds, [0])
+
+
 # Back-end resets of one cycle, then at the points where earlier cycles are spent, and a few longer
 LINK_BLIP_DELAYS = (30, 17, 2, 45, 0, 23, 1, 60, 5, 3)
 
--- a/model/sqe_model.py
+++ b/model/sqe_model.py
@@ -14,6 +14,8 @@
 SLICE_WINDOW_BYTES = 16 * 1024
 CONTEXTS = 4
 COUNTER_MAX = 0xFFFF
+QWORD_COUNT_MIN = -2
+QWORD_COUNT_MAX = 2
 MASK64 = (1 << 64) - 1
 
 STATUS_DATA = 0
@@ -220,12 +222,11 @@
         self.reset()
 
     def reset(self):
-        """Core reset: every register and lane-written bit cleared, the macros keep their contents."""
-        self.written = [False] * QWORDS
+        """Core reset: every register and qword count cleared, the macros keep their contents."""
+        self.counts = [0] * QWORDS
         self.in_flight = [False] * SLOTS
         self.queues = [Queue() for _ in range(QUEUES_PER_SLICE)]
         self.contexts = []
-        self.owed = [False] * QWORDS
         self.late_pointers = {}
         self.lane_drop_count = 0
         self.doorbell_error_count = 0
@@ -233,6 +234,23 @@
         self.list_base = 0
         self.round_robin = 0
 
+    # Qword counts
+
+    def landed(self, qword):
+        """Whether the qword reads as written: more writes have landed on it than aborted lists owe it."""
+        return self.counts[qword] > 0
+
+    def count_write(self, qword):
+        self.counts[qword] = min(self.counts[qword] + 1, QWORD_COUNT_MAX)
+
+    def count_owed(self, qword):
+        self.counts[qword] = max(self.counts[qword] - 1, QWORD_COUNT_MIN)
+
+    def walk_may_read(self, qword):
+        """A live walk reads a qword that has landed, and only while no aborted list's late page is unknown,
+        since a landed qword may then be that list's."""
+        return self.landed(qword) and not self.late_pointers
+
     # Ownership of qwords
 
     def qword_held_by(self, qword, exclude=None):
@@ -258,10 +276,10 @@
                 continue
             if self.in_flight[qword // LANES] and qword // LANES != owner.slot:
                 continue
-            self.written[qword] = False
+            self.counts[qword] = 0
 
     def release(self, command):
-        """Release the command's held page: clear it, and with an aborted walk owe its qwords that have not landed."""
+        """Release the command's held page: clear it, and with an aborted walk owe each of its qwords one write."""
         if not command.aborted:
             self.clear_qwords(command.held_qwords(), command)
             return
@@ -270,8 +288,7 @@
                 continue
             if self.in_flight[qword // LANES] and qword // LANES != command.slot:
                 continue
-            self.owed[qword] = not self.written[qword]
-            self.written[qword] = False
+            self.count_owed(qword)
 
     def window_qword(self, address):
         """Qword index of an address in this slice's window, or None when the address lies outside."""
@@ -282,26 +299,26 @@
     # Ingress
 
     def write_half(self, slot, half, lanes, data):
+        """Take the lanes of a half. A written qword of a slot in flight drops the write, and so does one
+        that a context holds unless a late pointer is pending."""
         pointers = []
         for lane in range(4):
             if not lanes & (1 << lane):
                 continue
             qword = slot * LANES + half * 4 + lane
             page = qword // PAGE_QWORDS
-            if qword % PAGE_QWORDS == PAGE_QWORDS - 1 and not self.written[qword] and page in self.late_pointers:
+            if qword % PAGE_QWORDS == PAGE_QWORDS - 1 and not self.landed(qword) and page in self.late_pointers:
                 self.memory[qword] = data[lane] & MASK64
-                self.owed[qword] = False
+                self.count_write(qword)
                 pointers.append((data[lane] & MASK64, self.late_pointers.pop(page)))
                 continue
-            if self.owed[qword]:
-                self.memory[qword] = data[lane] & MASK64
-                self.owed[qword] = False
-                continue
-            if self.qword_in_flight(qword) and self.written[qword]:
-                self.lane_drop_count = saturating_increment(self.lane_drop_count)
-                continue
+            if self.landed(qword):
+                held = self.qword_held_by(qword) is not None and not self.late_pointers
+                if self.in_flight[slot] or held:
+                    self.lane_drop_count = saturating_increment(self.lane_drop_count)
+                    continue
             self.memory[qword] = data[lane] & MASK64
-            self.written[qword] = True
+            self.count_write(qword)
         for pointer, entries in pointers:
             self.take_late_pointer(pointer, entries)
 
@@ -323,7 +340,7 @@
         if not queue.enabled or queue.fetch == queue.tail:
             return False
         slot = queue.slot_of(queue.fetch)
-        return all(self.written[slot * LANES + lane] for lane in range(LANES))
+        return all(self.landed(slot * LANES + lane) for lane in range(LANES))
 
     def fetch_one(self):
         if len(self.contexts) >= self.context_count:
@@ -429,7 +446,7 @@
         self.engine.notify("ended", self.index, command)
         self.in_flight[command.slot] = False
         for lane in range(LANES):
-            self.written[command.slot * LANES + lane] = False
+            self.counts[command.slot * LANES + lane] = 0
         self.advance_head(command.local)
 
     def segment_address(self, command, index):
@@ -455,7 +472,7 @@
             address = self.segment_address(command, index)
             if address is None:
                 qword = command.walk_qword
-                if not self.written[qword]:
+                if not self.walk_may_read(qword):
                     return progress
                 if qword == command.pointer_qword:
                     if self.engine.data_stalled:
@@ -509,12 +526,12 @@
         """Walk the rest of a list that an ended command no longer sends; return whether the walk is over.
 
         The walk reads each entry and follows each next-page pointer, so that every page of the list is
-        cleared as the context leaves it. It waits at a qword that has not landed (an aborted command
+        cleared as the context leaves it. It waits where a walk that sends waits (an aborted command
         stops there instead), and ends at a pointer that fails its checks, keeping the first cause.
         """
         while not command.list_over and command.entries_left > 0:
             qword = command.walk_qword
-            if not self.written[qword]:
+            if not self.walk_may_read(qword):
                 return False
             if qword == command.pointer_qword:
                 self.follow_pointer(command)
@@ -549,14 +566,14 @@
         At each page that ends in a pointer, a landed pointer is checked as a live walk checks it and
         followed when it passes. A pointer that has not landed ends the walk and leaves a late-pointer
         record for its page end with the entries still needed after it. Every page is released as the
-        walk leaves it, so its qwords that have not landed are owed.
+        walk leaves it, so each of its qwords is owed one write.
         """
         command.aborted = not command.list_over
         while not command.list_over and command.held is not None and command.pointer_qword is not None:
             pointer = command.pointer_qword
             command.entries_left -= pointer - command.walk_qword
             command.walk_qword = pointer
-            if not self.written[pointer]:
+            if not self.landed(pointer):
                 self.late_pointers[pointer // PAGE_QWORDS] = command.entries_left
                 break
             if self.follow_pointer(command) is not None:
@@ -567,18 +584,17 @@
         """Give the page that a late pointer names to its aborted list, and go on through the pointers
         of that page that have landed.
 
-        The named qwords are cleared where they have landed and owed where they have not, without a
-        check against live commands.
+        Each named qword is owed one write, without a check against live commands, so that a write of
+        the list that landed ahead of the pointer is taken back and one that has not landed is owed.
         """
         while True:
             qword = self.window_qword(pointer)
             if pointer & 7 or qword is None:
                 return
             first, last, has_pointer = list_page_range(qword, entries)
-            landed = self.written[last]
+            landed = self.landed(last)
             for one in range(first, last + 1):
-                self.owed[one] = not self.written[one]
-                self.written[one] = False
+                self.count_owed(one)
             if not has_pointer:
                 return
             entries -= last - first
@@ -588,14 +604,13 @@
             pointer = self.memory[last]
 
     def clear_slots(self, slots):
-        """A queue disable's clear: lane-written and owed bits of the slots not in flight, and the
-        late-pointer records whose page end lies in them."""
+        """A queue disable's clear: the qword counts of the slots not in flight, and the late-pointer
+        records whose page end lies in them."""
         for slot in slots:
             if self.in_flight[slot]:
                 continue
             for lane in range(LANES):
-                self.written[slot * LANES + lane] = False
-                self.owed[slot * LANES + lane] = False
+                self.counts[slot * LANES + lane] = 0
             if (slot + 1) * LANES % PAGE_QWORDS == 0:
                 self.late_pointers.pop(slot * LANES // PAGE_QWORDS, None)
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -192,8 +192,7 @@
         self.bench.doorbell(1, 1)
         (refused,) = self.bench.descriptors(31)
         self.assertEqual(refused.status, STATUS_ERROR)
-        written = self.bench.engine.slices[0].written
-        self.assertEqual((written[610], written[611]), (False, False))
+        self.assertEqual(self.bench.engine.slices[0].counts[610:612], [0, 0])
 
     def test_disable_aborts_and_clears(self):
         self.bench.entry(0, 0, Entry(cid=40, prp1=HOST, nlb=4 * 8 - 1, prp2=self.bench.pointer(0, 700)))
@@ -202,7 +201,7 @@
         self.bench.ring(1, True, 2, 0)
         first, abort = self.bench.descriptors(40)
         self.assertEqual((abort.status, abort.first, abort.last, abort.addr), (STATUS_ABORT, False, True, 0x08 << 2))
-        self.assertFalse(any(self.bench.engine.slices[0].written[700:703]))
+        self.assertEqual(self.bench.engine.slices[0].counts[700:703], [-1, 0, 0])
         self.assertEqual(self.bench.heads(0), [(0, 1)])
         self.assertEqual(self.bench.ring(1, False, 2).data, 2)
         self.assertEqual(self.bench.ring(1, False, 3).data, 0x010101)
@@ -399,7 +398,7 @@
     def setUp(self):
         self.bench = Bench()
         self.bench.queue(0, 0, 8)
-        self.written = self.bench.engine.slices[0].written
+        self.counts = self.bench.engine.slices[0].counts
 
     def test_rejected_command_waits_for_its_list(self):
         self.bench.entry(0, 0, Entry(cid=1, opcode=0x00, prp1=HOST, nlb=4 * 8 - 1, prp2=self.bench.pointer(0, 700)))
@@ -410,7 +409,7 @@
         self.bench.qwords(0, 702, [HOST + 0x3000])
         (only,) = self.bench.descriptors(1)
         self.assertEqual((only.status, only.addr), (STATUS_ERROR, 0x00 << 2))
-        self.assertFalse(any(self.written[700:703]))
+        self.assertEqual(self.counts[700:703], [0] * 3)
         self.assertEqual(self.bench.ring(1, False, REG_LANE_DROP_COUNT).data, 0)
 
     def test_rejected_command_clears_every_page(self):
@@ -421,7 +420,7 @@
         self.bench.doorbell(0, 1)
         (only,) = self.bench.descriptors(2)
         self.assertEqual((only.status, only.addr), (STATUS_ERROR, 0x02 << 2))
-        self.assertFalse(any(self.written[1021:1024]) or any(self.written[1100:1103]))
+        self.assertEqual((self.counts[1021:1024], self.counts[1100:1103]), ([0] * 3, [0] * 3))
 
     def test_aborted_walk_stops_where_the_list_ends(self):
         entry = Entry(cid=3, slba=1 << 48, prp1=HOST, nlb=10 * 8 - 1, prp2=self.bench.pointer(0, 1021))
@@ -433,7 +432,7 @@
         self.bench.ring(1, True, 2, 0)
         (only,) = self.bench.descriptors(3)
         self.assertEqual((only.status, only.addr), (STATUS_ABORT, 0x08 << 2))
-        self.assertFalse(any(self.written[1021:1024]) or any(self.written[1100:1107]))
+        self.assertEqual((self.counts[1021:1024], self.counts[1100:1107]), ([0] * 3, [0] * 4 + [-1] * 3))
         self.assertEqual(self.bench.ring(1, False, REG_COMMAND_ERROR_COUNT).data, 0)
 
     def test_overlapping_rejection_walks_nothing(self):
@@ -447,15 +446,15 @@
 
 
 class LateListWrites(unittest.TestCase):
-    """The rest of an aborted list is owed, and its writes are stored but never marked as written."""
+    """Each qword of an aborted list's rest is owed a write, and the write that pays it is stored but does
+    not read as written."""
 
     def setUp(self):
         self.bench = Bench()
         self.bench.queue(0, 0, 8)
         self.bench.queue(1, 8, 8)
         self.slice = self.bench.engine.slices[0]
-        self.written = self.slice.written
-        self.owed = self.slice.owed
+        self.counts = self.slice.counts
         self.first_page = [HOST + 0x1000, HOST + 0x2000, HOST + 0x3000, self.bench.pointer(0, 1024)]
         self.second_page = [HOST + 0x1000 * k for k in range(4, 9)]
 
@@ -492,28 +491,26 @@
     def test_aborted_walk_owes_the_rest_of_its_page(self):
         with self.subTest(landed="nothing"):
             self.abort_waiting()
-            self.assertEqual((self.owed[1019], self.owed[1020:1024], self.owed[1024]), (False, [True] * 4, False))
+            self.assertEqual(self.counts[1019:1025], [0] + [-1] * 4 + [0])
             self.assertEqual(self.slice.late_pointers, {1: 5})
 
         with self.subTest(landed="first page"):
             self.setUp()
             self.abort_waiting(landed=[(1020, self.first_page)])
-            self.assertFalse(any(self.written[1020:1029]) or any(self.owed[1020:1024]))
-            self.assertEqual((self.owed[1024:1029], self.owed[1029]), ([True] * 5, False))
+            self.assertEqual(self.counts[1020:1030], [0] * 4 + [-1] * 5 + [0])
             self.assertEqual(self.slice.late_pointers, {})
 
         with self.subTest(landed="qwords after the first one"):
             self.setUp()
             self.abort_waiting(landed=[(1102, [HOST] * 2), (1107, [HOST])], qword=1100, entries=10)
-            self.assertFalse(any(self.written[1100:1110]))
-            self.assertEqual(self.owed[1100:1111], [True, True, False, False, True, True, True, False, True, True, False])
+            self.assertEqual(self.counts[1100:1111], [-1, -1, 0, 0, -1, -1, -1, 0, -1, -1, 0])
 
     def test_owed_writes_are_taken_in_any_order(self):
         self.abort_waiting()
         values = self.first_page + self.second_page
         for qword in (1026, 1021, 1023, 1028, 1020, 1025, 1022, 1024, 1027):
             self.bench.qwords(0, qword, [values[qword - 1020]])
-        self.assertFalse(any(self.written[1020:1029]) or any(self.owed[1000:1100]))
+        self.assertEqual(self.counts[1000:1100], [0] * 100)
         self.assertEqual(self.slice.memory[1020:1029], values)
         self.assertEqual(self.slice.late_pointers, {})
         self.assertEqual(self.drops(), 0)
@@ -531,7 +528,7 @@
         self.bench.doorbell(1, 1)
         self.assertEqual(self.slice.contexts[0].held, (701, 704))
         self.bench.qwords(0, 700, [HOST + 0x1000 * k for k in range(6)])
-        self.assertFalse(any(self.written[700:706]) or any(self.owed[700:706]))
+        self.assertEqual(self.counts[700:706], [0] * 6)
         self.assertEqual(len(self.bench.descriptors(2)), 1)
 
         own = [HOST + 0x20000 * k for k in range(1, 5)]
@@ -543,9 +540,8 @@
         pointer = [(1021, [HOST, HOST, self.bench.pointer(0, 1100)])]
         with self.subTest(pointer="passes"):
             self.abort_waiting(landed=pointer)
-            self.assertEqual((self.owed[1020], self.owed[1021:1024]), (True, [False] * 3))
-            self.assertFalse(any(self.written[1020:1024]))
-            self.assertEqual((self.owed[1100:1105], self.owed[1105]), ([True] * 5, False))
+            self.assertEqual(self.counts[1020:1024], [-1, 0, 0, 0])
+            self.assertEqual(self.counts[1100:1106], [-1] * 5 + [0])
             self.assertEqual(self.slice.late_pointers, {})
 
         faults = {"misaligned": self.bench.pointer(0, 1100) + 4, "outside": self.bench.pointer(1, 1100),
@@ -557,30 +553,29 @@
                 self.bench.entry(0, 16, Entry(cid=3, prp1=HOST, nlb=3 * 8 - 1, prp2=self.bench.pointer(0, 1104)))
                 self.bench.doorbell(2, 1)
                 self.abort_waiting(landed=[(1021, [HOST, HOST, fault])])
-                self.assertEqual((self.owed[1020], self.owed[1021:1024]), (True, [False] * 3))
-                self.assertFalse(any(self.owed[1024:1200]) or self.slice.late_pointers)
+                self.assertEqual(self.counts[1020:1024], [-1, 0, 0, 0])
+                self.assertFalse(any(self.counts[1024:1200]) or self.slice.late_pointers)
                 self.bench.qwords(0, 1100, self.second_page[:4])
-                self.assertTrue(all(self.written[1100:1104]))
+                self.assertEqual(self.counts[1100:1104], [1] * 4)
 
     def test_late_pointer_names_the_next_page(self):
         self.abort_waiting()
         self.bench.qwords(0, 1020, self.first_page)
         self.assertEqual(self.slice.late_pointers, {})
-        self.assertEqual((self.owed[1020:1024], self.owed[1024:1029], self.owed[1029]), ([False] * 4, [True] * 5, False))
+        self.assertEqual(self.counts[1020:1030], [0] * 4 + [-1] * 5 + [0])
         self.bench.qwords(0, 1024, self.second_page)
-        self.assertFalse(any(self.written[1020:1029]) or any(self.owed[1020:1029]))
+        self.assertEqual(self.counts[1020:1029], [0] * 9)
         self.assertEqual(self.drops(), 0)
 
     def test_later_page_ahead_of_its_pointer(self):
-        # Page 2 lands ahead of the pointer and is marked until the pointer lands
+        # Page 2 lands ahead of the pointer and reads as written until the pointer lands
         self.abort_waiting()
         self.bench.qwords(0, 1024, self.second_page[:2])
-        self.assertEqual(self.written[1024:1026], [True, True])
+        self.assertEqual(self.counts[1024:1026], [1, 1])
         self.bench.qwords(0, 1020, self.first_page)
-        self.assertEqual((self.written[1024:1026], self.owed[1024:1026], self.owed[1026:1029]),
-                         ([False] * 2, [False] * 2, [True] * 3))
+        self.assertEqual(self.counts[1024:1029], [0, 0, -1, -1, -1])
         self.bench.qwords(0, 1026, self.second_page[2:])
-        self.assertFalse(any(self.written[1020:1029]) or any(self.owed[1020:1029]))
+        self.assertEqual(self.counts[1020:1029], [0] * 9)
 
     def test_late_pointers_chain(self):
         # Eight entries after 1023: one at 1534 and the pointer in 1535, then seven from 1600
@@ -588,22 +583,22 @@
             self.abort_waiting(entries=11)
             self.assertEqual(self.slice.late_pointers, {1: 8})
             self.bench.qwords(0, 1535, [self.bench.pointer(0, 1600)])
-            self.assertTrue(self.written[1535])
+            self.assertEqual(self.counts[1535], 1)
             self.bench.qwords(0, 1020, self.first_page[:3] + [self.bench.pointer(0, 1534)])
-            self.assertEqual((self.owed[1534], self.written[1535], self.owed[1535]), (True, False, False))
-            self.assertEqual((self.owed[1600:1607], self.owed[1607]), ([True] * 7, False))
+            self.assertEqual(self.counts[1534:1536], [-1, 0])
+            self.assertEqual(self.counts[1600:1608], [-1] * 7 + [0])
             self.assertEqual(self.slice.late_pointers, {})
 
         with self.subTest(second_pointer="late"):
             self.setUp()
             self.abort_waiting(entries=11)
             self.bench.qwords(0, 1020, self.first_page[:3] + [self.bench.pointer(0, 1534)])
-            self.assertEqual(self.owed[1534:1536], [True, True])
+            self.assertEqual(self.counts[1534:1536], [-1, -1])
             self.assertEqual(self.slice.late_pointers, {2: 7})
             self.bench.qwords(0, 1534, [HOST, self.bench.pointer(0, 1600)])
             self.assertEqual(self.slice.late_pointers, {})
-            self.assertEqual(self.owed[1600:1608], [True] * 7 + [False])
-            self.assertFalse(any(self.written[1534:1536]))
+            self.assertEqual(self.counts[1600:1608], [-1] * 7 + [0])
+            self.assertEqual(self.counts[1534:1536], [0, 0])
 
     def test_late_pointer_that_fails_ends_the_list(self):
         faults = [self.bench.pointer(0, 1100) + 4, self.bench.pointer(1, 1100), HOST + 0x7000]
@@ -612,17 +607,19 @@
                 self.setUp()
                 self.abort_waiting()
                 self.bench.qwords(0, 1020, self.first_page[:3] + [fault])
-                self.assertFalse(any(self.written[1020:1024]) or any(self.owed[1020:1024]))
+                self.assertEqual(self.counts[1020:1024], [0] * 4)
                 self.assertEqual(self.slice.late_pointers, {})
                 self.bench.qwords(0, 1100, self.second_page)
-                self.assertTrue(all(self.written[1100:1105]))
+                self.assertEqual(self.counts[1100:1105], [1] * 5)
 
     def test_newer_record_replaces_the_older(self):
         self.abort_waiting(entries=8)
         self.abort_waiting(cid=3, qword=1010, entries=20)
         self.assertEqual(self.slice.late_pointers, {1: 7})
+        self.assertEqual(self.counts[1009:1024], [0] + [-1] * 10 + [-2] * 4)
         self.bench.qwords(0, 1023, [self.bench.pointer(0, 1200)])
-        self.assertEqual((self.owed[1200:1207], self.owed[1207]), ([True] * 7, False))
+        self.assertEqual(self.counts[1023], -1)
+        self.assertEqual(self.counts[1200:1208], [-1] * 7 + [0])
 
     def test_unwritten_list_takes_the_next_writes(self):
         self.abort_waiting()
@@ -630,27 +627,27 @@
         # B's list lands before its doorbell and is taken as A's, its last qword as A's pointer
         values = [HOST + 0x40000 * k for k in range(1, 5)]
         self.assertEqual(len(self.ring_b(1020, values, list_first=True)), 1)
-        self.assertFalse(any(self.written[1020:1024]) or any(self.owed[1000:1100]))
+        self.assertEqual(self.counts[1000:1100], [0] * 100)
         self.assertEqual((self.slice.memory[1020:1024], self.slice.late_pointers), (values, {}))
         self.bench.qwords(0, 1020, values)
         self.assertEqual([one.addr for one in self.bench.descriptors(2)], [HOST] + values)
 
     def test_queue_disable_clears_owed_qwords_and_records(self):
         self.abort_waiting(qword=1000, entries=30)
-        self.assertEqual((self.owed[1000:1024], self.slice.late_pointers), ([True] * 24, {1: 7}))
+        self.assertEqual((self.counts[1000:1024], self.slice.late_pointers), ([-1] * 24, {1: 7}))
 
         # A queue over other slots leaves them
         self.bench.queue(2, 100, 20)
         self.bench.ring(1, True, 4 * 2 + 2, 0)
-        self.assertEqual((self.owed[1000:1024], self.slice.late_pointers), ([True] * 24, {1: 7}))
+        self.assertEqual((self.counts[1000:1024], self.slice.late_pointers), ([-1] * 24, {1: 7}))
 
         # A queue over slots 126 and 127 clears qwords 1008 to 1023 and the record of the page end
         self.bench.queue(2, 126, 2)
         self.bench.ring(1, True, 4 * 2 + 2, 0)
-        self.assertEqual((self.owed[1000:1008], self.owed[1008:1024]), ([True] * 8, [False] * 16))
+        self.assertEqual(self.counts[1000:1024], [-1] * 8 + [0] * 16)
         self.assertEqual(self.slice.late_pointers, {})
         self.bench.qwords(0, 1000, [HOST] * 24)
-        self.assertEqual((self.written[1000:1008], self.written[1008:1024]), ([False] * 8, [True] * 16))
+        self.assertEqual(self.counts[1000:1024], [0] * 8 + [1] * 16)
 
     def test_release_leaves_in_flight_slots_alone(self):
         # A's list runs into slot 129, which C's entry then takes while A waits
@@ -662,8 +659,7 @@
         self.bench.doorbell(2, 1)
         self.assertTrue(self.slice.in_flight[129])
         self.bench.ring(1, True, 2, 0)
-        self.assertEqual((self.owed[1028:1032], self.owed[1032:1036]), ([True] * 4, [False] * 4))
-        self.assertTrue(all(self.written[1032:1040]))
+        self.assertEqual(self.counts[1028:1040], [-1] * 4 + [1] * 8)
 
         # C's slot drops a write, and A's own qwords take theirs
         self.bench.write(0, 128, 1, [HOST + 0x1000] * 4)
@@ -674,10 +670,75 @@
     def test_core_reset_clears_owed_qwords_and_records(self):
         self.abort_waiting()
         self.bench.engine.core_reset()
-        self.assertFalse(any(self.slice.owed) or self.slice.late_pointers)
+        self.assertFalse(any(self.slice.counts) or self.slice.late_pointers)
         self.bench.configure()
         self.bench.qwords(0, 1020, self.first_page)
-        self.assertTrue(all(self.slice.written[1020:1024]))
+        self.assertEqual(self.slice.counts[1020:1024], [1] * 4)
+
+    def test_later_page_is_taken_back_from_a_live_walk(self):
+        # B's walk waits on A's landed page 2 until the pointer has named it, and then for B's own list
+        self.abort_waiting()
+        self.bench.qwords(0, 1024, self.second_page)
+        self.bench.entry(0, 8, Entry(cid=2, prp1=HOST, nlb=4 * 8 - 1, prp2=self.bench.pointer(0, 1024)))
+        self.bench.doorbell(1, 1)
+        self.assertEqual((self.counts[1024:1027], len(self.bench.descriptors(2))), ([1] * 3, 1))
+        self.bench.qwords(0, 1020, self.first_page)
+        self.assertEqual((self.counts[1024:1029], len(self.bench.descriptors(2))), ([0] * 5, 1))
+        own = [HOST + 0x30000 * k for k in range(1, 4)]
+        self.bench.qwords(0, 1024, own)
+        self.assertEqual([one.addr for one in self.bench.descriptors(2)], [HOST] + own)
+        self.assertEqual(self.drops(), 0)
+
+    def test_write_after_the_pointer_stays_counted(self):
+        self.abort_waiting()
+        self.bench.qwords(0, 1024, self.second_page)
+        self.bench.qwords(0, 1020, self.first_page)
+        own = [HOST + 0x50000 * k for k in range(1, 5)]
+        self.assertEqual([one.addr for one in self.ring_b(1024, own, list_first=True)], [HOST] + own)
+        self.assertEqual(self.drops(), 0)
+
+    def test_second_abort_owes_again(self):
+        self.abort_waiting(qword=700, entries=6)
+        self.abort_waiting(cid=3, qword=700, entries=4)
+        self.assertEqual(self.counts[699:707], [0] + [-2] * 4 + [-1] * 2 + [0])
+        self.bench.qwords(0, 700, [HOST + 0x1000 * k for k in range(6)])
+        self.bench.qwords(0, 700, [HOST + 0x2000 * k for k in range(4)])
+        self.assertEqual(self.counts[700:706], [0] * 6)
+        own = [HOST + 0x60000 * k for k in range(1, 6)]
+        self.assertEqual([one.addr for one in self.ring_b(700, own)], [HOST] + own)
+        self.assertEqual(self.drops(), 0)
+
+    def test_counts_saturate(self):
+        for _ in range(3):
+            self.bench.qwords(0, 700, [HOST])
+        self.assertEqual(self.counts[700], 2)
+        for cid in range(1, 6):
+            self.abort_waiting(cid=cid, qword=700, entries=2)
+        self.assertEqual(self.counts[700:702], [-2, -2])
+        for _ in range(3):
+            self.bench.qwords(0, 700, [HOST])
+        self.assertEqual(self.counts[700], 1)
+
+    def test_held_qword_takes_a_second_write_while_a_pointer_is_late(self):
+        # Without a late pointer the second write to a held qword that has landed is dropped
+        self.bench.entry(0, 8, Entry(cid=2, prp1=HOST, nlb=4 * 8 - 1, prp2=self.bench.pointer(0, 600)))
+        self.bench.doorbell(1, 1)
+        self.bench.qwords(0, 600, [HOST + 0x1000, HOST + 0x2000])
+        self.bench.qwords(0, 600, [HOST + 0x7000])
+        self.assertEqual((self.counts[600:602], self.drops()), ([1, 1], 1))
+        self.bench.qwords(0, 602, [HOST + 0x3000])
+
+        # With one, it is counted and stored, and the walk reads it once the pointer lands
+        self.abort_waiting(cid=3)
+        self.bench.entry(0, 9, Entry(cid=4, prp1=HOST, nlb=4 * 8 - 1, prp2=self.bench.pointer(0, 600)))
+        self.bench.doorbell(1, 2)
+        self.bench.qwords(0, 600, [HOST + 0x4000, HOST + 0x5000, HOST + 0x6000])
+        self.bench.qwords(0, 600, [HOST + 0x8000])
+        self.assertEqual((self.counts[600:603], self.drops()), ([2, 1, 1], 1))
+        self.assertEqual(len(self.bench.descriptors(4)), 1)
+        self.bench.qwords(0, 1020, self.first_page)
+        self.assertEqual([one.addr for one in self.bench.descriptors(4)],
+                         [HOST, HOST + 0x8000, HOST + 0x5000, HOST + 0x6000])
 
 
 class StalledData(unittest.TestCase):
@@ -697,7 +758,7 @@
         sent = self.bench.descriptors(1)
         self.assertEqual([descriptor.addr for descriptor in sent], [HOST, HOST + 0x1000, HOST + 0x2000])
         self.assertEqual(self.engine.cuttable, {0, 1, 2})
-        self.assertTrue(all(self.engine.slices[0].written[1021:1024]))
+        self.assertEqual(self.engine.slices[0].counts[1021:1024], [1] * 3)
 
     def test_abort_keeps_the_cut(self):
         self.bench.ring(1, True, 2, 0)
@@ -706,7 +767,7 @@
         self.assertEqual(len(sent), 4)
         self.assertEqual((sent[-1].status, sent[-1].addr, sent[-1].first), (STATUS_ABORT, 0x08 << 2, False))
         self.assertEqual(self.engine.cuttable, {0, 1, 2})
-        self.assertFalse(any(self.engine.slices[0].written[1021:1024]) or any(self.engine.slices[0].written[1100:1107]))
+        self.assertFalse(any(self.engine.slices[0].counts[1021:1024]) or any(self.engine.slices[0].counts[1100:1107]))
 
     def test_release_sends_the_rest_in_full(self):
         self.engine.stall_data(False)
@@ -734,7 +795,7 @@
         bench.engine.host_write(CMB + (1 << 17), [0, 0, 0, 0], 0xFFFFFFFF)
         bench.write(0, 0, 0, [1, 2, 3, 4], be=0)
         self.assertEqual(bench.ring(0, False, REG_DROP_COUNT).data, 3)
-        self.assertFalse(any(bench.engine.slices[0].written[0:4]))
+        self.assertFalse(any(bench.engine.slices[0].counts[0:4]))
 
     def test_doorbell_with_a_partial_lane_is_dropped(self):
         bench = Bench()
@@ -810,7 +871,7 @@
         bench.engine.in_reset = False
         bench.engine.core_reset()
         self.assertEqual(bench.ring(0, False, REG_WINDOW_CTRL).data, 0)
-        self.assertFalse(any(bench.engine.slices[0].written[0:8]))
+        self.assertFalse(any(bench.engine.slices[0].counts[0:8]))
         self.assertEqual(bench.engine.slices[0].memory[3], HOST)
 
 
