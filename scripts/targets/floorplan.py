import fnmatch
import math

# the clock tree and repair add cells after placement, so utilization is held
# within 3 points of its target. The top's outline is built from the
# partitions' own sizes on the placement grid, and its ratio within 2% of 1.6.
UTILIZATION = {"cde_lane": 52.0, "cde_node_store": 50.0}
UTILIZATION_TOLERANCE = 3.0
RATIO_MAX = {"cde_lane": 2.0, "cde_node_store": 1.5}
TOP_RATIO = 1.6
TOP_RATIO_TOLERANCE = 0.02
CHANNEL_MAX = 12.0

SENSOR_MASTER = "droop_thermal_sensor"
SENSOR_SIZE = (24.0, 16.0)
SENSOR_DISTANCE = 30.0
SENSOR_HALO = 4.0
SENSOR_KEEPOUT = 2.0
DIGITAL_SUPPLIES = ("VDD", "VSS")

PIN_SIDES = {
    "cde_lane": [("req_*", "S"), ("ret_*", "S"), ("*", "W")],
    "cde_node_store": [("req_*", "N"), ("ret_*", "N"), ("*", "W")],
    "cde_top": [("job_*", "W"), ("tree_*", "W"), ("s_axi_*", "W"), ("core_clk", "W"), ("axi_clk_en", "W"),
                ("core_rst_n", "W"), ("axi_rst_n", "W"), ("scan_*", "W"), ("result_*", "E"),
                ("fabric_in*", "N"), ("fabric_clk", "N"), ("fabric_out*", "S")],
}


class Report:
    def __init__(self, prefix=""):
        self.prefix = prefix
        self.items = 0
        self.failures = 0

    def line(self, name, passed, figure):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {self.prefix}{name}: {figure}", flush=True)


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_outline(report, block, name):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    if name == "cde_top":
        corners = {(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()}
        rectangle = len(corners) == 4
        ratio = height / width
        passed = rectangle and height > width and abs(ratio - TOP_RATIO) <= TOP_RATIO * TOP_RATIO_TOLERANCE
        shape = "rectangle" if rectangle else f"polygon of {len(corners)} corners"
        report.line("outline", passed, f"{shape} {width:.2f} x {height:.2f} um, height/width {ratio:.3f} "
                    f"(target {TOP_RATIO} +- {100 * TOP_RATIO_TOLERANCE:.0f}%, taller than wide)")
    else:
        ratio = max(width, height) / min(width, height)
        report.line("outline", ratio <= RATIO_MAX[name], f"{width:.2f} x {height:.2f} um, ratio {ratio:.3f} (limit {RATIO_MAX[name]})")


def is_fill(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP"))


def check_utilization(report, block, name):
    core = box_um(block, block.getCoreArea())
    used = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
        cells += 0 if master.isBlock() else 1
    target = UTILIZATION[name]
    if area(core) <= 0:
        report.line("utilization", False, "the database has no rows, so no core area")
        return
    figure = 100.0 * used / area(core)
    report.line("utilization", cells > 0 and abs(figure - target) <= UTILIZATION_TOLERANCE,
                f"{figure:.1f}% of {area(core):.0f} um2 with {plural(cells, 'cell')}, taps and macros included "
                f"(target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f})")


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    box = box_um(block, bterm.getBBox())
    distances = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else "inside"


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_pin_sides(report, block, name):
    wrong = []
    unplaced = []
    count = 0
    for bterm in signal_bterms(block):
        count += 1
        pin_name = bterm.getName()
        if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            unplaced.append(pin_name)
            continue
        expected = next((side for pattern, side in PIN_SIDES[name] if fnmatch.fnmatchcase(pin_name, pattern)), None)
        side = pin_side(block, bterm)
        if side != expected:
            wrong.append(f"{pin_name} on {side}, not {expected or 'any side named'}")
    first = (wrong + unplaced)[:1]
    report.line("pin_sides", not wrong and not unplaced and count > 0,
                f"{plural(count, 'pin')}, {len(wrong)} on a wrong side, {len(unplaced)} unplaced" + (f" (first: {first[0]})" if first else ""))


def partition_boxes(block, master):
    return {inst.getName(): box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == master}


def check_channels(report, block):
    lanes = partition_boxes(block, "cde_lane")
    store = list(partition_boxes(block, "cde_node_store").values())
    if len(lanes) != 4 or len(store) != 1:
        report.line("channels", False, f"found {len(lanes)} lanes and {len(store)} node stores, expected 4 and 1")
        return lanes
    boxes = sorted(lanes.values(), key=lambda box: (box[1], box[0]))
    rows = [sorted(boxes[:2]), sorted(boxes[2:])]
    spines = [row[1][0] - row[0][2] for row in rows]
    south = min(box[1] for box in rows[0]) - store[0][3]
    widths = spines + [south]
    report.line("channels", max(widths) <= CHANNEL_MAX and min(widths) >= 0,
                f"spine {spines[0]:.2f} um (lower) and {spines[1]:.2f} um (upper), south {south:.2f} um (limit {CHANNEL_MAX})")
    return lanes


def find_sensor(report, block):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == SENSOR_MASTER]
    if len(sensors) != 1:
        report.line("sensor_position", False, f"found {len(sensors)} instances of {SENSOR_MASTER}, expected 1")
        return None
    return sensors[0]


def check_sensor_position(report, block, sensor, lanes):
    box = box_um(block, sensor.getBBox())
    size = (box[2] - box[0], box[3] - box[1])
    if len(lanes) != 4:
        report.line("sensor_position", False, f"no centroid, found {len(lanes)} lanes")
        return
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    centroid = (sum((b[0] + b[2]) / 2 for b in lanes.values()) / 4, sum((b[1] + b[3]) / 2 for b in lanes.values()) / 4)
    distance = math.hypot(center[0] - centroid[0], center[1] - centroid[1])
    sized = all(abs(a - b) < 1e-3 for a, b in zip(size, SENSOR_SIZE))
    report.line("sensor_position", sensor.isPlaced() and sized and distance <= SENSOR_DISTANCE,
                f"{sensor.getName()} {size[0]:.2f} x {size[1]:.2f} um, center ({center[0]:.2f}, {center[1]:.2f}) "
                f"{distance:.2f} um from the lanes' centroid ({centroid[0]:.2f}, {centroid[1]:.2f}) (limit {SENSOR_DISTANCE})")


def content(block, inst, layers=("M1",)):
    # a partition's cells and wires lie under its abstract's obstructions, so
    # those stand for it. Other masters and orientations count whole.
    master = inst.getMaster()
    obstructions = [box for box in master.getObstructions() if box.getTechLayer() and box.getTechLayer().getName() in layers]
    if not master.isBlock() or inst.getOrient() != "R0" or not obstructions:
        return [box_um(block, inst.getBBox())]
    x, y = inst.getLocation()
    return [[microns(block, v) for v in (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)] for box in obstructions]


def check_sensor_cells(report, block, sensor):
    halo = grow(box_um(block, sensor.getBBox()), SENSOR_HALO)
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst != sensor and inst.isPlaced() and any(overlap(box, halo) > 0 for box in content(block, inst))]
    report.line("sensor_cells", not intruders,
                f"{plural(len(intruders), 'instance')} within {SENSOR_HALO:.0f} um of the sensor" + (f" (first: {intruders[0]})" if intruders else ""))


