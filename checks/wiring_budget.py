#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import CheckError, parse_settings, settings_list  # noqa: E402

# Repeaters per um of net span, from run vlsu_10: 27,195 repeaters in its
# tree stage's layout over the nets' half-perimeters as this script places
# their pins. The via stack allowance scales with it.
REPEATER_SPACING = 55.8

# Channel groups, in the order in which they take a region's room. Each names
# its regions in fill order and where it starts: "centre", or "ports PATTERN"
# for the middle of those ports along the region. Registers that the
# placement script keeps in regions are taken before these.
CHANNEL_GROUPS = [
    ("u_load_crossbar.*", ["middle channel"], "centre"),
    ("u_store_crossbar.*", ["middle channel"], "centre"),
    ("u_writeback.arrived*", ["back channel west"], "centre"),
    ("u_dma_port.fill_data*", ["back channel east"], "centre"),
    ("u_store_intake.*", ["west strip"], "ports rf_st_*"),
    ("u_writeback.*", ["west strip"], "ports rf_ld_*"),
    ("u_dma_port.*", ["east strip"], "ports dma_*"),
    ("u_sequencer.*", ["south strip"], "centre"),
    ("u_register_block.*", ["south strip"], "ports reg_*"),
    ("u_register_file.*", ["south strip"], "ports reg_*"),
    ("u_sensor_interface.*", ["south strip"], "ports reg_*"),
    ("u_core_reset.*", ["south strip"], "ports rst_n"),
    ("u_port_reset.*", ["south strip"], "ports rst_reg_n"),
    ("bank_reset_n*", ["middle channel"], "centre"),
]

PULL_FANOUT = 16
RELAXATION_ROUNDS = 30

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE")


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


# lef

def parse_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            layer = {}
            for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
                found = re.search(rf"^\s*{key}\s+(\S+)", body, re.M)
                if found:
                    layer[key.lower()] = found.group(1) if key == "DIRECTION" else float(found.group(1))
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+\s+(.*?);", body, re.S)
            layer["spacing_table"] = [(float(width), float(value)) for width, value in
                                      re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))] if table else []
            end_to_end = re.search(r"ENDTOEND\s+([\d.]+)", body)
            layer["end_to_end"] = float(end_to_end.group(1)) if end_to_end else layer.get("spacing", 0.0)
            layers[name] = layer
        for match in re.finditer(r"^VIA\s+(\S+)\s+DEFAULT\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M | re.I):
            name, body = match.groups()
            shapes = {}
            for layer_name, rects in re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", body):
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                    shapes.setdefault(layer_name, []).append(tuple(float(value) for value in rect))
            vias[name] = shapes
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": layer_rects(pin_body),
                }
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
                "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
            }
    return layers, vias, macros


def layer_rects(body):
    shapes = []
    layer = None
    for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
        if token.group(1):
            layer = token.group(1)
        else:
            shapes.append((layer, *(float(token.group(index)) for index in range(2, 6))))
    return shapes


def spacing_for(layer, width):
    spacing = layer.get("spacing", 0.0)
    for threshold, value in layer["spacing_table"]:
        if width >= threshold:
            spacing = value
    return spacing


# def

def parse_def(path):
    design = {"components": {}, "pins": {}, "tracks": {}, "special": []}
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die or not re.search(r"^END DESIGN", text, re.M):
        raise CheckError(f"{path}: no UNITS, DIEAREA or END DESIGN")
    dbu = float(units.group(1))
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault(layer, {})[axis] = (int(start) / dbu, int(count), int(step) / dbu)

    section = section_text(text, "COMPONENTS", path)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if placed:
            design["components"][name] = (master, int(placed.group(1)) / dbu, int(placed.group(2)) / dbu,
                                          placed.group(3))

    section = section_text(text, "PINS", path)
    for match in re.finditer(r"^\s*- (\S+) (.*?);", section, re.S | re.M):
        name, rest = match.groups()
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not placed:
            raise CheckError(f"{path}: pin {name} is not placed")
        x = int(placed.group(1)) / dbu
        y = int(placed.group(2)) / dbu
        if shape:
            x0, y0, x1, y1 = (int(value) / dbu for value in shape.groups()[1:])
            x += (x0 + x1) / 2
            y += (y0 + y1) / 2
        design["pins"][name.replace("\\", "")] = (x, y)

    section = section_text(text, "SPECIALNETS", path)
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+) (\d+)((?: \+ \w+ \w+)*) \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)",
                             section):
        layer, width, _, x0, y0, x1, y1 = match.groups()
        if int(width) == 0:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        design["special"].append((layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    return design


def section_text(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path}: no {name} section")
    return found.group(1)


def transform(orientation, width, height, x, y):
    if orientation == "N":
        return x, y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "S":
        return width - x, height - y
    raise CheckError(f"orientation {orientation} is not handled")


# netlist

def parse_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    body = module.group(1)
    widths = {}
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                            body, re.M):
        for name in (item.strip() for item in names.split(",")):
            widths[name] = (int(msb), int(lsb)) if msb else None
            if kind != "wire":
                ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise CheckError(f"{path}: assign statements are not handled")

    instances = {}
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in instance_pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            pins[pin] = expand(expression, widths, path)
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise CheckError(f"{path}: module {top} holds no instances")
    return ports, widths, instances


def expand(expression, widths, path):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_concatenation(expression[1:-1]):
            bits.extend(expand(item, widths, path))
        return bits
    constant = re.fullmatch(r"(\d+)'[bhd]\w+", expression)
    if constant:
        return [None] * int(constant.group(1))
    escaped = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", expression)
    if escaped:
        return [escaped.group(1) + (escaped.group(2) or "")]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high, low = select.groups()
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        if widths.get(expression):
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]
    raise CheckError(f"{path}: connection not understood: {expression}")


def split_concatenation(text):
    items = []
    depth = 0
    word = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(word)
            word = ""
        else:
            word += character
    if word.strip():
        items.append(word)
    return items


