import argparse
import fnmatch
import sys


def wiring(path):
    """Each net of a DEF's NETS section, with its pins and wires as written."""
    nets = {}
    name = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return nets
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                nets[name] = [line.strip()]
            elif name is not None:
                nets[name].append(line.strip())
    raise ValueError(f"{path} has no complete NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--net", action="append", required=True, help="name or pattern of a held net")
    arguments = parser.parse_args()

    try:
        start = wiring(arguments.start)
        final = wiring(arguments.final)
    except (OSError, ValueError) as fault:
        print(f"HELD WIRES FAIL: {fault}")
        sys.exit(1)

    failed = 0
    for pattern in arguments.net:
        names = sorted(name for name in start if fnmatch.fnmatchcase(name, pattern))
        if not names:
            print(f"HELD WIRES FAIL: no net matches {pattern}")
            failed += 1
            continue
        for name in names:
            if name not in final:
                print(f"HELD WIRES FAIL: {name} is gone")
                failed += 1
            elif final[name] != start[name]:
                print(f"HELD WIRES FAIL: {name} changed")
                failed += 1
        print(f"HELD WIRES {pattern}: {len(names)} nets")
    if failed:
        sys.exit(1)
    print("HELD WIRES PASS")


if __name__ == "__main__":
    main()
