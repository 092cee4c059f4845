# Layout and netlist reading for the design checks

import gzip
import os
import re
import sys


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Kit files

def flow_home():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isdir(home):
        raise CheckError(f"FLOW_HOME {home} is not a folder")
    return home


def platform_lefs():
    lef_dir = os.path.join(flow_home(), "platforms", "asap7", "lef")
    names = [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_64x256.lef",
    ]
    return [os.path.join(lef_dir, name) for name in names]


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [p.name for p in self.pins.values() if p.direction == "INPUT" and p.use == "SIGNAL"]

    def outputs(self):
        return [p.name for p in self.pins.values() if p.direction == "OUTPUT" and p.use == "SIGNAL"]


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []

    def macro(self, name):
        if name not in self.macros:
            raise CheckError(f"cell {name} is in no LEF that was read")
        return self.macros[name]


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        say(f"reading LEF {path}")
        with open_text(path) as handle:
            macro = None
            pin = None
            site = None
            layer = None
            in_port = False
            port_layer = None
            skip = None
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if skip is not None:
                    if key == "END" and len(words) >= 2 and words[1] == skip:
                        skip = None
                    continue
                top_level = macro is None and site is None and layer is None
                if top_level and key in ("VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                    skip = words[1]
                    continue
                if top_level and key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip = key
                    continue
                if top_level and key == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    continue
                if layer is not None:
                    if key == "TYPE" and words[1] == "ROUTING":
                        lef.layers.append(layer)
                    if key == "END" and len(words) >= 2 and words[1] == layer:
                        layer = None
                    continue
                if key == "SITE" and macro is None:
                    site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE":
                        lef.sites[site] = (float(words[1]), float(words[3]))
                    if key == "END" and len(words) >= 2 and words[1] == site:
                        site = None
                    continue
                if key == "MACRO":
                    macro = LefMacro(words[1])
                    lef.macros[macro.name] = macro
                    continue
                if macro is None:
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin.direction = words[1]
                    elif key == "USE":
                        pin.use = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif key == "LAYER" and in_port:
                        port_layer = words[1]
                    elif key == "RECT" and in_port:
                        values = [float(v) for v in words[1:5]]
                        pin.rects.append((port_layer, *values))
                    elif key == "END" and len(words) == 1:
                        in_port = False
                    elif key == "END" and words[1] == pin.name:
                        pin = None
                    continue
                if key == "CLASS":
                    macro.cls = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = LefPin(words[1])
                    macro.pins[pin.name] = pin
                elif key == "END" and len(words) >= 2 and words[1] == macro.name:
                    macro = None
    return lef


# Cell kinds

def is_physical_only(macro):
    return macro.cls.startswith("CORE SPACER") or macro.cls.startswith("CORE WELLTAP")


def is_filler(macro):
    return macro.cls.startswith("CORE SPACER")


def is_tap(macro):
    return macro.cls.startswith("CORE WELLTAP")


def is_block(macro):
    return macro.cls.startswith("BLOCK")


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_clock_gate(master):
    return master.startswith("ICG")


def buffer_kind(master):
    """Return 'buf' or 'inv' for a single-input repeater, else None."""
    if master.startswith(("BUF", "HB")):
        return "buf"
    if master.startswith(("INV", "CKINV")):
        return "inv"
    return None


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


# DEF reading

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orient = "N"
        self.halo = None


class Port:
    __slots__ = ("name", "net", "direction", "use", "x", "y", "status", "layer")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.x = None
        self.y = None
        self.status = None
        self.layer = None


class Design:
    """Connectivity and placement of one flat design."""

    def __init__(self):
        self.name = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = {}
        self.routed = False
        self.pin_net = {}

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))
        if inst is not None:
            self.pin_net[(inst, pin)] = net


def def_name(text):
    return text.replace("\\", "")


def def_statements(handle):
    words = []
    for line in handle:
        for word in line.split():
            if word == ";":
                yield words
                words = []
                continue
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield words
                words = []
                continue
            words.append(word)
            if len(words) == 2 and words[0] == "END":
                yield words
                words = []
    if words:
        yield words


