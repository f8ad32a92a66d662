from model.candidate import NUM_CANDIDATES
from model.commit import ChosenModes
from model.frame import FrameSource, Macroblock


def _hex16(value):
    return format(value & 0xFFFF, "x")


def _comment_lines(comment):
    return [f"# {line}".rstrip() for line in (comment or "").splitlines()]


def write_frame(path, source, comment=None):
    lines = _comment_lines(comment)
    lines.append(f"frame {source.frame_number:x} width {source.width:x} height {source.height:x} "
                 f"chroma {422 if source.chroma422 else 420}")
    for number, mb in enumerate(source.macroblocks):
        serial = number & 0xFF if mb.serial is None else mb.serial
        lines.append(f"mb {mb.address:x} serial {serial:x} first {int(bool(mb.first_in_slice))} "
                     f"qp {mb.slice_qp:x}")
        lines.append("modes " + " ".join(f"{value:04x}" for value in mb.chosen.values()))
        for cand in range(NUM_CANDIDATES):
            lines.append(f"cand {cand:x} " + " ".join(_hex16(value) for value in mb.candidates[cand]))
        lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def _tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if text:
                yield number, text


def _signed(token):
    value = int(token, 16)
    if not 0 <= value <= 0xFFFF:
        raise ValueError(f"value {token} is not 16 bits")
    return value - 0x10000 if value & 0x8000 else value


def read_frame(path):
    source = None
    current = None
    for number, words in _tokens(path):
        key = words[0]
        try:
            if key == "frame":
                fields = dict(zip(words[2::2], words[3::2]))
                source = FrameSource(int(fields["width"], 16), int(fields["height"], 16),
                                     chroma422=fields["chroma"] == "422",
                                     frame_number=int(words[1], 16))
            elif key == "mb":
                fields = dict(zip(words[2::2], words[3::2]))
                current = {"address": int(words[1], 16), "serial": int(fields["serial"], 16),
                           "first": fields["first"] == "1", "qp": int(fields["qp"], 16),
                           "candidates": [None] * NUM_CANDIDATES, "modes": None}
            elif key == "modes":
                current["modes"] = ChosenModes.from_values([int(token, 16) for token in words[1:]])
            elif key == "cand":
                current["candidates"][int(words[1], 16)] = [_signed(token) for token in words[2:]]
            elif key == "end":
                if current["modes"] is None or None in current["candidates"]:
                    raise ValueError("macroblock incomplete")
                source.macroblocks.append(Macroblock(current["address"], current["first"],
                                                     current["qp"], current["candidates"],
                                                     current["modes"], current["serial"]))
                current = None
            else:
                raise ValueError(f"unknown keyword {key}")
        except (KeyError, IndexError, TypeError, ValueError) as error:
            raise ValueError(f"{path}:{number}: {error}") from None
    if source is None or current is not None:
        raise ValueError(f"{path}: no frame line or unterminated macroblock")
    return source


def write_expected(path, results, comment=None):
    lines = _comment_lines(comment)
    for result in results:
        lines.append(f"mb {result.address:x} serial {result.serial:x} "
                     f"saturated {int(result.saturated)}")
        lines.append("costs " + " ".join(f"{cost:04x}" for cost in result.costs))
        lines.append(f"neighbors {result.neighbors.pack():012x}")
        lines.append(f"flags {result.stored_flags.pack():08x}")
        lines.append(f"digest {result.digest:08x}")
        lines.append("states " + " ".join(f"{value:02x}" for value in result.states_after.values))
        lines.append("record " + " ".join(f"{word:012x}" for word in result.digest_words()))
        lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_expected(path):
    entries = []
    current = None
    for number, words in _tokens(path):
        key = words[0]
        if key == "mb":
            fields = dict(zip(words[2::2], words[3::2]))
            current = {"address": int(words[1], 16), "serial": int(fields["serial"], 16),
                       "saturated": int(fields["saturated"])}
        elif key in ("costs", "states", "record"):
            current[key] = [int(token, 16) for token in words[1:]]
        elif key in ("neighbors", "flags", "digest"):
            current[key] = int(words[1], 16)
        elif key == "end":
            entries.append(current)
            current = None
        else:
            raise ValueError(f"{path}:{number}: unknown keyword {key}")
    return entries
