#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of Rosebud-RS."""

import argparse
import collections
import os
import re
import sys

PIN_SIDES = {
    "north": [r"disp_", r"flush_"],
    "south": [r"iss_"],
    "east": [r"chk_", r"ldwb_"],
    "west": [r"fill_", r"reg_", r"clk$", r"rst_n$", r"scan_"],
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def read_config(path, settings, depth=0):
    """Make variables of a settings file, with the files it includes read where the include stands."""
    if depth > 8:
        raise SystemExit(f"check_floorplan: {path}: includes nest too deep")
    for line in open(path):
        included = re.match(r"\s*(-|s)?include\s+(\S+)\s*$", line)
        if included:
            if included.group(1) and not os.path.exists(included.group(2)):
                continue
            read_config(included.group(2), settings, depth + 1)
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)


def tcl_expression(text, settings, where):
    """The value of an expr over numbers and variables set before it."""
    def value(match):
        if match.group(1) not in settings:
            raise SystemExit(f"check_floorplan: {where}: ${match.group(1)} is not set before it is used")
        return f"({settings[match.group(1)]})"
    arithmetic = re.sub(r"\$(\w+)", value, text)
    if not re.fullmatch(r"[\d.\s()+\-*/]+", arithmetic):
        raise SystemExit(f"check_floorplan: {where}: cannot read the expression {text}")
    return repr(eval(arithmetic, {"__builtins__": {}}))


def read_geometry(path, settings, depth=0):
    """Tcl variables of a geometry file and the files it sources: words, braced lists and exprs."""
    if depth > 8:
        raise SystemExit(f"check_floorplan: {path}: sources nest too deep")
    for number, line in enumerate(open(path), 1):
        sourced = re.match(r"\s*source\s+(\S+)\s*$", line)
        if sourced:
            read_geometry(sourced.group(1), settings, depth + 1)
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
            continue
        match = re.match(r"\s*set\s+(\w+)\s+\{([^{}]*)\}\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
            continue
        match = re.match(r"\s*set\s+(\w+)\s+\[expr\s+\{([^{}]*)\}\]\s*$", line)
        if match:
            settings[match.group(1)] = tcl_expression(match.group(2), settings, f"{path}:{number}")
            continue
        if re.match(r"\s*set\s", line):
            raise SystemExit(f"check_floorplan: {path}:{number}: cannot read '{line.strip()}'")


def read_settings(config, geometry):
    settings = {}
    read_config(config, settings)
    read_geometry(geometry, settings)
    return settings


def read_lef_masters(paths):
    """Size, class and pin directions of every LEF macro."""
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """The sections of a DEF that the checks need, in microns."""
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    record = ""
    scale = 1000.0
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS) ", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        record += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, record = record.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name = match.group(1).replace("\\", "")
                design["components"][name] = {
                    "master": match.group(2),
                    "x": float(match.group(4)) / scale,
                    "y": float(match.group(5)) / scale,
                    "orientation": match.group(6),
                }
        elif section == "PINS":
            match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            if match:
                design["pins"][match.group(1)] = {
                    "layer": match.group(2),
                    "x": float(match.group(3)) / scale,
                    "y": float(match.group(4)) / scale,
                    "use": use.group(1) if use else "SIGNAL",
                }
        elif section == "BLOCKAGES":
            rect = [float(value) / scale for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
            layer = re.match(r"- LAYER (\S+)", text)
            partial = re.search(r"PARTIAL (\S+)", text)
            design["blockages"].append({
                "kind": "routing" if layer else "placement",
                "layer": layer.group(1) if layer else None,
                "partial": float(partial.group(1)) if partial else None,
                "rect": tuple(rect[:4]),
            })
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            if match:
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
                design["nets"][match.group(1)] = pins
    return design


def close(a, b, tolerance):
    return abs(a - b) <= tolerance


def check_outline(report, design, core, aspect=1.5):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    report.check(close(width / height, aspect, 0.015), f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f} ({aspect:g})")
    report.check(core[0] >= left and core[1] >= bottom and core[2] <= right and core[3] <= top, "core inside the die")


def check_utilization(report, design, core, masters, settings):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, f"cell {component['master']} has a LEF")
            return
        if not re.match(r"^(FILLER|DECAP)", component["master"]):
            area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = float(settings["utilization_target"])
    report.check(target - 10.0 <= utilization <= target + 2.0,
                 f"utilization {utilization:.1f}% of the core (cells, taps and macros) against {target:.0f}% at the end")


