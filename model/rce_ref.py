# Nantokite-RCE reference model

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

# register offsets
REG_CTRL = 0x00
REG_STATUS = 0x04
REG_FRAME_SIZE = 0x08
REG_VOLUME_BASE = 0x0C
REG_FRAME_BASE = 0x10
REG_CX = 0x14
REG_CY = 0x18
REG_INV_FX = 0x1C
REG_INV_FY = 0x20
REG_ROT0 = 0x24
REG_ORIGIN_X = 0x48
REG_ORIGIN_Y = 0x4C
REG_ORIGIN_Z = 0x50
REG_T_NEAR = 0x54
REG_T_FAR = 0x58
REG_TRUNC_STEP = 0x5C
REG_TRUNC_VALUE = 0x60
REG_FRAMES_DONE = 0x64
REG_PIXELS_DONE = 0x68
REG_ID = 0x6C
REG_INSERT_DROPS = 0x70
REG_PERF0 = 0x80

# sizes
COORD_W = 14
PTR_W = 20
INDEX_W = 11
HASH_BANKS = 8
HASH_BUCKETS = 1 << INDEX_W
HASH_MUL = (73856093, 19349669, 83492791)
BLOCK_BYTES = 1024
DRAM_BYTES = 4 << 20
WORD_BYTES = 32
TILE = 8
DEPTH_W = 20
NO_SURFACE = 0xFFFF << 48

# ops of a test case
OP_END = 0x00
OP_AHB_WRITE = 0x01
OP_INSERT = 0x02
OP_DRAM_UPDATE = 0x03
OP_RUN_FRAME = 0x04
OP_AHB_READ = 0x05


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def bit_reverse(value, width):
    result = 0
    for bit in range(width):
        result |= ((value >> bit) & 1) << (width - 1 - bit)
    return result


# inverse norm table, N[i] = 1 / sqrt(1 + i/16) in Q1.15
INV_NORM_TABLE = [round(32768 / math.sqrt(1 + i / 16)) for i in range(65)]


def inverse_norm(a, b):
    s = min((a * a + b * b) >> 14, 65535)
    k = s >> 10
    g = s & 1023
    upper = INV_NORM_TABLE[k]
    lower = INV_NORM_TABLE[k + 1]
    return upper - (((upper - lower) * g) >> 10)


def lerp(e, h, w):
    return e + (((h - e) * w) >> 8)


# block keys and the hash

def pack_key(x, y, z):
    mask = (1 << COORD_W) - 1
    return (z & mask) << (2 * COORD_W) | (y & mask) << COORD_W | (x & mask)


def unpack_key(key):
    return tuple(sign_extend(key >> (COORD_W * i), COORD_W) for i in range(3))


def hash_value(x, y, z, eco=False):
    terms = [sign_extend(c, COORD_W) * m for c, m in zip((x, y, z), HASH_MUL)]
    h = (terms[0] ^ terms[1] ^ terms[2]) & 0xFFFFFFFF

    # late change: bit-reversed z[10:0] folded onto the hash
    if eco:
        h ^= bit_reverse(z & (HASH_BUCKETS - 1), INDEX_W)
    return h


def hash_index(x, y, z, eco=False):
    return hash_value(x, y, z, eco) & (HASH_BUCKETS - 1)


def hash_bank_row(x, y, z, eco=False):
    index = hash_index(x, y, z, eco)
    return index & (HASH_BANKS - 1), index >> 3


def insert_data(x, y, z, pointer):
    return (pointer & ((1 << PTR_W) - 1)) << (3 * COORD_W) | pack_key(x, y, z)


