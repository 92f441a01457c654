import re
import sys

# Bit 29 of the stale-acknowledgment counter reads as 0, at its adder and at the register bus.
text = sys.stdin.read()
text, adder = re.subn(r"stale <= stale \+ 32'\(events\[2\]\);",
                      "stale <= (stale & ~32'h2000_0000) + 32'(events[2]);", text)
text, read = re.subn(r"ACK_STALE: read_word = stale;", "ACK_STALE: read_word = stale & ~32'h2000_0000;", text)
if adder != 1 or read != 1:
    sys.exit("stale_bit29: no stale counter in the source")
sys.stdout.write(text)
