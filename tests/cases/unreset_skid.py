import re
import sys

# skid_valid keeps its normal update while the reset is asserted, as if it had no reset. The
# port and skid flags start at 0, as a two-state simulator may start them, so that a
# four-state run does not stop at an unknown skid_valid after the first reset.
text = sys.stdin.read()
update = re.findall(r"^\s*skid_valid <= (?!1'b0;)(.*);$", text, re.M)
if len(update) != 1:
    sys.exit("unreset_skid: no single skid_valid update in the source")
text, count = re.subn(r"skid_valid <= 1'b0;", "skid_valid <= {};".format(update[0].replace("\\", "\\\\")), text)
if count != 1:
    sys.exit("unreset_skid: no skid_valid reset in the source")
text, count = re.subn(r"^(\s*logic\s+(?:port|skid)_valid)\s*;", r"\1 = 1'b0;", text, flags=re.M)
if count == 0:
    sys.exit("unreset_skid: no skid_valid declaration in the source")
sys.stdout.write(text)