class HashTable:
    def __init__(self, eco=False):
        self.eco = eco
        self.buckets = [[None, None] for _ in range(HASH_BUCKETS)]
        self.drops = 0

    def insert(self, data):
        key = data & ((1 << (3 * COORD_W)) - 1)
        pointer = (data >> (3 * COORD_W)) & ((1 << PTR_W) - 1)
        bucket = self.buckets[hash_index(*unpack_key(key), eco=self.eco)]

        # replace a present key
        for entry in range(2):
            if bucket[entry] is not None and bucket[entry][0] == key:
                bucket[entry] = (key, pointer)
                return "replaced"

        # take the first free entry
        for entry in range(2):
            if bucket[entry] is None:
                bucket[entry] = (key, pointer)
                return "inserted"

        # a full bucket drops the insert
        self.drops += 1
        return "dropped"

    def lookup(self, x, y, z):
        key = pack_key(x, y, z)
        for entry in self.buckets[hash_index(x, y, z, eco=self.eco)]:
            if entry is not None and entry[0] == key:
                return entry[1]
        return None

    def bucket_word(self, index):
        word = 0
        for entry, content in enumerate(self.buckets[index]):
            if content is not None:
                key, pointer = content
                word |= (pointer << (3 * COORD_W) | key) << (62 * entry)
                word |= 1 << (124 + entry)
        return word

    def snapshot(self):
        blocks = {}
        for bucket in self.buckets:
            for content in bucket:
                if content is not None:
                    blocks[unpack_key(content[0])] = content[1]
        return blocks


# DRAM

class Dram:
    def __init__(self, size=DRAM_BYTES):
        self.data = bytearray(size)

    def write_word(self, address, word):
        assert address % WORD_BYTES == 0
        self.data[address:address + WORD_BYTES] = word.to_bytes(WORD_BYTES, "little")

    def read_word(self, address):
        return int.from_bytes(self.data[address:address + WORD_BYTES], "little")

    def write_block(self, address, voxels):
        for index, value in enumerate(voxels):
            offset = address + 2 * index
            self.data[offset:offset + 2] = (value & 0xFFFF).to_bytes(2, "little")


def voxel_offset(x, y, z):
    return 2 * (x + 8 * y + 64 * z)


# frame configuration and its registers

@dataclass
class FrameConfig:
    width: int = 32
    height: int = 16
    volume_base: int = 0x0010_0000
    frame_base: int = 0x0030_0000
    cx: int = 256
    cy: int = 128
    inv_fx: int = 1 << 19
    inv_fy: int = 1 << 19
    rotation: tuple = (16384, 0, 0, 0, 16384, 0, 0, 0, 16384)
    origin: tuple = (0, 0, 0)
    t_near: int = 0
    t_far: int = 0xFFFFF
    trunc_step: int = 1024
    trunc_value: int = 1024


def config_writes(config):
    writes = [
        (REG_FRAME_SIZE, config.height << 16 | config.width),
        (REG_VOLUME_BASE, config.volume_base),
        (REG_FRAME_BASE, config.frame_base),
        (REG_CX, config.cx),
        (REG_CY, config.cy),
        (REG_INV_FX, config.inv_fx),
        (REG_INV_FY, config.inv_fy),
    ]
    for index, value in enumerate(config.rotation):
        writes.append((REG_ROT0 + 4 * index, value & 0xFFFF))
    for index, value in enumerate(config.origin):
        writes.append((REG_ORIGIN_X + 4 * index, value & 0x3FFFFFF))
    writes += [
        (REG_T_NEAR, config.t_near),
        (REG_T_FAR, config.t_far),
        (REG_TRUNC_STEP, config.trunc_step),
        (REG_TRUNC_VALUE, config.trunc_value & 0xFFFF),
    ]
    return writes


