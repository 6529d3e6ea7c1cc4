# Reference model unit tests

import math
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rce_ref as ref  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# hash

def test_hash_single_coordinates():
    # 73856093 = 0x0466F45D, 19349669 = 0x012740A5, 83492791 = 0x04F9FFB7
    assert ref.hash_value(1, 0, 0) == 0x0466F45D
    assert ref.hash_index(1, 0, 0) == 0x45D
    assert ref.hash_index(0, 1, 0) == 0x0A5
    assert ref.hash_index(0, 0, 1) == 0x7B7


def test_hash_xor_and_bank_row():
    # 0x0466F45D ^ 0x012740A5 ^ 0x04F9FFB7 = 0x01B84B4F
    assert ref.hash_value(1, 1, 1) == 0x01B84B4F
    assert ref.hash_bank_row(1, 1, 1) == (0x34F & 7, 0x34F >> 3)


def test_hash_sign_extension():
    # -73856093 on 32 bits is 0xFB990BA3
    assert ref.hash_value(-1, 0, 0) == 0xFB990BA3
    assert ref.hash_value(0x3FFF, 0, 0) == 0xFB990BA3
    assert ref.hash_index(-1, 0, 0) == 0x3A3


def test_hash_late_change():
    # bit-reversed z[10:0] of z = 1 is 0x400
    assert ref.hash_index(0, 0, 1, eco=True) == 0x7B7 ^ 0x400
    assert ref.hash_index(1, 0, 0, eco=True) == 0x45D
    assert ref.hash_index(0, 0, 3, eco=True) == ref.hash_index(0, 0, 3) ^ 0x600


def test_bucket_insert_rules():
    table = ref.HashTable()

    # x, x + 2048 and x - 2048 share a bucket
    keys = [(1, 0, 0), (2049, 0, 0), (-2047, 0, 0)]
    assert len({ref.hash_index(*key) for key in keys}) == 1
    assert table.insert(ref.insert_data(*keys[0], 10)) == "inserted"
    assert table.insert(ref.insert_data(*keys[1], 20)) == "inserted"
    assert table.insert(ref.insert_data(*keys[2], 30)) == "dropped"
    assert table.insert(ref.insert_data(*keys[0], 40)) == "replaced"
    assert table.drops == 1
    assert table.lookup(*keys[0]) == 40
    assert table.lookup(*keys[1]) == 20
    assert table.lookup(*keys[2]) is None

    # entry 0 first, valid bits at 124 and 125
    word = table.bucket_word(0x45D)
    assert word >> 124 == 0b11
    assert word & ((1 << 62) - 1) == 40 << 42 | ref.pack_key(*keys[0])
    assert (word >> 62) & ((1 << 62) - 1) == 20 << 42 | ref.pack_key(*keys[1])


def test_insert_ignores_top_bits():
    table = ref.HashTable()
    table.insert(0b11 << 62 | ref.insert_data(-5, 7, -9, 0xABCDE))
    assert table.lookup(-5, 7, -9) == 0xABCDE


# ray generation

def test_inverse_norm_table():
    assert len(ref.INV_NORM_TABLE) == 65
    assert ref.INV_NORM_TABLE[0] == 32768
    assert ref.INV_NORM_TABLE[9] == 26214
    assert ref.INV_NORM_TABLE[16] == 23170
    assert ref.INV_NORM_TABLE[48] == 16384
    assert ref.INV_NORM_TABLE[64] == 14654

    # exact rounding: (2N - 1)^2 (16 + i) <= 4 * 131072^2 < (2N + 1)^2 (16 + i)
    for i, value in enumerate(ref.INV_NORM_TABLE):
        limit = 4 * 131072 ** 2
        assert (2 * value - 1) ** 2 * (16 + i) <= limit < (2 * value + 1) ** 2 * (16 + i)


def test_inverse_norm_interpolation():
    assert ref.inverse_norm(0, 0) == 32768
    assert ref.inverse_norm(16384, 0) == 23170

    # s = 512: halfway between N[0] and N[1], rounded down
    assert ref.inverse_norm(2048, 2048) == 32768 - ((32768 - 31790) * 512 >> 10)


