import copy
import zlib

import numpy
import pytest

import model.cabac
import model.tables
from reference import DENSE_COUNT, states_list

WORDS_AFTER_HEADER = 12452


def test_transitions_follow_formula(tables, formula):
    assert list(tables.next_mps) == formula.next_mps
    assert list(tables.next_lps) == formula.next_lps


def test_costs_follow_formula(tables, formula):
    assert list(tables.cost_mps)[:63] == formula.cost_mps[:63]
    assert list(tables.cost_lps)[:63] == formula.cost_lps[:63]
    assert all(0 <= value < 4096 for value in list(tables.cost_mps) + list(tables.cost_lps))


def test_hand_computed_entries(tables):
    # p(12) gives 9.502 before rounding, p(5) gives 3.505
    assert tables.next_lps[0] == 0
    assert tables.next_lps[1] == 0
    assert tables.next_lps[5] == 4
    assert tables.next_lps[12] == 10
    assert tables.next_lps[20] == 16
    assert tables.next_lps[62] == 38
    assert tables.cost_mps[0] == 256 and tables.cost_lps[0] == 256
    assert tables.cost_lps[2] == 294
    assert tables.cost_mps[20] == 72 and tables.cost_lps[20] == 641
    assert tables.cost_mps[62] == 7 and tables.cost_lps[62] == 1449


def test_mps_transition_and_last_entry(tables):
    assert [tables.next_mps[sigma] for sigma in range(63)] == [min(sigma + 1, 62) for sigma in range(63)]
    assert tables.next_mps[62] == 62
    assert tables.next_mps[63] == tables.next_mps[62]
    assert tables.next_lps[63] == tables.next_lps[62]


def test_initialization_fits_linear_model(tables):
    init = numpy.array(tables.init, dtype=numpy.int64)
    assert init.shape == (52, DENSE_COUNT)
    assert (init >= 0).all() and (init < 128).all()
    assert ((init & 63) <= 62).all()

    # every context must be explained by one (m, n) pair in the generator's ranges
    qp = numpy.arange(52)
    m = numpy.arange(-40, 41)[:, None, None]
    n = numpy.arange(0, 128)[None, :, None]
    pre = numpy.clip(((m * qp[None, None, :]) >> 4) + n, 1, 126)
    states = numpy.where(pre <= 63, 63 - pre, (pre - 64) | 64)
    for context in range(DENSE_COUNT):
        match = (states == init[:, context][None, None, :]).all(axis=2)
        assert match.any(), f'dense context {context} fits no (m, n)'


def test_states_from_init(tables):
    for qp in (0, 26, 51):
        states = model.cabac.ContextStates.from_init(tables, qp)
        assert states_list(states) == list(tables.init[qp])


def test_generate_is_deterministic(tables):
    again = model.tables.generate()
    assert [list(row) for row in again.init] == [list(row) for row in tables.init]


def read_words(path):
    words = []
    for line in open(path):
        text = line.strip()
        if text and not text.startswith('#'):
            assert len(text) == 8
            words.append(int(text, 16))
    return words


def write_words(path, words):
    with open(path, 'w') as handle:
        handle.write('# edited copy\n')
        for word in words:
            handle.write(f'{word:08x}\n')


def test_table_file_layout(tables, tmp_path):
    path = tmp_path / 'tables.hex'
    model.tables.write_table_file(tables, str(path))
    words = read_words(path)
    assert words[0] == 0x47435442
    assert words[1] == 0x00000001
    assert words[2] == WORDS_AFTER_HEADER
    assert len(words) == 3 + WORDS_AFTER_HEADER + 1
    data = words[3:-1]
    crc = zlib.crc32(b''.join(word.to_bytes(4, 'big') for word in data))
    assert words[-1] == crc
    for sigma in range(64):
        assert data[sigma] == (tables.next_mps[sigma] << 8) | tables.next_lps[sigma]
        assert data[64 + sigma] == (tables.cost_lps[sigma] << 16) | tables.cost_mps[sigma]
    assert data[128 + 0 * 237 + 0] == tables.init[0][0]
    assert data[128 + 30 * 237 + 100] == tables.init[30][100]
    assert data[128 + 51 * 237 + 236] == tables.init[51][236]


def test_table_file_round_trip(tables, tmp_path):
    path = tmp_path / 'tables.hex'
    model.tables.write_table_file(tables, str(path))
    back = model.tables.read_table_file(str(path))
    for name in ('next_mps', 'next_lps', 'cost_mps', 'cost_lps'):
        assert list(getattr(back, name)) == list(getattr(tables, name))
    assert [list(row) for row in back.init] == [list(row) for row in tables.init]


def test_table_file_round_trip_keeps_edits(tables, tmp_path):
    edited = copy.deepcopy(tables)
    edited.cost_lps[7] = 4095
    edited.init[13][200] = 0x45
    path = tmp_path / 'tables.hex'
    model.tables.write_table_file(edited, str(path))
    back = model.tables.read_table_file(str(path))
    assert back.cost_lps[7] == 4095
    assert back.init[13][200] == 0x45


def corrupted(tables, tmp_path, edit):
    path = tmp_path / 'tables.hex'
    model.tables.write_table_file(tables, str(path))
    words = read_words(path)
    edit(words)
    bad = tmp_path / 'bad.hex'
    write_words(bad, words)
    return str(bad)


def test_read_rejects_bad_magic(tables, tmp_path):
    def edit(words):
        words[0] = 0x47435443
    with pytest.raises(ValueError):
        model.tables.read_table_file(corrupted(tables, tmp_path, edit))


def test_read_rejects_bad_count(tables, tmp_path):
    def edit(words):
        words[2] = WORDS_AFTER_HEADER - 1
    with pytest.raises(ValueError):
        model.tables.read_table_file(corrupted(tables, tmp_path, edit))


def test_read_rejects_bad_crc(tables, tmp_path):
    def edit(words):
        words[3 + 128 + 1000] ^= 0x01
    with pytest.raises(ValueError):
        model.tables.read_table_file(corrupted(tables, tmp_path, edit))


def test_read_rejects_bad_crc_word(tables, tmp_path):
    def edit(words):
        words[-1] ^= 0x80000000
    with pytest.raises(ValueError):
        model.tables.read_table_file(corrupted(tables, tmp_path, edit))


def test_read_accepts_rewritten_file(tables, tmp_path):
    path = corrupted(tables, tmp_path, lambda words: None)
    back = model.tables.read_table_file(path)
    assert list(back.cost_mps) == list(tables.cost_mps)
