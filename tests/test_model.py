import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rde_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"


def word_c(length, code=0, sgl=False):
    return length | (code << 24) | (int(sgl) << 32)


def descriptor(address, length, kind=0):
    return address | (length << 64) | (kind << 124)


def entries(first, second):
    return first | (second << 64)


def beat_data(offset, salt=0):
    return bytes((offset + j + 37 * salt) & 0xFF for j in range(32))


def arm_prp(engine, slot, length, prp1, prp2=0, lines=(), code=0, cycle=0):
    for index, line in enumerate(lines):
        engine.list_write(cycle, slot, index, line)
    engine.list_write(cycle, slot, 8, prp1 | (prp2 << 64))
    engine.list_write(cycle, slot, 9, word_c(length, code))


def arm_sgl(engine, slot, descriptors, length, cycle=0):
    for index, line in enumerate(descriptors):
        engine.list_write(cycle, slot, index, line)
    engine.list_write(cycle, slot, 9, word_c(length, sgl=True))


def send_run(engine, slot, first, count, cycle, salt=0):
    for i in range(count):
        offset = first + 32 * i
        engine.beat(cycle + i, slot, offset, beat_data(offset, salt))
    return cycle + count


def tlp_list(engine):
    return [(t.slot, t.address, t.size) for t in engine.tlps]


def check_invariants(engine):
    for tlp in engine.tlps:
        assert 0 < tlp.size <= 256
        assert tlp.address // 256 == (tlp.address + tlp.size - 1) // 256
        assert len({beat for beat in tlp.sources}) <= 8


def load(name):
    with open(CASES / name) as handle:
        return m.run_case(json.load(handle))


def test_reference_three_pages():
    engine = load("prp_three_pages.json")
    check_invariants(engine)
    per_page = {}
    for tlp in engine.tlps:
        page = tlp.address & ~0xFFF
        per_page[page] = per_page.get(page, 0) + tlp.size
    assert list(per_page.values()) == [3072, 4096, 1024]
    assert list(per_page) == [0x4000_0000, 0x1_0000_0000, 0x2_0000_0000]
    assert all(t.size == 256 for t in engine.tlps)
    assert [(r.slot, r.status, r.size) for r in engine.records] == [(5, m.OK, 8192)]


def test_reference_three_pages_byte_placement():
    engine = load("prp_three_pages.json")
    image = {}
    for tlp in engine.tlps:
        for i, value in enumerate(tlp.data):
            image[tlp.address + i] = value
    assert image[0x4000_0400] == 0
    assert image[0x4000_0FFF] == 3071 & 0xFF
    assert image[0x1_0000_0000] == 3072 & 0xFF
    assert image[0x2_0000_0000] == (3072 + 4096) & 0xFF
    assert len(image) == 8192


def test_aligned_run_gives_256_byte_tlps():
    engine = m.Engine()
    arm_prp(engine, 3, 4096, 0x8000_0000)
    send_run(engine, 3, 0, 128, 10)
    engine.idle()
    assert [t.size for t in engine.tlps] == [256] * 16
    beats = [b for _, b in engine.east()]
    assert len(beats) == 128
    assert all(b.strobe == 0xFFFF_FFFF for b in beats)
    assert sum(b.sop for b in beats) == 16


def test_prp1_0x1008_crosses_256_inside_beat():
    engine = load("prp_offset_1008.json")
    check_invariants(engine)
    assert tlp_list(engine)[:4] == [(9, 0x1008, 248), (9, 0x1100, 232), (9, 0x11E8, 24), (9, 0x1200, 232)]
    first = engine.tlps[0]
    assert first.sources[-1] == 7
    assert engine.tlps[1].sources[0] == 7
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 768)]
    east = list(engine.tlps[0].east_beats())
    assert east[0].strobe == 0xFFFF_FF00 and len(east) == 8


