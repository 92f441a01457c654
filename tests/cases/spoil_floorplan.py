import re
import sys

# The lowest payload bank stands upright (N) instead of turned, so its pins
# face west and its rows close the channel.
text = sys.stdin.read()
text, count = re.subn(r"(fakeram_256x128 \+ (?:FIXED|PLACED|FIRM) \( \d+ \d+ \)) [EW] ;", r"\1 N ;", text, count=1)
if count != 1:
    sys.exit("spoil_floorplan: no turned payload bank in the DEF")
sys.stdout.write(text)