def read_def(path, lef):
    say(f"reading DEF {path}")
    design = Design()
    section = None
    with open_text(path) as handle:
        for words in def_statements(handle):
            if not words:
                continue
            key = words[0]
            if key == "END" and len(words) == 2:
                section = None
                continue
            if section is None:
                if key == "DESIGN":
                    design.name = words[1]
                elif key == "UNITS":
                    design.units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(w) / design.units for w in words if _is_number(w)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    _read_row(design, words, lef)
                elif key in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS",
                             "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                             "SCANCHAINS", "FILLS", "STYLES", "GCELLGRID"):
                    section = key
                continue
            if section == "COMPONENTS" and key == "-":
                _read_component(design, words)
            elif section == "PINS" and key == "-":
                _read_pin(design, words)
            elif section == "BLOCKAGES" and key == "-":
                _read_blockage(design, words)
            elif section == "NETS" and key == "-":
                _read_net(design, words)
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    say(f"  {len(design.components)} components, {len(design.ports)} pins, {len(design.nets)} nets, "
        f"{len(design.rows)} rows, {len(design.blockages)} blockages")
    return design


def _is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def _read_row(design, words, lef):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    site = words[2]
    if site not in lef.sites:
        raise CheckError(f"row {words[1]} uses site {site}, which no LEF defines")
    site_w, site_h = lef.sites[site]
    x = float(words[3]) / design.units
    y = float(words[4]) / design.units
    count_x = int(words[7]) if len(words) > 7 else 1
    count_y = int(words[9]) if len(words) > 9 else 1
    step_x = float(words[11]) / design.units if len(words) > 11 else site_w
    step_y = float(words[12]) / design.units if len(words) > 12 else site_h
    width = step_x * (count_x - 1) + site_w if count_x > 1 else site_w
    height = step_y * (count_y - 1) + site_h if count_y > 1 else site_h
    design.rows.append((x, y, x + width, y + height))


