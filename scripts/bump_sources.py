#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py    IR-drop feed points under the planned bumps
# ==============================================================================
"""Prints the [power] sources block of signoff/rxl_top.toml. Each rail has
bumps on a 50 um pitch, offset by half a pitch in x and y from the other
rail's. Each bump is a 16 um pad fed at every M9 strap of its rail under it,
at points 2 um apart along the strap. The M9 straps of the grid lie at
x = 10.28 + 25 k um (VDD) and 7.08 + 25 k um (VSS) over the full core height,
and the bump grid is placed so that each pad covers one strap of its rail."""

PITCH = 50.0
PAD = 16.0
STEP = 2.0
DIE = (308.88, 155.52)
STRAPS = {"VDD": [10.28 + 25.0 * k for k in range(12)],
          "VSS": [7.08 + 25.0 * k for k in range(13)]}
ORIGIN = {"VDD": (35.28, 25.0), "VSS": (10.28, 50.0)}
STRAP_Y = (1.071, 154.449)


def points(net):
    x0, y0 = ORIGIN[net]
    found = []
    x = x0
    while x + PAD / 2 <= DIE[0]:
        y = y0
        while y - PAD / 2 >= 0 and y <= DIE[1]:
            for strap in STRAPS[net]:
                if abs(strap - x) <= PAD / 2:
                    offset = -PAD / 2
                    while offset <= PAD / 2 + 1e-9:
                        at = y + offset
                        if STRAP_Y[0] <= at <= STRAP_Y[1]:
                            found.append((strap, at))
                        offset += STEP
            y += PITCH
        x += PITCH
    if not found:
        raise SystemExit(f"no feed point for {net}")
    return found


for net in ("VDD", "VSS"):
    rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(net))
    print(f"sources.{net} = [{rows}]")
