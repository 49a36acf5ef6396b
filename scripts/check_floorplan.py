import argparse
import math
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
from floorplan import (SENSOR_HALO, SENSOR_KEEPOUT, UTILIZATION, Report, box_um, check_channels, check_outline,
                       check_pin_sides, check_sensor_cells, check_sensor_position, check_sensor_power, check_utilization,
                       find_sensor, grow, overlap, signal_bterms)

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

CHAIN_MAX = 1500
MAX_LAYER = {"cde_lane": "M6", "cde_node_store": "M6", "cde_top": "M7"}
SRAM_ORIENTS = ("R0", "MY")


def read_settings(paths, pairs):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    for pair in pairs:
        key, value = pair.split("=", 1)
        settings[key] = value
    return settings


def load(args):
    tech = Tech()
    if args.odb:
        design = Design(tech)
        design.readDb(args.odb)
    else:
        lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
                os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")] + args.lef
        for lef in lefs:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        sys.exit("FAIL read: no block in the database")
    return tech, design, block


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 99


def check_pin_layers(report, block, max_layer):
    layers = set()
    high = []
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                layers.add(layer)
                if layer_number(layer) > layer_number(max_layer):
                    high.append(bterm.getName())
    report.line("pin_layers", not high and bool(layers), f"{', '.join(sorted(layers)) or 'none'} (top routing layer {max_layer})")


def check_macros(report, block):
    bad = []
    count = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        count += 1
        master = inst.getMaster().getName()
        allowed = SRAM_ORIENTS if master.startswith("fakeram") else ("R0",)
        if inst.getOrient() not in allowed or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            bad.append(f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}")
    report.line("macro_orientation", count > 0 and not bad, f"{count} macros, {len(bad)} not placed R0/MY" + (f" (first: {bad[0]})" if bad else ""))


def check_sensor_blockages(report, block, sensor, max_layer):
    box = box_um(block, sensor.getBBox())
    halo = grow(box, SENSOR_HALO)
    blocked = sum(overlap(box_um(block, b.getBBox()), halo) for b in block.getBlockages() if not b.isSoft())
    halo_area = (halo[2] - halo[0]) * (halo[3] - halo[1])
    report.line("sensor_placement_blockage", blocked >= halo_area - 1e-3,
                f"{100 * min(1.0, blocked / halo_area):.0f}% of the {SENSOR_HALO:.0f} um halo under a hard blockage")

    window = grow(box, SENSOR_KEEPOUT)
    window_area = (window[2] - window[0]) * (window[3] - window[1])
    open_layers = []
    for number in range(1, layer_number(max_layer) + 1):
        covered = sum(overlap(box_um(block, o.getBBox()), window) for o in block.getObstructions()
                      if o.getBBox().getTechLayer().getName() == f"M{number}")
        if covered < 0.9 * window_area:
            open_layers.append(f"M{number} {100 * covered / window_area:.0f}%")
    report.line("sensor_routing_blockage", not open_layers, "every signal layer covered" if not open_layers else "open: " + ", ".join(open_layers))


def is_flop(master):
    name = master.getName()
    return bool(re.match(r"(ASYNC_)?S?DFF|SDF|DFF", name)) and not name.startswith(("ICG", "DHL", "DLL"))


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report.line("scan_flops", bool(flops) and not plain, f"{len(flops)} flip-flops, {len(plain)} without scan" + (f" (first: {plain[0]})" if plain else ""))
    if not flops:
        return

    chain_ports = sorted((b for b in block.getBTerms() if re.match(r"scan_in(\[\d+\])?$", b.getName())), key=lambda b: b.getName())
    lengths = []
    for port in chain_ports:
        net = port.getNet()
        length = 0
        seen = set()
        while net and length <= 10 * CHAIN_MAX:
            follower = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() not in seen:
                    follower = inst
                    break
                if not is_flop(inst.getMaster()) and iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                    follower = inst
            if follower is None:
                break
            seen.add(follower.getName())
            if is_flop(follower.getMaster()):
                length += 1
            outputs = [it for it in follower.getITerms() if it.isOutputSignal() and it.getNet()]
            net = outputs[0].getNet() if outputs else None
        lengths.append(length)
    stitched = [n for n in lengths if n > 0]
    if stitched:
        report.line("scan_chains", max(stitched) <= CHAIN_MAX and sum(stitched) == len(flops),
                    f"{len(stitched)} chains, longest {max(stitched)} flops, {sum(stitched)} of {len(flops)} on a chain (limit {CHAIN_MAX})")
    else:
        planned = math.ceil(len(flops) / max(1, len(chain_ports)))
        report.line("scan_chains", bool(chain_ports) and planned <= CHAIN_MAX,
                    f"not stitched, {len(flops)} flops over {len(chain_ports)} chains gives {planned} a chain (limit {CHAIN_MAX})")


def main():
    parser = argparse.ArgumentParser(description="hold a placed design to the floorplan and scan targets")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", action="append", default=[], help="the level's config.mk")
    parser.add_argument("--set", action="append", default=[], metavar="VARIABLE=VALUE")
    args = parser.parse_args()

    for path in filter(None, [args.odb, args.def_file] + args.lef + args.config):
        if not os.path.exists(path):
            print(f"FAIL read: {path} does not exist")
            sys.exit(1)
    settings = read_settings(args.config, args.set)
    tech, design, block = load(args)
    name = block.getName()
    if name not in MAX_LAYER:
        print(f"FAIL read: unknown design {name}")
        sys.exit(1)
    report = Report()

    max_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.line("routing_layer", max_layer == MAX_LAYER[name], f"MAX_ROUTING_LAYER {max_layer or 'not set'} (expected {MAX_LAYER[name]})")
    check_outline(report, block, name)
    if name in UTILIZATION:
        check_utilization(report, block, name)
    check_pin_sides(report, block, name)
    check_pin_layers(report, block, MAX_LAYER[name])
    check_macros(report, block)
    if name == "cde_top":
        lanes = check_channels(report, block)
        sensor = find_sensor(report, block)
        if sensor:
            check_sensor_position(report, block, sensor, lanes)
            check_sensor_cells(report, block, sensor)
            check_sensor_blockages(report, block, sensor, MAX_LAYER[name])
            check_sensor_power(report, block, sensor)
    check_scan(report, block)

    print(f"{name}: {report.failures} of the floorplan and scan targets missed")
    sys.exit(1 if report.failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL read: {type(error).__name__}: {error}")
    sys.exit(1)
