import argparse
import fnmatch
import json
import os
import re
import sys

from openroad import Design, Tech

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

PIN_DEPTH = 0.192
LANE_PIN_PITCH = 0.192
STORE_PIN_PITCH = 0.096
TOP_PIN_PITCH = 0.144
EDGE_CLEARANCE = 2.0
HOLD_STRIP = 4.0
SENSOR_HALO = 4.0
SENSOR_KEEPOUT = 2.0
ROW_HEIGHT = 0.27
ROW_HALO = 2.16
FLOP_PITCH = 1.728
# the fabric_in port buffer (BUFx4f), set at its pin's x
PORT_BUFFER_WIDTH = 0.432
PASS_ROW_STEP = 2
PORT_BUFFER_STRIP = 4.0
# the dispatcher's single-cycle loop: slot flags, their registered
# reductions, the lane turn, and the registers that the flags feed
DISPATCH_LOOP_FLOPS = ("u_dispatch.busy_q*", "u_dispatch.threads_idle*", "u_dispatch.two_free_q*",
                       "u_dispatch.any_lane_free_q*", "u_dispatch.thread_available*", "u_dispatch.lane_turn_q*",
                       "u_dispatch.disp_valid*", "u_dispatch.disp_thread*", "u_result.space*")
# the flops that meet the sensor's pins
SENSOR_FLOPS = ("u_sensor_if.sensor_cfg*", "u_sensor_if.sensor_en*", "u_sensor_if.temp_sample_q*",
                "u_sensor_if.tvalid_sample_q*", "u_droop.droop_q*")
# the counters' registers of the result port's transfers
RESULT_TRANSFER_FLOPS = ("u_counters.sent_q*", "u_counters.sent_collision_q*")
# the core reset synchronizer, the root of the static reset tree
RESET_SYNC_FLOPS = ("u_core_reset_sync.*",)
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# rows under a hard blockage would still get taps and end caps, which then fail the placement check
ROW_PROC = """proc remove_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $x) / $width}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $width
    }
    set east_x [expr {$x + (($x2 - $x + $width - 1) / $width) * $width}]
    set east [expr {$sites - ($east_x - $x) / $width}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $width
    }
  }
}
"""

# Flops are set column by column, a bus in bit order, in slots that miss the
# taps, and held FIRM so that global placement builds the logic around them.
# The pitch leaves room for the resizer to upsize any of them in place.
GRID_PROC = """proc place_grid {x0 y0 pitch rows names {row_step 1} {skip {}}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set height [$site getHeight]
  set core_x [[$block getCoreArea] xMin]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set slot 0
  set last_column -1
  foreach name $names {
    set inst [$block findInst $name]
    while {1} {
      set column [expr {$slot / $rows}]
      if {$column > [llength $names]} {
        error "place_grid: no free slot for $name"
      }
      if {$column != $last_column} {
        set column_x [expr {$core_x + (($x0 + $column * $pitch - $core_x) / $site_width) * $site_width}]
        set last_column $column
        # a column that meets a kept supply window is left empty
        set blocked 0
        foreach window $skip {
          if {$column_x < [lindex $window 1] && $column_x + $pitch > [lindex $window 0]} {
            set blocked 1
          }
        }
        if {$blocked} {
          set slot [expr {($column + 1) * $rows}]
          continue
        }
      }
      set y [expr {$y0 + ($slot % $rows) * $height * $row_step}]
      set x $column_x
      incr slot
      set free 0
      if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
          if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $pitch} {
            set free 1
            set orient [lindex $span 2]
          }
        }
      }
      if {$free && [dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {[lindex $span 0] < $x + $pitch && [lindex $span 1] > $x} {
            set free 0
          }
        }
      }
      if {$free} {
        break
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
"""


