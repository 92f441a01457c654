import json
import sys

design = json.load(open(sys.argv[1]))
value = design
for key in sys.argv[2:]:
    value = value[key] if value is not None else None
if value is None:
    sys.exit(0)
if isinstance(value, list):
    print(" ".join(str(item) for item in value))
else:
    print(value)