def test_oblique_ray():
    config = ref.FrameConfig(cx=8, cy=8, inv_fx=1 << 19, inv_fy=1 << 20)
    ray = ref.generate_ray(config, 24, 8)
    assert (ray.a, ray.b) == (12288, 8192)
    assert ray.direction == (12288, 8192, 16384)
    assert abs(ray.inv_norm - 32768 / math.sqrt(1.8125)) < 2


# marching arithmetic

def test_lerp_rounds_down():
    assert ref.lerp(0, 255, 128) == 127
    assert ref.lerp(0, -255, 128) == -128
    assert ref.lerp(100, -100, 255) == -100
    assert ref.lerp(-32768, 32767, 255) == 32511
    assert ref.lerp(500, 9000, 0) == 500


def make_wall_volume(allocated, face=86.0, trunc_value=1024):
    """Voxels 256 x (face - z), clamped, in each of the allocated blocks."""
    dram = ref.Dram(ref.BLOCK_BYTES * len(allocated))
    blocks = {}
    for pointer, block in enumerate(allocated):
        voxels = []
        for z in range(8):
            distance = face - (8 * block[2] + z)
            value = max(-trunc_value, min(trunc_value, round(256 * distance)))
            voxels += [value] * 64
        dram.write_block(pointer * ref.BLOCK_BYTES, voxels)
        blocks[block] = pointer
    return ref.Volume(blocks, bytes(dram.data), 0, trunc_value)


def straight_config(t_near):
    return ref.FrameConfig(t_near=t_near, t_far=200 * 256, trunc_step=1024, trunc_value=1024)


def test_step_back_after_block_step():
    volume = make_wall_volume([(0, 0, 10), (0, 0, 11)])
    config = straight_config(15 * 256)
    march = ref.march_ray(config, volume, (0, 0, 16384), 32768, trace=True)
    kinds = [record[3] for record in march.trace]
    times = [record[0] // 256 for record in march.trace]

    # block steps through free space, back from 87 to 79 + 4, then truncation steps
    assert times == [15, 23, 31, 39, 47, 55, 63, 71, 79, 87, 83, 87]
    assert kinds == ["free"] * 9 + ["back", "sample", "surface"]
    assert march.steps == 12
    assert march.step_backs == 1


def test_surface_in_first_allocated_block():
    # only block z = 10 is allocated, and the surface at z = 86 lies wholly inside it
    volume = make_wall_volume([(0, 0, 10)])
    march = ref.march_ray(straight_config(15 * 256), volume, (0, 0, 16384), 32768)
    assert march.t_surface == 86 * 256
    assert march.result == (86 * 16) << 48 | (86 * 4) << 32


def test_sample_in_free_block_counts_as_positive():
    # the ray starts in block 10 behind the surface, so no sign change is seen there
    volume = make_wall_volume([(0, 0, 10)])
    march = ref.march_ray(straight_config(int(86.5 * 256)), volume, (0, 0, 16384), 32768)
    assert march.t_surface is None
    assert march.result == ref.NO_SURFACE


def test_ray_ends_past_t_far():
    volume = make_wall_volume([])
    config = ref.FrameConfig(t_near=0, t_far=100, trunc_step=1024, trunc_value=1024)
    march = ref.march_ray(config, volume, (0, 0, 16384), 32768)
    assert march.steps == 2
    assert march.result == ref.NO_SURFACE


# generated cases: every scene that the generator names must be there and
# replay; tests/cases also holds the inputs of the project's other checks,
# named here, and nothing else

import make_cases  # noqa: E402

CHECK_CASES = {"view_corners", "view_compare"}


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_files_replay(name):
    folder = os.path.join(CASES, name)
    assert os.path.isdir(folder), f"tests/cases/{name} is missing, run model/make_cases.py"
    assert ref.replay_case(folder) == []


def test_case_folders_known():
    assert os.path.isdir(CASES), "tests/cases is missing, run model/make_cases.py"
    unknown = set(os.listdir(CASES)) - set(make_cases.CASES) - CHECK_CASES
    assert not unknown, f"tests/cases holds folders that are neither scenes nor check cases: {sorted(unknown)}"
