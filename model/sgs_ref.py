#!/usr/bin/env python3
import random
import sys
from dataclasses import dataclass
from fractions import Fraction

CHANNELS = 16
GRID_SIZE = (128, 128, 64)
DIRECTORY_ENTRIES = 64
LEAF_WORDS = 512
EMPTY_CELL = 0xFFFF
EMPTY_LEAF_WORD = 0xFFFF_FFFF_FFFF_FFFF
BRICK_BYTES = 1024
BEAT_BYTES = 32
BEATS_PER_BRICK = 32
ADDRESS_BITS = 40
SUM_BITS = 22
RESULT_BITS = 16

OPCODE_FRAME_START = 0x1
OPCODE_FRAME_END = 0x2

REG_ID = 0x00
REG_CTRL = 0x01
REG_BRICK_BASE_LO = 0x02
REG_BRICK_BASE_HI = 0x03
REG_STATUS = 0x04
REG_POINTS = 0x05
REG_HITS = 0x06
REG_MISSES = 0x07
REG_FILLS = 0x08
LANES = 4
ID_VALUE = 0x5347_5300 | LANES

STATUS_STRAY = 0
STATUS_RERR = 1
STATUS_LOAD = 2
STATUS_GROUP = 3

COUNTER_REGISTERS = (REG_POINTS, REG_HITS, REG_MISSES, REG_FILLS)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_half_even(value, bits):
    if bits == 0:
        return value
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits=RESULT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def lerp(a, b, fraction, fraction_bits):
    exact = a * 256 + (b - a) * fraction
    return round_half_even(exact, fraction_bits + 4)


def trilinear(corners, fx, fy, fz):
    # corner p = 4 k + 2 j + i holds the value at (x0 + i, y0 + j, z0 + k)
    along_x = [[lerp(corners[4 * k + 2 * j], corners[4 * k + 2 * j + 1], fx, 0) for k in (0, 1)] for j in (0, 1)]
    along_y = [lerp(along_x[0][k], along_x[1][k], fy, 4) for k in (0, 1)]
    return lerp(along_y[0], along_y[1], fz, 4)


def weigh(sample_value, weight):
    return sample_value * weight


def wrap_sum(value):
    return to_signed(value, SUM_BITS)


def finish(total):
    return saturate(round_half_even(wrap_sum(total), 4))


@dataclass(frozen=True)
class Point:
    x: int
    y: int
    z: int
    weight: int
    head: int
    query: int

    @property
    def origin(self):
        return (self.x >> 8, self.y >> 8, self.z >> 8)

    @property
    def fractions(self):
        return (self.x & 0xFF, self.y & 0xFF, self.z & 0xFF)


def decode_point(word):
    return Point(
        x=to_signed(word, 16),
        y=to_signed(word >> 16, 16),
        z=to_signed(word >> 32, 16),
        weight=(word >> 48) & 0xFF,
        head=(word >> 56) & 0x3,
        query=(word >> 58) & 0x3F,
    )


def encode_point(x, y, z, weight, head, query):
    return ((x & 0xFFFF)
            | (y & 0xFFFF) << 16
            | (z & 0xFFFF) << 32
            | (weight & 0xFF) << 48
            | (head & 0x3) << 56
            | (query & 0x3F) << 58)


def corner_coordinates(point):
    x0, y0, z0 = point.origin
    return [(x0 + (p & 1), y0 + ((p >> 1) & 1), z0 + (p >> 2)) for p in range(8)]


def inside_grid(vx, vy, vz):
    return 0 <= vx < GRID_SIZE[0] and 0 <= vy < GRID_SIZE[1] and 0 <= vz < GRID_SIZE[2]


def directory_index(bx, by, bz):
    return (bz >> 2) << 4 | (by >> 3) << 2 | (bx >> 3)


def leaf_address(page, bx, by, bz):
    return page << 6 | (bz & 0x3) << 4 | (by & 0x7) << 1 | (bx >> 2) & 1


def brick_offset(lx, ly, lz, channel):
    return 16 * (16 * lz + 4 * ly + lx) + channel


def fill_address(base, number):
    return (base + BRICK_BYTES * number) % (1 << ADDRESS_BITS)


