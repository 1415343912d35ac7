import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token[0].isdigit():
        size, _, value = token.partition("'")
        width = int(size)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
        digits = value.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return [f"1'b{digits[-1].lower()}"] * width, position + 1
        number = int(digits, base)
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            msb, lsb = int(index), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return module.bits(name), position


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                while stream[position] != ";":
                    position += 1
                position += 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            if module is None:
                position += 1
                continue
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = stream[position]
                        if width:
                            module.widths[name] = width
                        if token in ("input", "output", "inout"):
                            module.ports[name] = token
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = parse_expression(stream, position + 1, module)
                right, position = parse_expression(stream, position + 1, module)
                module.aliases.extend(zip(left, right))
                position += 1
                continue
            if token in ("always", "initial", "specify", "function", "task", "primitive", "table"):
                raise ValueError(f"{path}: behavioural code in module {module.name}")
            cell = token
            position += 1
            if stream[position] == "#":
                raise ValueError(f"{path}: parameter override on {cell}")
            instance = stream[position]
            position += 2
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(stream, position, module)
                    position += 1
                else:
                    position += 1
            module.instances[instance] = (cell, pins)
            position += 2
    return modules


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root


def model_outputs(paths):
    outputs = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
                if match:
                    name = match.group(1)
                    outputs[name] = set()
                    continue
                match = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", line)
                if match and name:
                    outputs[name].update(part.strip() for part in match.group(1).split(","))
    return outputs
