import re
import sys

# The ingress admits a store whether or not its destination has room.
text = sys.stdin.read()
text, count = re.subn(r"assign admit = head_valid && store_head && free_any && query_room && tail_free;",
                      "assign admit = head_valid && store_head && free_any && tail_free;", text)
if count != 1:
    sys.exit("admit_without_room: no admission in the source")
sys.stdout.write(text)
