import sys

# Slot 58 counts as sent from its allocation on, so the timer may read its row before the store is sent.
text = sys.stdin.read()
old = "assign sent_one_hot = sent_valid ? 64'd1 << sent_slot : '0;"
if text.count(old) != 1:
    sys.exit("sent_from_allocation: no sent map update in the source")
sys.stdout.write(text.replace(old, "assign sent_one_hot = (sent_valid ? 64'd1 << sent_slot : '0) | 64'd1 << 58;"))
