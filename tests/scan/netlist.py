import gzip
import re


# structural Verilog as written by OpenROAD

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


class Instance:
    def __init__(self, master, name, name_span):
        self.master = master
        self.name = name
        self.name_span = name_span
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)),
                               file.read(), flags=re.S)
        self.module = None
        self.ports = {}
        self.nets = set()
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self._parse()

    def _tokens(self):
        position = 0
        length = len(self.text)
        while True:
            match = TOKEN.match(self.text, position)
            if not match or match.end() == position:
                if self.text[position:].strip():
                    raise ValueError(f"netlist: cannot read at offset {position}")
                return
            position = match.end()
            escaped, word, number, symbol = match.groups()
            if escaped is not None:
                yield "name", escaped[1:], match.start(1), position
            elif word is not None:
                yield "word", word, match.start(2), position
            elif number is not None:
                yield "number", number, match.start(3), position
            elif symbol is not None:
                yield "symbol", symbol, match.start(4), position
            if position >= length:
                return

    def _parse(self):
        tokens = list(self._tokens())
        count = len(tokens)
        index = 0

        def peek(offset=0):
            return tokens[index + offset] if index + offset < count else ("end", "", 0, 0)

        def take(expected=None):
            nonlocal index
            token = peek()
            if expected is not None and token[1] != expected:
                raise ValueError(f"netlist: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
            index += 1
            return token

        def net_bits():
            kind, value, start, _ = take()
            if kind == "symbol" and value == "{":
                bits = []
                while True:
                    bits.extend(net_bits())
                    if take()[1] == "}":
                        return bits
            if kind == "number":
                return [f"const:{value}"] * constant_width(value)
            if kind not in ("name", "word"):
                raise ValueError(f"netlist: unexpected '{value}' at offset {start}")
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            if value in self.vectors:
                high, low = self.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        take("module")
        self.module = take()[1]
        while take()[1] != ";":
            pass

        while peek()[1] != "endmodule":
            kind, word, start, _ = take()
            if word in ("input", "output", "inout", "wire"):
                vector = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    vector = (high, low)
                while True:
                    name = take()[1]
                    self.nets.add(name)
                    if vector:
                        self.vectors[name] = vector
                    if word != "wire":
                        self.ports[name] = word
                    if take()[1] == ";":
                        break
            elif word == "assign":
                left = net_bits()
                take("=")
                right = net_bits()
                take(";")
                if len(left) != len(right):
                    raise ValueError(f"netlist: assign of unequal widths at offset {start}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind in ("name", "word"):
                master = word
                if peek()[1] == "#":
                    raise ValueError(f"netlist: parameters on instance at offset {start}")
                _, name, name_start, name_end = take()
                take("(")
                instance = Instance(master, name, (name_start, name_end))
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    if peek()[1] != ")":
                        instance.pins[pin] = net_bits()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                if name in self.instances:
                    raise ValueError(f"netlist: instance {name} twice")
                self.instances[name] = instance
            else:
                raise ValueError(f"netlist: unexpected '{word}' at offset {start}")

    # a copy with every instance that is named like a net renamed
    def write_renamed(self, path):
        renamed = 0
        pieces = []
        position = 0
        for instance in sorted(self.instances.values(), key=lambda item: item.name_span[0]):
            if instance.name not in self.nets:
                continue
            name = instance.name + "_cell"
            while name in self.nets or name in self.instances:
                name += "_"
            start, end = instance.name_span
            pieces.append(self.text[position:start])
            pieces.append(escape(name))
            position = end
            renamed += 1
        pieces.append(self.text[position:])
        with open(path, "w") as file:
            file.write("".join(pieces))
        return renamed

    def port_bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def constant_width(value):
    if "'" in value:
        return int(value.split("'")[0])
    return 32


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Liberty: pin directions, functions and flip-flop state

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
STRING = re.compile(r'"[^"]*"')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            stack = []
            cell = None
            pin = None
            quoted = False
            for line in file:
                group = None if quoted else GROUP.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif kind == "pin" and cell is not None and stack[-2] == "cell":
                        pin = argument
                    elif kind == "ff" and cell is not None:
                        cell.state = [name.strip() for name in argument.split(",")]
                elif cell is not None and stack and not quoted:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if stack[-1] == "pin" and pin is not None and key == "direction":
                            cell.directions[pin] = value
                        elif stack[-1] == "pin" and pin is not None and key == "function":
                            cell.functions[pin] = value
                        elif stack[-1] == "ff" and key == "next_state":
                            cell.next_state = value

                # braces outside strings, which can span lines
                depth = -1 if group else 0
                if quoted or line.count('"') % 2:
                    for character in line:
                        if character == '"':
                            quoted = not quoted
                        elif not quoted and character == "{":
                            depth += 1
                        elif not quoted and character == "}":
                            depth -= 1
                elif "{" in line or "}" in line:
                    bare = STRING.sub("", line)
                    depth += bare.count("{") - bare.count("}")
                for _ in range(-depth):
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = both()
            value = value ^ right if operator == "^" else value | right
        return value

    def both():
        value = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            value = value & unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"liberty: unbalanced function {expression}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"liberty: cannot read function {expression}")
    return result
