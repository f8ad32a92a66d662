import pytest

import model.link as link

FRAMES = 3
PER_FRAME = 6
ALL = [(frame, index) for frame in range(FRAMES) for index in range(PER_FRAME)]


def run(events):
    config = link.LinkConfig(tick_limit=400_000)
    return link.simulate(link.make_traffic(FRAMES, PER_FRAME), events, config=config)


def test_clean_run():
    outcome = run([])
    assert outcome.completed == ALL
    assert outcome.received == ALL
    assert outcome.dropped == [] and outcome.skipped == []
    assert outcome.naks == 0 and outcome.restarts == 0


@pytest.mark.parametrize('side, index', [(link.LEFT, 0), (link.LEFT, 7), (link.RIGHT, 20)])
def test_forward_crc_error_is_repaired(side, index):
    outcome = run([link.LinkEvent('crc_error', side=side, index=index)])
    assert outcome.completed == ALL
    assert outcome.received == ALL
    assert outcome.dropped == [] and outcome.skipped == []

    # one NAK per error, none repeated while the replay is on its way
    assert outcome.naks == 1 and outcome.replays >= 1
    assert outcome.restarts == 0


def test_return_crc_error_is_repaired():
    outcome = run([link.LinkEvent('return_crc_error', index=3)])
    assert outcome.completed == ALL
    assert outcome.received == ALL
    assert outcome.naks == 1 and outcome.replays >= 1
    assert outcome.restarts == 0


def test_two_errors_on_both_sides():
    outcome = run([link.LinkEvent('crc_error', side=link.LEFT, index=4),
                   link.LinkEvent('crc_error', side=link.RIGHT, index=4),
                   link.LinkEvent('crc_error', side=link.LEFT, index=30)])
    assert outcome.completed == ALL
    assert outcome.received == ALL
    assert outcome.naks == 3
    assert outcome.restarts == 0


@pytest.mark.parametrize('tick', [2000, 12000])
def test_partner_reload(tick):
    # the partner begins a macroblock every 1667 ticks and one macroblock takes over 1100 ticks per side,
    # so the reload lands while a macroblock is incomplete
    outcome = run([link.LinkEvent('reload', tick=tick, duration=2000)])
    assert outcome.restarts == 1
    assert sorted(outcome.completed + outcome.dropped + outcome.skipped) == ALL
    assert len(set(outcome.completed + outcome.dropped + outcome.skipped)) == len(ALL)
    assert outcome.dropped, 'no incomplete macroblock was dropped'

    # everything lost belongs to the frame in progress, and the next frame resumes in full
    lost_frame = min(outcome.dropped)[0]
    assert {frame for frame, _ in outcome.dropped + outcome.skipped} == {lost_frame}
    first_lost = min(outcome.dropped + outcome.skipped)
    assert all(mb < first_lost for mb in outcome.completed if mb[0] == lost_frame)
    assert [mb for mb in ALL if mb[0] > lost_frame] == [mb for mb in outcome.received if mb[0] > lost_frame]

    # results not acknowledged before the restart are discarded and counted
    assert set(outcome.received) <= set(outcome.completed)
    assert len(outcome.completed) - len(outcome.received) == outcome.discarded_results
    assert outcome.received == sorted(outcome.received)
