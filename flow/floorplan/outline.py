#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

# placement and routing grid (um)
SITE = 0.054
ROW = 0.27
# a common multiple of the row height and the M4 track pitch (0.048 um)
SENSOR_GRID = 2.16
GRID_X = 0.432
GRID_Y = 2.16
BLOCK_Y = 2 * ROW


def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


# targets
UTILIZATION = {"cde_lane": 0.52, "cde_node_store": 0.50}
# cell area from synthesis to placement: scan swap, buffering and repair.
# The node store grew 19% at its first placement and the lane about 2%
# (47.4% placed when sized at 1.08), because synthesis had already sized
# the lane's logic for speed.
GROWTH_BY_LEVEL = {"cde_lane": 1.06, "cde_node_store": 1.20, "cde_top": 1.20}
GROWTH = 1.20
LANE_RATIO_MAX = 2.0
NODE_STORE_RATIO_MAX = 1.5
TOP_RATIO = 1.6

FROZEN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "frozen_outlines.json")

# margins and channels (um)
BLOCK_MARGIN = 0.54
TOP_MARGIN = 2.16
SENSOR_SIZE = (24.0, 16.0)
SENSOR_HALO = 4.0
SENSOR_KEEPOUT = 2.0
# The spine between the lane columns is a plain channel: only the lanes'
# control pin groups, which face it, and their wires use it. The sensor sits
# in the center channel east of the spine, its center 22 um from the lanes'
# centroid (the limit is 30), so that its placement halo ends at lane 1's
# west edge and the spine runs past it.
SENSOR_OFFSET = 22.0
SPINE = 27 * GRID_X
SOUTH_CHANNEL = 9.72
SOUTH_CHANNEL_MAX = 12.0
# The center channel is as tall as the sensor and its placement halo, on the
# lanes' placement grid.
CENTER_CHANNEL = up(SENSOR_SIZE[1] + 2 * SENSOR_HALO, GRID_Y)
# Rows between lanes 0 and 1 and the north edge hold the fabric_in port
# buffers, so that each north pin reaches its first cell over a short wire.
NORTH_STRIP = 2 * GRID_Y
NORTH_MARGIN = 2 * ROW
# Columns at the die's west and east edges: the die's ratio and the die-area
# goal fix the width once the height is set by the partitions and channels.
SIDE_COLUMN = 19 * GRID_X
# node pins start east of the sensor's routing keep-out on the lane beside it
NODE_PIN_OFFSET = round(SENSOR_OFFSET + SENSOR_SIZE[0] / 2 + SENSOR_KEEPOUT - SPINE / 2 + 2.0, 3)
NODE_PIN_COUNT = 273
LANE_PIN_PITCH = 0.192
PIN_CHANNEL = 14.04
# the top's M7 supply pairs (flow/pdn/cde_top.tcl) and those kept in the pass band
M7_OFFSET = 2.0
M7_PITCH = 8.64
M7_WIDTH = 0.544
M7_SPACING_PITCH = 1.024
M7_CLEARANCE = 0.05
BAND_STRAP_STEP = 2
# how far the strip stubs reach down over lanes 0 and 1: one M8 pitch, so that
# each stub meets a VDD and a VSS M8 stripe of the top's grid
STRIP_STUB_DEPTH = 8.0
TAP_AREA = 0.108 * ROW
TAP_DISTANCE = 25.0

LANE_ESTIMATE = (117.072, 111.24)
LEVELS = ("cde_lane", "cde_node_store", "cde_top")
PARTITION_MACROS = ("cde_lane", "cde_node_store", "droop_thermal_sensor")


def find_lef(name, extra):
    candidates = [path for path in extra if os.path.basename(path) == name + ".lef"]
    candidates += glob.glob(os.path.join(ROOT, "views", name, name + ".lef"))
    candidates += glob.glob(os.path.join(ROOT, "build", name, "results", "**", name + ".lef"), recursive=True)
    candidates += glob.glob(os.path.join(PLATFORM, "lef", name + ".lef"))
    return candidates[0] if candidates else None


def lef_size(path, name):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"outline: no SIZE for {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def liberty_area(name):
    for path in glob.glob(os.path.join(ROOT, "views", name, "*.lib")) + [os.path.join(PLATFORM, "lib", "NLDM", name + ".lib")]:
        if os.path.exists(path):
            match = re.search(r"cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\).*?\barea\s*:\s*([\d.]+)", open(path).read(), re.S)
            if match:
                return float(match.group(1))
    return None


def read_stat(path):
    # total area of the top module, and instance counts of every cell type below it
    text = open(path).read()
    sections = {}
    type_area = {}
    module = None
    for line in text.splitlines():
        header = re.match(r"\s*===\s*(.+?)\s*===", line)
        if header:
            module = header.group(1).lstrip("\\")
            sections.setdefault(module, {})
            continue
        row = re.match(r"\s+(\d+)\s+([-\d.E+]+\s+)?(\S+)\s*$", line)
        if module and row and not row.group(3).startswith("$") and row.group(3) not in ("cells", "wires", "ports", "submodules"):
            cell = row.group(3)
            sections[module][cell] = sections[module].get(cell, 0) + int(row.group(1))
            if module != "design hierarchy" and row.group(2) and row.group(2).strip() != "-":
                type_area[cell] = float(row.group(2)) / int(row.group(1))
    totals = re.findall(r"Chip area for (?:top )?module '\\?([^']+)':\s*([\d.]+)", text)
    if not totals:
        sys.exit(f"outline: no chip area in {path}")
    area = float(totals[-1][1])

    # a hierarchical report counts every cell below the top in its last section
    counts = sections.get("design hierarchy") or sections.get(totals[-1][0], {})
    counts = {cell: count for cell, count in counts.items() if cell not in sections}
    return area, counts, type_area


def find_stat(name, given):
    if name in given:
        return given[name]
    found = glob.glob(os.path.join(ROOT, "build", name, "reports", "**", "synth_stat.txt"), recursive=True)
    return max(found, key=os.path.getmtime) if found else None


def level_areas(name, stat_path, lefs):
    if not stat_path or not os.path.exists(stat_path):
        sys.exit(f"outline: no synthesis statistics for {name} (looked for build/{name}/reports/**/synth_stat.txt)")
    total, counts, type_area = read_stat(stat_path)
    macros = {}
    cells = total
    for cell, count in counts.items():
        lef = find_lef(cell, lefs)
        if not lef and cell not in PARTITION_MACROS:
            continue
        size = lef_size(lef, cell) if lef else None
        lib = liberty_area(cell)
        if lib is None:
            lib = type_area.get(cell, 0.0)
        cells -= count * lib
        macros[cell] = {"count": count, "size": size, "lef": lef}
    return {"level": name, "stat": stat_path, "synth_area": total, "cell_area": cells, "macros": macros}


def tap_area(width, height):
    return (height / ROW) * (width / TAP_DISTANCE + 2) * TAP_AREA


def core_need(areas, width, height, utilization):
    macro = sum(m["count"] * m["size"][0] * m["size"][1] for m in areas["macros"].values())
    return (GROWTH_BY_LEVEL[areas["level"]] * areas["cell_area"] + macro + tap_area(width, height)) / utilization


def node_store_outline(areas):
    macros = areas["macros"].get("fakeram_256x128")
    if not macros:
        sys.exit("outline: the node store has no fakeram_256x128")
    width, height = macros["size"]
    pairs = math.ceil(macros["count"] / 2)
    core_w = up(pairs * 2 * width + (pairs + 1) * PIN_CHANNEL + 2 * BLOCK_MARGIN, GRID_X) - 2 * BLOCK_MARGIN
    core_h = height
    for _ in range(8):
        core_h = core_need(areas, core_w, core_h, UTILIZATION["cde_node_store"]) / core_w
    core_h = max(core_h, core_w / NODE_STORE_RATIO_MAX, height + 8 * ROW)
    return up(core_w + 2 * BLOCK_MARGIN, GRID_X), up(core_h + 2 * BLOCK_MARGIN, BLOCK_Y)


def lane_outline(areas, node_store_h):
    # solve the lane width that makes the top exactly TOP_RATIO tall, given the lane's core area
    macro_w = sum(m["count"] * m["size"][0] for m in areas["macros"].values())
    macro_h = max(m["size"][1] for m in areas["macros"].values())
    center = SENSOR_SIZE[1] + 2 * SENSOR_HALO

    def top_gap(die_w):
        core_w = die_w - 2 * BLOCK_MARGIN
        core_h = core_need(areas, core_w, core_w, UTILIZATION["cde_lane"]) / core_w
        die_h = core_h + 2 * BLOCK_MARGIN
        top_w = 2 * die_w + SPINE + 2 * TOP_MARGIN + 2 * SIDE_COLUMN
        top_h = 2 * die_h + CENTER_CHANNEL + SOUTH_CHANNEL + node_store_h + TOP_MARGIN + NORTH_STRIP
        return TOP_RATIO * top_w - top_h

    low, high = macro_w + 2 * PIN_CHANNEL, 400.0
    for _ in range(60):
        middle = (low + high) / 2
        if top_gap(middle) < 0:
            low = middle
        else:
            high = middle
    die_w = up(high, GRID_X)
    core_w = die_w - 2 * BLOCK_MARGIN
    core_h = core_need(areas, core_w, core_w, UTILIZATION["cde_lane"]) / core_w
    core_h = max(core_h, macro_h + 20 * ROW, core_w / LANE_RATIO_MAX)
    return die_w, up(core_h + 2 * BLOCK_MARGIN, BLOCK_Y)


def top_columns(lane_w, store_w, on_track=True):
    # west edges of the lane columns, and the node store centered under the pass-through column
    # A mirrored lane's M5 pins stay on the top's M5 tracks (offset 0.012,
    # pitch 0.048) only if its origin plus its width is an odd multiple of
    # 0.024; otherwise the clock pin, with its wide rule, has no access point.
    x_west = round(TOP_MARGIN + SIDE_COLUMN, 4)
    if on_track and round((x_west + lane_w) / 0.024) % 2 == 0:
        x_west = round(x_west + 0.024, 4)
    x_east = round(TOP_MARGIN + SIDE_COLUMN + lane_w + SPINE, 4)
    middle = TOP_MARGIN + SIDE_COLUMN + lane_w + SPINE / 2
    store_x = down(middle - store_w / 2, GRID_X)
    return x_west, x_east, store_x


def lane_columns(lane_w, store_w):
    # Lanes 0 and 2 are mirrored so that every lane's node pins face the
    # pass-through column. The node store places its pins under each lane's
    # own, in its own coordinates.
    # the node store's pins follow the lanes' unshifted columns (the shift is 24 nm)
    x_west, x_east, store_x = top_columns(lane_w, store_w, on_track=False)
    return {
        "west": {"x": round(x_west - store_x, 4), "mirrored": True, "lanes": [2, 0]},
        "east": {"x": round(x_east - store_x, 4), "mirrored": False, "lanes": [3, 1]},
    }


def partition_size(name, derived, lefs):
    lef = find_lef(name, lefs)
    if lef and "build/" + name in lef.replace(os.sep, "/"):
        return lef_size(lef, name), lef
    return derived, None


def top_floorplan(lane, node_store, top_areas):
    lane_w, lane_h = lane
    store_w, store_h = node_store
    width = round(2 * lane_w + SPINE + 2 * TOP_MARGIN + 2 * SIDE_COLUMN, 4)
    x0, x_east, store_x = top_columns(lane_w, store_w)
    y0 = TOP_MARGIN
    y_lower = down(y0 + store_h + SOUTH_CHANNEL_MAX, GRID_Y)
    if y_lower - y0 - store_h < SOUTH_CHANNEL:
        sys.exit(f"outline: the south channel comes out at {y_lower - y0 - store_h:.2f} um")
    y_upper = round(y_lower + lane_h + CENTER_CHANNEL, 4)
    lane_top = round(y_upper + lane_h, 4)
    height = round(lane_top + NORTH_STRIP, 4)
    core = [TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, round(height - NORTH_MARGIN, 4)]
    center = round(y_upper - y_lower - lane_h, 4)
    south = round(y_lower - y0 - store_h, 4)
    blocks = {
        "u_lane_0": {"master": "cde_lane", "origin": [x0, y_upper], "orient": "MY"},
        "u_lane_1": {"master": "cde_lane", "origin": [x_east, y_upper], "orient": "R0"},
        "u_lane_2": {"master": "cde_lane", "origin": [x0, y_lower], "orient": "MY"},
        "u_lane_3": {"master": "cde_lane", "origin": [x_east, y_lower], "orient": "R0"},
        "u_node_store": {"master": "cde_node_store", "origin": [store_x, y0], "orient": "R0"},
    }
    centroid = (x_east - SPINE / 2, y_lower + lane_h + center / 2)
    # The sensor's pins lie on M4 tracks of its own origin (12 nm + k * 48
    # nm), so its origin takes a multiple of 48 nm, and of the row height:
    # at 341.82 um every pin stood a quarter pitch off the top's tracks, and
    # detailed routing left 150 M4 markers at them (Rect Only and shorts, run
    # p of the eighth pass).
    sensor = [down(centroid[0] + SENSOR_OFFSET - SENSOR_SIZE[0] / 2, SITE), down(centroid[1] - SENSOR_SIZE[1] / 2, SENSOR_GRID)]
    # The pass-through runs on M7 over the outer part of lanes 1 and 3, east
    # of their node pins and of the node store, so that it crosses no node
    # wire and no keep-out: fabric_in pins and their buffers in the north
    # strip, stage 1 in the center channel, stage 2 in the south channel, and
    # fabric_out pins on the south edge under the east logic region.
    # The stage 1 to stage 2 spans take M7 over lane 3 from its node field
    # to the east column: between lane 1's node wires and the outline's
    # edge, about 840 tracks less the supply straps for 552 wires. Within
    # the node store's width only, it was 51 um, where global routing's
    # capacity (the straps and its layer adjustment) came under 552 and a
    # third of the spans went round through the channels.
    node_end = x_east + NODE_PIN_OFFSET + NODE_PIN_COUNT * LANE_PIN_PITCH
    band = [round(node_end + 2.0, 3), round(width - TOP_MARGIN - 2.0, 3)]
    # fabric_out pins and their port buffers need the east logic's rows
    out_band = [round(max(node_end, store_x + store_w) + 2.0, 3), band[1]]
    # fabric_in comes in over the band itself, and the band is kept free of
    # M7 straps up to the die's edge, so that each span climbs beside its
    # port buffer and runs straight down to its stage 1 column.
    in_band = list(band)
    # Supply stitches kept in the band (design review, fifth-pass plan
    # change, G1): without any, the east 68.7 um of lanes 1 and 3 hung on
    # the west end of their M6 stripes, about 110 mV by estimate. Every
    # second M7 pair of the top's grid stays, from the pair that crosses the
    # stripes' east ends westward, so that no stripe runs more than 17.28 um
    # between feeds; the flop columns, the fabric_in pins and their buffers
    # leave these windows free, so that every span still climbs beside its
    # cell. The pairs follow flow/pdn/cde_top.tcl: a VSS stripe centered at
    # the core's edge plus 2.0 um plus a multiple of 8.64 um, VDD 1.024 um
    # east of it, each 0.544 um wide.
    pair = lambda k: round(core[0] + M7_OFFSET + k * M7_PITCH, 4)
    east_k = int((x_east + lane_w - core[0] - M7_OFFSET) // M7_PITCH)
    band_straps = []
    k = east_k
    while pair(k) - M7_WIDTH / 2 > band[0]:
        band_straps.append([round(pair(k) - M7_WIDTH / 2 - M7_CLEARANCE, 4),
                            round(pair(k) + M7_SPACING_PITCH + M7_WIDTH / 2 + M7_CLEARANCE, 4)])
        k -= BAND_STRAP_STEP
    band_straps.reverse()
    # The pairs between the kept ones stay as stubs over the north strip
    # and the top 8 um of lanes 0 and 1, from the M8 stripes there to the
    # strip's M6 pair: the strip's rows (the fabric_in port buffers) hung
    # on the kept pairs 17.28 um apart, and the VDD drop reached 2.02%
    # midway between two of them (x = 281.5 um, run u of the ninth pass).
    # The fabric_in pins and their buffers keep clear of the stubs as of
    # the pairs; the flop columns below do not meet them.
    strip_straps = []
    k = east_k - BAND_STRAP_STEP // 2
    while pair(k) - M7_WIDTH / 2 > band[0]:
        strip_straps.append([round(pair(k) - M7_WIDTH / 2 - M7_CLEARANCE, 4),
                             round(pair(k) + M7_SPACING_PITCH + M7_WIDTH / 2 + M7_CLEARANCE, 4)])
        k -= BAND_STRAP_STEP
    strip_straps.reverse()
    regions = {
        "top_logic": [TOP_MARGIN, y0, store_x, y0 + store_h],
        "east_logic": [store_x + store_w, y0, width - TOP_MARGIN, y0 + store_h],
        "south_channel": [TOP_MARGIN, y0 + store_h, width - TOP_MARGIN, y_lower],
        "center_channel": [TOP_MARGIN, y_lower + lane_h, width - TOP_MARGIN, y_upper],
        "north_strip": [TOP_MARGIN, lane_top, width - TOP_MARGIN, core[3]],
        "spine_lower": [x_east - SPINE, y_lower, x_east, y_lower + lane_h],
        "spine_upper": [x_east - SPINE, y_upper, x_east, y_upper + lane_h],
        "west_column": [TOP_MARGIN, y_lower, x0, lane_top],
        "east_column": [x_east + lane_w, y_lower, width - TOP_MARGIN, lane_top],
    }
    own = sum((r[2] - r[0]) * (r[3] - r[1]) for r in regions.values())
    own -= (SENSOR_SIZE[0] + 2 * SENSOR_HALO) * (SENSOR_SIZE[1] + 2 * SENSOR_HALO)
    plan = {
        "die": [0.0, 0.0, width, height],
        "core": core,
        "ratio": height / width,
        "die_area": width * height,
        "channels": {"spine": SPINE, "center": center, "south": south, "north": round(core[3] - lane_top, 4)},
        "node_pin_offset": NODE_PIN_OFFSET,
        "pass_band": band,
        "fabric_in_band": in_band,
        "fabric_out_band": out_band,
        "band_straps": band_straps,
        "strip_straps": strip_straps,
        "strip_stub_depth": STRIP_STUB_DEPTH,
        "plain_channels": ["south_channel", "spine_lower", "spine_upper"],
        "blocks": blocks,
        "sensor": {"origin": sensor, "orient": "R0", "size": list(SENSOR_SIZE), "halo": SENSOR_HALO, "keepout": SENSOR_KEEPOUT},
        "lanes_centroid": list(centroid),
        "regions": regions,
        "own_area": own,
    }
    if top_areas:
        plan["own_utilization"] = GROWTH * top_areas["cell_area"] / own
        plan["synth_area"] = top_areas["synth_area"]
        plan["cell_area"] = top_areas["cell_area"]
    return plan


def block_plan(name, areas, die):
    width, height = die
    core = [BLOCK_MARGIN, BLOCK_MARGIN, width - BLOCK_MARGIN, height - BLOCK_MARGIN]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro = sum(m["count"] * m["size"][0] * m["size"][1] for m in areas["macros"].values())
    expected = (GROWTH_BY_LEVEL[name] * areas["cell_area"] + macro + tap_area(core[2] - core[0], core[3] - core[1])) / core_area
    return {
        "die": [0.0, 0.0, width, height],
        "core": core,
        "ratio": max(width, height) / min(width, height),
        "synth_area": areas["synth_area"],
        "cell_area": areas["cell_area"],
        "macro_area": macro,
        "growth": GROWTH_BY_LEVEL[name],
        "utilization_target": UTILIZATION[name],
        "utilization_expected": expected,
        "pin_channel": PIN_CHANNEL,
        "macros": {k: {"count": v["count"], "size": v["size"]} for k, v in areas["macros"].items()},
    }


def write_outputs(name, plan, out):
    os.makedirs(out, exist_ok=True)
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    with open(os.path.join(out, "outline.mk"), "w") as handle:
        handle.write("# generated by flow/floorplan/outline.py\n")
        handle.write(f"export DIE_AREA = {die}\n")
        handle.write(f"export CORE_AREA = {core}\n")
        handle.write(f"export FLOORPLAN_PLAN = {os.path.abspath(os.path.join(out, 'outline.json'))}\n")
    with open(os.path.join(out, "outline.json"), "w") as handle:
        json.dump(dict(plan, level=name, generator="flow/floorplan/outline.py"), handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="derive the outlines from the synthesized areas")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--stat", action="append", default=[], metavar="DESIGN=PATH")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stats = dict(item.split("=", 1) for item in args.stat)

    # partition outlines are fixed from RTL freeze on; later synthesis only checks against them
    frozen = {}
    if os.path.exists(FROZEN):
        with open(FROZEN) as handle:
            frozen = {name: tuple(size) for name, size in json.load(handle).items()}

    store_areas = level_areas("cde_node_store", find_stat("cde_node_store", stats), args.lef)
    store_die = frozen.get("cde_node_store") or node_store_outline(store_areas)
    if args.level == "cde_node_store":
        plan = block_plan("cde_node_store", store_areas, store_die)
        lane_stat = find_stat("cde_lane", stats)
        if "cde_lane" in frozen:
            lane_die = frozen["cde_lane"]
        elif lane_stat:
            lane_die = lane_outline(level_areas("cde_lane", lane_stat, args.lef), store_die[1])
        else:
            lane_die = LANE_ESTIMATE
            print(f"outline: no lane statistics, node store pins follow the estimated lane of {lane_die[0]} x {lane_die[1]} um", file=sys.stderr)
        plan["lane_die"] = list(lane_die)
        plan["lane_columns"] = lane_columns(lane_die[0], store_die[0])
        plan["node_pin_offset"] = NODE_PIN_OFFSET
    else:
        lane_areas = level_areas("cde_lane", find_stat("cde_lane", stats), args.lef)
        lane_die = frozen.get("cde_lane") or lane_outline(lane_areas, store_die[1])
        if args.level == "cde_lane":
            plan = block_plan("cde_lane", lane_areas, lane_die)
            plan["node_pin_offset"] = NODE_PIN_OFFSET
        else:
            lane_die, lane_lef = partition_size("cde_lane", lane_die, args.lef)
            store_die, store_lef = partition_size("cde_node_store", store_die, args.lef)
            top_areas = level_areas("cde_top", find_stat("cde_top", stats), args.lef)
            plan = top_floorplan(lane_die, store_die, top_areas)
            plan["partition_lefs"] = {"cde_lane": lane_lef, "cde_node_store": store_lef}
            plan["partition_sizes"] = {"cde_lane": list(lane_die), "cde_node_store": list(store_die)}

    write_outputs(args.level, plan, args.out)
    width, height = plan["die"][2], plan["die"][3]
    line = f"{args.level}: die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), ratio {plan['ratio']:.3f}"
    if "utilization_expected" in plan:
        line += f", expected utilization {100 * plan['utilization_expected']:.1f}% at growth {plan['growth']:.2f}"
    if "own_utilization" in plan:
        line += f", own regions {plan['own_area']:.0f} um2 at {100 * plan['own_utilization']:.1f}%"
    print(line)


if __name__ == "__main__":
    main()