def sensor_pins(block, sensor, sig_types):
    pins = {}
    for iterm in sensor.getITerms():
        if iterm.getSigType() not in sig_types:
            continue
        net = iterm.getNet()
        for layer, rect in iterm.getGeometries():
            pins.setdefault(net.getName() if net else None, []).append((layer.getName(), box_um(block, rect)))
    return pins


def special_shapes(block, net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                label = via.getName()
            else:
                layers = {sbox.getTechLayer().getName()}
                label = sbox.getTechLayer().getName()
            yield label, layers, box_um(block, sbox)


def check_sensor_power(report, block, sensor):
    # a VSS shape in the window is the sensor's own route only if it reaches
    # the VSS pin through other window shapes and crosses no whole window, so
    # a grid strap left over the sensor never counts as its route
    window = grow(box_um(block, sensor.getBBox()), SENSOR_KEEPOUT)
    ground_pins = sensor_pins(block, sensor, ("GROUND",)).get("VSS", [])
    strays = []
    candidates = []
    for net_name in DIGITAL_SUPPLIES:
        net = block.findNet(net_name)
        if not net:
            continue
        for label, layers, shape in special_shapes(block, net):
            if overlap(shape, window) <= 0:
                continue
            spans = shape[0] <= window[0] and shape[2] >= window[2] or shape[1] <= window[1] and shape[3] >= window[3]
            if net_name == "VSS" and not spans:
                candidates.append((label, layers, shape))
            else:
                strays.append(f"{net_name} {label} at ({shape[0]:.2f}, {shape[1]:.2f})")

    reached = [c for c in candidates if any(layer in c[1] and touches(c[2], pin) for layer, pin in ground_pins)]
    frontier = list(reached)
    while frontier:
        current = frontier.pop()
        for other in candidates:
            if other not in reached and current[1] & other[1] and touches(current[2], other[2]):
                reached.append(other)
                frontier.append(other)
    strays += [f"VSS {label} at ({shape[0]:.2f}, {shape[1]:.2f})" for label, layers, shape in candidates
               if (label, layers, shape) not in reached]
    if not ground_pins:
        strays.append("no VSS pin on the sensor")
    report.line("sensor_power", not strays,
                f"{plural(len(strays), 'VDD or VSS shape')} within {SENSOR_KEEPOUT:.0f} um of the sensor off its own VSS route, "
                f"{len(reached)} on that route" + (f" (first: {strays[0]})" if strays else ""))
