import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([{}(),.;=\[\]:])")


def _tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read netlist near: " + text[position:position + 60])
        position = match.end()
        if match.group(1) is not None:
            name = match.group(1)
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                yield ("id", name, None, None)
            else:
                yield ("id", "\\" + name, None, None)
        elif match.group(2) is not None:
            msb = match.group(4)
            lsb = match.group(5)
            yield ("id", match.group(2), None if msb is None else int(msb), None if lsb is None else int(lsb))
        elif match.group(6) is not None:
            yield ("const", match.group(6), None, None)
        else:
            yield ("sym", match.group(7), None, None)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


def _expression(module, tokens, index):
    kind, value, msb, lsb = tokens[index]
    if kind == "sym" and value == "{":
        bits = []
        index += 1
        while True:
            part, index = _expression(module, tokens, index)
            bits.extend(part)
            kind, value = tokens[index][:2]
            index += 1
            if value == "}":
                return bits, index
    if kind == "sym" and value == ")":
        return [], index
    if kind == "const":
        width, digits = value.split("'")
        base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
        number = int(digits[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
    if msb is not None and lsb is not None:
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)], index + 1
    if msb is not None:
        return ["%s[%d]" % (value, msb)], index + 1
    return module.bits(value), index + 1


def read(path):
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    modules = {}
    index = 0
    count = len(tokens)
    while index < count:
        kind, value = tokens[index][:2]
        if value != "module":
            index += 1
            continue
        module = Module(tokens[index + 1][1])
        modules[module.name] = module
        index += 2
        if tokens[index][1] == "(":
            index += 1
            while tokens[index][1] != ")":
                if tokens[index][0] == "id":
                    module.ports.append(tokens[index][1])
                index += 1
        while tokens[index][1] != ";":
            index += 1
        index += 1

        while tokens[index][1] != "endmodule":
            statement = []
            while tokens[index][1] != ";":
                statement.append(tokens[index])
                index += 1
            index += 1
            if not statement:
                continue
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                position = 1
                width = None
                if statement[0][2] is not None:
                    width = (statement[0][2], statement[0][3])
                for token in statement[position:]:
                    if token[0] == "id":
                        if width:
                            module.ranges[token[1]] = width
                        if head != "wire":
                            module.direction[token[1]] = head
            elif head == "assign":
                left, position = _expression(module, statement, 1)
                right, position = _expression(module, statement, position + 1)
                module.assigns.extend(zip(left, right))
            else:
                cell = head
                name = statement[1][1]
                pins = {}
                position = 3
                while position < len(statement) - 1:
                    if statement[position][1] == ".":
                        pin = statement[position + 1][1]
                        nets, position = _expression(module, statement, position + 3)
                        pins[pin] = nets
                        position += 1
                    else:
                        position += 1
                module.instances[name] = (cell, pins)
        index += 1
    return modules


class Connectivity:
    """Pin-level connectivity of one module, bit by bit."""

    def __init__(self, module, library):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            child = library.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    pin_bits = child.bits(pin)
                    direction = child.direction.get(pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, bit) for bit in reversed(range(len(nets)))]
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for pin_bit, net in zip(pin_bits, nets):
                    self.pins[(name, pin_bit)] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                        self.drivers.setdefault(net, []).append(name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.driver[left] = ("assign", right)
            self.drivers.setdefault(left, []).append("assign " + right)
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
            self.drivers.setdefault(bit, []).append("port " + bit)

    def pin_net(self, instance, pin):
        return self.pins.get((instance, pin))
