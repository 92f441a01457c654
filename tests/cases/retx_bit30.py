import re
import sys

# Bit 30 of the retransmission counter's next value is held at 0.
text = sys.stdin.read()
text, count = re.subn(r"retx <= retx \+ 32'\(events\[5\]\);",
                      "retx <= (retx + 32'(events[5])) & ~32'h4000_0000;", text)
if count != 1:
    sys.exit("retx_bit30: no retransmission counter in the source")
sys.stdout.write(text)