def _read_component(design, words):
    comp = Component(def_name(words[1]), words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            attr = words[index + 1]
            if attr in ("PLACED", "FIXED", "COVER"):
                comp.status = attr
                comp.x = float(words[index + 3]) / design.units
                comp.y = float(words[index + 4]) / design.units
                comp.orient = words[index + 6]
                index += 7
                continue
            if attr == "UNPLACED":
                comp.status = attr
                index += 2
                continue
            if attr == "HALO":
                values = []
                probe = index + 2
                if probe < len(words) and words[probe] == "SOFT":
                    probe += 1
                while probe < len(words) and _is_number(words[probe]) and len(values) < 4:
                    values.append(float(words[probe]) / design.units)
                    probe += 1
                comp.halo = tuple(values)
                index = probe
                continue
        index += 1
    design.components[comp.name] = comp


def _read_pin(design, words):
    port = Port(def_name(words[1]))
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            attr = words[index + 1]
            if attr == "NET":
                port.net = def_name(words[index + 2])
            elif attr == "DIRECTION":
                port.direction = words[index + 2]
            elif attr == "USE":
                port.use = words[index + 2]
            elif attr == "LAYER":
                port.layer = words[index + 2]
            elif attr in ("PLACED", "FIXED", "COVER") and port.status is None:
                port.status = attr
                port.x = float(words[index + 3]) / design.units
                port.y = float(words[index + 4]) / design.units
        index += 1
    design.ports[port.name] = port


def _read_blockage(design, words):
    kind = words[1]
    flags = {}
    rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            attr = words[index + 1]
            if attr in ("PARTIAL", "SPACING", "DESIGNRULEWIDTH"):
                flags[attr] = words[index + 2]
                index += 3
                continue
            if attr in ("COMPONENT", "LAYER"):
                flags[attr] = words[index + 2]
                index += 3
                continue
            flags[attr] = True
            index += 2
            continue
        if word == "RECT":
            values = [float(words[index + k]) / design.units for k in (2, 3, 6, 7)]
            rects.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
            index += 9
            continue
        index += 1
    for rect in rects:
        design.blockages.append((kind, rect, flags))


def _read_net(design, words):
    name = def_name(words[1])
    design.nets.setdefault(name, [])
    index = 2
    layers = None
    while index < len(words):
        word = words[index]
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            inst = words[index + 1]
            pin = words[index + 2]
            if inst == "PIN":
                design.connect(name, None, def_name(pin))
            elif inst != "*":
                design.connect(name, def_name(inst), pin)
            index += 4
            continue
        if word == "+":
            break
        index += 1
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
            if layers is None:
                layers = set()
            layers.add(words[index + 1])
            design.routed = True
            index += 2
            continue
        index += 1
    if layers:
        design.net_layers[name] = layers


# Verilog netlist reading

_ESCAPED = re.compile(r"\\(\S+)\s")


def _clean_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def _verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def _split_escaped(statement):
    """Replace escaped identifiers by placeholders so that punctuation inside them is safe."""
    table = []

    def keep(match):
        table.append(match.group(1))
        return f" @{len(table) - 1}@ "

    return _ESCAPED.sub(keep, statement + " "), table


def _restore(text, table):
    return re.sub(r"@(\d+)@", lambda m: table[int(m.group(1))], text).strip()


def read_verilog(path, top=None):
    say(f"reading netlist {path}")
    with open_text(path) as handle:
        text = _clean_verilog(handle.read())
    modules = re.findall(r"\bmodule\s+(\\\S+\s|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise CheckError(f"{path} holds no module")
    chosen = None
    for name, body in modules:
        if top is None or _verilog_name(name) == top:
            chosen = (_verilog_name(name), body)
    if chosen is None:
        raise CheckError(f"{path} has no module {top}")
    design = Design()
    design.name = chosen[0]
    body = chosen[1]
    body, table = _split_escaped(body)
    statements = body.split(";")
    aliases = []
    for statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key in ("input", "output", "inout"):
            _verilog_ports(design, key, statement, table)
        elif key in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif key == "assign":
            match = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, flags=re.S)
            if not match:
                raise CheckError(f"can't read: {_restore(statement, table)[:120]}")
            aliases.append((_restore(match.group(1), table), _restore(match.group(2), table)))
        else:
            _verilog_instance(design, statement, table)
    _merge_aliases(design, aliases)
    say(f"  {len(design.components)} instances, {len(design.ports)} port bits, {len(design.nets)} nets")
    return design


def _verilog_ports(design, direction, statement, table):
    match = re.match(r"\s*\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
    names = [_restore(n, table) for n in match.group(4).split(",") if n.strip()]
    for name in names:
        if match.group(1):
            high = int(match.group(2))
            low = int(match.group(3))
            bits = range(min(high, low), max(high, low) + 1)
            for bit in bits:
                port = Port(f"{name}[{bit}]")
                port.direction = direction.upper()
                design.ports[port.name] = port
        else:
            port = Port(name)
            port.direction = direction.upper()
            design.ports[port.name] = port


def _verilog_instance(design, statement, table):
    match = re.match(r"\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        raise CheckError(f"can't read: {_restore(statement, table)[:120]}")
    master = _restore(match.group(1), table)
    name = _restore(match.group(2), table)
    comp = Component(name, master)
    design.components[name] = comp
    for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
        if not expr.strip():
            continue
        elements = _expand(expr, table)
        if len(elements) == 1:
            design.connect(elements[0], name, pin)
            continue
        # Bus pins take their elements from the most significant bit down.
        for offset, element in enumerate(elements):
            design.connect(element, name, f"{pin}[{len(elements) - 1 - offset}]")


def _expand(expr, table):
    """Return the bit nets of a connection, most significant first."""
    expr = expr.strip()
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise CheckError(f"can't read the connection {_restore(expr, table)}")
        parts = [p for p in expr[1:-1].split(",")]
        result = []
        for part in parts:
            result.extend(_expand(part, table))
        return result
    constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expr.replace(" ", ""))
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "b":
            value = digits.rjust(width, "0")[-width:]
        elif constant.group(2) == "h":
            value = "".join(f"{int(c, 16):04b}" if c not in "xXzZ" else c * 4 for c in digits).rjust(width, "0")[-width:]
        else:
            value = f"{int(digits):0{width}b}"[-width:]
        return [f"<const 1'b{bit}>" for bit in value]
    sliced = re.match(r"^(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expr)
    if sliced:
        high = int(sliced.group(2))
        low = int(sliced.group(3))
        step = -1 if high >= low else 1
        return [f"{sliced.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    text = _restore(expr, table)
    if not text or re.search(r"[\s(){}]", text):
        raise CheckError(f"can't read the connection {text}")
    return [text]


def _merge_aliases(design, aliases):
    # Merge each assign into one net named after its left side.
    for left, right in aliases:
        if "{" in left or "{" in right:
            raise CheckError(f"can't read assign {left} = {right}")
        left = left.replace(" ", "")
        right = right.replace(" ", "")
        if re.match(r"^\d+'[bh]", right):
            right = f"<const {right}>"
        members = design.nets.pop(right, [])
        design.nets.setdefault(left, []).extend(members)
        for inst, pin in members:
            if inst is not None:
                design.pin_net[(inst, pin)] = left


def attach_ports(design):
    """Add each port of a Verilog netlist to the net of its own name."""
    for port in design.ports.values():
        design.nets.setdefault(port.net, []).append((None, port.name))


# Connectivity queries

class Tracer:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = {}
        for net, members in design.nets.items():
            found = []
            for inst, pin in members:
                if inst is None:
                    port = design.ports.get(pin)
                    if port is not None and port.direction == "INPUT":
                        found.append((None, pin))
                    continue
                comp = design.components.get(inst)
                if comp is None:
                    continue
                macro = lef.macro(comp.master)
                lef_pin = macro.pins.get(pin)
                if lef_pin is not None and lef_pin.direction == "OUTPUT":
                    found.append((inst, pin))
            self.drivers[net] = found
        self.domain_cache = {}

    def net_of(self, inst, pin):
        return self.design.pin_net.get((inst, pin))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None, len(found)
        return found[0], 1

    def port_net(self, port):
        for net, members in self.design.nets.items():
            if (None, port) in members:
                return net
        return None

    def input_pin(self, master):
        inputs = self.lef.macro(master).inputs()
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(self, inst):
        """Name the clock port that reaches the CLK pin of inst, through buffers and gates."""
        net = self.net_of(inst, "CLK")
        seen = []
        while net is not None:
            if net in self.domain_cache:
                root = self.domain_cache[net]
                break
            seen.append(net)
            (source, count) = self.driver(net)
            if source is None:
                root = None
                break
            src_inst, src_pin = source
            if src_inst is None:
                root = src_pin
                break
            master = self.design.components[src_inst].master
            if is_clock_gate(master):
                net = self.net_of(src_inst, "CLK")
            elif buffer_kind(master):
                net = self.net_of(src_inst, self.input_pin(master))
            else:
                root = None
                break
            if len(seen) > 200:
                root = None
                break
        else:
            root = None
        for item in seen:
            self.domain_cache[item] = root
        return root

    def cone_flops(self, net, limit_cells=200):
        """Flops that reach a net through combinational cells."""
        flops = set()
        stack = [net]
        visited = set()
        while stack and len(visited) < limit_cells:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for src_inst, _ in self.drivers.get(current, []):
                if src_inst is None:
                    continue
                master = self.design.components[src_inst].master
                if is_flop(master):
                    flops.add(src_inst)
                    continue
                macro = self.lef.macro(master)
                if is_block(macro) or is_clock_gate(master):
                    continue
                for pin in macro.inputs():
                    upstream = self.net_of(src_inst, pin)
                    if upstream is not None:
                        stack.append(upstream)
        return flops


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = False
        self.error = None


def trace_chain(tracer, index):
    """Walk chain index back from scan_out[index] to scan_in[index]."""
    chain = Chain(index)
    design = tracer.design
    out_name = f"scan_out[{index}]"
    in_name = f"scan_in[{index}]"
    if out_name not in design.ports or in_name not in design.ports:
        chain.error = f"the design has no port {out_name} or {in_name}"
        return chain
    net = tracer.port_net(out_name)
    parity = False
    visited = set()
    reversed_flops = []
    while True:
        if net is None or net.startswith("<const"):
            chain.error = f"the chain is cut after {len(reversed_flops)} flops from {out_name} (open or tied net)"
            break
        (source, count) = tracer.driver(net)
        if source is None:
            chain.error = f"net {net} has {count} drivers, {len(reversed_flops)} flops from {out_name}"
            break
        src_inst, src_pin = source
        if src_inst is None:
            if src_pin == in_name:
                break
            chain.error = f"the chain reaches port {src_pin} instead of {in_name}"
            break
        if src_inst in visited:
            chain.error = f"the chain loops at {src_inst}"
            break
        visited.add(src_inst)
        master = design.components[src_inst].master
        kind = buffer_kind(master)
        if kind:
            parity ^= kind == "inv"
            net = tracer.net_of(src_inst, tracer.input_pin(master))
            continue
        if is_scan_flop(master) and src_pin in ("QN", "Q"):
            parity ^= src_pin == "QN"
            reversed_flops.append(src_inst)
            net = tracer.net_of(src_inst, "SI")
            continue
        chain.error = f"the chain passes through {src_inst} ({master}, pin {src_pin})"
        break
    chain.flops = list(reversed(reversed_flops))
    chain.inverted = parity
    return chain


def flops_of(design):
    return [name for name, comp in design.components.items() if is_flop(comp.master)]


def read_package_constant(name, path="rtl/rsu_pkg.sv"):
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise CheckError(f"{path} does not define {name}")
    return int(match.group(1))


def finish(label, failures):
    if failures:
        say(f"{label} FAIL: {len(failures)} failed")
        for item in failures:
            say(f"  - {item}")
        sys.exit(1)
    say(f"{label} PASS")
    sys.exit(0)
