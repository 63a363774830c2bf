#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : seeded generator of the decoder's test cases
# ============================================================================

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import huf_encode as encode
import huf_model as model

BASE_ADDR = 0x12_3400_0000
DEFAULT_SEED = 2024
CASE_NAMES = ["workload", "small", "reject", "errors", "order", "tiny", "bound"]

# ============================================================================
# Text-like data
# ============================================================================

LETTERS = "etaoinshrdlcumwfgypbvkjxqz"
LETTER_WEIGHTS = [12.7, 9.1, 8.2, 7.5, 7.0, 6.7, 6.3, 6.1, 6.0, 4.3, 4.0, 2.8, 2.8,
                  2.4, 2.4, 2.2, 2.0, 2.0, 1.9, 1.5, 1.0, 0.8, 0.15, 0.15, 0.1, 0.07]
PUNCTUATION = list(",.;:()-'\"\n!?/")
PUNCTUATION_WEIGHTS = [30, 25, 5, 5, 3, 3, 6, 4, 4, 10, 2, 2, 2]
RARE = list("~^|{}`@#$%&*+=<>[]\\_")


class TextSource:
    """Words from a Zipf vocabulary with capitals, numbers and identifiers."""

    def __init__(self, rng):
        self.rng = rng
        self.upper = rng.uniform(0.12, 0.22)
        self.digits = rng.uniform(0.08, 0.12)
        self.identifiers = rng.uniform(0.08, 0.15)
        self.vocabulary = []
        for _ in range(3000):
            length = min(14, 1 + int(rng.expovariate(1 / 5)))
            self.vocabulary.append("".join(rng.choices(LETTERS, LETTER_WEIGHTS, k=length)))
        self.ranks = [1 / (i + 1) for i in range(len(self.vocabulary))]

    def word(self):
        rng = self.rng
        draw = rng.random()
        if draw < self.digits:
            return "".join(rng.choices("0123456789", k=rng.randint(1, 6)))
        if draw < self.digits + self.identifiers:
            return "".join(rng.choices(LETTERS + "0123456789_ABCDEF", k=rng.randint(3, 10)))
        word = rng.choices(self.vocabulary, self.ranks)[0]
        style = rng.random()
        if style < self.upper:
            return word.upper()
        if style < self.upper + 0.25:
            return word.capitalize()
        return word

    def text(self, size, allowed=None):
        rng = self.rng
        parts = []
        length = 0
        while length < size:
            pieces = [self.word()]
            if rng.random() < 0.25:
                pieces.append(rng.choices(PUNCTUATION, PUNCTUATION_WEIGHTS)[0])
            if rng.random() < 0.01:
                pieces.append(rng.choice(RARE))
            pieces.append(" ")
            for piece in pieces:
                data = piece.encode()
                if allowed is not None:
                    data = bytes(b for b in data if b in allowed)
                parts.append(data)
                length += len(data)
        return b"".join(parts)[:size]


def symbols_of(weight_set):
    return {s for s in range(256) if weight_set.weights[s]}


def own_weight_set(literals, limit=model.TABLE_LOG, filler=None):
    counts = collections.Counter(literals)
    if len(counts) < 2:
        counts[filler if filler is not None else (literals[0] + 1) % 256] = 1
    return encode.weight_set_for(counts, limit)


# ============================================================================
# Case under construction
# ============================================================================

class Entry:
    def __init__(self, section=None, descriptor=None, expect=None, weight_set=None, note=""):
        self.section = section
        self.raw = descriptor
        self.expect = expect
        self.weight_set = weight_set
        self.note = note
        self.header_fill = b""
        self.jump_fill = b""
        self.gap = None
        self.tree_offset = None
        self.stand_in = None
        self.errline = None
        self.fixed_addr = None
        self.value = None


