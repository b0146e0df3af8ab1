#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
VIA_ORDER = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# DEF sections that the check reads, and those that it may pass over
READ_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS",
                    "GROUPS", "STYLES", "FILLS", "SCANCHAINS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                      "ROW", "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE"}


class CheckError(Exception):
    pass


def parse_settings(path):
    """Reads the 'set name value' lines of a flow settings file."""
    values = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise CheckError(f"{path}: line not understood: {line}")
        name, value = match.groups()
        while value.count("{") > value.count("}"):
            if index >= len(lines):
                raise CheckError(f"{path}: unbalanced braces in {name}")
            value += "\n" + lines[index]
            index += 1
        values[name] = value.strip()
    return values


def tcl_list(value):
    """Splits a Tcl list of words and braced groups."""
    items = []
    depth = 0
    word = ""
    for character in value.strip():
        if character == "{":
            if depth > 0:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth > 0:
                word += character
            elif depth == 0:
                items.append(word.strip())
                word = ""
        elif character.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += character
    if depth != 0:
        raise CheckError(f"unbalanced list: {value}")
    if word:
        items.append(word)
    return items


def settings_list(value):
    """A list value of the settings file, braced as a whole."""
    value = value.strip()
    if value.startswith("{") and value.endswith("}"):
        value = value[1:-1]
    return tcl_list(value)


def parse_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+(?:\s+\w+)?)\s*;", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split()[0],
                "pins": directions,
            }
    return masters


def statements(text):
    """Splits DEF text into statements of tokens."""
    text = re.sub(r"#[^\n]*", "", text)
    # END lines carry no semicolon
    text = re.sub(r"^\s*END\s+(\w+)\s*$", r"END \1 ;", text, flags=re.M)
    for raw in text.split(";"):
        tokens = raw.split()
        if tokens:
            yield tokens


def parse_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    declared = {}
    counted = {}
    ended = False
    for tokens in statements(open(path).read()):
        keyword = tokens[0]
        if section is None:
            if keyword == "UNITS":
                design["dbu"] = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
                section = keyword
                declared[section] = int(tokens[1]) if len(tokens) > 1 else 0
                counted[section] = 0
            elif keyword in SKIPPED_STATEMENTS:
                pass
            elif keyword == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
            else:
                raise CheckError(f"{path}: statement not understood: {' '.join(tokens[:6])}")
            continue
        if keyword == "END":
            if tokens[1:] != [section]:
                raise CheckError(f"{path}: END {tokens[1:]} inside {section}")
            section = None
            continue
        counted[section] += 1
        if section in SKIPPED_SECTIONS:
            continue
        if keyword != "-":
            raise CheckError(f"{path}: {section}: item not understood: {' '.join(tokens[:6])}")
        if section == "COMPONENTS":
            parse_component(tokens, design, path)
        elif section == "PINS":
            parse_pin(tokens, design, path)
        elif section == "BLOCKAGES":
            parse_blockage(tokens, design, path)
        elif section == "NETS":
            parse_net(tokens, design)
        elif section == "SPECIALNETS":
            for index, token in enumerate(tokens[:-1]):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and tokens[index + 1] in LAYER_ORDER:
                    design["special_layers"].add(tokens[index + 1])
                # a wire has a width and two points; a via alone has width 0 and one point
                if token in ("ROUTED", "NEW") and tokens[index + 1] in LAYER_ORDER and index + 8 < len(tokens) \
                        and tokens[index + 2] != "0" and tokens[index + 3] == "+" and tokens[index + 5] == "STRIPE":
                    first = (tokens[index + 7], tokens[index + 8])
                    second = (tokens[index + 11], tokens[index + 12]) if index + 12 < len(tokens) else first
                    design.setdefault("stripes", []).append((tokens[index + 1], first, second))
                via = re.fullmatch(r"(?:via|VIA)(\d)_?(\d)\w*", token)
                if via:
                    design["special_layers"].update({f"M{via.group(1)}", f"M{via.group(2)}"})
    if "die" not in design or "dbu" not in design:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    if not ended or section is not None:
        raise CheckError(f"{path}: the file ends early")
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
    for name, count in declared.items():
        if counted[name] != count:
            raise CheckError(f"{path}: {name} declares {count} items and holds {counted[name]}")
    return design


