import re
import sys

# The last flag of a store goes out with the low half of its last beat.
text = sys.stdin.read()
text, count = re.subn(r"in_last <= head_single \? 1'b1 : \(high_half && entry_last\[read_pointer\]\);",
                      "in_last <= head_single ? 1'b1 : entry_last[read_pointer];", text)
if count != 1:
    sys.exit("last_on_low_half: no last flag in the source")
sys.stdout.write(text)
