import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from scan_chains import Fault, bits, read_verilog  # noqa: E402


def cells(path, top):
    modules = {}
    read_verilog([path], modules, strict=True)
    if top not in modules:
        raise Fault(f"{path} holds no module {top}")
    module = modules[top]
    return {name: (cell, {pin: tuple(bits(module, expression)) for pin, expression in pins.items()})
            for name, (cell, pins) in module.instances.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released top")
    parser.add_argument("--eco", required=True, help="netlist of the top after the ECO")
    parser.add_argument("--top", default="rde_top")
    arguments = parser.parse_args()
    try:
        released = cells(arguments.released, arguments.top)
        eco = cells(arguments.eco, arguments.top)
    except (Fault, OSError) as fault:
        print(f"ECO TOUCHED FAIL: {fault}")
        sys.exit(1)

    added = sorted(set(eco) - set(released))
    removed = sorted(set(released) - set(eco))
    for name in added:
        print(f"added    {name} {eco[name][0]}")
    for name in removed:
        print(f"removed  {name} {released[name][0]}")
    changed = 0
    for name in sorted(set(eco) & set(released)):
        old_cell, old_pins = released[name]
        new_cell, new_pins = eco[name]
        if old_cell != new_cell:
            print(f"resized  {name} {old_cell} -> {new_cell}")
            changed += 1
        pins = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
        if pins:
            moves = ", ".join(f"{pin} {' '.join(old_pins.get(pin, ('-',)))} -> {' '.join(new_pins.get(pin, ('-',)))}"
                              for pin in pins)
            print(f"rewired  {name} {new_cell}: {moves}")
            changed += 1
    print(f"ECO TOUCHED {len(added)} added, {len(removed)} removed, {changed} changed")


if __name__ == "__main__":
    main()
