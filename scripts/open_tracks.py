#!/usr/bin/env python3
"""Counts the M6 tracks that a block's LEF leaves open from edge to edge."""
import re
import sys

# M6 routing grid of the platform (horizontal tracks)
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
HALF_WIDTH = 0.016


def main(path):
    size = None
    rects = []
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer == "M6":
                    rects.append(tuple(float(word) for word in words[1:5]))
            elif words[0] not in ("END", "PORT", "OBS", "PIN", "DIRECTION", "USE", "SHAPE", "MACRO",
                                  "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "VERSION", "BUSBITCHARS",
                                  "DIVIDERCHAR"):
                sys.exit(f"open_tracks: unparsed line: {line.strip()}")
    if size is None or not rects:
        sys.exit("open_tracks: no SIZE or no M6 shapes")

    width, height = size
    tracks = int((height - TRACK_OFFSET) / TRACK_PITCH) + 1
    blocked = set()
    for x0, y0, x1, y1 in rects:
        first = max(0, int((y0 - HALF_WIDTH - TRACK_OFFSET) / TRACK_PITCH))
        for track in range(first, tracks):
            centre = TRACK_OFFSET + track * TRACK_PITCH
            if centre - HALF_WIDTH >= y1:
                break
            if centre + HALF_WIDTH > y0:
                blocked.add(track)
    open_tracks = [track for track in range(tracks) if track not in blocked]
    reserved = sum(1 for track in open_tracks if track % 3 == 0)
    print(f"OPEN_TRACKS M6 {len(open_tracks)} of {tracks} tracks open over {width:.3f} um "
          f"({reserved} on the reserved set y = {TRACK_OFFSET} + {3 * TRACK_PITCH:.3f} k)")
    if len(open_tracks) != reserved:
        print(f"OPEN_TRACKS note: {len(open_tracks) - reserved} open tracks off the reserved set")
    closed = [track for track in range(0, tracks, 3) if track in blocked]
    if closed:
        first = TRACK_OFFSET + closed[0] * TRACK_PITCH
        sys.exit(f"OPEN_TRACKS FAIL: {len(closed)} reserved tracks closed, the first at y = {first:.3f} um")
    print("OPEN_TRACKS PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: open_tracks.py BLOCK.lef")
    main(sys.argv[1])