def config_from_registers(registers):
    def field_of(address, width, signed=False):
        value = registers.get(address, 0) & ((1 << width) - 1)
        return sign_extend(value, width) if signed else value

    size = registers.get(REG_FRAME_SIZE, 0)
    return FrameConfig(
        width=size & 0x7FF,
        height=(size >> 16) & 0x7FF,
        volume_base=registers.get(REG_VOLUME_BASE, 0),
        frame_base=registers.get(REG_FRAME_BASE, 0),
        cx=field_of(REG_CX, 16),
        cy=field_of(REG_CY, 16),
        inv_fx=field_of(REG_INV_FX, 24),
        inv_fy=field_of(REG_INV_FY, 24),
        rotation=tuple(field_of(REG_ROT0 + 4 * i, 16, True) for i in range(9)),
        origin=tuple(field_of(REG_ORIGIN_X + 4 * i, 26, True) for i in range(3)),
        t_near=field_of(REG_T_NEAR, 20),
        t_far=field_of(REG_T_FAR, 20),
        trunc_step=field_of(REG_TRUNC_STEP, 12),
        trunc_value=field_of(REG_TRUNC_VALUE, 16, True),
    )


# ray generation

@dataclass
class Ray:
    u: int
    v: int
    a: int
    b: int
    direction: tuple
    inv_norm: int


def generate_ray(config, u, v):
    du = 16 * u + 8 - config.cx
    dv = 16 * v + 8 - config.cy
    a = sat16((du * config.inv_fx) >> 14)
    b = sat16((dv * config.inv_fy) >> 14)
    r = config.rotation
    direction = tuple(
        sat16((r[3 * i] * a + r[3 * i + 1] * b + r[3 * i + 2] * 16384) >> 14)
        for i in range(3))
    return Ray(u, v, a, b, direction, inverse_norm(a, b))


# the volume as a frame sees it

class Volume:
    def __init__(self, blocks, memory, volume_base, trunc_value):
        self.blocks = blocks
        self.memory = memory
        self.volume_base = volume_base
        self.trunc_value = trunc_value

    def allocated(self, block):
        return block in self.blocks

    def voxel(self, x, y, z):
        pointer = self.blocks.get((x >> 3, y >> 3, z >> 3))
        if pointer is None:
            return self.trunc_value
        address = (self.volume_base + pointer * BLOCK_BYTES) & 0xFFFFFFFF
        address += voxel_offset(x & 7, y & 7, z & 7)
        return sign_extend(int.from_bytes(self.memory[address:address + 2], "little"), 16)


# ray marching

@dataclass
class March:
    result: int
    t_surface: object
    steps: int
    blocks: set = field(default_factory=set)
    samples: int = 0
    crossings: list = field(default_factory=lambda: [0, 0, 0])
    eight_block_samples: int = 0
    unallocated_reads: int = 0
    step_backs: int = 0
    trace: list = field(default_factory=list)


def encode_result(t_surface, direction):
    if t_surface is None:
        return NO_SURFACE
    depth = t_surface >> 4
    point = [sat16(((t_surface * d) >> 14) >> 6) & 0xFFFF for d in direction]
    return depth << 48 | point[2] << 32 | point[1] << 16 | point[0]


def trilinear(volume, voxel, fraction, march):
    corners = {}
    for dz in (0, 1):
        for dy in (0, 1):
            for dx in (0, 1):
                x, y, z = voxel[0] + dx, voxel[1] + dy, voxel[2] + dz
                block = (x >> 3, y >> 3, z >> 3)
                march.blocks.add(block)
                if not volume.allocated(block):
                    march.unallocated_reads += 1
                corners[dx, dy, dz] = volume.voxel(x, y, z)

    wx, wy, wz = fraction
    along_y = {}
    for dz in (0, 1):
        for dy in (0, 1):
            along_y[dy, dz] = lerp(corners[0, dy, dz], corners[1, dy, dz], wx)
    along_z = [lerp(along_y[0, dz], along_y[1, dz], wy) for dz in (0, 1)]
    return lerp(along_z[0], along_z[1], wz)


