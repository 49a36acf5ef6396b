import argparse
import fnmatch
import math
import os
import re
import sys

from openroad import Design, Tech

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

UTILIZATION = {"cde_lane": 52.0, "cde_node_store": 50.0}
UTILIZATION_TOLERANCE = 3.0
RATIO_MAX = {"cde_lane": 2.0, "cde_node_store": 1.5}
TOP_RATIO = 1.6
TOP_RATIO_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
SENSOR_DISTANCE = 30.0
SENSOR_HALO = 4.0
SENSOR_KEEPOUT = 2.0
CHAIN_MAX = 1500
MAX_LAYER = {"cde_lane": "M6", "cde_node_store": "M6", "cde_top": "M7"}
SRAM_ORIENTS = ("R0", "MY")

PIN_SIDES = {
    "cde_lane": [("*", "S")],
    "cde_node_store": [("req_*", "N"), ("ret_*", "N"), ("*", "W")],
    "cde_top": [("job_*", "W"), ("tree_*", "W"), ("s_axi_*", "W"), ("core_clk", "W"), ("axi_clk_en", "W"),
                ("core_rst_n", "W"), ("axi_rst_n", "W"), ("scan_*", "W"), ("result_*", "E"),
                ("fabric_in*", "N"), ("fabric_clk", "N"), ("fabric_out*", "S")],
}


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            self.failures += 1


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


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_outline(report, block, name):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    if name == "cde_top":
        ratio = height / width
        passed = abs(ratio - TOP_RATIO) <= TOP_RATIO * TOP_RATIO_TOLERANCE
        report.line("outline", passed, f"{width:.2f} x {height:.2f} um, height/width {ratio:.3f} (target {TOP_RATIO} +- {100 * TOP_RATIO_TOLERANCE:.0f}%)")
    else:
        ratio = max(width, height) / min(width, height)
        report.line("outline", ratio <= RATIO_MAX[name], f"{width:.2f} x {height:.2f} um, ratio {ratio:.3f} (limit {RATIO_MAX[name]})")


def check_utilization(report, block, name):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
        cells += 0 if master.isBlock() else 1
    figure = 100.0 * used / core_area
    target = UTILIZATION[name]
    report.line("utilization", cells > 0 and abs(figure - target) <= UTILIZATION_TOLERANCE,
                f"{figure:.1f}% of {core_area:.0f} um2 with {cells} cells (target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f})")


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    box = box_um(block, bterm.getBBox())
    distances = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else "inside"


def check_pins(report, block, name, max_layer):
    rules = PIN_SIDES[name]
    wrong = []
    unplaced = []
    layers = set()
    top = layer_number(max_layer)
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_name = bterm.getName()
        if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            unplaced.append(pin_name)
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                layers.add(layer)
                if layer_number(layer) > top:
                    high.append(pin_name)
        expected = next(side for pattern, side in rules if fnmatch.fnmatchcase(pin_name, pattern))
        if pin_side(block, bterm) != expected:
            wrong.append(f"{pin_name} on {pin_side(block, bterm)}, not {expected}")
    count = len(block.getBTerms())
    report.line("pin sides", not wrong and not unplaced and count > 0,
                f"{count} pins, {len(wrong)} on a wrong side, {len(unplaced)} unplaced" + (f" (first: {(wrong + unplaced)[0]})" if wrong or unplaced else ""))
    report.line("pin layers", not high and bool(layers), f"{', '.join(sorted(layers)) or 'none'} (top routing layer {max_layer})")


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 99


def check_macros(report, block, name):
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
    report.line("macro orientation", count > 0 and not bad, f"{count} macros, {len(bad)} not placed R0/MY" + (f" (first: {bad[0]})" if bad else ""))


def check_channels(report, block):
    lanes = {inst.getName(): box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == "cde_lane"}
    store = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == "cde_node_store"]
    if len(lanes) != 4 or len(store) != 1:
        report.line("channels", False, f"found {len(lanes)} lanes and {len(store)} node stores")
        return lanes
    boxes = sorted(lanes.values(), key=lambda box: (box[1], box[0]))
    lower, upper = boxes[:2], boxes[2:]
    spines = [round(row[1][0] - row[0][2], 3) for row in (lower, upper)]
    south = round(min(box[1] for box in lower) - store[0][3], 3)
    widest = max(spines + [south])
    report.line("channels", widest <= CHANNEL_MAX and min(spines + [south]) >= 0,
                f"spine {spines[0]:.2f} and {spines[1]:.2f} um, south {south:.2f} um (limit {CHANNEL_MAX})")
    return lanes


