# Bench case builder

import os
import random

from sqe_model import (CONTEXTS, LANES, MASK64, QUEUES_PER_SLICE, QWORDS, SLICES, SQ_COUNT, Engine, Entry, pack_head_update,
                       REG_CMB_BASE_HI, REG_CMB_BASE_LO, REG_DB_BASE_HI, REG_DB_BASE_LO, REG_WINDOW_CTRL,
                       REG_LIST_BASE_HI, REG_LIST_BASE_LO, REG_SQ_BASE, REG_SQ_SIZE, REG_SQ_CTRL, REG_SQ_STATE)

OP_END = 0x00
OP_BEAT = 0x01
OP_RING = 0x02
OP_WAIT = 0x03
OP_WAIT_TOTALS = 0x04
OP_CHECK_TOTALS = 0x05
OP_WAIT_HEADS = 0x06
OP_RING_DRAIN = 0x07
OP_FILL = 0x08
OP_BACKEND = 0x09
OP_COMPLETION = 0x0A
OP_MEASURE = 0x0B
OP_RESET = 0x0C
OP_POST_RESET = 0x0D
OP_POLL = 0x0F
OP_WAIT_COMMAND = 0x10
OP_LATENCY = 0x11
OP_PHASE = 0x12
OP_CHECK_CREDITS = 0x14
OP_WAIT_RESET = 0x15
OP_CHECK_RING_FIRST = 0x16
OP_BEATS = 0x17
OP_BALANCE = 0x18

RESET_CORE = 0
RESET_RING = 1
RESET_PEER = 2

BACKEND_DRAIN = 0
BACKEND_HOLD = 1
BACKEND_RANDOM = 2

COMPLETION_READY = 0
COMPLETION_RANDOM = 1
COMPLETION_HOLD = 2

MEASURE_WORKLOAD = 1
MEASURE_STREAM = 2
MEASURE_STOP = 0x100

RING_BLOCKING = 1
RING_CHECK = 2
RING_EXPECT_DONE = 4
RING_EXPECT_ERROR = 8

FULL_LANE = 0xFF

# Bits that the interface defines, by register
TOP_READ_MASKS = {0x00: 0xFFFFFFFF, 0x01: 0xFFFFFFFF, 0x02: 0xFFFFFFFF, 0x03: 0xFFFFFFFF,
                  0x04: 0x3, 0x05: 0xFFFF, 0x06: 0x1FF}
SLICE_READ_MASKS = {0x10: 0xFFFF, 0x11: 0xFFFF, 0x12: 0xFFFF, 0x14: 0xFFFFFFFF, 0x15: 0xFFFFFFFF}
QUEUE_READ_MASKS = {REG_SQ_BASE: 0xFF, REG_SQ_SIZE: 0x1FF, REG_SQ_CTRL: 0x3, REG_SQ_STATE: 0xFFFFFF}


def read_mask(hop, reg):
    if hop == 0:
        return TOP_READ_MASKS.get(reg, 0)
    if reg < 0x10:
        return QUEUE_READ_MASKS[reg % 4]
    return SLICE_READ_MASKS.get(reg, 0)


def ring_word(hop, write, reg, data):
    return ((hop & 15) << 44) | (int(write) << 43) | ((reg & 0xFF) << 32) | (data & 0xFFFFFFFF)


def be_for_lanes(lanes):
    return sum(FULL_LANE << (8 * lane) for lane in range(4) if lanes & (1 << lane))


class Tracker:
    """Which command last owned each CMB qword, so that the host waits before it writes one again."""

    def __init__(self, case):
        self.case = case
        self.owner = {}
        self.finished = set()
        self.waited = set()

    def allocated(self, slice_index, command):
        cid = command.entry.cid
        qwords = list(range(command.slot * LANES, (command.slot + 1) * LANES)) + list(command.held_qwords())
        for qword in qwords:
            owner = self.owner.get((slice_index, qword))
            if owner not in (None, cid) and owner in self.finished and owner not in self.waited:
                raise AssertionError(f"{self.case.name}: command {cid:#x} may meet the end of command "
                                     f"{owner:#x} at slice {slice_index} qword {qword}; wait first")
            self.owner[(slice_index, qword)] = cid

    def ended(self, slice_index, command):
        self.finished.add(command.entry.cid)

    def before_write(self, slice_index, qword):
        owner = self.owner.get((slice_index, qword))
        if owner in self.finished and owner not in self.waited:
            self.case.wait_command(owner)

    def synced(self):
        self.waited |= self.finished

    def reset(self):
        self.owner.clear()
        self.finished.clear()
        self.waited.clear()


class Case:
    """A bench run: its stimulus and the results that the model expects of it."""

    def __init__(self, name, seed=1, contexts=CONTEXTS, cmb_base=0x0000_2A40_00F6_0000, db_base=0x0000_2A40_0190_1C00):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine(contexts=contexts)
        self.tracker = Tracker(self)
        self.engine.observer = self.tracker
        self.ops = []
        self.next_cid = 0x0100
        self.cmb_base = cmb_base & ~0x1FFFF & MASK64
        self.db_base = db_base & ~0x3FF & MASK64
        self.waited_heads = [0] * SQ_COUNT
        self.enable_marks = [0] * SQ_COUNT
        self.heads_held_at = None

    # Encoding

    def op(self, code, a=0, b=0, c=0, d=0):
        self.ops.append((code & 0xFF, a & 0xFFFFFF, b & 0xFFFFFFFF, c & MASK64, d & ((1 << 256) - 1)))

    def phase(self, text):
        raw = text.encode("ascii")[:32]
        self.op(OP_PHASE, a=len(raw), d=int.from_bytes(raw, "big") if raw else 0)

    # Totals and waits

    def totals(self):
        return len(self.engine.epoch_descriptors()), len(self.engine.epoch_heads())

    def check_stalls(self):
        """A walk may read its list a half at a time, so it must wait at the start of its page or of a half."""
        for sq, qword, first in self.engine.stall_points():
            if qword != first and qword % 4:
                raise AssertionError(f"{self.name}: SQ {sq} waits inside a list half at qword {qword}")

    def sync(self):
        """Wait until every descriptor and head update that the model has given so far has arrived."""
        self.check_stalls()
        descriptors, heads = self.totals()
        if self.heads_held_at is not None:
            # Head updates given since the completion engine stopped cannot arrive, so wait for the rest only
            heads = self.heads_held_at
        self.op(OP_WAIT_TOTALS, b=descriptors, c=heads)
        self.tracker.synced()
        if self.heads_held_at is None:
            for sq in range(SQ_COUNT):
                self.waited_heads[sq] = self.head_count(sq)

    def wait_descriptors(self, count):
        """Wait until count descriptors of the epoch have arrived, whatever the head updates."""
        self.op(OP_WAIT_TOTALS, b=count, c=0)

    def quiet(self, cycles=400):
        """Wait, then check that nothing beyond the model's results has arrived."""
        if self.heads_held_at is not None:
            raise AssertionError(f"{self.name}: no quiet check while head updates are held back")
        self.sync()
        self.op(OP_WAIT, b=cycles)
        descriptors, heads = self.totals()
        self.op(OP_CHECK_TOTALS, b=descriptors, c=heads)

    def wait(self, cycles):
        self.op(OP_WAIT, b=cycles)

    def head_count(self, sq):
        return sum(1 for one, _ in self.engine.epoch_heads() if one == sq)

    def wait_heads(self, sq, count):
        if count > self.waited_heads[sq]:
            if self.heads_held_at is not None:
                raise AssertionError(f"{self.name}: SQ {sq} waits for head updates that are held back")
            self.op(OP_WAIT_HEADS, a=sq, b=count)
            self.waited_heads[sq] = count

    def wait_command(self, cid):
        if cid not in self.tracker.finished:
            raise AssertionError(f"{self.name}: the host waits for command {cid:#x}, which the model has not ended")
        if cid not in self.tracker.waited:
            self.op(OP_WAIT_COMMAND, a=cid)
            self.tracker.waited.add(cid)

    # Host beats

    def beat(self, address, data, byte_enables, probe=None):
        data = [(value & MASK64) for value in (list(data) + [0, 0, 0, 0])[:4]]
        packed = sum(value << (64 * lane) for lane, value in enumerate(data))
        flags = 0 if probe is None else 1 | ((probe & 0xFFFF) << 8)
        self.op(OP_BEAT, a=flags, b=byte_enables, c=address, d=packed)
        return self.engine.host_write(address & MASK64, data, byte_enables)

    def beats(self, address, data, byte_enables, count):
        """The same beat count times, one a cycle."""
        data = [(value & MASK64) for value in (list(data) + [0, 0, 0, 0])[:4]]
        packed = sum(value << (64 * lane) for lane, value in enumerate(data))
        self.op(OP_BEATS, a=count, b=byte_enables, c=address, d=packed)
        for _ in range(count):
            self.engine.host_write(address & MASK64, data, byte_enables)

    def cmb_address(self, slice_index, slot, half):
        return self.cmb_base + slice_index * 16384 + slot * 64 + half * 32

    def write_half(self, slice_index, slot, half, values, lanes=0xF, byte_enables=None):
        for lane in range(4):
            if lanes & (1 << lane):
                self.tracker.before_write(slice_index, slot * LANES + half * 4 + lane)
        if byte_enables is None:
            byte_enables = be_for_lanes(lanes)
        return self.beat(self.cmb_address(slice_index, slot, half), values, byte_enables)

    def write_qwords(self, slice_index, qword, values, per_beat=4, descending=False):
        """Write consecutive qwords from qword on, at most per_beat of them in each beat, or one a beat from the last."""
        if qword < 0 or qword + len(values) > QWORDS:
            raise AssertionError(f"{self.name}: qwords {qword} to {qword + len(values) - 1} leave the slice window")
        if descending:
            for position in reversed(range(len(values))):
                here = qword + position
                data = [0, 0, 0, 0]
                data[here % 4] = values[position]
                self.write_half(slice_index, here // LANES, (here // 4) % 2, data, 1 << (here % 4))
            return
        position = 0
        while position < len(values):
            here = qword + position
            lane = here % 4
            count = min(per_beat, 4 - lane, len(values) - position)
            data = [0, 0, 0, 0]
            for step in range(count):
                data[lane + step] = values[position + step]
            self.write_half(slice_index, here // LANES, (here // 4) % 2, data, ((1 << count) - 1) << lane)
            position += count

    def doorbell_address(self, sq):
        return self.db_base + sq * 32

    def doorbell(self, sq, tail, probe=None, byte_enables=0xFF, extra=0):
        self._wait_head_for(sq, tail)
        return self.beat(self.doorbell_address(sq), [tail | (extra << 16), 0, 0, 0], byte_enables, probe=probe)

    def _wait_head_for(self, sq, tail):
        """Wait for head updates until the engine's head gives the doorbell the validity of the model's."""
        queue = self.queue(sq)
        if not queue.enabled or not queue.size:
            return
        heads = [head for one, head in self.engine.epoch_heads() if one == sq]

        def valid(count):
            head = heads[count - 1] if count > self.enable_marks[sq] else 0
            return tail < queue.size and (tail - head) % queue.size >= (queue.tail - head) % queue.size

        wanted = valid(len(heads))
        need = len(heads)
        for count in range(len(heads), self.waited_heads[sq] - 1, -1):
            if valid(count) != wanted:
                break
            need = count
        self.wait_heads(sq, need)

    # Register ring

    def ring(self, hop, write, reg, data=0, check=True, blocking=True, mask=None, sync=True):
        if sync and blocking:
            self.sync()
        result = self.engine.ring_access(hop, write, reg, data)
        flags = RING_BLOCKING if blocking else 0
        expected = 0
        if check:
            flags |= RING_CHECK
            flags |= RING_EXPECT_DONE if result.done else 0
            flags |= RING_EXPECT_ERROR if result.error else 0
            if mask is None:
                if write or not result.done:
                    mask = 0
                elif self.engine.in_reset:
                    mask = 0xFFFFFFFF
                elif result.error:
                    mask = 0
                else:
                    mask = read_mask(hop, reg)
            if not write:
                expected = result.data
        else:
            mask = 0
        self.op(OP_RING, a=flags, b=mask, c=ring_word(hop, write, reg, data), d=expected)
        return result

    def read(self, hop, reg, **options):
        return self.ring(hop, False, reg, **options)

    def write(self, hop, reg, data, **options):
        return self.ring(hop, True, reg, data, **options)

    def poll(self, hop, reg, mask, value, tries=60):
        """Read until the masked value matches, which the model must already read."""
        self.sync()
        result = self.engine.ring_access(hop, False, reg)
        if (result.data & mask) != value:
            raise AssertionError(f"{self.name}: the model never reads {value:#x} at hop {hop} reg {reg:#x}")
        self.op(OP_POLL, a=tries, b=mask, c=ring_word(hop, False, reg, 0), d=value)

    def ring_drain(self):
        self.op(OP_RING_DRAIN)

    # Set-up

    def configure(self, windows=3, slices=range(SLICES)):
        """Program the windows, and LIST_BASE of the slices that take lists."""
        self.phase("configure")
        self.write(0, REG_CMB_BASE_LO, self.cmb_base & 0xFFFFFFFF)
        self.write(0, REG_CMB_BASE_HI, self.cmb_base >> 32)
        self.write(0, REG_DB_BASE_LO, self.db_base & 0xFFFFFFFF)
        self.write(0, REG_DB_BASE_HI, self.db_base >> 32)
        self.write(0, REG_WINDOW_CTRL, windows)
        for slice_index in slices:
            base = self.cmb_base + slice_index * 16384
            self.write(slice_index + 1, REG_LIST_BASE_LO, base & 0xFFFFFFFF)
            self.write(slice_index + 1, REG_LIST_BASE_HI, base >> 32)

    def queue(self, sq):
        slice_index, local = divmod(sq, QUEUES_PER_SLICE)
        return self.engine.slices[slice_index].queues[local]

    def setup_queue(self, sq, base, size, enable=True, blocking=True):
        """Program and enable a queue; without blocking the host goes on, and must drain the ring before a doorbell."""
        slice_index, local = divmod(sq, QUEUES_PER_SLICE)
        self.write(slice_index + 1, 4 * local + REG_SQ_BASE, base, blocking=blocking)
        self.write(slice_index + 1, 4 * local + REG_SQ_SIZE, size, blocking=blocking)
        if enable:
            self.enable_queue(sq, blocking=blocking)

    def enable_queue(self, sq, enable=True, blocking=True):
        slice_index, local = divmod(sq, QUEUES_PER_SLICE)
        result = self.write(slice_index + 1, 4 * local + REG_SQ_CTRL, int(enable), blocking=blocking)
        if enable and not result.error:
            self.enable_marks[sq] = self.head_count(sq)
            self.waited_heads[sq] = max(self.waited_heads[sq], self.enable_marks[sq])
        return result

    def disable_queue(self, sq):
        """Disable once every rung entry is fetched, as the host rules ask, then wait until the queue is idle."""
        slice_index, local = divmod(sq, QUEUES_PER_SLICE)
        queue = self.queue(sq)
        if queue.fetch != queue.tail:
            raise AssertionError(f"{self.name}: SQ {sq} is disabled with entries not yet fetched")
        self.poll(slice_index + 1, 4 * local + REG_SQ_STATE, 0xFFFF00, (queue.fetch << 16) | (queue.tail << 8))
        self.enable_queue(sq, False)
        self.poll(slice_index + 1, 4 * local + REG_SQ_CTRL, 3, 2)

    # Commands

    def cid(self):
        value = self.next_cid
        self.next_cid += 1
        if self.next_cid > 0xFFFF:
            raise AssertionError(f"{self.name}: out of command identifiers")
        return value

    def entry(self, **fields):
        if "cid" not in fields:
            fields["cid"] = self.cid()
        if "nsid" not in fields:
            fields["nsid"] = self.rng.randrange(1, 1 << 32)
        if "slba" not in fields:
            fields["slba"] = self.rng.randrange(0, 1 << 48)
        if "opcode" not in fields:
            fields["opcode"] = self.rng.choice((1, 2))
        return Entry(**fields)

    def host_page(self):
        return (self.rng.randrange(1 << 20, 1 << 52) << 12) & MASK64

    def write_entry(self, sq, index, entry, order=None, lanes_per_beat=4, filler=None):
        """Write an entry into the slot of queue index, by halves or, with lanes_per_beat 1, by lanes."""
        slice_index = sq // QUEUES_PER_SLICE
        slot = self.queue(sq).slot_of(index)
        if filler is None:
            filler = self.rng.randrange(0, 1 << 64)
        qwords = entry.qwords(filler)
        if lanes_per_beat == 4:
            for half in order or (0, 1):
                self.write_half(slice_index, slot, half, qwords[4 * half:4 * half + 4])
        else:
            for lane in order or range(LANES):
                half, within = divmod(lane, 4)
                data = [0, 0, 0, 0]
                data[within] = qwords[lane]
                self.write_half(slice_index, slot, half, data, 1 << within)
        return entry

    def list_values(self, count):
        """List entries: host page addresses with junk in the ignored bits 11:0."""
        return [self.host_page() | self.rng.randrange(0, 4096) for _ in range(count)]

    def cmb_pointer(self, slice_index, qword):
        if not 0 <= qword < QWORDS:
            raise AssertionError(f"{self.name}: qword {qword} lies outside a slice window")
        return self.cmb_base + slice_index * 16384 + qword * 8

    # Back end, completion engine, figures

    def backend(self, mode):
        self.op(OP_BACKEND, a=mode)

    def completion(self, mode):
        if mode == COMPLETION_HOLD and self.heads_held_at is None:
            self.heads_held_at = sum(self.waited_heads)
        elif mode != COMPLETION_HOLD:
            self.heads_held_at = None
        self.op(OP_COMPLETION, a=mode)

    def fill(self, on, slice_index=7, slot=255):
        """Offer a beat with no byte enabled in every idle cycle, into a CMB slot that nothing uses."""
        self.op(OP_FILL, a=int(on), c=self.cmb_address(slice_index, slot, 1))

    def measure_start(self, kind):
        self.op(OP_MEASURE, a=kind)

    def measure_stop(self, kind, bound=0, heads=0):
        """End a measurement; a stream also fails past bound cycles without a head update or below heads."""
        self.op(OP_MEASURE, a=kind | MEASURE_STOP, b=bound, c=heads)

    def balance(self, first_sq, queues, slack):
        """From here on, fail when the descriptor counts of queues first_sq on drift more than slack apart."""
        self.op(OP_BALANCE, a=(first_sq & 31) | (queues << 8), b=slack)

    def balance_stop(self):
        self.op(OP_BALANCE)

    def check_ring_first(self, count):
        """At least count accesses were sent in the first ring cycle after a ring reset."""
        self.op(OP_CHECK_RING_FIRST, b=count)

    def latency(self):
        self.op(OP_LATENCY)

    def check_credits(self, credits):
        self.op(OP_CHECK_CREDITS, b=credits)

    # Resets

    def arm_reset(self, kind, delay, length):
        """Start a reset delay cycles from here, for length cycles of its own clock."""
        self.op(OP_RESET, a=kind, b=delay, c=length)

    def wait_reset(self):
        """Wait until the armed ring or back-end reset has been released."""
        self.op(OP_WAIT_RESET)

    def core_reset_point(self):
        """The host drops what is left before this point once the core reset acts, then waits here."""
        self.op(OP_POST_RESET)
        self.engine.core_reset()
        self.engine.in_reset = True
        self.tracker.reset()
        self.waited_heads = [0] * SQ_COUNT
        self.enable_marks = [0] * SQ_COUNT

    def first_beat_after_reset(self, address, data, byte_enables):
        """A beat offered during the reset, taken at the first edge at which hw_ready is high."""
        self.engine.in_reset = False
        return self.beat(address, data, byte_enables)

    # Files

    def finish(self, cycles=600):
        self.quiet(cycles)
        self.op(OP_END)

    def write_files(self, folder, generator):
        header = f"// Generated by {generator} ({self.name}); do not edit.\n"
        stimulus = [header] + [f"{code:02x}{a:06x}{b:08x}{c:016x}{d:064x}\n" for code, a, b, c, d in self.ops]
        by_command = {}
        for epoch, descriptor in self.engine.descriptors:
            by_command.setdefault((epoch, descriptor.cid), []).append(descriptor)
        descriptors = [header]
        for (epoch, _), group in by_command.items():
            for descriptor in group:
                descriptors.append(f"{0x80 | epoch:02x}{0:014x}{descriptor.pack():048x}\n")
        heads = [header]
        for sq in range(SQ_COUNT):
            for epoch, one, head in self.engine.heads:
                if one == sq:
                    heads.append(f"{0x80 | epoch:02x}{pack_head_update(sq, head):08x}\n")
        for suffix, text in (("stim", stimulus), ("desc", descriptors), ("head", heads)):
            with open(os.path.join(folder, f"{self.name}.{suffix}.hex"), "w") as handle:
                handle.writelines(text)
        cids = [cid for _, cid in by_command]
        if len(cids) != len(set(cids)):
            raise AssertionError(f"{self.name}: a command identifier is used twice")
        return len(self.ops), len(self.engine.descriptors), len(self.engine.heads)
