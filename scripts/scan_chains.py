import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


class Fault(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|`[^\n]*", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or token in ("endmodule", "endprimitive", "endspecify", "endtable"):
            yield statement
            statement = []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # port names in declaration order
        self.direction = {}              # port: input, output or inout
        self.width = {}                  # name: (msb, lsb) of ports and wires
        self.instances = {}              # name: (cell, {pin bit: net bit})
        self.aliases = []                # (target bit, source bit) from assign


def read_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        msb, lsb = int(tokens[index + 1]), int(tokens[close - 1])
        return (msb, lsb), close + 1
    return None, index


def bits(module, expression):
    """Bit nets of a connection, most significant first."""
    out = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", token):
            size = int(token.split("'")[0])
            out.extend(["const"] * size)
            index += 1
            continue
        name = name_of(token)
        index += 1
        if index < len(expression) and expression[index] == "[":
            close = expression.index("]", index)
            inside = expression[index + 1:close]
            index = close + 1
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                out.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                out.append(f"{name}[{inside[0]}]")
        elif name in module.width and module.width[name] is not None:
            msb, lsb = module.width[name]
            step = -1 if msb >= lsb else 1
            out.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            out.append(name)
    return out


def read_verilog(paths, modules, strict=False):
    for path in paths:
        module = None
        skip = False
        for statement in statements(open(path).read()):
            head = statement[0]
            if head in ("primitive", "specify", "table"):
                skip = True
            if skip:
                if head in ("endprimitive", "endspecify", "endtable") or statement[-1] in (
                        "endprimitive", "endspecify", "endtable"):
                    skip = False
                continue
            if head == "module":
                module = Module(name_of(statement[1]))
                modules[module.name] = module
                read_ansi_ports(module, statement)
                continue
            if module is None:
                continue
            if head == "endmodule" or statement[-1] == "endmodule":
                module = None
                continue
            if head in ("input", "output", "inout"):
                width, index = read_range(statement, 1 + (statement[1] in ("wire", "logic", "reg")))
                for token in statement[index:]:
                    if token not in (",", ";"):
                        module.direction[name_of(token)] = head
                        module.width[name_of(token)] = width
                continue
            if head in ("wire", "logic", "reg", "tri", "supply0", "supply1"):
                width, index = read_range(statement, 1)
                for token in statement[index:]:
                    if token not in (",", ";"):
                        module.width.setdefault(name_of(token), width)
                continue
            if head == "assign":
                equal = statement.index("=")
                targets = bits(module, statement[1:equal])
                sources = bits(module, statement[equal + 1:-1])
                module.aliases.extend(zip(targets, sources))
                continue
            if len(statement) > 3 and statement[2] == "(" and re.match(r"[A-Za-z_\\]", head):
                read_instance(module, statement)
            elif strict:
                raise Fault(f"{path}: unparsed statement: {' '.join(statement[:8])}")


def read_ansi_ports(module, statement):
    if "(" not in statement:
        return
    direction = None
    width = None
    index = statement.index("(") + 1
    while index < len(statement):
        token = statement[index]
        if token in ("input", "output", "inout"):
            direction = token
            width = None
        elif token == "[":
            width, index = read_range(statement, index)
            continue
        elif token in (",", ")", ";", "logic", "wire", "reg", "signed"):
            pass
        elif re.match(r"[A-Za-z_\\]", token):
            name = name_of(token)
            module.ports.append(name)
            if direction:
                module.direction[name] = direction
                module.width[name] = width
        index += 1


def read_instance(module, statement):
    cell = name_of(statement[0])
    name = name_of(statement[1])
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = name_of(statement[index + 1])
            depth = 0
            start = index + 3
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = statement[start:end]
            index = end + 1
        else:
            index += 1
    module.instances[name] = (cell, pins)


class Design:
    """One module flattened to bit nets, with each pin's direction."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.sinks = {}                  # net: [(instance, pin)]
        self.driver = {}                 # net: (instance, pin)
        self.pin_net = {}                # (instance, pin): net
        self.cell = {}
        alias = {}
        for target, source in self.top.aliases:
            alias[target] = source

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, (cell, pins) in self.top.instances.items():
            self.cell[name] = cell
            master = modules.get(cell)
            if master is None:
                raise Fault(f"no model of cell {cell} ({name})")
            for pin, expression in pins.items():
                nets = bits(self.top, expression)
                if len(nets) == 1 and master.width.get(pin) is None:
                    labels = [pin]
                else:
                    msb, lsb = master.width.get(pin) or (len(nets) - 1, 0)
                    step = -1 if msb >= lsb else 1
                    labels = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                    if len(labels) != len(nets):
                        raise Fault(f"{name}.{pin}: {len(nets)} bits on a {len(labels)}-bit pin")
                direction = master.direction.get(pin)
                if direction is None:
                    raise Fault(f"{cell} has no pin {pin}")
                for label, net in zip(labels, nets):
                    net = resolve(net)
                    self.pin_net[(name, label)] = net
                    if net == "const":
                        continue
                    if direction == "output":
                        self.driver[net] = (name, label)
                    else:
                        self.sinks.setdefault(net, []).append((name, label))
        for port, direction in self.top.direction.items():
            for net in bits(self.top, [port]):
                if direction == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.sinks.setdefault(resolve(net), []).append(("port", net))

    def next_stops(self, net):
        """Scan stops reached from a net through buffers and inverters."""
        stops = []
        work = [(net, 0)]
        seen = set()
        while work:
            net, inverted = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.sinks.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin, inverted))
                    continue
                cell = self.cell[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    # A flop kept out of the chains shifts in its own D.
                    if self.pin_net.get((instance, "D")) != net:
                        stops.append((instance, pin, inverted))
                elif pin.startswith("scan_in[") and cell in self.modules and self.modules[cell].instances:
                    stops.append((instance, pin, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    work.append((self.pin_net[(instance, "Y")], inverted))
                elif INVERTER.match(cell) and pin == "A":
                    work.append((self.pin_net[(instance, "Y")], inverted ^ 1))
        return stops

    def clock_root(self, net):
        inverted = 0
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return f"undriven {net}", inverted
            if instance == "port":
                return pin, inverted
            cell = self.cell[instance]
            if BUFFER.match(cell):
                net = self.pin_net[(instance, "A")]
            elif INVERTER.match(cell):
                net = self.pin_net[(instance, "A")]
                inverted ^= 1
            elif CLOCK_GATE.match(cell):
                net = self.pin_net[(instance, "CLK")]
            else:
                return f"{cell} {instance}", inverted
        return f"loop at {net}", inverted


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []                  # (path, clock root)
        self.inversions = 0              # odd runs of inverters between stages
        self.end = None


def synchronizer_stage(name):
    match = re.match(r"(.*\.)(first|second)_stage\b", name)
    return (match.group(1), match.group(2)) if match else (None, None)


def trace(design, chains_of_block, prefix=""):
    """Every chain of a module, following scan_in[i] to a scan_out bit."""
    count = len([port for port in design.driver if port.startswith("scan_in[")
                 and design.driver[port][0] == "port"])
    chains = []
    on_chain = {}
    for index in range(count):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        previous = None
        while True:
            stops = design.next_stops(net)
            if not stops:
                raise Fault(f"chain {index} is broken after "
                            f"{previous or 'scan_in[%d]' % index}: net {net} reaches no scan input or scan_out")
            if len(stops) > 1:
                names = ", ".join(f"{stop[0]}.{stop[1]}" for stop in stops[:4])
                raise Fault(f"chain {index} forks at net {net}: {names}")
            instance, pin, inverted = stops[0]
            chain.inversions += inverted
            # A synchronizer's first stage may feed its own second stage alone.
            group, stage = synchronizer_stage(previous or "")
            if stage == "first" and instance == "port":
                raise Fault(f"chain {index} ends on synchronizer first stage {previous}")
            if stage == "first" and not instance.startswith(group + "second_stage"):
                raise Fault(f"chain {index} leaves synchronizer first stage {previous} for {instance}")
            if instance == "port":
                chain.end = pin
                break
            cell = design.cell[instance]
            if SCAN_FLOP.match(cell):
                if instance in on_chain:
                    raise Fault(f"chain {index} meets {instance} again, which is on chain {on_chain[instance]}")
                on_chain[instance] = index
                if (instance, "CLK") not in design.pin_net:
                    raise Fault(f"{instance} has no clock")
                root, clock_inverted = design.clock_root(design.pin_net[(instance, "CLK")])
                chain.flops.append((prefix + instance, root if not clock_inverted else "~" + root))
                previous = instance
                net = design.pin_net.get((instance, "QN"), "const")
                continue
            # A hardened block: its own chain of the same index carries on.
            bit = int(pin[len("scan_in["):-1])
            inner = chains_of_block[cell][bit]
            if inner.end != f"scan_out[{bit}]":
                raise Fault(f"{cell} chain {bit} ends on {inner.end}")
            root, clock_inverted = design.clock_root(design.pin_net[(instance, "clk")])
            chain.flops.extend((f"{prefix}{instance}.{path}", root) for path, _ in inner.flops)
            chain.inversions += inner.inversions
            previous = f"{instance}.{inner.flops[-1][0]}" if inner.flops else previous
            net = design.pin_net[(instance, f"scan_out[{bit}]")]
        if chain.end != f"scan_out[{index}]":
            raise Fault(f"chain {index} comes out on {chain.end}")
        chains.append(chain)
    return chains, on_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block instantiated by the top")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro models")
    parser.add_argument("--chains", type=int, required=True, help="chains expected")
    parser.add_argument("--svh", help="chain lengths and inversions for the shift testbench")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        library = {}
        read_verilog(arguments.cells, library)
        # The kit's models are for RVT; the other flavours share their pins.
        for name in list(library):
            if name.endswith("_ASAP7_75t_R"):
                for flavour in ("L", "SL"):
                    library.setdefault(name[:-1] + flavour, library[name])

        chains_of_block = {}
        for entry in arguments.block:
            name, path = entry.split("=", 1)
            modules = dict(library)
            read_verilog([path], modules, strict=True)
            chains_of_block[name], _ = trace(Design(modules, name), {})
            library[name] = modules[name]

        modules = dict(library)
        read_verilog([arguments.netlist], modules, strict=True)
        if arguments.top not in modules:
            raise Fault(f"{arguments.netlist} holds no module {arguments.top}")
        design = Design(modules, arguments.top)
        chains, on_chain = trace(design, chains_of_block)
        if len(chains) != arguments.chains:
            raise Fault(f"{len(chains)} chains, {arguments.chains} expected")

        # Every scan flop shifts, except synchronizer first stages kept out on purpose.
        kept_out = []
        for name, cell in design.cell.items():
            if SCAN_FLOP.match(cell) and name not in on_chain:
                if synchronizer_stage(name)[1] != "first":
                    raise Fault(f"scan flop {name} is on no chain")
                kept_out.append(name)

        for chain in chains:
            if not chain.flops:
                raise Fault(f"chain {chain.index} holds no flop")
            domains = sorted({root for _, root in chain.flops})
            if len(domains) > 1:
                mixed = ", ".join(f"{domain} ({sum(root == domain for _, root in chain.flops)})"
                                  for domain in domains)
                raise Fault(f"chain {chain.index} mixes clocks: {mixed}")
    except (Fault, OSError) as fault:
        print(f"SCAN CHAINS FAIL {arguments.top}: {fault}")
        sys.exit(1)
    except KeyError as missing:
        print(f"SCAN CHAINS FAIL {arguments.top}: no connection {missing}")
        sys.exit(1)

    for chain in chains:
        parity = (len(chain.flops) + chain.inversions) % 2
        print(f"SCAN chain {chain.index}: {len(chain.flops)} flops, {chain.inversions} inverting links, "
              f"clock {chain.flops[0][1]}, {'inverts' if parity else 'keeps polarity'}")
    for name in kept_out:
        print(f"SCAN kept out: {name}")
    lengths = [len(chain.flops) for chain in chains]
    print(f"SCAN CHAINS PASS {arguments.top}: {len(chains)} chains, {sum(lengths)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}")

    if arguments.svh:
        with open(arguments.svh, "w") as out:
            out.write(f"// Written by scripts/scan_chains.py from {arguments.netlist}\n")
            out.write(f"localparam int CHAINS = {len(chains)};\n")
            out.write("localparam int LENGTH [CHAINS] = '{"
                      + ", ".join(str(length) for length in lengths) + "};\n")
            out.write("localparam bit INVERTS [CHAINS] = '{"
                      + ", ".join(str((len(chain.flops) + chain.inversions) % 2) for chain in chains) + "};\n")


if __name__ == "__main__":
    main()
