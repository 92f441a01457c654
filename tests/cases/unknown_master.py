import re
import sys

# One buffer of the slice's final DEF is given a master that no LEF defines,
# as a DEF written against another kit's cells would be.
text = sys.stdin.read()
text, count = re.subn(r"^(\s*- \S+ BUFx2_ASAP7_75t)_R ", r"\1_Q ", text, count=1, flags=re.M)
if count != 1:
    sys.exit("unknown_master: no BUFx2_ASAP7_75t_R component in the DEF")
sys.stdout.write(text)
