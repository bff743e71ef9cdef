#!/usr/bin/env python3
# Fiesole-RXE test case generator

import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxe_model as m
import rxe_dfa as d
from rxe_dfa import chars, literal, seq, repeat, group

DIGIT = chars("0-9")
LOWER = chars("a-z")


def literal_item(start, length):
    return m.template_item(m.ITEM_LITERAL, start=start, length=length,
                           reserved=0)


def group_item(number):
    return m.template_item(m.ITEM_GROUP, group=number)


# Rule sets

DATE = d.RuleSet(
    name="date",
    pattern=seq(group(1, repeat(DIGIT, 4, 4)), literal("-"),
                group(2, repeat(DIGIT, 2, 2)), literal("-"),
                group(3, repeat(DIGIT, 2, 2))),
    regex=rb"(?<![0-9-])([0-9]{4})-([0-9]{2})-([0-9]{2})(?![0-9-])",
    groups=3,
    template_index=0x05,
    pool=b"+-/:",
    items=[group_item(3), literal_item(2, 1), group_item(2),
           literal_item(2, 1), group_item(1)],
    derived={0: 2, 1: 7},
    start_variant="pre",
    seed=101,
    replacement=rb"\3/\2/\1",
    token=b"0123456789-")

KV = d.RuleSet(
    name="kv",
    pattern=seq(group(1, repeat(LOWER, 1)), literal("="),
                group(2, repeat(chars("a-z0-9"), 1))),
    regex=rb"(?<![a-z0-9=])([a-z]+)=([a-z0-9]+)(?![a-z0-9=])",
    groups=2,
    template_index=0x2A,
    pool=b"==",
    items=[group_item(2), literal_item(1, 1), group_item(1),
           m.template_item(m.ITEM_END)],
    derived={0: 2, 1: 5},
    start_variant="priority",
    seed=202,
    replacement=rb"\2=\1",
    token=b"abcdefghijklmnopqrstuvwxyz0123456789=")

EMAIL_LABEL = repeat(chars("a-z0-9-"), 1)
EMAIL = d.RuleSet(
    name="email",
    pattern=seq(repeat(chars("a-z0-9._"), 1), literal("@"),
                group(1, EMAIL_LABEL,
                      repeat(seq(literal("."), EMAIL_LABEL), 0),
                      literal("."), repeat(LOWER, 2, 6))),
    regex=rb"(?<![a-z0-9._@-])[a-z0-9._]+@([a-z0-9-]+(?:\.[a-z0-9-]+)*"
          rb"\.[a-z]{2,6})(?![a-z0-9._@-])",
    groups=1,
    template_index=0x13,
    pool=b"<@>",
    items=[literal_item(1, 1), group_item(1)],
    derived={1: 3},
    start_variant="pre",
    seed=303,
    replacement=rb"@\1",
    token=b"abcdefghijklmnopqrstuvwxyz0123456789._@-")

OCTET = repeat(DIGIT, 1, 3)
IP = d.RuleSet(
    name="ip",
    pattern=seq(group(1, OCTET), literal("."), group(2, OCTET), literal("."),
                group(3, OCTET), literal("."), group(4, OCTET)),
    regex=rb"(?<![0-9.])([0-9]{1,3})\.([0-9]{1,3})\.([0-9]{1,3})\."
          rb"([0-9]{1,3})(?![0-9.])",
    groups=4,
    template_index=0x3E,
    pool=b"x.0",
    items=[group_item(1), literal_item(1, 1), group_item(2),
           literal_item(1, 1), group_item(3), literal_item(1, 2)],
    derived={0: 2, 1: 9},
    start_variant="priority",
    seed=404,
    replacement=rb"\1.\2.\3.0",
    token=b"0123456789.")

