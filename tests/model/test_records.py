import random
import zlib

import pytest

import model.commit
import model.neighbors
import model.records as records
from reference import model_chosen, model_states, random_states


def register_crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def reference_crc16(words):
    return register_crc16((word >> bit) & 1 for word in words for bit in range(47, -1, -1))


def words_of(data):
    return [int.from_bytes(data[i:i + 6], 'big') for i in range(0, len(data), 6)]


def test_reference_crc16_check_value():
    # polynomial 0x1021, initial value 0xFFFF, no reflection, no final xor: "123456789" checks to 0x29B1
    assert register_crc16((byte >> bit) & 1 for byte in b'123456789' for bit in range(7, -1, -1)) == 0x29B1
    assert records.crc16(words_of(b'123456789abc')) == register_crc16(
        (byte >> bit) & 1 for byte in b'123456789abc' for bit in range(7, -1, -1))


def test_crc16_known_lists():
    lists = [[], [0], [0xFFFFFFFFFFFF], words_of(b'123456789abc'), [0x0A5A5A5A5A5A] * 5,
             [0x1234_5678_9ABC, 0xDEF0_1234_5678, 0x8000_0000_0001]]
    for words in lists:
        assert records.crc16(words) == reference_crc16(words), words
    assert records.crc16([]) == 0xFFFF


def test_crc16_random_lists():
    rng = random.Random(3)
    for _ in range(20):
        words = [rng.getrandbits(48) for _ in range(rng.randint(1, 100))]
        assert records.crc16(words) == reference_crc16(words)


def test_crc32_states():
    rng = random.Random(4)
    values = random_states(rng)
    assert records.crc32_states(model_states(values)) == zlib.crc32(bytes(values))


def test_idle_word():
    assert records.IDLE_WORD == 0x0A5A5A5A5A5A


def test_forward_header():
    word = records.header_word(0x1, seq=0x5A, serial=0xC3, address=0x9AB, cand=25, first_in_slice=1, slice_qp=51)
    assert word == (0x1 << 44) | (0x5A << 36) | (0xC3 << 28) | (0x9AB << 16) | (25 << 11) | (1 << 10) | (51 << 4)
    word = records.header_word(0x2, seq=0xFF, serial=0x01, address=3599, cand=0, first_in_slice=0, slice_qp=1)
    assert word == (0x2 << 44) | (0xFF << 36) | (0x01 << 28) | (3599 << 16) | (1 << 4)


def pack(values):
    values = list(values) + [0] * (-len(values) % 3)
    return [((values[i] & 0xFFFF) << 32) | ((values[i + 1] & 0xFFFF) << 16) | (values[i + 2] & 0xFFFF)
            for i in range(0, len(values), 3)]


def check_framing(words, payload):
    assert words[1:-1] == payload
    assert words[-1] == (0xE << 44) | reference_crc16(words[:-1])


@pytest.mark.parametrize('cand, count, chroma422', [(3, 86, False), (24, 43, False), (24, 86, True)])
def test_candidate_record(cand, count, chroma422):
    rng = random.Random(cand)
    coeffs = [rng.randint(-32768, 32767) for _ in range(256 if cand < 22 or chroma422 else 128)]
    coeffs[0], coeffs[-1] = -32768, 32767
    words = records.candidate_record(0x12, 0x34, 417, cand, 1, 30, coeffs, chroma422=chroma422)
    assert len(words) == count + 2
    assert words[0] == ((0x1 << 44) | (0x12 << 36) | (0x34 << 28) | (417 << 16) | (cand << 11) | (1 << 10) | (30 << 4)
                        | int(chroma422) << 3)
    check_framing(words, pack(coeffs))
    assert words[1] >> 32 == 0x8000


def test_chosen_modes_record():
    values = model_chosen(0, 2, [k % 9 for k in range(16)])
    chosen = model.commit.ChosenModes.from_values(values)
    assert list(chosen.values()) == values
    words = records.chosen_modes_record(0x07, 0x08, 81, 0, 26, chosen)
    assert len(words) == 4
    assert words[0] >> 44 == 0x2
    assert (words[0] >> 16) & 0xFFF == 81
    assert words[1] == (values[0] << 32) | (values[1] << 16) | values[2]
    assert words[2] == (values[3] << 32) | (values[4] << 16) | values[5]
    check_framing(words, pack(values))


def test_chosen_modes_values():
    assert model_chosen(2, 3, 1) == [2 | (3 << 2) | (1 << 4), 0, 0, 0, 0, 0]
    chosen = model.commit.ChosenModes.from_values([2 | (3 << 2) | (1 << 4), 0, 0, 0, 0, 0])
    assert (chosen.partition, chosen.chroma_mode, chosen.mode16) == (2, 3, 1)
    chosen = model.commit.ChosenModes.from_values([1, 0x8374, 0, 0, 0, 0])
    assert chosen.partition == 1 and list(chosen.luma_modes)[:4] == [4, 7, 3, 8]