def check_keepout(report, design, core, settings, keepout="shares"):
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if keepout == "box":
        box = [float(value) for value in settings["monitor_box"].split()]
        if len(box) != 4 or not close(box[2] - box[0], box[3] - box[1], 1e-3):
            report.check(False, f"monitor_box {settings['monitor_box']} is a square given by two corners")
            return
        x, y, size = box[0], box[1], box[2] - box[0]
    else:
        size = float(settings["monitor_size"])
        x = core[0] + float(settings["monitor_x"]) * core_width
        y = core[1] + float(settings["monitor_y"]) * core_height
    wanted = (x, y, x + size, y + size)

    def same(rect):
        return all(close(a, b, 0.01 * core_width) for a, b in zip(rect, wanted)) and close(rect[2] - rect[0], size, 0.05)

    hard = [b for b in design["blockages"] if b["kind"] == "placement" and b["partial"] is None and same(b["rect"])]
    report.check(len(hard) == 1, f"monitor keep-out blocked for placement at ({x:.1f}, {y:.1f}), {size:.0f} x {size:.0f} um")
    for layer in ["M1", "M2", "M3", "M4"]:
        routed = [b for b in design["blockages"] if b["kind"] == "routing" and b["layer"] == layer and same(b["rect"])]
        report.check(len(routed) == 1, f"monitor keep-out blocked for routing on {layer}")
    report.check(x + size <= core[2] - float(settings["east_strip"]) * core_width, "monitor keep-out west of the east strip")


def check_east_strip(report, design, core, masters, settings):
    strip_left = core[2] - float(settings["east_strip"]) * (core[2] - core[0])
    density = float(settings["east_strip_density"])
    partial = [b for b in design["blockages"] if b["partial"] is not None and close(b["rect"][0], strip_left, 0.5)
               and b["rect"][2] >= core[2] - 0.5 and b["rect"][1] <= core[1] + 0.5 and b["rect"][3] >= core[3] - 0.5]
    report.check(len(partial) == 1 and close(partial[0]["partial"], density, 0.5),
                 f"east strip from x = {strip_left:.1f} um held to {density:.0f}% density")
    intruders = [name for name, c in design["components"].items()
                 if masters[c["master"]]["class"] == "BLOCK" and c["x"] + footprint(c, masters)[0] > strip_left + 1e-3]
    report.check(not intruders, "no macro in the east strip" + (f": {intruders[:3]}" if intruders else ""))


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def side_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design, core, east_strip=True):
    die = design["die"]
    width = die[2] - die[0]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in signal.items():
        sides = [side for side, patterns in PIN_SIDES.items() if any(re.match(p, name) for p in patterns)]
        if not sides or side_of(pin, die) != sides[0]:
            wrong.append(f"{name} on the {side_of(pin, die)} edge")
    report.check(signal and not wrong, f"{len(signal)} signal pins on their edges" + (f": {wrong[:4]}" if wrong else ""))

    # The 90% rule keeps north and south pins out of the east strip, so that they hold their
    # coordinates in the shrink. Without a strip there is nothing for it to protect.
    if east_strip:
        far = [name for name, pin in signal.items() if side_of(pin, die) in ("north", "south") and pin["x"] > die[0] + 0.9 * width]
        report.check(not far, "north and south pins in the west 90% of the width" + (f": {far[:4]}" if far else ""))

    clock = signal.get("clk")
    middle = (die[1] + die[3]) / 2
    report.check(clock is not None and side_of(clock, die) == "west" and close(clock["y"], middle, 0.01 * (die[3] - die[1])),
                 "clk in the middle of the west edge")

    for prefix, width_bits in (("disp_uop", 104), ("iss_uop", 92)):
        spans = []
        for lane in range(4):
            xs = [signal[f"{prefix}[{bit}]"]["x"] for bit in range(lane * width_bits, (lane + 1) * width_bits)
                  if f"{prefix}[{bit}]" in signal]
            spans.append((min(xs), max(xs)) if xs else None)
        ordered = all(spans) and all(spans[lane][1] < spans[lane + 1][0] for lane in range(3))
        report.check(ordered, f"{prefix} lanes 0 to 3 from west to east")

    high = [name for name, pin in signal.items() if LAYERS.index(pin["layer"]) > LAYERS.index("M7")]
    report.check(not high, "signal pins on M7 or below")
    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check(supply and all(pin["layer"] == "M9" for pin in supply), "supply pins on M9")


def check_macros(report, design, core, masters, settings):
    replay_width = float(settings["replay_width"])
    channel = float(settings["replay_channel"])
    replay = sorted((c["x"], name, c) for name, c in design["components"].items() if c["master"] == "fakeregfile_64x64")
    report.check(len(replay) == 16, f"{len(replay)} replay-queue macros (16)")
    if len(replay) == 16:
        rows = {round(c["y"], 3) for _, _, c in replay}
        report.check(rows == {round(core[1], 3)}, "replay-queue macros in one row on the south edge of the core")
        orientations = [c["orientation"] for _, _, c in replay]
        report.check(orientations == ["FN", "N"] * 8, "replay-queue pairs mirrored (FN, N), pins facing their channel")
        gaps = [replay[k + 1][0] - (replay[k][0] + replay_width) for k in range(15)]
        channels = gaps[0::2]
        backs = gaps[1::2]
        report.check(all(gap >= 7.0 - 1e-3 for gap in channels), f"pin channels of {min(channels):.2f} um or more (7 um)")
        report.check(all(close(gap, 0.0, 1e-3) for gap in backs), "backs of neighbouring pairs abutted")

    payload_width = float(settings["payload_width"])
    payload = sorted((c["x"], name, c) for name, c in design["components"].items() if c["master"] == "fakeregfile_32x46")
    report.check(len(payload) == 8, f"{len(payload)} payload macros (8)")
    if len(payload) == 8 and len(replay) == 16:
        orientations = [c["orientation"] for _, _, c in payload]
        report.check(orientations == ["FN", "N"] * 4, "payload pairs mirrored (FN, N)")
        channels = [payload[2 * k + 1][0] - (payload[2 * k][0] + payload_width) for k in range(4)]
        report.check(all(gap >= 7.0 - 1e-3 for gap in channels), f"payload pin channels of {min(channels):.2f} um or more")
        row_top = core[1] + float(settings["replay_height"])
        placed = True
        for port in range(4):
            middle = (payload[2 * port][0] + payload[2 * port + 1][0] + payload_width) / 2
            column = (replay[4 * port][0], replay[4 * port + 3][0] + replay_width)
            placed &= column[0] <= middle <= column[1] and payload[2 * port][2]["y"] > row_top
        report.check(placed, "each payload pair above its port's replay-queue group")