def test_sgl_beat_with_two_cut_pieces():
    engine = m.Engine()
    arm_sgl(engine, 4, [descriptor(0x30D8, 52), descriptor(0x50FC, 200)], 252)
    send_run(engine, 4, 0, 8, 10)
    engine.idle()
    check_invariants(engine)
    assert tlp_list(engine) == [(4, 0x30D8, 40), (4, 0x3100, 12), (4, 0x50FC, 4), (4, 0x5100, 196)]
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 252)]


def test_duplicate_last_beat_many_times():
    engine = m.Engine()
    cycle = 0
    for slot in range(20):
        arm_prp(engine, slot, 64, 0x10_0000 + slot * 0x1000, cycle=cycle)
        cycle += 5
        engine.beat(cycle, slot, 0, beat_data(0))
        engine.beat(cycle + 1, slot, 32, beat_data(32))
        engine.beat(cycle + 2, slot, 32, beat_data(32))
        cycle += 10
    engine.idle()
    assert len(engine.records) == 20
    assert all(r.size == 64 and r.status == m.OK for r in engine.records)
    assert engine.status_flags & m.STATUS_OVERRUN
    assert len(engine.tlps) == 40
    assert not engine.ambiguous


def test_duplicate_long_after_close_is_unarmed():
    engine = m.Engine()
    arm_prp(engine, 1, 32, 0x1000)
    engine.beat(10, 1, 0, beat_data(0))
    engine.beat(40, 1, 0, beat_data(0))
    engine.idle()
    assert len(engine.tlps) == 1
    assert engine.status_flags == m.STATUS_UNARMED


def test_sgl_short_descriptor_aligned_to_beat_is_not_an_error():
    engine = m.Engine()
    arm_sgl(engine, 6, [descriptor(0x10000, 512), descriptor(0x20000, 8), descriptor(0x30000, 512)], 1032)
    send_run(engine, 6, 0, 33, 10)
    engine.idle()
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 1032)]
    assert (6, 0x20000, 8) in tlp_list(engine)


def test_sgl_short_descriptor_meeting_second_end():
    engine = m.Engine()
    arm_sgl(engine, 6, [descriptor(0x10000, 500), descriptor(0x20000, 8), descriptor(0x30000, 512)], 1020)
    send_run(engine, 6, 0, 32, 10)
    engine.idle()
    check_invariants(engine)
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 1020)]
    assert engine.beat_passes[15] == 2
    assert (6, 0x20000, 8) in tlp_list(engine)
    assert tlp_list(engine)[2:4] == [(6, 0x20000, 8), (6, 0x30000, 228)]


def image_of(engine):
    image = {}
    for tlp in engine.tlps:
        for i, value in enumerate(tlp.data):
            assert tlp.address + i not in image
            image[tlp.address + i] = value
    return image


def check_sgl_image(engine, lines, length, salt=0):
    image = image_of(engine)
    start = 0
    expected = {}
    for line in lines:
        address, size = line & ((1 << 64) - 1), (line >> 64) & 0xFFFF_FFFF
        written = not (engine.bit_bucket and line >> 124 == m.KIND_BIT_BUCKET)
        for i in range(size):
            if written and start + i < length:
                expected[address + i] = beat_data((start + i) & ~31, salt)[(start + i) % 32]
        start += size
    assert image == expected


def test_five_descriptors_512_8_512_8_512():
    engine = m.Engine()
    lines = [descriptor(0x10000, 512), descriptor(0x20000, 8), descriptor(0x30000, 512), descriptor(0x40000, 8),
             descriptor(0x50000, 512)]
    arm_sgl(engine, 6, lines, 1552)
    send_run(engine, 6, 0, 49, 10)
    engine.idle()
    check_invariants(engine)
    check_sgl_image(engine, lines, 1552)
    assert [(r.slot, r.status, r.size) for r in engine.records] == [(6, m.OK, 1552)]
    assert engine.beat_passes == [1] * 32 + [2] + [1] * 16
    assert [p.size for p in engine.pieces(6, 1024, 0)] == [8, 8, 16]
    sizes = [(t.address, t.size) for t in engine.tlps if 0x30000 <= t.address < 0x60000]
    assert sizes == [(0x30000, 248), (0x300F8, 8), (0x30100, 248), (0x301F8, 8), (0x40000, 8), (0x50000, 240),
                     (0x500F0, 16), (0x50100, 240), (0x501F0, 16)]
    assert engine.tlps[[t.address for t in engine.tlps].index(0x50000)].sources[15:17] == [32, 33]


