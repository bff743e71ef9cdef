# Tagged DFA builder for rule sets

import random
from dataclasses import dataclass

import rxe_model as m

START = 0
BOUNDARY = 1
SKIP = 2
ACCEPT = 3

# Spare tags of group 7, kept out of the patterns' groups
PENDING = 14
SHADOW = 15


class BuildError(Exception):
    pass


# Expressions

@dataclass(frozen=True)
class Bytes:
    members: frozenset


@dataclass(frozen=True)
class Seq:
    items: tuple


@dataclass(frozen=True)
class Repeat:
    item: object
    low: int
    high: object


@dataclass(frozen=True)
class Star:
    item: object


@dataclass(frozen=True)
class Optional:
    item: object


@dataclass(frozen=True)
class Group:
    number: int
    item: object


def chars(text):
    """Byte set from a list such as 'a-z0-9._'."""
    members = set()
    i = 0
    while i < len(text):
        if i + 2 < len(text) and text[i + 1] == "-":
            members.update(range(ord(text[i]), ord(text[i + 2]) + 1))
            i += 3
        else:
            members.add(ord(text[i]))
            i += 1
    return Bytes(frozenset(members))


def literal(text):
    return Seq(tuple(Bytes(frozenset([ord(c)])) for c in text))


def seq(*items):
    return Seq(tuple(items))


def repeat(item, low, high=None):
    return Repeat(item, low, high)


def group(number, *items):
    return Group(number, Seq(tuple(items)))


# Position automaton with group membership

class Positions:
    def __init__(self, expression):
        self.members = []
        self.groups = []
        self.follow = []
        nullable, self.first, self.last = self.visit(
            Group(0, expression), frozenset(), False)
        if nullable:
            raise BuildError("pattern matches the empty string")

    def new(self, members, groups):
        self.members.append(members)
        self.groups.append(groups)
        self.follow.append(set())
        return len(self.members) - 1

    def visit(self, node, groups, repeated):
        if isinstance(node, Bytes):
            q = self.new(node.members, groups)
            return False, {q}, {q}
        if isinstance(node, Group):
            if repeated:
                raise BuildError("group %d is repeated" % node.number)
            return self.visit(node.item, groups | {node.number}, repeated)
        if isinstance(node, Seq):
            nullable = True
            first = set()
            last = set()
            for item in node.items:
                n, f, l = self.visit(item, groups, repeated)
                for q in last:
                    self.follow[q] |= f
                if nullable:
                    first |= f
                last = (last | l) if n else set(l)
                nullable = nullable and n
            return nullable, first, last
        if isinstance(node, Star):
            n, f, l = self.visit(node.item, groups, True)
            for q in l:
                self.follow[q] |= f
            return True, f, l
        if isinstance(node, Optional):
            n, f, l = self.visit(node.item, groups, repeated)
            return True, f, l
        if isinstance(node, Repeat):
            again = repeated or node.high is None or node.high > 1
            items = [node.item] * node.low
            if node.high is None:
                items.append(Star(node.item))
            else:
                tail = None
                for _ in range(node.high - node.low):
                    inner = (node.item,) if tail is None else (node.item, tail)
                    tail = Optional(Seq(inner))
                if tail is not None:
                    items.append(tail)
            return self.visit(Seq(tuple(items)), groups, again)
        raise BuildError("unknown node %r" % (node,))

    def edge_ops(self, source, target):
        """Tags set when target is consumed after source (None: start)."""
        before = frozenset() if source is None else self.groups[source]
        after = self.groups[target]
        ops = set()
        for g in before - after:
            ops.add((2 * g + 1, m.OP_POSITION))
        for g in after - before:
            ops.add((2 * g, m.OP_POSITION))
        return frozenset(ops)

    def close_ops(self, source):
        return frozenset((2 * g + 1, m.OP_POSITION)
                         for g in self.groups[source])


# Rule set

