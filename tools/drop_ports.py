import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
for name in names:
    text, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", r"wire \1" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output {name}")
sys.stdout.write(text)