def test_run_of_one_byte_descriptors_across_a_beat():
    engine = m.Engine()
    lines = ([descriptor(0x1_0000_0000, 20)] + [descriptor(0x2000 + 0x100 * i + 0x80, 1) for i in range(6)]
             + [descriptor(0x9000, 300)])
    arm_sgl(engine, 3, lines, 326)
    send_run(engine, 3, 0, 11, 10)
    engine.idle()
    check_invariants(engine)
    check_sgl_image(engine, lines, 326)
    assert engine.beat_passes[0] == 4
    assert [p.size for p in engine.pieces(3, 0, 0)] == [20, 1, 1, 1, 1, 1, 1, 6]
    assert [(t.address, t.size) for t in engine.tlps[:8]] == (
        [(0x1_0000_0000, 20)] + [(0x2000 + 0x100 * i + 0x80, 1) for i in range(6)] + [(0x9000, 230)])
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 326)]


def test_eight_one_byte_descriptors_and_bytes_past_the_list():
    engine = m.Engine()
    lines = [descriptor(0x7000 + 3 * i, 1) for i in range(8)]
    arm_sgl(engine, 4, lines, 32)
    engine.beat(10, 4, 0, beat_data(0))
    engine.idle()
    assert engine.beat_passes == [5]
    assert [t.size for t in engine.tlps] == [1] * 8
    check_sgl_image(engine, lines, 32)
    assert [(r.status, r.size) for r in engine.records] == [(m.BEYOND_LIST, 8)]


def test_one_byte_piece_at_lane_31_starts_a_longer_tlp():
    engine = m.Engine()
    lines = [descriptor(0x1000, 30), descriptor(0x2000, 1), descriptor(0x3000, 100)]
    arm_sgl(engine, 5, lines, 131)
    send_run(engine, 5, 0, 5, 10)
    engine.idle()
    assert engine.beat_passes[:2] == [2, 1]
    assert tlp_list(engine) == [(5, 0x1000, 30), (5, 0x2000, 1), (5, 0x3000, 100)]
    check_sgl_image(engine, lines, 131)


def test_one_byte_piece_at_lane_0_ends_a_tlp():
    engine = m.Engine()
    lines = [descriptor(0x1000, 33), descriptor(0x2000, 1), descriptor(0x3000, 1), descriptor(0x4000, 29)]
    arm_sgl(engine, 5, lines, 64)
    send_run(engine, 5, 0, 2, 10)
    engine.idle()
    assert engine.beat_passes == [1, 2]
    assert tlp_list(engine) == [(5, 0x1000, 33), (5, 0x2000, 1), (5, 0x3000, 1), (5, 0x4000, 29)]
    assert engine.tlps[0].sources == [0] * 32 + [1]


def test_short_descriptors_at_a_256_byte_host_boundary():
    engine = m.Engine()
    lines = [descriptor(0x1000, 4), descriptor(0x10FC, 8), descriptor(0x20F8, 12), descriptor(0x3000, 40)]
    arm_sgl(engine, 8, lines, 64)
    send_run(engine, 8, 0, 2, 10)
    engine.idle()
    check_invariants(engine)
    assert engine.beat_passes == [2, 1]
    assert tlp_list(engine) == [(8, 0x1000, 4), (8, 0x10FC, 4), (8, 0x1100, 4), (8, 0x20F8, 8), (8, 0x2100, 4),
                                (8, 0x3000, 40)]
    check_sgl_image(engine, lines, 64)
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 64)]


