#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

# KIT LAYERS AND RULE
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
MIN_SPACE = 5.0
WIDE_WIDTH = 5.0
PARALLEL_RUN = 50.0

# Parallel runs are searched out to this distance, so that the worst spacing
# is reported even when it passes.
SEARCH_DISTANCE = 30.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, default the single top cell of the file")
    shapes = parser.add_mutually_exclusive_group()
    shapes.add_argument("--expect-shapes", action="store_true",
                        help="fail when the layout holds no TopMetal2")
    shapes.add_argument("--expect-none", action="store_true",
                        help="fail when the layout holds any TopMetal2")
    parser.add_argument("--limit", type=int, default=20, help="violations printed")
    return parser.parse_args()


def load(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top cells in {path}, give one with --top")
        top = tops[0]
    return layout, top


def region_of(layout, top, layer):
    index = layout.find_layer(kdb.LayerInfo(*layer))
    if index is None:
        return kdb.Region(), 0
    region = kdb.Region(top.begin_shapes_rec(index))
    return region, region.count()


def parallel_runs(lines, wide_edges, distance, dbu):
    # The kit's deck measures TopMetal2 against its own wide part with a
    # two-layer space check. The wide part lies on top of the metal and
    # shields it, so the deck in KLayout 0.30 misses two 6 um lines 4 um
    # apart. The space is measured on the metal alone instead, and a pair
    # counts where the facing part of one edge is wide over more than 50 um.
    run_limit = int(round((PARALLEL_RUN + 0.001) / dbu))
    pairs = lines.space_check(int(round(distance / dbu)), metrics=kdb.Region.Projection,
                              min_projection=run_limit)
    runs = []
    for pair in pairs.each():
        wide_run = 0
        for edge in (pair.first, pair.second):
            for part in (kdb.Edges([edge]) & wide_edges).each():
                wide_run = max(wide_run, part.length())
        if wide_run >= run_limit:
            runs.append((pair.distance() * dbu, wide_run * dbu, pair.bbox()))
    return runs


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.gds):
        print(f"TM2 spacing: no file {arguments.gds}")
        return 2

    layout, top = load(arguments.gds, arguments.top)
    dbu = layout.dbu
    metal, raw_count = region_of(layout, top, TOPMETAL2)
    inductor, _ = region_of(layout, top, INDUCTOR)
    metal.merge()
    print(f"TM2 spacing: {arguments.gds}, cell {top.name}")
    print(f"TopMetal2 shapes: {raw_count} drawn, {metal.count()} merged")

    # LAYER PRESENCE
    # Pins, labels and fill of TopMetal2 have datatypes of their own, and a
    # layout without TopMetal2 must hold none of them either.
    if arguments.expect_none:
        others = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == TOPMETAL2[0] and info.datatype != TOPMETAL2[1]:
                others += kdb.Region(top.begin_shapes_rec(index)).count()
                others += kdb.Texts(top.begin_shapes_rec(index)).count()
        if raw_count + others > 0:
            print(f"FAIL: {raw_count} drawn and {others} other TopMetal2 shapes where the layer must be empty")
            return 1
        print("No TopMetal2, as the layer rule requires")
        print("TM2 spacing check passed")
        return 0
    if raw_count == 0:
        if arguments.expect_shapes:
            print("FAIL: no TopMetal2 shapes in a layout that must carry the TopMetal2 grid")
            return 1
        print("No TopMetal2, nothing to measure")
        print("TM2 spacing check passed")
        return 0

    # WIDE LINES
    # Sizing down and up by half the width leaves the parts wider than 5 um.
    half = int(round(WIDE_WIDTH / 2 / dbu))
    lines = metal - inductor
    wide = lines.sized(-half).sized(half)
    wide.merge()
    print(f"Wide lines (over {WIDE_WIDTH:g} um): {wide.count()}")

    # SPACING
    wide_edges = wide.edges()
    nearby = parallel_runs(lines, wide_edges, SEARCH_DISTANCE, dbu)
    if nearby:
        worst = min(nearby, key=lambda run: run[0])
        print(f"Worst spacing of a wide parallel run over {PARALLEL_RUN:g} um: {worst[0]:.3f} um "
              f"(run {worst[1]:.3f} um)")
    else:
        print(f"Worst spacing of a wide parallel run over {PARALLEL_RUN:g} um: "
              f"none within {SEARCH_DISTANCE:g} um")

    # Every parallel run, wide or not, for comparison with the grid's own pitch
    every = lines.space_check(int(round(SEARCH_DISTANCE / dbu)), metrics=kdb.Region.Projection,
                              min_projection=int(round((PARALLEL_RUN + 0.001) / dbu)))
    if every.count() > 0:
        closest = min(pair.distance() for pair in every.each()) * dbu
        print(f"Closest TopMetal2 lines over {PARALLEL_RUN:g} um, any width: {closest:.3f} um")

    violations = [run for run in nearby if run[0] < MIN_SPACE]
    print(f"Violations: {len(violations)}")
    for number, (space, run, box) in enumerate(sorted(violations, key=lambda run: run[0])):
        if number >= arguments.limit:
            print(f"  ... {len(violations) - arguments.limit} more")
            break
        print(f"  space {space:.3f} um over {run:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if violations:
        print("TM2 spacing check failed")
        return 1
    print("TM2 spacing check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"TM2 spacing: error: {error}")
        sys.exit(2)
