import re
import sys

# Entry 5 of the store list is matched with the destination of entry 4.
text = sys.stdin.read()
text, count = re.subn(r"3'\(list_valid\[e\] && list_dest\[e\] == query_dest\)",
                      "3'(list_valid[e] && list_dest[e == 5 ? 4 : e] == query_dest)", text)
if count != 1:
    sys.exit("list_entry5_neighbour: no store list match in the source")
sys.stdout.write(text)