def test_short_descriptors_at_a_page_end():
    engine = m.Engine()
    lines = [descriptor(0x4FF8, 8), descriptor(0x5FFD, 6), descriptor(0x6FF0, 16), descriptor(0x8000, 2),
             descriptor(0x9000, 64)]
    arm_sgl(engine, 9, lines, 96)
    send_run(engine, 9, 0, 3, 10)
    engine.idle()
    check_invariants(engine)
    assert engine.beat_passes == [2, 1, 1]
    assert tlp_list(engine) == [(9, 0x4FF8, 8), (9, 0x5FFD, 3), (9, 0x6000, 3), (9, 0x6FF0, 16), (9, 0x8000, 2),
                                (9, 0x9000, 64)]
    check_sgl_image(engine, lines, 96)


def test_latency_limit_behind_beats_with_passes():
    engine = m.Engine()
    lines = [descriptor(0x1000, 8), descriptor(0x2000, 8), descriptor(0x3000, 8), descriptor(0x4000, 8 + 32 * 20)]
    arm_sgl(engine, 1, lines, 32 * 22)
    arm_prp(engine, 2, 4096, 0x20000)
    send_run(engine, 1, 0, 1, 10)
    send_run(engine, 2, 0, 8, 11)
    send_run(engine, 1, 32, 3, 19)
    engine.idle()
    assert engine.beat_passes[:2] == [2, 1]
    assert [engine.latency_limit(i) for i in range(10)] == [13] + [20] * 7 + [13, 13]


def test_word_c_shortening_the_command_between_passes():
    engine = m.Engine()
    lines = [descriptor(0x10000, 512), descriptor(0x20000, 8), descriptor(0x30000, 512), descriptor(0x40000, 8),
             descriptor(0x50000, 512)]
    arm_sgl(engine, 6, lines, 1552)
    send_run(engine, 6, 0, 32, 10)
    engine.beat(42, 6, 1024, beat_data(1024), passes=1)
    engine.list_write(43, 6, 9, word_c(1040, sgl=True))
    engine.idle()
    assert not any(t.address == 0x50000 for t in engine.tlps)
    assert engine.tlps[-1].address == 0x40000
    assert engine.departures[-1] == (6, 0, False, m.BEYOND_LENGTH)
    assert engine.slots[6].remaining == 1040
    assert engine.slots[6].status == m.BEYOND_LENGTH
    send_run(engine, 6, 0, 32, 60)
    send_run(engine, 6, 1024, 1, 100)
    engine.idle()
    assert [(r.status, r.size) for r in engine.records] == [(m.BEYOND_LENGTH, 1040)]


def test_list_write_seen_from_a_later_pass_on():
    engine = m.Engine()
    lines = [descriptor(0x10000, 512), descriptor(0x20000, 8), descriptor(0x30000, 512), descriptor(0x40000, 8),
             descriptor(0x50000, 512)]
    arm_sgl(engine, 6, lines, 1552)
    send_run(engine, 6, 0, 32, 10)
    engine.beat(42, 6, 1024, beat_data(1024), passes=1)
    engine.list_write(43, 6, 4, descriptor(0x60000, 512))
    send_run(engine, 6, 1056, 16, 60)
    engine.idle()
    assert (6, 0x40000, 8) in tlp_list(engine)
    assert (6, 0x60000, 16) in tlp_list(engine)
    assert not any(0x50000 <= t.address < 0x60000 for t in engine.tlps)
    assert [(r.status, r.size) for r in engine.records] == [(m.OK, 1552)]


