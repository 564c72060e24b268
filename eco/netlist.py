"""Flat gate netlists as synthesis and the layout write them, with pin directions from LEF."""
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[().,;:\[\]{}=]|\d+")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")


def read_directions(lefs):
    """Pin directions by master, and the masters that are blocks (the memories)."""
    directions = {}
    blocks = set()
    for lef in lefs:
        master = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, blocks


def plain(name):
    """A name as the database holds it: no escape, brackets of a bus bit kept."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.directions = directions
        self.blocks = blocks
        self._parse(Path(path).read_text())
        self._index()

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statement = []
        statements = []
        for token in tokens:
            if token == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        for words in statements:
            if not words:
                continue
            head = words[0]
            if head == "module":
                continue
            if head == "endmodule":
                break
            if head in ("input", "output", "inout"):
                self._declare(head, words[1:])
            elif head == "wire":
                continue
            elif head == "assign":
                raise ValueError(f"{self.path}: assign statements are not supported: {' '.join(words)}")
            else:
                self._instance(words)

    def _declare(self, direction, words):
        low = high = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        names = [word for word in words if word != ","]
        for name in names:
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    def _instance(self, words):
        master, name = words[0], plain(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            nets = []
            while words[index] != ")":
                word = words[index]
                if word in ("{", "}", ","):
                    index += 1
                elif index + 1 < len(words) and words[index + 1] == "[":
                    nets.append(f"{word}[{words[index + 2]}]")
                    index += 4
                else:
                    nets.append(word)
                    index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = plain(nets[0])
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = plain(net)
        if master not in self.directions:
            raise ValueError(f"{self.path}: no LEF for {master} ({name})")
        self.cells[name] = (master, pins)

    def _index(self):
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks:
            return "memory"
        if CLOCK_GATE.match(master):
            return "clock gate"
        if REGISTER.match(master):
            return "register"
        return "gate"

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT")

    def outputs_of(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT")


def function(master):
    """The master's logic function, without drive and threshold: NAND2x1p5_ASAP7_75t_L gives NAND2."""
    return re.sub(r"x(\d+p?\d*|p\d+)$", "", re.sub(r"_ASAP7_75t_[A-Z]+$", "", master))


def read_functions(liberties):
    """Output functions by master and pin, as Liberty writes them (!, * and +)."""
    import gzip
    functions = {}
    for liberty in liberties:
        opener = gzip.open if str(liberty).endswith(".gz") else open
        with opener(liberty, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    """The Liberty function as a Python function of integers, one bit a pattern."""
    expression = re.sub(r"\b[01]\b", lambda m: "mask" if m.group(0) == "1" else "0", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda mask, {', '.join(inputs) or '_unused=0'}: ({expression}) & mask")
