import zlib
from dataclasses import dataclass, field

from model.candidate import candidate_length

WORD_BITS = 48
WORD_MASK = (1 << WORD_BITS) - 1

TYPE_IDLE = 0x0
TYPE_CANDIDATE = 0x1
TYPE_RESULT = 0x1
TYPE_CHOSEN = 0x2
TYPE_FRAME_START = 0x3
TYPE_CONTROL = 0x4
TYPE_RESTART = 0x5
TYPE_DIGEST = 0xD
TYPE_TRAILER = 0xE
TYPE_TRAINING = 0xF

IDLE_WORD = 0x0A5A5A5A5A5A
FORWARD_TYPES = (TYPE_CANDIDATE, TYPE_CHOSEN, TYPE_FRAME_START, TYPE_CONTROL, TYPE_RESTART)
RETURN_TYPES = (TYPE_RESULT, TYPE_CONTROL, TYPE_RESTART)
SEQUENCED_TYPES = (TYPE_CANDIDATE, TYPE_CHOSEN, TYPE_FRAME_START)

# chroma format in [3] of sequenced forward headers and of result headers, 1 for 4:2:2
FORMAT_BIT = 3


def crc16(words):
    """CRC-16 0x1021, initial 0xFFFF, over 48-bit words, bit 47 first."""
    crc = 0xFFFF
    for word in words:
        for shift in range(40, -8, -8):
            crc ^= ((word >> shift) & 0xFF) << 8
            for _ in range(8):
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def crc32_states(states):
    """CRC-32 (zlib) of the 237 states, dense order, one byte {0, valMPS, sigma} each."""
    values = states.values if hasattr(states, "values") else list(states)
    if len(values) != 237:
        raise ValueError("237 states expected")
    return zlib.crc32(bytes(values)) & 0xFFFFFFFF


# payload values

def pack_values(values):
    words = []
    for start in range(0, len(values), 3):
        group = [value & 0xFFFF for value in values[start:start + 3]]
        group += [0] * (3 - len(group))
        words.append(group[0] << 32 | group[1] << 16 | group[2])
    return words


