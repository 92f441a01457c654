import re
import sys

# The lane never marks its newest entry as an open store, so the high half of a store's
# beat leaves before a later close can mark it last.
text = sys.stdin.read()
text, count = re.subn(r"tail_open <= \(push_op == OP_STORE\) && !push_last;", "tail_open <= 1'b0;", text)
if count != 1:
    sys.exit("tail_never_open: no tail_open update in the source")
sys.stdout.write(text)
