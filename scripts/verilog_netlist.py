# Gate netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def is_constant(net):
    return net.startswith("1'b")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path} line {line}: unparsed line at '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind == "space":
            line += value.count("\n")
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.widths = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Parser:
    """Flat netlist of cell instances and assigns.

    With assign_buffers, each assigned bit becomes a $assign instance (A to Y) in file order;
    otherwise both sides are joined as aliases of one net, and constant bits are never joined.
    """

    def __init__(self, tokens, netlist, path, assign_buffers=False):
        self.tokens = tokens
        self.index = 0
        self.netlist = netlist
        self.path = path
        self.assign_buffers = assign_buffers

    def fail(self, message):
        raise NetlistError(f"{self.path} {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            self.fail(f"line {token[2]}: unparsed line, expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value == "module":
                if self.netlist.module is not None:
                    self.fail(f"line {line}: a second module; the netlist must be flat")
                self.take()
                self.netlist.module = self.take()[1]
                while self.take()[1] != ";":
                    pass
            elif value == "endmodule":
                self.take()
            elif value in DECLARATIONS:
                self.declaration(value)
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                self.fail(f"line {line}: unparsed line starting '{value}'")
        if self.netlist.module is None:
            raise NetlistError(f"{self.path}: no module")

    def declaration(self, keyword):
        self.take()
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            self.netlist.widths[name] = width
            if keyword in ("input", "output", "inout"):
                self.netlist.ports.append((keyword, name))
            if keyword in ("supply0", "supply1"):
                raise NetlistError(f"{self.path}: supply net {name} is not modelled")
            if self.take()[1] == ";":
                return

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take()[1] == "}":
                    return nets
        if kind == "number":
            self.take()
            if "'" not in value:
                self.fail(f"line {line}: unsized constant '{value}'")
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b":
                self.fail(f"line {line}: constant '{value}' is not binary")
            bits = digits[1:].replace("_", "").rjust(int(width), "0")
            if set(bits) - {"0", "1"}:
                self.fail(f"line {line}: constant '{value}' holds X or Z")
            return [f"1'b{bit}" for bit in bits]
        if kind != "name":
            self.fail(f"line {line}: unparsed connection '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.netlist.bits(value)

    def assignment(self):
        line = self.take("assign")[2]
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            self.fail(f"line {line}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            if self.assign_buffers:
                self.netlist.instances.append(("$assign", f"$assign_{line}_{left}", {"A": [right], "Y": [left]}, line))
            elif not is_constant(left) and not is_constant(right):
                self.netlist.join(left, right)

    def instance(self):
        _, cell, line = self.take()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.netlist.instances.append((cell, name, pins, line))


def read(path, assign_buffers=False):
    """Netlist of one file; every problem raises NetlistError with the file and line."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    netlist = Netlist()
    Parser(tokenize(text, path), netlist, path, assign_buffers).parse()
    return netlist
