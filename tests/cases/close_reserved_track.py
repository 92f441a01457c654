#!/usr/bin/env python3
"""Copies a block LEF to stdout with one M6 obstruction across the reserved track at y = 40.336 um."""
import sys

for line in sys.stdin:
    sys.stdout.write(line)
    if line.rstrip() == "  OBS":
        sys.stdout.write("    LAYER M6 ;\n      RECT 0.000 40.320 60.000 40.352 ;\n")