def test_header_three_and_four_double_words():
    engine = m.Engine()
    engine.apb_write(m.REG_REQUESTER_ID, 0x1_BEEF)
    arm_prp(engine, 2, 64, 0x7FF0_0402)
    arm_prp(engine, 3, 32, 0x1_2345_6780)
    send_run(engine, 2, 0, 2, 10)
    send_run(engine, 3, 0, 1, 20)
    engine.idle()
    low, high = engine.tlps[0], engine.tlps[1]
    f = low.header_fields()
    assert (f["fmt"], f["length"], f["first_be"], f["last_be"], f["requester_id"]) == (0b010, 17, 0b1100, 0b0011, 0xBEEF)
    header = low.header()
    assert header >> 96 == 0
    assert (header >> 64) & 0xFFFF_FFFF == 0x7FF0_0400
    f = high.header_fields()
    assert (f["fmt"], f["length"], f["first_be"], f["last_be"]) == (0b011, 8, 0b1111, 0b1111)
    header = high.header()
    assert (header >> 64) & 0xFFFF_FFFF == 1
    assert header >> 96 == 0x2345_6780


def test_one_double_word_has_no_last_byte_enable():
    engine = m.Engine()
    arm_prp(engine, 2, 3, 0x1001)
    engine.beat(5, 2, 0, beat_data(0))
    engine.idle()
    f = engine.tlps[0].header_fields()
    assert (f["length"], f["first_be"], f["last_be"]) == (1, 0b1110, 0)


def test_errors_count_without_writing():
    engine = m.Engine()
    arm_sgl(engine, 10, [descriptor(0x1000, 64), descriptor(0x2000, 64, kind=3), descriptor(0x3000, 64)], 192)
    send_run(engine, 10, 0, 6, 10)
    arm_prp(engine, 11, 3 * 4096, 0x4000, lines=[entries(0x5004, 0x6000)])
    send_run(engine, 11, 0, 384, 30)
    engine.beat(500, 77, 0, beat_data(0))
    engine.idle()
    assert [(r.slot, r.status, r.size) for r in engine.records] == [(10, m.SGL_TYPE, 128), (11, m.PRP_ALIGN, 8192)]
    assert not any(0x5000 <= t.address < 0x6000 for t in engine.tlps)
    assert engine.status_flags == m.STATUS_UNARMED


def test_beyond_length_and_beyond_list():
    engine = m.Engine()
    arm_prp(engine, 12, 18 * 4096, 0x0, lines=[entries(0x1000 * (i + 1), 0x1000 * (i + 2)) for i in range(0, 16, 2)])
    engine.beat(5, 12, 18 * 4096 + 64, beat_data(0))
    for i in range(18 * 128):
        engine.beat(10 + i, 12, 32 * i, beat_data(32 * i))
    engine.idle()
    record = engine.records[0]
    assert record.status == m.BEYOND_LENGTH
    assert record.size == 17 * 4096
    assert all(t.address < 0x11000 for t in engine.tlps)


def test_single_beat_interleave_one_tlp_each():
    engine = m.Engine()
    for slot in range(8):
        arm_prp(engine, slot, 256, 0x10000 * (slot + 1))
    cycle = 10
    for i in range(8):
        for slot in range(8):
            engine.beat(cycle, slot, 32 * i, beat_data(32 * i, slot))
            cycle += 1
    engine.idle()
    assert len(engine.tlps) == 64
    assert all(t.size == 32 for t in engine.tlps)
    assert [r.slot for r in engine.records] == list(range(8))


def test_list_write_seen_by_later_beats_only():
    engine = m.Engine()
    arm_prp(engine, 7, 3 * 4096, 0x10000, lines=[entries(0x20000, 0x30000)])
    engine.beat(10, 7, 4096, beat_data(0))
    engine.list_write(11, 7, 0, entries(0x40000, 0x30000))
    engine.beat(12, 7, 4096 + 32, beat_data(32))
    engine.idle()
    assert [t.address for t in engine.tlps] == [0x20000, 0x40020]


def test_held_beat_ends_the_run():
    engine = m.Engine()
    arm_prp(engine, 7, 4096, 0x10000)
    engine.beat(10, 7, 0, beat_data(0))
    engine.beat(11, 7, 32, beat_data(32), held=True)
    engine.beat(12, 7, 64, beat_data(64))
    engine.idle()
    assert tlp_list(engine) == [(7, 0x10000, 32), (7, 0x10020, 64)]


