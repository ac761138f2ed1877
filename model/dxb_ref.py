#!/usr/bin/env python3
# =============================================================================
# dxb_ref.py : transaction reference model of one cluster
# =============================================================================

import argparse
import sys
from collections import deque

# =============================================================================
# Constants
# =============================================================================

PORTS          = 8
SLOTS          = 16
PICTURES       = 16
FQ_DEPTH       = 16
ROB_DEPTH      = 24
LINE_MASK      = (1 << 28) - 1
ACK_TAG        = 30
EPOCH_LIMIT    = 63
RING_ORDER     = (0, 2, 4, 6, 7, 5, 3, 1)
DEFAULT_MARGIN = 3
CLEAR_SEEN     = 4

KIND_READ       = 0
KIND_WRITE_ADDR = 1
KIND_WRITE_DATA = 2

# Deliberate formula faults, used to show that the self-test can fail
FAULTS = ("none", "slice-hash", "row-clamp", "word-order", "target-margin",
          "ring-order", "epoch-same-cycle")
fault = "none"


# =============================================================================
# Bit fields
# =============================================================================

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def place(value, low, width):
    if value < 0 or value >= (1 << width):
        raise ValueError("value %d does not fit in %d bits" % (value, width))
    return value << low


# =============================================================================
# Fetch command and base table entry
# =============================================================================

class FetchCommand:
    def __init__(self, slot, x, y, width, height, cmd_id=0):
        if not 1 <= width <= 8 or not 1 <= height <= 64:
            raise ValueError("block is %d x %d words" % (width, height))
        self.slot = slot
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.cmd_id = cmd_id

    def pack(self):
        return (place(self.slot, 0, 4) | place(self.x, 4, 11) |
                place(self.y, 15, 12) | place(self.width - 1, 27, 3) |
                place(self.height - 1, 30, 6) | place(self.cmd_id, 36, 6))

    @classmethod
    def unpack(cls, data):
        return cls(slot=field(data, 0, 4), x=field(data, 4, 11),
                   y=field(data, 15, 12), width=field(data, 27, 3) + 1,
                   height=field(data, 30, 6) + 1, cmd_id=field(data, 36, 6))


class BaseEntry:
    def __init__(self, base=0, pitch=0, last_row=0, last_word=0, pic=0):
        self.base = base
        self.pitch = pitch
        self.last_row = last_row
        self.last_word = last_word
        self.pic = pic

    def pack(self):
        return (place(self.base, 0, 28) | place(self.pitch, 28, 8) |
                place(self.last_row, 36, 12) | place(self.last_word, 48, 11) |
                place(self.pic, 59, 4))

    @classmethod
    def unpack(cls, data):
        return cls(base=field(data, 0, 28), pitch=field(data, 28, 8),
                   last_row=field(data, 36, 12), last_word=field(data, 48, 11),
                   pic=field(data, 59, 4))


# =============================================================================
# Address generation
# =============================================================================

def slice_of(line):
    if fault == "slice-hash":
        return (line ^ (line >> 3)) & 7
    return (line ^ (line >> 3) ^ (line >> 6)) & 7


def target_row(command, entry, margin=DEFAULT_MARGIN):
    bottom = min(command.y + command.height - 1, entry.last_row)
    if fault == "target-margin":
        return bottom + margin
    return min(bottom + margin, entry.last_row)


def word_address(command, entry, column_index, row_index):
    row = min(command.y + row_index, entry.last_row)
    if fault == "row-clamp":
        row = command.y + row_index
    column = min(command.x + column_index, entry.last_word)
    line = (entry.base + row * entry.pitch + (column >> 3)) & LINE_MASK
    return line, column & 7


def block_walk(command, entry):
    """Words of one command in issue order as (line, word, slice, first, last)."""
    positions = []
    if fault == "word-order":
        for row_index in range(command.height):
            for column_index in range(command.width):
                positions.append((column_index, row_index))
    else:
        for column_index in range(command.width):
            for row_index in range(command.height):
                positions.append((column_index, row_index))

    words = []
    count = len(positions)
    for index, (column_index, row_index) in enumerate(positions):
        line, word = word_address(command, entry, column_index, row_index)
        words.append((line, word, slice_of(line), index == 0, index == count - 1))
    return words


