#!/usr/bin/env python3
"""Writes a heat map of global-route demand over capacity per cell, summed over the signal layers, as a palette PNG."""

import struct
import sys
import zlib

import numpy

from picture import chunk

BACKGROUND, OUTLINE, BLOCKED, OVERFLOW = range(4)
LEVELS = 20
RAMP = [(0.0, (24, 28, 72)), (0.4, (32, 128, 150)), (0.7, (225, 200, 60)), (0.85, (240, 130, 30)), (1.0, (200, 30, 30))]


def ramp(value):
    for (low, colour_low), (high, colour_high) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(colour_low, colour_high))
    return RAMP[-1][1]


def read_grid(path):
    grid = {"macros": [], "layers": {}}
    for line in open(path):
        kind, *values = line.split()
        if kind in ("units",):
            grid[kind] = int(values[0])
        elif kind == "die":
            grid[kind] = [int(value) for value in values]
        elif kind == "macro":
            grid["macros"].append([int(value) for value in values])
        elif kind in ("x", "y"):
            grid[kind] = numpy.array(values, dtype=numpy.int64)
        else:
            layer, direction = values[:2]
            numbers = numpy.array(values[2:], dtype=float).reshape(len(grid["x"]), len(grid["y"]))
            grid["layers"].setdefault(layer, {"direction": direction})[kind] = numbers
    return grid


def read_guides(path, layers):
    boxes = {layer: [] for layer in layers}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in boxes:
            boxes[fields[4]].append([int(value) for value in fields[:4]])
    return {layer: numpy.array(rows, dtype=numpy.int64).reshape(-1, 4) for layer, rows in boxes.items()}


def demand(grid, layer, boxes):
    """Counts the guides that cross each cell edge along the layer's direction, edge i to i + 1 kept in cell i."""
    columns = numpy.searchsorted(grid["x"], boxes[:, 0], "right") - 1
    last_columns = numpy.searchsorted(grid["x"], boxes[:, 2], "left") - 1
    rows = numpy.searchsorted(grid["y"], boxes[:, 1], "right") - 1
    last_rows = numpy.searchsorted(grid["y"], boxes[:, 3], "left") - 1
    horizontal = grid["layers"][layer]["direction"] == "HORIZONTAL"
    start, end, across, across_end = (columns, last_columns, rows, last_rows) if horizontal else \
        (rows, last_rows, columns, last_columns)

    # a guide several cells wide across the direction counts once in each of its tracks of cells
    spans = across_end - across + 1
    index = numpy.repeat(numpy.arange(len(boxes)), spans)
    offsets = numpy.arange(len(index)) - numpy.repeat(numpy.cumsum(spans) - spans, spans)
    lanes = across[index] + offsets

    shape = (len(grid["x"]), len(grid["y"])) if horizontal else (len(grid["y"]), len(grid["x"]))
    steps = numpy.zeros((shape[0] + 1, shape[1]))
    numpy.add.at(steps, (start[index], lanes), 1)
    numpy.add.at(steps, (end[index], lanes), -1)
    counts = numpy.cumsum(steps, axis=0)[:-1]
    return counts if horizontal else counts.T


def main(grid_path, guide_path, png_path, width=1200):
    grid = read_grid(grid_path)
    layers = list(grid["layers"])
    guides = read_guides(guide_path, layers)

    # The router's usage holds the reserved and blocked tracks too, so the free
    # tracks plus the guides' own wires are the capacity left for routing.
    total_wires = 0
    total_capacity = 0
    summary = []
    for layer in layers:
        cells = grid["layers"][layer]
        wires = demand(grid, layer, guides[layer])
        capacity = wires + cells["capacity"] - cells["usage"]
        total_wires = total_wires + wires
        total_capacity = total_capacity + capacity
        routable = capacity > 0
        ratio = wires[routable] / capacity[routable]
        summary.append(f"{layer} max {100 * ratio.max():.0f}% p99 {100 * numpy.percentile(ratio, 99):.0f}%")
        overflow = numpy.count_nonzero(wires > capacity)
        if overflow:
            summary[-1] += f" ({overflow} cells over)"
    print("congestion " + ", ".join(summary))
    overflow = (total_wires > 0) & (total_capacity <= 0)
    share = numpy.where(total_capacity > 0, total_wires / numpy.maximum(total_capacity, 1),
                        numpy.where(overflow, numpy.inf, numpy.nan))

    # one pixel row a step down from the top edge of the die
    die = grid["die"]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    centres_x = die[0] + (numpy.arange(width) + 0.5) / scale
    centres_y = die[3] - (numpy.arange(height) + 0.5) / scale
    columns = numpy.clip(numpy.searchsorted(grid["x"], centres_x, "right") - 1, 0, len(grid["x"]) - 1)
    rows = numpy.clip(numpy.searchsorted(grid["y"], centres_y, "right") - 1, 0, len(grid["y"]) - 1)
    values = share[columns[None, :], rows[:, None]]

    image = numpy.full((height, width), BLOCKED, dtype=numpy.uint8)
    routed = numpy.isfinite(values) & (values <= 1)
    image[routed] = 4 + numpy.minimum((values[routed] * LEVELS).astype(int), LEVELS - 1)
    image[numpy.isinf(values) | (numpy.isfinite(values) & (values > 1))] = OVERFLOW

    for box in grid["macros"]:
        x0, x1 = (int((box[0] - die[0]) * scale), int((box[2] - die[0]) * scale))
        y0, y1 = (int((die[3] - box[3]) * scale), int((die[3] - box[1]) * scale))
        image[y0:y1, x0:x0 + 2] = image[y0:y1, x1 - 2:x1] = OUTLINE
        image[y0:y0 + 2, x0:x1] = image[y1 - 2:y1, x0:x1] = OUTLINE
    image[[0, -1], :] = image[:, [0, -1]] = OUTLINE

    palette = [(0, 0, 0), (235, 235, 235), (70, 70, 78), (255, 0, 255)]
    palette += [ramp((level + 0.5) / LEVELS) for level in range(LEVELS)]
    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header) + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
