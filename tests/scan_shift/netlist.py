# Flat gate-level netlist reader
import re

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "rd_out", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.assigns = []
        self.unparsed = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if text.count("endmodule") != 1:
            raise ValueError(f"{path} holds {text.count('endmodule')} modules, a flat netlist has one")
        for statement in text.split("endmodule")[0].split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "input", "output", "inout", "wire", "reg")):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    self.unparsed.append(statement)
                    continue
                self.assigns.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = STATEMENT.match(statement)
            if not match:
                self.unparsed.append(statement)
                continue
            cell, name, body = match.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            self.cells[net_name(name)] = (cell, pins)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.drivers.setdefault(target, []).append(("=", source))
            self.loads.setdefault(source, []).append(("=", target))


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.rstrip()
    return token.replace(" ", "")


def plain_name(name):
    return name.lstrip("\\").strip().replace("\\[", "[").replace("\\]", "]")


def rewire(text, cell, name, pin, net):
    """Return the netlist text with one pin of one instance moved to another net."""
    start = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not start:
        raise ValueError(f"instance {name} not found")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.compile(r"\.%s\(\s*((?:\\\S+\s|[^()])*?)\s*\)" % pin)
    if not connection.search(body):
        raise ValueError(f"{name} has no {pin} connection")
    if net.startswith("\\"):
        net += " "
    body = connection.sub(lambda match: f".{pin}({net})", body, count=1)
    return text[:start.end()] + body + text[end:]