def block_slices(command, entry):
    return [item[2] for item in block_walk(command, entry)]


# =============================================================================
# Flit and response formats
# =============================================================================

def read_flit(source, line, word, tag):
    payload = place(line, 0, 28) | place(word, 64, 3) | place(tag, 70, 5)
    return place(KIND_READ, 78, 2) | place(source, 75, 3) | payload


def write_address_flit(source, line, first_word, count, epoch):
    if first_word + count - 1 > 7:
        raise ValueError("burst runs past word 7")
    payload = (place(line, 0, 28) | place(first_word, 64, 3) |
               place(count - 1, 67, 3) | place(epoch, 74, 1))
    return place(KIND_WRITE_ADDR, 78, 2) | place(source, 75, 3) | payload


def write_data_flit(source, data, byte_enable=0xFF):
    payload = place(data, 0, 64) | place(byte_enable, 64, 8)
    return place(KIND_WRITE_DATA, 78, 2) | place(source, 75, 3) | payload


def flit_fields(flit):
    kind = field(flit, 78, 2)
    fields = {"kind": kind, "source": field(flit, 75, 3)}
    if kind == KIND_READ:
        fields.update(line=field(flit, 0, 28), word=field(flit, 64, 3),
                      tag=field(flit, 70, 5))
    elif kind == KIND_WRITE_ADDR:
        fields.update(line=field(flit, 0, 28), first_word=field(flit, 64, 3),
                      count=field(flit, 67, 3) + 1, epoch=field(flit, 74, 1))
    elif kind == KIND_WRITE_DATA:
        fields.update(data=field(flit, 0, 64), byte_enable=field(flit, 64, 8))
    return fields


def response(dest, tag, data=0):
    return place(data, 0, 64) | place(tag, 64, 5) | place(dest, 69, 3)


def write_ack(dest, epoch):
    return response(dest, ACK_TAG + epoch)


def reference_word(data, cmd_id, first, last):
    return (place(data, 0, 64) | place(cmd_id, 64, 6) | place(int(first), 70, 1) |
            place(int(last), 71, 1))


# =============================================================================
# Fetch queue
# =============================================================================

class FetchQueue:
    """Commands wait until their picture's watermark reaches the target row."""

    def __init__(self, depth=FQ_DEPTH):
        self.depth = depth
        self.entries = []

    def ready_for_command(self):
        return len(self.entries) < self.depth

    def accept(self, command, table, margin=DEFAULT_MARGIN):
        if not self.ready_for_command():
            return False
        entry = table[command.slot]
        self.entries.append((command, entry.pic, target_row(command, entry, margin)))
        return True

    def issue(self, watermarks):
        for index, (command, pic, target) in enumerate(self.entries):
            if watermarks.covers(pic, target):
                del self.entries[index]
                return command
        return None


# =============================================================================
# Reorder buffer
# =============================================================================

class ReorderBuffer:
    """Tags are taken in issue order and words leave in the same order."""

    def __init__(self, depth=ROB_DEPTH):
        self.depth = depth
        self.next_tag = 0
        self.order = deque()
        self.data = {}

    def free(self):
        return self.depth - len(self.order)

    def allocate(self, cmd_id, first, last):
        if self.free() == 0:
            return None
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % self.depth
        self.order.append((tag, cmd_id, first, last))
        return tag

    def respond(self, tag, data):
        if not any(item[0] == tag for item in self.order) or tag in self.data:
            raise ValueError("response for tag %d that is not outstanding" % tag)
        self.data[tag] = data

    def pop(self):
        if not self.order or self.order[0][0] not in self.data:
            return None
        tag, cmd_id, first, last = self.order.popleft()
        return reference_word(self.data.pop(tag), cmd_id, first, last)


