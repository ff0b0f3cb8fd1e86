#!/usr/bin/env python3
"""Place spare groups on the free rows of one level.

Reads the rows, the obstacles and the group size that flow/common/spares.tcl
writes, and prints one line a group: "group INDEX ROW_Y X" in database units.
"""

import argparse
import math
import sys

import numpy


def read_floor(path):
    floor = {"rows": [], "obstacles": [], "reserved": set(), "cells": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            try:
                numbers = [int(value) for value in values]
            except ValueError:
                sys.exit(f"spare_plan: line {number} of {path} is not numeric: {line.strip()}")
            if key == "row" and len(numbers) == 4:
                floor["rows"].append(tuple(numbers))
            elif key == "obstacle" and len(numbers) == 4:
                floor["obstacles"].append(tuple(numbers))
            elif key == "cell" and len(numbers) == 2:
                floor["cells"].append(tuple(numbers))
            elif key == "reserved" and len(numbers) == 1:
                floor["reserved"].add(numbers[0])
            elif key in ("site", "group_width", "group_rows", "count", "reach", "step", "near") and len(numbers) == 1:
                floor[key] = numbers[0]
            else:
                sys.exit(f"spare_plan: line {number} of {path} is not understood: {line.strip()}")
    for key in ("site", "group_width", "group_rows", "count", "reach", "step", "near"):
        if key not in floor:
            sys.exit(f"spare_plan: {path} gives no {key}")
    if not floor["rows"]:
        sys.exit(f"spare_plan: {path} gives no rows")
    if not floor["cells"]:
        sys.exit(f"spare_plan: {path} gives no placed cells")
    return floor


def subtract(spans, low, high):
    result = []
    for start, end in spans:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if low > start:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def free_spans(floor):
    """Free x spans at each row height, keyed by the rows' lower edge."""
    spans = {}
    heights = {}
    for y, x0, x1, height in floor["rows"]:
        spans.setdefault(y, []).append((x0, x1))
        heights[y] = height
    for y in spans:
        free = sorted(spans[y])
        for ox0, oy0, ox1, oy1 in floor["obstacles"]:
            if oy0 < y + heights[y] and oy1 > y:
                free = subtract(free, ox0, ox1)
        spans[y] = [span for span in free if span[1] > span[0]]
    return spans, heights


def anchors(floor, spans, heights):
    """Lower-left corners where a group fits on free sites of its rows."""
    width = floor["group_width"]
    site = floor["site"]
    step = floor["step"]
    rows = sorted(spans)
    result = []
    for index, y in enumerate(rows):
        stack = rows[index:index + floor["group_rows"]]
        if len(stack) < floor["group_rows"]:
            continue
        if any(row in floor["reserved"] for row in stack):
            continue
        if any(stack[k + 1] - stack[k] != heights[stack[k]] for k in range(len(stack) - 1)):
            continue
        common = spans[stack[0]]
        for row in stack[1:]:
            merged = []
            for start, end in common:
                for other_start, other_end in spans[row]:
                    low, high = max(start, other_start), min(end, other_end)
                    if high > low:
                        merged.append((low, high))
            common = merged
        origin = min(row[1] for row in floor["rows"] if row[0] == y)
        for start, end in common:
            x = origin + math.ceil((start - origin) / site) * site
            while x + width <= end:
                result.append((x, y))
                x += step
    return result


def samples(spans, heights, step, cells, near):
    """Row points within near of a placed cell: the logic area to cover."""
    buckets = set()
    for x, y in cells:
        buckets.add((x // near, y // near))

    def in_logic(x, y):
        column, row = x // near, y // near
        return any((column + dx, row + dy) in buckets for dx in (-1, 0, 1) for dy in (-1, 0, 1))

    points = []
    for y, free in spans.items():
        middle = y + heights[y] // 2
        for start, end in free:
            x = start
            while x < end:
                if in_logic(x, middle):
                    points.append((x, middle))
                x += step
            if in_logic(end, middle):
                points.append((end, middle))
    return sorted(points)


def centre(anchor, floor, heights):
    x, y = anchor
    return (x + floor["group_width"] // 2, y + heights[y] * floor["group_rows"] // 2)


def overlaps(anchor, taken, floor, heights, gap):
    x, y = anchor
    height = heights[y] * floor["group_rows"]
    for other_x, other_y in taken:
        other_height = heights[other_y] * floor["group_rows"]
        if (x < other_x + floor["group_width"] + gap and other_x < x + floor["group_width"] + gap
                and y < other_y + other_height and other_y < y + height):
            return True
    return False


def plan(floor):
    spans, heights = free_spans(floor)
    candidates = anchors(floor, spans, heights)
    if not candidates:
        sys.exit("spare_plan: no place on the rows fits a group")
    points = samples(spans, heights, floor["step"], floor["cells"], floor["near"])
    reach = floor["reach"]
    gap = 4 * floor["site"]

    # GRID
    # The pitch spreads the planned count over the rows' outline. A grid point
    # over a macro finds no anchor within its own cell and is dropped.
    free_area = sum((end - start) * heights[y] for y, free in spans.items() for start, end in free)
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    pitch = math.sqrt((right - left) * (top - bottom) / floor["count"])
    columns = max(1, round((right - left) / pitch))
    rows = max(1, round((top - bottom) / pitch))
    cell_width = (right - left) / columns
    cell_height = (top - bottom) / rows
    taken = []
    for row in range(rows):
        for column in range(columns):
            # A pitch beyond the reach leaves the groups to the cover step.
            if cell_width + cell_height > 2 * reach:
                continue
            target = (left + (column + 0.5) * cell_width, bottom + (row + 0.5) * cell_height)
            if not any(abs(x - target[0]) <= cell_width / 2 and abs(y - target[1]) <= cell_height / 2
                       for x, y in points):
                continue
            best = None
            for anchor in candidates:
                cx, cy = centre(anchor, floor, heights)
                if abs(cx - target[0]) > cell_width / 2 or abs(cy - target[1]) > cell_height / 2:
                    continue
                distance = (cx - target[0]) ** 2 + (cy - target[1]) ** 2
                if (best is None or distance < best[0]) and not overlaps(anchor, taken, floor, heights, gap):
                    best = (distance, anchor)
            if best is not None:
                taken.append(best[1])

    # COVER
    # Greedy set cover of the row points left outside the reach: each round
    # takes the anchor that reaches most of them. Groups of this step that
    # reach nothing of their own are then dropped, last placed first.
    grid = numpy.array(points, dtype=numpy.int64)
    buckets = {}
    for index, key in enumerate(map(tuple, grid // reach)):
        buckets.setdefault(key, []).append(index)
    buckets = {key: numpy.array(value) for key, value in buckets.items()}

    def reached(anchor):
        cx, cy = centre(anchor, floor, heights)
        column, row = cx // reach, cy // reach
        near = [buckets[key] for key in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
                if key in buckets]
        if not near:
            return numpy.zeros(0, dtype=numpy.int64)
        near = numpy.concatenate(near)
        distance = numpy.abs(grid[near, 0] - cx) + numpy.abs(grid[near, 1] - cy)
        return near[distance <= reach]

    lists = [reached(anchor) for anchor in candidates]
    lengths = numpy.array([len(entry) for entry in lists])
    owner = numpy.repeat(numpy.arange(len(lists)), lengths)
    flat = numpy.concatenate(lists)
    count = numpy.zeros(len(points), dtype=numpy.int64)
    for anchor in taken:
        count[reached(anchor)] += 1
    grid_count = len(taken)
    while (count == 0).any():
        gains = numpy.bincount(owner, weights=(count[flat] == 0), minlength=len(lists))
        chosen = None
        for index in numpy.argsort(-gains, kind="stable"):
            if gains[index] == 0:
                break
            if not overlaps(candidates[index], taken, floor, heights, gap):
                chosen = index
                break
        if chosen is None:
            first = points[int(numpy.flatnonzero(count == 0)[0])]
            sys.exit(f"spare_plan: no group fits within reach of the row point {first}")
        taken.append(candidates[chosen])
        count[lists[chosen]] += 1

    for index in range(len(taken) - 1, grid_count - 1, -1):
        own = reached(taken[index])
        if (count[own] >= 2).all():
            count[own] -= 1
            del taken[index]

    def nearest(point):
        return min(abs(point[0] - cx) + abs(point[1] - cy)
                   for cx, cy in (centre(anchor, floor, heights) for anchor in taken))

    worst = max(nearest(point) for point in points)
    return taken, grid_count, pitch, worst, free_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floor")
    parser.add_argument("plan")
    arguments = parser.parse_args()
    floor = read_floor(arguments.floor)
    taken, grid_count, pitch, worst, free_area = plan(floor)
    taken.sort(key=lambda anchor: (anchor[1], anchor[0]))
    with open(arguments.plan, "w") as output:
        output.write(f"pitch {round(pitch)}\n")
        output.write(f"free_area {free_area}\n")
        output.write(f"grid {grid_count}\n")
        output.write(f"cover {len(taken) - grid_count}\n")
        output.write(f"worst {worst}\n")
        for index, (x, y) in enumerate(taken):
            output.write(f"group {index} {y} {x}\n")


if __name__ == "__main__":
    main()
