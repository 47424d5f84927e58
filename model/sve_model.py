#!/usr/bin/env python3
# ==============================================================================
# sve_model.py
# Transaction-level reference model of the engine
# ==============================================================================
#
# Requests are taken one at a time and each completes before the next, so a
# victim is written back as soon as it is evicted and the victim buffer is
# always empty between requests. The pseudo-LRU is a three-bit tree, touched
# by every hit and insertion.

import argparse
import os
import sys
from collections import deque

# ==============================================================================
# Sizes and register map
# ==============================================================================

REGIONS = 16
SLICES = 4
SEGMENTS = 256
SLOTS_PER_SEGMENT = 65536
SETS = 256
WAYS = 4
BUCKET_ENTRIES = 8
EPOCH_LIMIT = 256

LIVE_BASE = 0x0000_0000
LOG_BASE = 0x4000_0000
BUCKET_BASE = 0x8000_0000

REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_TABLE_SIZE = 0x010
REG_COMMAND = 0x014
REG_REGION_ENABLE = 0x018
REG_LOST_REGIONS = 0x01C
REG_EPOCH = 0x020
REG_FREE_COUNT = 0x060
REG_MBIST_RESULT = 0x064
REG_END = 0x068

ID_VALUE = 0x5356_4501

INIT_DONE = 1 << 0
INIT_BUSY = 1 << 1
CMD_BUSY = 1 << 2
MBIST_BUSY = 1 << 3
MBIST_PASS = 1 << 4
MBIST_FAIL = 1 << 5
SNAPSHOTS_DISCARDED = 1 << 8
FREE_LIST_EMPTY = 1 << 9
BUCKET_FULL = 1 << 10
EPOCH_SCRUB = 1 << 11
CMD_DONE = 1 << 12
EVENTS = 0x1F00

OP_OPEN = 1
OP_CLOSE = 2

# ==============================================================================
# Address fields
# ==============================================================================


def slice_of(host_addr):
    return host_addr & 0x3


def line_of(host_addr):
    """Line address within the slice (req_addr)."""
    return (host_addr >> 2) & 0x3FFF_FFFF


def region_of_line(line):
    return (line >> 26) & 0xF


def index_set(line):
    return (line & 0xFF) ^ ((line >> 8) & 0xFF)


def bucket_hash(line):
    c = ((line >> 16) & 0xFF) ^ ((line >> 24) & 0x3F)
    middle = ((line >> 8) & 0xFF) ^ c
    low = (line & 0xFF) ^ ((((line >> 8) & 0xF) << 4) | ((line >> 12) & 0xF)) ^ c
    return (c << 16) | (middle << 8) | low


def log_address(segment, slot):
    return LOG_BASE + (segment << 16) + slot


def pattern(value):
    """512-bit line made of one 32-bit value repeated."""
    line = 0
    for _ in range(16):
        line = (line << 32) | (value & 0xFFFF_FFFF)
    return line

# ==============================================================================
# Records
# ==============================================================================


class Entry:
    __slots__ = ("line", "epoch", "segment", "slot")

    def __init__(self, line, epoch, segment, slot):
        self.line = line
        self.epoch = epoch
        self.segment = segment
        self.slot = slot

    def copy(self):
        return Entry(self.line, self.epoch, self.segment, self.slot)


class Response:
    __slots__ = ("tag", "write", "error", "data")

    def __init__(self, tag, write, error, data=None):
        self.tag = tag
        self.write = write
        self.error = error
        self.data = data

    def __repr__(self):
        data = "-" if self.data is None else "%x" % self.data
        return "Response(tag=%d, write=%d, error=%d, data=%s)" % (self.tag, self.write, self.error, data)

# ==============================================================================
# Slice
# ==============================================================================