# =============================================================================
# Write epochs
# =============================================================================

class WriteEpochs:
    """Counts bursts per epoch and holds a row-done until its epoch drains.

    Call once per cycle with what was accepted in that cycle.
    """

    def __init__(self):
        self.current = 0
        self.outstanding = [0, 0]
        self.held = None

    def address_ready(self):
        return self.outstanding[self.current] < EPOCH_LIMIT

    def done_ready(self):
        return self.held is None

    def cycle(self, address=False, done=None):
        epoch = None
        if fault == "epoch-same-cycle" and done is not None:
            self.held = (done, self.current)
            self.current ^= 1
            done = None
        if address:
            if not self.address_ready():
                raise ValueError("address flit accepted past the epoch limit")
            epoch = self.current
            self.outstanding[epoch] += 1
        if done is not None:
            if self.held is not None:
                raise ValueError("row-done accepted while one is held")
            self.held = (done, self.current)
            self.current ^= 1
        return epoch

    def acknowledge(self, epoch):
        if self.outstanding[epoch] == 0:
            raise ValueError("acknowledgement for empty epoch %d" % epoch)
        self.outstanding[epoch] -= 1

    def releasable(self):
        return self.held is not None and self.outstanding[self.held[1]] == 0

    def release(self):
        done = self.held[0]
        self.held = None
        return done


# =============================================================================
# Watermark table
# =============================================================================

class Watermarks:
    def __init__(self):
        self.valid = [False] * PICTURES
        self.row = [0] * PICTURES

    def write(self, pic, row):
        self.valid[pic] = True
        self.row[pic] = row

    def clear(self, pic):
        self.valid[pic] = False

    def covers(self, pic, target):
        return self.valid[pic] and self.row[pic] >= target


# =============================================================================
# Ring
# =============================================================================

class Ring:
    """Slotted ring of eight stops, one hop per cycle."""

    def __init__(self):
        self.order = RING_ORDER
        if fault == "ring-order":
            self.order = tuple(range(PORTS))
        self.slot = {tile: None for tile in range(PORTS)}
        self.held = {tile: None for tile in range(PORTS)}
        self.watermarks = {tile: Watermarks() for tile in range(PORTS)}
        self.cycle_count = 0
        self.writes = []

    def previous(self, tile):
        position = self.order.index(tile)
        return self.order[position - 1]

    def distance(self, source, tile):
        return (self.order.index(tile) - self.order.index(source)) % PORTS

    def hold(self, tile, pic, row):
        if self.held[tile] is not None:
            raise ValueError("tile %d already holds a row-done" % tile)
        self.held[tile] = (pic, row)

    def on_ring(self, tile):
        return any(message is not None and message[0] == tile
                   for message in self.slot.values())

    def holds_pic(self, pic):
        held = any(item is not None and item[0] == pic for item in self.held.values())
        travelling = any(message is not None and message[1] == pic
                         for message in self.slot.values())
        return held or travelling

    def step(self):
        incoming = {tile: self.slot[self.previous(tile)] for tile in range(PORTS)}
        next_slot = {}
        for tile in range(PORTS):
            message = incoming[tile]
            own = message is not None and message[0] == tile
            if message is not None and not own:
                self.watermarks[tile].write(message[1], message[2])
                self.writes.append((self.cycle_count, tile, message))
            if self.held[tile] is not None and (message is None or own):
                pic, row = self.held[tile]
                self.held[tile] = None
                next_slot[tile] = (tile, pic, row)
                self.watermarks[tile].write(pic, row)
                self.writes.append((self.cycle_count, tile, next_slot[tile]))
            elif own or message is None:
                next_slot[tile] = None
            else:
                next_slot[tile] = message
        self.slot = next_slot
        self.cycle_count += 1


# =============================================================================
# Picture id clear
# =============================================================================

