#!/usr/bin/env python3
# ============================================================================
# metal_gap_short_edge.py
# GDS with one M3 line end 12 nm from a pad
# ============================================================================

import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gap_case")

# Legal pair on every layer
for step, (name, number) in enumerate(LAYERS.items()):
    metal = top.shapes(layout.layer(number, 0))
    x = 2000 * step
    metal.insert(db.Box(x, 0, x + 40, 1000))
    metal.insert(db.Box(x + 80, 0, x + 120, 1000))

# An M3 wire whose 18 nm end faces the long side of a pad at 12 nm. The gap
# touches a short edge and a long one; the kit's deck reports no M3 marker on it.
m3 = top.shapes(layout.layer(LAYERS["M3"], 0))
m3.insert(db.Box(0, 2000, 18, 2500))
m3.insert(db.Box(-20, 2512, 100, 2530))

layout.write(sys.argv[1])
