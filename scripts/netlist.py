"""Readers of flat gate-level netlists, LEF cell views and DEF components, shared by the check scripts."""

import gzip
import re
from collections import defaultdict
from pathlib import Path

# Cell kinds of the ASAP7 library by master name
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


class NetlistError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return path.open()


def read_lef(paths):
    """{master: Master} from LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = block[1], block[2]
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise NetlistError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            masters[name] = Master(name, float(size[1]), float(size[2]), pins, kind[1] if kind else "CORE")
    if not masters:
        raise NetlistError("no MACRO found in the LEF files")
    return masters


def read_sites(paths):
    """{site: (width, height)} from LEF files."""
    sites = {}
    for path in paths:
        for name, width, height in re.findall(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M):
            sites[name] = (float(width), float(height))
    return sites


class Master:
    def __init__(self, name, width, height, pins, kind):
        self.name = name
        self.width = width
        self.height = height
        self.pins = pins
        self.kind = kind

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return bool(PHYSICAL.match(self.name)) or self.kind.startswith("CORE WELLTAP") or self.kind.startswith("CORE SPACER")

    @property
    def is_filler(self):
        return self.kind.startswith("CORE SPACER") or self.name.startswith(("FILLER", "DECAP"))

    @property
    def is_sequential(self):
        return self.is_block or any(pattern.match(self.name) for pattern in (SCAN_FLOP, PLAIN_FLOP, LATCH, CLOCK_GATE))

    @property
    def is_flop(self):
        """Edge-triggered cells of any kind: a clock pin, and neither latch, clock gate nor macro."""
        return "CLK" in self.pins and not (self.is_block or LATCH.match(self.name) or CLOCK_GATE.match(self.name))

    def direction(self, pin):
        """Direction of a pin or of a bit of a bus pin (rd_out[3])."""
        if pin in self.pins:
            return self.pins[pin]
        raise NetlistError(f"{self.name} has no pin {pin}")


# Verilog tokens: escaped names, names, sized constants, plain numbers, punctuation
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat netlist: ports, instances with bit-level pin connections, and net connectivity."""

    def __init__(self, path, masters):
        self.path = str(path)
        self.masters = masters
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.widths = {}
        with open_text(path) as stream:
            self.parse(tokens(stream.read()))
        self.connect()

    # parsing
    def parse(self, words):
        self.words = words
        self.at = 0
        while self.at < len(words) and words[self.at] != "module":
            self.at += 1
        if self.at >= len(words):
            raise NetlistError(f"{self.path}: no module")
        self.at += 1
        self.top = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                self.aliases.extend(zip(target, source))
            else:
                self.instance(word)
        del self.words

    def take(self):
        if self.at >= len(self.words):
            raise NetlistError(f"{self.path}: unexpected end of file")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        got = self.take()
        if got != word:
            raise NetlistError(f"{self.path}: expected '{word}', found '{got}' near token {self.at}")

    def skip_to(self, word):
        while self.take() != word:
            pass

    def declaration(self, kind):
        width = None
        if self.words[self.at] == "[":
            self.at += 1
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def expression(self):
        """Bits of an expression, most significant first. Constants are '0 and '1."""
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"{self.path}: bad concatenation")
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b" and not re.search(r"[xXzZ]", digits):
                bits = ["'" + bit for bit in digits.zfill(int(size or len(digits)))]
                return bits[-int(size):] if size else bits
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"{self.path}: unknown constant {word}")
            number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
            width = int(size) if size else 32
            return ["'" + bit for bit in format(number, f"0{width}b")[-width:]]
        if word.startswith("\\"):
            name = word
        elif re.match(r"[A-Za-z_]", word):
            name = word
        else:
            raise NetlistError(f"{self.path}: unexpected '{word}' in an expression")
        if self.at < len(self.words) and self.words[self.at] == "[":
            self.at += 1
            msb = int(self.take())
            word = self.take()
            if word == "]":
                return [f"{name}[{msb}]"]
            if word != ":":
                raise NetlistError(f"{self.path}: bad select of {name}")
            lsb = int(self.take())
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def instance(self, master):
        name = self.take()
        if name == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {master}")
        if master not in self.masters:
            raise NetlistError(f"{self.path}: instance {name} of {master}, which no LEF describes")
        instance = Instance(name.lstrip("\\"), self.masters[master])
        self.expect("(")
        while True:
            word = self.take()
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                raise NetlistError(f"{self.path}: instance {name}: positional connections are not read")
            pin = self.take()
            self.expect("(")
            if self.words[self.at] == ")":
                self.at += 1
                continue
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1 and pin in instance.master.pins:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    bus_pin = f"{pin}[{index}]"
                    if bus_pin not in instance.master.pins:
                        raise NetlistError(f"{self.path}: {master} has no pin {bus_pin}")
                    instance.pins[bus_pin] = bit
        self.expect(";")
        if instance.name in self.instances:
            raise NetlistError(f"{self.path}: instance {instance.name} twice")
        self.instances[instance.name] = instance

    # connectivity
    def connect(self):
        """Nets joined by assigns are one net; each net has one driver and its loads."""
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for target, source in self.aliases:
            a, b = find(target), find(source)
            if a != b:
                # constants and input ports stay the name of the joined net
                if b.startswith("'") or self.is_input(b):
                    parent[a] = b
                else:
                    parent[b] = a
        self.net_of = find
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, width) in self.ports.items():
            for bit in self.port_bits(name):
                net = find(bit)
                if kind == "input":
                    self.driver[net] = ("port", bit)
                elif kind == "output":
                    self.loads[net].append(("port", bit))
        for instance in self.instances.values():
            for pin, bit in instance.pins.items():
                net = find(bit)
                instance.pins[pin] = net
                if instance.master.direction(pin) == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_input(self, bit):
        name = bit.split("[")[0]
        return name in self.ports and self.ports[name][0] == "input"

    def port_bits(self, name):
        kind, width = self.ports[name]
        if not width:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def outputs(self, instance):
        return [net for pin, net in instance.pins.items() if instance.master.direction(pin) == "OUTPUT"]

    def inputs(self, instance):
        return [(pin, net) for pin, net in instance.pins.items() if instance.master.direction(pin) != "OUTPUT"]


def read_def_components(path):
    """(distance units, die box, core rows area, [(name, master)]) from a DEF file."""
    with open_text(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise NetlistError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units[1])
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = re.findall(r"^\s*- (\S+) (\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        raise NetlistError(f"{path}: COMPONENTS says {section[1]}, read {len(components)}")
    box = [int(value) / scale for value in die.groups()]
    return scale, box, rows, [(name.replace("\\", ""), master) for name, master in components]