def march_ray(config, volume, direction, inv_norm, trace=False):
    dt_block = max(1, inv_norm >> 4)
    dt_trunc = max(1, (config.trunc_step * inv_norm) >> 15)

    t = config.t_near
    back = 0
    f_last = 0
    have_last = False
    near = False
    last_alloc = False
    march = March(NO_SURFACE, None, 0)

    while True:
        march.steps += 1
        assert 0 <= t < (1 << DEPTH_W), "camera depth leaves its 20 bits"

        # position and range
        position = [o + ((t * d) >> 14) for o, d in zip(config.origin, direction)]
        voxel = [p >> 8 for p in position]
        if t > config.t_far or any(not -65536 <= v <= 65535 for v in voxel):
            if trace:
                march.trace.append((t, position, None, "end", None, 0))
            return march
        fraction = [p & 255 for p in position]
        centre = tuple(v >> 3 for v in voxel)
        local = [v & 7 for v in voxel]
        march.blocks.add(centre)

        # unallocated centre block counts as positive
        if not volume.allocated(centre):
            f = volume.trunc_value
            was_alloc = last_alloc
            last_alloc = False
            if near and not was_alloc:
                dt = dt_trunc
                kind = "free, near"
            else:
                near = False
                dt = dt_block
                kind = "free"

        # block step that landed in an allocated block goes back
        elif not near and have_last:
            if trace:
                march.trace.append((t, position, centre, "back", None, dt_trunc - back))
            t = t - back + dt_trunc
            back = dt_trunc
            near = True
            march.step_backs += 1
            continue

        # trilinear sample
        else:
            f = trilinear(volume, voxel, fraction, march)
            march.samples += 1
            for axis in range(3):
                if local[axis] == 7:
                    march.crossings[axis] += 1
            if local == [7, 7, 7]:
                march.eight_block_samples += 1
            near = True
            last_alloc = True
            dt = dt_trunc
            kind = "sample"

        # sign change ends the ray
        if have_last and f_last > 0 and f <= 0:
            t_surface = t - back + (back * f_last) // (f_last - f)
            march.t_surface = t_surface
            march.result = encode_result(t_surface, direction)
            if trace:
                march.trace.append((t, position, centre, "surface", f, t_surface))
            return march

        if trace:
            march.trace.append((t, position, centre, kind, f, dt))
        f_last = f
        have_last = True
        back = dt
        t = t + dt


# frames

@dataclass
class Frame:
    config: FrameConfig
    results: list
    marches: list
    rays: list
    volume: Volume


def render_frame(config, table, dram):
    volume = Volume(table.snapshot(), bytes(dram.data), config.volume_base, config.trunc_value)
    results = []
    marches = []
    rays = []
    for v in range(config.height):
        for u in range(config.width):
            ray = generate_ray(config, u, v)
            march = march_ray(config, volume, ray.direction, ray.inv_norm)
            rays.append(ray)
            marches.append(march)
            results.append(march.result)
    return Frame(config, results, marches, rays, volume)


