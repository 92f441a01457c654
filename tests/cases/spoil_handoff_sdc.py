import re
import sys

# no-output-delay: every set_output_delay line goes, which leaves the outputs
# unconstrained.  unknown-port: the scan enable's case analysis names a port
# that the design lacks.
kind = sys.argv[1]
text = sys.stdin.read()
if kind == "no-output-delay":
    text, count = re.subn(r"^set_output_delay .*\n", "", text, flags=re.M)
elif kind == "unknown-port":
    text, count = re.subn(r"\[get_ports scan_en\]", "[get_ports scan_enable]", text, count=1)
else:
    sys.exit(f"spoil_handoff_sdc: no such spoil {kind}")
if count == 0:
    sys.exit(f"spoil_handoff_sdc: nothing to spoil for {kind}")
sys.stdout.write(text)
