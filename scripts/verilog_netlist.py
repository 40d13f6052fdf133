import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}(),.;:\[\]=]")
DECLARATION = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def normal(name):
    return name.strip().lstrip("\\")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name, kind in self.ports.items():
            if kind == direction:
                found.extend(self.bits(name))
        return found


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read {skipped.strip()[:40]!r}")
        position = match.end()
        yield match.group(0).strip() if match.group(0).startswith("\\") else match.group(0)
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")


def statements(text):
    current = []
    for token in tokens(text):
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


# net bits of a connection, most significant first
def expression(module, words):
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise NetlistError(f"unclosed concatenation in {module.name}")
        parts = []
        depth = 0
        current = []
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(word)
        parts.append(current)
        return [bit for part in parts for bit in expression(module, part)]
    if len(words) == 1:
        word = words[0]
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        return module.bits(normal(word))
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        name = normal(words[0])
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{normal(words[0])}[{words[2]}]"]
    raise NetlistError(f"cannot read connection {' '.join(words)} in {module.name}")


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for words in statements(text):
            while words and words[0] == "endmodule":
                module = None
                words = words[1:]
            if not words:
                continue
            head = words[0]
            if head == "module":
                module = Module(normal(words[1]))
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{path}: {head} outside a module")
            if head in DECLARATION:
                rest = words[1:]
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                else:
                    high = low = None
                for name in (normal(word) for word in rest if word != ","):
                    if high is not None:
                        module.buses[name] = (high, low)
                    if head in ("input", "output", "inout"):
                        module.ports[name] = head
                continue
            if head == "assign":
                equal = words.index("=")
                left = expression(module, words[1:equal])
                right = expression(module, words[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
                continue
            cell = normal(head)
            name = normal(words[1])
            if words[2] != "(" or words[-1] != ")":
                raise NetlistError(f"{path}: cannot read statement at {cell} {name}")
            pins = {}
            body = words[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"{path}: {name} has a connection by order")
                pin = normal(body[index + 1])
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expression(module, body[index + 3:end])
                index = end + 1
            module.instances[name] = (cell, pins)
    return modules
