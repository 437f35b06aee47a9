#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sqe_model import (CONTEXTS, PAGE_QWORDS, QUEUES_PER_SLICE, SLICES, SQ_COUNT, REG_DROP_COUNT, REG_LINK_STATUS,
                       REG_LANE_DROP_COUNT, REG_DOORBELL_ERROR_COUNT, REG_COMMAND_ERROR_COUNT, REG_SQ_BASE,
                       REG_SQ_SIZE, REG_SQ_CTRL, REG_SQ_STATE, REG_WINDOW_CTRL, REG_CMB_BASE_LO, REG_CMB_BASE_HI,
                       REG_DB_BASE_LO, REG_DB_BASE_HI, REG_LIST_BASE_LO, REG_LIST_BASE_HI, Entry)
from stimulus import (Case, BACKEND_DRAIN, BACKEND_HOLD, BACKEND_RANDOM, COMPLETION_RANDOM,
                      COMPLETION_HOLD, MEASURE_WORKLOAD, MEASURE_STREAM, RESET_CORE, RESET_RING, RESET_PEER)

GENERATOR = "model/gen_cases.py"
CASES = {}


def case(function=None, name=None, contexts=CONTEXTS):
    """Register a case, by default under its function's name and for the slice's default context count."""
    def register(function):
        CASES[name or function.__name__] = (function, contexts)
        return function
    return register(function) if function else register


def slice_of(sq):
    return sq // QUEUES_PER_SLICE


def hop_of(sq):
    return sq // QUEUES_PER_SLICE + 1


def queue_reg(sq, field):
    return 4 * (sq % QUEUES_PER_SLICE) + field


def read_counters(run, slices=range(SLICES)):
    run.read(0, REG_DROP_COUNT)
    for slice_index in slices:
        for reg in (REG_LANE_DROP_COUNT, REG_DOORBELL_ERROR_COUNT, REG_COMMAND_ERROR_COUNT):
            run.read(slice_index + 1, reg)