def parse_component(tokens, design, path):
    name, master = tokens[1], tokens[2]
    status = None
    location = None
    orientation = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "FIRM", "COVER"):
            status = token
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
            orientation = tokens[index + 5]
        elif token == "UNPLACED":
            status = token
    if status is None or status == "UNPLACED":
        raise CheckError(f"{path}: component {name} is not placed")
    design["components"][name] = {"master": master, "location": location,
                                  "orientation": orientation, "status": status}


def parse_pin(tokens, design, path):
    name = tokens[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin["net"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "PORT":
            pending = []
        elif token == "LAYER":
            numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
            pending.append((tokens[index + 1], numbers))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = tokens[index + 5]
            if not pending:
                raise CheckError(f"{path}: pin {name} has no shape")
            for layer, rect in pending:
                pin["shapes"].append((layer, transform_rect(rect, x, y, orientation)))
        index += 1
    if not pin["shapes"]:
        raise CheckError(f"{path}: pin {name} is not placed")
    design["pins"][name] = pin


def transform_rect(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px),
        "E": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (-py, -px),
    }[orientation]
    moved = [turned(px, py) for px, py in points]
    xs = [px + x for px, _ in moved]
    ys = [py + y for _, py in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_blockage(tokens, design, path):
    kind = tokens[1]
    numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
    if "RECT" not in tokens or len(numbers) < 4:
        raise CheckError(f"{path}: blockage not understood: {' '.join(tokens)}")
    box = numbers[-4:]
    soft = "+" in tokens and ("SOFT" in tokens or "PARTIAL" in tokens)
    design["blockages"].append({"kind": kind, "box": (min(box[0], box[2]), min(box[1], box[3]),
                                                      max(box[0], box[2]), max(box[1], box[3])),
                                "soft": soft})


def parse_net(tokens, design):
    name = tokens[1]
    members = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            members.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1
    design["nets"][name] = members


def footprint(component, masters, dbu):
    master = masters[component["master"]]
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def matches_any(name, patterns):
    """A port name, without its bit index, against glob patterns of the settings."""
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


def connectivity(design, masters):
    """Pin-to-net and net-to-driver maps."""
    net_of = {}
    driver_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            component = design["components"].get(instance)
            if component is None:
                raise CheckError(f"net {net} names an unknown component {instance}")
            direction = masters[component["master"]]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"net {net}: {component['master']} has no pin {pin}")
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
    return net_of, driver_of


def clock_source(instance, design, masters, net_of, driver_of):
    pin = "CLK"
    for _ in range(64):
        net = net_of.get((instance, pin))
        if net is None or net not in driver_of:
            return None
        driver, driver_pin = driver_of[net]
        if driver == "PIN":
            return driver_pin
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            instance, pin = driver, "CLK"
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            instance, pin = driver, "A"
        else:
            return None
    return None


def data_source_clock(instance, design, masters, net_of, driver_of):
    pin = "D"
    for _ in range(16):
        net = net_of.get((instance, pin))
        if net is None or net not in driver_of:
            return None
        driver, driver_pin = driver_of[net]
        if driver == "PIN":
            return None
        master = design["components"][driver]["master"]
        if "CLK" in masters[master]["pins"] and not master.startswith("ICG"):
            return clock_source(driver, design, masters, net_of, driver_of)
        if not master.startswith("BUF"):
            return None
        instance, pin = driver, "A"
    return None


def check_scan(design, masters, settings, report):
    net_of, driver_of = connectivity(design, masters)
    loads = {}
    for (instance, pin), net in net_of.items():
        loads.setdefault(net, []).append((instance, pin))

    components = design["components"]
    # the kit's buffers (BUF, HB) and inverters (INV, and CKINV, which repair also puts on data nets)
    inverter_masters = ("INV", "CKINV")
    buffer_masters = ("BUF", "HB")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in components.items()
                   if re.match(r"DFF[HL]Q", component["master"])]
    report.check(not plain_flops, f"every plain flop is a scan flop ({len(plain_flops)} left)")

    def enable_port(instance):
        """Port behind a scan enable, through buffers and inverters, if reached with even polarity."""
        pin = "SE"
        inversions = 0
        for _ in range(64):
            net = net_of.get((instance, pin))
            if net is None or net not in driver_of:
                return None
            driver, driver_pin = driver_of[net]
            if driver == "PIN":
                return driver_pin if inversions % 2 == 0 else None
            master = components[driver]["master"]
            if master.startswith(inverter_masters):
                inversions += 1
            elif not master.startswith(buffer_masters):
                return None
            instance, pin = driver, "A"
        return None

    off_enable = [name for name in scan_flops if enable_port(name) != "scan_en"]
    gates_off = [name for name, component in components.items()
                 if component["master"].startswith("ICG") and enable_port(name) != "scan_en"]
    report.check(not off_enable and not gates_off,
                 f"scan enables and clock gate test enables on scan_en ({len(off_enable)} flops, {len(gates_off)} gates off it)")

    chains = [tcl_list(item) for item in settings_list(settings["scan_chains"])]
    seen = set()
    lengths = {}
    def reach(net, bit):
        """Scan inputs and the scan output that a net reaches through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        for _ in range(64):
            following = []
            for current, inversions in frontier:
                for instance, pin in loads.get(current, []):
                    if instance == "PIN":
                        if pin == f"scan_out[{bit}]":
                            found.append(("PIN", inversions))
                        continue
                    master = components[instance]["master"]
                    if instance in scan_flops and pin == "SI":
                        found.append((instance, inversions))
                    elif pin == "A" and master.startswith(inverter_masters + buffer_masters):
                        output = net_of.get((instance, "Y"))
                        if output is not None:
                            following.append((output, inversions + master.startswith(inverter_masters)))
            if not following:
                break
            frontier = following
        return found

    for clock, bit in chains:
        net = net_of.get(("PIN", f"scan_in[{bit}]"))
        order = []
        inverters = 0
        ended = False
        while net is not None:
            targets = reach(net, bit)
            if len(targets) != 1:
                report.check(False, f"chain {bit}: net {net} reaches {len(targets)} scan inputs or outputs")
                break
            target, inversions = targets[0]
            inverters += inversions
            if target == "PIN":
                ended = True
                break
            if target in seen:
                report.check(False, f"chain {bit}: {target} is on a chain twice")
                break
            seen.add(target)
            order.append(target)
            net = net_of.get((target, "QN"))
        report.check(ended and order, f"chain {bit} runs from scan_in[{bit}] to scan_out[{bit}] through {len(order)} flops")
        if not order:
            continue
        clocks = {clock_source(flop, design, masters, net_of, driver_of) for flop in order}
        report.check(clocks == {clock}, f"chain {bit}: every flop on {clock} (found {sorted(str(item) for item in clocks)})")
        report.check((len(order) + inverters) % 2 == 0,
                     f"chain {bit}: true end to end ({len(order)} inverting flops, {inverters} inverters)")
        end_source = data_source_clock(order[-1], design, masters, net_of, driver_of)
        report.check(end_source in (None, clock), f"chain {bit}: does not end on a synchronizer's first stage")
        lengths.setdefault(clock, []).append(len(order))

    unchained = scan_flops - seen
    report.check(not unchained, f"every scan flop is on a chain ({len(unchained)} off, of {len(scan_flops)})")
    for clock, counts in lengths.items():
        report.check(max(counts) - min(counts) <= 1, f"chains on {clock} are balanced: {counts}")


def check_partition(design, masters, settings, report):
    dbu = design["dbu"]
    die = design["die"]
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin = float(settings["core_margin"])
    report.check(die == (0, 0, round(width * dbu), round(height * dbu)),
                 f"outline {width} x {height} um as set (DEF {die[2] / dbu} x {die[3] / dbu})")
    report.check(abs(width - 2 * height) < 0.001, "outline is 1:2, its long edge on the spine")

    core = (round(margin * dbu), round(margin * dbu), die[2] - round(margin * dbu), die[3] - round(margin * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["width"] * master["height"] * dbu * dbu
    utilization = 100.0 * used / core_area
    target = float(settings["utilization_target"])
    report.check(target - 1 <= utilization <= target + 4,
                 f"utilization {utilization:.1f}% within {target - 1:.0f} to {target + 4:.0f}% (target {target:.0f}%)")

    # corner blockage at the far corner of the crossbar end, where the sensor halo reaches in
    corner = round(float(settings["corner_blockage"]) * dbu)
    if settings["spine_edge"] != "bottom":
        raise CheckError("only a bottom spine edge is understood")
    wanted = (die[2] - corner, die[3] - corner, die[2], die[3])
    hard = [blockage["box"] for blockage in design["blockages"] if blockage["kind"] == "PLACEMENT" and not blockage["soft"]]
    report.check(wanted in hard, f"placement blockage at {tuple(value / dbu for value in wanted)}")
    inside = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"] in ("CORE", "BLOCK")
              and overlaps(footprint(component, masters, dbu), wanted)]
    report.check(not inside, f"no cell or macro inside the corner blockage ({len(inside)} found)")

    # pins: signal pins in the grid over the spine end, whose centres lie in the pin area
    layers = settings_list(settings["pin_layers"])
    area = [round(float(value) * dbu) for value in settings_list(settings["pin_area"])]
    misplaced = []
    supply_wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_wrong += [name for layer, _ in pin["shapes"] if layer != settings["supply_pin_layer"]]
            continue
        for layer, box in pin["shapes"]:
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            if layer not in layers or not (area[0] <= centre_x <= area[2] and area[1] <= centre_y <= area[3]):
                misplaced.append(f"{name} ({layer} at {box[0] / dbu}, {box[1] / dbu})")
    signal_count = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check(not misplaced, f"{signal_count} signal pins on {' and '.join(layers)} in the spine end's pin area "
                 f"{settings['pin_area']} ({len(misplaced)} not: {misplaced[:3]})")
    area_width = area[2] - area[0]
    for bus in settings_list(settings["interleaved_buses"]):
        xs = [(box[0] + box[2]) / 2 for name, pin in design["pins"].items()
              if re.fullmatch(re.escape(bus) + r"\[\d+\]", name) for _, box in pin["shapes"]]
        span = (max(xs) - min(xs)) / area_width if xs else 0.0
        report.check(span >= 0.8, f"{bus} spread over {span:.0%} of the pin area's width (at least 80%)")
    report.check(not supply_wrong, f"supply pins on {settings['supply_pin_layer']} ({len(set(supply_wrong))} not)")

    # memories: two mirrored pairs along the far edge, each facing a shared channel
    memories = sorted((name for name, component in design["components"].items()
                       if component["master"] == settings["memory_master"]),
                      key=lambda name: design["components"][name]["location"])
    report.check(len(memories) == 4, f"four {settings['memory_master']} ({len(memories)} found)")
    if len(memories) == 4:
        boxes = {name: footprint(design["components"][name], masters, dbu) for name in memories}
        for left, right in (memories[0:2], memories[2:4]):
            report.check(design["components"][left]["orientation"] in ("S", "FN")
                         and design["components"][right]["orientation"] in ("N", "FS"),
                         f"{left} and {right} face their pin edges into their channel")
            channel = (boxes[right][0] - boxes[left][2]) / dbu
            report.check(abs(channel - float(settings["memory_channel"])) < 0.1,
                         f"memory channel {channel:.2f} um between {left} and {right}, set {settings['memory_channel']}")
        top = max(box[3] for box in boxes.values())
        bottom = min(box[1] for box in boxes.values())
        report.check(die[3] - top <= round((margin + 0.3) * dbu) and top - bottom == min(box[3] - box[1] for box in boxes.values()),
                     f"memories in one row at the far end from the spine ({(die[3] - top) / dbu:.2f} um from it)")

    reorder = [name for name, component in design["components"].items()
               if component["master"] == settings["reorder_master"]]
    report.check(len(reorder) == 1, f"one {settings['reorder_master']} ({len(reorder)} found)")
    if len(reorder) == 1:
        component = design["components"][reorder[0]]
        box = footprint(component, masters, dbu)
        orientation = component["orientation"]
        pin_edge = box[0] if orientation in ("N", "FS") else box[2]
        inward = die[0] + round(margin * dbu) < pin_edge < die[2] - round(margin * dbu)
        limit = float(settings["reorder_spine_offset"]) + margin + 1
        report.check(box[1] <= round(limit * dbu) and inward,
                     f"reorder RAM {box[1] / dbu:.2f} um from the spine edge, pins facing the logic")

    # routing layers
    highest = "M5"
    signal = settings["signal_layers"].split("-")
    report.check(LAYER_ORDER.index(signal[-1]) <= LAYER_ORDER.index(highest)
                 and LAYER_ORDER.index(settings["clock_layers"].split("-")[-1]) <= LAYER_ORDER.index(highest),
                 f"signal and clock layers {settings['signal_layers']}, {settings['clock_layers']} up to {highest}")
    above = sorted(layer for layer in design["special_layers"]
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(highest))
    report.check(not above, f"supply wires up to {highest} ({above} above)")

    check_scan(design, masters, settings, report)


def check_top(design, masters, settings, report):
    dbu = design["dbu"]
    die = design["die"]
    limit = round(max(float(settings["spine"]), float(settings["back_channel"]), float(settings["middle_channel"])) * dbu)
    components = design["components"]

    partitions = sorted((name for name, component in components.items()
                         if component["master"] == settings["partition_master"]), key=lambda name: name)
    report.check(len(partitions) == 8, f"eight {settings['partition_master']} ({len(partitions)} found)")
    boxes = {name: footprint(components[name], masters, dbu) for name in partitions}
    centre_x = (die[0] + die[2]) / 2
    by_height = sorted(partitions, key=lambda name: (boxes[name][1] + boxes[name][3]) / 2)
    for index, name in enumerate(by_height):
        row = index // 2
        west = (boxes[name][0] + boxes[name][2]) / 2 < centre_x
        faces_north = row % 2 == 0
        wanted = {(True, True): "FS", (True, False): "N", (False, True): "S", (False, False): "FN"}[(west, faces_north)]
        orientation = components[name]["orientation"]
        report.check(orientation == wanted, f"{name} in row {row}, {'west' if west else 'east'}, is {orientation}, "
                     f"{wanted} wanted, so that its pin edge faces its spine and its crossbar end the middle channel")

    # channels between partitions and strips to the die edge
    widest = 0
    worst = None
    for name, box in boxes.items():
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        for other, second in boxes.items():
            if other == name:
                continue
            if second[1] < box[3] and box[1] < second[3]:
                if second[0] >= box[2]:
                    gaps["east"] = min(gaps["east"], second[0] - box[2])
                if second[2] <= box[0]:
                    gaps["west"] = min(gaps["west"], box[0] - second[2])
            if second[0] < box[2] and box[0] < second[2]:
                if second[1] >= box[3]:
                    gaps["north"] = min(gaps["north"], second[1] - box[3])
                if second[3] <= box[1]:
                    gaps["south"] = min(gaps["south"], box[1] - second[3])
        for side, gap in gaps.items():
            if gap > widest:
                widest = gap
                worst = f"{side} of {name}"
    report.check(widest <= limit, f"widest channel or strip {widest / dbu:.3f} um ({worst}), at most {limit / dbu:.0f}")

    # sensor at the centre, clear of the partitions, in a cell-free halo
    sensors = [name for name, component in components.items() if component["master"] == settings["sensor_master"]]
    report.check(len(sensors) == 1, f"one {settings['sensor_master']} ({len(sensors)} found)")
    if len(sensors) == 1:
        body = footprint(components[sensors[0]], masters, dbu)
        clear = [name for name, box in boxes.items() if overlaps(box, body)]
        report.check(not clear, f"sensor body clear of the partitions ({clear} overlap)")
        centre = ((body[0] + body[2]) / 2, (body[1] + body[3]) / 2)
        die_centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        offset = max(abs(centre[0] - die_centre[0]), abs(centre[1] - die_centre[1])) / dbu
        report.check(offset <= 1.0, f"sensor {offset:.3f} um from the centre of the die")
        halo = round(float(settings["sensor_halo"]) * dbu)
        ring = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)
        hard = [blockage["box"] for blockage in design["blockages"]
                if blockage["kind"] == "PLACEMENT" and not blockage["soft"]]
        covered = any(box[0] <= ring[0] and box[1] <= ring[1] and box[2] >= ring[2] and box[3] >= ring[3] for box in hard)
        report.check(covered, f"placement blockage over the sensor and its {settings['sensor_halo']} um halo")
        inside = [name for name, component in components.items()
                  if masters[component["master"]]["class"] == "CORE" and overlaps(footprint(component, masters, dbu), ring)]
        report.check(not inside, f"no cell in the sensor halo ({len(inside)} found)")

    # port edges and layers
    horizontal = settings_list(settings["horizontal_pin_layers"])
    vertical = settings_list(settings["vertical_pin_layers"])
    edges = [("west", settings_list(settings["west_ports"]), horizontal),
             ("east", settings_list(settings["east_ports"]), horizontal),
             ("south", settings_list(settings["south_ports"]), vertical)]
    placed_on = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for edge, patterns, layers in edges:
            if matches_any(name, patterns):
                placed_on[name] = (edge, layers)
                break
    unassigned = [name for name, pin in design["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and name not in placed_on]
    report.check(not unassigned, f"every port has an edge ({unassigned[:3]} have none)")
    for edge, _, layers in edges:
        wrong = []
        count = 0
        for name, (side, allowed) in placed_on.items():
            if side != edge:
                continue
            count += 1
            for layer, box in design["pins"][name]["shapes"]:
                on_edge = {"west": box[0] == die[0], "east": box[2] == die[2], "south": box[1] == die[1]}[edge]
                if not on_edge or layer not in allowed:
                    wrong.append(f"{name} ({layer})")
        report.check(not wrong, f"{count} ports on the {edge} edge on {' and '.join(layers)} ({len(wrong)} not: {wrong[:3]})")

    # routing layers and the bus band
    highest = "M7"
    report.check(LAYER_ORDER.index(settings["signal_layers"].split("-")[-1]) <= LAYER_ORDER.index(highest)
                 and LAYER_ORDER.index(settings["clock_layers"].split("-")[-1]) <= LAYER_ORDER.index(highest),
                 f"signal and clock layers {settings['signal_layers']}, {settings['clock_layers']} up to {highest}")
    # M6 pairs over every partition at the set distance from its spine edge, between its pin rows
    offset = float(settings["partition_pair_offset"])
    pitch = float(settings_list(settings["strap_m6"])[2])
    for name in partitions:
        box = boxes[name]
        spine_edge = box[1] if components[name]["orientation"] in ("N", "FN") else box[3]
        rows = sorted({int(first[1]) for layer, first, second in design.get("stripes", [])
                       if layer == "M6" and box[1] < int(first[1]) < box[3]
                       and min(int(first[0]), int(second[0])) < box[2] and max(int(first[0]), int(second[0])) > box[0]})
        pairs = []
        for y in rows:
            if pairs and y - pairs[-1][-1] <= dbu:
                pairs[-1].append(y)
            else:
                pairs.append([y])
        distances = [abs((pair[0] + pair[-1]) / 2 - spine_edge) / dbu for pair in pairs]
        off = [distance for distance in distances if abs((distance - offset + pitch / 2) % pitch - pitch / 2) > 0.1]
        report.check(pairs and not off, f"{name}: {len(pairs)} M6 pairs {', '.join(f'{d:.2f}' for d in distances)} um "
                     f"from its spine edge, at {offset} + {pitch}k ({len(off)} off)")

    check_scan(design, masters, settings, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vlsu_bank", "vlsu"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    report = Report()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
        masters = parse_lefs(lefs + arguments.lef)
        settings = parse_settings(f"flow/{arguments.level}/settings.tcl")
        design = parse_def(arguments.def_file)
        if arguments.level == "vlsu_bank":
            check_partition(design, masters, settings, report)
        else:
            check_top(design, masters, settings, report)
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 1

    if report.failures:
        print(f"floorplan check: {len(report.failures)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
