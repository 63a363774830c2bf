# ============================================================================
# layout_reader.py : LEF, DEF and netlist readers for layout checks
# ============================================================================

import gzip
import pathlib
import re

# Fill and decap cells, which the flow leaves out of utilization
SPACER_CLASSES = {"CORE SPACER", "CORE ANTENNACELL"}

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "tri",
    "assign", "supply0", "supply1", "parameter", "localparam", "defparam",
}


class Unreadable(Exception):
    pass


class Master:
    def __init__(self, name, kind, width, height):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_standard(self):
        return self.kind.startswith("CORE") or self.kind.startswith("ENDCAP")

    # Fill, decap, tap and endcap cells hold no logic.
    @property
    def is_physical(self):
        return (self.kind in SPACER_CLASSES or self.kind == "CORE WELLTAP"
                or self.kind.startswith("ENDCAP"))


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []


def open_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        count = 0
        with open_text(path) as stream:
            for kind, name, fields in lef_blocks(stream, path):
                count += 1
                if kind == "SITE" and "SIZE" in fields:
                    sites[name] = fields["SIZE"]
                elif kind == "MACRO":
                    if "CLASS" not in fields or "SIZE" not in fields:
                        raise Unreadable(f"{path}: macro {name} has no CLASS or SIZE")
                    width, height = fields["SIZE"]
                    masters[name] = Master(name, fields["CLASS"], width, height)
        if count == 0:
            raise Unreadable(f"{path}: no layer, site or macro")
    return masters, sites


# Yields each layer name, and each SITE and MACRO with the CLASS and SIZE
# stated before its pins.
def lef_blocks(stream, path):
    kind = name = None
    fields = {}
    in_pins = False
    for line in stream:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if kind is None:
            if words[0] == "LAYER" and len(words) > 1:
                yield "LAYER", words[1], {}
            elif words[0] in ("SITE", "MACRO") and len(words) > 1:
                kind, name, fields, in_pins = words[0], words[1], {}, False
            elif words[0] == "PROPERTYDEFINITIONS":
                kind, name, fields, in_pins = words[0], words[0], {}, True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            if kind != "PROPERTYDEFINITIONS":
                yield kind, name, fields
            kind = None
        elif words[0] in ("PIN", "OBS"):
            in_pins = True
        elif in_pins:
            continue
        elif words[0] == "CLASS":
            fields["CLASS"] = " ".join(words[1:words.index(";")])
        elif words[0] == "SIZE":
            try:
                fields["SIZE"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: unreadable size of {name}: {line.strip()}")
    if kind is not None:
        raise Unreadable(f"{path}: {kind} {name} has no end")


# ============================================================================
# DEF
# ============================================================================

# Section ends carry no semicolon and stand on lines of their own.
def def_statements(stream):
    tokens = []
    for line in stream:
        words = line.split()
        if words[:1] == ["END"] and not tokens:
            yield words
            continue
        for token in words:
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith("\\"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


# Only the header, rows and components are read, which in a routed DEF is a
# small part of the file.
def read_def(path):
    design = Design()
    expected = None
    with open_text(path) as stream:
        statements = def_statements(stream)
        for tokens in statements:
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "DESIGN":
                design.name = tokens[1]
            elif keyword == "UNITS":
                design.units = float(tokens[-1])
            elif keyword == "DIEAREA":
                numbers = [float(token) for token in tokens[1:] if token not in "()"]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                design.rows.append(parse_row(tokens, path))
            elif keyword == "COMPONENTS":
                expected = int(tokens[1])
                break
        if expected is None:
            raise Unreadable(f"{path}: no COMPONENTS section")

        for tokens in statements:
            if tokens[:2] == ["END", "COMPONENTS"]:
                break
            if len(tokens) < 3 or tokens[0] != "-":
                raise Unreadable(f"{path}: unreadable component '{' '.join(tokens[:6])}'")
            design.components.append((tokens[1], tokens[2]))
        else:
            raise Unreadable(f"{path}: COMPONENTS section has no end")

    if design.units is None or design.die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    if len(design.components) != expected:
        raise Unreadable(f"{path}: {len(design.components)} components read, {expected} declared")
    return design


def parse_row(tokens, path):
    try:
        site, x, y = tokens[2], float(tokens[3]), float(tokens[4])
        columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in tokens:
            index = tokens.index("DO")
            columns, lines = int(tokens[index + 1]), int(tokens[index + 3])
        if "STEP" in tokens:
            index = tokens.index("STEP")
            step_x, step_y = float(tokens[index + 1]), float(tokens[index + 2])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: unreadable row '{' '.join(tokens)}'")
    return site, x, y, columns, lines, step_x, step_y


def row_box(design, sites):
    if not design.rows:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in sites:
            raise Unreadable(f"site {site} is in no LEF")
        width, height = (value * design.units for value in sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


def read_netlist(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = []
    instances = []
    statement = []
    depth = 0
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token == "endmodule":
            statement = []
            continue
        if token in "({":
            depth += 1
        elif token in ")}":
            depth -= 1
        if token == ";" and depth == 0:
            if statement and statement[0] == "module":
                modules.append(statement[1])
            elif statement and statement[0] not in VERILOG_KEYWORDS:
                instances.append(instance_of(statement, path))
            statement = []
            continue
        if depth == 0 or len(statement) < 4:
            statement.append(token)

    if depth != 0 or statement:
        raise Unreadable(f"{path}: the netlist ends inside a statement")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules, instances


def instance_of(statement, path):
    cell = statement[0]
    rest = statement[1:]
    if rest and rest[0] == "#":
        raise Unreadable(f"{path}: parameterized instance of {cell}")
    if not rest or not re.match(r"\\\S+|[A-Za-z_]", rest[0]):
        raise Unreadable(f"{path}: unreadable statement '{' '.join(statement)}'")
    return cell, rest[0]