def data_command(run, pages, offset=0, **fields):
    """An entry that moves exactly pages pages, with PRP1 at offset into its page."""
    prp1 = run.host_page() + offset
    first = 4096 - offset
    total = first + (pages - 1) * 4096 if pages > 1 else min(first, 512 * run.rng.randrange(1, 9))
    if pages > 1:
        total -= run.rng.randrange(0, 8) * 512
    nlb = -(-total // 512) - 1
    entry = run.entry(prp1=prp1, nlb=nlb, **fields)
    for _ in range(64):
        if entry.pages() == pages:
            break
        nlb += 1 if entry.pages() < pages else -1
        entry = run.entry(prp1=prp1, nlb=nlb, cid=entry.cid, nsid=entry.nsid, slba=entry.slba, opcode=entry.opcode)
    if entry.pages() != pages:
        raise AssertionError(f"no transfer of {pages} pages from offset {offset:#x}")
    return entry


class Lists:
    """List buffers of a slice: one per queue slot, each a fixed run of qwords."""

    def __init__(self, first_qword, qwords_each):
        self.first_qword = first_qword
        self.qwords_each = qwords_each

    def qword(self, sq, index):
        return self.first_qword + ((sq % QUEUES_PER_SLICE) * 8 + index) * self.qwords_each


def submit(run, sq, index, entry, list_qword=None, order=(0, 1), probe=None):
    """Write an entry and its list, then ring the doorbell."""
    slice_index = slice_of(sq)
    if entry.needs_list():
        entry.prp2 = run.cmb_pointer(slice_index, list_qword)
    elif entry.pages() == 2:
        entry.prp2 = run.host_page()
    run.write_entry(sq, index, entry, order=order)
    if entry.needs_list():
        run.write_qwords(slice_index, list_qword, run.list_values(entry.pages() - 1))
    queue = run.queue(sq)
    run.doorbell(sq, (index + 1) % queue.size, probe=probe)
    return entry


@case
def workload(run):
    """Latency probe, then all 32 SQs kept busy with 32-page commands while the back end drains one a cycle."""
    run.configure()
    size = 4
    lists = Lists(first_qword=16 * 8, qwords_each=32)
    for sq in range(SQ_COUNT):
        run.setup_queue(sq, (sq % QUEUES_PER_SLICE) * size, size)
    read_counters(run, slices=[0])

    run.phase("latency probe")
    probe = data_command(run, 1)
    run.write_entry(0, 0, probe)
    run.wait(60)
    run.doorbell(0, 1, probe=probe.cid)
    run.sync()
    run.latency()
    next_index = [0] * SQ_COUNT
    next_index[0] = 1

    run.phase("sustained traffic")
    run.fill(True)
    rounds = 10
    for round_index in range(rounds):
        if round_index == size:
            run.measure_start(MEASURE_WORKLOAD)
        for sq in range(SQ_COUNT):
            index = next_index[sq]
            offset = run.rng.choice((0, 0, 0, 0x200, 0x804, 0xFFC))
            entry = data_command(run, 32, offset=offset)
            submit(run, sq, index % size, entry, lists.qword(sq, index % size))
            next_index[sq] = index + 1
    run.measure_stop(MEASURE_WORKLOAD)
    run.fill(False)
    run.sync()

    run.phase("final registers")
    read_counters(run)
    run.read(0, REG_LINK_STATUS)
    for sq in (0, 13, 31):
        run.read(hop_of(sq), queue_reg(sq, REG_SQ_STATE))
        run.read(hop_of(sq), queue_reg(sq, REG_SQ_CTRL))
    run.check_credits(16)


def list_command(run, sq, index, pages, list_qword, offset=0, write_list=True, doorbell=True, entry=None):
    """A command with a PRP list at list_qword of its own slice; return the entry and its list values."""
    slice_index = slice_of(sq)
    if entry is None:
        entry = data_command(run, pages, offset=offset)
    entry.prp2 = run.cmb_pointer(slice_index, list_qword)
    values = run.list_values(entry.pages() - 1)
    run.write_entry(sq, index, entry)
    if write_list:
        run.write_qwords(slice_index, list_qword, values)
    if doorbell:
        run.doorbell(sq, (index + 1) % run.queue(sq).size)
    return entry, values


def plain_command(run, sq, index, pages=1, offset=0, doorbell=True, **fields):
    entry = data_command(run, pages, offset=offset, **fields)
    if entry.pages() == 2:
        entry.prp2 = run.host_page()
    run.write_entry(sq, index, entry)
    if doorbell:
        run.doorbell(sq, (index + 1) % run.queue(sq).size)
    return entry


def traffic(run, sqs, count, next_index, lists, pages=(1, 2, 6, 12, 20)):
    """count commands spread over sqs, each SQ using its own list buffers."""
    for step in range(count):
        sq = sqs[step % len(sqs)]
        index = next_index[sq] % run.queue(sq).size
        size = run.rng.choice(pages)
        if size > 2:
            list_command(run, sq, index, size, lists.qword(sq, index))
        else:
            plain_command(run, sq, index, size, offset=run.rng.choice((0, 0x100, 0x804)))
        next_index[sq] += 1


@case
def core_reset(run):
    """Core reset alone in mid-traffic, ring accesses while it is held, and what the macros keep over it."""
    used = [0, 1, 2, 3]
    run.configure(slices=used)
    lists = Lists(first_qword=64 * 8, qwords_each=32)
    sqs = [0, 5, 10, 15]
    for sq in sqs:
        run.setup_queue(sq, (sq % QUEUES_PER_SLICE) * 8, 8)
    next_index = {sq: 0 for sq in sqs}

    run.phase("traffic before the reset")
    run.completion(COMPLETION_RANDOM)
    traffic(run, sqs, 12, next_index, lists)
    run.sync()
    plain_command(run, 0, next_index[0] % 8, doorbell=False)
    run.write_qwords(0, lists.qword(0, 7), run.list_values(9))
    traffic(run, sqs, 12, next_index, lists)
    run.read(0, REG_CMB_BASE_LO, blocking=False, sync=False)
    run.arm_reset(RESET_CORE, delay=40, length=900)
    traffic(run, sqs, 40, next_index, lists)
    run.wait(2000)

    run.core_reset_point()
    run.phase("accesses in the core reset")
    run.read(0, REG_WINDOW_CTRL, sync=False)
    run.read(4, queue_reg(15, REG_SQ_STATE), sync=False)
    run.write(2, queue_reg(5, REG_SQ_CTRL), 1, sync=False)
    run.first_beat_after_reset(run.doorbell_address(0), [1, 0, 0, 0], 0xFF)

    run.phase("first accesses after the reset")
    run.read(0, REG_DROP_COUNT, sync=False)
    run.read(8, queue_reg(31, REG_SQ_CTRL), sync=False)
    run.read(0, REG_LINK_STATUS)
    run.configure(slices=used)
    for sq in sqs:
        run.setup_queue(sq, (sq % QUEUES_PER_SLICE) * 8, 8)
    read_counters(run, slices=used)

    run.phase("macros keep data, unwritten")
    run.doorbell(0, 1)
    run.quiet(300)
    fresh = data_command(run, 10)
    fresh.prp2 = run.cmb_pointer(0, lists.qword(0, 7))
    run.write_entry(0, 0, fresh)
    run.sync()
    run.quiet(200)
    run.write_qwords(0, lists.qword(0, 7), run.list_values(9))
    run.sync()

    run.phase("traffic after the reset")
    next_index = {sq: 0 for sq in sqs}
    next_index[0] = 1
    traffic(run, sqs, 16, next_index, lists)
    run.sync()
    read_counters(run, slices=used)
    run.read(0, REG_LINK_STATUS)
    run.check_credits(16)


@case
def ring_reset(run):
    """Ring reset alone: traffic and configuration stay, the lost access is sent again."""
    used = list(range(SLICES))
    run.configure(slices=used)
    lists = Lists(first_qword=64 * 8, qwords_each=32)
    sqs = [4 * k + (k % 4) for k in range(SLICES)]
    for sq in sqs:
        run.setup_queue(sq, 8 * (sq % 4), 8)
    next_index = {sq: 0 for sq in sqs}

    run.phase("ring reset in traffic")
    run.completion(COMPLETION_RANDOM)
    traffic(run, sqs, 8, next_index, lists)
    for hop in range(1, SLICES + 1):
        run.read(hop, REG_LIST_BASE_LO, blocking=False, sync=False)
    run.arm_reset(RESET_RING, delay=120, length=6)
    traffic(run, sqs, 16, next_index, lists)
    for sq in sqs:
        run.read(hop_of(sq), queue_reg(sq, REG_SQ_BASE), blocking=False, sync=False)
        run.read(hop_of(sq), queue_reg(sq, REG_SQ_SIZE), blocking=False, sync=False)
    run.read(0, REG_CMB_BASE_LO, blocking=False, sync=False)
    run.read(0, REG_DB_BASE_HI, blocking=False, sync=False)
    run.wait_reset()
    run.ring_drain()
    run.check_ring_first(1)
    run.sync()

    run.phase("ring reset while idle")
    run.arm_reset(RESET_RING, delay=20, length=12)
    run.read(0, REG_WINDOW_CTRL, blocking=False, sync=False)
    run.read(8, queue_reg(sqs[7], REG_SQ_CTRL), blocking=False, sync=False)
    run.wait_reset()
    run.ring_drain()
    run.check_ring_first(2)

    run.phase("configuration kept")
    for reg in (REG_CMB_BASE_LO, REG_CMB_BASE_HI, REG_DB_BASE_LO, REG_DB_BASE_HI, REG_WINDOW_CTRL):
        run.read(0, reg)
    for sq in sqs:
        run.read(hop_of(sq), queue_reg(sq, REG_SQ_CTRL))
        run.read(hop_of(sq), queue_reg(sq, REG_SQ_STATE))
    for hop in range(1, SLICES + 1):
        run.read(hop, REG_LIST_BASE_HI)
    traffic(run, sqs, 16, next_index, lists)
    run.sync()
    read_counters(run)


@case
def backend_reset(run):
    """Back-end reset alone in traffic, then a core reset with the back end full."""
    used = [1, 3, 5, 7]
    run.configure(slices=used)
    lists = Lists(first_qword=64 * 8, qwords_each=32)
    sqs = [5, 14, 23, 28]
    for sq in sqs:
        run.setup_queue(sq, 8 * (sq % 4), 8)
    next_index = {sq: 0 for sq in sqs}

    run.phase("back-end reset in traffic")
    traffic(run, sqs, 8, next_index, lists, pages=(12, 20, 30))
    run.arm_reset(RESET_PEER, delay=150, length=40)
    traffic(run, sqs, 8, next_index, lists, pages=(12, 20, 30))
    run.wait_reset()
    run.sync()
    run.read(0, REG_LINK_STATUS)
    run.check_credits(16)

    run.phase("back-end reset while idle")
    run.arm_reset(RESET_PEER, delay=10, length=30)
    run.wait_reset()
    run.wait(20)
    run.check_credits(16)
    traffic(run, sqs, 4, next_index, lists, pages=(1, 2))
    run.sync()

    run.phase("back end full")
    run.backend(BACKEND_HOLD)
    for sq in sqs:
        index = next_index[sq] % 8
        list_command(run, sq, index, 12, lists.qword(sq, index))
        next_index[sq] += 1
    run.wait(400)
    run.engine.link.occupied = 16
    run.engine.link.credits = 0
    run.read(0, REG_LINK_STATUS, sync=False)
    run.check_credits(0)

    run.phase("core reset with the back end full")
    run.read(0, REG_WINDOW_CTRL, blocking=False, sync=False)
    run.arm_reset(RESET_CORE, delay=25, length=300)
    run.core_reset_point()
    run.first_beat_after_reset(run.cmb_address(1, 0, 0), [0, 0, 0, 0], 0)
    run.read(0, REG_LINK_STATUS, sync=False)
    run.check_credits(0)
    run.configure(slices=used)
    for sq in sqs:
        run.setup_queue(sq, 8 * (sq % 4), 8)
    next_index = {sq: 0 for sq in sqs}
    traffic(run, sqs, 4, next_index, lists, pages=(1, 2, 6))
    run.wait(200)
    run.backend(BACKEND_DRAIN)
    run.engine.link.occupied = 0
    run.engine.link.credits = 16
    run.sync()
    run.read(0, REG_LINK_STATUS)
    run.check_credits(16)
    traffic(run, sqs, 8, next_index, lists)
    run.sync()
    read_counters(run, slices=used)


@case
def overtake(run):
    """Doorbells ahead of their entries and lists, written a lane a beat (DR-1), and lane drops."""
    run.configure(slices=[2])
    sq = 9
    run.setup_queue(sq, 16, 2)
    list_qword = 128 * 8
    old, _ = list_command(run, sq, 0, 9, list_qword)
    run.sync()

    orders = [list(range(8)), list(range(7, -1, -1)), [5, 3, 0, 6, 1, 7, 2, 4], [4, 5, 6, 7, 0, 1, 2, 3]]
    for round_index, order in enumerate(orders * 2):
        run.phase(f"lane by lane {round_index}")
        index = (round_index + 1) % 2
        entry = data_command(run, run.rng.choice((9, 12, 16)), offset=run.rng.choice((0, 0x30, 0x600)))
        entry.prp2 = run.cmb_pointer(2, list_qword + 32 * index)
        values = run.list_values(entry.pages() - 1)
        run.doorbell(sq, (index + 1) % 2)
        if round_index % 2:
            run.write_qwords(2, list_qword + 32 * index, values, per_beat=1)
            run.write_entry(sq, index, entry, order=order, lanes_per_beat=1)
        else:
            run.write_entry(sq, index, entry, order=order, lanes_per_beat=1)
            run.write_qwords(2, list_qword + 32 * index, values, per_beat=1)
    run.sync()

    run.phase("half written before the doorbell")
    entry = data_command(run, 6)
    entry.prp2 = run.cmb_pointer(2, list_qword)
    qwords = entry.qwords(run.rng.randrange(1 << 64))
    slot = run.queue(sq).slot_of(1)
    run.write_half(2, slot, 1, [qwords[4], 0, qwords[6], qwords[7]], 0xD)
    run.write_half(2, slot, 0, [qwords[0], 0, 0, 0], 1)
    run.doorbell(sq, 0)
    run.write_half(2, slot, 1, [0, qwords[5], 0, 0], 2)
    run.write_half(2, slot, 0, qwords[0:4], 0xE)
    run.write_qwords(2, list_qword, run.list_values(5))
    run.sync()

    run.phase("writes into a live command")
    entry = data_command(run, 14)
    entry.prp2 = run.cmb_pointer(2, list_qword + 32)
    values = run.list_values(13)
    run.write_entry(sq, 0, entry)
    run.write_qwords(2, list_qword + 32, values[:4])
    run.doorbell(sq, 1)
    run.sync()
    changed = Entry(**{**entry.__dict__, "slba": 0x1234, "nlb": 3})
    run.write_entry(sq, 0, changed)
    run.write_qwords(2, list_qword + 32 + 5, [0x5555_5000])
    run.write_qwords(2, list_qword + 32 + 5, [0x6666_6000])
    run.write_qwords(2, list_qword + 32 + 1, [0x4444_4000])
    run.sync()
    run.read(3, REG_LANE_DROP_COUNT)
    values[5] = 0x5555_5000
    run.write_qwords(2, list_qword + 32 + 4, [values[4]])
    run.write_qwords(2, list_qword + 32 + 6, values[6:])
    run.sync()
    read_counters(run, slices=[2])
    run.write(3, REG_LANE_DROP_COUNT, 0)
    run.read(3, REG_LANE_DROP_COUNT)

    run.phase("lane written twice")
    # The doorbell may overtake the second write of lane 1, which the engine ignores, so the
    # descriptors are the same either way and only the drop count may differ.
    run.setup_queue(10, 32, 4)
    twice = data_command(run, 1)
    qwords = twice.qwords(run.rng.randrange(1 << 64))
    run.write_half(2, 32, 0, qwords[0:4])
    run.write_half(2, 32, 1, qwords[4:8])
    run.doorbell(10, 1)
    run.beat(run.cmb_address(2, 32, 0), [0, 0x1111, 0, 0], 0xFF00)
    run.sync()
    run.read(3, REG_LANE_DROP_COUNT, mask=0)
    run.write(3, REG_LANE_DROP_COUNT, 0)
    run.disable_queue(10)


@case
def write_stream(run):
    """A write every cycle into one slice, alternating halves, while fetches wait (DR-2)."""
    run.configure(slices=[2])
    sqs = [8, 9, 10, 11]
    size = 48
    for sq in sqs:
        run.setup_queue(sq, (sq % 4) * size, size)
    run.phase("entries")
    for sq in sqs:
        for index in range(size - 1):
            plain_command(run, sq, index, run.rng.choice((1, 1, 2)), doorbell=False)
    run.sync()

    run.phase("write stream")
    run.measure_start(MEASURE_STREAM)
    scratch = 0
    for sq in sqs:
        run.doorbell(sq, size - 1)
        for _ in range(3):
            run.write_half(2, 192 + (scratch // 2) % 64, scratch % 2, run.list_values(4))
            scratch += 1
    for _ in range(1400):
        run.write_half(2, 192 + (scratch // 2) % 64, scratch % 2, run.list_values(4))
        scratch += 1
    run.measure_stop(MEASURE_STREAM, bound=256, heads=len(sqs) * (size - 1))
    run.sync()
    read_counters(run, slices=[2])
    for sq in sqs:
        run.read(3, queue_reg(sq, REG_SQ_STATE))


@case(name="contexts_12", contexts=12)
@case
def contexts(run):
    """All contexts but one stalled on unwritten lists; the last one carries one SQ's entries (DR-3).

    Two walks of slice 3 follow: one whose page pointer lands in a page that another context holds,
    and one aborted while it waits on a page that ends in a pointer.
    """
    run.configure(slices=[3])
    count = run.engine.slices[3].context_count
    stalled = [12 + number % 3 for number in range(count - 1)]
    run.setup_queue(12, 0, 8)
    run.setup_queue(13, 8, 8)
    run.setup_queue(14, 16, 8)
    run.setup_queue(15, 24, 64)
    run.completion(COMPLETION_RANDOM)

    run.phase(f"stall {count - 1} walks")
    next_index = {12: 0, 13: 0, 14: 0}
    waiting = []
    for number, sq in enumerate(stalled):
        list_qword = 96 * 8 + number * 16
        entry, values = list_command(run, sq, next_index[sq], 10, list_qword, write_list=False)
        waiting.append((list_qword, values))
        next_index[sq] += 1
    run.sync()
    for sq in (12, 13, 14):
        run.read(4, queue_reg(sq, REG_SQ_STATE))

    run.phase("ready entries through the last")
    for index in range(40):
        plain_command(run, 15, index, run.rng.choice((1, 2)), doorbell=False)
    run.doorbell(15, 40)
    run.wait_heads(15, 40)
    run.quiet(300)
    for sq in (12, 13, 14, 15):
        run.read(4, queue_reg(sq, REG_SQ_STATE))

    run.phase("last context stalled too")
    # With the last context stalled as well, a ready entry behind it must wait for a list
    list_qword = 96 * 8 + (count - 1) * 16
    entry, values = list_command(run, 15, 40, 10, list_qword, write_list=False)
    waiting.append((list_qword, values))
    plain_command(run, 15, 41, 1)
    # The qwords after each held list are free, so writing them twice counts no drop
    for list_qword, _ in waiting:
        for _ in range(2):
            run.write_qwords(3, list_qword + 9, run.list_values(7))
    run.quiet(300)
    run.read(4, queue_reg(15, REG_SQ_STATE))

    run.phase("lists land")
    for list_qword, values in waiting:
        run.write_qwords(3, list_qword, values)
    run.sync()
    for sq in (12, 13, 14, 15):
        run.read(4, queue_reg(sq, REG_SQ_STATE))
    read_counters(run, slices=[3])

    run.phase("pointer into a held page")
    # The last context holds qwords 880 to 888, and the first walk's pointer lands inside them at 884
    _, chained_values = list_command(run, 12, run.queue(12).tail, 6, 1532, write_list=False)
    waiting = []
    for number in range(count - 2):
        sq = 13 + number % 2
        list_qword = 1600 + number * 16
        _, values = list_command(run, sq, run.queue(sq).tail, 10, list_qword, write_list=False)
        waiting.append((list_qword, values))
    _, values = list_command(run, 15, run.queue(15).tail, 10, 880, write_list=False)
    waiting.append((880, values))
    run.write_qwords(3, 1532, chained_values[:3] + [run.cmb_pointer(3, 884)])
    run.sync()
    for list_qword, values in waiting:
        run.write_qwords(3, list_qword, values)
    run.sync()

    run.phase("abort past a page end")
    # Abort a walk that waits on a page ending in a pointer. The page must be free after the
    # abort, so writing its qwords twice counts no drop.
    list_command(run, 14, run.queue(14).tail, 5, 1800, write_list=False)
    _, values = list_command(run, 14, run.queue(14).tail, 11, 1020, write_list=False)
    run.write_qwords(3, 1020, values[:3] + [run.cmb_pointer(3, 2044)])
    run.sync()
    run.disable_queue(14)
    for _ in range(2):
        run.write_qwords(3, 2044, run.list_values(4))
    read_counters(run, slices=[3])


@case
def disable(run):
    """Disable with stalled walks, re-enable, overlapping lists, unchanged lists (DR-8)."""
    run.configure(slices=[4, 5, 6])
    run.completion(COMPLETION_RANDOM)

    run.phase("disable with stalled walks")
    sq = 16
    run.setup_queue(sq, 0, 8)
    list_base = 64 * 8
    partial_values = None
    for index in range(3):
        entry, values = list_command(run, sq, index, 9 + index, list_base + 32 * index, write_list=False)
        if index == 1:
            partial_values = values
    run.write_qwords(4, list_base + 32 + 1, partial_values[1:])
    stale = data_command(run, 1)
    run.write_half(4, 3, 0, stale.qwords()[0:4])
    run.sync()
    run.quiet(200)
    run.disable_queue(sq)
    run.read(5, queue_reg(sq, REG_SQ_STATE))
    run.read(5, queue_reg(sq, REG_SQ_CTRL))

    run.phase("enable again")
    run.enable_queue(sq)
    run.read(5, queue_reg(sq, REG_SQ_STATE))
    reuse = data_command(run, 9 + 1)
    reuse.prp2 = run.cmb_pointer(4, list_base + 32)
    run.doorbell(sq, 1)
    run.write_entry(sq, 0, reuse)
    run.sync()
    run.quiet(200)
    run.write_qwords(4, list_base + 32, run.list_values(reuse.pages() - 1))
    run.sync()
    late = data_command(run, 1)
    run.write_half(4, 3, 1, late.qwords()[4:8])
    plain_command(run, sq, 1, 2, doorbell=False)
    plain_command(run, sq, 2, 1, doorbell=False)
    run.doorbell(sq, 4)
    run.quiet(200)
    run.write_half(4, 3, 0, late.qwords()[0:4])
    run.sync()
    traffic(run, [sq], 6, {sq: 4}, Lists(first_qword=list_base, qwords_each=32))
    run.sync()

    run.phase("overlapping lists")
    run.setup_queue(20, 0, 8)
    run.setup_queue(21, 8, 8)
    shared = 100 * 8 + 2
    first, first_values = list_command(run, 20, 0, 12, shared, write_list=False)
    run.sync()
    later_pages = 14
    later_qword = shared + 5
    later_only = later_qword + (first.pages() - 1) - 5
    later_values = run.list_values(later_pages - 1)
    run.write_qwords(5, later_only, later_values[(first.pages() - 1) - 5:])
    later, _ = list_command(run, 21, 0, later_pages, later_qword, write_list=False)
    run.sync()
    run.read(6, REG_COMMAND_ERROR_COUNT)
    run.write_qwords(5, shared, first_values)
    run.sync()
    again = data_command(run, 1 + later_pages - 1 - ((first.pages() - 1) - 5))
    again.prp2 = run.cmb_pointer(5, later_only)
    run.doorbell(21, 2)
    run.write_entry(21, 1, again)
    run.sync()
    run.quiet(200)
    run.write_qwords(5, later_only, run.list_values(again.pages() - 1))
    run.sync()

    run.phase("unchanged list")
    # The list starts in the last lane of a slot, which the walk reads alone
    run.setup_queue(24, 40, 4)
    kept = 160 * 8 + 7
    list_command(run, 24, 0, 7, kept)
    run.sync()
    repeat = data_command(run, 7)
    repeat.prp2 = run.cmb_pointer(6, kept)
    run.write_entry(24, 1, repeat)
    run.doorbell(24, 2)
    run.sync()
    run.quiet(600)
    run.completion(COMPLETION_HOLD)
    run.disable_queue(24)
    run.read(7, queue_reg(24, REG_SQ_STATE))
    run.completion(COMPLETION_RANDOM)
    run.sync()
    run.enable_queue(24)
    list_command(run, 24, 0, 7, kept)
    run.sync()
    read_counters(run, slices=[4, 5, 6])


@case
def lists(run):
    """Lists at qword offsets, outside the window, chained across pages, with bad pointers (DR-4).

    Slice 0 then holds stalled entries in flight and meets page releases and claims with other work.
    """
    run.configure(slices=[0, 1])
    run.setup_queue(0, 0, 16)
    run.setup_queue(1, 16, 16)
    run.setup_queue(4, 0, 8)
    run.completion(COMPLETION_RANDOM)
    index = {0: 0, 1: 0, 4: 0}

    def next_of(sq):
        value = index[sq]
        index[sq] += 1
        return value % run.queue(sq).size

    run.phase("lists at qword offsets")
    for offset in (1, 2, 3, 5, 6, 7):
        list_command(run, 0, next_of(0), run.rng.choice((3, 5, 8)), 40 * 8 + offset * 10 + offset)
    run.sync()

    run.phase("lists outside the window")
    outside = data_command(run, 4)
    outside.prp2 = run.cmb_pointer(1, 40 * 8)
    run.write_entry(0, next_of(0), outside)
    run.doorbell(0, index[0] % 16)
    host = data_command(run, 5)
    host.prp2 = run.host_page() + 0x40
    run.write_entry(0, next_of(0), host)
    run.doorbell(0, index[0] % 16)
    unaligned = data_command(run, 5)
    unaligned.prp2 = run.cmb_pointer(0, 200 * 8) + 4
    run.write_entry(0, next_of(0), unaligned)
    run.doorbell(0, index[0] % 16)
    run.sync()
    run.read(1, REG_COMMAND_ERROR_COUNT)

    run.phase("chained list at a page end")
    page = 512
    five = data_command(run, 5)
    start = page + 510
    five.prp2 = run.cmb_pointer(0, start)
    target = 2 * page + 32
    run.write_entry(1, next_of(1), five)
    values = run.list_values(4)
    run.write_qwords(0, start, [values[0], run.cmb_pointer(0, target)])
    run.write_qwords(0, target, values[1:])
    run.doorbell(1, index[1] % 16)
    three = data_command(run, 3)
    three.prp2 = run.cmb_pointer(0, 2 * page + 510)
    run.write_entry(1, next_of(1), three)
    run.write_qwords(0, 2 * page + 510, run.list_values(2))
    run.doorbell(1, index[1] % 16)
    run.sync()
    four = data_command(run, 4)
    four.prp2 = run.cmb_pointer(0, page + 511)
    run.write_entry(1, next_of(1), four)
    run.write_qwords(0, page + 511, [run.cmb_pointer(0, 3 * page + 100)])
    run.write_qwords(0, 3 * page + 100, run.list_values(3))
    run.doorbell(1, index[1] % 16)
    run.sync()

    run.phase("long chain over three pages")
    long = data_command(run, 700)
    long.prp2 = run.cmb_pointer(0, page + 256)
    values = run.list_values(699)
    run.write_entry(1, next_of(1), long)
    run.write_qwords(0, page + 256, values[:255] + [run.cmb_pointer(0, 2 * page + 192)])
    run.write_qwords(0, 2 * page + 192, values[255:574] + [run.cmb_pointer(0, 3 * page)])
    run.doorbell(1, index[1] % 16)
    run.sync()
    run.write_qwords(0, 3 * page, values[574:])
    run.sync()

    run.phase("list pages cleared after use")
    reuse = data_command(run, 20)
    reuse.prp2 = run.cmb_pointer(0, 2 * page + 192)
    run.doorbell(1, (index[1] + 1) % 16)
    run.write_entry(1, next_of(1), reuse)
    run.sync()
    run.quiet(200)
    run.write_qwords(0, 2 * page + 192, run.list_values(19))
    run.sync()

    run.phase("a list over the whole window")
    # Each page is written only once the walk holds it, so that every write meets a held qword
    whole = data_command(run, 1982)
    whole.prp2 = run.cmb_pointer(1, 64)
    values = run.list_values(whole.pages() - 1)
    run.write_entry(4, next_of(4), whole)
    run.doorbell(4, index[4] % 8)
    run.quiet(50)
    start = 64
    for page_start in range(0, 2048, page):
        count = page_start + page - start - (1 if page_start + page < 2048 else 0)
        pointer = [run.cmb_pointer(1, page_start + page)] if page_start + page < 2048 else []
        run.write_qwords(1, start, values[:count] + pointer)
        values = values[count:]
        start = page_start + page
        run.quiet(50)

    run.phase("bad pointers")
    stalled, stalled_values = list_command(run, 4, next_of(4), 30, 64 * 8, write_list=False)
    run.sync()
    for pointer in (run.cmb_pointer(1, 600) + 4, run.cmb_pointer(0, 600), run.host_page(),
                    run.cmb_pointer(1, 64 * 8 + 8)):
        bad = data_command(run, 9)
        start = 3 * page + 505
        bad.prp2 = run.cmb_pointer(1, start)
        run.write_entry(4, next_of(4), bad)
        run.write_qwords(1, start, run.list_values(6) + [pointer])
        run.doorbell(4, index[4] % 8)
        run.sync()
    run.write_qwords(1, 64 * 8, stalled_values)
    run.sync()
    read_counters(run, slices=[0, 1])
    slot_corners(run)
    release_races(run, index[1])


def slot_corners(run):
    """Stalled entries that must hold their heads, and an entry whose lane 3 lands well after its doorbell."""
    run.phase("entries held in flight")
    # Slots 101, 118 and 182 of slice 0 hold entries in no other case
    run.disable_queue(0)
    run.setup_queue(0, 118, 2)
    run.setup_queue(2, 101, 2)
    run.setup_queue(3, 182, 2)
    stalled = []
    for sq, list_qword in ((0, 1700), (2, 1720)):
        _, values = list_command(run, sq, 0, 5, list_qword, write_list=False)
        stalled.append((list_qword, values))
    run.quiet(100)
    for list_qword, values in stalled:
        run.write_qwords(0, list_qword, values)
    run.sync()

    run.phase("last lane after the doorbell")
    late = data_command(run, 1)
    run.doorbell(3, 1)
    run.write_entry(3, 0, late, order=[0, 1, 2, 4, 5, 6, 7], lanes_per_beat=1)
    run.quiet(60)
    run.write_half(0, 182, 0, [0, 0, 0, late.prp1], 0x8)
    run.sync()


def release_races(run, index):
    """Page releases and page claims of slice 0 that meet other work of the slice in the same cycles."""
    size = run.queue(1).size

    run.phase("release behind a long release")
    # Land the short list while the long page is still being released, so that the short
    # page's release request arrives in the middle of it
    short_qword = 1960
    long_qword = 1536
    _, short_values = list_command(run, 1, index % size, 4, short_qword, write_list=False)
    _, long_values = list_command(run, 1, (index + 1) % size, 401, long_qword, write_list=False)
    index += 2
    run.write_qwords(0, long_qword, long_values)
    run.wait_descriptors(run.totals()[0] - 1)
    run.write_qwords(0, short_qword, short_values)
    run.sync()

    # Reuse the short page without writing it again
    reuse = data_command(run, 4)
    reuse.prp2 = run.cmb_pointer(0, short_qword)
    run.write_entry(1, index % size, reuse)
    run.doorbell(1, (index + 1) % size)
    index += 1
    run.quiet(100)
    run.write_qwords(0, short_qword, run.list_values(3))
    run.sync()

    run.phase("claims behind entry fetches")
    # Two walks move to their next pages a few cycles apart. Sweep the doorbell of two ready
    # entries over those cycles, so that in one of the rounds a page claim waits behind their
    # allocations while the other walk becomes ready to claim.
    for delay in range(8):
        walks = []
        for step, (start, follow) in enumerate(((1020, 1400), (1532, 1408))):
            _, values = list_command(run, 1, (index + step) % size, 6, start, write_list=False)
            walks.append((start, follow, values))
        for start, follow, values in walks:
            run.write_qwords(0, follow, values[3:])
        plain_command(run, 1, (index + 2) % size, doorbell=False)
        plain_command(run, 1, (index + 3) % size, doorbell=False)
        for start, follow, values in reversed(walks):
            run.write_qwords(0, start, values[:3] + [run.cmb_pointer(0, follow)])
        run.wait(delay)
        run.doorbell(1, (index + 4) % size)
        index += 4
        run.sync()


@case
def errors(run):
    """Invalid doorbells, window misses, partial lanes, bad commands and register refusals."""
    run.phase("registers of every slice")
    for hop in range(1, SLICES + 1):
        registers = list(range(REG_SQ_BASE, 16, 4)) + list(range(REG_SQ_SIZE, 16, 4)) + [REG_LIST_BASE_LO, REG_LIST_BASE_HI]
        for reg in registers:
            run.read(hop, reg)
        for reg in registers:
            run.write(hop, reg, 0xFFFFFFFF)
            run.read(hop, reg)
        run.read(hop, 0x13)

    run.phase("register read-back")
    for reg, value in ((REG_CMB_BASE_LO, 0xFFFFFFFF), (REG_DB_BASE_LO, 0xFFFFFFFF), (REG_WINDOW_CTRL, 3)):
        run.write(0, reg, value)
        run.read(0, reg)
    run.write(8, REG_LIST_BASE_LO, 0xFFFFFFFF)
    run.read(8, REG_LIST_BASE_LO)
    run.write(8, queue_reg(29, REG_SQ_SIZE), 0x1FF)
    run.read(8, queue_reg(29, REG_SQ_SIZE))
    run.write(8, queue_reg(29, REG_SQ_BASE), 0xFF)
    run.read(8, queue_reg(29, REG_SQ_BASE))
    for hop, reg in ((0, 0x07), (0, 0x3F), (8, 0x13), (8, 0x16), (1, 0xFF)):
        run.read(hop, reg)
    run.write(0, REG_LINK_STATUS, 0x1FF)
    run.write(8, queue_reg(28, REG_SQ_STATE), 0x010101)
    run.read(8, queue_reg(28, REG_SQ_STATE))
    for hop in (9, 12, 15):
        run.read(hop, REG_SQ_BASE)
    run.configure(slices=[7])

    run.phase("enable refusals")
    for base, size in ((0, 0), (0, 1), (0, 257), (200, 57), (255, 2)):
        run.write(8, queue_reg(29, REG_SQ_BASE), base)
        run.write(8, queue_reg(29, REG_SQ_SIZE), size)
        run.write(8, queue_reg(29, REG_SQ_CTRL), 1)
        run.read(8, queue_reg(29, REG_SQ_CTRL))
    run.setup_queue(28, 0, 16)
    run.setup_queue(29, 8, 8)
    run.setup_queue(29, 16, 8)
    run.write(8, queue_reg(28, REG_SQ_BASE), 100)
    run.write(8, queue_reg(28, REG_SQ_SIZE), 4)
    run.write(8, queue_reg(28, REG_SQ_CTRL), 1)
    run.read(8, queue_reg(28, REG_SQ_BASE))
    run.read(8, queue_reg(28, REG_SQ_SIZE))
    run.setup_queue(30, 24, 256 - 24)
    run.disable_queue(30)
    run.setup_queue(31, 200, 56)

    run.phase("slot overlaps")
    # Refuse an enable over the slots of each other queue in turn
    run.enable_queue(30)
    run.write(8, queue_reg(30, REG_SQ_SIZE), 8)
    run.enable_queue(30)
    run.disable_queue(29)
    run.write(8, queue_reg(29, REG_SQ_BASE), 28)
    run.enable_queue(29)
    run.write(8, queue_reg(29, REG_SQ_BASE), 16)
    run.enable_queue(29)
    run.disable_queue(28)
    run.write(8, queue_reg(28, REG_SQ_BASE), 20)
    run.write(8, queue_reg(28, REG_SQ_SIZE), 2)
    run.enable_queue(28)
    run.setup_queue(28, 0, 16)
    run.disable_queue(30)

    run.phase("doorbell errors")
    run.doorbell(28, 5)
    run.doorbell(28, 3)
    run.doorbell(28, 5)
    run.doorbell(28, 15, extra=0xABCD_EF01_2345)
    run.doorbell(28, 0)
    run.doorbell(28, 16)
    run.doorbell(28, 0xFFFF)
    run.doorbell(29, 8)
    run.doorbell(30, 1)
    run.doorbell(29, 3, byte_enables=0x7F)
    run.read(8, REG_DOORBELL_ERROR_COUNT)
    run.read(8, queue_reg(28, REG_SQ_STATE))
    run.read(8, queue_reg(29, REG_SQ_STATE))
    run.read(0, REG_DROP_COUNT)
    for index in range(15):
        plain_command(run, 28, index, run.rng.choice((1, 2)), doorbell=False)
    run.sync()
    run.read(8, queue_reg(28, REG_SQ_STATE))

    run.phase("window misses and partial lanes")
    slot_base = 16
    probe = data_command(run, 1)
    qwords = probe.qwords(run.rng.randrange(1 << 64))
    run.beat(run.cmb_base + (1 << 17) + 7 * 16384 + slot_base * 64, qwords[0:4], 0xFFFFFFFF)
    run.beat(run.db_base + 1024 + 29 * 32, [1, 0, 0, 0], 0xFF)
    run.beat(run.cmb_base - 32, qwords[0:4], 0xFFFFFFFF)
    run.write_half(7, slot_base, 0, qwords[0:4], byte_enables=0xFFFF0FFF)
    run.write_half(7, slot_base, 1, qwords[4:8], byte_enables=0x01FFFFFF)
    run.write_half(7, slot_base, 1, [0, 0, 0, 0], lanes=0)
    run.write(0, REG_WINDOW_CTRL, 2)
    run.write_half(7, slot_base, 0, qwords[0:4])
    run.write(0, REG_WINDOW_CTRL, 1)
    run.write_half(7, slot_base, 1, qwords[4:8])
    run.beat(run.doorbell_address(29) + 7, [1, 0, 0, 0], 0xFF)
    run.write(0, REG_WINDOW_CTRL, 3)
    run.doorbell(29, 1)
    run.quiet(200)
    run.read(0, REG_DROP_COUNT)
    run.beat(run.cmb_address(7, slot_base, 0) + 0x11, qwords[0:4], 0xFFFFFFFF)
    run.sync()
    run.write(0, REG_DROP_COUNT, 0x1234)
    run.read(0, REG_DROP_COUNT)

    run.phase("both windows")
    overlap = run.cmb_base + 7 * 16384 + 0x3000
    run.write(0, REG_DB_BASE_LO, overlap & 0xFFFFFFFF)
    run.write(0, REG_DB_BASE_HI, overlap >> 32)
    saved = run.db_base
    run.db_base = overlap
    plain_command(run, 29, 1, 2)
    run.sync()
    run.db_base = saved
    run.write(0, REG_DB_BASE_LO, saved & 0xFFFFFFFF)
    run.write(0, REG_DB_BASE_HI, saved >> 32)
    run.read(0, REG_DROP_COUNT)

    run.phase("bad commands")
    bad_fields = [dict(opcode=0x00), dict(opcode=0x03), dict(opcode=0x81), dict(fuse=1), dict(fuse=2),
                  dict(psdt=1), dict(psdt=2), dict(slba=1 << 48), dict(slba=(1 << 63) | 5)]
    index = 2
    for fields in bad_fields:
        plain_command(run, 29, index % 8, run.rng.choice((1, 2)), **fields)
        index += 1
    odd = data_command(run, 1)
    odd.prp1 |= 2
    run.write_entry(29, index % 8, odd)
    run.doorbell(29, (index + 1) % 8)
    index += 1
    two = data_command(run, 2)
    two.prp2 = run.host_page() + 0x800
    run.write_entry(29, index % 8, two)
    run.doorbell(29, (index + 1) % 8)
    index += 1
    misaligned = data_command(run, 4)
    misaligned.prp2 = run.cmb_pointer(7, 120 * 8) + 2
    run.write_entry(29, index % 8, misaligned)
    run.doorbell(29, (index + 1) % 8)
    index += 1
    for fields in (dict(opcode=0x01), dict(opcode=0x02)):
        plain_command(run, 29, index % 8, 1, **fields)
        index += 1
    run.sync()
    read_counters(run, slices=[7])
    for reg in (REG_LANE_DROP_COUNT, REG_DOORBELL_ERROR_COUNT, REG_COMMAND_ERROR_COUNT):
        run.write(8, reg, 0xFFFF)
    run.write(0, REG_DROP_COUNT, 0)
    read_counters(run, slices=[7])
    run.read(0, REG_LINK_STATUS)

    run.phase("lane drops saturate")
    # Writing into a live entry breaks a host rule, so the queue is disabled once the command is done.
    entry, values = list_command(run, 31, 0, 6, 1500, write_list=False)
    run.sync()
    run.beats(run.cmb_address(7, 200, 0), entry.qwords()[0:4], 0xFFFFFFFF, 16400)
    run.read(8, REG_LANE_DROP_COUNT)
    run.write(8, REG_LANE_DROP_COUNT, 1)
    run.read(8, REG_LANE_DROP_COUNT)
    run.write_qwords(7, 1500, values)
    run.sync()
    run.disable_queue(31)
    read_counters(run, slices=[7])


def mixed_traffic(run, rounds, hold_phases, round_robin_slices):
    """Random commands over every slice, entries and lists written before or after their doorbells."""
    used = list(range(SLICES))
    run.configure(slices=used)
    sqs = list(range(0, SQ_COUNT, 3)) + [31]
    for sq in sqs:
        run.setup_queue(sq, 16 * (sq % 4), 8)
    position = {sq: sum(1 for other in sqs if slice_of(other) == slice_of(sq) and other < sq) for sq in sqs}
    next_index = {sq: 0 for sq in sqs}
    owner = {}
    run.backend(BACKEND_RANDOM)
    run.completion(COMPLETION_RANDOM)
    for round_index in range(rounds):
        run.phase(f"round {round_index}")
        for sq in run.rng.sample(sqs, len(sqs) // 2):
            size = run.queue(sq).size
            index = next_index[sq] % size
            previous = owner.get((sq, index))
            if previous is not None:
                run.wait_command(previous)
            pages = run.rng.choice((1, 1, 2, 3, 5, 9, 17, 33, 60))
            kind = run.rng.random()
            slice_index = slice_of(sq)
            entry = data_command(run, pages, offset=run.rng.choice((0, 0, 0x10, 0x7FC, 0xE00)) if pages > 1 else 0)
            if kind < 0.06:
                entry.opcode = run.rng.choice((0x00, 0x05, 0x80))
            elif kind < 0.09:
                entry.fuse = 1
            list_qword = 64 * 8 + (position[sq] * 8 + index) * 64 + run.rng.randrange(0, 3)
            values = []
            if entry.needs_list():
                entry.prp2 = run.cmb_pointer(slice_index, list_qword)
                values = run.list_values(entry.pages() - 1)
            elif entry.pages() == 2:
                entry.prp2 = run.host_page()
            order = run.rng.choice(("entry list bell", "bell entry list", "list bell entry", "entry bell list"))
            for step in order.split():
                if step == "entry":
                    run.write_entry(sq, index, entry, order=run.rng.choice(((0, 1), (1, 0))))
                elif step == "list" and values:
                    per_beat = run.rng.choice((4, 4, 2, 1, 0))
                    run.write_qwords(slice_index, list_qword, values, per_beat=per_beat, descending=per_beat == 0)
                elif step == "bell":
                    run.doorbell(sq, (index + 1) % size)
            owner[(sq, index)] = entry.cid
            next_index[sq] += 1
        if round_index in hold_phases:
            run.completion(COMPLETION_HOLD)
            run.wait(400)
            run.completion(COMPLETION_RANDOM)
        if round_index % 4 == 3:
            run.read(hop_of(sqs[round_index % len(sqs)]), REG_COMMAND_ERROR_COUNT)
    run.sync()
    read_counters(run)
    run.backend(BACKEND_DRAIN)
    run.wait(100)
    run.read(0, REG_LINK_STATUS)
    run.check_credits(16)

    run.phase("chained lists")
    for slice_index in range(SLICES):
        sq = min(one for one in sqs if slice_of(one) == slice_index)
        size = run.queue(sq).size
        for number in range(4):
            chained_command(run, sq, next_index[sq] % size, number)
            next_index[sq] += 1
        run.doorbell(sq, next_index[sq] % size)
    run.sync()

    run.phase("rewrites of unused slots")
    # Lanes written again outside every queue and list are accepted, so no slice counts a drop
    for slice_index in range(SLICES):
        for half in (0, 1, 0, 1):
            run.write_half(slice_index, 60, half, run.list_values(4))

    run.phase("round robin")
    for sq in sqs:
        if slice_of(sq) in round_robin_slices:
            run.disable_queue(sq)
    round_robin(run, round_robin_slices)

    if hold_phases:
        run.phase("head updates back up")
        run.completion(COMPLETION_HOLD)
        for slice_index in range(SLICES):
            sq = next(one for one in range(4 * slice_index, 4 * slice_index + 4) if run.queue(one).enabled)
            queue = run.queue(sq)
            for step in range(7):
                plain_command(run, sq, (queue.tail + step) % queue.size, 1, doorbell=False)
            run.doorbell(sq, (queue.tail + 7) % queue.size)
        run.wait(600)
        run.completion(COMPLETION_RANDOM)
        run.sync()
    read_counters(run)


def chained_command(run, sq, index, number):
    """A 40-page command whose list takes the last four qwords of page number, pointer included.

    The list is written a qword a beat, the first part from its last qword down and the rest in either
    order, so that every lane of both banks is written both before and after its neighbours.
    """
    slice_index = slice_of(sq)
    entry = data_command(run, 40)
    start = PAGE_QWORDS * (number + 1) - 4
    follow = 3 * PAGE_QWORDS + 24 + 40 * number
    entry.prp2 = run.cmb_pointer(slice_index, start)
    values = run.list_values(entry.pages() - 1)
    run.write_entry(sq, index, entry)
    run.write_qwords(slice_index, start, values[:3] + [run.cmb_pointer(slice_index, follow)], descending=True)
    run.write_qwords(slice_index, follow, values[3:], per_beat=1, descending=number % 2 == 1)
    return entry


ROUND_ROBIN_ENTRIES = 49


def round_robin(run, slices):
    """In each slice in turn, all four queues, each over four slot groups, with equal work rung together.

    The next slice is programmed while one runs, since ring accesses take far longer than the entries.
    """
    def prepare(slice_index):
        for sq in range(4 * slice_index, 4 * slice_index + 4):
            run.setup_queue(sq, 64 * (sq % 4), 64, blocking=False)

    slices = list(slices)
    prepare(slices[0])
    for position, slice_index in enumerate(slices):
        queues = range(4 * slice_index, 4 * slice_index + 4)
        for sq in queues:
            for index in range(ROUND_ROBIN_ENTRIES):
                if index % 16:
                    plain_command(run, sq, index, 1, doorbell=False)
                else:
                    # A list inside the command's own slot meets an entry in flight, once in each slot group
                    entry = data_command(run, 3)
                    entry.prp2 = run.cmb_pointer(slice_index, run.queue(sq).slot_of(index) * 8 + 1)
                    run.write_entry(sq, index, entry)
        run.ring_drain()
        if position + 1 < len(slices):
            prepare(slices[position + 1])
        run.balance(4 * slice_index, 4, 6)
        for sq in queues:
            run.doorbell(sq, ROUND_ROBIN_ENTRIES)
        for sq in queues:
            run.wait_heads(sq, run.head_count(sq))
        run.balance_stop()


@case
def mixed(run):
    """Random traffic with a random back end and completion engine."""
    mixed_traffic(run, rounds=14, hold_phases=(), round_robin_slices=range(0, 4))


@case
def stalls(run):
    """Random traffic with the completion engine held for long spells."""
    mixed_traffic(run, rounds=10, hold_phases=(2, 5, 8), round_robin_slices=range(4, 8))


@case
def list_reuse(run):
    """Lists of slice 3 read from lane 3 of bank 1 and then used again by the next command.

    Each list starts in the last lane of a slot, so the walk's first read is that lane alone, while
    the host writes another queue's entries into both banks. Every list is then written again for a
    second command, one list page is used again unchanged, and a list page that ends in its pointer
    is used twice.
    """
    run.configure(slices=[3])
    run.setup_queue(12, 0, 8)
    run.setup_queue(13, 8, 8)
    run.completion(COMPLETION_RANDOM)
    starts = [64 * 8 + 40 * number + 7 for number in range(6)]
    index = {12: 0, 13: 0}

    def next_of(sq):
        value = index[sq]
        index[sq] += 1
        return value % run.queue(sq).size

    run.phase("lists from the last lane")
    # Write the entries of SQ 13 between the doorbells, so that its writes meet the list reads in bank 1
    for start in starts:
        list_command(run, 12, next_of(12), run.rng.choice((6, 9, 17)), start)
        plain_command(run, 13, next_of(13), run.rng.choice((1, 2)), doorbell=False)
    run.doorbell(13, index[13] % 8)
    run.sync()

    run.phase("lists written again")
    kept = {}
    for start in starts:
        entry, values = list_command(run, 12, next_of(12), run.rng.choice((6, 9, 17)), start)
        kept[start] = (entry.pages(), values)
        plain_command(run, 13, next_of(13), 1, doorbell=False)
    run.doorbell(13, index[13] % 8)
    run.sync()

    run.phase("list used again unchanged")
    # The walk must not read the released list, so it waits on the first qword until the host
    # writes the same values again
    start = starts[2]
    pages, values = kept[start]
    retry = data_command(run, pages)
    retry.prp2 = run.cmb_pointer(3, start)
    run.write_entry(12, next_of(12), retry)
    run.doorbell(12, index[12] % 8)
    run.sync()
    run.quiet(300)
    run.write_qwords(3, start, values)
    run.sync()

    run.phase("pointer in the last lane")
    # The list takes qwords 1019 to 1022 of its first page and the pointer 1023, lane 3 of bank 1 of slot 127
    start = 2 * PAGE_QWORDS - 5
    for follow in (3 * PAGE_QWORDS + 64, 3 * PAGE_QWORDS + 128):
        chained = data_command(run, 12)
        chained.prp2 = run.cmb_pointer(3, start)
        values = run.list_values(chained.pages() - 1)
        run.write_entry(12, next_of(12), chained)
        run.write_qwords(3, start, values[:4] + [run.cmb_pointer(3, follow)])
        run.write_qwords(3, follow, values[4:])
        run.doorbell(12, index[12] % 8)
        plain_command(run, 13, next_of(13), 2)
        run.sync()
    read_counters(run, slices=[3])


# Cycles from the disable's ring write to the pointer's beat, and the cycles by which each round
# delays its doorbell, one round for each pair. The walk looks for an
# unwritten qword every second cycle, so the doorbell's delay moves those looks against the ring.
CLAIM_RACE_LEADS = range(26, 46)
CLAIM_RACE_DELAYS = (0, 9)


@case
def claim_race(run):
    """A queue disable swept over the cycles around a walk's claim of its next list page.

    Each round rings a four-page command whose list is a single pointer qword at the end of page 0,
    so that the walk sends the first segment and waits on the pointer. The host then sends the
    disable and writes the pointer, the beat a round's lead behind the ring write, so that in some
    round the disable acts in the cycle after the walker selects the context for its claim. Whatever
    the order, the command ends with one abort and the page that the pointer names holds nothing:
    written twice it counts no drop, and a list there is taken. A list that ends on the pointer's
    qword then clears it for the next round.
    """
    rounds = [(lead, delay) for lead in CLAIM_RACE_LEADS for delay in CLAIM_RACE_DELAYS]
    run.configure(slices=[0])
    sq = 0
    size = 4
    run.setup_queue(sq, 0, size)
    pointer_qword = PAGE_QWORDS - 1
    cleanup_qword = pointer_qword - 2
    pointer_address = run.cmb_address(0, pointer_qword // 8, (pointer_qword // 4) % 2)
    for number, (lead, delay) in enumerate(rounds):
        run.phase(f"race {number} lead {lead} delay {delay}")
        target = PAGE_QWORDS + 8 * number
        queue = run.queue(sq)
        race = data_command(run, 4)
        race.prp2 = run.cmb_pointer(0, pointer_qword)
        run.write_entry(sq, queue.tail, race)
        run.doorbell(sq, (queue.tail + 1) % size)
        run.poll(hop_of(sq), queue_reg(sq, REG_SQ_STATE), 0xFFFF00, (queue.fetch << 16) | (queue.tail << 8))

        # The pointer's beat goes past the host's tracker, which would wait for the abort first
        run.wait(delay)
        run.write(hop_of(sq), queue_reg(sq, REG_SQ_CTRL), 0, blocking=False, sync=False)
        run.wait(lead)
        run.beat(pointer_address, [0, 0, 0, run.cmb_pointer(0, target)], 0xFF << 24)
        run.sync()
        run.poll(hop_of(sq), queue_reg(sq, REG_SQ_CTRL), 3, 2)

        run.write_qwords(0, target, run.list_values(3))
        values = run.list_values(3)
        run.write_qwords(0, target, values)
        run.read(hop_of(sq), REG_LANE_DROP_COUNT)
        run.enable_queue(sq)
        check = data_command(run, 4)
        check.prp2 = run.cmb_pointer(0, target)
        run.write_entry(sq, 0, check)
        cleanup = data_command(run, 4)
        cleanup.prp2 = run.cmb_pointer(0, cleanup_qword)
        run.write_entry(sq, 1, cleanup)
        run.write_qwords(0, cleanup_qword, run.list_values(3))
        run.doorbell(sq, 2)
        run.sync()
    read_counters(run, slices=[0])
    run.read(hop_of(sq), queue_reg(sq, REG_SQ_STATE))


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--contexts", type=int, help="model every case with this many contexts per slice")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        function, contexts = CASES[name]
        run = Case(name, seed=sum(map(ord, name)), contexts=arguments.contexts or contexts)
        run.phase(f"case {name}")
        function(run)
        run.finish()
        ops, descriptors, heads = run.write_files(arguments.out, GENERATOR)
        print(f"{name}: {ops} ops, {descriptors} descriptors, {heads} head updates")


if __name__ == "__main__":
    main()