def clear_outcome(clear_cycle, accepted_cycle, removed_cycle):
    """Outcome of WM_CLEAR for a row-done of the same picture id.

    removed_cycle is the cycle in which the source took the message off the
    ring, or None while it is still held. The answer is "refused", "accepted"
    or "either" where the specification leaves the order free.
    """
    if accepted_cycle > clear_cycle:
        return "accepted"
    if removed_cycle is not None and removed_cycle + CLEAR_SEEN <= clear_cycle:
        return "accepted"
    held_through = removed_cycle is None or removed_cycle >= clear_cycle
    if accepted_cycle + CLEAR_SEEN <= clear_cycle and held_through:
        return "refused"
    return "either"


# =============================================================================
# Self-test
# =============================================================================

failures = []


def expect(name, got, want):
    if got != want:
        failures.append(name)
        print("FAIL %s: got %r, expected %r" % (name, got, want))


def test_formats():
    command = FetchCommand(slot=2, x=10, y=100, width=2, height=3, cmd_id=7)
    expect("command pack", command.pack(), 0x70883200A2)
    back = FetchCommand.unpack(command.pack() | (1 << 50))
    expect("command unpack", (back.slot, back.x, back.y, back.width, back.height,
                              back.cmd_id), (2, 10, 100, 2, 3, 7))
    entry = BaseEntry(base=0x1000, pitch=30, last_row=1079, last_word=239, pic=5)
    expect("entry round trip", BaseEntry.unpack(entry.pack()).__dict__, entry.__dict__)
    expect("read flit", flit_fields(read_flit(3, 7097, 2, 17)),
           {"kind": 0, "source": 3, "line": 7097, "word": 2, "tag": 17})
    expect("write ack tag", field(write_ack(6, 1), 64, 5), 31)
    expect("write ack dest", field(write_ack(6, 1), 69, 3), 6)


def test_walk():
    # Two words by three rows inside the picture
    entry = BaseEntry(base=0x1000, pitch=30, last_row=1079, last_word=239, pic=5)
    command = FetchCommand(slot=2, x=10, y=100, width=2, height=3)
    words = block_walk(command, entry)
    expect("walk lines", [item[0] for item in words],
           [7097, 7127, 7157, 7097, 7127, 7157])
    expect("walk words", [item[1] for item in words], [2, 2, 2, 3, 3, 3])
    expect("walk slices", [item[2] for item in words], [0, 2, 4, 0, 2, 4])
    expect("walk first and last", [(item[3], item[4]) for item in words],
           [(True, False)] + [(False, False)] * 4 + [(False, True)])
    expect("target inside", target_row(command, entry), 105)

    # Bottom and right edges repeat the last row and column
    entry = BaseEntry(base=0, pitch=2, last_row=9, last_word=13, pic=1)
    command = FetchCommand(slot=0, x=12, y=8, width=4, height=3)
    words = block_walk(command, entry)
    expect("edge lines", [item[0] for item in words], [17, 19, 19] * 4)
    expect("edge words", [item[1] for item in words], [4, 4, 4] + [5] * 9)
    expect("edge slices", [item[2] for item in words], [3, 1, 1] * 4)
    expect("edge target", target_row(command, entry), 9)

    # Largest block, with the line address wrapping at 2^28
    entry = BaseEntry(base=(1 << 28) - 16, pitch=255, last_row=4095,
                      last_word=2047, pic=15)
    command = FetchCommand(slot=15, x=0, y=0, width=8, height=64)
    words = block_walk(command, entry)
    expect("8x64 count", len(words), 512)
    expect("8x64 first", words[0][:3], ((1 << 28) - 16, 0, 1))
    expect("8x64 second", words[1][:3], (239, 0, 1))
    expect("8x64 end of column 0", words[63][:3], (16049, 0, 5))
    expect("8x64 top of column 1", words[64][:3], ((1 << 28) - 16, 1, 1))
    expect("8x64 last", words[511][:3], (16049, 7, 5))
    expect("8x64 flags", (words[0][3], words[511][4], sum(i[3] + i[4] for i in words)),
           (True, True, 2))

    # Row 4095, where y plus the height overflows 12 bits
    entry = BaseEntry(base=100, pitch=1, last_row=4095, last_word=7, pic=2)
    command = FetchCommand(slot=1, x=0, y=4095, width=1, height=4)
    expect("row 4095 words", [item[:3] for item in block_walk(command, entry)],
           [(4195, 0, 6)] * 4)
    expect("row 4095 target", target_row(command, entry, margin=15), 4095)

    # Block wholly below and right of the picture
    entry = BaseEntry(base=0, pitch=1, last_row=99, last_word=5, pic=3)
    command = FetchCommand(slot=0, x=40, y=200, width=2, height=2)
    expect("outside words", [item[:2] for item in block_walk(command, entry)],
           [(99, 5)] * 4)
    expect("outside target", target_row(command, entry), 99)