def trace_clock(net, nets, by_pin, components, masters, depth=0):
    """The port that clocks a net, through clock gates, buffers and inverters."""
    if depth > 50:
        return None
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return pin
    for inst, pin in nets.get(net, []):
        component = components.get(inst)
        if not component or masters[component["master"]]["pins"].get(pin) != "OUTPUT":
            continue
        master = component["master"]
        source_pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|INV|HB)", master) else None
        if source_pin and (inst, source_pin) in by_pin:
            return trace_clock(by_pin[(inst, source_pin)], nets, by_pin, components, masters, depth + 1)
    return None


def check_scan(report, design, masters):
    nets = design["nets"]
    components = design["components"]
    by_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    report.check(not plain, f"every flop a scan flop" + (f": {plain[:3]}" if plain else ""))
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}

    def follow(net, seen):
        """Flops reached from a net through buffers, to the next SI or to a scan_out port."""
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
            if inst in flops and pin == "SI":
                return ("flop", inst)
        for inst, pin in nets.get(net, []):
            component = components.get(inst)
            if component and re.match(r"^(BUF|HB)", component["master"]) and pin == "A" and inst not in seen:
                seen.add(inst)
                found = follow(by_pin.get((inst, "Y")), seen)
                if found:
                    return found
        return None

    chained = set()
    for chain in range(4):
        start = by_pin.get(("PIN", f"scan_in[{chain}]"))
        step = follow(start, set()) if start else None
        members = []
        while step and step[0] == "flop" and step[1] not in chained:
            members.append(step[1])
            chained.add(step[1])
            step = follow(by_pin.get((step[1], "QN")), set())
        ends = step == ("port", f"scan_out[{chain}]")
        clocks = collections.Counter(trace_clock(by_pin.get((flop, "CLK")), nets, by_pin, components, masters) for flop in members)
        wanted = "reg_clk" if chain == 3 else "clk"
        report.check(members and ends, f"chain {chain} from scan_in[{chain}] through {len(members)} flops to scan_out[{chain}]")
        report.check(members and set(clocks) == {wanted}, f"chain {chain} holds {wanted} flops only ({dict(clocks)})")
    report.check(chained == flops, f"every scan flop in a chain ({len(chained)} of {len(flops)})")


def check_layers(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check(low in LAYERS and high == "M7" and LAYERS.index(low) <= LAYERS.index(high),
                 f"signal routing from {low} to {high} (M1 to M7)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--geometry", required=True, help="flow/geometry.tcl")
    parser.add_argument("--keepout", choices=["shares", "box"], default="shares",
                        help="monitor keep-out as shares of the core (monitor_x, monitor_y, monitor_size) "
                        "or at the absolute corners of monitor_box")
    parser.add_argument("--aspect", type=float, default=1.5, help="width of the die over its height, to 1%%")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config, arguments.geometry)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform))
            if re.match(r"(asap7sc7p5t_28_.*_1x_220121a|fakeregfile_.*)\.lef$", name)]
    masters = read_lef_masters(lefs)
    design = read_def(arguments.def_file)
    report = Report()

    if "die" not in design or not design["components"] or not design["pins"]:
        report.check(False, f"{arguments.def_file} holds a die, components and pins")
        return 1
    core = tuple(float(value) for value in settings["CORE_AREA"].split())

    check_outline(report, design, core, arguments.aspect)
    check_utilization(report, design, core, masters, settings)
    check_keepout(report, design, core, settings, arguments.keepout)
    east_strip = float(settings["east_strip"]) != 0
    if east_strip:
        check_east_strip(report, design, core, masters, settings)
    else:
        print(f"NOTE  no east strip in {arguments.geometry} (east_strip 0), so its density, macro and 90% pin checks are skipped")
    check_pins(report, design, core, east_strip)
    check_macros(report, design, core, masters, settings)
    check_scan(report, design, masters)
    check_layers(report, settings)

    print(f"{report.failures} of the floorplan and scan checks failed" if report.failures else "floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