def test_misaligned_run_cut_after_eight_beats():
    engine = m.Engine()
    arm_prp(engine, 1, 4096 - 16, 0x2010)
    send_run(engine, 1, 0, 20, 10)
    engine.idle()
    check_invariants(engine)
    assert tlp_list(engine)[:4] == [(1, 0x2010, 240), (1, 0x2100, 240), (1, 0x21F0, 16), (1, 0x2200, 144)]
    assert len(set(engine.tlps[1].sources)) == 8


def test_beat_after_gap_starts_new_tlp():
    engine = m.Engine()
    arm_prp(engine, 1, 128, 0x4000)
    engine.beat(10, 1, 0, beat_data(0))
    engine.beat(12, 1, 32, beat_data(32))
    engine.beat(13, 1, 64, beat_data(64))
    engine.beat(14, 1, 96, beat_data(96))
    engine.idle()
    assert tlp_list(engine) == [(1, 0x4000, 32), (1, 0x4020, 96)]


def test_registers():
    engine = m.Engine()
    assert engine.apb_read(m.REG_ID) == (0x52444501, False)
    assert engine.apb_read(0x01C) == (0, True)
    assert engine.apb_read(m.REG_SCRATCH) == (0, False)
    engine.apb_write(m.REG_SCRATCH, 0xDEAD_BEEF)
    assert engine.apb_read(m.REG_SCRATCH) == (0xDEAD_BEEF, False)
    assert engine.apb_write(0x100, 5)
    engine.list_write(0, 1, 12, 0)
    assert engine.apb_read(m.REG_STATUS)[0] == m.STATUS_BAD_WRITE
    engine.apb_write(m.REG_STATUS, m.STATUS_BAD_WRITE)
    assert engine.apb_read(m.REG_STATUS)[0] == 0
    engine.list_write(1, 1, 9, word_c(0))
    engine.list_write(2, 1, 9, word_c(64, code=5))
    assert engine.apb_read(m.REG_STATUS)[0] == m.STATUS_BAD_WRITE
    assert not engine.slots[1].armed


def host_image(engine):
    image = {}
    for tlp in engine.tlps:
        for i, value in enumerate(tlp.data):
            image[tlp.address + i] = value
    return image


def test_overlapping_buffers_of_concurrent_commands():
    engine = m.Engine()
    starts = {4: 0x8000, 5: 0x8000, 6: 0x8020}
    for slot, start in starts.items():
        arm_prp(engine, slot, 128, start)
    cycle = 10
    order = []
    # Slot 5 takes the offset after slot 4's in every other step, one cycle later and at the next host address
    for i in range(4):
        for slot in starts:
            offset = 32 * (i ^ 1) if slot == 5 else 32 * i
            engine.beat(cycle, slot, offset, beat_data(offset, slot))
            order.append((slot, offset))
            cycle += 1
    engine.idle()
    assert tlp_list(engine) == [(slot, starts[slot] + offset, 32) for slot, offset in order]
    expected = {}
    for slot, offset in order:
        for j, value in enumerate(beat_data(offset, slot)):
            expected[starts[slot] + offset + j] = value
    assert host_image(engine) == expected
    assert [(r.slot, r.size) for r in engine.records] == [(4, 128), (5, 128), (6, 128)]


def test_runs_of_two_commands_into_one_buffer():
    engine = m.Engine()
    arm_prp(engine, 4, 256, 0x8000)
    arm_prp(engine, 5, 256, 0x8000)
    cycle = send_run(engine, 4, 0, 8, 10, salt=4)
    send_run(engine, 5, 0, 8, cycle, salt=5)
    engine.idle()
    assert tlp_list(engine) == [(4, 0x8000, 256), (5, 0x8000, 256)]
    assert host_image(engine) == {0x8000 + i: v for i, v in enumerate(b"".join(beat_data(32 * k, 5) for k in range(8)))}
    assert [(r.slot, r.size) for r in engine.records] == [(4, 256), (5, 256)]


