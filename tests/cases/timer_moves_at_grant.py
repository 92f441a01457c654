import re
import sys

# The timer moves to the next slot as its read is granted, so it waits on a row it did not read.
text = sys.stdin.read()
text, count = re.subn(r"(      else if \(read_valid && read_grant\) begin\n        waiting <= 1'b1;\n)",
                      r"\1        walk <= walk + 6'd1;\n", text)
if count != 1:
    sys.exit("timer_moves_at_grant: no grant branch in the source")
sys.stdout.write(text)