def check_sensor(report, block, lanes, max_layer):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "droop_thermal_sensor"]
    if len(sensors) != 1 or len(lanes) != 4:
        report.line("sensor position", False, f"found {len(sensors)} sensors")
        return
    sensor = box_um(block, sensors[0].getBBox())
    center = ((sensor[0] + sensor[2]) / 2, (sensor[1] + sensor[3]) / 2)
    centroid = (sum((b[0] + b[2]) / 2 for b in lanes.values()) / 4, sum((b[1] + b[3]) / 2 for b in lanes.values()) / 4)
    distance = math.hypot(center[0] - centroid[0], center[1] - centroid[1])
    report.line("sensor position", distance <= SENSOR_DISTANCE, f"{distance:.2f} um from the lanes' centroid (limit {SENSOR_DISTANCE})")

    halo = [sensor[0] - SENSOR_HALO, sensor[1] - SENSOR_HALO, sensor[2] + SENSOR_HALO, sensor[3] + SENSOR_HALO]
    blocked = sum(overlap(box_um(block, b.getBBox()), halo) for b in block.getBlockages() if not b.isSoft())
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and overlap(box_um(block, inst.getBBox()), halo) > 0]
    halo_area = (halo[2] - halo[0]) * (halo[3] - halo[1])
    report.line("sensor placement keep-out", blocked >= halo_area - 1e-3 and not intruders,
                f"{100 * min(1.0, blocked / halo_area):.0f}% blocked, {len(intruders)} cells within {SENSOR_HALO:.0f} um")

    window = [sensor[0] - SENSOR_KEEPOUT, sensor[1] - SENSOR_KEEPOUT, sensor[2] + SENSOR_KEEPOUT, sensor[3] + SENSOR_KEEPOUT]
    window_area = (window[2] - window[0]) * (window[3] - window[1])
    open_layers = []
    for number in range(1, layer_number(max_layer) + 1):
        covered = sum(overlap(box_um(block, o.getBBox()), window) for o in block.getObstructions()
                      if o.getBBox().getTechLayer().getName() == f"M{number}")
        if covered < 0.9 * window_area:
            open_layers.append(f"M{number} {100 * covered / window_area:.0f}%")
    report.line("sensor routing keep-out", not open_layers, "every signal layer covered" if not open_layers else "open: " + ", ".join(open_layers))

    pins = {}
    for iterm in sensors[0].getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            pins.setdefault(iterm.getMTerm().getName(), []).append(box_um(block, iterm.getBBox()))
    strays = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not net:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                shape = box_um(block, sbox)
                if overlap(shape, window) <= 0:
                    continue
                # the sensor's own VSS route may cross the window to its pin
                layer = "via" if sbox.isVia() else sbox.getTechLayer().getName()
                own = net_name == "VSS" and (layer == "M8" or layer != "M9" and any(overlap(shape, pin) > 0 for pin in pins.get("VSS", [])))
                if not own:
                    strays.append(net_name)
    report.line("sensor power keep-out", not strays, f"{len(strays)} VDD/VSS shapes in the window" if strays else "no VDD shape, VSS only on its own route")


def is_flop(master):
    name = master.getName()
    return bool(re.match(r"(ASYNC_)?S?DFF|SDF|DFF", name)) and not name.startswith(("ICG", "DHL", "DLL"))


def check_scan(report, block, name):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report.line("scan flops", bool(flops) and not plain, f"{len(flops)} flip-flops, {len(plain)} without scan" + (f" (first: {plain[0]})" if plain else ""))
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
        report.line("scan chains", max(stitched) <= CHAIN_MAX and sum(stitched) == len(flops),
                    f"{len(stitched)} chains, longest {max(stitched)} flops, {sum(stitched)} of {len(flops)} on a chain (limit {CHAIN_MAX})")
    else:
        planned = math.ceil(len(flops) / max(1, len(chain_ports)))
        report.line("scan chains", bool(chain_ports) and planned <= CHAIN_MAX,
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
    report.line("routing layer", max_layer == MAX_LAYER[name], f"MAX_ROUTING_LAYER {max_layer or 'not set'} (expected {MAX_LAYER[name]})")
    check_outline(report, block, name)
    if name in UTILIZATION:
        check_utilization(report, block, name)
    check_pins(report, block, name, MAX_LAYER[name])
    check_macros(report, block, name)
    if name == "cde_top":
        lanes = check_channels(report, block)
        check_sensor(report, block, lanes, MAX_LAYER[name])
    check_scan(report, block, name)

    print(f"{name}: {report.failures} of the floorplan and scan targets missed")
    sys.exit(1 if report.failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL read: {type(error).__name__}: {error}")
    sys.exit(1)