def tile_of(config, u, v):
    return (v // TILE) * (config.width // TILE) + u // TILE


class System:
    """The raycaster as its ports see it: registers, hash table and DRAM."""

    def __init__(self, eco=False):
        self.registers = {}
        self.table = HashTable(eco)
        self.dram = Dram()
        self.frames = []

    def ahb_write(self, address, data):
        self.registers[address] = data & 0xFFFFFFFF

    def ahb_read(self, address):
        if address == REG_INSERT_DROPS:
            return self.table.drops & 0xFFFFFFFF
        if address == REG_FRAMES_DONE:
            return len(self.frames) & 0xFFFFFFFF
        raise ValueError(f"register 0x{address:03x} is not modelled")

    def insert(self, data):
        return self.table.insert(data)

    def dram_update(self, address, word):
        self.dram.write_word(address, word)

    def run_frame(self):
        frame = render_frame(config_from_registers(self.registers), self.table, self.dram)
        self.frames.append(frame)
        return frame


# test case files

def read_hex(path, width):
    """Read a $readmemh file into {word index: value}."""
    words = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            for token in line.split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                    continue
                value = int(token.replace("_", ""), 16)
                assert value < (1 << width), f"{path}: word {address} is wider than {width} bits"
                words[address] = value
                address += 1
    return words


def replay_case(folder, eco=False, trace_pixel=None):
    """Execute a case folder's ops and return the list of mismatches."""
    ops = read_hex(os.path.join(folder, "ops.hex"), 128)
    dram = read_hex(os.path.join(folder, "dram.hex"), 256)
    updates = read_hex(os.path.join(folder, "updates.hex"), 256)
    expected = read_hex(os.path.join(folder, "expected.hex"), 64)

    system = System(eco)
    for index, word in dram.items():
        system.dram.write_word(index * WORD_BYTES, word)

    misses = []
    for index in range(len(ops)):
        word = ops[index]
        opcode = word >> 120
        high = (word >> 32) & 0xFFFFFFFF
        low = word & 0xFFFFFFFF
        if opcode == OP_END:
            return misses
        if opcode == OP_AHB_WRITE:
            system.ahb_write(high & 0xFFF, low)
        elif opcode == OP_INSERT:
            system.insert(word & ((1 << 64) - 1))
        elif opcode == OP_DRAM_UPDATE:
            system.dram_update(high, updates[low])
        elif opcode == OP_RUN_FRAME:
            frame = system.run_frame()
            if len(frame.results) != high:
                misses.append(f"op {index}: frame has {len(frame.results)} pixels, op says {high}")
            for pixel, result in enumerate(frame.results):
                if expected.get(low + pixel) != result:
                    u = pixel % frame.config.width
                    v = pixel // frame.config.width
                    misses.append(f"op {index}: pixel ({u}, {v}) model {result:016x}"
                                  f" expected {expected.get(low + pixel, 0):016x}")
            if trace_pixel is not None:
                print_trace(system, frame, *trace_pixel)
        elif opcode == OP_AHB_READ:
            value = system.ahb_read(high & 0xFFF)
            if value != low:
                misses.append(f"op {index}: register 0x{high & 0xFFF:03x} model {value} expected {low}")
        else:
            misses.append(f"op {index}: unknown opcode {opcode:02x}")
            return misses
    misses.append("ops end without an end op")
    return misses


def print_trace(system, frame, u, v):
    config = frame.config
    ray = generate_ray(config, u, v)
    volume = Volume(system.table.snapshot(), bytes(system.dram.data),
                    config.volume_base, config.trunc_value)
    march = march_ray(config, volume, ray.direction, ray.inv_norm, trace=True)
    print(f"pixel ({u}, {v}): a {ray.a} b {ray.b} d {ray.direction} inv_norm {ray.inv_norm}")
    for step, (t, position, centre, kind, f, delta) in enumerate(march.trace, 1):
        print(f"  step {step:3d} t {t:7d} p {position} block {centre} {kind:10s} f {f} dt {delta}")
    print(f"  result {march.result:016x}")


def main():
    parser = argparse.ArgumentParser(description="Nantokite-RCE reference model")
    parser.add_argument("cases", nargs="*", help="case folders to replay against their files")
    parser.add_argument("--eco", action="store_true", help="hash with the late change")
    parser.add_argument("--trace", nargs=2, type=int, metavar=("X", "Y"),
                        help="print the steps of one pixel in every frame")
    parser.add_argument("--table", action="store_true", help="print the inverse norm table")
    args = parser.parse_args()

    if args.table:
        for index, value in enumerate(INV_NORM_TABLE):
            print(f"{index:2d} {value:5d} 16'h{value:04x}")

    failed = 0
    for folder in args.cases:
        misses = replay_case(folder, args.eco, args.trace)
        status = "pass" if not misses else f"FAIL ({len(misses)} misses)"
        print(f"{folder}: {status}")
        for miss in misses[:10]:
            print(f"  {miss}")
        failed += bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