def test_same_cycle_list_write_meets_the_beat_first():
    case = {"events": [
        {"kind": "list", "cycle": 0, "slot": 3, "index": 0, "data": hex(descriptor(0x9000, 512))},
        {"kind": "list", "cycle": 1, "slot": 3, "index": 9, "data": hex(word_c(512, sgl=True))},
        {"kind": "list", "cycle": 10, "slot": 3, "index": 0, "data": hex(descriptor(0xA000, 512))},
        {"kind": "beat", "cycle": 10, "slot": 3, "offset": 0},
        {"kind": "beat", "cycle": 12, "slot": 3, "offset": 32},
    ]}
    engine = m.run_case(case)
    assert [t.address for t in engine.tlps] == [0x9000, 0xA020]


def test_same_cycle_word_c_drops_the_beat_as_unarmed():
    case = {"events": [
        {"kind": "list", "cycle": 0, "slot": 3, "index": 8, "data": "0x9000"},
        {"kind": "list", "cycle": 10, "slot": 3, "index": 9, "data": hex(word_c(64))},
        {"kind": "beat", "cycle": 10, "slot": 3, "offset": 0},
        {"kind": "beat", "cycle": 12, "slot": 3, "offset": 32},
    ]}
    engine = m.run_case(case)
    assert engine.status_flags == m.STATUS_UNARMED
    assert tlp_list(engine) == [(3, 0x9020, 32)]
    assert engine.records == []


# Bit buckets, ECO variant rde_eco

def bucket(length, address=0):
    return descriptor(address, length, kind=m.KIND_BIT_BUCKET)


def run_eco(lines, length, slot=7, order=None):
    engine = m.Engine(bit_bucket=True)
    arm_sgl(engine, slot, lines, length)
    beats = list(range(0, length, 32))
    if order is None:
        send_run(engine, slot, 0, len(beats), 10)
    else:
        for i, index in enumerate(order):
            engine.beat(10 + 2 * i, slot, beats[index], beat_data(beats[index]))
    engine.idle()
    check_invariants(engine)
    check_sgl_image(engine, lines, length)
    return engine


def records(engine):
    return [(r.slot, r.status, r.size) for r in engine.records]


def test_bit_bucket_at_start_middle_and_end():
    engine = run_eco([bucket(100), descriptor(0x10080, 200)], 300)
    assert tlp_list(engine) == [(7, 0x10080, 128), (7, 0x10100, 72)]
    assert records(engine) == [(7, m.OK, 200)]

    engine = run_eco([descriptor(0x10000, 100), bucket(50), descriptor(0x20000, 150)], 300)
    assert tlp_list(engine) == [(7, 0x10000, 100), (7, 0x20000, 150)]
    assert records(engine) == [(7, m.OK, 250)]

    engine = run_eco([descriptor(0x10000, 200), bucket(100)], 300)
    assert tlp_list(engine) == [(7, 0x10000, 200)]
    assert records(engine) == [(7, m.OK, 200)]


def test_bit_bucket_is_an_sgl_type_error_in_the_frozen_design():
    lines = [descriptor(0x10000, 100), bucket(50), descriptor(0x20000, 150)]
    engine = m.Engine()
    arm_sgl(engine, 7, lines, 300)
    send_run(engine, 7, 0, 10, 10)
    engine.idle()
    assert tlp_list(engine) == [(7, 0x10000, 100), (7, 0x20000, 150)]
    assert records(engine) == [(7, m.SGL_TYPE, 250)]


def test_eight_byte_bit_bucket_between_two_data_blocks_in_one_beat():
    # The data blocks meet in host memory, and still the bucket keeps them in two TLPs
    lines = [descriptor(0x1000, 40), bucket(8, 0x1028), descriptor(0x1028, 48)]
    engine = run_eco(lines, 96)
    assert [p.size for p in engine.pieces(7, 32, 0)] == [8, 8, 16]
    assert engine.beat_passes == [1, 2, 1]
    assert tlp_list(engine) == [(7, 0x1000, 40), (7, 0x1028, 48)]
    assert records(engine) == [(7, m.OK, 88)]
    assert engine.departures == [(7, 40, True, m.OK), (7, 8, False, m.OK), (7, 48, True, m.OK)]


