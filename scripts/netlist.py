# Flat gate-level netlist

import re

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>.)",
    re.S,
)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
NON_INVERTING = {"buf", "clkbuf", "bufbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
                 "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s"}
INVERTING = {"inv", "clkinv", "clkinvlp", "bufinv"}
SCAN_FLOP = re.compile(r"__s(e)?df")
FLOP = re.compile(r"__(s?e?df|dl[a-z]*x)")
RESET_PINS = ("RESET_B", "SET_B")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}

    def net(self, pin):
        bits = self.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]


def function_of(cell):
    match = re.search(r"__([a-z0-9]+?)(_[0-9]+)?$", cell)
    return match.group(1) if match else ""


def buffer_pins(cell):
    """Input pin, output pin and inversion of a buffer or inverter, or None for any other cell."""
    function = function_of(cell)
    if function in NON_INVERTING:
        return "A", "X", False
    if function in INVERTING:
        return "A", "Y", True
    return None


def plain_name(name):
    """A chain report's instance name with its escapes taken out, as the netlist spells it."""
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self._tokens = [(kind, match.group(kind), match.start(), match.end())
                        for match in TOKEN.finditer(self.text)
                        for kind in (match.lastgroup,) if kind not in ("space", "comment")]
        self._position = 0
        self._parse()
        del self._tokens
        self._connect()

    # token stream
    def _peek(self, offset=0):
        index = self._position + offset
        return self._tokens[index] if index < len(self._tokens) else ("end", "", len(self.text), len(self.text))

    def _take(self, expected=None):
        token = self._peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"{self.path}:{line}: expected {expected or 'more text'}, found '{token[1]}'")
        self._position += 1
        return token

    def _identifier(self):
        kind, text, _, _ = self._take()
        if kind == "escaped":
            return text[1:]
        if kind != "name":
            self._position -= 1
            self._take("a name")
        return text

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._take("[")
        msb = int(self._take()[1])
        self._take(":")
        lsb = int(self._take()[1])
        self._take("]")
        return msb, lsb

    @staticmethod
    def _bits_of_range(name, span):
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _constant(self, text):
        if "'" not in text:
            return [f"'{bit}" for bit in format(int(text), "032b")]
        width, value = text.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "").replace("?", "z").lower()
        per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if per_digit is None:
            bits = format(int(digits), "b")
        else:
            bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                           for digit in digits)
        width = int(width) if width else len(bits)
        bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
        return [f"'{bit}" for bit in bits]

    def _expression(self):
        kind, text, _, _ = self._peek()
        if text == "{":
            self._take("{")
            if self._peek()[0] == "number" and self._peek(1)[1] == "{":
                count = int(self._take()[1])
                inner = self._expression()
                self._take("}")
                return inner * count
            bits = self._expression()
            while self._peek()[1] == ",":
                self._take(",")
                bits += self._expression()
            self._take("}")
            return bits
        if kind == "number":
            self._take()
            return self._constant(text)
        name = self._identifier()
        if self._peek()[1] == "[":
            self._take("[")
            first = int(self._take()[1])
            if self._peek()[1] == ":":
                self._take(":")
                last = int(self._take()[1])
                self._take("]")
                return self._bits_of_range(name, (first, last))
            self._take("]")
            return [f"{name}[{first}]"]
        if name in self.vectors:
            return self._bits_of_range(name, self.vectors[name])
        return [name]

    def _parse(self):
        while self._peek()[0] != "end":
            keyword = self._take()[1]
            if keyword != "module":
                raise NetlistError(f"{self.path}: text outside a module ('{keyword}')")
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module, so the netlist is not flat")
            self.module = self._identifier()
            while self._take()[1] != ";":
                pass
            self._module_body()

    def _module_body(self):
        while True:
            kind, text, _, _ = self._peek()
            if text == "endmodule":
                self._take()
                return
            if text in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._take()
                span = self._range()
                while True:
                    name = self._identifier()
                    if span is not None:
                        self.vectors[name] = span
                    if text in ("input", "output", "inout"):
                        self.ports[name] = text
                    if self._take()[1] == ";":
                        break
            elif text == "assign":
                self._take()
                left = self._expression()
                self._take("=")
                right = self._expression()
                self._take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self._alias(target, source)
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                self._take("a declaration or an instance")

    def _instance(self):
        cell = self._identifier()
        if self._peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell}, so the netlist is not flat")
        instance = Instance(cell, self._identifier())
        self._take("(")
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._identifier()
            self._take("(")
            start = self._peek()[2]
            bits = [] if self._peek()[1] == ")" else self._expression()
            end = self._peek()[2]
            self._take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if instance.name in self.instances:
            raise NetlistError(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    # connectivity
    def _alias(self, first, second):
        first, second = self.canonical(first), self.canonical(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.aliases[first] = second

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def port_bits(self, name):
        if name in self.vectors:
            return self._bits_of_range(name, self.vectors[name])
        return [name]

    def _connect(self):
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for bit in bits:
                    table.setdefault(self.canonical(bit), []).append((instance, pin))
        for port, direction in self.ports.items():
            table = self.drivers if direction == "input" else self.loads
            for bit in self.port_bits(port):
                table.setdefault(self.canonical(bit), []).append((None, bit))

    def net(self, instance, pin):
        bit = instance.net(pin)
        return None if bit is None else self.canonical(bit)

    def reach(self, net):
        """Loads reached from a net through buffers and inverters, each with the inversions on its way."""
        found = []
        pending = [(self.canonical(net), False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                through = None if instance is None else buffer_pins(instance.cell)
                if through and pin == through[0]:
                    output = self.net(instance, through[1])
                    if output is not None:
                        pending.append((output, inverted ^ through[2]))
                else:
                    found.append((instance, pin, inverted))
        return found

    def source(self, net):
        """The flop (or other cell) that drives a net, looking back through buffers and inverters."""
        current = self.canonical(net)
        for _ in range(64):
            drivers = self.drivers.get(current, [])
            if len(drivers) != 1 or drivers[0][0] is None:
                return None
            instance, pin = drivers[0]
            through = buffer_pins(instance.cell)
            if not through:
                return instance
            current = self.net(instance, through[0])
        return None

    def scan_flops(self):
        return [instance for instance in self.instances.values()
                if SCAN_FLOP.search(instance.cell) and "SCD" in instance.pins]

    def rewrite(self, changes):
        """Netlist text with some pin connections replaced: changes are (instance, pin, new text)."""
        text = self.text
        for instance, pin, replacement in sorted(changes, key=lambda change: -change[0].spans[change[1]][0]):
            start, end = instance.spans[pin]
            text = text[:start] + replacement + text[end:]
        return text

    def pin_text(self, instance, pin):
        start, end = instance.spans[pin]
        return self.text[start:end]
