#!/usr/bin/env python3
# Global-route congestion map of the top

import argparse
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SPINE_MARGIN_UM = 4.0
BAND_UM = 10.0
GAP_PIXELS = 6


def read_map(path):
    """Capacity and usage a layer, each an array of gcell rows by columns, with the gcell edges in microns."""
    layers = {}
    with open(path) as text:
        dbu = float(text.readline().split()[1])
        grid_x = np.array([int(value) for value in text.readline().split()[1].split(",")]) / dbu
        grid_y = np.array([int(value) for value in text.readline().split()[1].split(",")]) / dbu
        for line in text:
            name, direction, row, capacity, usage = line.split()
            if name not in layers:
                layers[name] = {"direction": direction,
                                "capacity": np.zeros((len(grid_y), len(grid_x))),
                                "usage": np.zeros((len(grid_y), len(grid_x)))}
            layers[name]["capacity"][int(row)] = [float(value) for value in capacity.split(",")]
            layers[name]["usage"][int(row)] = [float(value) for value in usage.split(",")]
    return grid_x, grid_y, layers


def overflow_table(path, grid_x, grid_y, layers, spine):
    print(f"congestion_map: {path}")
    print(f"  {'layer':6s} {'dir':4s} {'overflow':>8s} {'gcells':>6s} {'in spine':>8s}  where (um)")
    total = 0
    for name, layer in layers.items():
        over = np.clip(layer["usage"] - layer["capacity"], 0, None)
        rows, columns = np.nonzero(over)
        amount = int(round(over.sum()))
        total += amount
        inside = np.sum((grid_y[rows] >= spine[0]) & (grid_y[rows] < spine[1]))
        where = ""
        if len(rows):
            where = (f"x {grid_x[columns].min():.1f} to {grid_x[columns].max():.1f}, "
                     f"y {grid_y[rows].min():.1f} to {grid_y[rows].max():.1f}")
        print(f"  {name:6s} {layer['direction'][0]:4s} {amount:8d} {len(rows):6d} {inside:8d}  {where}")
    print(f"  {'total':11s} {total:8d}")

    # Horizontal usage of the spine in bands along its length, to show where the wires crowd
    horizontal = [layer for layer in layers.values() if layer["direction"] == "HORIZONTAL"]
    rows = (grid_y >= spine[0]) & (grid_y < spine[1])
    north = rows & (grid_y >= (spine[0] + spine[1]) / 2)
    south = rows & ~north
    capacity = sum(layer["capacity"] for layer in horizontal)
    usage = sum(layer["usage"] for layer in horizontal)
    bands = []
    for start in np.arange(0, grid_x[-1], BAND_UM):
        columns = (grid_x >= start) & (grid_x < start + BAND_UM)
        shares = [usage[half][:, columns].sum() / capacity[half][:, columns].sum() for half in (north, south)]
        bands.append((start, *shares))
    busiest = sorted(bands, key=lambda band: -band[1])[:3]
    print("  busiest bands of horizontal tracks, north half of the spine: "
          + ", ".join(f"x {start:.0f} to {start + BAND_UM:.0f} um {north_share:.1%} (south {south_share:.1%})"
                      for start, north_share, south_share in busiest))
    return total


def layer_picture(layer, rows):
    """Grey from half to full usage, red where a gcell is over its capacity, north at the top."""
    capacity = layer["capacity"][rows][::-1]
    usage = layer["usage"][rows][::-1]
    share = np.where(capacity > 0, usage / np.maximum(capacity, 1e-9), 1.0)
    grey = np.clip((share - 0.5) / 0.5, 0, 1) * 255
    picture = np.repeat(grey[:, :, None], 3, axis=2)
    picture[usage > capacity] = (255, 0, 0)
    return picture


def write_png(path, picture):
    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Reports global-route overflow by layer and draws the spine.")
    parser.add_argument("maps", nargs="+", help="maps written by flow/rlu_top/congestion_map.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the top")
    parser.add_argument("--png", help="picture of the horizontal layers in the spine, one panel a map")
    args = parser.parse_args()

    spine = json.loads(Path(args.floorplan).read_text())["spine"]
    spine = (spine[1], spine[3])
    panels = []
    for path in args.maps:
        grid_x, grid_y, layers = read_map(path)
        if not layers:
            sys.exit(f"congestion_map: {path} holds no layer")
        overflow_table(path, grid_x, grid_y, layers, spine)

        # Stack the horizontal layers of one map, with a grey line between layers and a black band between maps
        rows = (grid_y >= spine[0] - SPINE_MARGIN_UM) & (grid_y < spine[1] + SPINE_MARGIN_UM)
        if panels:
            panels.append(np.zeros((GAP_PIXELS * 2, len(grid_x), 3)))
        pictures = [np.repeat(layer_picture(layer, rows), 2, axis=0)
                    for layer in layers.values() if layer["direction"] == "HORIZONTAL"]
        for index, picture in enumerate(pictures):
            if index:
                panels.append(np.full((GAP_PIXELS // 2, len(grid_x), 3), 96))
            panels.append(picture)

    if args.png:
        picture = np.concatenate(panels)
        write_png(args.png, picture)
        print(f"congestion_map: wrote {args.png}, {picture.shape[1]} x {picture.shape[0]} pixels")


if __name__ == "__main__":
    main()
