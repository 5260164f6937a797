import re
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[(){},.;:\[\]=]")
INDEX = re.compile(r"\[\d+\]")
CLOCK_UNIT = "clock tree"


class Failure(Exception):
    pass


def plain(token):
    return token[1:] if token.startswith("\\") else token


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.register = False
        self.clock_gate = False
        self.clock_pin = None
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    def single_stage(self):
        """A buffer or inverter: one input, one output, no state."""
        return not (self.register or self.clock_gate or self.macro) and len(self.inputs()) == 1 and len(self.outputs()) == 1


def read_liberty(paths, macro_paths):
    """Cells by name with their pin directions and kind."""
    cells = {}
    for path, macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"can't read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        for found in re.finditer(r"(\w+)\s*\(([^(){}]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", text):
            if found.group(0) == "}":
                group = stack.pop() if stack else None
                if group and group[0] == "cell":
                    cells[cell.name] = cell
                    cell = None
                continue
            if found.group(1):
                kind, name = found.group(1), found.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cell.macro = macro
                elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.register = True
                continue
            attribute, value = found.group(3), found.group(4).strip()
            if not cell or not stack:
                continue
            group = stack[-1]
            if attribute == "direction" and group[0] == "pin":
                for pin in group[1].split(","):
                    cell.pins[pin.strip()] = value
            elif attribute == "direction" and group[0] == "bus":
                cell.pins[group[1]] = value
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute == "clock_gate_clock_pin" and value == "true" and group[0] == "pin":
                cell.clock_pin = group[1]
        if stack:
            raise Failure(f"{path} ends inside a group")
    if not cells:
        raise Failure("no cell in the Liberty files")
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}          # port bit: direction
        self.instances = {}      # name: cell
        self.connections = {}    # name: {pin: net}
        self.driver = {}         # net: (instance, pin)
        self.loads = defaultdict(list)


def read_netlist(path, top, cells):
    """The flat top module: its ports, instances and their nets."""
    try:
        tokens = TOKEN.findall(open(path).read())
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    starts = [i for i in range(len(tokens) - 1) if tokens[i] == "module" and plain(tokens[i + 1]) == top]
    if len(starts) != 1:
        raise Failure(f"{path} holds {len(starts)} modules {top}")
    netlist = Netlist()
    ranges = {}
    i = starts[0]
    while tokens[i] != ";":
        i += 1
    i += 1
    while tokens[i] != "endmodule":
        word = tokens[i]
        if word in ("input", "output", "inout", "wire"):
            i += 1
            width = None
            if tokens[i] == "[":
                width = (int(tokens[i + 1]), int(tokens[i + 3]))
                i += 5
            while tokens[i] != ";":
                if tokens[i] != ",":
                    name = plain(tokens[i])
                    if width:
                        ranges[name] = width
                    if word != "wire":
                        bits = [name] if not width else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        for bit in bits:
                            netlist.ports[bit] = word
                i += 1
            i += 1
            continue
        if word == "assign":
            raise Failure(f"{path}: assign statements are not read")
        cell_name, instance = plain(word), plain(tokens[i + 1])
        if cell_name not in cells:
            raise Failure(f"{path}: no Liberty cell {cell_name} for {instance}")
        if tokens[i + 2] != "(":
            raise Failure(f"{path}: unread statement at {instance}")
        i += 3
        pins = {}
        while tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
            if tokens[i] != "." or tokens[i + 2] != "(":
                raise Failure(f"{path}: unread connection of {instance}")
            pin = tokens[i + 1]
            i += 3
            nets = []
            while tokens[i] != ")":
                if tokens[i] in ("{", "}", ","):
                    i += 1
                    continue
                net = plain(tokens[i])
                if tokens[i + 1] == "[" and not tokens[i].startswith("\\"):
                    net = f"{net}[{tokens[i + 2]}]"
                    i += 3
                nets.append(net)
                i += 1
            i += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        i += 2
        netlist.instances[instance] = cells[cell_name]
        netlist.connections[instance] = pins
        cell = cells[cell_name]
        for pin, net in pins.items():
            direction = cell.pins.get(pin.split("[")[0])
            if direction is None:
                raise Failure(f"{path}: {instance} ({cell_name}) has no pin {pin} in Liberty")
            if direction == "input":
                netlist.loads[net].append((instance, pin))
            elif net in netlist.driver:
                raise Failure(f"{path}: net {net} has two drivers")
            else:
                netlist.driver[net] = (instance, pin)
    if not netlist.instances:
        raise Failure(f"{path}: module {top} has no instances")
    return netlist


# CLASSES
def clock_instances(netlist, clock_ports):
    """Instances with an output that carries a clock, as the timer propagates
    clocks from their ports: through every cell but registers and macros, and
    through a clock gate from its clock pin."""
    carrying = set()
    found = set()
    queue = deque()
    for port in clock_ports:
        if port not in netlist.ports:
            raise Failure(f"the netlist has no clock port {port}")
        carrying.add(port)
        queue.append(port)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.instances[instance]
            if cell.register or cell.macro:
                continue
            if cell.clock_gate and pin != cell.clock_pin:
                continue
            for output in cell.outputs():
                out_net = netlist.connections[instance].get(output)
                found.add(instance)
                if out_net and out_net not in carrying:
                    carrying.add(out_net)
                    queue.append(out_net)
    return found


def classify(netlist, clock_ports):
    clocks = clock_instances(netlist, clock_ports)
    kind = {}
    for instance, cell in netlist.instances.items():
        if cell.macro:
            kind[instance] = "macro"
        elif instance in clocks:
            kind[instance] = "clock"
        elif cell.register:
            kind[instance] = "sequential"
        else:
            kind[instance] = "combinational"
    return kind


def clock_source(netlist, instance):
    """The clock gate or port behind a register's clock pin, through buffers
    and inverters, and the port at the root."""
    cell = netlist.instances[instance]
    clock_pins = [pin for pin in ("CLK", "GATE_N", "GATE", "CLK_N") if pin in netlist.connections[instance]]
    if not clock_pins:
        return "unknown", None
    net = netlist.connections[instance][clock_pins[0]]
    gate = None
    for _ in range(1000):
        if net in netlist.ports:
            return gate or "none", net
        driver = netlist.driver.get(net)
        if driver is None:
            return gate or "undriven", None
        name = driver[0]
        driving = netlist.instances[name]
        if driving.clock_gate:
            gate = gate or name
            net = netlist.connections[name].get(driving.clock_pin)
        elif driving.single_stage():
            net = netlist.connections[name][driving.inputs()[0]]
        else:
            return gate or f"other ({driving.name})", None
    raise Failure(f"the clock of {instance} loops")


def bank_of(instance):
    """store.bank_data[12]$_DFFE_PP_ is a bit of store.bank_data[]."""
    return INDEX.sub("[]", instance.split("$", 1)[0])


def units(netlist, kind):
    """Each instance's unit: the first level of its name, the clock tree, or
    for flat logic the unit of the nearest named cell that it drives."""
    unit = {}
    attributed = set()
    queue = deque()
    for instance in netlist.instances:
        if "." in instance:
            unit[instance] = instance.split(".", 1)[0]
            queue.append(instance)
        elif kind.get(instance) == "clock":
            unit[instance] = CLOCK_UNIT
        elif kind.get(instance) == "sequential":
            unit[instance] = "top"
            queue.append(instance)
    while queue:
        instance = queue.popleft()
        cell = netlist.instances[instance]
        for pin in cell.inputs():
            driver = netlist.driver.get(netlist.connections[instance].get(pin))
            if driver and driver[0] not in unit:
                unit[driver[0]] = unit[instance]
                attributed.add(driver[0])
                queue.append(driver[0])
    for instance in netlist.instances:
        if instance not in unit:
            unit[instance] = "ports"
            attributed.add(instance)
    return unit, attributed
