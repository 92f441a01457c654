import re
import sys

# ack_ready loses its reset value, so it stays unknown through the core reset.
text = sys.stdin.read()
text, count = re.subn(r"^\s*ack_ready <= 1'b0;\n", "", text, count=1, flags=re.M)
if count != 1:
    sys.exit("unreset_ack_ready: no reset of ack_ready in the source")
sys.stdout.write(text)
