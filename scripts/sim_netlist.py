#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[(){}\[\]:;,.=])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")

# Output pins of the cells in this design; every other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class NetlistError(Exception):
    pass


class Netlist:
    """Flat structural Verilog as OpenROAD and Yosys write it."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}          # bit name -> direction
        self.buses = {}          # bus name -> list of bit names, msb first
        self.nets = set()        # declared wires and ports
        self.cells = {}          # instance -> master
        self.lines = {}          # instance -> line of its name
        self.pins = {}           # instance -> {pin: [nets]}
        self.aliases = {}        # net -> net, from assign statements
        with open(path) as source:
            self.text = source.read()
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()
        self.index()

    # TOKENS
    def tokenize(self):
        tokens = []
        line = 1
        at = 0
        text = self.text
        while at < len(text):
            match = TOKEN.match(text, at)
            if not match:
                raise NetlistError(f"{self.path}:{line}: unparsed text {text[at:at + 30]!r}")
            kind = match.lastgroup
            value = match.group(kind)
            if kind not in ("space", "comment"):
                tokens.append((kind, value, line))
            line += value.count("\n")
            at = match.end()
        return tokens

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}:{line}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind == "name":
            return self.take()
        if kind == "escaped":
            return self.take()
        raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")

    # GRAMMAR
    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            try:
                if value in DIRECTIONS or value == "wire":
                    self.declaration()
                elif value == "assign":
                    self.assignment()
                elif kind in ("name", "escaped"):
                    self.instance()
                else:
                    raise NetlistError(f"unexpected {value!r}")
            except NetlistError as error:
                detail = str(error).replace(f"{self.path}:", "line ")
                raise NetlistError(f"{self.path}:{line}: unparsed statement starting {value!r}, {detail}")
        kind, value, line = self.peek()
        if kind != "end":
            raise NetlistError(f"{self.path}:{line}: text after endmodule: {value!r}")

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        step = 1 if msb >= lsb else -1
        return list(range(msb, lsb - step, -step))

    def declaration(self):
        direction = self.take()
        indices = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            self.nets.add(name)
            bits = [f"{name}[{i}]" for i in indices] if indices is not None else [name]
            if indices is not None:
                self.buses[name] = bits
            if direction in DIRECTIONS:
                for bit in bits:
                    self.ports[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def operand(self):
        kind, value, line = self.peek()
        if kind == "constant":
            return [self.constant(self.take(), line)]
        if value == "{":
            self.take()
            bits = self.operand()
            while self.peek()[1] == ",":
                self.take()
                bits += self.operand()
            self.take("}")
            return bits
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.buses.get(name, [name])
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            step = 1 if first >= last else -1
            return [f"{name}[{i}]" for i in range(first, last - step, -step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def constant(self, text, line):
        match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", text)
        if not match or (match.group(1) and int(match.group(1)) != 1):
            raise NetlistError(f"{self.path}:{line}: unsupported constant {text}")
        return "1'b" + match.group(3).lower()

    def assignment(self):
        self.take("assign")
        target = self.operand()
        self.take("=")
        source = self.operand()
        self.take(";")
        if len(target) != len(source):
            line = self.peek()[2]
            raise NetlistError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self.aliases[left] = right

    def instance(self):
        master = self.identifier()
        line = self.peek()[2]
        name = self.identifier()
        if name in self.cells:
            raise NetlistError(f"{self.path}:{line}: instance {name} defined twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.operand() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = master
        self.pins[name] = pins
        self.lines[name] = line

    # CONNECTIVITY
    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def index(self):
        self.loads = {}          # net -> [(instance, pin)]
        self.drivers = {}        # net -> [(instance, pin)]
        self.port_nets = {}      # port bit -> net
        self.net_ports = {}      # net -> [port bits]
        for port, direction in self.ports.items():
            net = self.resolve(port)
            self.port_nets[port] = net
            self.net_ports.setdefault(net, []).append(port)
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    table = self.drivers if pin in OUTPUT_PINS else self.loads
                    table.setdefault(self.resolve(net), []).append((name, pin_name))



# CHAIN TRACE
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")


def single_net(netlist, instance, pin):
    nets = netlist.pins[instance].get(pin, [])
    if len(nets) != 1:
        return None
    return netlist.resolve(nets[0])


def fanout(netlist, start):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    scan_inputs = []
    ports = []
    queue = [(start, 0)]
    seen = {start}
    while queue:
        net, inversions = queue.pop()
        for port in netlist.net_ports.get(net, []):
            if netlist.ports[port] == "output":
                ports.append((port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.cells[instance]
            if pin == "SI" and SCAN_FLOP.match(master):
                scan_inputs.append((instance, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = single_net(netlist, instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(INVERTER.match(master))))
    return scan_inputs, ports


def clock_source(netlist, instance):
    net = single_net(netlist, instance, "CLK")
    for _ in range(256):
        if net is None:
            return None
        ports = [port for port in netlist.net_ports.get(net, []) if netlist.ports[port] == "input"]
        if ports:
            return ports[0]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _pin = drivers[0]
        master = netlist.cells[driver]
        if BUFFER.match(master) or INVERTER.match(master):
            net = single_net(netlist, driver, "A")
        elif CLOCK_GATE.match(master):
            net = single_net(netlist, driver, "CLK")
        else:
            return None
    return None


def trace(netlist, chain, domain):
    """Flops of one chain in shift order, and the inversions from scan_in to scan_out."""
    port = f"scan_in[{chain}]"
    if port not in netlist.port_nets:
        raise NetlistError(f"chain {chain}: no port {port}")
    net = netlist.port_nets[port]
    flops = []
    members = set()
    inversions = 0
    while True:
        scan_inputs, ports = fanout(netlist, net)
        where = f"after {flops[-1]}" if flops else f"at {port}"
        if len(scan_inputs) > 1:
            names = ", ".join(name for name, _ in scan_inputs[:3])
            raise NetlistError(f"chain {chain}: {len(scan_inputs)} scan inputs fed {where} ({names})")
        if not scan_inputs:
            scan_outs = [(name, count) for name, count in ports if name.startswith("scan_out[")]
            if not scan_outs:
                raise NetlistError(f"chain {chain}: broken {where}, no scan input or scan_out follows")
            if len(scan_outs) > 1 or scan_outs[0][0] != f"scan_out[{chain}]":
                names = ", ".join(name for name, _ in scan_outs)
                raise NetlistError(f"chain {chain}: ends on {names} {where}")
            inversions += scan_outs[0][1]
            break
        flop, count = scan_inputs[0]
        if flop in members:
            raise NetlistError(f"chain {chain}: loops back to {flop}")
        source = clock_source(netlist, flop)
        if source != domain:
            raise NetlistError(f"chain {chain}: {flop} is clocked by {source}, not {domain}")
        members.add(flop)
        flops.append(flop)
        inversions += count + 1          # the flop drives its next SI from QN
        net = single_net(netlist, flop, "QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {flop} has no QN net")
    if not flops:
        raise NetlistError(f"chain {chain}: no flop between scan_in and scan_out")
    return flops, inversions % 2


# NAME CLASHES
# The scan_en buffer tree of flow/scan_stitch.tcl names each buffer and the
# net it drives alike, which Verilog forbids in one scope. The copy for
# simulation gives such instances a suffix; nets and ports keep their names.
def write_copy(netlist, path):
    clashes = sorted(name for name in netlist.cells if name in netlist.nets)
    taken = set(netlist.cells) | netlist.nets
    renamed = {}
    for name in clashes:
        new_name = name + "_cell"
        while new_name in taken:
            new_name += "_"
        taken.add(new_name)
        renamed[netlist.lines[name]] = (name, new_name)

    lines = netlist.text.split("\n")
    for number, (name, new_name) in renamed.items():
        text = lines[number - 1]
        pattern = re.compile(r"(?<=\s)" + re.escape(name) + r"(?=\s*\()")
        text, count = pattern.subn(new_name, text, count=1)
        if count != 1:
            raise NetlistError(f"{netlist.path}:{number}: cannot rename instance {name}")
        lines[number - 1] = text
    with open(path + ".partial", "w") as copy:
        copy.write("\n".join(lines))
    os.replace(path + ".partial", path)
    return len(renamed)


def trace_chains(netlist, count, reg_chain, report_path, include_path):
    lines = []
    failures = 0
    chains = {}
    for chain in range(count):
        domain = "reg_clk" if chain == reg_chain else "clk"
        try:
            flops, inverts = trace(netlist, chain, domain)
        except NetlistError as error:
            lines.append(f"FAIL {error}")
            failures += 1
            continue
        chains[chain] = (domain, flops, inverts)
        lines.append(f"chain {chain:2d} {domain:7s} {len(flops):5d} flops, "
                     f"{'inverting' if inverts else 'non-inverting'}, first {flops[0]}, last {flops[-1]}")

    # FLOPS OUTSIDE THE CHAINS
    stitched = set()
    for _domain, flops, _inverts in chains.values():
        overlap = stitched.intersection(flops)
        if overlap:
            lines.append(f"FAIL {len(overlap)} flops in more than one chain, such as {sorted(overlap)[0]}")
            failures += 1
        stitched.update(flops)
    scan_flops = sorted(name for name, master in netlist.cells.items() if SCAN_FLOP.match(master))
    other_flops = sorted(name for name, master in netlist.cells.items()
                         if FLOP.match(master) and not SCAN_FLOP.match(master))
    loose = [name for name in scan_flops if name not in stitched]
    if loose and len(chains) == count:
        lines.append(f"FAIL {len(loose)} scan flops outside the chains, such as {loose[0]}")
        failures += 1
    lines.append(f"scan flops {len(scan_flops)}, stitched {len(stitched)}, non-scan flops {len(other_flops)}")
    for name in other_flops:
        lines.append(f"  non-scan {netlist.cells[name]:28s} {name}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if failures:
        return False

    # TESTBENCH INCLUDE
    # Icarus takes no unpacked array parameters, so the figures are packed
    # with chain 0 in the low bits.
    lengths = [len(chains[chain][1]) for chain in reversed(range(count))]
    inverts = [chains[chain][2] for chain in reversed(range(count))]
    on_reg_clk = [int(chains[chain][0] == "reg_clk") for chain in reversed(range(count))]
    with open(include_path, "w") as include:
        include.write(f"// Generated by scripts/sim_netlist.py from {netlist.path}.\n")
        include.write(f"localparam int CHAINS = {count};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
        include.write("localparam logic [CHAINS*32-1:0] CHAIN_LENGTHS = {%s};\n"
                      % ", ".join(f"32'd{length}" for length in lengths))
        include.write("localparam logic [CHAINS-1:0] CHAIN_INVERTS = %d'b%s;\n"
                      % (count, "".join(str(bit) for bit in inverts)))
        include.write("localparam logic [CHAINS-1:0] CHAIN_ON_REG_CLK = %d'b%s;\n"
                      % (count, "".join(str(bit) for bit in on_reg_clk)))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy", help="netlist written for simulation")
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--reg-chain", type=int, default=15)
    parser.add_argument("--report", help="chain report")
    parser.add_argument("--include", help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        renamed = write_copy(netlist, args.copy)
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    print(f"netlist: {len(netlist.cells)} instances, {renamed} renamed where a net has the same name")

    if args.chains and not trace_chains(netlist, args.chains, args.reg_chain, args.report, args.include):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