class Case:
    def __init__(self, name, seed, draw_key=None, base=BASE_ADDR):
        self.name = name
        self.seed = seed
        self.base = base
        self.rng = random.Random(f"{seed}:{draw_key or name}")
        self.entries = []
        self.errlines = []
        self.alphabet = []
        self.current = None

    # section helpers

    def compressed(self, literals, weight_set=None, four=True, form="auto", accuracy_log=6,
                   expect=None, note="", size_format=None):
        if weight_set is None:
            weight_set = own_weight_set(literals)
        tree = encode.tree_for(weight_set, form, self.rng, accuracy_log, self.rng.random() < 0.7)
        section = encode.encode_section(literals, weight_set, tree, four, size_format)
        self.current = weight_set
        return self.add(section, expect, weight_set, note)

    def treeless(self, literals, four=True, expect=None, note="", size_format=None):
        section = encode.encode_section(literals, self.current, None, four, size_format)
        return self.add(section, expect, self.current, note)

    def add(self, section, expect=None, weight_set=None, note=""):
        entry = Entry(section=section, expect=expect, weight_set=weight_set, note=note)
        self.entries.append(entry)
        return entry

    def reject(self, block_type, size_format, regen, comp, jump=(1, 1, 1), rule=0, note=""):
        header = encode.header_bytes(block_type, size_format, regen, comp)
        jump_bytes = b"".join(size.to_bytes(2, "little") for size in jump)
        entry = Entry(descriptor=(header, jump_bytes), expect=f"rule {rule}", note=note)
        self.entries.append(entry)
        return entry

    # layout and results

    def layout(self):
        rng = self.rng
        cursor = self.base + rng.randint(1, 31)
        memory = bytearray()
        for entry in self.entries:
            if entry.section is None:
                continue
            if entry.fixed_addr is not None:
                addr = entry.fixed_addr
                assert addr >= self.base + len(memory)
            else:
                gap = entry.gap if entry.gap is not None else rng.randint(0, 200)
                addr = cursor + gap
                if addr % model.LINE_BYTES == 0:
                    addr += rng.randint(1, 31)
                if entry.tree_offset is not None:
                    addr += (entry.tree_offset - addr - len(entry.section.header)) % model.LINE_BYTES
            entry.section.addr = addr
            memory += bytes(rng.getrandbits(8) for _ in range(addr - self.base - len(memory)))
            memory += entry.section.data
            cursor = addr + len(entry.section.data)
            if entry.gap is not None:
                cursor += entry.gap
        memory += bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 100)))
        memory += bytes(rng.getrandbits(8) for _ in range(-len(memory) % model.LINE_BYTES))
        self.memory = model.Memory(self.base, bytes(memory))

        previous_addr = self.base
        for entry in self.entries:
            if entry.section is not None:
                entry.value = entry.section.descriptor(entry.header_fill, entry.jump_fill)
                previous_addr = entry.section.addr
            else:
                header, jump = entry.raw
                entry.value = model.descriptor_value(previous_addr + 7, header, jump)
            if entry.errline is not None:
                self.errlines.append(self.pick_errline(entry))

    def pick_errline(self, entry):
        section = entry.section
        tree_addr = section.addr + len(section.header)
        if entry.errline == "tree":
            return (tree_addr + len(section.tree) - 1) >> 5
        if entry.errline == "tree first":
            return tree_addr >> 5
        start = tree_addr + len(section.tree) + len(section.jump)
        index = entry.errline
        addr = start + sum(len(s) for s in section.streams[:index])
        size = len(section.streams[index])
        return (addr + size // 2) >> 5

    def finish(self):
        self.layout()
        self.results = model.run(self.memory, [e.value for e in self.entries], self.errlines)
        self.beats = [beat for result in self.results for beat in model.beats_of(result)]
        for number, (entry, result) in enumerate(zip(self.entries, self.results)):
            if entry.expect is None:
                good = not result.error and result.literals == entry.section.literals
            else:
                good = result.error and entry.expect in result.detail
            if not good:
                raise AssertionError(f"{self.name} block {number} ({entry.note}): expected "
                                     f"{entry.expect or 'no error'}, model gives {result.detail or 'no error'}")

    def write(self, root, banner):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        data = self.memory.data
        lines = [f"{int.from_bytes(data[i:i + 32], 'little'):064x}" for i in range(0, len(data), 32)]
        meta = [len(self.entries), len(self.beats), len(lines), (self.base >> 5) & 0xFFFFFFFF,
                len(self.errlines), 0, 0, 0]
        model.write_hex(os.path.join(directory, "meta.hex"), [f"{v:08x}" for v in meta], banner)
        model.write_hex(os.path.join(directory, "mem.hex"), lines, banner)
        model.write_hex(os.path.join(directory, "desc.hex"), [f"{e.value:032x}" for e in self.entries], banner)
        model.write_hex(os.path.join(directory, "expect.hex"), [model.beat_text(b) for b in self.beats], banner)
        model.write_hex(os.path.join(directory, "errlines.hex"),
                        [f"{line:09x}" for line in (self.errlines or [0])], banner)
        model.write_hex(os.path.join(directory, "causes.hex"),
                        [f"{error_bits(result):x}" for result in self.results], banner)
        if self.alphabet:
            model.write_hex(os.path.join(directory, "alphabet.hex"),
                            [f"{block:08x}" for block in self.alphabet], banner)

    def summary(self):
        errors = sum(r.error for r in self.results)
        rejected = sum(bool(r.rule) for r in self.results)
        return (f"{self.name:9s} descriptors {len(self.entries):3d}  beats {len(self.beats):6d}  "
                f"lines {len(self.memory.data) // 32:6d}  in error {errors:3d}  rejected {rejected:2d}  "
                f"error lines {len(self.errlines)}")


def error_bits(result):
    """ERROR register bits that a block sets when it runs alone."""
    return sum(1 << bit for bit, cause in enumerate(("rejected", "tree", "stream", "axi"))
               if cause in result.causes)


# ============================================================================
# Weight sets for small sections
# ============================================================================

def small_alphabet_set(rng, max_bits):
    """A complete code over a few letters whose longest code is max_bits."""
    while True:
        letters = rng.sample(range(0x41, 0x5B), rng.randint(max_bits, 1 << max_bits))
        counts = {s: rng.randint(1, 40) for s in letters}
        weight_set = encode.weight_set_for(counts, max_bits)
        if weight_set.max_bits == max_bits:
            return weight_set


def wide_text_set(source):
    sample = source.text(16384)
    weight_set = own_weight_set(sample)
    return weight_set


def wide_fse_set(rng, smallest, largest):
    """A weight set over many symbols whose FSE tree description has smallest..largest bytes."""
    while True:
        last = rng.randint(200, 255)
        present = rng.sample(range(last), rng.randint(90, min(230, last))) + [last]
        spread = rng.uniform(4, 9)
        counts = {s: max(1, int(2 ** rng.uniform(0, spread))) for s in present}
        weight_set = encode.weight_set_for(counts)
        tree = encode.tree_fse(encode.listed_weights(weight_set.weights), rng, 6, rng.random() < 0.5)
        if tree and smallest <= len(tree) <= largest:
            assert model.decode_tree(tree) == (weight_set.weights, weight_set.max_bits)
            return weight_set, tree


def draw(rng, weight_set, count):
    symbols = sorted(symbols_of(weight_set))
    bias = [2.0 ** -weight_set.lengths[s] for s in symbols]
    return bytes(rng.choices(symbols, bias, k=count))


# ============================================================================
# Cases
# ============================================================================

def case_workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    forms = ["direct", "fse"]
    for group in range(4):
        source = None
        for position, kind in enumerate("CTCCTCCS"):
            if kind in "CS":
                source = TextSource(random.Random(rng.getrandbits(32)))
            if kind == "C":
                literals = source.text(16384)
                weight_set = own_weight_set(literals)
                form = forms[(group + position) % 2]
                accuracy_log = 5 if position == 5 else 6
                case.compressed(literals, weight_set, True, form, accuracy_log, note="16 KiB compressed")
            elif kind == "T":
                literals = source.text(16384, symbols_of(case.current))
                case.treeless(literals, True, note="16 KiB treeless")
            else:
                literals = source.text(rng.randint(700, 1000))
                case.compressed(literals, None, False, forms[group % 2], note="single stream")
    case.finish()
    for entry in case.entries:
        if entry.section.block_type == model.BLOCK_COMPRESSED and entry.section.four:
            assert entry.weight_set.max_bits == 11
    return case


def case_small(seed):
    case = Case("small", seed)
    rng = case.rng
    source = TextSource(random.Random(rng.getrandbits(32)))
    text_set = wide_text_set(source)
    text_symbols = symbols_of(text_set)

    for count in (1, 2, 3, 5):
        literals = source.text(count)
        case.compressed(literals, None, False, rng.choice(["direct", "fse"]), note=f"single {count}")
    case.treeless(draw(rng, case.current, 8), False, note="treeless single 8")

    for count, form in ((16, "fse"), (31, "direct"), (32, "fse"), (33, "direct")):
        literals = source.text(count, text_symbols)
        entry = case.compressed(literals, text_set, False, form, note=f"single {count} wide tree")
        entry.header_fill = bytes(rng.getrandbits(8) for _ in range(2))
        entry.jump_fill = bytes(rng.getrandbits(8) for _ in range(6))
    case.treeless(source.text(17, text_symbols), False, note="treeless single 17")

    for count, max_bits in ((47, 2), (63, 3), (64, 4), (40, 2), (50, 3)):
        weight_set = small_alphabet_set(rng, max_bits)
        case.compressed(draw(rng, weight_set, count), weight_set, False, rng.choice(["direct", "fse"]),
                        note=f"single {count} max {max_bits} bits")
    case.treeless(draw(rng, case.current, 64), False, note="treeless single 64 short codes")

    # The last literal 'a' leaves one bit, so its zero-filled lookup holds two literals.
    ab_set = encode.weight_set_for({0x61: 2, 0x62: 1, 0x63: 1})
    ab_literals = bytes(rng.choice(b"abc") for _ in range(20)) + b"a"
    entry = case.compressed(ab_literals, ab_set, False, "direct", note="one-literal remainder")
    stats = {}
    model.decode_stream(entry.section.streams[0], len(ab_literals), ab_set.table(), stats)
    assert stats.get("split") == 1

    for count in (4, 12, 24, 48):
        literals = source.text(count)
        case.compressed(literals, None, False, rng.choice(["direct", "fse"]), note=f"single {count}")
    case.treeless(draw(rng, case.current, 7), True, note="treeless four 7")

    for count in (200, 511, 1000, 1023):
        literals = source.text(count)
        case.compressed(literals, None, False, rng.choice(["direct", "fse"]), note=f"single {count}")

    for count in (6, 7, 9, 10, 13, 64, 100, 1000):
        literals = source.text(count)
        case.compressed(literals, None, True, rng.choice(["direct", "fse"]), note=f"four {count}")
    case.treeless(draw(rng, case.current, 100), True, note="treeless four 100")
    case.treeless(draw(rng, case.current, 6), True, note="treeless four 6")
    case.treeless(draw(rng, case.current, 9), True, note="treeless four 9")

    weight_set = small_alphabet_set(rng, 3)
    case.compressed(draw(rng, weight_set, 64), weight_set, True, "fse", 5, note="four 64 max 3 bits")
    case.compressed(source.text(1000, text_symbols), text_set, True, "direct", size_format=2,
                    note="four 1000 four-byte header")
    case.compressed(source.text(2000, text_symbols), text_set, True, "fse", note="four 2000 wide tree")

    # Long FSE trees that start at the last byte of a line reach the fourth
    # line of the weight decoder's store, and from 98 bytes a fifth. They draw
    # from a random source of their own, so the sections above keep their bytes
    # and places.
    wide = random.Random(f"{seed}:small:long trees")
    for smallest, largest, four, count in ((66, 70, False, 400), (98, 127, True, 1200)):
        weight_set, tree = wide_fse_set(wide, smallest, largest)
        section = encode.encode_section(draw(wide, weight_set, count), weight_set, tree, four)
        entry = case.add(section, None, weight_set, f"{count} literals, FSE tree of {len(tree)} bytes")
        entry.tree_offset = 31
        case.current = weight_set
        case.treeless(draw(wide, weight_set, 300), not four, note="treeless after a long FSE tree")
    case.finish()

    # tree bytes from the line start: 96 and up, and a fifth line
    reach = []
    for entry in case.entries:
        if entry.tree_offset is not None:
            first = entry.section.addr + len(entry.section.header)
            assert first % model.LINE_BYTES == entry.tree_offset
            reach.append(entry.tree_offset + len(entry.section.tree) - 1)
    assert min(reach) >= 96 and max(reach) >= 4 * model.LINE_BYTES
    return case


def case_reject(seed):
    case = Case("reject", seed)
    rng = case.rng
    source = TextSource(random.Random(rng.getrandbits(32)))

    def valid(index):
        if index % 3 == 2:
            case.treeless(draw(rng, case.current, rng.randint(6, 60)), rng.random() < 0.5, note="valid treeless")
        else:
            four = index % 2 == 0
            case.compressed(source.text(rng.randint(6, 80)), None, four, note="valid compressed")

    case.reject(2, 0, 0, 40, rule=2, note="compressed, regen 0")
    case.reject(3, 1, 40, 30, jump=(5, 5, 5), rule=7, note="treeless before any compressed")
    rejects = [
        (0, 0, 40, 41, (1, 1, 1), 1, "raw"),
        (1, 0, 40, 1, (1, 1, 1), 1, "rle"),
        (2, 0, 0, 40, (1, 1, 1), 2, "regen 0"),
        (2, 3, 16385, 12000, (3000, 3000, 3000), 2, "regen 16385"),
        (2, 1, 5, 20, (2, 2, 2), 3, "four-stream regen 5"),
        (3, 3, 16384, 16385, (4000, 4000, 4000), 4, "comp 16385"),
        (2, 0, 10, 1, (0, 0, 0), 5, "single compressed comp 1"),
        (3, 0, 10, 0, (0, 0, 0), 5, "single treeless comp 0"),
        (2, 1, 10, 10, (1, 1, 1), 5, "four compressed comp 10"),
        (3, 1, 10, 9, (1, 1, 1), 5, "four treeless comp 9"),
        (2, 1, 40, 60, (0, 10, 10), 6, "s1 0"),
        (2, 1, 40, 60, (10, 0, 10), 6, "s2 0"),
        (3, 1, 40, 60, (10, 10, 0), 6, "s3 0"),
        (2, 2, 400, 300, (100, 100, 94), 6, "jump table beyond comp"),
    ]
    valid(0)
    for index, (block_type, size_format, regen, comp, jump, rule, note) in enumerate(rejects):
        case.reject(block_type, size_format, regen, comp, jump, rule, note)
        valid(index + 1)

    case.compressed(source.text(6), None, True, note="four 6 edge")
    literals = source.text(16384)
    case.compressed(literals, None, True, note="four 16384 edge")
    case.treeless(source.text(16384, symbols_of(case.current)), True, note="treeless 16384 edge")
    case.finish()
    return case


def corrupt_fse_accuracy(tree):
    body = bytearray(tree)
    body[1] = (body[1] & 0xF0) | 2
    return bytes(body)


def case_errors(seed):
    case = Case("errors", seed)
    rng = case.rng
    source = TextSource(random.Random(rng.getrandbits(32)))

    def good(count=None, four=None):
        four = rng.random() < 0.5 if four is None else four
        count = count or rng.randint(20, 300)
        return case.compressed(source.text(count), None, four, note="good compressed")

    def bad_tree(tree, expect, four=True, count=60):
        literals = source.text(count)
        weight_set = own_weight_set(literals)
        section = encode.encode_section(literals, weight_set, tree, four)
        case.current = None
        return case.add(section, expect, None, f"tree {expect}")

    def valid_fse_tree(literals):
        weight_set = own_weight_set(literals)
        return encode.tree_for(weight_set, "fse", rng, 6, False)

    # tree failure, then the current set
    good(100, True)
    literals = source.text(120)
    bad_tree(corrupt_fse_accuracy(valid_fse_tree(literals)), "accuracy_log")
    case.entries[-1].note = "accuracy log 7"
    case.add(encode.encode_section(draw(rng, own_weight_set(literals), 50), own_weight_set(literals), None, True),
             "invalid set", None, "treeless after failed tree")
    good(150, True)
    case.treeless(source.text(80, symbols_of(case.current)), True, note="treeless after good tree")

    # kinds of tree error
    tree = valid_fse_tree(source.text(200))
    bad_tree(bytes([2]) + tree[1:3], "fse_description")
    good()
    thirteen = encode.write_ncount([1] * 12 + [52], 6) + b"\x5a\x33"
    bad_tree(bytes([len(thirteen)]) + thirteen, "fse_description")
    good()
    tree = bytearray(valid_fse_tree(source.text(200)))
    tree[-1] = 0
    bad_tree(bytes(tree), "fse_bitstream")
    good()
    bad_tree(b"\x00", "fse_description", four=False)
    good()
    many = [0] * 200 + [1] * 60 + [2] * 40
    rng.shuffle(many)
    norm = encode.normalize([200, 60, 40], 6, False)
    body = encode.write_ncount(norm, 6) + encode.fse_encode(many, norm, 6, rng)
    bad_tree(bytes([len(body)]) + body, "too_many_weights")
    good()
    bad_tree(bytes([0x81, 0xC1]), "weight_above_11", four=False)
    good()
    bad_tree(bytes([0x81, 0x31]), "remainder")
    good()
    bad_tree(bytes([0x80, 0x20]), "weight_one_count", four=False)
    good()
    bad_tree(bytes([0x81, 0x00]), "weight_total_zero")
    good()
    bad_tree(bytes([0x83, 0xBB, 0x10]), "table_log")
    good()

    # fit: the descriptor's comp leaves no room for the tree
    literals = source.text(90)
    weight_set = own_weight_set(literals)
    whole = encode.encode_section(literals, weight_set, encode.tree_for(weight_set, "direct", rng), True)
    short = encode.Section(model.BLOCK_COMPRESSED, 90, whole.tree, whole.streams, True,
                           comp=whole.comp - len(whole.tree) + 2)
    case.add(short, "fit", None, "fit")
    case.current = None
    good()

    # stream errors
    literals = source.text(200)
    weight_set = own_weight_set(literals)
    section = encode.encode_section(literals, weight_set, encode.tree_for(weight_set, "fse", rng), True)
    damaged = list(section.streams)
    damaged[1] = damaged[1][:-1] + b"\x00"
    case.add(encode.Section(model.BLOCK_COMPRESSED, 200, section.tree, damaged, True), "stream 1 bits",
             weight_set, "last byte 0")
    case.current = weight_set
    case.treeless(source.text(60, symbols_of(weight_set)), True, note="treeless after stream error")

    literals = source.text(150)
    weight_set = own_weight_set(literals)
    extra = draw(rng, weight_set, 3)
    tree = encode.tree_for(weight_set, "direct", rng)
    stream = encode.encode_stream(literals + extra, weight_set)
    case.add(encode.Section(model.BLOCK_COMPRESSED, 150, tree, [stream], False), "stream 0 bits",
             weight_set, "leftover bits")
    case.current = weight_set
    good()

    literals = source.text(120)
    weight_set = own_weight_set(literals)
    tree = encode.tree_for(weight_set, "fse", rng)
    counts = model.stream_counts(120, True)
    streams = []
    start = 0
    for index, count in enumerate(counts):
        part = literals[start:start + count]
        start += count
        if index == 3:
            part = part[:-1]
        streams.append(encode.encode_stream(part, weight_set))
    case.add(encode.Section(model.BLOCK_COMPRESSED, 120, tree, streams, True), "stream 3 bits",
             weight_set, "overrun")
    case.current = weight_set
    good()

    # AXI error lines
    entry = case.compressed(source.text(300), None, True, "direct", expect="tree axi", note="axi tree line")
    entry.gap = 96
    case.current = None
    good()
    literals = source.text(16384)
    entry = case.compressed(literals, None, True, "fse", expect="stream 2 axi", note="axi stream line")
    entry.gap = 96
    entry.errline = 2
    case.entries[-3].errline = "tree"
    good()

    # early stop: a huge stream with ten literals, then a good block in the same slot
    literals = source.text(40)
    weight_set = own_weight_set(literals)
    tree = encode.tree_for(weight_set, "fse", rng)
    counts = model.stream_counts(40, True)
    streams = []
    start = 0
    for index, count in enumerate(counts):
        stream = encode.encode_stream(literals[start:start + count], weight_set)
        start += count
        if index == 0:
            stream = bytes(rng.getrandbits(8) for _ in range(12000)) + stream
        streams.append(stream)
    case.add(encode.Section(model.BLOCK_COMPRESSED, 40, tree, streams, True), "stream 0 bits",
             weight_set, "early stop, 12000-byte stream")
    case.current = weight_set
    good(50, False)
    good(50, True)
    good(50, False)
    good(4000, True)

    # fit errors one byte short, whose trees still become the valid current set
    extra = random.Random(f"{seed}:errors:fit")
    extra_source = TextSource(random.Random(extra.getrandbits(32)))
    for four in (True, False):
        literals = extra_source.text(90 if four else 70)
        weight_set = own_weight_set(literals)
        tree = encode.tree_for(weight_set, extra.choice(["direct", "fse"]), extra)
        whole = encode.encode_section(literals, weight_set, tree, four)
        comp = len(tree)
        if four:
            comp += 6 + sum(len(stream) for stream in whole.streams[:3])
        short = encode.Section(model.BLOCK_COMPRESSED, len(literals), tree, whole.streams, four, comp=comp)
        entry = case.add(short, "tree fit", None, f"fit, {'four' if four else 'single'} streams")
        entry.stand_in = whole
        case.current = weight_set
        case.treeless(extra_source.text(60, symbols_of(weight_set)), four, note="treeless after a fit error")

    # an incomplete tree clears the set that the fit errors left valid
    literals = extra_source.text(60)
    section = encode.encode_section(literals, own_weight_set(literals), bytes([0x83, 0x22, 0x10]), True)
    case.add(section, "tree remainder", None, "incomplete tree")
    literals = extra_source.text(80, symbols_of(case.current))
    case.add(encode.encode_section(literals, case.current, None, True), "invalid set", None,
             "treeless after an incomplete tree")

    # FSE description with no weight stream after it
    header = encode.write_ncount(encode.normalize([10, 20, 30, 4], 6, False), 6)
    literals = extra_source.text(50)
    section = encode.encode_section(literals, own_weight_set(literals), bytes([len(header)]) + header, True)
    case.add(section, "tree fse_bitstream", None, "FSE description alone")

    # read error on the line holding the tree's first byte
    literals = extra_source.text(200)
    weight_set = own_weight_set(literals)
    section = encode.encode_section(literals, weight_set, encode.tree_for(weight_set, "fse", extra), True)
    entry = case.add(section, "tree axi", None, "axi first tree line")
    entry.gap = 96
    entry.tree_offset = 31
    entry.errline = "tree first"

    literals = extra_source.text(300)
    weight_set = own_weight_set(literals)
    section = encode.encode_section(literals, weight_set, encode.tree_for(weight_set, "direct", extra), False)
    case.add(section, None, weight_set, "good compressed")
    case.current = weight_set
    case.finish()
    return case


def case_order(seed):
    case = Case("order", seed)
    rng = case.rng

    def long(note):
        source = TextSource(random.Random(rng.getrandbits(32)))
        return case.compressed(source.text(16384), None, True, rng.choice(["direct", "fse"]), note=note)

    source = TextSource(random.Random(rng.getrandbits(32)))
    long("A, slot 0")
    for slot in (1, 2, 3):
        long(f"long, slot {slot}")
    case.compressed(source.text(20), None, False, note="B, 20 literals, slot 0")
    for slot in (1, 2, 3):
        long(f"long, slot {slot}")
    long("C, slot 0")
    for slot in (1, 2, 3):
        case.compressed(source.text(rng.randint(30, 90)), None, False, note=f"filler, slot {slot}")
    long("block 0, slot 0")
    case.compressed(source.text(100), None, False, note="block 1, 100 literals, slot 1")
    for slot in (2, 3, 0):
        long(f"long, slot {slot}")
    long("block 5, slot 1")

    # A block in each slot, then a block of 6 or 9 literals in each slot whose
    # stream 3 has no literals and is in error. Its own draw keeps the blocks
    # above where they were.
    extra = random.Random(f"{seed}:order:empty")
    extra_source = TextSource(random.Random(extra.getrandbits(32)))
    for slot in range(4):
        literals = extra_source.text(extra.randint(900, 1100))
        weight_set = own_weight_set(literals)
        tree = encode.tree_for(weight_set, extra.choice(["direct", "fse"]), extra, 6, extra.random() < 0.7)
        case.add(encode.encode_section(literals, weight_set, tree, True), None, weight_set,
                 f"block D, slot {slot}")
    for slot in range(4):
        count = 6 if slot % 2 == 0 else 9
        literals = extra_source.text(count)
        weight_set = own_weight_set(literals)
        tree = encode.tree_for(weight_set, extra.choice(["direct", "fse"]), extra)
        share = model.stream_counts(count, True)[0]
        streams = [encode.encode_stream(literals[share * k:share * (k + 1)], weight_set) for k in range(3)]
        if slot < 2:
            streams.append(encode.encode_stream(literals[:1], weight_set))
            note = "leftover bits"
        else:
            streams.append(b"\x00")
            note = "last byte 0"
        section = encode.Section(model.BLOCK_COMPRESSED, count, tree, streams, True)
        case.add(section, "stream 3 bits", weight_set, f"block E, slot {slot}, empty stream 3, {note}")
        case.current = weight_set
    case.finish()
    return case


def case_tiny(seed):
    case = Case("tiny", seed)
    rng = case.rng
    source = TextSource(random.Random(rng.getrandbits(32)))
    for index in range(64):
        count = rng.randint(200, 1000)
        if index % 4 == 3:
            case.treeless(source.text(count, symbols_of(case.current)), False, note="tiny treeless")
        else:
            case.compressed(source.text(count), None, False, rng.choice(["direct", "fse"]), note="tiny")
    case.finish()
    return case


def last_entry_bits(stream, count, table):
    """Bits taken by the final lookup of a stream's count, and the bits left."""
    bits = model.BackwardBits(stream)
    done = 0
    taken = 0
    while done < count:
        first, second, total, first_bits, two = model.entry_fields(table[bits.peek(model.TABLE_LOG)])
        taken = total if two and done + 2 <= count else first_bits
        done += 2 if two and done + 2 <= count else 1
        bits.bits_left -= taken
    return taken, bits.bits_left


def case_bound(seed):
    """Four-stream blocks, one in each slot, whose streams all reach their
    count in the first line read. The coded part of each stream starts at a
    line boundary and leaves fewer than 11 bits of that line after the count,
    but enough for the last lookup, so a lane can finish only if it does not
    wait for the lines below, which hold random bytes."""
    case = Case("bound", seed)
    rng = case.rng
    source = TextSource(random.Random(rng.getrandbits(32)))
    tree_offset = 3
    for slot in range(4):
        while True:
            literals = source.text(rng.randint(40, 72))
            weight_set = own_weight_set(literals)
            table = weight_set.table()
            symbols = sorted(symbols_of(weight_set))
            tree = encode.tree_for(weight_set, rng.choice(["direct", "fse"]), rng)
            counts = model.stream_counts(len(literals), True)
            start = (tree_offset + len(tree) + 6) % model.LINE_BYTES
            streams = []
            position = 0
            for count in counts:
                part = literals[position:position + count]
                position += count
                coded = None
                for _ in range(200):
                    extra = bytes(rng.choices(symbols, k=rng.randint(1, 3)))
                    candidate = encode.encode_stream(part + extra, weight_set)
                    taken, left = last_entry_bits(candidate, count, table)
                    if len(candidate) <= model.LINE_BYTES and 11 - taken <= left <= 10:
                        coded = candidate
                        break
                if coded is None:
                    break
                fill = (-start) % model.LINE_BYTES + 2 * model.LINE_BYTES
                streams.append(bytes(rng.getrandbits(8) for _ in range(fill)) + coded)
                start = len(coded) % model.LINE_BYTES
            if len(streams) == 4:
                break
        section = encode.Section(model.BLOCK_COMPRESSED, len(literals), tree, streams, True)
        section.literals = bytes(literals)
        entry = case.add(section, "bits", weight_set, f"count in the first line, slot {slot}")
        entry.tree_offset = tree_offset
        case.current = weight_set
    case.finish()

    # each stream's coded part starts a line
    for entry in case.entries:
        section = entry.section
        addr = section.addr + len(section.header) + len(section.tree) + len(section.jump)
        for stream in section.streams:
            coded = (addr + len(stream) - 1) // model.LINE_BYTES * model.LINE_BYTES
            assert addr + len(stream) - coded <= model.LINE_BYTES and coded - addr >= 2 * model.LINE_BYTES
            addr += len(stream)
    return case


# ============================================================================
# Counts above the weights' alphabet
# ============================================================================

# The example of the Design Specification, section 3.4: accuracy log 5,
# counts 11, 10 and 10 for weights 0 to 2, a zero run over 3 to 11 and a
# count of 1 for symbol 12. Its weight stream decodes the listed weights
# below, and symbol 4's weight is derived.
EXAMPLE_ADDR = 0x1000
EXAMPLE_TREE = bytes.fromhex("06c096f70e2364")
EXAMPLE_STREAM = bytes.fromhex("d14101")
EXAMPLE_WEIGHTS = [2, 1, 0, 1]
EXAMPLE_LITERALS = bytes([0, 1, 3, 4, 4, 0, 1, 4])

# Symbol and count of the stray entry, four streams or one, and accuracy log
STRAY_COUNTS = [
    (12, -1, True, 6),
    (12, 4, True, 5),
    (13, -1, False, 6),
    (97, 1, True, 5),
    (97, -1, False, 5),
    (160, 7, False, 6),
    (255, -1, True, 5),
    (255, 1, False, 6),
    (255, 2, True, 6),
]


def stray_count_tree(weight_set, rng, accuracy_log, strays):
    """FSE tree description of a weight set that also gives counts to
    symbols above 11 (strays maps symbol to count, in symbol order). The
    weight stream's states never decode those symbols."""
    listed = encode.listed_weights(weight_set.weights)
    counts = [0] * model.FSE_SYMBOLS
    for weight in listed:
        counts[weight] += 1
    norm = encode.normalize(counts, accuracy_log, rng.random() < 0.5)
    for _ in range(sum(abs(count) for count in strays.values())):
        norm[norm.index(max(norm))] -= 1
    assert all(norm[weight] for weight in set(listed))
    last = max(weight for weight in range(len(norm)) if norm[weight])
    norm = norm[:last + 1]
    for symbol, count in strays.items():
        assert symbol >= len(norm)
        norm += [0] * (symbol - len(norm)) + [count]
    body = encode.write_ncount(norm, accuracy_log) + encode.fse_encode(listed, norm, accuracy_log, rng)
    assert len(body) < 128
    return bytes([len(body)]) + body


def deep_set(rng):
    """Twelve symbols with doubling counts. The most frequent has weight 11
    and is listed, since the highest symbol is one of the two rarest."""
    symbols = sorted(rng.sample(range(0x30, 0x7B), 12))
    ranking = symbols[:-1]
    rng.shuffle(ranking)
    ranking.insert(0, symbols[-1])
    weight_set = encode.weight_set_for({s: 1 << max(rank - 1, 0) for rank, s in enumerate(ranking)})
    assert 11 in encode.listed_weights(weight_set.weights)
    return weight_set


# Early-stop streams end at line offset 7, so the lane uses up the line read
# first within two chunks and asks for another while its first reads are
# still out. Seven lines keep one to ask for after a full prefetch window.
STOP_TAIL  = 8
STOP_LINES = 7


def early_stop_stream(literals, weight_set, start, rng):
    """Random lines under a coded tail, ending STOP_TAIL bytes into a line
    for a stream that starts at line offset start. Every lookup of the
    count finds its 11 bits in the last STOP_TAIL bytes."""
    coded = encode.encode_stream(literals, weight_set)
    length = STOP_LINES * model.LINE_BYTES + (STOP_TAIL - start) % model.LINE_BYTES
    stream = bytes(rng.getrandbits(8) for _ in range(length - len(coded))) + coded

    table = weight_set.table()
    bits = model.BackwardBits(stream)
    done = 0
    while done < len(literals):
        assert 8 * len(stream) - bits.bits_left + model.TABLE_LOG <= 8 * STOP_TAIL
        first, second, total, first_bits, two = model.entry_fields(table[bits.peek(model.TABLE_LOG)])
        pair = two and done + 2 <= len(literals)
        done += 2 if pair else 1
        bits.bits_left -= total if pair else first_bits
    return stream


def case_fse_symbols(seed):
    """Tree descriptions that count a symbol above 11, each followed by a
    Treeless block coded with the weights that it describes, then a good tree
    and a Treeless block on it. Written as an errors case for the bench, with
    the blocks that the alphabet rule puts in error listed in alphabet.hex.
    Rounds of early-stopping streams in every slot close the case."""
    case = Case("errors", seed, draw_key="fse symbols", base=EXAMPLE_ADDR)
    rng = case.rng
    source = TextSource(random.Random(rng.getrandbits(32)))

    def stray(section, note):
        case.current = None
        case.alphabet.append(len(case.entries))
        return case.add(section, "tree fse_description", None, note)

    def treeless_in_error(weight_set, four):
        literals = draw(rng, weight_set, rng.randint(6, 90))
        case.alphabet.append(len(case.entries))
        case.add(encode.encode_section(literals, weight_set, None, four), "tree invalid set", None,
                 "treeless after a stray count")

    def good(four, accuracy_log, weight_set=None, count=None):
        count = count or rng.randint(40, 200)
        literals = source.text(count) if weight_set is None else draw(rng, weight_set, count)
        entry = case.compressed(literals, weight_set, four, "fse", accuracy_log, note="good compressed")
        assert entry.section.tree[0] < 128
        literals = draw(rng, case.current, rng.randint(6, 120))
        case.treeless(literals, four, note="treeless after a good tree")

    # the specification's example at its own address
    example_set = model.WeightSet(*model.decode_tree_list(EXAMPLE_WEIGHTS))
    assert encode.encode_stream(EXAMPLE_LITERALS, example_set) == EXAMPLE_STREAM
    section = encode.Section(model.BLOCK_COMPRESSED, len(EXAMPLE_LITERALS), EXAMPLE_TREE,
                             [EXAMPLE_STREAM], False)
    section.literals = EXAMPLE_LITERALS
    assert section.header == bytes.fromhex("828002")
    entry = stray(section, "specification example")
    entry.fixed_addr = EXAMPLE_ADDR
    treeless_in_error(example_set, False)
    good(False, 5)

    # stray counts over symbols, counts, streams and accuracy logs
    for index, (symbol, count, four, accuracy_log) in enumerate(STRAY_COUNTS):
        if index % 3 == 0:
            weight_set = own_weight_set(source.text(rng.randint(60, 160)))
        else:
            weight_set = small_alphabet_set(rng, rng.randint(2, 4))
        literals = draw(rng, weight_set, rng.randint(20, 120))
        tree = stray_count_tree(weight_set, rng, accuracy_log, {symbol: count})
        stray(encode.encode_section(literals, weight_set, tree, four),
              f"symbol {symbol} count {count}, accuracy log {accuracy_log}")
        treeless_in_error(weight_set, four)
        if index % 4 == 0:
            treeless_in_error(weight_set, not four)
        good(not four if index % 2 else four, 5 if accuracy_log == 6 else 6)

    # Weights up to 11, then a count field of 0 for symbol 12, a zero run
    # over 13 and a count of -1 for 14. Only the count of 14 breaks the
    # rule, and the decoder must walk the zero counts above 11 to reach it.
    weight_set = deep_set(rng)
    literals = draw(rng, weight_set, rng.randint(60, 200))
    tree = stray_count_tree(weight_set, rng, 6, {12: 0, 14: -1})
    stray(encode.encode_section(literals, weight_set, tree, True),
          "symbol 12 count 0, symbol 14 count -1, accuracy log 6")
    treeless_in_error(weight_set, True)
    good(False, 5)

    # weight 11, the alphabet's top, in a good FSE description
    good(True, 6, deep_set(rng), 300)

    # a stream's AXI error, for the bench's checks of ERROR
    entry = case.compressed(source.text(2000), None, True, "direct", expect="stream 2 axi",
                            note="axi stream line")
    entry.gap = 96
    entry.errline = 2
    good(False, 6)

    # Early stops, then a good block in each slot (Design Review, finding 5).
    # Every stream reaches its count in the line read first, while the lines
    # below it are still being read at the errors test's latency. A lane that
    # reported idle with reads out would have its clock stopped when they
    # return and keep counting them, losing at least one more place of its
    # six-line prefetch window (Design Specification, section 3.3) each
    # round. After six rounds it could never request a line.
    stop = random.Random(f"{seed}:fse symbols:early stop")
    weight_set = small_alphabet_set(stop, 3)
    tree = encode.tree_for(weight_set, "direct", stop)
    tree_offset = 2
    for round_index in range(6):
        for slot in range(4):
            block_tree = tree if round_index == slot == 0 else b""
            literals = draw(stop, weight_set, 16)
            streams = []
            start = (tree_offset + len(block_tree) + 6) % model.LINE_BYTES
            position = 0
            for count in model.stream_counts(len(literals), True):
                streams.append(early_stop_stream(literals[position:position + count], weight_set, start, stop))
                position += count
                start = STOP_TAIL
            block_type = model.BLOCK_COMPRESSED if block_tree else model.BLOCK_TREELESS
            section = encode.Section(block_type, len(literals), block_tree, streams, True)
            entry = case.add(section, "stream 0 bits", weight_set, f"early stop, round {round_index}, slot {slot}")
            entry.tree_offset = tree_offset
            case.current = weight_set
    for slot in range(4):
        case.treeless(draw(stop, weight_set, stop.randint(300, 600)), True,
                      note=f"good block after the early stops, slot {slot}")
    case.finish()
    assert case.alphabet == [n for n, result in enumerate(case.results) if "tree" in result.causes]
    return case


BUILDERS = {
    "workload": case_workload,
    "small": case_small,
    "reject": case_reject,
    "errors": case_errors,
    "order": case_order,
    "tiny": case_tiny,
    "bound": case_bound,
}


# Cases of one change, under the names of the bench's tests that load them
CHANGE_SETS = {
    "fse-symbols": {"errors": case_fse_symbols, "bound": case_bound},
}


def build(name, seed=DEFAULT_SEED):
    return BUILDERS[name](seed)


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the decoder's test cases (meta, mem, desc, expect, errlines) from a seed.",
        epilog="examples: model/gen_cases.py --out tests/cases\n"
               "          model/gen_cases.py --set fse-symbols --out eco/cases",
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--set", choices=sorted(CHANGE_SETS),
                        help="the cases of one change in place of the base cases (default folder eco/cases)")
    parser.add_argument("--out")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args(argv)

    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    if arguments.set:
        builders = CHANGE_SETS[arguments.set]
        out = arguments.out or os.path.join(root, "eco", "cases")
        banner = f"generated by model/gen_cases.py --seed {arguments.seed} --set {arguments.set}, do not edit"
    else:
        builders = BUILDERS
        out = arguments.out or os.path.join(root, "tests", "cases")
        banner = f"generated by model/gen_cases.py --seed {arguments.seed}, do not edit"
    names = arguments.cases or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"no case {', '.join(unknown)} in this set")

    for name in names:
        case = builders[name](arguments.seed)
        case.write(out, banner)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