# Pins on free tracks: every track of the given layers between x1 and x2
# that no supply strap covers (with a spacing's margin), taken in x order.
FREE_TRACK_PROC = """proc free_tracks {layers x1 x2 avoid} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set tracks {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [$layer getWidth]
    # a strap is wide metal, which wants more than the minimum spacing
    set spacing [expr {max([$layer getSpacing], round(0.072 * [$block getDbUnitsPerMicron]))}]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
            lappend straps [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }
    set step [expr {[lsearch {M3} $layer_name] >= 0 ? 2 : 1}]
    set index 0
    foreach x [$grid getGridX] {
      if {$x < $x1 || $x > $x2} {
        continue
      }
      if {[incr index] % $step} {
        continue
      }
      set free 1
      foreach window $avoid {
        if {$x >= [lindex $window 0] && $x <= [lindex $window 1]} {
          set free 0
        }
      }
      foreach strap $straps {
        if {$x + $width / 2 + $spacing > [lindex $strap 0] && $x - $width / 2 - $spacing < [lindex $strap 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend tracks [list $x $layer_name $width]
      }
    }
  }
  return [lsort -integer -index 0 $tracks]
}

proc track_pin {name edge track} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {round(0.192 * $dbu)}]
  lassign $track x layer_name width
  if {$edge eq "N"} {
    set y [expr {[$die yMax] - $depth / 2}]
  } else {
    set y [expr {[$die yMin] + $depth / 2}]
  }
  place_pin -pin_name $name -layer $layer_name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -pin_size [list [expr {double($width) / $dbu}] [expr {double($depth) / $dbu}]]
}

proc free_track_pins {names edge layers x1 x2 {avoid {}}} {
  set tracks [free_tracks $layers $x1 $x2 $avoid]
  if {[llength $tracks] < [llength $names]} {
    error "free_track_pins: [llength $tracks] free tracks for [llength $names] pins on the $edge edge"
  }
  # spread evenly over the free tracks, so that pin order follows the flops below
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    track_pin [lindex $names $index] $edge [lindex $tracks [expr {$count > 1 ? round($index * ([llength $tracks] - 1.0) / ($count - 1)) : 0}]]
  }
}

# Each pin on the free track nearest the middle of its flop's column, so
# that its port buffer, set at the pin's x, and its span stand over the flop.
proc column_pins {pairs edge layers x1 x2 pitch {avoid {}}} {
  set block [ord::get_db_block]
  set tracks [free_tracks $layers $x1 $x2 $avoid]
  if {[llength $tracks] < [llength $pairs] / 2} {
    error "column_pins: [llength $tracks] free tracks for [expr {[llength $pairs] / 2}] pins on the $edge edge"
  }
  set used [dict create]
  foreach {name flop_name} $pairs {
    if {$flop_name eq ""} {
      set middle $x1
    } else {
      set flop [$block findInst $flop_name]
      if {$flop eq "NULL"} {
        error "column_pins: no flop $flop_name for $name"
      }
      set middle [expr {[lindex [$flop getLocation] 0] + $pitch / 2}]
    }
    set best ""
    foreach track $tracks {
      set x [lindex $track 0]
      if {[dict exists $used $x]} {
        continue
      }
      if {$best eq "" || abs($x - $middle) < abs([lindex $best 0] - $middle)} {
        set best $track
      }
    }
    dict set used [lindex $best 0] 1
    track_pin $name $edge $best
  }
}
"""


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Floorplan:
    def __init__(self, odb_path, plan):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(odb_path)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.plan = plan
        self.macro_lines = []
        self.pin_lines = []
        self.flop_lines = []
        self.tracks = self.read_tracks()
        self.ports = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            base, index = bus_key(bterm.getName())
            self.ports.setdefault(base, []).append((index, bterm.getName()))
        for base in self.ports:
            self.ports[base].sort()

    def read_tracks(self):
        tracks = {}
        for grid in self.block.getTrackGrids():
            layer = grid.getTechLayer().getName()
            xs = grid.getGridX()
            ys = grid.getGridY()
            tracks[layer] = {
                "x": (xs[0] / self.dbu, (xs[1] - xs[0]) / self.dbu) if len(xs) > 1 else None,
                "y": (ys[0] / self.dbu, (ys[1] - ys[0]) / self.dbu) if len(ys) > 1 else None,
            }
        if tracks:
            return tracks
        # a synthesized database has no tracks yet, so take the platform's own track script
        with open(os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")) as handle:
            for line in handle:
                match = re.match(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
                if match and match.group(1) not in tracks:
                    layer, xo, xp, yo, yp = match.groups()
                    tracks[layer] = {"x": (float(xo), float(xp)), "y": (float(yo), float(yp))}
        return tracks

    def snap(self, layer, axis, value):
        offset, pitch = self.tracks[layer][axis]
        steps = round((value - offset) / pitch)
        return round(offset + steps * pitch, 4)

    def names(self, *bases):
        found = []
        for base in bases:
            if base not in self.ports:
                sys.exit(f"place: port {base} not found in {self.block.getName()}")
            found += [name for _, name in self.ports[base]]
        return found

    def lane_fields(self, bases, lane, widths):
        found = []
        for base in bases:
            width = widths[base]
            found += [name for index, name in self.ports[base] if lane * width <= index < (lane + 1) * width]
        return found

    def site(self, value):
        core = self.plan["core"]
        return round(core[0] + round((value - core[0]) / 0.054) * 0.054, 4)

    def macros(self):
        return sorted((inst for inst in self.block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: natural(inst.getName()))

    def place(self, inst, x, y, orient):
        self.macro_lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")

    def blockage(self, box, soft=False):
        x1, y1, x2, y2 = (round(v * self.dbu) for v in box)
        self.macro_lines.append(f"set blockage [odb::dbBlockage_create $block {x1} {y1} {x2} {y2}]")
        if soft:
            self.macro_lines.append("$blockage setSoft")

    def remove_rows(self, box):
        x1, y1, x2, y2 = (round(v * self.dbu) for v in box)
        if not any(line.startswith("proc remove_rows") for line in self.macro_lines):
            self.macro_lines.insert(0, ROW_PROC)
        self.macro_lines.append(f"remove_rows {x1} {y1} {x2} {y2}")

    def obstruction(self, layer, box):
        x1, y1, x2, y2 = (round(v * self.dbu) for v in box)
        self.macro_lines.append(f"odb::dbObstruction_create $block [$tech findLayer {layer}] {x1} {y1} {x2} {y2}")

    def matching(self, pattern):
        found = sorted((inst for inst in self.block.getInsts() if fnmatch.fnmatchcase(inst.getName(), pattern)),
                       key=lambda inst: natural(inst.getName()))
        if not found:
            sys.exit(f"place: no instance matches {pattern}")
        return found

    def grid(self, insts, x, y, pitch, rows, row_step=1, skip=()):
        y = round(self.plan["core"][1] + round((y - self.plan["core"][1]) / ROW_HEIGHT) * ROW_HEIGHT, 4)
        names = " ".join("{" + inst.getName() + "}" for inst in insts)
        windows = " ".join(f"{{{round(a * self.dbu)} {round(b * self.dbu)}}}" for a, b in skip)
        self.flop_lines.append(f"place_grid {round(x * self.dbu)} {round(y * self.dbu)} {round(pitch * self.dbu)} {rows} {{{names}}} {row_step} {{{windows}}}")

    def pin_row(self, names, edge, layer, start, pitch, die):
        # place pins in a row along one edge, starting at `start` and stepping by `pitch`
        width, height = die[2], die[3]
        vertical = edge in ("N", "S")
        size = f"{{0.024 {PIN_DEPTH}}}" if vertical else f"{{{PIN_DEPTH} 0.024}}"
        if layer in ("M6", "M7"):
            size = f"{{0.032 {PIN_DEPTH}}}" if vertical else f"{{{PIN_DEPTH} 0.032}}"
        position = start
        span = width if vertical else height
        for name in names:
            if not EDGE_CLEARANCE / 2 <= position <= span - EDGE_CLEARANCE / 2:
                sys.exit(f"place: pin {name} at {position:.3f} lies outside the {edge} edge of {self.block.getName()}")
            if vertical:
                x = self.snap(layer, "x", position)
                y = 0.0 if edge == "S" else height
                location = (x, y + (PIN_DEPTH / 2 if edge == "S" else -PIN_DEPTH / 2))
            else:
                y = self.snap(layer, "y", position)
                x = 0.0 if edge == "W" else width
                location = (x + (PIN_DEPTH / 2 if edge == "W" else -PIN_DEPTH / 2), y)
            self.pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {size}")
            position += pitch
        return position

    def free_track_pins(self, names, edge, layers, x1, x2, avoid=()):
        if not any(line.startswith("proc free_tracks") for line in self.pin_lines):
            self.pin_lines.insert(0, FREE_TRACK_PROC)
        quoted = " ".join("{" + name + "}" for name in names)
        windows = " ".join(f"{{{round(a * self.dbu)} {round(b * self.dbu)}}}" for a, b in avoid)
        self.pin_lines.append(f"free_track_pins {{{quoted}}} {edge} {{{' '.join(layers)}}} {round(x1 * self.dbu)} {round(x2 * self.dbu)} {{{windows}}}")

    def column_pins(self, pairs, edge, layers, x1, x2, pitch, avoid=()):
        if not any(line.startswith("proc free_tracks") for line in self.pin_lines):
            self.pin_lines.insert(0, FREE_TRACK_PROC)
        quoted = " ".join("{" + name + "} {" + flop + "}" for name, flop in pairs)
        windows = " ".join(f"{{{round(a * self.dbu)} {round(b * self.dbu)}}}" for a, b in avoid)
        self.pin_lines.append(f"column_pins {{{quoted}}} {edge} {{{' '.join(layers)}}} {round(x1 * self.dbu)} {round(x2 * self.dbu)} "
                              f"{round(pitch * self.dbu)} {{{windows}}}")

    def pin_list(self, names, edge, layer, positions, die):
        if len(names) != len(positions):
            sys.exit("place: pin list and positions differ in length")
        for name, position in zip(names, positions):
            self.pin_row([name], edge, layer, position, 0.0, die)

    def write(self, out):
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "macro_place.tcl"), "w") as handle:
            handle.write("# generated by flow/floorplan/place.py\n")
            handle.write("set block [ord::get_db_block]\nset tech [[ord::get_db] getTech]\n\n")
            handle.write("\n".join(self.macro_lines) + "\n")
        with open(os.path.join(out, "flop_place.tcl"), "w") as handle:
            handle.write("# generated by flow/floorplan/place.py\n")
            if self.flop_lines:
                handle.write(GRID_PROC + "\n" + "\n".join(self.flop_lines) + "\n")
        with open(os.path.join(out, "pins.tcl"), "w") as handle:
            handle.write("# generated by flow/floorplan/place.py\n")
            handle.write("\n".join(self.pin_lines) + "\n")


def hold_strips(floor, macro_box, pins_east, core):
    # a soft blockage beside an SRAM's pin edge keeps global placement out, so hold buffers find room there
    x1, y1, x2, y2 = macro_box
    if pins_east:
        strip = [x2, y1, min(x2 + HOLD_STRIP, core[2]), y2]
    else:
        strip = [max(x1 - HOLD_STRIP, core[0]), y1, x1, y2]
    floor.blockage(strip, soft=True)


def pair_macros(floor, macros):
    # group the SRAMs of one bank by the address net they share, else by their hierarchy
    groups = {}
    for inst in macros:
        key = None
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("addr_in") and iterm.getNet():
                key = iterm.getNet().getName()
                break
        groups.setdefault(key, []).append(inst)
    if None in groups or any(len(group) != 2 for group in groups.values()):
        groups = {}
        for inst in macros:
            parts = re.split(r"[./]", inst.getName())
            groups.setdefault(".".join(parts[:-2]) or inst.getName(), []).append(inst)
    if any(len(group) != 2 for group in groups.values()):
        groups = {index: macros[2 * index:2 * index + 2] for index in range((len(macros) + 1) // 2)}
    pairs = sorted(groups.values(), key=lambda group: natural(group[0].getName()))
    return [sorted(pair, key=lambda inst: natural(inst.getName())) for pair in pairs]


def lane_pin_groups(floor):
    west = floor.names("scan_en", "scan_mode", "scan_in", "scan_out", "rst_n")
    west += floor.names("disp_valid", "disp_thread", "disp_tag", "disp_root", "disp_pose")
    west += floor.names("kill", "stall")
    west += floor.names("report_valid", "report_thread", "report_tag", "report_status", "test_count")
    clock = floor.names("core_clk")
    east = floor.names("req_valid", "req_node", "req_thread", "req_gen", "req_credit", "ret_valid", "ret_data")
    return west, clock, east


NODE_FIELDS = ["req_valid", "req_node", "req_thread", "req_gen", "req_credit", "ret_valid", "ret_data"]
NODE_WIDTHS = {"req_valid": 1, "req_node": 10, "req_thread": 3, "req_gen": 1, "req_credit": 1, "ret_valid": 1, "ret_data": 256}


def lane_node_x(offset, count):
    # node pins of a lane from its west edge (unmirrored), in port order
    return [offset + index * LANE_PIN_PITCH for index in range(count)]


def place_lane(floor):
    die = floor.plan["die"]
    core = floor.plan["core"]
    srams = [inst for inst in floor.macros() if inst.getMaster().getName() == "fakeram7_64x256"]
    stacks = [inst for inst in floor.macros() if inst.getMaster().getName() == "fakeram7_256x32"]
    if len(srams) != 2 or len(stacks) != 1:
        sys.exit(f"place: lane needs two fakeram7_64x256 and one fakeram7_256x32, found {len(srams)} and {len(stacks)}")
    store_w = srams[0].getMaster().getWidth() / floor.dbu
    store_h = srams[0].getMaster().getHeight() / floor.dbu
    stack_w = stacks[0].getMaster().getWidth() / floor.dbu
    stack_h = stacks[0].getMaster().getHeight() / floor.dbu

    # link-tree store back to back in the north west, stack flush with the north east corner
    channel = (core[2] - core[0] - 2 * store_w - stack_w) / 2
    x_west = floor.site(core[0] + channel)
    y_store = int((core[3] - store_h) / 0.048) * 0.048
    floor.place(srams[0], x_west, y_store, "R0")
    floor.place(srams[1], x_west + store_w, y_store, "MY")
    x_stack = core[2] - stack_w
    y_stack = int((core[3] - stack_h) / 0.048) * 0.048
    floor.place(stacks[0], x_stack, y_stack, "R0")
    hold_strips(floor, [x_west, y_store, x_west + store_w, y_store + store_h], False, core)
    hold_strips(floor, [x_west + store_w, y_store, x_west + 2 * store_w, y_store + store_h], True, core)
    hold_strips(floor, [x_stack, y_stack, x_stack + stack_w, y_stack + stack_h], False, core)

    # Node group on the south edge toward the spine (the west end here, since
    # lanes 0 and 2 are mirrored at the top), past the sensor's keep-out
    # beside lane 1. Clock and control on the west edge, the one that faces
    # the spine in every placement, from its south end, so that the four
    # lanes' control groups stand together on the spine's walls.
    control, clock, node = lane_pin_groups(floor)
    offset = floor.plan.get("node_pin_offset")
    if offset is None:
        sys.exit("place: the lane plan has no node pin offset")
    floor.pin_row(node, "S", "M5", offset, LANE_PIN_PITCH, die)
    control_start = floor.pin_row(clock, "W", "M4", EDGE_CLEARANCE, LANE_PIN_PITCH, die) + 4 * LANE_PIN_PITCH
    floor.pin_row(control, "W", "M4", control_start, LANE_PIN_PITCH, die)


def place_node_store(floor):
    die = floor.plan["die"]
    core = floor.plan["core"]
    macros = [inst for inst in floor.macros() if inst.getMaster().getName() == "fakeram_256x128"]
    if len(macros) != 8:
        sys.exit(f"place: node store needs eight fakeram_256x128, found {len(macros)}")
    width = macros[0].getMaster().getWidth() / floor.dbu
    height = macros[0].getMaster().getHeight() / floor.dbu

    # one bank a pair, back to back, pins facing the channels between pairs
    pairs = pair_macros(floor, macros)
    channel = (core[2] - core[0] - len(pairs) * 2 * width) / (len(pairs) + 1)
    y = round(-(-core[1] // 0.048) * 0.048, 4)
    for index, (west_macro, east_macro) in enumerate(pairs):
        x = floor.site(core[0] + channel + index * (2 * width + channel))
        floor.place(west_macro, x, y, "R0")
        floor.place(east_macro, x + width, y, "MY")
        hold_strips(floor, [x, y, x + width, y + height], False, core)
        hold_strips(floor, [x + width, y, x + 2 * width, y + height], True, core)

    # lane ports on the north edge under each lane's own pins, the lane behind it interleaved
    columns = floor.plan.get("lane_columns")
    offset = floor.plan.get("node_pin_offset")
    if not columns or offset is None:
        sys.exit("place: the node store plan has no lane columns (run outline.py with the lane's statistics)")
    lane_w = floor.plan["lane_die"][0]
    for side in ("west", "east"):
        column = columns[side]
        near, far = column["lanes"]
        count = len(floor.lane_fields(NODE_FIELDS, near, NODE_WIDTHS))
        xs = [lane_w - x if column["mirrored"] else x for x in lane_node_x(offset, count)]
        xs = [column["x"] + x for x in xs]
        floor.pin_list(floor.lane_fields(NODE_FIELDS, near, NODE_WIDTHS), "N", "M5", xs, die)
        floor.pin_list(floor.lane_fields(NODE_FIELDS, far, NODE_WIDTHS), "N", "M5", [x + STORE_PIN_PITCH for x in xs], die)

    # load, control and test from the top logic on the west
    west = floor.names("core_clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out")
    west += floor.names("load_valid", "load_busy", "inject", "ecc_corrected", "ecc_uncorrectable", "load_data")
    start = core[3] - EDGE_CLEARANCE - len(west) * STORE_PIN_PITCH
    if start < y + height + EDGE_CLEARANCE:
        sys.exit("place: node store west pins do not fit above the SRAM row")
    floor.pin_row(west, "W", "M4", start, STORE_PIN_PITCH, die)


def place_top(floor):
    die = floor.plan["die"]
    plan = floor.plan
    for name, block in plan["blocks"].items():
        inst = floor.block.findInst(name)
        if not inst:
            sys.exit(f"place: block {name} not found")
        floor.place(inst, block["origin"][0], block["origin"][1], block["orient"])

    sensors = [inst for inst in floor.block.getInsts() if inst.getMaster().getName() == "droop_thermal_sensor"]
    if len(sensors) != 1:
        sys.exit("place: the top needs exactly one droop_thermal_sensor")
    sensor = sensors[0]
    sx, sy = plan["sensor"]["origin"]
    sw = sensor.getMaster().getWidth() / floor.dbu
    sh = sensor.getMaster().getHeight() / floor.dbu
    floor.place(sensor, sx, sy, "R0")

    # sensor keep-outs
    halo = [sx - SENSOR_HALO, sy - SENSOR_HALO, sx + sw + SENSOR_HALO, sy + sh + SENSOR_HALO]
    floor.blockage(halo)
    floor.remove_rows(halo)
    pin_depth = 0.0
    pin_layers = set()
    for mterm in sensor.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                pin_depth = max(pin_depth, box.xMax() / floor.dbu)
                pin_layers.add(box.getTechLayer().getName())
    window = [sx - SENSOR_KEEPOUT, sy - SENSOR_KEEPOUT, sx + sw + SENSOR_KEEPOUT, sy + sh + SENSOR_KEEPOUT]
    for layer in ROUTING_LAYERS:
        if layer in pin_layers:
            # leave the pin layer open west of the pins so that only the sensor's own routes enter
            floor.obstruction(layer, [sx + pin_depth, window[1], window[2], window[3]])
            floor.obstruction(layer, [window[0], window[1], sx + pin_depth, sy])
            floor.obstruction(layer, [window[0], sy + sh, sx + pin_depth, window[3]])
        elif layer not in ("M8", "M9"):
            floor.obstruction(layer, window)

    # The flops on the sensor's pins stand beside them, west of its
    # placement halo. Left to global placement, they went with the
    # registers that read them to the top logic, 300 um away, and TEMP[7]
    # drove 95.5 fF against the sensor's 8 fF limit (run w of the tenth pass).
    near = []
    for pattern in SENSOR_FLOPS:
        near += [inst for inst in floor.matching(pattern) if inst not in near]
    # one column, since the spine junction west of the halo is narrow
    floor.grid(near, floor.site(sx - SENSOR_HALO - FLOP_PITCH - 0.216), sy, FLOP_PITCH, len(near) + 2)

    # The plain channels and the north strip carry wires, repeaters and the
    # stage flops. Soft blockages keep global placement from spreading the
    # dispatcher into them, where its own nets took the south channel's
    # tracks; repair and legalization still place cells there.
    for region in ("south_channel", "spine_lower", "spine_upper", "north_strip"):
        floor.blockage(plan["regions"][region], soft=True)
    # The center channel west of the spine junction carries the lane
    # control fan-out, the node crossings to lane 0 and their anchors; with
    # the dispatcher and the exit combine spread into it, its M4 ran over.
    # The junction itself and the channel east of it stay open to placement.
    center = plan["regions"]["center_channel"]
    floor.blockage([center[0], center[1], plan["regions"]["spine_upper"][0] - 20.0, center[3]], soft=True)

    # west: job nearest the lanes, then control, clocks and resets, tree load, test
    logic = plan["regions"]["top_logic"]
    west = floor.names("job_valid", "job_ready", "job_data")
    west += floor.names("s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready", "s_axi_wdata",
                        "s_axi_wstrb", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp", "s_axi_arvalid", "s_axi_arready",
                        "s_axi_araddr", "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp")
    west += floor.names("core_clk", "axi_clk_en", "core_rst_n", "axi_rst_n")
    west += floor.names("tree_valid", "tree_ready", "tree_data")
    west += floor.names("scan_en", "scan_mode", "scan_in", "scan_out")
    top = plan["regions"]["south_channel"][3]
    start = top - EDGE_CLEARANCE - len(west) * TOP_PIN_PITCH
    if start < logic[1]:
        sys.exit("place: west pins do not fit beside the top logic")
    floor.pin_row(list(reversed(west)), "W", "M4", start, TOP_PIN_PITCH, die)

    # east: result beside the east logic region
    south = plan["regions"]["south_channel"]
    east_logic = plan["regions"]["east_logic"]
    east = floor.names("result_valid", "result_ready", "result_data")
    result_y = (east_logic[1] + east_logic[3]) / 2
    floor.pin_row(east, "E", "M4", result_y - len(east) * TOP_PIN_PITCH / 2, TOP_PIN_PITCH, die)

    # Pass-through band (the plan's pass_band): M7 over the outer part of
    # lanes 1 and 3, east of their node pins and of the node store, where no
    # other top wire runs over a partition. The pins take only tracks that no
    # supply strap covers (found when they are placed, after the grid is
    # built). fabric_in enters from the north strip, where its port buffers
    # stand; fabric_out leaves over the east logic region, whose bottom rows
    # hold its port buffers.
    band = plan["pass_band"]
    if band[0] < window[2] or band[1] - band[0] < 20.0:
        sys.exit(f"place: the pass-through band {band} is too narrow or meets the sensor's keep-out")
    # fabric_in comes in on M5, so that M7 in the north strip is left to the
    # spans that climb from the port buffers: with the pins on M7 too, the
    # strip's M7 between the strap pairs held about six wires a gcell
    # column against seven tracks, and 124 of the 552 spans went east along
    # the strip on M6 and down the east column on M5 instead (run s).
    in_band = plan["fabric_in_band"]
    # No pin over a kept supply pair in the band (the plan's band_straps),
    # nor so close west of one that its port buffer, set at the pin's x,
    # would stand under it.
    straps = plan.get("band_straps", [])
    # nor over or beside a strip stub (the pairs between, kept over the strip)
    avoid = [(a - PORT_BUFFER_WIDTH, b) for a, b in straps + plan.get("strip_straps", [])]
    # Each fabric_in pin stands over its stage 1 flop's column (placed
    # below, before the pins): spread evenly over the band, the pins drifted
    # up to 4 um from their columns, and 86 to 123 of the spans went round
    # through the strip and the east column off M7 (runs t and v).
    stage1_flops = {}
    for inst in floor.matching("u_pass_stage1.*"):
        match = re.search(r"\[(\d+)\\?\]", inst.getName())
        if match:
            stage1_flops[int(match.group(1))] = inst.getName()
    pairs = [("fabric_clk", "")]
    for name in floor.names("fabric_in"):
        bit = int(re.search(r"\[(\d+)\\?\]", name).group(1))
        if bit not in stage1_flops:
            sys.exit(f"place: no stage 1 flop for {name}")
        pairs.append((name, stage1_flops[bit]))
    floor.column_pins(pairs, "N", ["M5"], in_band[0], in_band[1], FLOP_PITCH, avoid)
    out_band = plan["fabric_out_band"]
    floor.free_track_pins(floor.names("fabric_out"), "S", ["M7"], out_band[0], out_band[1])

    # Each stage a block of flops in bit order across the band, held in
    # place: stage 1 in the center channel under lane 1, stage 2 in the south
    # channel under lane 3, so that each stage-to-stage wire is one lane's
    # height of M7.
    stage1 = floor.matching("u_pass_stage1.*")
    stage2 = floor.matching("u_pass_stage2.*")
    x = floor.site(band[0])
    # Columns that meet a kept supply pair stay empty. The grid starts so
    # that each pair (1.668 um with its clearance, 17.28 um apart, ten
    # columns) falls within one column.
    if straps:
        start = floor.site(straps[0][0] - 0.027)
        x = round(start - ((start - band[0]) // FLOP_PITCH) * FLOP_PITCH, 4)
    skip = straps
    columns = sum(1 for c in range(int((band[1] - band[0]) // FLOP_PITCH))
                  if not any(x + c * FLOP_PITCH < b and x + (c + 1) * FLOP_PITCH > a for a, b in skip))
    # The flops stand in every other row: packed in adjacent rows, each
    # stage block held 552 flops, their inverters and 1,104 via stacks to
    # M7 in about 4 um, and global routing took a hundred spans round
    # through the channels on M4 and M5 for want of a way up.
    step = PASS_ROW_STEP
    for stage, region in ((stage1, "center_channel"), (stage2, "south_channel")):
        box = plan["regions"][region]
        # one spare row, so that taps in the rows never push a flop past the band
        rows = -(-len(stage) // columns) + 1
        height = box[3] - box[1]
        span = ((rows - 1) * step + 1) * ROW_HEIGHT
        margin = max(ROW_HEIGHT, (height - span) / 2)
        if span + 2 * ROW_HEIGHT > height:
            sys.exit(f"place: {len(stage)} pass-through flops do not fit in the {region} band")
        floor.grid(stage, x, box[1] + margin, FLOP_PITCH, rows, row_step=step, skip=skip)

    # Result registers beside the east pins, with a strip for the port
    # buffers. The west stage of the result word sits at the top logic's
    # north east corner, so the word crosses the south channel register to
    # register.
    result = floor.matching("u_result.*")
    west_stage = [inst for inst in result if "_west_q" in inst.getName()]
    # the space flag belongs to the dispatch loop (below): the dispatcher's
    # push reads it and feeds it back in the same cycle, so beside the port
    # the loop crossed the die twice (setup -166.7 ps in run v of the tenth pass)
    east_stage = [inst for inst in result if inst not in west_stage and not inst.getName().startswith("u_result.space")]
    result_rows = 16
    core = plan["core"]
    width = ((len(east_stage) + result_rows - 1) // result_rows) * FLOP_PITCH
    floor.grid(east_stage, floor.site(core[2] - PORT_BUFFER_STRIP - width), result_y - result_rows * ROW_HEIGHT / 2, FLOP_PITCH, result_rows)
    width = ((len(west_stage) + result_rows - 1) // result_rows) * FLOP_PITCH
    west_x = floor.site(logic[2] - ROW_HALO - width)
    west_y = logic[3] - ROW_HALO - (result_rows + 1) * ROW_HEIGHT
    floor.grid(west_stage, west_x, west_y, FLOP_PITCH, result_rows)

    # The dispatch loop's flops beside the head logic, at the top logic's
    # north east corner: the slot flags, their registered reductions, the
    # lane turn, the dispatch valid and thread registers and the result
    # port's space flag. Left to global
    # placement, the 32 flags went to the spine junction beside the lanes'
    # report registers, about 400 um from the head logic, and the dispatch
    # decision crossed the die to them and their reductions came back in the
    # same cycle (runs f to o of the seventh pass). Here the loop stays in
    # the top logic, and what crosses is registered on both sides: the
    # reports from the exit combine, and the dispatch registers to the lanes.
    loop = []
    for pattern in DISPATCH_LOOP_FLOPS:
        loop += [inst for inst in floor.matching(pattern) if inst not in loop]
    loop_rows = 16
    width = ((len(loop) + loop_rows - 1) // loop_rows) * FLOP_PITCH
    floor.grid(loop, floor.site(west_x - ROW_HALO - width), west_y, FLOP_PITCH, loop_rows)

    # The core reset synchronizer at the junction of the south channel and
    # the lower spine, between the west and east logic. Beside its pin at
    # the west edge, the reset tree's branch to the 46 loads of the east
    # logic crossed the node store in one 211 um wire with no site for a
    # repeater, and that wire alone took 332 ps: 15 reset paths missed setup
    # at SS, the worst -175.8 ps to a counter in the west whose gate stood in
    # the east, and 13 east ones by up to 45.8 ps (run x's second ECO round,
    # eleventh pass). From the junction, the branches to both sides run
    # along the south channel, where repair can repeat them; the other west
    # reset paths had at least 200 ps to spare (13 of 648 under 250 ps) for
    # their branch of about 210 um from the junction.
    sync = []
    for pattern in RESET_SYNC_FLOPS:
        sync += [inst for inst in floor.matching(pattern) if inst not in sync]
    if not sync:
        sys.exit("place: no core reset synchronizer flops")
    # The test mode multiplexer after the synchronizer is the reset tree's
    # root. Left to global placement it went to the west logic's south west
    # corner beside the reset and scan_mode pins, and the tree's branch to
    # the east logic crossed the node store from there: the result transfer
    # gate in the east took the reset at 1.33 ns at SS on placement
    # estimates, later than result_ready (run aa, twelfth pass, stopped at
    # detailed routing). It stands with the synchronizer, so that the tree
    # leaves the junction both ways.
    for flop in [inst for inst in sync if inst.getName().startswith("u_core_reset_sync.stage2_q")]:
        for iterm in flop.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            for sink in net.getITerms():
                cell = sink.getInst()
                if sink.isInputSignal() and cell not in sync and cell.getMaster().getName().startswith("AO21"):
                    sync.append(cell)
    if not any(inst.getMaster().getName().startswith("AO21") for inst in sync):
        sys.exit("place: no reset multiplexer after u_core_reset_sync.stage2_q")
    spine = plan["regions"]["spine_lower"]
    floor.grid(sync, floor.site((spine[0] + spine[2]) / 2 - FLOP_PITCH / 2), south[1] + ROW_HALO, FLOP_PITCH, len(sync))

    # The counters register each result transfer (result_valid and
    # result_ready, with the collision bit), so that result_ready, which
    # arrives 400 ps into the cycle at the east pins, stops at a flop before
    # the counters' adders in the west logic. One half or the other must
    # cover the way from the port to the adders:
    # * left to global placement, the flops went to the counters while their
    #   gates stayed by the port, and the late ready crossed the node store
    #   (setup -355.6 ps at the clock tree stage of run y, eleventh pass);
    # * beside the port, the flops' own path crossed: 368 ps of wire over
    #   the node store, where no repeater can stand, before the counters'
    #   ripple of eight OR gates (436 ps): setup -197.0 ps at SS (run z's
    #   first ECO round);
    # * over the west logic's north east corner, the ready crossed again,
    #   with the reset, whose tree reached the transfer gate across the node
    #   store too: -109.9 ps after the clock tree stage's repair, on
    #   placement estimates that read such a crossing at about a third of
    #   its extracted delay (run aa, twelfth pass, stopped in routing).
    # From run z's extracted paths the ready half has about 460 ps for its
    # wire (600 ps after the input delay, less the input buffer, the gate
    # and setup) and the adder half about 280 ps. The flops stand in the
    # south channel midway between the junction and the west logic, so that
    # each half takes part of the way along the channel, where repair can
    # repeat the wire, and the reset reaches the gate from the junction.
    transfer = []
    for pattern in RESULT_TRANSFER_FLOPS:
        transfer += [inst for inst in floor.matching(pattern) if inst not in transfer]
    if len(transfer) != 2:
        sys.exit(f"place: {len(transfer)} result transfer flops, expected 2")
    floor.grid(transfer, floor.site((logic[2] + spine[0]) / 2), south[1] + ROW_HALO, FLOP_PITCH, len(transfer))


def main():
    parser = argparse.ArgumentParser(description="macro, blockage and pin placement by query")
    parser.add_argument("level", choices=("cde_lane", "cde_node_store", "cde_top"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.plan) as handle:
        plan = json.load(handle)
    floor = Floorplan(args.odb, plan)
    {"cde_lane": place_lane, "cde_node_store": place_node_store, "cde_top": place_top}[args.level](floor)
    floor.write(args.out)
    print(f"place: {args.level}: {len(floor.macro_lines)} floorplan commands, {len(floor.pin_lines)} pins")


main()
