import argparse
import collections
import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.X | re.S)

# Cells that pass a clock or scan data from one input to one output
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
MUXES = ("sg13g2_mux2_",)


class NetlistError(Exception):
    pass


def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match[0]!r}")
        value = match[0]
        if kind == "escaped" and PLAIN.fullmatch(value[1:]):
            kind, value = "name", value[1:]
        yield kind, value, match.start()


class Reader:
    """Walks the tokens of one file, statement by statement."""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.stream = tokens(text, path)
        self.current = next(self.stream, None)
        self.offset = 0

    def peek(self):
        return self.current[1] if self.current is not None else None

    def take(self, expected=None):
        if self.current is None:
            raise NetlistError(f"{self.path}: ends inside a statement")
        kind, value, self.offset = self.current
        if expected is not None and value != expected:
            raise self.error(f"expected {expected!r}, found {value!r}")
        self.current = next(self.stream, None)
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise self.error(f"expected a name, found {value!r}")
        return value

    def error(self, message):
        line = self.text.count("\n", 0, self.offset) + 1
        return NetlistError(f"{self.path}:{line}: {message}")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def reference(self):
        """A net, a bit of a bus, a constant or a concatenation, as a list of bits."""
        if self.peek() == "{":
            self.take("{")
            bits = self.reference()
            while self.peek() == ",":
                self.take(",")
                bits += self.reference()
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "number":
            return [("constant", value)]
        if kind not in ("name", "escaped"):
            raise self.error(f"expected a net, found {value!r}")
        if self.peek() == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek() == ":":
                raise self.error(f"part select of {value} is not supported")
            self.take("]")
            return [("net", f"{value}[{bit}]")]
        return [("net", value)]


