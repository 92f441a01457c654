import re
import sys

# The scan input of one flop in the middle of the netlist is tied low, which
# cuts its chain in two: the flops ahead of the cut no longer reach scan_out.
text = sys.stdin.read()
flops = [match for match in re.finditer(r"^ SDFHx\d_ASAP7_75t_\w+ (\S+) +\(.*?\);", text, re.S | re.M)]
if len(flops) < 100:
    sys.exit(f"cut_scan_chain: only {len(flops)} scan flops in the netlist")
flop = flops[len(flops) // 2]
cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"cut_scan_chain: {flop.group(1)} has no SI connection")
sys.stderr.write(f"cut_scan_chain: SI of {flop.group(1)} tied low\n")
sys.stdout.write(text[:flop.start()] + cut + text[flop.end():])