# Six groups, so that groups 5 and 6 (tags 10 to 13) reach the output
HEX = chars("0-9a-f")
MAC = d.RuleSet(
    name="mac",
    pattern=seq(group(1, repeat(HEX, 2, 2)), literal(":"),
                group(2, repeat(HEX, 2, 2)), literal(":"),
                group(3, repeat(HEX, 2, 2)), literal(":"),
                group(4, repeat(HEX, 2, 2)), literal(":"),
                group(5, repeat(HEX, 2, 2)), literal(":"),
                group(6, repeat(HEX, 2, 2))),
    regex=rb"(?<![0-9a-f:])([0-9a-f]{2}):([0-9a-f]{2}):([0-9a-f]{2}):"
          rb"([0-9a-f]{2}):([0-9a-f]{2}):([0-9a-f]{2})(?![0-9a-f:])",
    groups=6,
    template_index=0x31,
    pool=b"-:",
    items=[group_item(6), literal_item(1, 1), group_item(5),
           literal_item(1, 1), group_item(4), literal_item(0, 1),
           group_item(2), group_item(1)],
    derived={0: 2, 1: 13},
    start_variant="pre",
    seed=517,
    replacement=rb"\6:\5:\4-\2\1",
    token=b"0123456789abcdef:")

RULE_SETS = {"date": DATE, "kv": KV, "email": EMAIL, "ip": IP, "mac": MAC}


# Text pieces

SEPARATORS = b" ,;:!|/()[]\t\nABCXYZ#*&%" + bytes([0, 0x80, 0xC3, 0xFF])


def digits(rng, low, high):
    return bytes(rng.choice(b"0123456789") for _ in range(rng.randint(low,
                                                                      high)))


def letters(rng, low, high, alphabet=b"abcdefghijklmnopqrstuvwxyz"):
    return bytes(rng.choice(alphabet) for _ in range(rng.randint(low, high)))


def valid_token(rng, rule_set):
    name = rule_set.name
    if name == "date":
        return digits(rng, 4, 4) + b"-" + digits(rng, 2, 2) + b"-" + \
            digits(rng, 2, 2)
    if name == "kv":
        return letters(rng, 1, 8) + b"=" + \
            letters(rng, 1, 10, b"abcdefghijklmnopqrstuvwxyz0123456789")
    if name == "email":
        local = letters(rng, 1, 10, b"abcdefghijklmnopqrstuvwxyz0123456789._")
        labels = [letters(rng, 1, 8, b"abcdefghijklmnopqrstuvwxyz0123456789-")
                  for _ in range(rng.randint(1, 3))]
        return local + b"@" + b".".join(labels) + b"." + letters(rng, 2, 6)
    if name == "mac":
        return b":".join(letters(rng, 2, 2, b"0123456789abcdef")
                         for _ in range(6))
    return b".".join(digits(rng, 1, 3) for _ in range(4))


def near_miss(rng, rule_set):
    token = bytearray(valid_token(rng, rule_set))
    choice = rng.randrange(5)
    if choice == 0 and len(token) > 1:
        del token[rng.randrange(len(token))]
    elif choice == 1:
        token.insert(rng.randrange(len(token) + 1), rng.choice(rule_set.token))
    elif choice == 2:
        token[rng.randrange(len(token))] = rng.choice(rule_set.token)
    elif choice == 3:
        token = token[:rng.randint(1, len(token))]
    else:
        token += bytes([rng.choice(rule_set.token)])
    return bytes(token)


def separator(rng, rule_set):
    while True:
        byte = rng.choice(SEPARATORS)
        if byte not in rule_set.token:
            return bytes([byte])


def junk(rng, rule_set, length):
    out = bytearray()
    while len(out) < length:
        choice = rng.randrange(6)
        if choice == 0:
            out += near_miss(rng, rule_set)
        elif choice == 1:
            out += bytes(rng.choice(rule_set.token)
                         for _ in range(rng.randint(1, 6)))
        elif choice == 2:
            out += bytes(rng.randrange(256) for _ in range(rng.randint(1, 4)))
        else:
            out += letters(rng, 1, 7, b"ABCDEFGHIJKLMNOPQRSTUVWXYZ")
        out += separator(rng, rule_set)
    out = out[:length]

    # Break every match by changing its first byte into a separator
    pattern = re.compile(rule_set.regex)
    found = pattern.search(out)
    while found:
        out[found.start()] = separator(rng, rule_set)[0]
        found = pattern.search(out)
    return bytes(out)