# LIBRARY
def read_library(paths):
    """Output pins of every cell and macro, from their Verilog models."""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match[2], flags=re.S)
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]|\b(reg|wire)\b", "", declaration)
                pins.update(name.strip() for name in declaration.split(",") if name.strip())
            outputs[match[1]] = pins
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}                              # bit -> input or output
        self.cells = {}                              # instance -> cell
        self.pins = {}                               # instance -> pin -> bits
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.alias = {}
        with open(path) as source:
            text = source.read()
        reader = Reader(text, path)
        modules = 0
        assigns = []
        while reader.peek() is not None:
            keyword = reader.peek()
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise reader.error("more than one module, only a flat netlist is traced")
                reader.skip_statement()
            elif keyword == "endmodule":
                reader.take()
            elif keyword in ("input", "output", "inout", "wire"):
                reader.take()
                width = reader.range()
                names = [reader.identifier()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.identifier())
                reader.take(";")
                if keyword != "wire":
                    for name in names:
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        for bit in bits:
                            self.ports[bit] = keyword
            elif keyword == "assign":
                reader.take()
                left = reader.reference()
                reader.take("=")
                right = reader.reference()
                reader.take(";")
                if len(left) != len(right):
                    raise reader.error("assign with sides of different width")
                assigns += zip(left, right)
            else:
                cell = reader.identifier()
                if reader.peek() == "#":
                    raise reader.error(f"parameters on {cell} are not supported")
                instance = reader.identifier()
                if cell not in outputs:
                    raise reader.error(f"cell {cell} of {instance} has no model")
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    if reader.peek() != ".":
                        raise reader.error(f"{instance} connects a pin by position")
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = reader.reference() if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                if instance in self.cells:
                    raise reader.error(f"instance {instance} appears twice")
                self.cells[instance] = cell
                self.pins[instance] = pins
        if modules != 1:
            raise NetlistError(f"{path}: no module found")

        # An assign joins two names into one net.
        for (left_kind, left), (right_kind, right) in assigns:
            if left_kind != "net":
                raise NetlistError(f"{path}: assign to constant {left}")
            left = self.find(left)
            right = self.find(right) if right_kind == "net" else "constant " + right
            if left != right:
                self.alias[left] = right

        for instance, pins in self.pins.items():
            cell_outputs = outputs[self.cells[instance]]
            for pin, bits in pins.items():
                for kind, bit in bits:
                    if kind != "net":
                        continue
                    net = self.find(bit)
                    if pin in cell_outputs:
                        self.drivers[net].append((instance, pin))
                    else:
                        self.loads[net].append((instance, pin))
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers[net].append((None, bit))
            else:
                self.loads[net].append((None, bit))

    def find(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > len(self.alias):
                raise NetlistError(f"assigns form a loop at {net}")
        return net

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits:
            return None
        kind, bit = bits[0]
        return self.find(bit) if kind == "net" else "constant " + bit

    def driver(self, net):
        if net.startswith("constant "):
            return "constant"
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return "undriven" if not drivers else "driven by " + ", ".join(
                instance or port for instance, port in drivers)
        return drivers[0]


def is_scan_flop(netlist, instance):
    pins = netlist.pins[instance]
    return "SCD" in pins and "SCE" in pins and "CLK" in pins and "Q" in pins


# CLOCK TRACE
class ClockTracer:
    """Follows a clock pin back to an input port, with the number of inversions on the way."""

    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.constants = constants
        self.known = {}

    def value(self, net, depth=0):
        """Shift-mode value of a select net, or None."""
        inverted = 0
        for _ in range(100):
            source = self.netlist.driver(net)
            if source == "constant":
                value = net.split("'")[-1][-1]
                return None if value not in "01" else int(value) ^ inverted
            if isinstance(source, str):
                return None
            instance, pin = source
            if instance is None:
                return None if pin not in self.constants else self.constants[pin] ^ inverted
            cell = self.netlist.cells[instance]
            if cell == "sg13g2_tiehi":
                return 1 ^ inverted
            if cell == "sg13g2_tielo":
                return 0 ^ inverted
            if cell.startswith(INVERTERS):
                inverted ^= 1
            elif not cell.startswith(BUFFERS):
                return None
            net = self.netlist.net(instance, "A")
        return None

    def trace(self, net, path=()):
        """Returns (port, inverted) or raises NetlistError with the path followed."""
        if net in self.known:
            return self.known[net]
        if net in path:
            raise NetlistError(f"clock loop through {net}")
        path = path + (net,)
        if len(path) > 200:
            raise NetlistError(f"clock path over 200 cells at {net}")
        source = self.netlist.driver(net)
        if isinstance(source, str):
            raise NetlistError(f"clock net {net} is {source}")
        instance, pin = source
        if instance is None:
            result = (pin, 0)
        else:
            cell = self.netlist.cells[instance]
            if cell.startswith(BUFFERS) or cell.startswith(INVERTERS):
                port, inverted = self.trace(self.netlist.net(instance, "A"), path)
                result = (port, inverted ^ cell.startswith(INVERTERS))
            elif cell.startswith(CLOCK_GATES):
                result = self.trace(self.netlist.net(instance, "CLK"), path)
            elif cell.startswith(MUXES):
                select = self.value(self.netlist.net(instance, "S"))
                if select is not None:
                    result = self.trace(self.netlist.net(instance, f"A{select}"), path)
                else:
                    sources = {self.trace(self.netlist.net(instance, data), path) for data in ("A0", "A1")}
                    if len(sources) != 1:
                        raise NetlistError(
                            f"clock mux {instance} selects between {describe_clocks(sources)} "
                            "and its select has no known value in shift")
                    result = sources.pop()
            else:
                raise NetlistError(f"clock net {net} is driven by {cell} {instance} pin {pin}")
        self.known[net] = result
        return result


def describe(clock):
    port, inverted = clock
    return port + (" inverted" if inverted else "")


def describe_clocks(clocks):
    return " and ".join(sorted(describe(clock) for clock in clocks))


# CHAIN TRACE
def next_stop(netlist, net):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                stops.append((None, pin, inverted))
                continue
            cell = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(netlist, instance):
                stops.append((instance, pin, inverted))
            elif pin == "A" and cell.startswith(BUFFERS):
                pending.append((netlist.net(instance, "X"), inverted))
            elif pin == "A" and cell.startswith(INVERTERS):
                pending.append((netlist.net(instance, "Y"), inverted ^ 1))
    return stops


def trace_chain(netlist, index, limit):
    flops = []
    inverted = 0
    net = netlist.find(f"scan_in[{index}]")
    after = f"scan_in[{index}]"
    while True:
        stops = [stop for stop in next_stop(netlist, net)
                 if stop[0] is not None or stop[1].startswith("scan_out[")]
        if not stops:
            raise NetlistError(f"chain {index} is broken after {after}: "
                               "its net reaches no scan input and no scan_out")
        if len(stops) > 1:
            names = ", ".join(instance or port for instance, port, _ in stops[:4])
            raise NetlistError(f"chain {index} forks after {after} into {names}")
        instance, pin, flipped = stops[0]
        inverted ^= flipped
        if instance is None:
            if pin != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends at {pin}, not scan_out[{index}]")
            return flops, inverted
        if instance in flops:
            raise NetlistError(f"chain {index} loops back to {instance}")
        flops.append(instance)
        if len(flops) > limit:
            raise NetlistError(f"chain {index} is longer than {limit} flops")
        net = netlist.net(instance, "Q")
        if net is None:
            raise NetlistError(f"chain {index} is broken at {instance}, whose Q is open")
        after = instance


def read_stitch_log(path):
    clocks = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"chain (\d+) on (\S+)\s+(\d+) flops,", line)
            if match:
                clocks[int(match[1])] = match[2]
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--library", action="append", required=True, help="Verilog model of cells or macros")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE in scan shift")
    parser.add_argument("--stitch-log", help="report of the scan stitch, whose clock per chain must agree")
    arguments = parser.parse_args()

    failures = []
    try:
        constants = {}
        for setting in arguments.constant:
            port, value = setting.split("=")
            constants[port] = int(value)
        netlist = Netlist(arguments.netlist, read_library(arguments.library))
        stitched = read_stitch_log(arguments.stitch_log) if arguments.stitch_log else None
    except (OSError, NetlistError, ValueError) as error:
        print(f"cannot read the netlist: {error}")
        print("TRACE FAIL")
        return 1

    # CHAINS
    tracer = ClockTracer(netlist, constants)
    scan_flops = {instance for instance in netlist.cells if is_scan_flop(netlist, instance)}
    chained = set()
    for index in range(arguments.chains):
        try:
            flops, inverted = trace_chain(netlist, index, len(scan_flops))
        except NetlistError as error:
            failures.append(str(error))
            print(f"chain {index} not traced")
            continue
        chained.update(flops)
        if inverted:
            failures.append(f"chain {index} inverts its data")

        # Every flop of a chain must shift on the same edge of one clock.
        clocks = collections.defaultdict(list)
        untraced = []
        for position, flop in enumerate(flops):
            try:
                clocks[tracer.trace(netlist.net(flop, "CLK"))].append(position)
            except NetlistError as error:
                untraced.append(f"chain {index} flop {position} ({flop}): {error}")
        failures += untraced[:3]
        if len(untraced) > 3:
            failures.append(f"chain {index}: {len(untraced) - 3} more flops whose clock is not traced")
        if untraced or not clocks:
            clock = "untraced"
        elif len(clocks) == 1:
            clock = describe(next(iter(clocks)))
        else:
            clock = "mixed"
            main_clock = max(clocks, key=lambda key: len(clocks[key]))
            for other, positions in sorted(clocks.items()):
                if other == main_clock:
                    continue
                examples = ", ".join(f"{flops[position]} at {position}" for position in positions[:3])
                failures.append(
                    f"chain {index} holds {len(clocks[main_clock])} flops on {describe(main_clock)} "
                    f"and {len(positions)} on {describe(other)}: {examples}")
        print(f"chain {index} {clock} {len(flops)} flops")
        if stitched is not None and clock not in ("mixed", "untraced") and stitched.get(index) != clock:
            failures.append(f"chain {index} is traced to {clock}, the stitch log gives {stitched.get(index)}")

    # FLOPS OUTSIDE THE CHAINS
    # Spare flops behind a closed spare gate stay out of the chains with
    # their scan input on a tie cell; any other flop outside fails.
    def tied_spare(instance):
        if not instance.lstrip("\\").startswith("spare_"):
            return False
        net = netlist.net(instance, "SCD")
        driver = netlist.driver(net) if net else "undriven"
        return isinstance(driver, tuple) and driver[0] is not None and netlist.cells[driver[0]] == "sg13g2_tielo"

    left = sorted(flop for flop in scan_flops - chained if not tied_spare(flop))
    spares = len(scan_flops - chained) - len(left)
    if spares:
        print(f"{spares} spare flops outside the chains, their scan inputs tied low")
    if left and not failures:
        failures.append(f"{len(left)} scan flops are in no chain, such as {', '.join(left[:3])}")

    for failure in failures:
        print(failure)
    print("TRACE FAIL" if failures else "TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
