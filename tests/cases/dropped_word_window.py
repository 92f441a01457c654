import re
import sys

# A dropped word leaves the window that a retiring word would, which later operations of the
# destination take from the forwarding registers.
text = sys.stdin.read()
text, count = re.subn(r"(    else if \(drop\) begin\n(?:      result_\w+ = base_\w+;\n){3})      result_win = base_win;",
                      r"\1      result_win = ack_win;", text)
if count != 1:
    sys.exit("dropped_word_window: no result of a dropped word in the source")
sys.stdout.write(text)
