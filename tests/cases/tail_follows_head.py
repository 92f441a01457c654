import re
import sys

# The lane takes tail_open from the decode stage's beat in every cycle, pushed to it or not.
text = sys.stdin.read()
text, count = re.subn(r"if \(push\) begin(\n\s*tail_open <= )", r"if (1'b1) begin\1", text)
if count != 1:
    sys.exit("tail_follows_head: no tail_open update in the source")
sys.stdout.write(text)
