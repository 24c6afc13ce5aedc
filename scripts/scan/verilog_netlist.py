import re

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
    |(?P<comment>//[^\n]*|/\*.*?\*/|\(\*[^;]*?\*\))
    |(?P<escaped>\\\S+)
    |(?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<name>[A-Za-z_][\w$]*)
    |(?P<directive>`[A-Za-z_]\w*[^\n]*)
    |(?P<string>"[^"]*")
    |(?P<symbol>[()\[\]{},;:.=\#\-+])
    |(?P<other>.)
    """,
    re.S | re.X,
)

DIRECTIONS = {"input", "output", "inout"}
DECLARATIONS = DIRECTIONS | {"wire", "reg", "logic", "tri", "supply0", "supply1"}
TYPE_WORDS = {"wire", "reg", "logic", "tri", "signed", "unsigned"}


class NetlistError(Exception):
    pass


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive", "string"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


def constant_bits(text):
    # Most significant bit first, as in a concatenation.
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [(value >> bit) & 1 for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    if any(character in "xXzZ?" for character in digits):
        raise NetlistError(f"constant {text} holds unknown bits")
    value = int(digits, base)
    width = int(size) if size else 32
    return [(value >> bit) & 1 for bit in range(width - 1, -1, -1)]


class Stream:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError("text ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass


def read_range(stream):
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


def range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def module_ports(paths):
    """Direction of every pin of every module in library or model files, for cells and macros."""
    ports = {}
    for path in paths:
        with open(path) as handle:
            items = tokens(handle.read())
        stream = Stream(items)
        while stream.peek()[0] != "end":
            if stream.take() != "module":
                continue
            name = stream.take()
            pins = {}
            direction = None
            depth = 0
            while True:
                value = stream.take()
                if value == "endmodule":
                    break
                if value in DIRECTIONS:
                    direction = value
                elif value == ";":
                    direction = None
                elif value in ("(", "["):
                    depth += 1
                elif value in (")", "]"):
                    depth -= 1
                elif value in ("module", "primitive"):
                    raise NetlistError(f"{path}: module {name} has no end")
                elif direction and depth <= 1 and stream.items[stream.index - 1][0] == "name" \
                        and value not in TYPE_WORDS:
                    pins[value] = direction
            ports[name] = pins
    return ports


class Netlist:
    """One flat module: its ports, the cells on it and the single bits that join them.

    A bit is (name, index), with index None for a scalar. Constant bits are ("1'b0", None) and
    ("1'b1", None)."""

    def __init__(self, path, top):
        with open(path) as handle:
            stream = Stream(tokens(handle.read()))
        self.top = top
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.modules = []
        found = False
        while stream.peek()[0] != "end":
            if stream.take() != "module":
                continue
            name = stream.take()
            self.modules.append(name)
            if name == top:
                self._read_module(stream)
                found = True
            else:
                stream.skip_to("endmodule")
        if not found:
            raise NetlistError(f"{path}: no module {top}")
        for cell, _ in self.instances.values():
            if cell in self.modules:
                raise NetlistError(f"{path}: {top} instantiates {cell}, and only a flat netlist can be traced")
        self._join_aliases()

    def _read_module(self, stream):
        if stream.peek()[1] == "#":
            raise NetlistError(f"module {self.top} has parameters, so it is not a netlist")
        stream.skip_to(";")
        while True:
            value = stream.take()
            if value == "endmodule":
                return
            if value in DECLARATIONS:
                self._read_declaration(stream, value)
            elif value == "assign":
                left = self._read_expression(stream)
                stream.take("=")
                right = self._read_expression(stream)
                stream.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            elif stream.peek()[1] == "#" or stream.peek()[0] == "name":
                self._read_instance(stream, value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {self.top}")

    def _read_declaration(self, stream, kind):
        width = None
        while stream.peek()[1] in TYPE_WORDS:
            stream.take()
        if stream.peek()[1] == "[":
            width = read_range(stream)
        while True:
            name = stream.take()
            if stream.peek()[1] == "[":
                raise NetlistError(f"memory {name} in a netlist")
            if stream.peek()[1] == "=":
                raise NetlistError(f"net {name} is assigned in its declaration")
            self.widths[name] = width
            if kind in DIRECTIONS:
                self.ports[name] = kind
            if stream.take() == ";":
                return

    def bits_of(self, name):
        width = self.widths.get(name)
        if width is None:
            return [(name, None)]
        return [(name, index) for index in range_bits(*width)]

    def _read_expression(self, stream):
        kind, value = stream.peek()
        if value == "{":
            stream.take()
            bits = []
            while True:
                if stream.peek()[1] == "}":
                    stream.take()
                    return bits
                bits.extend(self._read_expression(stream))
                if stream.peek()[1] == ",":
                    stream.take()
        if kind == "number":
            stream.take()
            return [(f"1'b{bit}", None) for bit in constant_bits(value)]
        if kind == "name":
            stream.take()
            if stream.peek()[1] != "[":
                return self.bits_of(value)
            stream.take("[")
            msb = int(stream.take())
            if stream.peek()[1] == ":":
                stream.take()
                lsb = int(stream.take())
                stream.take("]")
                return [(value, index) for index in range_bits(msb, lsb)]
            stream.take("]")
            return [(value, msb)]
        if value == ")":
            return []
        raise NetlistError(f"unexpected {value!r} in a connection")

    def _read_instance(self, stream, cell):
        if stream.peek()[1] == "#":
            stream.take()
            stream.take("(")
            depth = 1
            while depth:
                value = stream.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = stream.take()
        stream.take("(")
        pins = {}
        while stream.peek()[1] != ")":
            if stream.take() != ".":
                raise NetlistError(f"instance {name} connects its pins by position")
            pin = stream.take()
            stream.take("(")
            pins[pin] = self._read_expression(stream)
            stream.take(")")
            if stream.peek()[1] == ",":
                stream.take()
        stream.take(")")
        stream.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} is defined twice")
        self.instances[name] = (cell, pins)

    def _join_aliases(self):
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in self.aliases:
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            # Constants and ports name the joined net, so that a trace ends on them.
            if right_root[0].startswith("1'b") or right_root[0] in self.ports:
                parent[left_root] = right_root
            else:
                parent[right_root] = left_root
        self._parent = parent
        self._find = find

    def net(self, bit):
        return self._find(bit)
