import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


def tokens_of(text):
    text = COMMENT.sub(" ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError("unparsed text: %r" % gap.strip()[:60])
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError("unparsed text: %r" % text[position:].strip()[:60])
    return result


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise NetlistError("statement without ';' before endmodule: %s" % " ".join(current[:8]))
            yield [token]
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        raise NetlistError("text after the last statement: %s" % " ".join(current[:8]))


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        if words[index + 2] != ":" or words[index + 4] != "]":
            raise NetlistError("bad range: %s" % " ".join(words[index:index + 5]))
        return (int(words[index + 1]), int(words[index + 3])), index + 5
    return None, index


def expression_bits(module, words):
    bits = []
    index = 0
    if words and words[0] == "{":
        if words[-1] != "}":
            raise NetlistError("bad concatenation: %s" % " ".join(words[:8]))
        inner = words[1:-1]
        parts = [[]]
        for word in inner:
            if word == ",":
                parts.append([])
            else:
                parts[-1].append(word)
        for part in parts:
            bits.extend(expression_bits(module, part))
        return bits
    if not words:
        return []
    name = words[0]
    if re.match(r"\d*'", name) or name.isdigit():
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", name)
        if not match:
            raise NetlistError("bad constant: %s" % name)
        width = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and len(words) == 4 and words[3] == "]":
        return ["%s[%s]" % (name, words[2])]
    if words[1] == "[" and len(words) == 6 and words[3] == ":" and words[5] == "]":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    raise NetlistError("unsupported expression: %s" % " ".join(words))


def parse_instance(module, words):
    cell = words[0]
    index = 1
    if words[index] == "#":
        raise NetlistError("parameterized instance of %s" % cell)
    name = words[index]
    if words[index + 1] != "(" or words[-2] != ")":
        raise NetlistError("unparsed instance: %s" % " ".join(words[:8]))
    body = words[index + 2:-2]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError("positional or unparsed connection in %s %s" % (cell, name))
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances.append((cell, name, pins))


def parse(text, modules=None):
    modules = {} if modules is None else modules
    module = None
    for words in statements(tokens_of(text)):
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
            if "(" in words:
                start = words.index("(")
                module.ports = [word for word in words[start + 1:] if word not in (",", ")", ";")
                                and word not in ("input", "output", "inout", "wire")]
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            raise NetlistError("statement outside a module: %s" % " ".join(words[:6]))
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            span, index = parse_range(words, 1)
            names = [word for word in words[index:-1] if word != ","]
            for name in names:
                if span is not None:
                    module.ranges[name] = span
                if head in ("input", "output", "inout"):
                    module.direction[name] = head
            continue
        if head == "assign":
            equal = words.index("=")
            left = expression_bits(module, words[1:equal])
            right = expression_bits(module, words[equal + 1:-1])
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: %s" % " ".join(words[:10]))
            module.assigns.extend(zip(left, right))
            continue
        parse_instance(module, words)
    return modules


CELL_HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", re.S | re.M)
CELL_DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in CELL_HEADER.finditer(text):
            pins = {}
            for declaration in CELL_DIRECTION.finditer(match.group(3)):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if name and name not in ("reg", "wire", "logic"):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions
