#!/usr/bin/env python3
"""Tile height and both outlines from the synthesized areas of the tile and the top."""
import argparse
import math
import os
import re
import sys

# Settings of the 1.x floorplans (Makefile and flow/top.mk)
TILE_MARGIN = 1.08
STEP_X = 0.432
STEP_Y = 2.16
CHANNEL_MIN = 2.0
CHANNEL_MAX = 10.0
NORTH_STRIP = 4.32
SOUTH_STRIP = 4.32
SRAM_HALO = 1.08
NORTH_CLEARANCE = 10.8
FIFO_COLUMN = 12.96
SEQUENCER_COLUMN = 6.48
SCAN_CELL_MAP = (("DFFHQNx", "SDFHx"), ("DFFLQNx", "SDFLx"))
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
SRAMS = ("fakeram_256x64", "fakeram_32x46", "fakeregfile_128x64")
TILE_MASTER = "eps_tile"
HEIGHTS = range(10, 101)


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def lef_sizes(platform):
    sizes = {}
    for name in CELL_LEFS + tuple(f"{sram}.lef" for sram in SRAMS):
        path = os.path.join(platform, "lef", name)
        if not os.path.exists(path):
            fail(f"missing {path}")
        macro = None
        with open(path) as file:
            for line in file:
                match = re.match(r"^MACRO\s+(\S+)\s*$", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                    macro = None
    return sizes


def cell_counts(path):
    """Instance count of each master in a synthesis cell report, checked against its total."""
    if os.path.isdir(path):
        path = os.path.join(path, "reports", "synth_cells.txt")
    if not os.path.exists(path):
        fail(f"missing {path}")
    counts, total, sections = {}, None, 0
    with open(path) as file:
        for line in file:
            if line.startswith("==="):
                sections += 1
                continue
            match = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
            if not match:
                continue
            if match.group(2) == "cells":
                total = int(match.group(1))
            elif not match.group(2).endswith(("ports", "port bits")):
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if sections != 1 or total is None or not counts:
        fail(f"{path}: not one flat module with a cell total ({sections} sections)")
    if sum(counts.values()) != total:
        fail(f"{path}: masters add up to {sum(counts.values())} cells, the total is {total}")
    return path, counts, total


def areas(counts, sizes):
    """Cell and SRAM area, each plain flip-flop at its scan twin's size."""
    cells = srams = 0.0
    for master, count in counts.items():
        if master == TILE_MASTER:
            continue
        for plain, scan in SCAN_CELL_MAP:
            if master.startswith(plain):
                master = scan + master[len(plain):]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if master in SRAMS:
            srams += count * width * height
        else:
            cells += count * width * height
    return cells, srams


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def outline(height, tile_area, central_area, sizes, tile_utilization):
    """Both outlines at one tile height, in the 1.x floorplans' arithmetic."""
    core_width = tile_area / (tile_utilization / 100.0) / (height - 2 * TILE_MARGIN)
    tile_width = float(f"{math.ceil((core_width + 2 * TILE_MARGIN) / STEP_X) * STEP_X:.3f}")

    pitch = snap_up(tile_width + CHANNEL_MIN, STEP_X)
    channel = pitch - tile_width
    end_margin = snap_up(CHANNEL_MIN, STEP_X)
    tile_y = snap_up(SOUTH_STRIP, STEP_Y)
    die_height = snap_up(tile_y + height + NORTH_STRIP, STEP_Y)
    central_left = end_margin + 3 * pitch + tile_width
    central_right = snap_up(central_left + central_area / die_height, STEP_X)
    die_width = snap_up(central_right + 3 * pitch + tile_width + end_margin, STEP_X)

    # SRAM columns and stack of the top floorplan
    fifo_width = sizes["fakeregfile_128x64"][0]
    coef_width, coef_height = sizes["fakeram_256x64"]
    breakpoint_height = sizes["fakeram_32x46"][1]
    fifo_west = snap_up(central_left + SRAM_HALO, STEP_X)
    fifo_east = snap_up(fifo_west + fifo_width + FIFO_COLUMN, STEP_X)
    coef_x = snap_down(central_right - SRAM_HALO - coef_width, STEP_X)
    sequencer = coef_x - fifo_east - fifo_width - 2 * SRAM_HALO
    bottom = snap_down(die_height - NORTH_CLEARANCE, STEP_Y) - coef_height
    for _ in range(2):
        bottom = snap_down(bottom - 2 * SRAM_HALO - breakpoint_height, STEP_Y)
    fits = channel <= CHANNEL_MAX and sequencer >= SEQUENCER_COLUMN and bottom >= SRAM_HALO
    return {"height": height, "tile_width": tile_width, "channel": channel, "die_width": die_width,
            "die_height": die_height, "central": (central_left, central_right), "aspect": die_width / die_height,
            "fits": fits}


def die_of(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    units = die = None
    with open(path) as file:
        for line in file:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def main():
    parser = argparse.ArgumentParser(description="Outline of the grade from both levels' synthesis")
    parser.add_argument("--tile", required=True, help="the tile's build folder or its synthesis cell report")
    parser.add_argument("--top", required=True, help="the top's build folder or its synthesis cell report")
    parser.add_argument("--tile-utilization", type=float, default=58.0)
    parser.add_argument("--central-utilization", type=float, default=52.0)
    parser.add_argument("--aspect", type=float, default=6.0, help="target width to height of the top")
    parser.add_argument("--height", type=float, help="tile die height to use instead of the best one")
    parser.add_argument("--check-tile", metavar="DEF", help="a tile DEF whose die must be the derived one")
    parser.add_argument("--check-top", metavar="DEF", help="a top DEF whose die must be the derived one")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    sizes = lef_sizes(platform)
    tile_path, tile_counts, tile_cells = cell_counts(arguments.tile)
    top_path, top_counts, top_cells = cell_counts(arguments.top)
    tile_area, _ = areas(tile_counts, sizes)
    cell_area, sram_area = areas(top_counts, sizes)
    if top_counts.get(TILE_MASTER) != 8 or sum(top_counts.get(sram, 0) for sram in SRAMS) != 5:
        fail(f"{top_path}: wants 8 {TILE_MASTER} and 5 SRAMs")
    central_area = (cell_area + sram_area) / (arguments.central_utilization / 100.0)
    print(f"tile: {tile_path}, {tile_cells} cells, {tile_area:.1f} um2 at {arguments.tile_utilization:g}%")
    print(f"top: {top_path}, {top_cells - 13} cells, {cell_area:.1f} + {sram_area:.1f} um2 of SRAMs"
          f" at {arguments.central_utilization:g}%, central region {central_area:.1f} um2")

    candidates = [outline(steps * STEP_Y, tile_area, central_area, sizes, arguments.tile_utilization)
                  for steps in HEIGHTS]
    if arguments.height:
        chosen = outline(arguments.height, tile_area, central_area, sizes, arguments.tile_utilization)
        if not chosen["fits"]:
            fail(f"a tile height of {arguments.height} um leaves no room for the channels or SRAMs")
    else:
        fitting = [candidate for candidate in candidates if candidate["fits"]]
        if not fitting:
            fail("no tile height fits the channels and SRAMs")
        chosen = min(fitting, key=lambda candidate: abs(candidate["aspect"] - arguments.aspect))

    print(f"{'height':>8} {'tile die':>18} {'top die':>18} {'aspect':>7}")
    for candidate in candidates:
        if abs(candidate["height"] - chosen["height"]) < 2.5 * STEP_Y:
            mark = " <" if abs(candidate["height"] - chosen["height"]) < 1e-6 else ""
            print(f"{candidate['height']:8.2f} {candidate['tile_width']:8.3f} x {candidate['height']:7.3f}"
                  f" {candidate['die_width']:8.3f} x {candidate['die_height']:7.3f} {candidate['aspect']:7.2f}"
                  f"{'' if candidate['fits'] else ' (no fit)'}{mark}")

    tile_width, height = chosen["tile_width"], chosen["height"]
    die_width, die_height = chosen["die_width"], chosen["die_height"]
    print(f"TILE_DIE_HEIGHT = {height:.2f}")
    print(f"tile die {tile_width:.3f} x {height:.3f} um ({tile_width * height:.1f} um2)")
    print(f"top die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2), "
          f"aspect {chosen['aspect']:.2f}")
    print(f"channel {chosen['channel']:.3f} um, central region {chosen['central'][0]:.3f} to "
          f"{chosen['central'][1]:.3f} um")

    misses = 0
    for level, path, wanted in (("tile", arguments.check_tile, (tile_width, height)),
                                ("top", arguments.check_top, (die_width, die_height))):
        if not path:
            continue
        found = die_of(path)
        passed = all(abs(a - b) < 0.0005 for a, b in zip(found, wanted))
        misses += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {level} die {found[0]:.3f} x {found[1]:.3f} um in {path},"
              f" derived {wanted[0]:.3f} x {wanted[1]:.3f}")
    sys.exit(1 if misses else 0)


main()
