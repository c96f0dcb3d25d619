import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)


def strip(name):
    return name.strip()


class Netlist:
    """one flat module of a routed netlist: instances, pins and ports"""

    def __init__(self, path, top=None):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.assigns = []
        text = re.sub(r"//[^\n]*", "", open(path).read())
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule", text, re.S)
        if not modules:
            raise ValueError("%s holds no module" % path)
        body = None
        for name, content in modules:
            if top is None or name == top:
                self.name, body = name, content
        if body is None:
            raise ValueError("%s has no module %s" % (path, top))
        for statement in body.split(";")[1:]:
            port = PORT.match(statement)
            if port:
                kind, high, low, name = port.groups()
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports["%s[%d]" % (name, bit)] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((strip(assign.group(1)), strip(assign.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in ("wire", "input", "output", "inout", "module"):
                cell, name = instance.group(1), strip(instance.group(2))
                self.cells[name] = cell
                self.pins[name] = {}
                for pin, net in CONNECTION.findall(instance.group(3) + " "):
                    net = net.strip()
                    if net.startswith("{"):
                        # a concatenation lists the bus from its highest bit down
                        bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            self.pins[name]["%s[%d]" % (pin, index)] = bit
                    else:
                        self.pins[name][pin] = net

    def loads(self):
        """net -> [(instance, pin)] for every input pin, assigns as (None, target)"""
        found = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                found.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            found.setdefault(source, []).append((None, target))
        return found
