import re
import sys

# A store that finds no acknowledgment waiting still waits for its turn, one cycle later.
text = sys.stdin.read()
text, count = re.subn(r"assign pick_store = store_ready && \(!head_valid \|\| ",
                      "assign pick_store = store_ready && (1'b0 || ", text)
if count != 1:
    sys.exit("store_waits_turn: no store pick in the source")
sys.stdout.write(text)
