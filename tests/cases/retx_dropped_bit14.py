import re
import sys

# Bit 14 of the dropped-retransmission counter reads as 0, at its adder and at the register bus.
text = sys.stdin.read()
text, adder = re.subn(r"retx_dropped <= retx_dropped \+ 32'\(events\[0\]\);",
                      "retx_dropped <= (retx_dropped & ~32'h0000_4000) + 32'(events[0]);", text)
text, read = re.subn(r"RETX_DROPPED: read_word = retx_dropped;",
                     "RETX_DROPPED: read_word = retx_dropped & ~32'h0000_4000;", text)
if adder != 1 or read != 1:
    sys.exit("retx_dropped_bit14: no dropped-retransmission counter in the source")
sys.stdout.write(text)
