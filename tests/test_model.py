import random

import pytest

from model import gen_cases, gf, raid6, t10


def test_crc_check_value():
    assert t10.crc16(b"123456789") == 0xD0DB


def test_tables_match_multiply():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == gf.multiply(a, b)


def test_inverse():
    for a in range(1, 256):
        assert gf.mul(a, gf.inverse(a)) == 1


def test_generator_is_primitive():
    powers = [gf.power(gf.GENERATOR, n) for n in range(255)]
    assert sorted(powers) == list(range(1, 256))
    assert gf.power(gf.GENERATOR, 255) == 1


def test_two_plus_two():
    data = [bytes([0x01]) * 16, bytes([0x02]) * 16]
    p, q = raid6.generate(data)
    assert p == bytes([0x03]) * 16
    assert q == bytes([0x05]) * 16

    unit = raid6.Unit(16)
    unit.accumulate(raid6.ACC_P, 0, p)
    unit.accumulate(raid6.ACC_Q, 0, q)
    assert unit.drain(raid6.DRAIN_REBUILD, 0, 1) == (data[0], data[1])


def erasure_matrix(index_a, index_b):
    # maps the two lost values to the accumulated P' and Q'
    g_a = gf.power(gf.GENERATOR, index_a)
    if index_b == raid6.INDEX_P:
        return (1, 1), (g_a, 0)
    if index_b == raid6.INDEX_Q:
        return (1, 0), (g_a, 1)
    return (1, 1), (g_a, gf.power(gf.GENERATOR, index_b))


def test_coefficients_match_direct_solve():
    for index_a in range(raid6.MAX_DATA_INDEX + 1):
        for index_b in range(32):
            if index_b == index_a:
                continue
            a0, b0, a1, b1 = raid6.coefficients(raid6.DRAIN_REBUILD, index_a, index_b)
            (m00, m01), (m10, m11) = erasure_matrix(index_a, index_b)
            assert gf.mul(a0, m00) ^ gf.mul(b0, m10) == 1
            assert gf.mul(a0, m01) ^ gf.mul(b0, m11) == 0
            assert gf.mul(a1, m00) ^ gf.mul(b1, m10) == 0
            assert gf.mul(a1, m01) ^ gf.mul(b1, m11) == 1

    for op in (raid6.DRAIN_PQ, raid6.DRAIN_VERIFY):
        assert raid6.coefficients(op) == (1, 0, 0, 1)


@pytest.mark.parametrize("lost_b", ["data", raid6.INDEX_P, raid6.INDEX_Q])
def test_rebuild_recovers_lost_strips(lost_b):
    rng = random.Random(lost_b)
    for _ in range(50):
        width = rng.randint(2, raid6.MAX_DATA_INDEX + 1)
        data = [rng.randbytes(64) for _ in range(width)]
        p, q = raid6.generate(data)
        if lost_b == "data":
            index_a, index_b = rng.sample(range(width), 2)
            expected_b = data[index_b]
        else:
            index_a, index_b = rng.randrange(width), lost_b
            expected_b = p if lost_b == raid6.INDEX_P else q

        strips = [(raid6.ACC_DATA, i, d) for i, d in enumerate(data) if i not in (index_a, index_b)]
        if index_b != raid6.INDEX_P:
            strips.append((raid6.ACC_P, 0, p))
        if index_b != raid6.INDEX_Q:
            strips.append((raid6.ACC_Q, 0, q))
        rng.shuffle(strips)

        unit = raid6.Unit(64)
        for strip in strips:
            unit.accumulate(*strip)
        assert unit.drain(raid6.DRAIN_REBUILD, index_a, index_b) == (data[index_a], expected_b)


def test_verify_flags_corruption():
    rng = random.Random(6)
    data = [rng.randbytes(64) for _ in range(8)]
    p, q = raid6.generate(data)

    unit = raid6.Unit(64)
    for index, strip in enumerate(data):
        unit.accumulate(raid6.ACC_DATA, index, strip)
    unit.accumulate(raid6.ACC_P, 0, p)
    unit.accumulate(raid6.ACC_Q, 0, q)
    assert unit.drain(raid6.DRAIN_VERIFY) == (bytes(64), bytes(64))

    unit.accumulate(raid6.ACC_DATA, 3, bytes([0x40]) + bytes(63))
    out0, out1 = unit.drain(raid6.DRAIN_VERIFY)
    assert out0[0] == 0x40
    assert out1[0] == gf.mul(gf.power(gf.GENERATOR, 3), 0x40)
    assert not any(out0[1:] + out1[1:])


def test_tuple_removal_and_insertion_are_inverse():
    rng = random.Random(10)
    data = rng.randbytes(raid6.UNIT_BYTES)
    strip = t10.insert_tuples(data, 0xBEEF, 0xFFFFFFFE)
    assert len(strip) == t10.STRIP_BYTES

    unpacked, tuples = t10.remove_tuples(strip)
    assert unpacked == data
    assert [tag for _, _, tag in tuples] == [0xFFFFFFFE, 0xFFFFFFFF, 0, 1]
    assert all(app_tag == 0xBEEF for _, app_tag, _ in tuples)
    for sector, (guard, _, _) in enumerate(tuples):
        assert guard == t10.crc16(data[512 * sector:512 * (sector + 1)])

    assert t10.insert_tuples(unpacked, 0xBEEF, 0xFFFFFFFE) == strip


def test_poisoned_guard_is_inverted():
    data = bytes(range(256)) * 8
    _, good = t10.remove_tuples(t10.insert_tuples(data, 1, 2))
    _, poisoned = t10.remove_tuples(t10.insert_tuples(data, 1, 2, poison=True))
    for (guard, app_tag, ref_tag), (bad_guard, bad_app_tag, bad_ref_tag) in zip(good, poisoned):
        assert bad_guard == guard ^ 0xFFFF
        assert (bad_app_tag, bad_ref_tag) == (app_tag, ref_tag)


def test_cases_replay():
    for case in gen_cases.cases():
        unit = raid6.Unit()
        for strip in case.strips:
            unit.accumulate(*strip)
        assert unit.drain(case.op, case.index_a, case.index_b) == (case.out0, case.out1)


def test_committed_cases_are_current():
    assert gen_cases.OUTPUT.read_text() == gen_cases.render()
