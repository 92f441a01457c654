import re
import sys

# A chain of the top is lengthened by the first stage of a synchronizer on
# its clock: the stage's SI takes the chain's last flop and its QN drives the
# scan_out buffer.  Such a stage must never end a chain.
chain = sys.argv[1]
stage = sys.argv[2]
text = sys.stdin.read()
instances = list(re.finditer(r"^ (\w+) (\S+) +\((.*?)\);", text, re.S | re.M))

ports = [match for match in instances if f".Y(scan_out[{chain}])" in match.group(3)]
flops = [match for match in instances if match.group(2).lstrip("\\").startswith(stage)]
if len(ports) != 1 or len(flops) != 1:
    sys.exit(f"chain_end_on_synchronizer: {len(ports)} drivers of scan_out[{chain}], {len(flops)} flops named {stage}")
port, flop = ports[0], flops[0]
last = re.search(r"\.A\(([^()]+)\)", port.group(0)).group(1)
output = re.search(r"\.QN\(([^()]+)\)", flop.group(0)).group(1)

edits = {port.start(): (port, re.sub(r"\.A\([^()]+\)", f".A({output})", port.group(0))),
         flop.start(): (flop, re.sub(r"\.SI\([^()]+\)", f".SI({last})", flop.group(0)))}
out = []
position = 0
for start in sorted(edits):
    match, replacement = edits[start]
    out.append(text[position:match.start()])
    out.append(replacement)
    position = match.end()
out.append(text[position:])
sys.stderr.write(f"chain_end_on_synchronizer: {flop.group(2)} appended to chain {chain}\n")
sys.stdout.write("".join(out))
