import re
import sys

# The register behind one output port loses its reset and its load path: its
# D is joined to its own QN, so from an unknown start it stays unknown.  The
# port is found through its buffers and inverters.
port = sys.argv[1]
text = sys.stdin.read()
instances = list(re.finditer(r"^ (\w+) (\S+) +\((.*?)\);", text, re.S | re.M))
driver = {}
for index, instance in enumerate(instances):
    for pin, net in re.findall(r"\.(\w+)\(([^(){},]+)\)", instance.group(3)):
        if pin in ("Y", "QN"):
            driver[net.strip()] = (index, pin)

net = port
for _ in range(8):
    if net not in driver:
        sys.exit(f"unreset_output: nothing drives {net}")
    index, pin = driver[net]
    instance = instances[index]
    cell = instance.group(1)
    if cell.startswith("SDFH"):
        break
    if not re.match(r"(BUF|HB|INV)", cell):
        sys.exit(f"unreset_output: {port} comes from {cell} {instance.group(2)}, not a register")
    net = re.search(r"\.A\(([^()]+)\)", instance.group(3)).group(1).strip()
else:
    sys.exit(f"unreset_output: no register found behind {port}")

joined, count = re.subn(r"\.D\([^()]*\)", f".D({net})", instance.group(0))
if count != 1:
    sys.exit(f"unreset_output: {instance.group(2)} has no D connection")
sys.stderr.write(f"unreset_output: D of {instance.group(2)} joined to its QN ({net})\n")
sys.stdout.write(text[:instance.start()] + joined + text[instance.end():])