def unpack_values(words, count, signed=False):
    values = []
    for word in words:
        values += [(word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF]
    if len(values) < count:
        raise ValueError("payload too short")
    values = values[:count]
    if signed:
        values = [value - 0x10000 if value & 0x8000 else value for value in values]
    return values


def payload_words(count):
    return (count + 2) // 3


# headers

def header_word(record_type, seq=0, serial=0, address=0, cand=0, first_in_slice=0, slice_qp=0,
                chroma422=False):
    _check_field("sequence", seq, 8)
    _check_field("serial", serial, 8)
    _check_field("address", address, 12)
    _check_field("candidate", cand, 5)
    _check_field("slice_qp", slice_qp, 6)
    return (record_type << 44 | seq << 36 | serial << 28 | address << 16 | cand << 11
            | int(bool(first_in_slice)) << 10 | slice_qp << 4 | int(bool(chroma422)) << FORMAT_BIT)


def header_format(header):
    return (header >> FORMAT_BIT) & 1


def other_format(words):
    """The same record with its format bit inverted and its trailer recomputed."""
    words = [words[0] ^ (1 << FORMAT_BIT)] + list(words[1:-1])
    return words + [trailer_word(crc16(words))]


def _check_field(name, value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit {width} bits")


def trailer_word(crc):
    return TYPE_TRAILER << 44 | crc


def frame(header, payload=()):
    words = [header] + list(payload)
    return words + [trailer_word(crc16(words))]


# forward records

def candidate_record(seq, serial, address, cand, first_in_slice, slice_qp, coeffs, chroma422=False):
    if len(coeffs) != candidate_length(cand, chroma422):
        raise ValueError(f"candidate {cand} length {len(coeffs)}")
    header = header_word(TYPE_CANDIDATE, seq, serial, address, cand, first_in_slice, slice_qp,
                         chroma422)
    return frame(header, pack_values(coeffs))


def chosen_modes_record(seq, serial, address, first_in_slice, slice_qp, chosen, chroma422=False):
    values = chosen.values() if hasattr(chosen, "values") else list(chosen)
    header = header_word(TYPE_CHOSEN, seq, serial, address, 0, first_in_slice, slice_qp, chroma422)
    return frame(header, pack_values(values))


def frame_start_record(seq, serial, address, first_in_slice, slice_qp, frame_number,
                       chroma422=False):
    _check_field("frame number", frame_number, 16)
    header = header_word(TYPE_FRAME_START, seq, serial, address, 0, first_in_slice, slice_qp,
                         chroma422)
    return frame(header, [frame_number << 32])


def control_record(ack_seq, nak=False, nak_seq=0, epoch=0):
    """Forward link control record, the partner's ACK/NAK of the return link."""
    _check_field("ack", ack_seq, 8)
    _check_field("nak sequence", nak_seq, 8)
    _check_field("epoch", epoch, 2)
    header = (TYPE_CONTROL << 44 | ack_seq << 36 | int(bool(nak)) << 35 | nak_seq << 27
              | epoch << 25)
    return frame(header)


def restart_record(epoch):
    _check_field("epoch", epoch, 2)
    return frame(TYPE_RESTART << 44 | epoch << 25)


# return records

def result_record(seq, serial, address, saturated, costs):
    """The format bit follows the cost count, 320 for 4:2:2."""
    for cost in costs:
        _check_field("cost", cost, 16)
    _check_field("sequence", seq, 8)
    _check_field("serial", serial, 8)
    _check_field("address", address, 12)
    header = (TYPE_RESULT << 44 | seq << 36 | serial << 28 | address << 16
              | int(bool(saturated)) << 15 | int(len(costs) == 320) << FORMAT_BIT)
    return frame(header, pack_values(costs))


def return_control_record(left, right, epoch=0, left_training=3, right_training=3):
    """left and right are (ack_seq, nak, nak_seq) of the two forward sides."""
    for name, value in (("ack", left[0]), ("nak sequence", left[2]),
                        ("ack", right[0]), ("nak sequence", right[2])):
        _check_field(name, value, 8)
    _check_field("epoch", epoch, 2)
    _check_field("training", left_training, 2)
    _check_field("training", right_training, 2)
    header = (TYPE_CONTROL << 44 | left[0] << 36 | int(bool(left[1])) << 35 | left[2] << 27
              | right[0] << 19 | int(bool(right[1])) << 18 | right[2] << 10 | epoch << 8
              | left_training << 6 | right_training << 4)
    return frame(header)


# parsing

@dataclass
class Record:
    type: int
    fields: dict
    payload: list = field(default_factory=list)
    crc_ok: bool = True
    words: list = field(default_factory=list)


def payload_length(header, direction="forward"):
    """Payload words implied by a header word, chroma records by their own format bit.

    Raises ValueError on a reserved type.
    """
    record_type = header >> 44
    chroma422 = bool(header_format(header))
    if direction == "forward":
        if record_type == TYPE_CANDIDATE:
            return payload_words(candidate_length((header >> 11) & 31, chroma422))
        if record_type == TYPE_CHOSEN:
            return 2
        if record_type == TYPE_FRAME_START:
            return 1
        if record_type in (TYPE_CONTROL, TYPE_RESTART):
            return 0
    elif direction == "return":
        if record_type == TYPE_RESULT:
            return payload_words(320 if chroma422 else 288)
        if record_type in (TYPE_CONTROL, TYPE_RESTART):
            return 0
    else:
        raise ValueError(f"direction {direction}")
    raise ValueError(f"reserved record type {record_type:#x} on the {direction} link")


def parse_header(header, direction="forward"):
    record_type = header >> 44
    if record_type == TYPE_CONTROL and direction == "return":
        return {"left_ack": (header >> 36) & 0xFF, "left_nak": (header >> 35) & 1,
                "left_nak_seq": (header >> 27) & 0xFF, "right_ack": (header >> 19) & 0xFF,
                "right_nak": (header >> 18) & 1, "right_nak_seq": (header >> 10) & 0xFF,
                "epoch": (header >> 8) & 3, "left_training": (header >> 6) & 3,
                "right_training": (header >> 4) & 3}
    if record_type == TYPE_CONTROL:
        return {"ack": (header >> 36) & 0xFF, "nak": (header >> 35) & 1,
                "nak_seq": (header >> 27) & 0xFF, "epoch": (header >> 25) & 3}
    if record_type == TYPE_RESTART:
        return {"epoch": (header >> 25) & 3}
    fields = {"seq": (header >> 36) & 0xFF, "serial": (header >> 28) & 0xFF,
              "address": (header >> 16) & 0xFFF}
    fields["chroma422"] = header_format(header)
    if record_type == TYPE_RESULT and direction == "return":
        fields["saturated"] = (header >> 15) & 1
    else:
        fields.update(cand=(header >> 11) & 31, first_in_slice=(header >> 10) & 1,
                      slice_qp=(header >> 4) & 63)
    return fields


def parse_record(words, direction="forward"):
    """Parses one framed record (header, payload, trailer)."""
    words = list(words)
    if len(words) < 2:
        raise ValueError("a record has at least a header and a trailer")
    header = words[0]
    chroma422 = bool(header_format(header))
    length = payload_length(header, direction)
    if len(words) != length + 2:
        raise ValueError(f"record has {len(words) - 2} payload words, type needs {length}")
    trailer = words[-1]
    if trailer >> 44 != TYPE_TRAILER or (trailer >> 16) & 0xFFFFFFF:
        raise ValueError(f"bad trailer {trailer:#014x}")
    record_type = header >> 44
    fields = parse_header(header, direction)
    body = words[1:-1]
    payload = []
    if direction == "forward" and record_type == TYPE_CANDIDATE:
        payload = unpack_values(body, candidate_length(fields["cand"], chroma422), signed=True)
    elif direction == "forward" and record_type == TYPE_CHOSEN:
        payload = unpack_values(body, 6)
    elif direction == "forward" and record_type == TYPE_FRAME_START:
        fields["frame_number"] = body[0] >> 32
    elif direction == "return" and record_type == TYPE_RESULT:
        payload = unpack_values(body, 320 if chroma422 else 288)
    return Record(record_type, fields, payload, crc16(words[:-1]) == trailer & 0xFFFF, words)


def split_records(words, direction="forward"):
    """Splits a word stream into records; idle and training words are skipped."""
    records = []
    position = 0
    while position < len(words):
        header = words[position]
        if header == IDLE_WORD or header >> 44 == TYPE_TRAINING:
            position += 1
            continue
        length = payload_length(header, direction) + 2
        if position + length > len(words):
            raise ValueError("stream ends inside a record")
        records.append(parse_record(words[position:position + length], direction))
        position += length
    return records


# trace

def digest_record(serial, address, frame_number, chosen, stored_flags, states, drop_count=0):
    values = chosen.values() if hasattr(chosen, "values") else list(chosen)
    flags = stored_flags.pack() if hasattr(stored_flags, "pack") else stored_flags
    _check_field("serial", serial, 8)
    _check_field("address", address, 12)
    _check_field("frame number", frame_number, 16)
    _check_field("stored flags", flags, 40)
    words = [
        TYPE_DIGEST << 44 | serial << 28 | address << 16 | frame_number,
        (values[0] & 0xFF) << 40 | flags,
        crc32_states(states) << 16 | min(drop_count, 0xFFFF),
        values[1] << 32 | values[2] << 16 | values[3],
        values[4] << 32,
        0,
        0,
        0,
    ]
    return words


def trace_words(result, frame_number, chosen, drop_count=0):
    """Trace copy of one macroblock: result record with sequence 0, then its digest record."""
    words = result_record(0, result.serial, result.address, result.saturated, result.costs)
    return words + digest_record(result.serial, result.address, frame_number, chosen,
                                 result.stored_flags, result.states_after, drop_count)


def trace_bytes(words):
    """Bytes as written to SDRAM: each 48-bit word as 6 bytes, most significant first."""
    return b"".join((word & WORD_MASK).to_bytes(6, "big") for word in words)