def test_several_bit_buckets_in_one_beat():
    lines = [descriptor(0x3000, 4), bucket(3), descriptor(0x3100, 5), bucket(1), bucket(6), descriptor(0x3200, 13)]
    engine = run_eco(lines, 32)
    assert engine.beat_passes == [3]
    assert tlp_list(engine) == [(7, 0x3000, 4), (7, 0x3100, 5), (7, 0x3200, 13)]
    assert [(size, written) for _, size, written, _ in engine.departures] == [
        (4, True), (3, False), (5, True), (1, False), (6, False), (13, True)]
    assert records(engine) == [(7, m.OK, 22)]


def test_command_that_is_all_bit_bucket():
    engine = run_eco([bucket(1000, 0x8000)], 1000)
    assert engine.tlps == []
    assert records(engine) == [(7, m.OK, 0)]
    assert len(engine.departures) == 32

    engine = run_eco([bucket(500), bucket(500)], 1000)
    assert engine.tlps == []
    assert records(engine) == [(7, m.OK, 0)]
    assert engine.beat_passes[15] == 1
    assert [size for _, size, _, _ in engine.departures[15:17]] == [20, 12]


def test_bit_buckets_across_page_and_256_byte_host_boundaries():
    # The bucket addresses would cross a page and a 256-byte boundary, and are never used
    lines = [descriptor(0x10F0, 40), bucket(24, 0x1FF0), descriptor(0x2FE0, 64), bucket(300, 0x40F8),
             descriptor(0x5000, 100)]
    engine = run_eco(lines, 528)
    assert tlp_list(engine) == [(7, 0x10F0, 16), (7, 0x1100, 24), (7, 0x2FE0, 32), (7, 0x3000, 32),
                                (7, 0x5000, 100)]
    assert records(engine) == [(7, m.OK, 204)]


def test_bit_bucket_beside_an_error_keeps_the_error_status():
    lines = [descriptor(0x1000, 64), bucket(64), descriptor(0x2000, 64, kind=3), descriptor(0x3000, 64)]
    engine = run_eco(lines[:2] + lines[3:], 192)
    assert records(engine) == [(7, m.OK, 128)]
    engine = m.Engine(bit_bucket=True)
    arm_sgl(engine, 7, lines, 256)
    send_run(engine, 7, 0, 8, 10)
    engine.idle()
    assert tlp_list(engine) == [(7, 0x1000, 64), (7, 0x3000, 64)]
    assert records(engine) == [(7, m.SGL_TYPE, 128)]


def test_prp_commands_are_the_same_in_both_variants():
    results = []
    for bit_bucket in (False, True):
        engine = m.Engine(bit_bucket)
        arm_prp(engine, 3, 3 * 4096, 0x4010, lines=[entries(0x8000, 0x9000)])
        send_run(engine, 3, 0, 384, 10)
        engine.idle()
        results.append((tlp_list(engine), records(engine)))
    assert results[0] == results[1]


def test_random_lists_of_data_blocks_and_bit_buckets():
    import random
    generator = random.Random(9)
    for _ in range(200):
        lines = []
        length = 0
        for index in range(generator.randint(1, 8)):
            size = generator.choice([1, 3, 8, 24, 32, 40, 100, 300])
            if generator.random() < 0.4:
                lines.append(bucket(size, generator.randrange(1 << 20)))
            else:
                lines.append(descriptor(0x100000 * (index + 1) + generator.randrange(4096), size))
            length += size
        beats = (length + 31) // 32
        order = list(range(beats))
        if generator.random() < 0.5:
            generator.shuffle(order)
        engine = run_eco(lines, length, order=order)
        buckets = sum(line >> 64 & 0xFFFF_FFFF for line in lines if line >> 124 == m.KIND_BIT_BUCKET)
        assert records(engine) == [(7, m.OK, length - buckets)]
