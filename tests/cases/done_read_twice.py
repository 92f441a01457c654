import re
import sys

# list_done also urges the acknowledgments, a second reader beside store_ready.
text = sys.stdin.read()
text, count = re.subn(r"assign ack_urgent = queue_count >= 3'd2;",
                      "assign ack_urgent = queue_count >= 3'd2 || list_done[list_head];", text)
if count != 1:
    sys.exit("done_read_twice: no ack_urgent in the source")
sys.stdout.write(text)
