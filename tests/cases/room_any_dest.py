import re
import sys

# Every listed store counts against the window of the store that asks for room, whatever its destination.
text = sys.stdin.read()
text, count = re.subn(r"3'\(list_valid\[e\] && list_dest\[e\] == query_dest\)", "3'(list_valid[e] && 1'b1)", text)
if count != 1:
    sys.exit("room_any_dest: no store list match in the source")
sys.stdout.write(text)