class Slice:
    def __init__(self, engine, number):
        self.engine = engine
        self.number = number
        self.live = {}
        self.log = {}
        self.buckets = {}
        self.clear_state()

    def clear_state(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.dirty = [[False] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.log_pointer = [None] * REGIONS
        self.lost = [False] * REGIONS

    # DRAM
    def dram(self, kind, address):
        self.engine.dram_requests.append((self.number, kind, address))

    def bucket_index(self, line):
        return bucket_hash(line) & ((1 << self.engine.table_size) - 1)

    def bucket(self, line):
        return self.buckets.setdefault(self.bucket_index(line), [None] * BUCKET_ENTRIES)

    # index cache
    def current(self, entry):
        return entry.epoch == self.engine.epoch[region_of_line(entry.line)]

    def touch(self, index, way):
        bits = self.plru[index]
        if way < 2:
            bits = (bits | 1) & ~2 if way == 1 else bits | 1 | 2
        else:
            bits = (bits & ~1) & ~4 if way == 3 else (bits & ~1) | 4
        self.plru[index] = bits

    def plru_victim(self, index):
        bits = self.plru[index]
        if bits & 1 == 0:
            return 0 if bits & 2 == 0 else 1
        return 2 if bits & 4 == 0 else 3

    def lookup(self, line):
        index = index_set(line)
        for way, entry in enumerate(self.ways[index]):
            if entry is not None and entry.line == line:
                return index, way
        return index, None

    def insert(self, entry, dirty):
        index = index_set(entry.line)
        row = self.ways[index]
        way = next((w for w in range(WAYS) if row[w] is None), None)
        if way is None:
            way = next((w for w in range(WAYS) if not self.current(row[w])), None)
        if way is None:
            way = self.plru_victim(index)
        victim = row[way]
        if victim is not None and self.dirty[index][way] and self.current(victim):
            self.write_back(victim)
        row[way] = entry
        self.dirty[index][way] = dirty
        self.touch(index, way)

    def write_back(self, victim):
        address = BUCKET_BASE + self.bucket_index(victim.line)
        self.dram("bucket fetch", address)
        image = self.bucket(victim.line)
        slot = next((i for i, e in enumerate(image) if e is not None and e.line == victim.line), None)
        if slot is None:
            slot = next((i for i, e in enumerate(image) if e is None), None)
        if slot is None:
            slot = next((i for i, e in enumerate(image) if not self.current(e)), None)
        if slot is None:
            self.mark_lost(region_of_line(victim.line), BUCKET_FULL)
            return
        image[slot] = victim.copy()
        self.dram("bucket write", address)

    def bucket_search(self, line):
        self.dram("bucket fetch", BUCKET_BASE + self.bucket_index(line))
        for entry in self.bucket(line):
            if entry is not None and entry.line == line and self.current(entry):
                return entry
        return None

    # log
    def mark_lost(self, region, event):
        self.lost[region] = True
        self.engine.lost |= 1 << region
        self.engine.status |= event

    def next_slot(self, region):
        pointer = self.log_pointer[region]
        if pointer is None or pointer[1] == self.engine.slots_per_segment:
            segment = self.engine.grant_segment(region, self.number)
            if segment is None:
                self.mark_lost(region, FREE_LIST_EMPTY)
                return None
            pointer = [segment, 0]
            self.log_pointer[region] = pointer
        segment, slot = pointer
        pointer[1] += 1
        return segment, slot

    # requests
    def live_read(self, line):
        self.dram("live read", LIVE_BASE + line)
        return self.live.get(line, 0)

    def write(self, line, data):
        region = region_of_line(line)
        logging = self.engine.enabled >> region & 1 and not self.lost[region]
        if not logging:
            self.live_write(line, data)
            return

        index, way = self.lookup(line)
        if way is not None:
            self.touch(index, way)
            entry = self.ways[index][way]
            if self.current(entry):
                self.live_write(line, data)
                return
            offset = self.next_slot(region)
            if offset is None:
                self.live_write(line, data)
                return
            old = self.live_read_old(line)
            self.live_write(line, data)
            self.append(offset, old)
            self.ways[index][way] = Entry(line, self.engine.epoch[region], *offset)
            self.dirty[index][way] = True
            return

        found = self.bucket_search(line)
        old = self.live_read_old(line)
        self.live_write(line, data)
        if found is not None:
            self.insert(found.copy(), False)
            return
        offset = self.next_slot(region)
        if offset is None:
            return
        self.append(offset, old)
        self.insert(Entry(line, self.engine.epoch[region], *offset), True)

    def live_read_old(self, line):
        self.dram("old-line read", LIVE_BASE + line)
        return self.live.get(line, 0)

    def live_write(self, line, data):
        self.dram("live write", LIVE_BASE + line)
        self.live[line] = data

    def append(self, offset, data):
        self.dram("log append", log_address(*offset))
        self.log[offset] = data

    def log_read(self, entry):
        self.dram("log read", log_address(entry.segment, entry.slot))
        return self.log[(entry.segment, entry.slot)]

    def snapshot_read(self, line):
        index, way = self.lookup(line)
        if way is not None:
            self.touch(index, way)
            entry = self.ways[index][way]
            if self.current(entry):
                return self.log_read(entry)
            return self.live_read(line)
        found = self.bucket_search(line)
        data = self.live_read(line)
        if found is not None:
            return self.log_read(found)
        return data

    # control
    def open(self, region):
        self.log_pointer[region] = None
        self.lost[region] = False

    def scrub(self, region):
        for index in range(SETS):
            for way in range(WAYS):
                entry = self.ways[index][way]
                if entry is not None and region_of_line(entry.line) == region:
                    self.ways[index][way] = None
                    self.dirty[index][way] = False
        for image in self.buckets.values():
            for i, entry in enumerate(image):
                if entry is not None and region_of_line(entry.line) == region:
                    image[i] = None

    def initialize(self):
        self.clear_state()
        self.buckets = {}

# ==============================================================================
# Engine
# ==============================================================================


class Engine:
    def __init__(self, mbist_faults=0, slots_per_segment=SLOTS_PER_SEGMENT):
        self.mbist_faults = mbist_faults
        self.slots_per_segment = slots_per_segment
        self.slices = [Slice(self, k) for k in range(SLICES)]
        self.dram_requests = []
        self.core_reset()

    # resets
    def core_reset(self):
        """Core reset: every snapshot is discarded, live lines are kept."""
        self.status = 0
        self.irq_enable = 0
        self.table_size = 16
        self.table_locked = False
        self.mbist_result = 0
        self.discard_snapshots()

    def discard_snapshots(self):
        self.epoch = [0] * REGIONS
        self.enabled = 0
        self.lost = 0
        self.free = deque()
        self.chains = [[[] for _ in range(SLICES)] for _ in range(REGIONS)]
        self.status &= ~INIT_DONE
        for s in self.slices:
            s.clear_state()

    def port_open(self):
        return bool(self.status & INIT_DONE)

    # segments
    def grant_segment(self, region, slice_number):
        if not self.free:
            return None
        segment = self.free.popleft()
        self.chains[region][slice_number].append(segment)
        return segment

    # host port
    def request(self, write, host_addr, data=None, tag=0):
        """One host request. Returns its response, or None when the port is closed."""
        if not self.port_open():
            return None
        self.dram_requests = []
        alias = host_addr >> 32 & 1
        target = self.slices[slice_of(host_addr)]
        line = line_of(host_addr)
        region = region_of_line(line)

        if write and alias:
            return Response(tag, 1, 1)
        if write:
            target.write(line, data)
            return Response(tag, 1, 0)
        if not alias:
            return Response(tag, 0, 0, target.live_read(line))
        if not (self.enabled >> region & 1) or self.lost >> region & 1 or target.lost[region]:
            return Response(tag, 0, 1)
        return Response(tag, 0, 0, target.snapshot_read(line))

    # commands
    def command(self, region, op):
        if op not in (OP_OPEN, OP_CLOSE):
            return
        if self.epoch[region] == EPOCH_LIMIT - 1:
            for s in self.slices:
                s.scrub(region)
            self.status |= EPOCH_SCRUB
        for k in range(SLICES):
            self.free.extend(self.chains[region][k])
            self.chains[region][k] = []
        for s in self.slices:
            s.open(region)
        self.epoch[region] = (self.epoch[region] + 1) % EPOCH_LIMIT
        if op == OP_OPEN:
            self.enabled |= 1 << region
        else:
            self.enabled &= ~(1 << region)
        self.lost &= ~(1 << region)
        self.status |= CMD_DONE

    def initialize(self):
        self.table_locked = True
        self.free = deque(range(SEGMENTS))
        for s in self.slices:
            s.initialize()
        self.status |= INIT_DONE

    def run_mbist(self):
        self.mbist_result = self.mbist_faults & 0x7F_FFFF
        self.status &= ~(MBIST_PASS | MBIST_FAIL)
        self.status |= MBIST_FAIL if self.mbist_result else MBIST_PASS
        self.discard_snapshots()
        self.status |= SNAPSHOTS_DISCARDED

    # APB
    def irq(self):
        return int(bool(self.status & self.irq_enable & EVENTS))

    def apb_write(self, address, data):
        """Returns pslverr."""
        if address >= REG_END or address & 3:
            return 1
        if address == REG_CONTROL:
            idle = not self.status & (CMD_BUSY | INIT_BUSY | MBIST_BUSY)
            if data & 2 and idle:
                self.run_mbist()
            elif data & 1 and idle and not self.status & INIT_DONE:
                self.initialize()
        elif address == REG_STATUS:
            self.status &= ~(data & EVENTS)
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & EVENTS
        elif address == REG_TABLE_SIZE:
            if not self.table_locked and 8 <= data & 0x1F <= 24 and data >> 5 == 0:
                self.table_size = data & 0x1F
        elif address == REG_COMMAND:
            if self.status & INIT_DONE and not self.status & (CMD_BUSY | MBIST_BUSY):
                self.command(data & 0xF, data >> 8 & 3)
        return 0

    def apb_read(self, address):
        """Returns (prdata, pslverr)."""
        if address >= REG_END or address & 3:
            return 0, 1
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_STATUS:
            return self.status, 0
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, 0
        if address == REG_TABLE_SIZE:
            return self.table_size, 0
        if address == REG_REGION_ENABLE:
            return self.enabled, 0
        if address == REG_LOST_REGIONS:
            return self.lost, 0
        if REG_EPOCH <= address < REG_FREE_COUNT:
            return self.epoch[(address - REG_EPOCH) >> 2], 0
        if address == REG_FREE_COUNT:
            return len(self.free), 0
        if address == REG_MBIST_RESULT:
            return self.mbist_result, 0
        return 0, 0

# ==============================================================================
# Directed scenarios for the testbench
# ==============================================================================


def host_address(region, line, slice_number, alias=0):
    return alias << 32 | region << 28 | (line & 0x3FF_FFFF) << 2 | slice_number


class Scenario:
    """Records a run as commands and the responses the model gives."""

    def __init__(self, name, description, engine=None):
        self.name = name
        self.description = description
        self.engine = engine or Engine()
        self.lines = []
        self.tag = 0

    def apb_write(self, address, data):
        error = self.engine.apb_write(address, data)
        self.lines.append("apb_write 0x%03x 0x%08x expect_error %d" % (address, data, error))

    def apb_read(self, address):
        data, error = self.engine.apb_read(address)
        self.lines.append("apb_read  0x%03x expect 0x%08x expect_error %d" % (address, data, error))

    def request(self, write, address, value=None):
        data = None if value is None else pattern(value)
        response = self.engine.request(write, address, data, self.tag)
        kind = "write" if write else "read "
        if response is None:
            self.lines.append("%s 0x%09x refused" % (kind, address))
            return
        expected = "-" if response.data is None else "0x%08x" % (response.data & 0xFFFF_FFFF)
        given = "" if value is None else " data 0x%08x" % value
        self.lines.append("%s 0x%09x tag %d%s expect write %d error %d data %s"
                          % (kind, address, self.tag, given, response.write, response.error, expected))
        self.tag += 1

    def start(self, table_size=16):
        self.apb_write(REG_TABLE_SIZE, table_size)
        self.apb_write(REG_CONTROL, 1)
        self.apb_read(REG_STATUS)

    def text(self):
        header = [
            "# Generated by model/sve_model.py --scenarios; edit the generator, not this file.",
            "# " + self.description,
            "# Write data and read data are 512-bit lines made of one 32-bit value repeated,",
            "# given as that value. Each command waits for the response of the one before.",
        ]
        return "\n".join(header + self.lines) + "\n"


def scenarios():
    result = []

    s = Scenario("first_write", "First write after an open is logged, later writes are not")
    s.start()
    a = host_address(3, 0x1234, 1)
    s.request(1, a, 0x1111)
    s.apb_write(REG_COMMAND, 3 | OP_OPEN << 8)
    s.request(1, a, 0x2222)
    s.request(1, a, 0x3333)
    s.request(0, a | 1 << 32)
    s.request(0, a)
    s.apb_read(REG_EPOCH + 4 * 3)
    result.append(s)

    s = Scenario("refused", "Alias write, disabled region and undefined register")
    s.start()
    a = host_address(5, 0x40, 2)
    s.request(1, a | 1 << 32, 0x5)
    s.request(0, a | 1 << 32)
    s.apb_read(0x068)
    s.apb_write(0x006, 1)
    s.apb_read(REG_ID)
    result.append(s)

    s = Scenario("bucket_full", "Nine lines of one bucket logged and evicted: one write-back is dropped")
    s.start(8)
    s.apb_write(REG_IRQ_ENABLE, EVENTS)
    s.apb_write(REG_COMMAND, 0 | OP_OPEN << 8)
    target = bucket_hash(0x100) & 0xFF
    chosen = []
    used_sets = set()
    line = 0x100
    while len(chosen) < BUCKET_ENTRIES + 1:
        if bucket_hash(line) & 0xFF == target and index_set(line) not in used_sets:
            chosen.append(line)
            used_sets.add(index_set(line))
        line += 1
    for line in chosen:
        s.request(1, host_address(0, line, 0), line)

    # four more lines of each set, from other buckets, evict the nine
    for line in chosen:
        fillers = []
        other = 0x10000
        while len(fillers) < WAYS:
            if index_set(other) == index_set(line) and bucket_hash(other) & 0xFF != target:
                fillers.append(other)
            other += 1
        for filler in fillers:
            s.request(1, host_address(0, filler, 0), 0)
    s.apb_read(REG_STATUS)
    s.apb_read(REG_LOST_REGIONS)
    for line in chosen:
        s.request(0, host_address(0, line, 0, 1))
    result.append(s)

    s = Scenario("epoch_wrap", "A copy logged in epoch 1 is scrubbed before the epoch comes round to 1 again")
    s.start()
    a = host_address(7, 0x99, 3)
    open_7 = 7 | OP_OPEN << 8
    s.request(1, a, 1)
    s.apb_write(REG_COMMAND, open_7)
    s.request(1, a, 2)
    s.request(0, a | 1 << 32)
    for _ in range(254):
        s.engine.apb_write(REG_COMMAND, open_7)
    s.lines.append("# 254 writes of COMMAND 0x%03x, not listed, bring EPOCH[7] to 255" % open_7)
    s.apb_read(REG_EPOCH + 4 * 7)
    s.apb_write(REG_COMMAND, open_7)
    s.apb_read(REG_EPOCH + 4 * 7)
    s.apb_read(REG_STATUS)
    s.apb_write(REG_COMMAND, open_7)
    s.apb_read(REG_EPOCH + 4 * 7)
    s.request(0, a | 1 << 32)
    s.request(1, a, 3)
    s.request(0, a | 1 << 32)
    result.append(s)

    return result


def write_scenarios(folder):
    os.makedirs(folder, exist_ok=True)
    for scenario in scenarios():
        with open(os.path.join(folder, scenario.name + ".txt"), "w") as handle:
            handle.write(scenario.text())


def main():
    parser = argparse.ArgumentParser(description="Reference model of the snapshot versioning engine")
    parser.add_argument("--scenarios", metavar="FOLDER", help="write the directed scenario files")
    arguments = parser.parse_args()
    if arguments.scenarios:
        write_scenarios(arguments.scenarios)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
