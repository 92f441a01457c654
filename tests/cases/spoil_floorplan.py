import re
import sys

# The westmost payload bank faces west (N) instead of east, so its pins face
# the core's edge rather than its channel.
text = sys.stdin.read()
text, count = re.subn(r"(fakeram_256x128 \+ (?:FIXED|PLACED|FIRM) \( \d+ \d+ \)) S ;", r"\1 N ;", text, count=1)
if count != 1:
    sys.exit("spoil_floorplan: no payload bank facing east in the DEF")
sys.stdout.write(text)
