#!/usr/bin/env python3
# ============================================================================
# metal_gaps.py
# Minimum metal spacing over a whole GDS
# ============================================================================

import argparse
import pathlib
import sys

import klayout.db as db

# GDS layer and the technology LEF's minimum spacing in nm
LAYERS = {
    "M2": (20, 18),
    "M3": (30, 18),
    "M4": (40, 24),
    "M5": (50, 24),
    "M6": (60, 32),
    "M7": (70, 32),
}


def fail(text):
    print(f"GAPS FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--layers", nargs="+", choices=list(LAYERS), default=list(LAYERS))
    parser.add_argument("--shown", type=int, default=20)
    args = parser.parse_args()

    if not args.gds.is_file():
        fail(f"no GDS at {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}; name one with --top")
        top = tops[0]

    # The kit's deck leaves out every gap that touches an edge of 36 nm or
    # less on M2 and M3, and times M4 and above by projection only. Here a
    # gap is measured from any edge or corner to any other.
    lines = []
    total = 0
    for name in args.layers:
        number, spacing = LAYERS[name]
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"{args.gds} has no {name} (layer {number}/0)")
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        if metal.is_empty():
            fail(f"{name} is empty in {args.gds}")
        gaps = metal.space_check(round(spacing / 1000 / layout.dbu), False, db.Metrics.Euclidian)
        count = gaps.count()
        total += count
        print(f"GAPS {name}: {count} below {spacing} nm on {metal.count()} merged shapes")
        for pair in sorted(gaps.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
            box = pair.bbox()
            lines.append(f"{name} {pair.distance() * layout.dbu * 1000:5.1f} nm at "
                         f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) um")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("".join(line + "\n" for line in lines))
    for line in lines[:args.shown]:
        print(f"  {line}")
    if len(lines) > args.shown:
        print(f"  ... {len(lines) - args.shown} more in {args.report}")
    if total:
        fail(f"{total} gaps below the minimum spacing in {top.name} ({args.gds})")
    print(f"GAPS PASS: no gap below the minimum spacing on {', '.join(args.layers)} in {top.name} ({args.gds})")


if __name__ == "__main__":
    main()