def beat_voxels(beat):
    lx = 2 * (beat & 1)
    return [(lx, (beat >> 1) & 0x3, beat >> 3), (lx + 1, (beat >> 1) & 0x3, beat >> 3)]


def fill_beats(brick):
    data = bytes(value & 0xFF for value in brick)
    return [int.from_bytes(data[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little") for beat in range(BEATS_PER_BRICK)]


def brick_from_beats(beats):
    data = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)
    return [to_signed(value, 8) for value in data]


def directory_word(entries):
    return sum((entry & 0xF) << (4 * position) for position, entry in enumerate(entries))


def leaf_word(cells):
    return sum((cell & 0xFFFF) << (16 * position) for position, cell in enumerate(cells))


def header(opcode, start, count):
    return (opcode & 0xF) << 60 | (start & 0x1FF) << 32 | (count & 0x3FF)


def frame_load(directory_words, start, leaf_words):
    words = [(header(OPCODE_FRAME_START, start, len(leaf_words)), 0)]
    words += [(word, 0) for word in directory_words]
    words += [(word, 0) for word in leaf_words]
    words.append((header(OPCODE_FRAME_END, start, len(leaf_words)), 1))
    return words


class Grid:

    def __init__(self):
        self.directory = [0] * DIRECTORY_ENTRIES
        self.leaf = [EMPTY_LEAF_WORD] * LEAF_WORDS
        self.memory = {}
        self.bad_beats = {}
        self.base = 0

    def clear_directory(self):
        self.directory = [0] * DIRECTORY_ENTRIES

    def write_directory_word(self, index, word):
        for position in range(16):
            self.directory[16 * index + position] = (word >> (4 * position)) & 0xF

    def write_leaf_word(self, address, word):
        self.leaf[address] = word

    def put_brick(self, number, brick):
        self.memory[fill_address(self.base, number)] = [to_signed(value, 8) for value in brick]

    def mark_bad_beat(self, number, beat):
        self.bad_beats.setdefault(fill_address(self.base, number), set()).add(beat)

    def brick_at(self, vx, vy, vz):
        if not inside_grid(vx, vy, vz):
            return None
        bx, by, bz = vx >> 2, vy >> 2, vz >> 2
        entry = self.directory[directory_index(bx, by, bz)]
        if not entry & 0x8:
            return None
        word = self.leaf[leaf_address(entry & 0x7, bx, by, bz)]
        cell = (word >> (16 * (bx & 0x3))) & 0xFFFF
        if cell == EMPTY_CELL:
            return None
        return cell

    def read_voxel(self, vx, vy, vz):
        number = self.brick_at(vx, vy, vz)
        if number is None:
            return [0] * CHANNELS, False
        address = fill_address(self.base, number)
        brick = self.memory.get(address)
        bad = self.bad_beats.get(address, set())
        start = brick_offset(vx & 0x3, vy & 0x3, vz & 0x3, 0)
        if brick is None or start // BEAT_BYTES in bad:
            return [0] * CHANNELS, bool(bad)
        return brick[start:start + CHANNELS], bool(bad)


def sample(grid, point):
    corners = [grid.read_voxel(*corner) for corner in corner_coordinates(point)]
    fx, fy, fz = point.fractions
    values = [trilinear([corner[0][channel] for corner in corners], fx, fy, fz) for channel in range(CHANNELS)]
    return values, any(corner[1] for corner in corners)


@dataclass(frozen=True)
class Result:
    channels: tuple
    head: int
    query: int
    error: bool
    tag_error: bool

    @property
    def tdata(self):
        return sum((value & 0xFFFF) << (16 * channel) for channel, value in enumerate(self.channels))

    @property
    def tuser(self):
        return int(self.error) << 8 | (self.query & 0x3F) << 2 | (self.head & 0x3)


class Group:

    def __init__(self):
        self.sums = [0] * CHANNELS
        self.count = 0
        self.head = None
        self.query = None
        self.tags_differ = False
        self.read_error = False

    def add(self, point, samples, read_error=False):
        if self.count == 0:
            self.head, self.query = point.head, point.query
        elif (point.head, point.query) != (self.head, self.query):
            self.tags_differ = True
        self.count += 1
        self.read_error |= read_error
        self.sums = [wrap_sum(total + weigh(value, point.weight)) for total, value in zip(self.sums, samples)]

    def result(self):
        tag_error = self.count != 4 or self.tags_differ
        return Result(
            channels=tuple(finish(total) for total in self.sums),
            head=self.head,
            query=self.query,
            error=tag_error or self.read_error,
            tag_error=tag_error,
        )


def group_result(grid, points):
    group = Group()
    for point in points:
        group.add(point, *sample(grid, point))
    return group.result()


class IndexLoader:

    def __init__(self, grid):
        self.grid = grid
        self.reset()

    def reset(self):
        self.state = "idle"
        self.start = 0
        self.count = 0
        self.position = 0
        self.grid.clear_directory()

    def fail(self, last):
        self.grid.clear_directory()
        self.state = "idle" if last else "drop"
        return "error"

    def push(self, data, last):
        opcode = (data >> 60) & 0xF
        start = (data >> 32) & 0x1FF
        count = data & 0x3FF

        if self.state == "drop":
            if last:
                self.state = "idle"
            return None

        if self.state == "idle":
            if opcode != OPCODE_FRAME_START or last:
                return self.fail(last)
            if count > LEAF_WORDS or start + count > LEAF_WORDS:
                return self.fail(last)
            self.start, self.count, self.position = start, count, 0
            self.state = "directory"
            return "start"

        if self.state == "end":
            if opcode != OPCODE_FRAME_END or not last or (start, count) != (self.start, self.count):
                return self.fail(last)
            self.state = "idle"
            return "end"

        if last:
            return self.fail(last)

        if self.state == "directory":
            self.grid.write_directory_word(self.position, data)
            self.position += 1
            if self.position == 4:
                self.position = 0
                self.state = "leaf" if self.count else "end"
            return None

        self.grid.write_leaf_word(self.start + self.position, data)
        self.position += 1
        if self.position == self.count:
            self.state = "end"
        return None


def ring_frame(hop, write, response, address, data, reserved=0):
    return ((hop & 0xF) << 44
            | int(bool(write)) << 43
            | int(bool(response)) << 42
            | (reserved & 0x3) << 40
            | (address & 0xFF) << 32
            | (data & 0xFFFF_FFFF))


def split_ring_frame(frame):
    return {
        "hop": (frame >> 44) & 0xF,
        "write": (frame >> 43) & 1,
        "response": (frame >> 42) & 1,
        "reserved": (frame >> 40) & 0x3,
        "address": (frame >> 32) & 0xFF,
        "data": frame & 0xFFFF_FFFF,
    }


class RingRegisters:

    def __init__(self):
        self.counters = {address: 0 for address in COUNTER_REGISTERS}
        self.reset()

    def reset(self):
        self.enable = 0
        self.base = 0
        self.staged_low = 0
        self.status = 0

    def raise_status(self, bit):
        self.status |= 1 << bit

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.enable
        if address == REG_BRICK_BASE_LO:
            return self.base & 0xFFFF_FC00
        if address == REG_BRICK_BASE_HI:
            return self.base >> 32
        if address == REG_STATUS:
            return self.status
        if address in self.counters:
            return self.counters[address] & 0xFFFF_FFFF
        return 0

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
        elif address == REG_BRICK_BASE_LO:
            self.staged_low = data & 0xFFFF_FC00
        elif address == REG_BRICK_BASE_HI:
            self.base = (data & 0xFF) << 32 | self.staged_low
        elif address == REG_STATUS:
            self.status &= ~data & 0xF

    def serve(self, frame):
        fields = split_ring_frame(frame)
        if fields["response"]:
            return frame
        if fields["hop"]:
            return frame - (1 << 44)
        if fields["write"]:
            self.write(fields["address"], fields["data"])
            return frame | 1 << 42
        value = self.read(fields["address"])
        return (frame & ~0xFFFF_FFFF) | 1 << 42 | value


class Sampler:

    def __init__(self):
        self.grid = Grid()
        self.loader = IndexLoader(self.grid)
        self.ring = RingRegisters()
        self.group = Group()

    def push_point(self, word, last):
        point = decode_point(word)
        self.group.add(point, *sample(self.grid, point))
        self.ring.counters[REG_POINTS] += 1
        if not last:
            return None
        result = self.group.result()
        self.group = Group()
        if result.tag_error:
            self.ring.raise_status(STATUS_GROUP)
        return result

    def push_index(self, data, last):
        event = self.loader.push(data, last)
        if event == "start":
            self.grid.base = self.ring.base
        elif event == "error":
            self.ring.raise_status(STATUS_LOAD)
        return data, last

    def ring_frame(self, frame):
        return self.ring.serve(frame)

    def reset_main(self):
        self.loader.reset()
        self.group = Group()
        self.grid.base = 0
        self.ring.counters = {address: 0 for address in COUNTER_REGISTERS}

    def reset_ring(self):
        self.ring.reset()


def selftest():
    generator = random.Random(1)
    failures = []

    def expect(name, condition):
        if not condition:
            failures.append(name)

    for bits in (4, 8):
        for value in range(-5000, 5000):
            expect(f"round {value} {bits}", round_half_even(value, bits) == round(Fraction(value, 1 << bits)))

    for _ in range(20000):
        fraction = generator.randrange(256)
        a, b = generator.randrange(-128, 128), generator.randrange(-128, 128)
        expect(f"lerp x {a} {b} {fraction}", lerp(a, b, fraction, 0) == round(Fraction(a * 256 + (b - a) * fraction, 16)))
        a, b = generator.randrange(-2048, 2033), generator.randrange(-2048, 2033)
        expect(f"lerp y {a} {b} {fraction}", lerp(a, b, fraction, 4) == round(Fraction(a * 256 + (b - a) * fraction, 256)))

    for _ in range(2000):
        corners = [generator.randrange(-128, 128) for _ in range(8)]
        fx, fy, fz = (generator.randrange(256) for _ in range(3))
        value = trilinear(corners, fx, fy, fz)
        expect(f"trilinear range {corners}", -2048 <= value <= 2032)
        expect(f"trilinear constant {corners[0]}", trilinear([corners[0]] * 8, fx, fy, fz) == 16 * corners[0])

    for _ in range(2000):
        fields = (generator.randrange(-32768, 32768), generator.randrange(-32768, 32768), generator.randrange(-32768, 32768),
                  generator.randrange(256), generator.randrange(4), generator.randrange(64))
        point = decode_point(encode_point(*fields))
        expect(f"point {fields}", (point.x, point.y, point.z, point.weight, point.head, point.query) == fields)

    brick = [generator.randrange(-128, 128) for _ in range(BRICK_BYTES)]
    expect("beats", brick_from_beats(fill_beats(brick)) == brick)
    for beat in range(BEATS_PER_BRICK):
        for voxel in beat_voxels(beat):
            expect(f"beat {beat} {voxel}", brick_offset(*voxel, 0) // BEAT_BYTES == beat)

    points = [Point(0, 0, 0, generator.randrange(256), 0, 0) for _ in range(6)]
    samples = [[generator.randrange(-2048, 2033) for _ in range(CHANNELS)] for _ in range(6)]
    reference = Group()
    for index in range(6):
        reference.add(points[index], samples[index])
    for _ in range(100):
        order = generator.sample(range(6), 6)
        group = Group()
        for index in order:
            group.add(points[index], samples[index])
        expect(f"group order {order}", group.result() == reference.result())

    for hop in range(16):
        nodes = [RingRegisters() for _ in range(16)]
        frame = ring_frame(hop, 0, 0, REG_ID, 0)
        for node in nodes:
            frame = node.serve(frame)
        expect(f"ring hop {hop}", frame == ring_frame(0, 0, 1, REG_ID, ID_VALUE))

    for name in failures[:20]:
        print(f"FAIL {name}")
    print(f"selftest: {len(failures)} failures")
    return 1 if failures else 0


def main(arguments):
    if arguments[:1] == ["selftest"]:
        return selftest()
    if arguments[:1] == ["decode"] and len(arguments) == 2:
        point = decode_point(int(arguments[1], 0))
        print(point, "origin", point.origin, "fractions", point.fractions)
        return 0
    print("usage: sgs_ref.py selftest | decode WORD", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
