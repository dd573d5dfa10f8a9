import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise ParseError(f"unexpected text at offset {position}")


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise ParseError(f"expected {value or 'a token'}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item[1]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.declared = set()

    # bit names of a declared signal, most significant first
    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(stream):
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


def constant_bits(text):
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower().replace("?", "z")
    if base == "d":
        value = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = "".join(
            digit * per_digit if digit in "xz" else format(int(digit, 16), "b").zfill(per_digit) for digit in digits)
    width = int(size) if size else max(len(value), 32)
    value = value[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in value]


def parse_expression(stream, module):
    kind, value = stream.peek()
    if value == "{":
        stream.take("{")
        bits = []
        while True:
            bits += parse_expression(stream, module)
            if stream.take() == "}":
                return bits
    if kind == "number":
        stream.take()
        return constant_bits(value)
    if kind != "name":
        raise ParseError(f"unexpected {value!r} in an expression")
    stream.take()
    if stream.peek()[1] != "[":
        return module.bits(value)
    stream.take("[")
    first = int(stream.take())
    if stream.peek()[1] == ":":
        stream.take(":")
        second = int(stream.take())
        stream.take("]")
        step = -1 if first >= second else 1
        return [f"{value}[{index}]" for index in range(first, second + step, step)]
    stream.take("]")
    return [f"{value}[{first}]"]


def parse(path):
    with open(path) as handle:
        stream = Stream(handle.read())
    modules = {}
    while stream.peek()[0] != "end":
        if stream.take() != "module":
            continue
        module = Module(stream.take())
        if stream.peek()[1] == "(":
            stream.take("(")
            while stream.peek()[1] != ")":
                if stream.take() in ("input", "output", "inout", "wire"):
                    raise ParseError(f"{module.name}: port declarations in the header are not supported")
            stream.take(")")
        stream.take(";")
        parse_body(stream, module)
        check_names(module)
        modules[module.name] = module
    return modules


def parse_body(stream, module):
    while True:
        keyword = stream.take()
        if keyword == "endmodule":
            return
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            width = None
            if stream.peek()[1] == "[":
                width = parse_range(stream)
            while True:
                name = stream.take()
                module.declared.add(name)
                if width is not None:
                    module.widths[name] = width
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                separator = stream.take()
                if separator == ";":
                    break
                if separator != ",":
                    raise ParseError(f"{module.name}: unexpected {separator!r} in a declaration of {name}")
        elif keyword == "assign":
            left = parse_expression(stream, module)
            stream.take("=")
            right = parse_expression(stream, module)
            stream.take(";")
            if len(left) != len(right):
                right = (["1'b0"] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
        elif keyword in ("parameter", "localparam", "always", "initial", "specify", "function", "task"):
            raise ParseError(f"{module.name}: '{keyword}' found, a structural netlist was expected")
        else:
            if stream.peek()[1] == "#":
                raise ParseError(f"{module.name}: parameterized instance of {keyword}")
            name = stream.take()
            stream.take("(")
            connections = {}
            while stream.peek()[1] != ")":
                if stream.peek()[1] == ",":
                    stream.take()
                    continue
                stream.take(".")
                pin = stream.take()
                stream.take("(")
                connections[pin] = [] if stream.peek()[1] == ")" else parse_expression(stream, module)
                stream.take(")")
            stream.take(")")
            stream.take(";")
            module.instances.append((keyword, name, connections))


# instances and nets share one name space in verilog, which some writers ignore
def check_names(module):
    clashes = sorted(name for _, name, _ in module.instances if name in module.declared)
    if clashes:
        raise ParseError(f"{module.name}: {len(clashes)} instances have the name of a net, "
                         f"which verilog does not allow: {' '.join(clashes[:4])}")


# connectivity of a flat module, nets joined by assigns merged
class Net:
    def __init__(self, module, cell_ports):
        self.module = module
        self.cell_ports = cell_ports
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.add_driver(self.find(bit), ("port", bit, None))
                else:
                    self.loads.setdefault(self.find(bit), []).append(("port", bit, None))
        for cell, name, connections in module.instances:
            ports = cell_ports.get(cell)
            if ports is None:
                raise ParseError(f"no model for cell {cell} (instance {name})")
            for pin, bits in connections.items():
                if pin not in ports:
                    raise ParseError(f"cell {cell} has no pin {pin} (instance {name})")
                direction = ports[pin]
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    root = self.find(bit)
                    if direction == "output":
                        self.add_driver(root, (cell, name, pin))
                    else:
                        self.loads.setdefault(root, []).append((cell, name, pin))

    def find(self, bit):
        path = []
        while bit in self.parent:
            path.append(bit)
            bit = self.parent[bit]
        for item in path:
            self.parent[item] = bit
        return bit

    def union(self, left, right):
        if left.startswith("1'b"):
            left, right = right, left
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                self.parent[left] = right
            else:
                self.parent[right] = left

    def add_driver(self, root, driver):
        if root.startswith("1'b"):
            raise ParseError(f"{driver[1]} drives the constant {root}")
        if root in self.drivers:
            raise ParseError(f"net {root} has two drivers: {self.drivers[root][1]} and {driver[1]}")
        self.drivers[root] = driver


COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
MODEL_HEAD = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.MULTILINE)
MODEL_PORT = re.compile(
    r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*"
    r"((?:[A-Za-z_]\w*\s*,\s*(?!input\b|output\b|inout\b))*[A-Za-z_]\w*)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*([^;]*);", re.MULTILINE)


# pin directions of the models, and which models are buffers or inverters
def read_models(paths):
    ports, kinds = {}, {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        heads = list(MODEL_HEAD.finditer(text))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[head.start():end]
            body = body[:body.find("endmodule")]
            directions = {}
            for direction, names in MODEL_PORT.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = direction
            ports[head.group(1)] = directions
            kinds[head.group(1)] = buffer_kind(directions, body)
    return ports, kinds


def buffer_kind(directions, body):
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or re.search(r"\b(always|reg)\b", body):
        return None
    definitions = {left: right.strip() for left, right in ASSIGN.findall(body)}
    expression = outputs[0]
    for _ in range(8):
        if expression.lstrip("~") not in definitions:
            break
        inverted = expression.startswith("~")
        expression = definitions[expression.lstrip("~")]
        if inverted:
            expression = expression[1:] if expression.startswith("~") else "~" + expression
    if expression == inputs[0]:
        return ("buffer", inputs[0], outputs[0])
    if expression == "~" + inputs[0]:
        return ("inverter", inputs[0], outputs[0])
    return None
