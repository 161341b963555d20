import gzip
import os
import re
from collections import defaultdict

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [os.path.join(KIT, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]


class LayoutError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise LayoutError(f"cannot read {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def clean(name):
    return name.replace("\\", "").strip()


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}      # pin name to (direction, use)
        self.size = (0.0, 0.0)

    @property
    def physical(self):
        return self.kind in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP")

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths=None):
    masters = {}
    for path in paths or KIT_LEFS:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    master.pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        master.pins[pin] = tuple(master.pins[pin])
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise LayoutError("no cells in the LEF files")
    return masters


class Layout:
    def __init__(self):
        self.instances = {}                 # instance to master name
        self.nets = defaultdict(list)       # net to [(instance, pin)], a port as (None, port)
        self.pins = defaultdict(dict)       # instance to {pin: net}
        self.places = {}                    # instance to (x, y) of its origin, in database units
        self.rows = []                      # (x0, y0, x1, y1) of each row, in database units
        self.units = 1000                   # database units a um


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "ROW" and len(words) >= 12 and words[6] == "DO":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout.rows.append((x, y, x + count * step, y))
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                layout.instances[clean(statement[1])] = statement[2]
                for index, word in enumerate(statement[:-4]):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        layout.places[clean(statement[1])] = (int(statement[index + 2]), int(statement[index + 3]))
            elif section == "NETS" and statement[0] == "-":
                net = clean(statement[1])
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    instance, pin = statement[index + 1], statement[index + 2]
                    if statement[index + 3] != ")":
                        break
                    if instance == "PIN":
                        layout.nets[net].append((None, clean(pin)))
                    else:
                        layout.nets[net].append((clean(instance), clean(pin)))
                        layout.pins[clean(instance)][clean(pin)] = net
                    index += 4
                layout.nets.setdefault(net, [])
            statement = []
    if not layout.instances:
        raise LayoutError(f"no components in {path}")
    return layout


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"(%s)\s+(%s)\s*\((.*?)\)\s*;" % (IDENTIFIER, IDENTIFIER), re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)$")
CONSTANT = re.compile(r"^\d*'[bdh][0-9a-fA-F_xz]+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "reg"}


def read_verilog(path):
    layout = Layout()
    with open_text(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.DOTALL)
    ports = set()
    for match in re.finditer(r"\b(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text):
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    for port in ports:
        layout.nets[port].append((None, port))
    for statement in re.finditer(r"[^;]*;", text):
        body = statement.group(0).strip()
        first = body.split(None, 1)[0] if body else ""
        if not body or first in KEYWORDS or first.startswith("module"):
            continue
        match = INSTANCE.match(body)
        if not match:
            raise LayoutError(f"unparsed statement in {path}: {body[:120]}")
        master, instance = clean(match.group(1)), clean(match.group(2))
        layout.instances[instance] = master
        for pin, text in CONNECTION.findall(match.group(3)):
            text = text.strip()
            if text.startswith("{") and text.endswith("}"):
                items = [item.strip() for item in re.findall(r"\\\S+\s|[^,\s{}]+", text)]
                bits = [(f"{pin}[{len(items) - 1 - index}]", item) for index, item in enumerate(items)]
            else:
                bits = [(pin, text)]
            for bit, net in bits:
                if not net or CONSTANT.match(net):
                    continue
                if not NET.match(net):
                    raise LayoutError(f"unparsed connection .{pin}({text[:80]}) of {instance} in {path}")
                layout.nets[clean(net)].append((instance, bit))
                layout.pins[instance][bit] = clean(net)
    if not layout.instances:
        raise LayoutError(f"no instances in {path}")
    return layout


def read_layout(path):
    if re.search(r"\.def(\.gz)?$", path):
        return read_def(path)
    if re.search(r"\.v(\.gz)?$", path):
        return read_verilog(path)
    raise LayoutError(f"{path} is neither a DEF nor a Verilog netlist")


def read_list(path):
    with open_text(path) as text:
        names = {line.strip() for line in text if line.strip() and not line.startswith("#")}
    if not names:
        raise LayoutError(f"{path} is empty")
    return names


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else ""