@dataclass
class RuleSet:
    name: str
    pattern: object
    regex: bytes
    groups: int
    template_index: int
    pool: bytes
    items: list
    derived: dict
    start_variant: str
    seed: int
    replacement: bytes = b""
    token: bytes = b""


@dataclass
class Compiled:
    rule_set: RuleSet
    tables: m.Tables
    states: int
    classes: dict
    class_of: list
    rows: dict


def compile_rule_set(rule_set):
    rng = random.Random(rule_set.seed)
    positions = Positions(rule_set.pattern)
    token = set()
    for members in positions.members:
        token |= members

    # Split the bytes into classes by the positions that take them
    signature_class = {}
    class_of = [0] * 256
    signatures = []
    for byte in range(256):
        signature = frozenset(q for q, members in enumerate(positions.members)
                              if byte in members)
        if signature not in signature_class:
            signature_class[signature] = len(signatures)
            signatures.append((signature, byte))
        class_of[byte] = signature_class[signature]
    if len(signatures) > 16:
        raise BuildError("%s needs %d classes" % (rule_set.name,
                                                  len(signatures)))
    numbers = rng.sample(range(16), len(signatures))
    class_number = [numbers[class_of[byte]] for byte in range(256)]

    # Subset construction from the boundary states
    state_ids = {}
    token_states = []

    def token_state(subset):
        key = frozenset(subset)
        if key not in state_ids:
            state_ids[key] = ACCEPT + 1 + len(token_states)
            token_states.append(key)
        return state_ids[key]

    transitions = {}

    def drop_derived(ops):
        return frozenset(op for op in ops if op[0] not in rule_set.derived)

    def enter(edges):
        op_sets = {ops for _, ops in edges}
        if len(op_sets) != 1:
            raise BuildError("%s: ambiguous tags %s" % (rule_set.name,
                                                        op_sets))
        return op_sets.pop()

    def step_from(subset, byte):
        if subset is None:
            edges = [(q, positions.edge_ops(None, q))
                     for q in positions.first if byte in positions.members[q]]
        else:
            edges = [(q2, positions.edge_ops(q, q2))
                     for q in subset for q2 in positions.follow[q]
                     if byte in positions.members[q2]]
        return edges

    work = [START, BOUNDARY, SKIP, ACCEPT]
    done = set()
    while work:
        state = work.pop()
        if state in done:
            continue
        done.add(state)
        for signature, byte in signatures:
            klass = numbers[class_of[byte]]
            if state == ACCEPT:
                transitions[state, klass] = (ACCEPT, frozenset(), "")
                continue
            if state in (START, BOUNDARY, SKIP):
                subset = None
            else:
                subset = token_states[state - ACCEPT - 1]
            if byte not in token:
                if subset is not None and subset & positions.last:
                    closes = {positions.close_ops(q)
                              for q in subset & positions.last}
                    if len(closes) != 1:
                        raise BuildError("%s: ambiguous end" % rule_set.name)
                    target = (ACCEPT, closes.pop(), "")
                else:
                    target = (BOUNDARY,
                              frozenset([(PENDING, m.OP_NEXT)]), "")
            elif state == SKIP:
                target = (SKIP, frozenset(), "")
            else:
                edges = step_from(subset, byte)
                if edges:
                    ops = enter(edges)
                    next_state = token_state(q for q, _ in edges)
                    kind = "start" if state == BOUNDARY else ""
                    target = (next_state, ops, kind)
                    work.append(next_state)
                else:
                    target = (SKIP, frozenset(), "")
            transitions[state, klass] = target
    states = ACCEPT + 1 + len(token_states)
    if states > 64:
        raise BuildError("%s needs %d states" % (rule_set.name, states))

    # Encode transition entries
    tables = m.Tables()
    rows = {}
    for state in range(states):
        for upper in range(4):
            row_classes = [4 * upper + low for low in range(4)]
            entries = []
            for klass in row_classes:
                if (state, klass) in transitions:
                    next_state, ops, kind = transitions[state, klass]
                else:
                    next_state, ops, kind = SKIP, frozenset(), ""
                entries.append(encode_entry(rng, rule_set, next_state,
                                            drop_derived(ops), kind))
            row = (state << 2) | upper
            tables.transition[row] = m.transition_row(entries)
            rows[(m.TRANSITION, row)] = True

    # Encode the class map
    for row in range(64):
        classes = [class_number[4 * row + k] for k in range(4)]
        tables.class_map[row] = m.class_map_row(classes, rng.getrandbits(1))
        rows[(m.CLASS_MAP, row)] = True

    # Encode the final rules
    for state in range(states):
        tables.rules[state] = final_row(rng, rule_set, positions, state,
                                        token_states)
        rows[(m.RULES, state)] = True

    tables.templates[rule_set.template_index] = m.template_row(
        rule_set.pool, rule_set.items)
    rows[(m.TEMPLATE, rule_set.template_index)] = True

    return Compiled(rule_set=rule_set, tables=tables, states=states,
                    classes={numbers[i]: s for i, (s, _) in
                             enumerate(signatures)},
                    class_of=class_number, rows=rows)