def test_fetch_queue():
    table = [BaseEntry(pitch=1, last_row=1000, last_word=63, pic=slot) for slot in range(16)]
    queue = FetchQueue()
    watermarks = Watermarks()
    queue.accept(FetchCommand(slot=4, x=0, y=50, width=1, height=8, cmd_id=1), table)
    queue.accept(FetchCommand(slot=2, x=0, y=0, width=1, height=1, cmd_id=2), table)
    queue.accept(FetchCommand(slot=4, x=0, y=40, width=1, height=1, cmd_id=3), table)
    expect("not ready before a row-done", queue.issue(watermarks), None)

    # Target of command 1 is 50 + 7 + 3 = 60
    watermarks.write(4, 59)
    expect("one row short", queue.issue(watermarks).cmd_id, 3)
    expect("then nothing", queue.issue(watermarks), None)
    watermarks.write(4, 60)
    expect("wake at the target", queue.issue(watermarks).cmd_id, 1)
    expect("never ready stays", [item[0].cmd_id for item in queue.entries], [2])

    # Two commands on one watermark leave in acceptance order
    queue.accept(FetchCommand(slot=7, x=0, y=10, width=1, height=1, cmd_id=4), table)
    queue.accept(FetchCommand(slot=7, x=0, y=0, width=1, height=1, cmd_id=5), table)
    watermarks.write(7, 13)
    expect("same watermark order", [queue.issue(watermarks).cmd_id,
                                    queue.issue(watermarks).cmd_id], [4, 5])

    # Full queue refuses
    for index in range(15):
        queue.accept(FetchCommand(slot=2, x=0, y=0, width=1, height=1, cmd_id=index), table)
    expect("queue full", queue.ready_for_command(), False)

    # A cleared id holds its commands back
    watermarks.clear(4)
    queue.entries = []
    queue.accept(FetchCommand(slot=4, x=0, y=0, width=1, height=1, cmd_id=9), table)
    expect("cleared id waits", queue.issue(watermarks), None)


def test_reorder():
    rob = ReorderBuffer(depth=24)
    tags = [rob.allocate(1, True, False), rob.allocate(1, False, True),
            rob.allocate(2, True, True)]
    expect("tags in issue order", tags, [0, 1, 2])
    rob.respond(2, 0xC)
    expect("younger waits", rob.pop(), None)
    rob.respond(1, 0xB)
    rob.respond(0, 0xA)
    words = [rob.pop(), rob.pop(), rob.pop()]
    expect("in-order return", words,
           [reference_word(0xA, 1, True, False), reference_word(0xB, 1, False, True),
            reference_word(0xC, 2, True, True)])
    for index in range(24):
        rob.allocate(0, True, True)
    expect("no tag left", rob.allocate(0, True, True), None)
    expect("tag wraps", rob.order[21][0], 0)


