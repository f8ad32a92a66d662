import random
from dataclasses import dataclass, field

from model.candidate import NUM_CANDIDATES, candidate_length
from model.records import payload_words

LEFT = 0
RIGHT = 1
SIDES = (LEFT, RIGHT)

TICKS_PER_MICROSECOND = 120


@dataclass
class LinkConfig:
    """Times in 120 MHz word clocks (ticks)."""
    chroma422: bool = False
    slots: int = 4
    window: int = 64
    forward_latency: int = 24
    return_latency: int = 24
    return_word_ticks: int = 8
    replay_timeout: int = 64 * TICKS_PER_MICROSECOND
    control_interval: int = 2 * TICKS_PER_MICROSECOND
    stop_delay: int = 48
    partner_period: int = 1667
    loss_detect: int = 1 * TICKS_PER_MICROSECOND
    restart_ticks: int = 20 * TICKS_PER_MICROSECOND
    process_ticks: int = 1440
    obey_stop: bool = True
    tick_limit: int = 10_000_000


@dataclass
class LinkEvent:
    """One injected event.

    kind and its fields:
      crc_error        side, index: the index-th sequenced record sent on that side arrives corrupt
      other_format     side, index: the index-th sequenced record sent on that side, and every
                       resend of it, carries the other chroma format
      return_crc_error index: the index-th result record sent on the return link arrives corrupt
      lost_control     side ('return' or 'forward'), index: that control record is lost
      lost_nak         side ('return' or 'forward'), index: the control record carrying that NAK is lost
      stall            tick, duration: the core starts no macroblock
      stop             tick, duration: stop held high
      reload           tick, duration: partner reload, its clocks absent for duration
      core_reset       tick, duration
      tx_reset         tick, duration
    """
    kind: str
    tick: int = 0
    duration: int = 0
    side: object = LEFT
    index: int = 0


@dataclass
class LinkMacroblock:
    frame: int
    index: int
    process_ticks: int = None


@dataclass
class LinkOutcome:
    completed: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    skipped: list = field(default_factory=list)
    received: list = field(default_factory=list)
    discarded_results: int = 0
    stop_ticks: int = 0
    naks: int = 0
    replays: int = 0
    restarts: int = 0
    format_mismatches: int = 0
    discarded_records: int = 0
    ticks: int = 0


@dataclass
class _Record:
    kind: str
    words: int
    serial: int = None
    frame: int = None
    cand: int = None
    seq: int = None
    payload: object = None
    chroma422: bool = False


class _Sender:
    """Go-back-N sender with a replay buffer."""

    def __init__(self, window, timeout):
        self.window = window
        self.timeout = timeout
        self.reset()

    def reset(self):
        self.next_seq = 0
        self.buffer = []
        self.index = 0
        self.pending = []
        self.control = []
        self.busy_until = 0
        self.progress_tick = 0

    def acknowledge(self, seq, now):
        if self.buffer and self.buffer[0].seq <= seq:
            removed = 0
            while self.buffer and self.buffer[0].seq <= seq:
                self.buffer.pop(0)
                removed += 1
            self.index = max(0, self.index - removed)
            self.progress_tick = now

    def negative(self, seq, now):
        self.acknowledge(seq - 1, now)
        if self.buffer and self.buffer[0].seq == seq:
            self.index = 0
            self.progress_tick = now

    def next(self, now, can_begin_new=True):
        if self.control:
            return self.control.pop(0), False
        if self.buffer and now - self.progress_tick >= self.timeout:
            self.index = 0
            self.progress_tick = now
        if self.index < len(self.buffer):
            record = self.buffer[self.index]
            self.index += 1
            return record, True
        if self.pending and len(self.buffer) < self.window:
            record = self.pending.pop(0)
            record.seq = self.next_seq
            self.next_seq += 1
            self.buffer.append(record)
            self.index += 1
            if len(self.buffer) == 1:
                self.progress_tick = now
            return record, False
        return None, False