def test_frame_start_record():
    words = records.frame_start_record(0x09, 0x0A, 0, 1, 22, 0xBEEF)
    assert len(words) == 3
    assert words[0] == (0x3 << 44) | (0x09 << 36) | (0x0A << 28) | (1 << 10) | (22 << 4)
    check_framing(words, [0xBEEF << 32])


def test_forward_control_record():
    words = records.control_record(0x33, nak=True, nak_seq=0xA5, epoch=2)
    assert words[0] == (0x4 << 44) | (0x33 << 36) | (1 << 35) | (0xA5 << 27) | (2 << 25)
    check_framing(words, [])
    words = records.control_record(0xFF)
    assert words[0] == (0x4 << 44) | (0xFF << 36)


def test_restart_record():
    words = records.restart_record(3)
    assert words[0] == (0x5 << 44) | (3 << 25)
    check_framing(words, [])


def test_return_control_record():
    words = records.return_control_record((0x11, 1, 0x22), (0x33, 0, 0x44), epoch=1, left_training=2,
                                          right_training=3)
    assert words[0] == ((0x4 << 44) | (0x11 << 36) | (1 << 35) | (0x22 << 27) | (0x33 << 19) | (0x44 << 10)
                        | (1 << 8) | (2 << 6) | (3 << 4))
    check_framing(words, [])


@pytest.mark.parametrize('count, words_expected', [(288, 98), (320, 109)])
def test_result_record(count, words_expected):
    costs = [(7919 * k) & 0xFFFF for k in range(count)]
    words = records.result_record(0x42, 0x99, 1234, True, costs)
    assert len(words) == words_expected
    assert words[0] == (0x1 << 44) | (0x42 << 36) | (0x99 << 28) | (1234 << 16) | (1 << 15) | int(count == 320) << 3
    check_framing(words, pack(costs))
    if count == 320:
        assert words[-2] & 0xFFFF == 0
    words = records.result_record(0x42, 0x99, 1234, False, costs)
    assert (words[0] >> 15) & 1 == 0


def test_digest_record():
    rng = random.Random(8)
    values = random_states(rng)
    chosen_values = model_chosen(0, 1, [rng.randint(0, 8) for _ in range(16)])
    chosen = model.commit.ChosenModes.from_values(chosen_values)
    flags = model.neighbors.StoredFlags(luma_right=5, luma_bottom=9, luma_dc=0, cb_dc=1, cr_dc=1, cb_right=2,
                                        cr_right=1, cb_bottom=3, cr_bottom=0, cbp_luma=11, cbp_chroma=2)
    words = records.digest_record(0x5C, 2047, 0x1357, chosen, flags, model_states(values), drop_count=3)
    assert len(words) == 8
    assert words[0] == (0xD << 44) | (0x5C << 28) | (2047 << 16) | 0x1357
    assert words[1] == ((chosen_values[0] & 0xFF) << 40) | flags.pack()
    assert flags.pack() < 1 << 40
    assert words[2] == (zlib.crc32(bytes(values)) << 16) | 3
    v1, v2, v3, v4 = chosen_values[1:5]
    assert words[3] == (v1 << 32) | (v2 << 16) | v3
    assert words[4] == v4 << 32
    assert words[5:] == [0, 0, 0]
    words = records.digest_record(0x5C, 2047, 0x1357, chosen, flags, model_states(values), drop_count=70000)
    assert words[2] & 0xFFFF == 0xFFFF


def test_stored_flags_pack_round_trip():
    flags = model.neighbors.StoredFlags(luma_right=5, luma_bottom=9, luma_dc=1, cb_dc=0, cr_dc=1, cb_right=15,
                                        cr_right=8, cb_bottom=3, cr_bottom=1, cbp_luma=6, cbp_chroma=1)
    assert model.neighbors.StoredFlags.unpack(flags.pack()) == flags


def test_trace_bytes():
    words = [0x0123456789AB, 0xFEDCBA987654]
    assert bytes(records.trace_bytes(words)) == bytes.fromhex('0123456789abfedcba987654')


def test_parse_detects_corruption():
    words = records.result_record(1, 2, 3, False, list(range(288)))
    record = records.parse_record(words, 'return')
    assert record.crc_ok and record.type == 0x1 and list(record.payload)[:5] == [0, 1, 2, 3, 4]
    for index, bit in ((0, 20), (50, 40), (len(words) - 1, 3)):
        bad = list(words)
        bad[index] ^= 1 << bit
        assert not records.parse_record(bad, 'return').crc_ok