def test_epochs():
    epochs = WriteEpochs()
    expect("burst a epoch", epochs.cycle(address=True), 0)
    epochs.cycle(done=(5, 99))
    expect("burst b epoch", epochs.cycle(address=True), 1)
    expect("held for a", epochs.releasable(), False)
    epochs.acknowledge(0)
    expect("released after a", epochs.releasable(), True)
    expect("row-done out", epochs.release(), (5, 99))

    # Address flit and row-done accepted in one cycle
    expect("same cycle epoch", epochs.cycle(address=True, done=(5, 100)), 1)
    expect("same cycle held", epochs.releasable(), False)
    expect("new epoch", epochs.current, 0)
    epochs.acknowledge(1)
    expect("held for b", epochs.releasable(), False)
    epochs.acknowledge(1)
    expect("same cycle released", epochs.release(), (5, 100))

    # Sixty-three bursts of the current epoch stop the write port
    epochs = WriteEpochs()
    for index in range(63):
        epochs.cycle(address=True)
    expect("epoch limit", epochs.address_ready(), False)


def test_ring():
    ring = Ring()
    ring.hold(4, 9, 120)
    ring.step()
    expect("source writes first", ring.writes[0], (0, 4, (4, 9, 120)))
    for index in range(7):
        ring.step()
    cycles = {tile: cycle for cycle, tile, message in ring.writes}
    expect("write cycle by distance", [cycles[tile] for tile in range(8)],
           [6, 5, 7, 4, 0, 3, 1, 2])
    expect("distances", [ring.distance(4, tile) for tile in range(8)],
           [6, 5, 7, 4, 0, 3, 1, 2])
    expect("watermark everywhere", [ring.watermarks[tile].row[9] for tile in range(8)],
           [120] * 8)
    expect("still on ring", ring.on_ring(4), True)
    ring.step()
    expect("removed after the lap", ring.on_ring(4), False)

    # Every stop busy, and each refills the slot its own message frees
    ring = Ring()
    for tile in range(8):
        ring.hold(tile, tile, 1)
    ring.step()
    expect("all slots busy", sum(message is not None for message in ring.slot.values()), 8)
    for tile in range(8):
        ring.hold(tile, tile, 2)
    for index in range(15):
        ring.step()
    expect("refill on return", [ring.watermarks[0].row[pic] for pic in range(8)], [2] * 8)
    expect("held id", ring.holds_pic(3), True)


def test_clear():
    expect("clear late row-done", clear_outcome(100, 90, None), "refused")
    expect("clear racing row-done", clear_outcome(100, 98, None), "either")
    expect("clear after removal", clear_outcome(100, 80, 90), "accepted")
    expect("clear near removal", clear_outcome(100, 80, 98), "either")
    expect("clear before row-done", clear_outcome(100, 101, None), "accepted")


def self_test():
    for test in (test_formats, test_walk, test_fetch_queue, test_reorder,
                 test_epochs, test_ring, test_clear):
        try:
            test()
        except ValueError as error:
            failures.append(test.__name__)
            print("FAIL %s: %s" % (test.__name__, error))
    print("FIGURE ref_self_test_failures %d" % len(failures))
    if failures:
        print("SELF-TEST FAIL (fault %s)" % fault)
        return 1
    print("SELF-TEST PASS")
    return 0


# =============================================================================
# Command line
# =============================================================================

def main():
    global fault
    parser = argparse.ArgumentParser(description="Dobrich-XBAR reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--fault", choices=FAULTS, default="none",
                        help="change one formula on purpose")
    parser.add_argument("--walk", nargs=10, type=int, metavar="N",
                        help="base pitch last_row last_word slot x y width height margin")
    arguments = parser.parse_args()
    fault = arguments.fault

    if arguments.walk:
        base, pitch, last_row, last_word, slot, x, y, width, height, margin = arguments.walk
        entry = BaseEntry(base, pitch, last_row, last_word, 0)
        command = FetchCommand(slot, x, y, width, height)
        print("target %d" % target_row(command, entry, margin))
        for line, word, slice_index, first, last in block_walk(command, entry):
            print("line 0x%07x word %d slice %d%s%s" % (
                line, word, slice_index, " first" if first else "", " last" if last else ""))
        return 0
    return self_test()


if __name__ == "__main__":
    sys.exit(main())