def text_with_match(rng, rule_set, length, where=None):
    """A record of exactly length bytes holding one valid token."""
    for _ in range(100):
        token = valid_token(rng, rule_set)
        if len(token) <= length:
            break
    else:
        return junk(rng, rule_set, length)
    room = length - len(token)
    if where == "start":
        position = 0
    elif where == "end":
        position = room
    else:
        position = rng.randint(0, room)
    prefix = b""
    if position:
        prefix = junk(rng, rule_set, position - 1) + separator(rng, rule_set)
    suffix = b""
    if length - position - len(token):
        suffix = separator(rng, rule_set) + \
            junk(rng, rule_set, length - position - len(token) - 1)
    return prefix + token + suffix


def mixed_text(rng, rule_set, length, match_share):
    if length >= 3 and rng.random() < match_share:
        where = rng.choice(["start", "end", None, None, None])
        return text_with_match(rng, rule_set, length, where)
    return junk(rng, rule_set, length)


# Check against Python's re

def check_rule_set(compiled, samples):
    rule_set = compiled.rule_set
    tables = compiled.tables
    pattern = re.compile(rule_set.regex)
    for data in samples:
        data = data[:m.MAX_BYTES]
        span = m.span_of(tables, data)
        found = pattern.search(data)
        problem = None
        if span.error:
            problem = "parity error"
        elif bool(found) != bool(span.match):
            problem = "match %d, re %s" % (span.match, bool(found))
        elif found:
            for g in range(rule_set.groups + 1):
                tags = (span.tags[2 * g], span.tags[2 * g + 1])
                if tags != found.span(g):
                    problem = "group %d %s, re %s" % (g, tags, found.span(g))
                    break
            if problem is None:
                expected = data[:found.start()] + \
                    found.expand(rule_set.replacement) + data[found.end():]
                out = m.substitute(tables, data, span)
                if out != expected:
                    problem = "output %r, re %r" % (out, expected)
        if problem:
            raise d.BuildError("%s disagrees with re on %r: %s" %
                               (rule_set.name, data, problem))
    return len(samples)