def encode_entry(rng, rule_set, next_state, ops, kind):
    ops = sorted(ops)
    if len(ops) > 2:
        raise BuildError("%s: more than two tag operations %s" %
                         (rule_set.name, ops))

    # The start of a token after a separator takes its start tag from the
    # pending tag, written with p + 1 by the separator. Both variants give
    # the right tag only if operation 1 wins and copies read pre-byte tags.
    if kind == "start" and len(ops) == 1 and ops[0][1] == m.OP_POSITION:
        dest = ops[0][0]
        copy = m.tag_op(m.OP_COPY, dest, PENDING)
        if rule_set.start_variant == "priority":
            first = m.tag_op(m.OP_NEXT, dest, rng.getrandbits(4))
        else:
            first = m.tag_op(m.OP_NEXT, PENDING, rng.getrandbits(4))
        return m.transition_entry(next_state, first, copy,
                                  rng.getrandbits(5))

    encoded = [m.tag_op(code, dest, rng.getrandbits(4))
               for dest, code in ops]
    while len(encoded) < 2:
        encoded.append(m.tag_op(m.OP_NONE, rng.getrandbits(4),
                                rng.getrandbits(4)))
    if rng.getrandbits(1):
        encoded.reverse()
    return m.transition_entry(next_state, encoded[0], encoded[1],
                              rng.getrandbits(5))


def final_row(rng, rule_set, positions, state, token_states):
    rules = [(m.RULE_KEEP, rng.getrandbits(4)) for _ in range(m.TAGS)]
    accept = 0
    template = rng.getrandbits(6)
    ends = set()
    if state == ACCEPT:
        accept = 1
    elif state > ACCEPT:
        subset = token_states[state - ACCEPT - 1]
        if subset & positions.last:
            accept = 1
            for q in subset & positions.last:
                ends |= {tag for tag, _ in positions.close_ops(q)}
    if accept:
        template = rule_set.template_index
        for tag, source in rule_set.derived.items():
            rules[tag] = (m.RULE_COPY, source)
        for tag in ends:
            rules[tag] = (m.RULE_LENGTH, rng.getrandbits(4))

        # Move the pending tag into the shadow tag and clear it, which
        # checks that the rules read the tags from before the rules
        rules[SHADOW] = (m.RULE_COPY, PENDING)
        rules[PENDING] = (m.RULE_CLEAR, rng.getrandbits(4))
    elif state == SKIP:
        for tag in range(2 * rule_set.groups + 2):
            rules[tag] = (m.RULE_CLEAR, rng.getrandbits(4))
    reserved_tags = [rng.getrandbits(2) for _ in range(m.TAGS)]
    return m.rules_row(accept, template, rules, rng.getrandbits(9),
                       reserved_tags, rng.getrandbits(111))
