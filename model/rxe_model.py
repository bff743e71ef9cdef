# Fiesole-RXE reference model

from dataclasses import dataclass, field

UNSET = 511
MAX_BYTES = 256
TAGS = 16

CLASS_MAP = 0
TRANSITION = 1
RULES = 2
TEMPLATE = 3

OP_NONE = 0
OP_POSITION = 1
OP_NEXT = 2
OP_COPY = 3

RULE_KEEP = 0
RULE_LENGTH = 1
RULE_COPY = 2
RULE_CLEAR = 3

ITEM_LITERAL = 1
ITEM_GROUP = 2
ITEM_END = 3

COUNTER_NAMES = ("RECORDS_IN", "RECORDS_OUT", "MATCHES", "PARITY_ERRORS",
                 "TRUNCATED", "BAD_KEEP")
COUNTER_BASE = 0x040

OKAY = 0
SLVERR = 2


def parity(value):
    return bin(value).count("1") & 1


# Row encodings

def class_map_row(classes, reserved=0):
    row = 0
    for k, value in enumerate(classes):
        field_bits = value & 0xF
        field_bits |= parity(field_bits) << 4
        row |= field_bits << (5 * k)
    row |= (reserved & 1) << 20
    return row


def tag_op(code, dest=0, source=0):
    return (code & 3) | (dest & 0xF) << 2 | (source & 0xF) << 6


def transition_entry(next_state, op0=0, op1=0, reserved=0):
    entry = next_state & 0x3F
    entry |= (op0 & 0x3FF) << 6
    entry |= (op1 & 0x3FF) << 16
    entry |= (reserved & 0x1F) << 27
    entry |= parity(entry) << 26
    return entry


def transition_row(entries):
    row = 0
    for e, entry in enumerate(entries):
        row |= (entry & 0xFFFFFFFF) << (32 * e)
    return row


def rules_row(accept, template, rules, reserved_low=0, reserved_tags=None,
              reserved_high=0):
    row = (accept & 1) | (template & 0x3F) << 1 | (reserved_low & 0x1FF) << 7
    for t, (code, source) in enumerate(rules):
        row |= (code & 3) << (8 * t + 16)
        row |= (source & 0xF) << (8 * t + 18)
        if reserved_tags:
            row |= (reserved_tags[t] & 3) << (8 * t + 22)
    row |= (reserved_high & ((1 << 111) - 1)) << 144
    row |= parity(row) << 255
    return row


def template_item(kind, start=0, length=0, group=0, reserved=0):
    item = (kind & 3) << 14 | (reserved & 0x1F) << 9
    if kind == ITEM_LITERAL:
        item |= (start & 0xF) | (length & 0x1F) << 4
    elif kind == ITEM_GROUP:
        item |= group & 7
    return item


def template_row(pool, items):
    pool = bytes(pool).ljust(16, b"\0")
    row = int.from_bytes(pool[:16], "little")
    for k, item in enumerate(items[:8]):
        row |= (item & 0xFFFF) << (128 + 16 * k)
    return row


# Parity faults

def flip_bit(value, bit):
    return value ^ (1 << bit)


@dataclass
class Tables:
    class_map: list = field(default_factory=lambda: [0] * 64)
    transition: list = field(default_factory=lambda: [0] * 256)
    rules: list = field(default_factory=lambda: [0] * 64)
    templates: list = field(default_factory=lambda: [0] * 64)

    def table(self, number):
        return (self.class_map, self.transition, self.rules,
                self.templates)[number]


@dataclass
class Span:
    length: int
    accept: int
    match: int
    error: int
    template: int
    tags: list

    def packed_tags(self):
        value = 0
        for t, tag in enumerate(self.tags):
            value |= (tag & 0x1FF) << (9 * t)
        return value


@dataclass
class Record:
    row: int
    data: bytes
    truncated: bool = False
    bad_keep: bool = False


# Input stream

def keep_is_contiguous(keep):
    return (keep & (keep + 1)) == 0


def collect_records(beats):
    """Turn input beats (last, keep, row, 16 data bytes) into records."""
    records = []
    taken = bytearray()
    bad_keep = False
    row = None
    for last, keep, beat_row, data in beats:
        if row is None:
            row = beat_row
        if not last:
            if keep != 0xFFFF:
                bad_keep = True
            taken += data[:16]
            continue
        if not keep_is_contiguous(keep):
            bad_keep = True
        count = keep.bit_length()
        taken += data[:count]
        records.append(Record(row=row, data=bytes(taken[:MAX_BYTES]),
                              truncated=len(taken) > MAX_BYTES,
                              bad_keep=bad_keep))
        taken = bytearray()
        bad_keep = False
        row = None
    return records


# Scan and final rules

