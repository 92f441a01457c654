import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from scan_chains import Fault, Module, bits, read_verilog  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def register_name(instance):
    """The RTL register behind a flop, without the suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", instance)


class Netlist:
    def __init__(self, path, top):
        modules = {}
        read_verilog([path], modules, strict=True)
        if top not in modules:
            raise Fault(f"{path} holds no module {top}")
        self.module = modules[top]
        self.alias = {target: source for target, source in self.module.aliases}
        self.driver = {}
        self.pins = {}
        for name, (cell, pins) in self.module.instances.items():
            self.pins[name] = {}
            for pin, expression in pins.items():
                nets = [self.resolve(net) for net in bits(self.module, expression)]
                self.pins[name][pin] = nets
                if pin in OUTPUT_PINS and KIT_CELL.match(cell):
                    self.driver.setdefault(nets[0], (name, pin))
        # A macro's or a block's pin drives its net when nothing else does.
        for name, (cell, pins) in self.module.instances.items():
            if KIT_CELL.match(cell):
                continue
            for pin, nets in self.pins[name].items():
                for bit, net in enumerate(nets):
                    if net not in self.driver and not self.is_input(net):
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
        self.registers = {register_name(name): name for name, (cell, _) in self.module.instances.items()
                          if FLOP.match(cell)}

    def is_input(self, net):
        return self.module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input"

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cell(self, name):
        return self.module.instances[name][0]

    def in_cone(self, name):
        """Gates that synthesis made: combinational kit cells under its own names."""
        cell = self.cell(name)
        return KIT_CELL.match(cell) and not FLOP.match(cell) and not cell.startswith("ICG") \
            and name.startswith("_")

    def leaf(self, net):
        """A cone's input: a port, a constant, or the output of a named instance."""
        if net == "const" or re.match(r"\d+'", net):
            raise Fault(f"a cone reads the constant {net}; the ECO has no tie cells")
        if net not in self.driver:
            if self.is_input(net):
                return ("port", net)
            raise Fault(f"net {net} has no driver")
        name, pin = self.driver[net]
        return ("pin", register_name(name), pin)

    def cone(self, register, pin="D"):
        """The gates and the leaves behind one input pin of a register."""
        gates = []
        leaves = set()
        stack = list(self.pins[self.registers[register]][pin])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and self.in_cone(driver[0]):
                if driver[0] not in gates:
                    gates.append(driver[0])
                for input_pin, nets in self.pins[driver[0]].items():
                    if input_pin not in OUTPUT_PINS:
                        stack.extend(nets)
            else:
                leaves.add(self.leaf(net))
        return gates, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist that the released layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", default="rde_top")
    parser.add_argument("--register", action="append", required=True,
                        help="a register whose next state the patch changes")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    arguments = parser.parse_args()

    try:
        frozen = Netlist(arguments.frozen, arguments.top)
        patched = Netlist(arguments.patched, arguments.top)

        # CHANGED REGISTERS
        # The patch names the registers whose next state it changes.  Gates
        # elsewhere may differ freely, since synthesis maps the whole design
        # again, and the equivalence check proves the rest unchanged.
        removed = sorted(set(frozen.registers) - set(patched.registers))
        if removed:
            raise Fault(f"registers left out of the patched netlist: {', '.join(removed)}")
        added = sorted(set(patched.registers) - set(frozen.registers))
        def named(register, name):
            return register == name or register.startswith(name + "[")

        unnamed = [register for register in added
                   if not any(named(register, name) for name in arguments.register)]
        if unnamed:
            raise Fault(f"new registers that the ECO does not name: {', '.join(unnamed)}")
        changed = []
        for name in arguments.register:
            bits_of = [register for register in sorted(patched.registers) if named(register, name)]
            if not bits_of:
                raise Fault(f"no register {name} in the patched netlist")
            changed.extend((register, "new" if register in added else "changed") for register in bits_of)

        # EDITS
        lines = []
        for register, why in changed:
            gates, leaves = patched.cone(register)
            print(f"ECO register {register}: {why}, {len(gates)} gates, reads "
                  + ", ".join(sorted(":".join(leaf[1:]) for leaf in leaves)))
            instance = patched.registers[register]
            if why == "new":
                pins = " ".join(f"{pin} {tcl_word(nets[0])}" for pin, nets in patched.pins[instance].items())
                lines.append(f"eco_register {tcl_word(instance)} {patched.cell(instance)} {{{pins}}}")
            else:
                lines.append(f"eco_cut {tcl_word(frozen.registers[register])} D "
                             f"{tcl_word(patched.pins[instance]['D'][0])}")
            for gate in gates:
                pins = " ".join(f"{pin} {tcl_word(nets[0])}" for pin, nets in patched.pins[gate].items())
                lines.append(f"eco_gate {tcl_word(gate)} {patched.cell(gate)} {{{pins}}}")
        # Leaf nets of every cone, by the patched netlist's net name.
        leaf_nets = {}
        for register, _ in changed:
            gates, _ = patched.cone(register)
            instance = patched.registers[register]
            inputs = list(patched.pins[instance]["D"])
            for gate in gates:
                for pin, nets in patched.pins[gate].items():
                    if pin not in OUTPUT_PINS:
                        inputs.extend(nets)
            for net in inputs:
                driver = patched.driver.get(net)
                if driver and patched.in_cone(driver[0]):
                    continue
                leaf = patched.leaf(net)
                if leaf[0] == "pin":
                    name = frozen.registers.get(leaf[1], leaf[1])
                    if leaf[1] not in frozen.registers and leaf[1] not in frozen.module.instances:
                        name = patched.registers.get(leaf[1], leaf[1])
                        leaf_nets[net] = f"eco_leaf_new {tcl_word(net)} {tcl_word(name)} {leaf[2]}"
                    else:
                        leaf_nets[net] = f"eco_leaf {tcl_word(net)} {tcl_word(name)} {leaf[2]}"
                else:
                    leaf_nets[net] = f"eco_leaf_port {tcl_word(net)} {tcl_word(leaf[1])}"
        with open(arguments.tcl, "w") as out:
            out.write("# Written by eco/cones.py from the frozen and the patched netlists.\n")
            out.write("\n".join(lines + sorted(leaf_nets.values())) + "\n")
    except (Fault, OSError) as fault:
        print(f"ECO CONES FAIL: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
