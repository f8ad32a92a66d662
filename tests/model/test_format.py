import random

import pytest

import model.link as link
import model.records as records
from model.candidate import candidate_length


def coefficients(cand, chroma422, seed=5):
    rng = random.Random(seed)
    return [rng.randint(-40, 40) for _ in range(candidate_length(cand, chroma422))]


@pytest.mark.parametrize('chroma422', [False, True])
def test_forward_headers_carry_the_format(chroma422):
    for cand in (0, 21, 22, 25):
        words = records.candidate_record(3, 4, 5, cand, 0, 26, coefficients(cand, chroma422),
                                         chroma422)
        assert (words[0] >> 3) & 1 == int(chroma422)
        assert words[0] & 0x7 == 0
    words = records.chosen_modes_record(1, 2, 3, 0, 26, [0] * 6, chroma422)
    assert (words[0] >> 3) & 1 == int(chroma422) and words[0] & 0x7 == 0
    words = records.frame_start_record(0, 0x40, 0, 1, 26, 7, chroma422)
    assert (words[0] >> 3) & 1 == int(chroma422) and words[0] & 0x7 == 0


def test_first_release_vectors_unchanged():
    assert records.frame_start_record(0, 0x40, 0, 1, 26, 7) == [
        0x3004000005A0, 0x000700000000, 0xE0000000662B]
    assert records.chosen_modes_record(9, 0x41, 1, 0, 26, [0x12, 0x1234, 0x5678, 0, 0, 0]) == [
        0x2094100101A0, 0x001212345678, 0x000000000000, 0xE0000000F8B6]


@pytest.mark.parametrize('chroma422, payload', [(False, 43), (True, 86)])
def test_chroma_candidate_framed_by_its_own_header(chroma422, payload):
    words = records.candidate_record(0, 1, 2, 23, 0, 30, coefficients(23, chroma422), chroma422)
    assert records.payload_length(words[0]) == payload
    stream = [records.IDLE_WORD] + words + words
    parsed = records.split_records(stream)
    assert len(parsed) == 2 and all(record.crc_ok for record in parsed)
    assert parsed[0].fields["chroma422"] == int(chroma422)
    assert len(parsed[0].payload) == candidate_length(23, chroma422)


def test_other_format_keeps_a_good_crc():
    words = records.chosen_modes_record(9, 0x41, 1, 0, 26, [0x12, 0x1234, 0x5678, 0, 0, 0])
    flipped = records.other_format(words)
    assert flipped[0] == words[0] | 1 << 3 and flipped[1:-1] == words[1:-1]
    record = records.parse_record(flipped)
    assert record.crc_ok and record.fields["chroma422"] == 1


@pytest.mark.parametrize('count, length, unit', [(288, 98, 106), (320, 109, 117)])
def test_result_record_and_trace_unit_format(count, length, unit):
    costs = [(31 * k) & 0xFFFF for k in range(count)]
    words = records.result_record(0, 5, 6, False, costs)
    assert len(words) == length
    assert (words[0] >> 3) & 1 == int(count == 320)
    record = records.parse_record(words, "return")
    assert record.crc_ok and record.payload == costs
    assert records.payload_length(words[0], "return") == length - 2
    assert len(words) + 8 == unit


FRAMES = 3
PER_FRAME = 6
ALL = [(frame, index) for frame in range(FRAMES) for index in range(PER_FRAME)]


@pytest.mark.parametrize('chroma422', [False, True])
def test_record_of_the_other_format_drops_the_rest_of_its_frame(chroma422):
    config = link.LinkConfig(chroma422=chroma422, tick_limit=400_000)
    events = [link.LinkEvent('other_format', side=link.LEFT, index=40)]
    outcome = link.simulate(link.make_traffic(FRAMES, PER_FRAME), events, config=config)

    # accepted on the link, so no NAK, no resend and no restart
    assert outcome.format_mismatches == 1
    assert outcome.naks == 0 and outcome.replays == 0 and outcome.restarts == 0

    # the rest of the frame is dropped and the later frames are complete
    assert outcome.dropped and outcome.discarded_records > 0
    lost_frame = outcome.dropped[0][0]
    assert {frame for frame, _ in outcome.dropped} == {lost_frame}
    first_lost = min(outcome.dropped)
    assert all(mb < first_lost for mb in outcome.received if mb[0] == lost_frame)
    assert [mb for mb in outcome.received if mb[0] == lost_frame] + outcome.dropped == \
        [mb for mb in ALL if mb[0] == lost_frame]
    assert [mb for mb in ALL if mb[0] > lost_frame] == [mb for mb in outcome.received
                                                        if mb[0] > lost_frame]