def pin_bits(pin_names):
    """Bits of each bus of a macro's pins, most significant first."""
    buses = defaultdict(list)
    for pin in pin_names:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
        else:
            buses[pin] = None
    return buses


# geometry

class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    @property
    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)

    @property
    def tall(self):
        return self.height > self.width

    def point(self, along):
        """The point on the long centre line at a distance from its low end."""
        along = min(max(along, 0.0), self.height if self.tall else self.width)
        if self.tall:
            return (self.centre[0], self.y0 + along)
        return (self.x0 + along, self.centre[1])

    def contains(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


def tcl_glob(pattern):
    """A Tcl glob of the settings, with its escaped brackets, as fnmatch takes it."""
    return pattern.replace("\\[", "[[]").replace("\\]", "[]]")


def stage_boxes(settings, partitions, by_name, spines, regions, sensor_box, pin_span):
    """Boxes of both crossbars' stages, as the placement script draws them, each with its banks."""
    site = settings.get("crossbar_stage_site", "middle")
    if site == "free":
        return []
    if site == "middle":
        half = float(settings["middle_channel"]) / 2 + float(settings["centre_shift_x"])
        keepaway = float(settings["sensor_keepaway"])
        south_spine = min(by_name["u_bank4"].y1, by_name["u_bank5"].y1)
        north_spine = max(by_name["u_bank2"].y0, by_name["u_bank3"].y0)
        x = sensor_box.centre[0]
        return [
            ("stage south", Box(x - half, south_spine, x + half, sensor_box.y0 - keepaway), [0, 1, 4, 5]),
            ("stage north", Box(x - half, sensor_box.y1 + keepaway, x + half, north_spine), [2, 3, 6, 7]),
        ]
    if site == "back":
        boxes = []
        for side in ("west", "east"):
            channel = regions[f"back channel {side}"]
            banks = sorted(index for index in range(8)
                           if (by_name[f"u_bank{index}"].centre[0] < sensor_box.centre[0]) == (side == "west"))
            length = channel.width / len(banks)
            for order, bank in enumerate(banks):
                if side == "west":
                    low = channel.x1 - (order + 1) * length
                else:
                    low = channel.x0 + order * length
                boxes.append((f"stage {bank}", Box(low, channel.y0, low + length, channel.y1), [bank]))
        return boxes
    if site == "spine":
        boxes = []
        for centre, lower, upper in spines:
            for part, low, high in ((lower, lower["box"].y1, centre), (upper, centre, upper["box"].y0)):
                name = next(key for key, value in partitions.items() if value is part)
                bank = int(name.replace("u_bank", ""))
                left, right = pin_span(name)
                boxes.append((f"stage {bank}", Box(left, low, right, high), [bank]))
        return boxes
    raise CheckError(f"crossbar_stage_site {site} not understood")


def crossbar_pin_settings(partition_settings):
    """The crossbar pins' area, patterns and order: the inner end of the pin grid,
    or the whole grid by bit where the partition interleaves its wide buses."""
    if "interleaved_buses" in partition_settings:
        buses = settings_list(partition_settings["interleaved_buses"])
        patterns = [bus + "*" for bus in buses if bus in ("ld_data", "lane_data", "st_read_data", "write_data")]
        return settings_list(partition_settings["pin_area"]), patterns, "bit"
    return (settings_list(partition_settings["crossbar_pin_area"]), settings_list(partition_settings["crossbar_pins"]),
            partition_settings.get("crossbar_pin_order", "pattern"))


def laid_out_pins(pins, partition_settings):
    """Signal pin centres as the partition's pin stage lays them out from its settings."""
    step_x, step_y = (float(value) for value in settings_list(partition_settings["pin_step"]))
    height = float(settings_list(partition_settings["pin_size"])[1])
    area = [float(value) for value in settings_list(partition_settings["pin_area"])]
    area_values, crossbar_patterns, crossbar_order = crossbar_pin_settings(partition_settings)
    crossbar_area = [float(value) for value in area_values]
    if crossbar_area == area:
        other_area = area
    elif crossbar_area[0] > area[0] + step_x / 2:
        other_area = [area[0], area[1], crossbar_area[0] - step_x, area[3]]
    else:
        other_area = [area[0], area[1], area[2], crossbar_area[1] - step_y / 2]

    signals = sorted((name for name, pin in pins.items() if pin["use"] == "SIGNAL"), key=natural_key)
    crossbar = []
    for pattern in crossbar_patterns:
        for name in signals:
            if fnmatch.fnmatchcase(name, tcl_glob(pattern)) and name not in crossbar:
                crossbar.append(name)
    if crossbar_order == "bit":
        def bit_of(name):
            found = re.search(r"\[(\d+)\]$", name)
            return int(found.group(1)) if found else 0
        rank = {name: index for index, name in enumerate(crossbar)}
        crossbar.sort(key=lambda name: (bit_of(name), rank[name]))
    others = []
    for pattern in settings_list(partition_settings["edge_pin_order"]) + ["*"]:
        for name in signals:
            if fnmatch.fnmatchcase(name, tcl_glob(pattern)) and name not in crossbar and name not in others:
                others.append(name)

    positions = {}
    groups = ((crossbar, crossbar_area), (others, other_area))
    for names, box in groups:
        rows = [box[1] + index * step_y for index in range(int((box[3] - box[1]) / step_y) + 1)
                if box[1] + index * step_y + height / 2 <= box[3] + 1e-6]
        if not rows:
            raise CheckError(f"pin area {box} holds no row")
        columns = -(-len(names) // len(rows))
        pitch = (box[2] - box[0]) / columns
        if pitch < step_x:
            raise CheckError(f"{len(names)} pins do not fit {len(rows)} rows of the pin area {box}")
        for index, name in enumerate(names):
            column, row = divmod(index, len(rows))
            positions[name] = (box[0] + (column + 0.5) * pitch, rows[row])
    return positions, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vlsu")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--partition-settings", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed")
    args = parser.parse_args()
    try:
        status = budget(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"wiring: FAIL {error}")
        return 1
    except KeyError as error:
        print(f"wiring: FAIL no setting or name {error}")
        return 1
    return status


def budget(args):
    settings = parse_settings(args.settings)
    partition_settings = parse_settings(args.partition_settings)
    layers, vias, macros = parse_lef(args.lef)
    design = parse_def(args.def_file)
    ports, widths, instances = parse_netlist(args.netlist, args.top)

    partition_master = settings["partition_master"]
    sensor_master = settings["sensor_master"]
    for master in (partition_master, sensor_master):
        if master not in macros:
            raise CheckError(f"no LEF for {master}")

    # The partition's pins stand where its LEF has them. Where its settings
    # have since moved them to other areas or into another order, they stand
    # as the pin stage will lay them out, until a new abstract carries them.
    partition_pins = macros[partition_master]["pins"]
    laid_out, pin_groups = laid_out_pins(partition_pins, partition_settings)
    moved = []
    for names, box in pin_groups:
        previous = None
        for name in names:
            shapes = partition_pins[name]["shapes"]
            if not shapes:
                raise CheckError(f"{partition_master} pin {name} has no shape")
            _, x0, y0, x1, y1 = shapes[0]
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            inside = box[0] - 0.01 <= x <= box[2] + 0.01 and box[1] - 0.01 <= y <= box[3] + 0.01
            if not inside or (previous is not None and x < previous - 0.01):
                moved.append(name)
            previous = x
    if moved:
        print(f"wiring: {partition_master} pins as its settings lay them out, since {len(moved)} of "
              f"{len(laid_out)} in its LEF stand elsewhere or in another order (first {moved[0]})")
        for name, (x, y) in laid_out.items():
            layer = partition_pins[name]["shapes"][0][0]
            partition_pins[name]["shapes"] = [(layer, x - 0.012, y - 0.2, x + 0.012, y + 0.2)]

    # placed blocks
    partitions = {}
    sensor = None
    for name, (master, x, y, orientation) in design["components"].items():
        if master == partition_master:
            lef = macros[master]
            partitions[name] = {"x": x, "y": y, "orientation": orientation,
                                "box": Box(x, y, x + lef["width"], y + lef["height"])}
        elif master == sensor_master:
            lef = macros[master]
            sensor = {"name": name, "x": x, "y": y, "orientation": orientation,
                      "box": Box(x, y, x + lef["width"], y + lef["height"])}
    if len(partitions) != 8 or sensor is None:
        raise CheckError(f"{args.def_file}: expected 8 placed {partition_master} and one {sensor_master}, "
                         f"found {len(partitions)} and {0 if sensor is None else 1}")

    die = Box(*design["die"])
    centre_x = (min(part["box"].x0 for part in partitions.values()) +
                max(part["box"].x1 for part in partitions.values())) / 2
    centre_y = (min(part["box"].y0 for part in partitions.values()) +
                max(part["box"].y1 for part in partitions.values())) / 2
    west = [part for part in partitions.values() if part["box"].centre[0] < centre_x]
    east = [part for part in partitions.values() if part["box"].centre[0] >= centre_x]
    if len(west) != 4 or len(east) != 4:
        raise CheckError("the partitions do not stand in two columns of four")

    # spines: a north-facing copy below a south-facing one in the same column
    spines = []
    for column in (west, east):
        rows = sorted(column, key=lambda part: part["box"].y0)
        for lower, upper in zip(rows, rows[1:]):
            if lower["orientation"] in ("FS", "S") and upper["orientation"] in ("N", "FN"):
                spines.append(((lower["box"].y1 + upper["box"].y0) / 2, lower, upper))
    spines.sort(key=lambda item: item[0])
    if len(spines) != 4:
        raise CheckError("expected two spines, each faced by four partitions")
    spine_bands = []
    for index, name in enumerate(("south spine", "north spine")):
        facing = [spines[2 * index][1], spines[2 * index][2], spines[2 * index + 1][1], spines[2 * index + 1][2]]
        spine_bands.append((name, min(part["box"].y0 for part in facing), max(part["box"].y1 for part in facing),
                            facing))

    # channel regions
    def mean(values):
        values = list(values)
        return sum(values) / len(values)

    west_rows = sorted(west, key=lambda part: part["box"].y0)
    east_rows = sorted(east, key=lambda part: part["box"].y0)
    south_edge = mean([west_rows[0]["box"].y0, east_rows[0]["box"].y0])
    north_edge = mean([west_rows[-1]["box"].y1, east_rows[-1]["box"].y1])
    channel_west = mean(part["box"].x1 for part in west_rows)
    channel_east = mean(part["box"].x0 for part in east_rows)
    regions = {
        "west strip": Box(die.x0, die.y0, mean(part["box"].x0 for part in west), die.y1),
        "east strip": Box(mean(part["box"].x1 for part in east), die.y0, die.x1, die.y1),
        "south strip": Box(die.x0, die.y0, die.x1, south_edge),
        "north strip": Box(die.x0, north_edge, die.x1, die.y1),
        "middle channel": Box(channel_west, south_edge, channel_east, north_edge),
    }
    for side, rows in (("west", west_rows), ("east", east_rows)):
        gaps = [Box(rows[0]["box"].x0, lower["box"].y1, rows[0]["box"].x1, upper["box"].y0)
                for lower, upper in zip(rows, rows[1:])]
        for name, gap in zip(("south spine", "back channel", "north spine"), gaps):
            regions[f"{name} {side}"] = gap

    # ports and partition pins
    positions = {}
    for name in ports:
        bits = [f"{name}[{index}]" for index in range(min(widths[name]), max(widths[name]) + 1)] \
            if widths.get(name) else [name]
        for bit in bits:
            if bit not in design["pins"]:
                raise CheckError(f"{args.def_file}: port {bit} has no pin")
            positions[("port", bit)] = design["pins"][bit]

    def block_pin(block, master, pin):
        lef = macros[master]
        shapes = lef["pins"][pin]["shapes"]
        if not shapes:
            raise CheckError(f"{master} pin {pin} has no shape")
        _, x0, y0, x1, y1 = shapes[0]
        x, y = transform(block["orientation"], lef["width"], lef["height"], (x0 + x1) / 2, (y0 + y1) / 2)
        return (block["x"] + x, block["y"] + y)

    crossbar_patterns = [tcl_glob(pattern) for pattern in crossbar_pin_settings(partition_settings)[1]]

    def stage_pin_span(name):
        part = partitions[name]
        xs = [block_pin(part, partition_master, pin)[0] for pin in partition_pins
              if any(fnmatch.fnmatchcase(pin, pattern) for pattern in crossbar_patterns)]
        return min(xs), max(xs)

    # nets, with ports and block pins
    net_pins = defaultdict(list)
    drivers = {}
    for instance, (master, connections) in instances.items():
        if master not in macros:
            raise CheckError(f"no LEF for {master} ({instance})")
        lef = macros[master]
        for pin, bits in connections.items():
            bus = sorted((int(found.group(1)) for other in lef["pins"]
                          if (found := re.fullmatch(rf"{re.escape(pin)}\[(\d+)\]", other))), reverse=True)
            names = [f"{pin}[{index}]" for index in bus] if bus else [pin]
            if not bus and pin not in lef["pins"]:
                raise CheckError(f"{master} has no pin {pin} ({instance})")
            if len(names) != len(bits):
                raise CheckError(f"{instance}.{pin}: {len(bits)} bits against {len(names)} pins")
            for pin_name, bit in zip(names, bits):
                if bit is None:
                    continue
                direction = lef["pins"][pin_name]["direction"]
                use = lef["pins"][pin_name]["use"]
                if use in ("POWER", "GROUND"):
                    continue
                net_pins[bit].append((instance, pin_name, direction))
                if direction == "OUTPUT":
                    drivers[bit] = instance
    for name, kind in ports.items():
        bits = [f"{name}[{index}]" for index in range(min(widths[name]), max(widths[name]) + 1)] \
            if widths.get(name) else [name]
        for bit in bits:
            net_pins[bit].append((None, bit, "INPUT" if kind == "output" else "OUTPUT"))

    for net in net_pins:
        net_pins[net].sort(key=lambda item: natural_key(str(item[0])))

    blocks = {name: part for name, part in partitions.items()}
    blocks[sensor["name"]] = sensor
    registers = sorted((name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)),
                       key=natural_key)
    gates = [name for name, (master, _) in instances.items()
             if name not in blocks and not SEQUENTIAL.match(master)]

    sinks_of = defaultdict(list)
    sources_of = defaultdict(list)
    for net, pins in net_pins.items():
        for instance, pin, direction in pins:
            if instance is None:
                continue
            if direction == "OUTPUT":
                sinks_of[instance].append(net)
            else:
                sources_of[instance].append(net)

    anchor_of = {}

    def endpoint(net, direction):
        """The first anchor on a net, going forward to sinks or back to drivers."""
        pins = net_pins[net]
        wanted = "INPUT" if direction == "forward" else "OUTPUT"
        for instance, pin, pin_direction in pins:
            if pin_direction != wanted and pin_direction != "INOUT":
                continue
            if instance is None:
                return ("port", pin)
            if instance in blocks:
                return ("block", instance, pin)
            if SEQUENTIAL.match(instances[instance][0]):
                return ("register", instance)
        return None

    def resolve(gate, direction, visiting):
        if (gate, direction) in anchor_of:
            return anchor_of[(gate, direction)]
        if gate in visiting:
            return None
        visiting.add(gate)
        nets = sinks_of[gate] if direction == "forward" else sources_of[gate]
        found = None
        for net in sorted(nets, key=natural_key):
            found = endpoint(net, direction)
            if found:
                break
        if not found:
            wanted = "INPUT" if direction == "forward" else "OUTPUT"
            for net in sorted(nets, key=natural_key):
                for instance, pin, pin_direction in net_pins[net]:
                    if instance is None or instance in blocks or pin_direction != wanted:
                        continue
                    if SEQUENTIAL.match(instances[instance][0]):
                        continue
                    found = resolve(instance, direction, visiting)
                    if found:
                        break
                if found:
                    break
        anchor_of[(gate, direction)] = found
        return found

    sys.setrecursionlimit(100000)
    fanout_anchors = {}

    def forward_anchors(gate, visiting):
        """Anchors that a cell's outputs reach, up to a bus's fan-out."""
        if gate in fanout_anchors:
            return fanout_anchors[gate]
        if gate in visiting:
            return set()
        visiting.add(gate)
        found = set()
        for net in sinks_of[gate]:
            for instance, pin, direction in net_pins[net]:
                if len(found) >= PULL_FANOUT:
                    break
                if direction == "OUTPUT":
                    continue
                if instance is None:
                    found.add(("port", pin))
                elif instance in blocks:
                    found.add(("block", instance, pin))
                elif SEQUENTIAL.match(instances[instance][0]):
                    found.add(("register", instance))
                else:
                    found |= forward_anchors(instance, visiting)
        fanout_anchors[gate] = set(sorted(found)[:PULL_FANOUT])
        return fanout_anchors[gate]

    def backward_anchors(gate):
        found = set()
        for net in sources_of[gate]:
            anchor = endpoint(net, "backward")
            if anchor is None:
                driver = drivers.get(net)
                if driver is not None and driver not in blocks and not TIE.match(instances[driver][0]):
                    anchor = resolve(driver, "backward", set())
            if anchor is not None:
                found.add(anchor)
        return found

    # Anchors are registers, ports and block pins. A cell whose outputs reach
    # one anchor stands with it, one whose outputs reach only a few registers
    # at their median (a mux in front of a queue's entries), and any other at
    # the median of the anchors that its outputs and inputs reach.
    gate_anchor = {}
    for gate in sorted(gates, key=natural_key):
        if TIE.match(instances[gate][0]):
            continue
        reached = forward_anchors(gate, set())
        if len(reached) == 1:
            gate_anchor[gate] = next(iter(reached))
            continue
        if reached and len(reached) < PULL_FANOUT and all(key[0] == "register" for key in reached):
            gate_anchor[gate] = ("median", tuple(sorted(reached)))
            continue
        around = tuple(sorted(reached | backward_anchors(gate)))
        if not around:
            raise CheckError(f"cell {gate} reaches no register, port or block pin")
        gate_anchor[gate] = ("median", around)

    def area(instance):
        lef = macros[instances[instance][0]]
        return lef["width"] * lef["height"]

    register_area = {name: area(name) for name in registers}
    for gate in gate_anchor:
        reached = [key for key in fanout_anchors[gate] if key[0] == "register"]
        for key in reached:
            register_area[key[1]] += area(gate) / len(reached)

    # registers that the placement script keeps in regions, in its boxes
    sensor_box = sensor["box"]
    core_margin = float(settings["core_margin"])
    core = Box(die.x0 + core_margin, die.y0 + core_margin, die.x1 - core_margin, die.y1 - core_margin)
    by_name = {f"u_bank{index}": None for index in range(8)}
    for name in by_name:
        if name not in partitions:
            raise CheckError(f"no partition {name} in {args.def_file}")
        by_name[name] = partitions[name]["box"]
    sensor_x, sensor_y = sensor_box.centre
    strip = float(settings["west_east_strip"])

    kept = []

    def registers_matching(pattern, words=None, word_width=64):
        pattern = tcl_glob(pattern)
        chosen = []
        for name in registers:
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            if words is not None:
                bit = re.search(r"\[(\d+)\]", name)
                if not bit or int(bit.group(1)) // word_width not in words:
                    continue
            chosen.append(name)
        return chosen

    # each only while the settings still name its registers
    if "lane_registers" in settings:
        lane_registers = settings_list(settings["lane_registers"])
        bank_pattern = settings_list(settings["bank_stage_registers"])[0]
        stage_members = {}
        for bank in range(8):
            members = []
            for pattern, width in zip(lane_registers[0::2], lane_registers[1::2]):
                members += registers_matching(pattern, {bank}, int(width))
            stage_members[bank] = members + registers_matching(bank_pattern.replace("%d", str(bank)))
        for label, box, banks in stage_boxes(settings, partitions, by_name, spines, regions, sensor_box,
                                             stage_pin_span):
            kept.append((label, box, [name for bank in banks for name in stage_members[bank]]))
    if "east_registers" in settings:
        middle = (core.y0 + core.y1) / 2
        reach = float(settings["east_control_reach"])
        kept.append(("east control", Box(core.x1 - strip, middle - reach, core.x1, middle + reach),
                     [name for pattern in settings_list(settings["east_registers"])[1::2]
                      for name in registers_matching(pattern)]))
    if "edge_queues" in settings:
        queues = settings_list(settings["edge_queues"])
        for name, pattern, side in zip(queues[0::3], queues[1::3], queues[2::3]):
            if side not in ("west", "east"):
                raise CheckError(f"edge queue {name} on side {side}")
            box = Box(core.x0, core.y0, core.x0 + strip, core.y1) if side == "west" else \
                Box(core.x1 - strip, core.y0, core.x1, core.y1)
            kept.append((name, box, registers_matching(pattern)))
    if "spine_end_registers" in settings:
        reach = float(settings["spine_end_reach"])
        kept.append(("east middle", Box(core.x1 - strip, sensor_y - reach, core.x1, sensor_y + reach),
                     [name for pattern in settings_list(settings["spine_end_registers"])[1::2]
                      for name in registers_matching(pattern)]))
    if "occupancy_registers" in settings:
        west_offset, east_offset = (float(value) for value in settings_list(settings["occupancy_offsets"]))
        kept.append(("south occupancy", Box(sensor_x + west_offset, core.y0, sensor_x + east_offset,
                                             core.y0 + float(settings["occupancy_height"])),
                     [name for pattern in settings_list(settings["occupancy_registers"])[1::2]
                      for name in registers_matching(pattern)]))

    register_position = {}
    kept_box = {}
    for label, box, members in kept:
        length = box.height if box.tall else box.width
        for index, name in enumerate(sorted(members, key=natural_key)):
            if name in register_position:
                continue
            register_position[name] = box.point((index + 0.5) * length / len(members))
            kept_box[name] = box

    # channel groups take their regions' room in order
    density = float(settings["placement_density"])
    register_box = {}

    def fill(ordered):
        room = {name: box.width * box.height * density for name, box in regions.items()}
        for name, position in register_position.items():
            if name in register_box:
                continue
            for region_name, box in regions.items():
                if box.contains(*position):
                    room[region_name] -= register_area[name]
                    break
        for pattern, region_names, start in CHANNEL_GROUPS:
            members = [name for name in registers if fnmatch.fnmatchcase(name, pattern)
                       and (name in register_box or name not in register_position)]
            if not members:
                continue
            queue = ordered(members, region_names)
            previous = None
            for order, region_name in enumerate(region_names):
                if region_name not in regions:
                    raise CheckError(f"no region {region_name}")
                box = regions[region_name]
                last = order == len(region_names) - 1
                taken = []
                needed = 0.0
                while queue and (last or needed + register_area[queue[0]] <= max(room[region_name], 0.0)):
                    needed += register_area[queue[0]]
                    taken.append(queue.pop(0))
                if not taken:
                    previous = box
                    continue
                room[region_name] -= needed
                length = box.height if box.tall else box.width
                span = min(length, needed / density / (box.width if box.tall else box.height))
                if previous is not None:
                    # a spilled group starts at the end nearest the region it left
                    near_low = (previous.centre[1] < box.centre[1]) if box.tall else (previous.centre[0] < box.centre[0])
                    low = 0.0 if near_low else length - span
                elif start == "centre":
                    low = length / 2 - span / 2
                elif start.startswith("ports "):
                    pattern_ports = start.split(None, 1)[1]
                    matched = [position for (kind, bit), position in positions.items()
                               if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", bit), pattern_ports)]
                    if not matched:
                        raise CheckError(f"no port matches {pattern_ports}")
                    middle = mean(point[1] - box.y0 if box.tall else point[0] - box.x0 for point in matched)
                    low = middle - span / 2
                else:
                    raise CheckError(f"start {start} not understood")
                low = min(max(low, 0.0), length - span)
                total = sum(register_area[name] for name in taken)
                covered = 0.0
                for name in taken:
                    register_position[name] = box.point(low + span * (covered + register_area[name] / 2) / total)
                    covered += register_area[name]
                    register_box[name] = box
                previous = box

    fill(lambda members, region_names: list(members))

    # a register of no group stands in the middle of its module's kept registers
    modules = defaultdict(list)
    for label, box, members in kept:
        for name in members:
            modules[name.split(".")[0]].append(register_position[name])
    for name in registers:
        module = name.split(".")[0]
        if name not in register_position and "." in name and module in modules:
            points = modules[module]
            register_position[name] = (mean(point[0] for point in points), mean(point[1] for point in points))

    unplaced = [name for name in registers if name not in register_position]
    if unplaced:
        raise CheckError(f"{len(unplaced)} registers match no region, first {unplaced[0]}")

    def anchor_position(anchor):
        if anchor[0] == "median":
            points = [anchor_position(key) for key in anchor[1]]
            return (median(point[0] for point in points), median(point[1] for point in points))
        if anchor[0] == "port":
            return positions[("port", anchor[1])]
        if anchor[0] == "block":
            block = blocks[anchor[1]]
            return block_pin(block, partition_master if anchor[1] in partitions else sensor_master, anchor[2])
        return register_position[anchor[1]]

    def anchor_key(instance, pin):
        if instance is None:
            return ("port", pin)
        if instance in blocks:
            return ("block", instance, pin)
        if instance in register_position:
            return ("register", instance)
        return gate_anchor[instance]

    # Registers of the channel groups and the kept ones then move along their
    # regions and boxes to the median of what they connect to, as a placer
    # slices a bus by bit. Nets of more than a bus's fan-out (clocks, resets,
    # enables) do not pull.
    neighbours = defaultdict(set)
    for net, pins in net_pins.items():
        keys = {anchor_key(instance, pin) for instance, pin, _ in pins
                if instance is None or not TIE.match(instances[instance][0])}
        if len(keys) < 2 or len(keys) > PULL_FANOUT:
            continue
        for key in keys:
            if key[0] == "register" and (key[1] in register_box or key[1] in kept_box):
                neighbours[key[1]].update(other for other in keys if other != key)

    def relax():
        for _ in range(RELAXATION_ROUNDS):
            moved = {}
            for name, box in list(register_box.items()) + list(kept_box.items()):
                if not neighbours[name]:
                    continue
                points = [anchor_position(key) for key in neighbours[name]]
                if box.tall:
                    moved[name] = (box.centre[0], min(max(median(point[1] for point in points), box.y0), box.y1))
                else:
                    moved[name] = (min(max(median(point[0] for point in points), box.x0), box.x1), box.centre[1])
            register_position.update(moved)

    # A group that fills its first region is filled again once its registers
    # have found their places, so that those nearest the next region spill.
    def distance(point, box):
        return max(box.x0 - point[0], 0.0, point[0] - box.x1) + max(box.y0 - point[1], 0.0, point[1] - box.y1)

    def nearest_spill_last(members, region_names):
        later = [regions[name] for name in region_names[1:]]
        if not later:
            return list(members)
        return sorted(members, key=lambda name: -min(distance(register_position[name], box) for box in later))

    relax()
    fill(nearest_spill_last)
    relax()

    def pin_position(instance, pin):
        if instance is None:
            return positions[("port", pin)]
        if instance in blocks:
            return anchor_position(("block", instance, pin))
        if instance in register_position:
            return register_position[instance]
        return anchor_position(gate_anchor[instance])

    # nets as point sets
    net_points = {}
    for net, pins in net_pins.items():
        driver = drivers.get(net)
        if driver is not None and TIE.match(instances[driver][0]):
            continue
        points = {pin_position(instance, pin) for instance, pin, _ in pins
                  if instance is None or not TIE.match(instances[instance][0])}
        if len(points) > 1:
            net_points[net] = sorted(points)

    # the same nets with the cells where a placed layout has them, for comparison
    placed_points = None
    if args.placed:
        placed = parse_def(args.placed)["components"]

        def placed_position(instance, pin):
            if instance is None or instance in blocks:
                return pin_position(instance, pin)
            key = instance if instance in placed else instance.replace("[", "\\[").replace("]", "\\]")
            if key not in placed and instance in gate_anchor:
                # a gate that repair took out stands at its anchor, as placed
                return placed_anchor(gate_anchor[instance])
            if key not in placed:
                raise CheckError(f"{args.placed}: no cell {instance}")
            master, x, y, _ = placed[key]
            lef = macros[master]
            return (x + lef["width"] / 2, y + lef["height"] / 2)

        def placed_anchor(anchor):
            if anchor[0] == "median":
                points = [placed_anchor(key) for key in anchor[1]]
                return (median(point[0] for point in points), median(point[1] for point in points))
            if anchor[0] == "register":
                return placed_position(anchor[1], None)
            return anchor_position(anchor)

        placed_points = {}
        for net in net_points:
            points = {placed_position(instance, pin) for instance, pin, _ in net_pins[net]}
            if len(points) > 1:
                placed_points[net] = sorted(points)

    # cuts
    crossbar_area = [float(value) for value in crossbar_pin_settings(partition_settings)[0]]
    partition_width = macros[partition_master]["width"]
    crossbar_edges = []
    for part in partitions.values():
        if part["orientation"] in ("N", "FS"):
            crossbar_edges += [part["x"] + crossbar_area[0], part["x"] + crossbar_area[2]]
        else:
            crossbar_edges += [part["x"] + partition_width - crossbar_area[2],
                               part["x"] + partition_width - crossbar_area[0]]
    cuts = [
        {"name": "die's vertical centre line", "axis": "x", "at": centre_x, "low": die.y0, "high": die.y1,
         "band": False},
        {"name": "die's horizontal centre line", "axis": "y", "at": centre_y, "low": die.x0, "high": die.x1,
         "band": False},
    ]
    for name, low, high, facing in spine_bands:
        cuts.append({"name": f"{name} band", "axis": "x", "at": centre_x, "low": low, "high": high, "band": True,
                     "along": (min(part["box"].x0 for part in facing), max(part["box"].x1 for part in facing))})
    cuts.append({"name": "middle channel band", "axis": "y", "at": centre_y, "low": min(crossbar_edges),
                 "high": max(crossbar_edges), "band": True,
                 "along": (regions["middle channel"].y0, regions["middle channel"].y1)})

    for cut in cuts:
        cut["nets"] = crossings(cut, net_points)
        if placed_points is not None:
            cut["placed"] = crossings(cut, placed_points)

    # capacity
    bus_layers = settings["bus_layers"]
    layer_range = re.fullmatch(r"M(\d+)-M(\d+)", bus_layers)
    if not layer_range:
        raise CheckError(f"bus_layers {bus_layers} not understood")
    bus_layer_names = [f"M{index}" for index in range(int(layer_range.group(1)), int(layer_range.group(2)) + 1)]

    margins = router_margins(args.global_route, settings)

    for layer_name, strap_setting in (("M6", "strap_m6"), ("M7", "strap_m7")):
        width = float(settings_list(settings[strap_setting])[0])
        found = {round(shape[1], 3) for shape in design["special"] if shape[0] == layer_name}
        if round(width, 3) not in found:
            raise CheckError(f"{args.def_file}: no {layer_name} strap of {width} um, as {strap_setting} gives")

    partition_area = sum(part["box"].width * part["box"].height for part in partitions.values())
    channel_area = die.width * die.height - partition_area - sensor_box.width * sensor_box.height
    span_total = sum((max(p[0] for p in points) - min(p[0] for p in points)) +
                     (max(p[1] for p in points) - min(p[1] for p in points)) for points in net_points.values())
    repeaters = span_total / REPEATER_SPACING
    stack_density = 2 * repeaters / channel_area

    blocks_in_channel = [part["box"] for part in partitions.values()] + [sensor_box]
    pin_rows = sorted({round((shape[2] + shape[4]) / 2, 3)
                       for pin in macros[partition_master]["pins"].values() if pin["use"] == "SIGNAL"
                       for shape in pin["shapes"]})

    for cut in cuts:
        # a vertical line is crossed by horizontal tracks
        direction = "HORIZONTAL" if cut["axis"] == "x" else "VERTICAL"
        layer_name = next((name for name in bus_layer_names if layers[name]["direction"] == direction), None)
        if layer_name is None:
            raise CheckError(f"no {direction.lower()} layer in {bus_layers}")
        layer = layers[layer_name]
        track_axis = "Y" if direction == "HORIZONTAL" else "X"
        if track_axis not in design["tracks"].get(layer_name, {}):
            raise CheckError(f"{args.def_file}: no {layer_name} tracks")
        start, number, step = design["tracks"][layer_name][track_axis]
        if abs(step - layer["pitch"]) > 1e-6:
            raise CheckError(f"{layer_name} tracks step {step} against the LEF pitch {layer['pitch']}")
        tracks = [start + index * step for index in range(number) if cut["low"] <= start + index * step <= cut["high"]]
        half_wire = layer["width"] / 2

        obstructions = []
        for shape_layer, width, x0, y0, x1, y1 in design["special"]:
            if shape_layer != layer_name:
                continue
            if (direction == "HORIZONTAL") != (y0 == y1):
                continue
            if direction == "HORIZONTAL":
                obstructions.append((min(x0, x1), max(x0, x1), y0 - width / 2, y0 + width / 2))
            else:
                obstructions.append((min(y0, y1), max(y0, y1), x0 - width / 2, x0 + width / 2))
        for block in blocks.values():
            master = sensor_master if block is sensor else partition_master
            lef = macros[master]
            shapes = list(lef["obstructions"])
            for pin in lef["pins"].values():
                shapes += pin["shapes"]
            for shape_layer, x0, y0, x1, y1 in shapes:
                if shape_layer != layer_name:
                    continue
                ax, ay = transform(block["orientation"], lef["width"], lef["height"], x0, y0)
                bx, by = transform(block["orientation"], lef["width"], lef["height"], x1, y1)
                ax, bx = sorted((block["x"] + ax, block["x"] + bx))
                ay, by = sorted((block["y"] + ay, block["y"] + by))
                if direction == "HORIZONTAL":
                    obstructions.append((ax, bx, ay, by))
                else:
                    obstructions.append((ay, by, ax, bx))

        def blocked_at(position):
            hit = set()
            for along_low, along_high, across_low, across_high in obstructions:
                if not along_low <= position <= along_high:
                    continue
                reach = spacing_for(layer, across_high - across_low) + half_wire
                for index, track in enumerate(tracks):
                    if across_low - reach < track < across_high + reach:
                        hit.add(index)
            return len(hit)

        if cut["band"]:
            lowest, highest = cut["along"]
            edges = sorted({lowest, highest} | {value for shape in obstructions for value in shape[:2]
                                                 if lowest < value < highest})
            sections = [(left + right) / 2 for left, right in zip(edges, edges[1:]) if right - left > 0.01]
        else:
            sections = [cut["at"]]
        worst = None
        for position in sections:
            straps = blocked_at(position)
            # line length over the channels at this section
            if cut["axis"] == "x":
                covered = sum(max(0.0, min(box.y1, cut["high"]) - max(box.y0, cut["low"]))
                              for box in blocks_in_channel if box.x0 <= position <= box.x1)
                over_pins = [part for part in partitions.values() if part["box"].x0 <= position <= part["box"].x1
                             and part["box"].y1 >= cut["low"] and part["box"].y0 <= cut["high"]]
            else:
                covered = sum(max(0.0, min(box.x1, cut["high"]) - max(box.x0, cut["low"]))
                              for box in blocks_in_channel if box.y0 <= position <= box.y1)
                over_pins = []
            channel_length = (cut["high"] - cut["low"]) - covered
            landing = via_landing(vias, layer_name)
            stacks = stack_density * channel_length * (landing + 2 * layer["end_to_end"])
            pins = len(pin_rows) * len(over_pins) if direction == "HORIZONTAL" else 0
            loss = straps + stacks + pins
            if worst is None or loss > worst["loss"]:
                worst = {"loss": loss, "straps": straps, "stacks": stacks + pins, "position": position}
        margin = margins.get(layer_name, 0.0)
        cut.update(layer=layer_name, tracks=len(tracks), straps=worst["straps"], stacks=worst["stacks"],
                   margin=margin, usable=(len(tracks) - worst["loss"]) * (1 - margin))
        cut["demand"] = 100.0 * cut["nets"] / cut["usable"] if cut["usable"] > 0 else float("inf")

    inputs = [args.netlist, args.def_file] + args.lef + [args.settings, args.partition_settings, args.global_route]
    write_table(args, cuts, inputs, repeaters, stack_density)

    for cut in cuts:
        verdict = "over" if cut["demand"] > args.limit else "within"
        print(f"wiring: {cut['name']}: {cut['nets']} nets on {cut['usable']:.0f} usable {cut['layer']} tracks, "
              f"{cut['demand']:.0f}% ({verdict} {args.limit:.0f}%)")
        if "placed" in cut:
            print(f"wiring: {cut['name']}: {cut['placed']} nets as placed in {args.placed}")
    print(f"wiring: {len(net_points)} nets with pins in two places or more, {repeaters:.0f} repeaters estimated")
    over = [cut for cut in cuts if cut["demand"] > args.limit]
    if over:
        print(f"wiring: FAIL {len(over)} of {len(cuts)} cuts above {args.limit:.0f}% of their usable tracks")
        return 1
    print(f"wiring: PASS every cut within {args.limit:.0f}% of its usable tracks")
    return 0


def crossings(cut, net_points):
    """Nets with pins on both sides of a cut's line, within its band."""
    coordinate = 0 if cut["axis"] == "x" else 1
    other = 1 - coordinate
    count = 0
    for points in net_points.values():
        low_side = [point for point in points if point[coordinate] < cut["at"]]
        high_side = [point for point in points if point[coordinate] >= cut["at"]]
        if not low_side or not high_side:
            continue
        if cut["band"]:
            low_span = (min(p[other] for p in low_side), max(p[other] for p in low_side))
            high_span = (min(p[other] for p in high_side), max(p[other] for p in high_side))
            start = max(low_span[0], high_span[0])
            end = min(low_span[1], high_span[1])
            if start > end:
                start, end = end, start
            if end < cut["low"] or start > cut["high"]:
                continue
        count += 1
    return count


def via_landing(vias, layer_name):
    """Longest side of a default via's landing on a layer."""
    sides = [max(x1 - x0, y1 - y0) for shapes in vias.values() for x0, y0, x1, y1 in shapes.get(layer_name, [])]
    if not sides:
        raise CheckError(f"no default via lands on {layer_name}")
    return max(sides)


def router_margins(path, settings):
    """Share of each layer's tracks that the global route holds back."""
    margins = {}
    for line in open(path):
        found = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)", line)
        if not found:
            continue
        layer_text, value_text = (resolve_variable(item, settings) for item in found.groups())
        span = re.fullmatch(r"M(\d+)(?:-M(\d+))?", layer_text)
        if not span:
            raise CheckError(f"{path}: layers {layer_text} not understood")
        low = int(span.group(1))
        high = int(span.group(2) or low)
        for index in range(low, high + 1):
            margins[f"M{index}"] = float(value_text)
    return margins


def resolve_variable(text, settings):
    if text.startswith("$"):
        name = text[1:].strip("{}")
        if name not in settings:
            raise CheckError(f"variable {name} is not in the settings")
        return settings[name]
    return text


def write_table(args, cuts, inputs, repeaters, stack_density):
    build = os.path.abspath(args.build)
    checkout = os.path.abspath(".")
    named = []
    for path in inputs:
        absolute = os.path.abspath(path)
        if absolute.startswith(build + os.sep):
            shown = "build/" + os.path.relpath(absolute, build)
        elif absolute.startswith(checkout + os.sep):
            shown = os.path.relpath(absolute, checkout)
        else:
            shown = os.path.basename(path)
        named.append(f"{shown} ({file_digest(path)})")
    lines = [
        f".. Generated by checks/wiring_budget.py from {', '.join(named)}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - cut",
        "     - layer",
        "     - tracks",
        "     - supply",
        "     - via stacks",
        "     - usable",
        "     - nets",
        "     - demand",
    ]
    for cut in cuts:
        lines += [
            f"   * - {cut['name']}, {cut['high'] - cut['low']:.1f} um",
            f"     - {cut['layer']}",
            f"     - {cut['tracks']:,}",
            f"     - {cut['straps']:,.0f}",
            f"     - {cut['stacks']:,.0f}",
            f"     - {cut['usable']:,.0f}",
            f"     - {cut['nets']:,}",
            f"     - {cut['demand']:.0f}%",
        ]
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
