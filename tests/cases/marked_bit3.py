import re
import sys

# The count of marked positions behind una reads bit 3 as 0, so 8 to 15 marks count as 0 to 7.
text = sys.stdin.read()
text, count = re.subn(r"assign marked = popcount\(l_map\);", "assign marked = popcount(l_map) & 7'h77;", text)
if count != 1:
    sys.exit("marked_bit3: no count of marked positions in the source")
sys.stdout.write(text)