def scan(tables, data):
    state = 0
    tags = [UNSET] * TAGS
    error = False
    for p, byte in enumerate(data[:MAX_BYTES]):
        field_bits = tables.class_map[byte >> 2] >> (5 * (byte & 3)) & 0x1F
        if parity(field_bits):
            error = True
        klass = field_bits & 0xF

        row = tables.transition[(state << 2) | (klass >> 2)]
        entry = row >> (32 * (klass & 3)) & 0xFFFFFFFF
        if parity(entry):
            error = True
        state = entry & 0x3F

        # Apply operation 0, then 1, both reading the tags before the byte
        before = list(tags)
        for op in (entry >> 6 & 0x3FF, entry >> 16 & 0x3FF):
            code = op & 3
            dest = op >> 2 & 0xF
            source = op >> 6 & 0xF
            if code == OP_POSITION:
                tags[dest] = p
            elif code == OP_NEXT:
                tags[dest] = p + 1
            elif code == OP_COPY:
                tags[dest] = before[source]
    return state, tags, error


def finish(tables, state, tags, length, error):
    row = tables.rules[state]
    if parity(row):
        error = True
    accept = row & 1
    template = row >> 1 & 0x3F

    final = list(tags)
    for t in range(TAGS):
        code = row >> (8 * t + 16) & 3
        source = row >> (8 * t + 18) & 0xF
        if code == RULE_LENGTH:
            final[t] = length
        elif code == RULE_COPY:
            final[t] = tags[source]
        elif code == RULE_CLEAR:
            final[t] = UNSET
    return Span(length=length, accept=accept, match=int(accept and not error),
                error=int(error), template=template, tags=final)


def span_of(tables, data):
    state, tags, error = scan(tables, data)
    return finish(tables, state, tags, len(data), error)


# Substitution

def group_valid(tags, group, length):
    start = tags[2 * group]
    end = tags[2 * group + 1]
    return start != UNSET and end != UNSET and start <= end <= length


def expand(template, data, tags):
    pool = (template & ((1 << 128) - 1)).to_bytes(16, "little")
    out = bytearray()
    for k in range(8):
        item = template >> (128 + 16 * k) & 0xFFFF
        kind = item >> 14 & 3
        if kind in (0, 3):
            break
        if kind == ITEM_LITERAL:
            start = item & 0xF
            length = item >> 4 & 0x1F
            out += pool[start:min(start + length, 16)]
        else:
            group = item & 7
            if group_valid(tags, group, len(data)):
                out += data[tags[2 * group]:tags[2 * group + 1]]
    return bytes(out)


def substitute(tables, data, span):
    if not span.match or not group_valid(span.tags, 0, len(data)):
        return bytes(data)
    start = span.tags[0]
    end = span.tags[1]
    template = tables.templates[span.template]
    return bytes(data[:start]) + expand(template, data, span.tags) + \
        bytes(data[end:])


# Output stream

def output_beats(row, out, match, error):
    beats = []
    if not out:
        return [(1, 0, row, match, error, bytes(16))]
    for offset in range(0, len(out), 16):
        chunk = out[offset:offset + 16]
        last = int(offset + 16 >= len(out))
        keep = (1 << len(chunk)) - 1
        beats.append((last, keep, row, match, error, chunk.ljust(16, b"\0")))
    return beats


@dataclass
class Result:
    records: list
    spans: list
    outputs: list
    counters: dict


# Counters

def counter_write(counters, address, strobe, core_reset=False):
    """Answer a write to a counter, which clears it from release 1.4 on.

    A write during the core reset is refused before the strobes are looked
    at. Any strobe clears all 32 bits, and the data is not used.
    """
    name = COUNTER_NAMES[(address - COUNTER_BASE) >> 2]
    if core_reset:
        return SLVERR
    if strobe & 0xF:
        counters[name] = 0
    return OKAY


def run(tables, beats, clears=None):
    """Run the records in order.

    clears maps a record index to the counters that are cleared before that
    record is counted, as a write to each of them between records does.
    """
    records = collect_records(beats)
    spans = []
    outputs = []
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    clears = clears or {}
    for index, record in enumerate(records):
        for name in clears.get(index, ()):
            address = COUNTER_BASE + 4 * COUNTER_NAMES.index(name)
            counter_write(counters, address, 0xF)
        span = span_of(tables, record.data)
        spans.append(span)
        out = substitute(tables, record.data, span)
        outputs.append(output_beats(record.row, out, span.match, span.error))

        counters["RECORDS_IN"] += 1
        counters["RECORDS_OUT"] += 1
        counters["MATCHES"] += span.match
        counters["PARITY_ERRORS"] += span.error
        counters["TRUNCATED"] += int(record.truncated)
        counters["BAD_KEEP"] += int(record.bad_keep)
    for name in COUNTER_NAMES:
        counters[name] &= 0xFFFFFFFF
    return Result(records=records, spans=spans, outputs=outputs,
                  counters=counters)


# Beats of a well-formed record

def record_beats(row, data, pad=b""):
    """Split bytes into input beats; pad fills the bytes above the keep."""
    beats = []
    if not data:
        return [(1, 0, row, pad[:16].ljust(16, b"\0"))]
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        last = int(offset + 16 >= len(data))
        keep = (1 << len(chunk)) - 1
        filler = pad[len(chunk):16] if pad else b""
        beats.append((last, keep, row, (chunk + filler).ljust(16, b"\0")))
    return beats
