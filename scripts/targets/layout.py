import argparse
import os
import sys

import odb
from openroad import Design, Tech

from floorplan import (DIGITAL_SUPPLIES, SENSOR_KEEPOUT, UTILIZATION, Report, box_um, check_channels, check_outline,
                       check_pin_sides, check_sensor_cells, check_sensor_position, check_sensor_power, check_utilization,
                       content, find_sensor, grow, overlap, plural, sensor_pins, special_shapes)

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LEVELS = ("cde_lane", "cde_node_store", "cde_top")
ROUTING_LAYERS = tuple(f"M{number}" for number in range(1, 10))
# a via landing on a sensor pin may stand out of the pin shape by its enclosure
PIN_LANDING = 0.2


def load(args):
    tech = Tech()
    design = Design(tech)
    if args.odb:
        design.readDb(args.odb)
    else:
        for lef in [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
                    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")] + args.lef:
            tech.readLef(lef)
        design.readDef(args.def_file)
    return tech, design


def wire_shapes(block, wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via.getName(), box_um(block, shape)
            else:
                yield shape.getTechLayer().getName(), box_um(block, shape)


def patches(block, wire):
    # the path iterator leaves out RECT patches and the decoder gives no
    # deltas for them, so these are read from the wire's own opcode words
    # (RECT is opcode 14 under mask 0x1f in OpenDB) and both counts must agree
    words = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            if found >= len(words) or point is None:
                raise RuntimeError(f"cannot place patch {found} of net {wire.getNet().getName()}")
            x1, y1, x2, y2 = (wire.getData(words[found] + offset) for offset in range(4))
            found += 1
            corners = (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
            yield decoder.getLayer().getName(), [value / block.getDbUnitsPerMicron() for value in corners]
    if found != len(words):
        raise RuntimeError(f"net {wire.getNet().getName()} has {len(words)} patch words but {found} patches")


def check_sensor_signal(report, block, sensor):
    # the sensor's own nets may cross the window to reach its west pins, but
    # over the sensor itself only onto the pin shapes
    body = box_um(block, sensor.getBBox())
    window = grow(body, SENSOR_KEEPOUT)
    own = {name: [grow(box, PIN_LANDING) for _, box in boxes] for name, boxes in sensor_pins(block, sensor, ("SIGNAL", "CLOCK")).items() if name}
    strays = []
    routed = 0
    shapes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in DIGITAL_SUPPLIES:
            continue
        found = []
        if net.getWire():
            routed += 1
            found += list(wire_shapes(block, net.getWire()))
            found += list(patches(block, net.getWire()))
        found += [(label, shape) for label, _, shape in special_shapes(block, net)]
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                found += [(box.getTechLayer().getName(), box_um(block, box)) for box in bpin.getBoxes()]
        for label, shape in found:
            shapes += 1
            if overlap(shape, window) <= 0:
                continue
            if net.getName() in own:
                inside = [max(shape[0], body[0]), max(shape[1], body[1]), min(shape[2], body[2]), min(shape[3], body[3])]
                if overlap(shape, body) <= 0 or any(pin[0] <= inside[0] and pin[1] <= inside[1] and inside[2] <= pin[2]
                                                    and inside[3] <= pin[3] for pin in own[net.getName()]):
                    continue
            strays.append(f"{net.getName()} {label} at ({shape[0]:.2f}, {shape[1]:.2f})")
    for inst in block.getInsts():
        if inst != sensor and inst.getMaster().isBlock():
            for shape in content(block, inst, ROUTING_LAYERS):
                shapes += 1
                if overlap(shape, window) > 0:
                    strays.append(f"{inst.getName()} obstruction at ({shape[0]:.2f}, {shape[1]:.2f})")
    report.line("sensor_signal", routed > 0 and not strays,
                f"{plural(len(strays), 'signal shape')} within {SENSOR_KEEPOUT:.0f} um of the sensor off its own pin routes, "
                f"{plural(routed, 'routed net')} and {plural(shapes, 'shape')} read" + (f" (first: {strays[0]})" if strays else "")
                + ("" if routed else ", the database has no routed net"))


def main():
    parser = argparse.ArgumentParser(description="hold a level's final database to the floorplan targets")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    for path in filter(None, [args.odb, args.def_file] + args.lef):
        if not os.path.exists(path):
            print(f"FAIL read: {path} does not exist")
            sys.exit(1)
    # the block lives only as long as its design
    tech, design = load(args)
    block = design.getBlock()
    if block is None or block.getName() not in LEVELS:
        print(f"FAIL read: no block of {', '.join(LEVELS)} in {args.odb or args.def_file}")
        sys.exit(1)
    name = block.getName()
    report = Report(f"{name}/")

    check_outline(report, block, name)
    if name in UTILIZATION:
        check_utilization(report, block, name)
    check_pin_sides(report, block, name)
    if name == "cde_top":
        lanes = check_channels(report, block)
        sensor = find_sensor(report, block)
        if sensor:
            check_sensor_position(report, block, sensor, lanes)
            check_sensor_cells(report, block, sensor)
            check_sensor_signal(report, block, sensor)
            check_sensor_power(report, block, sensor)

    print(f"{name}: {report.failures} of {report.items} layout targets missed")
    sys.exit(1 if report.failures or not report.items else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL read: {type(error).__name__}: {error}")
    sys.exit(1)