def check_samples(rng, rule_set, count):
    samples = [b"", valid_token(rng, rule_set)]
    for _ in range(count):
        length = rng.choice([rng.randint(0, 40), rng.randint(0, 256)])
        kind = rng.randrange(3)
        if kind == 0:
            samples.append(mixed_text(rng, rule_set, length, 0.6))
        elif kind == 1:
            alphabet = rule_set.token + b" /A"
            samples.append(bytes(rng.choice(alphabet) for _ in range(length)))
        else:
            samples.append(bytes(rng.randrange(256) for _ in range(length)))
    for _ in range(count // 4):
        pieces = [rng.choice([valid_token, near_miss])(rng, rule_set)
                  for _ in range(rng.randint(1, 4))]
        glue = [rng.choice([separator(rng, rule_set), b"",
                            bytes([rng.choice(rule_set.token)])])
                for _ in pieces]
        samples.append(b"".join(p + g for p, g in zip(pieces, glue)))
    return samples


def build(rule_set, checks=1500):
    compiled = d.compile_rule_set(rule_set)
    rng = random.Random(rule_set.seed + 7)
    count = check_rule_set(compiled, check_samples(rng, rule_set, checks))
    print("rule set %s: %d states, %d classes, %d strings agree with re" %
          (rule_set.name, compiled.states, len(compiled.classes), count))
    return compiled


# Case writing

def hex_bytes(data, size):
    return "%0*x" % (2 * size, int.from_bytes(bytes(data).ljust(size, b"\0"),
                                              "little"))


def write_case(root, name, compiled, beats, tables=None):
    tables = tables or compiled.tables
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    result = m.run(tables, beats)

    rows = [record.row for record in result.records]
    if len(set(rows)) != len(rows):
        raise d.BuildError("%s: row index used twice" % name)
    # Program only the rows that the case reads
    with open(os.path.join(folder, "prog.txt"), "w") as out:
        for table, row in sorted(compiled.rows):
            out.write("%x %02x %064x\n" % (table, row,
                                           tables.table(table)[row]))

    with open(os.path.join(folder, "in.txt"), "w") as out:
        for last, keep, row, data in beats:
            out.write("%x %04x %04x %s\n" % (last, keep, row,
                                             hex_bytes(data, 16)))

    with open(os.path.join(folder, "out.txt"), "w") as out:
        for record_beats in result.outputs:
            for last, keep, row, match, error, data in record_beats:
                out.write("%x %04x %04x %x %x %s\n" %
                          (last, keep, row, match, error, hex_bytes(data, 16)))

    with open(os.path.join(folder, "records.txt"), "w") as out:
        for record in result.records:
            out.write("%04x %03x %s\n" % (record.row, len(record.data),
                                          hex_bytes(record.data, 256)))

    with open(os.path.join(folder, "spans.txt"), "w") as out:
        for record, span in zip(result.records, result.spans):
            out.write("%04x %03x %x %x %02x %036x\n" %
                      (record.row, span.length, span.match, span.error,
                       span.template, span.packed_tags()))

    with open(os.path.join(folder, "counters.txt"), "w") as out:
        for counter in m.COUNTER_NAMES:
            out.write("%s %08x\n" % (counter, result.counters[counter]))

    matches = sum(s.match for s in result.spans)
    errors = sum(s.error for s in result.spans)
    print("case %-14s %4d records, %5d beats, %4d matches, %3d errors, "
          "%d truncated, %d bad keep" %
          (name, len(result.records), len(beats), matches, errors,
           result.counters["TRUNCATED"], result.counters["BAD_KEEP"]))
    return result


class Rows:
    def __init__(self, rng):
        self.pool = rng.sample(range(0x10000), 4096)
        self.next = 0

    def take(self):
        self.next += 1
        return self.pool[self.next - 1]


def pad_bytes(rng):
    return bytes(rng.randrange(256) for _ in range(16))


def well_formed(rng, rows, texts):
    beats = []
    for text in texts:
        beats += m.record_beats(rows.take(), text, pad_bytes(rng))
    return beats


def check_case_records(compiled, beats):
    records = m.collect_records(beats)
    check_rule_set(compiled, [record.data for record in records])


# Cases

def case_patterns(root, compiled, seed):
    rng = random.Random(seed)
    rows = Rows(rng)
    texts = []
    for _ in range(300):
        length = rng.choice([rng.randint(0, 32), rng.randint(0, 256),
                             rng.randint(200, 256)])
        texts.append(mixed_text(rng, compiled.rule_set, length, 0.55))
    beats = well_formed(rng, rows, texts)
    check_case_records(compiled, beats)
    write_case(root, "patterns_" + compiled.rule_set.name, compiled, beats)


def case_lengths(root, compiled, seed):
    rng = random.Random(seed)
    rows = Rows(rng)
    rule_set = compiled.rule_set
    beats = []

    def add(text, empty_last=False):
        row = rows.take()
        if empty_last:
            for offset in range(0, len(text), 16):
                beats.append((0, 0xFFFF, row, text[offset:offset + 16]))
            beats.append((1, 0, row, pad_bytes(rng)))
        else:
            beats.extend(m.record_beats(row, text, pad_bytes(rng)))

    for length in (0, 1, 2, 3, 15, 16, 17, 31, 32, 33, 100, 254, 255, 256):
        add(junk(rng, rule_set, length))
        if length >= 3:
            add(text_with_match(rng, rule_set, length, "end"))
            add(text_with_match(rng, rule_set, length, "start"))
            add(text_with_match(rng, rule_set, length))
    add(b"")
    add(b"")
    for text in (b"a", b"=", b"7", b" ", b"\xff", b"q", b"ab", b"a="):
        add(text)
    for length in (257, 300):
        add(text_with_match(rng, rule_set, length, "end"))
        add(junk(rng, rule_set, 250) + b" " + valid_token(rng, rule_set) * 2)
    for length in (16, 48, 256):
        add(text_with_match(rng, rule_set, length, "end"), empty_last=True)
        add(junk(rng, rule_set, length), empty_last=True)
    add(b"")
    add(text_with_match(rng, rule_set, 256, "end"), empty_last=True)
    add(b"")
    check_case_records(compiled, beats)
    write_case(root, "lengths", compiled, beats)


def case_malformed(root, compiled, seed):
    rng = random.Random(seed)
    rows = Rows(rng)
    rule_set = compiled.rule_set
    beats = []

    def add(text, keeps):
        """Beats of text with the given keep of each beat; the last is last."""
        row = rows.take()
        offset = 0
        for i, keep in enumerate(keeps):
            last = int(i == len(keeps) - 1)
            chunk = text[offset:offset + 16]
            chunk = chunk + pad_bytes(rng)[len(chunk):]
            beats.append((last, keep, row, chunk))
            offset += 16

            # Give later beats another row, which must be ignored
            row = rng.randrange(0x10000)

    # Non-contiguous last keep
    for keep in (0x0005, 0x8001, 0x0002, 0x0100, 0x00F7, 0xFFFE, 0x4000):
        count = keep.bit_length()
        add(text_with_match(rng, rule_set, 16 + count, "end"),
            [0xFFFF, keep])
        add(junk(rng, rule_set, count), [keep])

    # Short keeps on beats before the last
    for keep in (0x00FF, 0x0000, 0x7FFF, 0xFFF0, 0x0001):
        add(text_with_match(rng, rule_set, 40), [keep, 0xFFFF, 0x00FF])
        add(text_with_match(rng, rule_set, 32, "end"), [0xFFFF, keep, 0x0000])
    add(text_with_match(rng, rule_set, 257, "end"), [0x0001] * 17)
    add(junk(rng, rule_set, 257), [0x0001] * 16 + [0x0000])

    # Over-long records
    for length in (257, 260, 272, 288, 300):
        text = text_with_match(rng, rule_set, length)
        keeps = [0xFFFF] * (length // 16)
        keeps.append((1 << (length % 16)) - 1)
        add(text, keeps)
    text = text_with_match(rng, rule_set, 300, "end")
    add(text, [0xFFFF] * 18 + [0x0A0F])
    add(text_with_match(rng, rule_set, 256, "end"), [0xFFFF] * 16 + [0x000F])
    add(text_with_match(rng, rule_set, 256, "end"), [0xFFFF] * 16 + [0x0000])
    add(junk(rng, rule_set, 20) + b" " + valid_token(rng, rule_set),
        [0xFFFF, 0x0001])
    check_case_records(compiled, beats)
    write_case(root, "malformed", compiled, beats)


def copy_tables(tables):
    return m.Tables(class_map=list(tables.class_map),
                    transition=list(tables.transition),
                    rules=list(tables.rules),
                    templates=list(tables.templates))


def case_parity(root, compiled, seed):
    rng = random.Random(seed)
    rows = Rows(rng)
    rule_set = compiled.rule_set
    classes = compiled.class_of

    def state_after(text):
        return m.scan(compiled.tables, text)[0]

    def class_fault(byte, bit):
        return (m.CLASS_MAP, byte >> 2, 5 * (byte & 3) + bit)

    def entry_fault(state, byte, bit):
        klass = classes[byte]
        return (m.TRANSITION, (state << 2) | (klass >> 2),
                32 * (klass & 3) + bit)

    # Flip one bit in each: class map parity of '7' and class bit of 'Q',
    # transition entries at a reserved, an operation and a next-state bit,
    # and final rules at a reserved bit and an ACCEPT bit
    faults = [
        class_fault(ord("7"), 4),
        class_fault(ord("Q"), 0),
        entry_fault(state_after(b"1234-56-78"), ord("0"), 27),
        entry_fault(state_after(b"12"), ord("-"), 6),
        entry_fault(state_after(b"1234-56-7"), ord("#"), 0),
        (m.RULES, state_after(b"1234-56-78"), 200),
        (m.RULES, state_after(b"1234-5"), 0),
    ]
    tables = copy_tables(compiled.tables)
    for table, row, bit in faults:
        tables.table(table)[row] = m.flip_bit(tables.table(table)[row], bit)

    texts = []
    for _ in range(240):
        length = rng.choice([rng.randint(0, 40), rng.randint(0, 256)])
        text = mixed_text(rng, rule_set, length, 0.5)
        if rng.random() < 0.1 and len(text) > 10:
            text = text[:-4] + b"12-3"
        if rng.random() < 0.7:
            for old, new in ((b"7", b"3"), (b"Q", b"R"), (b"#", b";"),
                             (b"%", b";")):
                text = text.replace(old, new)
        texts.append(text)
    texts += [b"1", b"0", b"7", b"Q", b"#", b"%", b"1234-56-08 ",
              b"1234-56-08", b"0000-00-00#", b"Q1234-56-78", b"A%1234-56-00",
              b"%", b"1234-5", b"9999-9", b"12-3 1234-5", b"1234-56-7#",
              b"12-34", b"1234-50-00 ", b"1234-56-7 ", b"1234-56-789"]

    # Check that every fault alone marks some record
    for table, row, bit in faults:
        single = copy_tables(compiled.tables)
        single.table(table)[row] = m.flip_bit(single.table(table)[row], bit)
        if not any(m.span_of(single, text).error for text in texts):
            raise d.BuildError("no record meets the fault in table %d row "
                               "%02x bit %d" % (table, row, bit))

    beats = well_formed(rng, rows, texts)
    result = write_case(root, "parity", compiled, beats, tables=tables)
    if all(s.error for s in result.spans) or \
            not any(s.match for s in result.spans):
        raise d.BuildError("parity case needs clean and matching records")


def case_workload(root, compiled, name, count, length, seed, share=0.125):
    rng = random.Random(seed)
    rows = Rows(rng)
    rule_set = compiled.rule_set
    texts = []
    for i in range(count):
        if rng.random() < share:
            texts.append(text_with_match(rng, rule_set, length))
        else:
            texts.append(junk(rng, rule_set, length))
    beats = well_formed(rng, rows, texts)
    check_case_records(compiled, beats)
    write_case(root, name, compiled, beats)


def case_backpressure(root, compiled, seed):
    rng = random.Random(seed)
    rows = Rows(rng)
    rule_set = compiled.rule_set
    texts = [b"", b""]
    for _ in range(198):
        length = rng.choice([0, rng.randint(1, 20), rng.randint(0, 256)])
        texts.append(mixed_text(rng, rule_set, length, 0.5))
    beats = well_formed(rng, rows, texts)
    check_case_records(compiled, beats)
    write_case(root, "backpressure", compiled, beats)


def case_slots(root, compiled, seed, rounds=32):
    rng = random.Random(seed)
    rows = Rows(rng)
    rule_set = compiled.rule_set

    # Accept in state 0 with group 0 empty at offset 0, so that a record of
    # 0 bytes leaves as the template alone; no byte leads back to state 0
    tables = copy_tables(compiled.tables)
    rules = [(m.RULE_KEEP, 0)] * m.TAGS
    rules[0] = (m.RULE_LENGTH, 0)
    rules[1] = (m.RULE_LENGTH, 0)
    tables.rules[d.START] = m.rules_row(1, rule_set.template_index, rules)
    if m.span_of(tables, b"").match != 1:
        raise d.BuildError("slots: a record of 0 bytes must match")

    # Round k: k records of 256 bytes, one of 0 bytes, then one of 48 bytes
    # whose last beat is empty, which the bench sends with pauses
    beats = []
    for k in range(rounds):
        for _ in range(k):
            beats += m.record_beats(rows.take(),
                                    mixed_text(rng, rule_set, 256, 0.3),
                                    pad_bytes(rng))
        beats += m.record_beats(rows.take(), b"", pad_bytes(rng))
        row = rows.take()
        text = text_with_match(rng, rule_set, 48)
        for offset in range(0, 48, 16):
            beats.append((0, 0xFFFF, row, text[offset:offset + 16]))
        beats.append((1, 0, row, pad_bytes(rng)))
    result = write_case(root, "slots", compiled, beats, tables=tables)
    empty = [s for r, s in zip(result.records, result.spans) if not r.data]
    if len(empty) != rounds or not all(s.match for s in empty):
        raise d.BuildError("slots: every record of 0 bytes must match")


def case_tags(root, compiled, seed):
    # Check that operation 0 writes the end of group 5 and both tags of
    # group 6. Only then does a fault in its tag decode show in the output.
    for row in compiled.tables.transition:
        for e in range(4):
            entry = row >> (32 * e)
            if entry >> 16 & 3 and entry >> 18 & 0xF in (11, 12, 13):
                raise d.BuildError("tags: operation 1 writes tag %d" %
                                   (entry >> 18 & 0xF))

    rng = random.Random(seed)
    rows = Rows(rng)
    texts = []
    for _ in range(160):
        length = rng.choice([rng.randint(0, 64), rng.randint(17, 256)])
        texts.append(mixed_text(rng, compiled.rule_set, length, 0.75))
    beats = well_formed(rng, rows, texts)
    check_case_records(compiled, beats)
    write_case(root, "tags", compiled, beats)


def case_rewrite(root, compiled, seed):
    # Records of 1 to 6 bytes from 0x40 to 0x7f, which read class-map rows
    # 16 to 31 only. The same records are written out three times: with the
    # rule set as it is, with class-map row 16 rewritten and with the final
    # rules of one state rewritten. A bench that rewrites the row while
    # records wait accepts either output.
    rng = random.Random(seed)
    rows = Rows(rng)
    tables = compiled.tables
    classes = compiled.class_of
    lower = bytes(range(ord("a"), ord("z") + 1))
    other = bytes(b for b in range(0x44, 0x80) if b not in lower)

    def word(length):
        return bytes(rng.choice(rng.choice([lower, lower, b"ABC"]))
                     for _ in range(length))

    # Build key@value pieces, which only the new class map accepts, among
    # random bytes
    texts = []
    for _ in range(300):
        length = rng.randint(1, 6)
        if length >= 3 and rng.random() < 0.5:
            key = rng.randint(1, length - 2)
            value = rng.randint(1, length - 1 - key)
            rest = length - 1 - key - value
            lead = rng.randint(0, rest)
            text = bytes(rng.choice(other) for _ in range(lead)) + \
                word(key) + b"@" + word(value) + \
                bytes(rng.choice(other) for _ in range(rest - lead))
        else:
            text = bytes(rng.choice(rng.choice([b"@ABC", lower, lower, other]))
                         for _ in range(length))
        texts.append(text)
    beats = well_formed(rng, rows, texts)
    check_case_records(compiled, beats)
    before = write_case(root, "rewrite_old", compiled, beats)

    # Read '@' as '=', 'A' and 'B' as letters and 'C' as a digit
    class_map = copy_tables(tables)
    class_map.class_map[16] = m.class_map_row(
        [classes[ord(c)] for c in "=ab0"], tables.class_map[16] >> 20 & 1)

    # Accept after a run of letters: group 0 from the key's start to the
    # end, group 1 the key, so the template puts '=' before the key
    state = m.scan(tables, b"ab")[0]
    rules = [(m.RULE_KEEP, 0)] * m.TAGS
    rules[0] = (m.RULE_COPY, 2)
    rules[1] = (m.RULE_LENGTH, 0)
    rules[3] = (m.RULE_LENGTH, 0)
    final = copy_tables(tables)
    final.rules[state] = m.rules_row(1, compiled.rule_set.template_index,
                                     rules)

    for name, changed in (("rewrite_class", class_map),
                          ("rewrite_rules", final)):
        after = write_case(root, name, compiled, beats, tables=changed)
        differ = sum(old != new for old, new in zip(before.outputs,
                                                     after.outputs))
        if differ < len(texts) // 8:
            raise d.BuildError("%s: only %d records change" % (name, differ))


def main():
    if len(sys.argv) != 2:
        print("usage: gen_cases.py FOLDER")
        return 2
    root = sys.argv[1]
    os.makedirs(root, exist_ok=True)
    compiled = {name: build(rule_set) for name, rule_set in RULE_SETS.items()}

    for number, name in enumerate(("date", "kv", "email", "ip")):
        case_patterns(root, compiled[name], 1000 + number)
    case_lengths(root, compiled["kv"], 2000)
    case_malformed(root, compiled["kv"], 2001)
    case_parity(root, compiled["date"], 2002)
    case_workload(root, compiled["date"], "workload", 400, 256, 2003)
    for number, length in enumerate((16, 32, 80)):
        case_workload(root, compiled["date"], "tput%d" % length, 400, length,
                      2100 + number)
    case_backpressure(root, compiled["email"], 2004)
    case_slots(root, compiled["kv"], 2005)
    case_tags(root, compiled["mac"], 2006)
    case_rewrite(root, compiled["kv"], 2007)

    with open(os.path.join(root, "GENERATED"), "w") as out:
        out.write("The files in these folders are generated by\n"
                  "python3 model/gen_cases.py tests/cases\n"
                  "and must not be edited by hand.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
