import re
import sys

# The first wire point of the H-tree's trunk net moves by one track, as a
# router that cut the trunk again would leave it.
text = sys.stdin.read()
net = re.search(r"^\s*- clk_htree_root_out .*?;\s*$", text, flags=re.M | re.S)
if net is None:
    sys.exit("moved_htree_wire: no clk_htree_root_out net in the DEF")
moved, count = re.subn(r"\( (\d+) (\d+) \)", lambda point: f"( {int(point.group(1)) + 80} {point.group(2)} )",
                       net.group(0), count=1)
if count != 1:
    sys.exit("moved_htree_wire: the trunk net has no wire point")
sys.stdout.write(text[:net.start()] + moved + text[net.end():])
