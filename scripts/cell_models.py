import glob
import re
import sys

# The kit's models are written for RVT alone.  The LVT and SLVT flavours get
# copies under their own names, without the shared primitives.  Each flop and
# latch output gets 20 ps of delay, because the clock reaches gated and
# buffered flops a few delta cycles late in a zero-delay run, and a flop ahead
# of them in a chain would otherwise overtake its data.
kit = sys.argv[1]
files = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v"))
if len(files) != 5:
    sys.exit(f"cell_models: expected five RVT model files in {kit}, found {len(files)}")

text = "".join(open(path).read() + "\n" for path in files)
text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", text)
if delayed < 23:
    sys.exit(f"cell_models: only {delayed} sequential outputs found")

shared = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
out = [text]
for flavour in ("L", "SL"):
    out.append(shared.sub("", text).replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))
sys.stdout.write("\n".join(out))