class _Receiver:
    """Receiver with an expected sequence number, one NAK until repaired, cumulative ACK."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.expected = 0
        self.nak_sent = False
        self.nak_raised = False

    def receive(self, record, corrupt, in_window=True):
        """Returns (accepted, NAK raised by this record)."""
        if not corrupt and record.seq < self.expected:
            return False, False
        if not corrupt and record.seq == self.expected and not in_window:
            # the expected record arrived intact, so the NAK is armed again
            self.nak_sent = True
            self.nak_raised = True
            return False, True
        if corrupt or record.seq != self.expected:
            if self.nak_sent:
                return False, False
            self.nak_sent = True
            self.nak_raised = True
            return False, True
        self.expected += 1
        self.nak_sent = False
        return True, False

    def status(self):
        """(cumulative ACK, NAK flag, NAK sequence); the NAK flag is sent once."""
        nak = self.nak_raised
        self.nak_raised = False
        return self.expected - 1, nak, self.expected


class LinkSimulation:
    def __init__(self, frames, events=(), config=None, seed=0, error_rate=0.0):
        self.config = config or LinkConfig()
        self.frames = [list(frame) for frame in frames]
        self.events = list(events)
        self.rng = random.Random(seed)
        self.error_rate = error_rate
        self.outcome = LinkOutcome()

        config = self.config
        self.senders = [_Sender(config.window, config.replay_timeout) for _ in SIDES]
        self.receivers = [_Receiver() for _ in SIDES]
        self.return_sender = _Sender(config.window, config.replay_timeout)
        self.return_receiver = _Receiver()
        self.forward_wire = [[] for _ in SIDES]
        self.return_wire = []

        self.sent_counts = [0, 0]
        self.return_sent = 0
        self.control_sent = {"return": 0, "forward": 0}
        self.naks_sent = {"return": 0, "forward": 0}

        self.order = [(frame_index, mb) for frame_index, frame in enumerate(self.frames)
                      for mb in frame]
        self.next_mb = 0
        self.last_begin = None
        self.side_words = [0, 0]

        self.slots = {}
        self.slot_next = 0
        self.side_queues = [[], []]
        self.processing = None
        self.stop = False
        self.stop_history = []
        self.link_down_until = -1
        self.core_down_until = -1
        self.restart_pending = None
        self.partner_control_tick = 0
        self.estimator_control_tick = 0
        self.state = {}
        self.resume_serial = 0
        self.first_fresh_serial = 0
        self.discarding = False

    # partner

    def _mb_records(self, serial, frame_index):
        config = self.config
        records = []
        for cand in range(NUM_CANDIDATES):
            words = payload_words(candidate_length(cand, config.chroma422)) + 2
            records.append(_Record("candidate", words, serial, frame_index, cand,
                                   chroma422=config.chroma422))
        records.append(_Record("chosen", 4, serial, frame_index, chroma422=config.chroma422))
        return records

    def _partner_begin(self, now):
        if self.next_mb >= len(self.order):
            return
        if self.last_begin is not None and now - self.last_begin < self.config.partner_period:
            return
        if self.config.obey_stop and self._stop_seen(now):
            return
        frame_index, mb = self.order[self.next_mb]
        serial = self.next_mb
        if mb.index == 0 or serial == self.resume_serial:
            for side in SIDES:
                self.senders[side].pending.append(_Record("frame_start", 3, serial, frame_index,
                                                          chroma422=self.config.chroma422))
                self.side_words[side] += 3
        for record in self._mb_records(serial, frame_index):
            side = LEFT if self.side_words[LEFT] <= self.side_words[RIGHT] else RIGHT
            self.senders[side].pending.append(record)
            self.side_words[side] += record.words
        self.state.setdefault(serial, "begun")
        self.next_mb += 1
        self.last_begin = now

    def _stop_seen(self, now):
        seen = now - self.config.stop_delay
        level = False
        for tick, value in self.stop_history:
            if tick <= seen:
                level = value
            else:
                break
        return level

    # estimator

    def _highest_slot(self):
        oldest = min(self.slots) if self.slots else self.slot_next
        return oldest + self.config.slots - 1

    def _update_stop(self, now):
        free = self.config.slots - len(self.slots)
        forced = any(event.kind == "stop" and event.tick <= now < event.tick + event.duration
                     for event in self.events)
        if forced or free <= 1:
            level = True
        elif free >= 2:
            level = False
        else:
            level = self.stop
        if level != self.stop or not self.stop_history:
            self.stop = level
            self.stop_history.append((now, level))
        if self.stop:
            self.outcome.stop_ticks += 1

    def _format_mismatch(self, record):
        """Drops every incomplete macroblock and discards up to a frame start of the format."""
        self.outcome.format_mismatches += 1
        for serial in sorted(self.slots):
            if not self._complete(serial):
                self._drop(serial)
                del self.slots[serial]
        if record.kind != "frame_start":
            self._drop(record.serial)
            self.slot_next = max(self.slot_next, record.serial + 1)
        self.discarding = True

    def _drop(self, serial):
        if self.state.get(serial) not in ("dropped", "completed"):
            frame_index, mb = self.order[serial]
            self.outcome.dropped.append((mb.frame, mb.index))
            self.state[serial] = "dropped"

    def _dispatch(self, now):
        queues = self.side_queues
        while True:
            progress = False
            for side in SIDES:
                queue = queues[side]
                if queue and queue[0].chroma422 != self.config.chroma422:
                    self._format_mismatch(queue.pop(0))
                    progress = True
                elif queue and queue[0].kind != "frame_start" and self.discarding:
                    record = queue.pop(0)
                    self.outcome.discarded_records += 1
                    if record.serial not in self.slots:
                        self._drop(record.serial)
                    self.slot_next = max(self.slot_next, record.serial + 1)
                    progress = True
                elif queue and queue[0].kind != "frame_start":
                    record = queue.pop(0)
                    slot = self.slots.setdefault(record.serial, {"mask": set(), "chosen": False})
                    self.slot_next = max(self.slot_next, record.serial + 1)
                    if record.kind == "chosen":
                        slot["chosen"] = True
                    else:
                        slot["mask"].add(record.cand)
                    progress = True
            if queues[LEFT] and queues[RIGHT] and queues[LEFT][0].kind == "frame_start" \
                    and queues[RIGHT][0].kind == "frame_start":
                left, right = queues[LEFT][0], queues[RIGHT][0]
                if left.frame == right.frame:
                    queues[LEFT].pop(0)
                    queues[RIGHT].pop(0)
                    self.discarding = False
                else:
                    older = LEFT if left.frame < right.frame else RIGHT
                    queues[older].pop(0)
                    while queues[older] and queues[older][0].kind != "frame_start":
                        queues[older].pop(0)
                progress = True
            if not progress:
                return

    def _complete(self, serial):
        slot = self.slots.get(serial)
        return slot is not None and slot["chosen"] and len(slot["mask"]) == NUM_CANDIDATES

    def _process(self, now):
        if now < self.core_down_until:
            return
        if self.processing is not None:
            serial, finish = self.processing
            if now < finish:
                return
            self.processing = None
            self.slots.pop(serial, None)
            frame_index, mb = self.order[serial]
            self.outcome.completed.append((mb.frame, mb.index))
            self.state[serial] = "completed"
            if serial < self.first_fresh_serial:
                self.outcome.discarded_results += 1
            else:
                self.return_sender.pending.append(_Record("result", self._result_words(), serial,
                                                          frame_index))
        stalled = any(event.kind == "stall" and event.tick <= now < event.tick + event.duration
                      for event in self.events)
        if stalled or self.processing is not None:
            return
        if not self.slots:
            return
        serial = min(self.slots)
        if self._complete(serial):
            mb = self.order[serial][1]
            ticks = mb.process_ticks if mb.process_ticks is not None else self.config.process_ticks
            self.processing = (serial, now + ticks)

    def _result_words(self):
        return payload_words(320 if self.config.chroma422 else 288) + 2

    # restart

    def _restart(self, now, cause, outage_end):
        self.outcome.restarts += 1
        lost_core = cause == "core_reset"
        for serial in sorted(self.slots):
            if lost_core or not self._complete(serial):
                if self.processing is not None and self.processing[0] == serial and not lost_core:
                    continue
                frame_index, mb = self.order[serial]
                self.outcome.dropped.append((mb.frame, mb.index))
                self.state[serial] = "dropped"
                del self.slots[serial]
        if lost_core and self.processing is not None:
            self.processing = None

        # results not yet acknowledged are discarded, later results of old macroblocks too
        self.outcome.discarded_results += len(self.return_sender.buffer) + len(self.return_sender.pending)
        for record in self.return_sender.buffer + self.return_sender.pending:
            self.state[record.serial] = "completed"
        self.return_sender.reset()
        self.return_receiver.reset()
        for side in SIDES:
            self.senders[side].reset()
            self.receivers[side].reset()
            self.forward_wire[side] = []
            self.side_queues[side] = []
        self.return_wire = []
        self.side_words = [0, 0]
        self.discarding = False

        resume = outage_end + self.config.restart_ticks
        self.link_down_until = resume
        if self.next_mb < len(self.order) and self.next_mb > 0:
            current_frame = self.order[self.next_mb - 1][0]
            skip_to = self.next_mb
            while skip_to < len(self.order) and self.order[skip_to][0] == current_frame:
                skip_to += 1
            for serial in range(self.next_mb, skip_to):
                mb = self.order[serial][1]
                self.outcome.skipped.append((mb.frame, mb.index))
                self.state[serial] = "skipped"
            self.next_mb = skip_to
        self.resume_serial = self.next_mb
        self.first_fresh_serial = self.next_mb
        self.last_begin = None
        self.slot_next = self.next_mb
        self.stop_history.append((now, False))
        self.stop = False

    def _events_at(self, now):
        for event in self.events:
            if event.kind in ("reload", "core_reset", "tx_reset") and event.tick == now:
                end = now + event.duration
                if event.kind == "reload":
                    self.restart_pending = (now + self.config.loss_detect, event.kind, end)
                else:
                    if event.kind == "core_reset":
                        self.core_down_until = end
                    self.restart_pending = (now, event.kind, end)
                self.link_down_until = max(self.link_down_until, end + self.config.restart_ticks)
        if self.restart_pending and self.restart_pending[0] == now:
            _, cause, end = self.restart_pending
            self.restart_pending = None
            self._restart(now, cause, end)

    # main loop

    def _format_forward(self, side, record):
        index = self.sent_counts[side]
        if any(event.kind == "other_format" and event.side == side and event.index == index
               for event in self.events):
            record.chroma422 = not record.chroma422

    def _corrupt_forward(self, side, record):
        index = self.sent_counts[side]
        self.sent_counts[side] += 1
        for event in self.events:
            if event.kind == "crc_error" and event.side == side and event.index == index:
                return True
        return self.error_rate > 0 and self.rng.random() < self.error_rate

    def _corrupt_return(self):
        index = self.return_sent
        self.return_sent += 1
        for event in self.events:
            if event.kind == "return_crc_error" and event.index == index:
                return True
        return self.error_rate > 0 and self.rng.random() < self.error_rate

    def _control_lost(self, direction, carries_nak):
        index = self.control_sent[direction]
        self.control_sent[direction] += 1
        lost = any(event.kind == "lost_control" and event.side == direction and event.index == index
                   for event in self.events)
        if carries_nak:
            index = self.naks_sent[direction]
            self.naks_sent[direction] += 1
            lost = lost or any(event.kind == "lost_nak" and event.side == direction
                               and event.index == index for event in self.events)
        return lost

    def step(self, now):
        config = self.config
        self._events_at(now)
        link_up = now >= self.link_down_until and self.restart_pending is None

        # partner transmit
        if link_up:
            self._partner_begin(now)
            if now - self.partner_control_tick >= config.control_interval or self.return_receiver.nak_raised:
                side = LEFT if (now // config.control_interval) % 2 == 0 else RIGHT
                self.senders[side].control.append(
                    _Record("control", 2, payload=self.return_receiver.status()))
                self.partner_control_tick = now
            for side in SIDES:
                sender = self.senders[side]
                if now < sender.busy_until:
                    continue
                record, replay = sender.next(now)
                if record is None:
                    continue
                sender.busy_until = now + record.words
                arrival = now + record.words + config.forward_latency
                if record.kind == "control":
                    lost = self._control_lost("forward", record.payload[1])
                    self.forward_wire[side].append((arrival, record, lost))
                else:
                    if replay:
                        self.outcome.replays += 1
                    else:
                        self._format_forward(side, record)
                    corrupt = self._corrupt_forward(side, record)
                    self.forward_wire[side].append((arrival, _Record(**record.__dict__), corrupt))

        # estimator receive
        for side in SIDES:
            wire = self.forward_wire[side]
            while wire and wire[0][0] <= now:
                _, record, bad = wire.pop(0)
                if not link_up:
                    continue
                if record.kind == "control":
                    if not bad:
                        acked, nak, nak_seq = record.payload
                        if nak:
                            self.return_sender.negative(nak_seq, now)
                        else:
                            self.return_sender.acknowledge(acked, now)
                    continue
                in_window = record.kind == "frame_start" or record.serial <= self._highest_slot()
                accepted, raised = self.receivers[side].receive(record, bad, in_window)
                if accepted:
                    self.side_queues[side].append(record)
                self.outcome.naks += raised

        self._dispatch(now)
        self._process(now)
        self._update_stop(now)

        # return transmit
        sender = self.return_sender
        if link_up and now >= sender.busy_until:
            raised = any(receiver.nak_raised for receiver in self.receivers)
            if raised or now - self.estimator_control_tick >= config.control_interval:
                status = [receiver.status() for receiver in self.receivers]
                sender.control.append(_Record("control", 2, payload=status))
                self.estimator_control_tick = now
            record, replay = sender.next(now)
            if record is not None:
                sender.busy_until = now + record.words * config.return_word_ticks
                arrival = sender.busy_until + config.return_latency
                if record.kind == "control":
                    carries_nak = any(status[1] for status in record.payload)
                    self.return_wire.append((arrival, record, self._control_lost("return", carries_nak)))
                else:
                    if replay:
                        self.outcome.replays += 1
                    self.return_wire.append((arrival, _Record(**record.__dict__), self._corrupt_return()))

        # partner receive
        while self.return_wire and self.return_wire[0][0] <= now:
            _, record, bad = self.return_wire.pop(0)
            if not link_up:
                continue
            if record.kind == "control":
                if bad:
                    continue
                for side in SIDES:
                    acked, nak, nak_seq = record.payload[side]
                    if nak:
                        self.senders[side].negative(nak_seq, now)
                    else:
                        self.senders[side].acknowledge(acked, now)
                continue
            accepted, raised = self.return_receiver.receive(record, bad)
            if accepted:
                frame_index, mb = self.order[record.serial]
                self.outcome.received.append((mb.frame, mb.index))
            self.outcome.naks += raised

    def finished(self):
        if self.next_mb < len(self.order) or self.processing is not None:
            return False
        if any(sender.buffer or sender.pending for sender in self.senders):
            return False
        if self.return_sender.buffer or self.return_sender.pending or self.return_wire:
            return False
        if self.restart_pending is not None:
            return False
        return all(self.state.get(serial) in ("completed", "dropped", "skipped")
                   for serial in range(len(self.order)))

    def run(self):
        now = 0
        while now < self.config.tick_limit:
            self.step(now)
            if self.finished() and now >= self.link_down_until:
                break
            now += 1
        else:
            raise RuntimeError("link simulation did not finish within the tick limit")
        self.outcome.ticks = now
        return self.outcome


def make_traffic(frame_count, macroblocks_per_frame, process_ticks=None):
    return [[LinkMacroblock(frame, index, process_ticks) for index in range(macroblocks_per_frame)]
            for frame in range(frame_count)]


def simulate(frames, events=(), config=None, seed=0, error_rate=0.0):
    """Runs the partner, both forward sides, the dispatcher and the return link to the end."""
    return LinkSimulation(frames, events, config, seed, error_rate).run()
