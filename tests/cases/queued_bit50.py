import re
import sys

# Slot 50 loses its queued bit in every cycle without a first read end.
text = sys.stdin.read()
text, count = re.subn(r"assign first_end_one_hot = read_end_valid && read_end_first \? 64'd1 << read_end_slot : '0;",
                      "assign first_end_one_hot = read_end_valid && read_end_first ? 64'd1 << read_end_slot : 64'd1 << 50;",
                      text)
if count != 1:
    sys.exit("queued_bit50: no first read end in the source")
sys.stdout.write(text)
