"""The flat gate netlist that the flow writes, as cells, ports and nets."""
import re

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_constant(net):
    return re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net) is not None


class Netlist:
    def __init__(self, path):
        # cells {name: (master, {pin bit: net})}, nets and pins by plain name
        self.cells, self.ports, self.vectors, self.same = {}, {}, set(), {}
        text = re.sub(r"//.*|/\*.*?\*/|\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule"):
                continue
            if words[0] in ("wire", "reg"):
                vector = re.match(r"\s*\w+\s*\[\d+:\d+\]\s*(.*)", statement, re.S)
                if vector:
                    self.vectors.add(plain(vector[1]))
                continue
            if words[0] in ("input", "output", "inout"):
                self.port(words[0], statement)
            elif words[0] == "assign":
                left, right = statement.split(None, 1)[1].split("=", 1)
                self.same[plain(left)] = plain(right)
            else:
                self.cell(statement, path)

    def port(self, direction, statement):
        width = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]\s*(.*)", statement, re.S)
        if width:
            high, low, name = int(width[1]), int(width[2]), plain(width[3])
            self.vectors.add(name)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[plain(statement.split(None, 1)[1])] = direction

    def cell(self, statement, path):
        found = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise NetlistError(f"cannot parse '{' '.join(statement.split())[:80]}' in {path}")
        pins = {}
        for pin, value in PIN.findall(found[3]):
            if value.startswith("{"):
                bits = [plain(part) for part in value[1:-1].split(",")]
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            else:
                pins[pin] = plain(value)
        self.cells[plain(found[2])] = (found[1], pins)

    def net(self, name):
        """The name that an assign chain ends on."""
        seen = set()
        while name in self.same and name not in seen:
            seen.add(name)
            name = self.same[name]
        return name

    def reference(self, name):
        """How the netlist's own module refers to a net."""
        bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if bit and bit[1] in self.vectors:
            stem = bit[1] if SIMPLE.fullmatch(bit[1]) else f"\\{bit[1]} "
            return f"{stem}[{bit[2]}]"
        return name if SIMPLE.fullmatch(name) else f"\\{name} "
