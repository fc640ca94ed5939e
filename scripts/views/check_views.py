import argparse
import fnmatch
import re
import sys
from pathlib import Path

failures = 0


def verdict(text, ok):
    global failures
    if not ok:
        failures += 1
    print(f"views: {text}: {'PASS' if ok else 'FAIL'}")


def slack(text):
    return None if text == "INF" else float(text)


# TIMING
# Each session wrote its worst slack between registers and the slack at every cluster pin.
def read_figures(path):
    worst = {}
    pins = {}
    if not Path(path).exists():
        return None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "pin" and len(fields) == 6:
            pins[fields[1]] = {"setup": slack(fields[4]), "hold": slack(fields[5])}
        else:
            sys.exit(f"{path}: cannot read: {line}")
    if set(worst) != {"setup", "hold"}:
        sys.exit(f"{path}: worst setup or hold missing")
    return worst, pins


def case_ports(sdc):
    return set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", Path(sdc).read_text(), re.M))


def compare_timing(args):
    crossings = {}
    for entry in args.crossing:
        name, modes = entry.split(":")
        crossings[name] = modes.split(",")

    for mode in args.modes:
        constant = case_ports(Path(args.cluster_views) / f"rxe_cluster_{mode}.sdc")
        for corner in args.corners:
            scene = f"{mode} {corner}"
            figures = [read_figures(Path(folder) / f"{method}_{mode}_{corner}.tsv") for folder, method in
                       ((args.reference, "flat"), (args.work, "views"), (args.reference, "cluster"))]
            if None in figures:
                verdict(f"{scene} timing: a session wrote no figures", False)
                continue
            (flat_worst, flat_pins), (views_worst, views_pins), (alone_worst, _) = figures

            # Worst slack: the top with the cluster's views, or the cluster alone
            for kind in ("setup", "hold"):
                hierarchical = min(views_worst[kind], alone_worst[kind])
                difference = hierarchical - flat_worst[kind]
                text = (f"{scene} worst {kind} between registers, views {hierarchical:.3f} ns, flat "
                        f"{flat_worst[kind]:.3f} ns, difference {difference:+.3f} ns, limit "
                        f"+{args.optimism:.2f}/-{args.pessimism:.2f} ns")
                # Flat timing of hold is still an open item of the project, so it is reported only.
                if kind == "hold":
                    print(f"views: {text}: not judged")
                    continue
                verdict(text, -args.pessimism <= difference <= args.optimism)

            # Slack at the cluster pins
            if set(flat_pins) != set(views_pins):
                verdict(f"{scene} cluster pins, {len(flat_pins)} flat and {len(views_pins)} in the views", False)
                continue
            for kind in ("setup", "hold"):
                worst_optimism = (0.0, "")
                worst_pessimism = (0.0, "")
                unexpected = []
                held = []
                both_open = 0
                for name in sorted(flat_pins):
                    port = name.split("/", 1)[1]
                    flat_slack = flat_pins[name][kind]
                    views_slack = views_pins[name][kind]
                    if flat_slack is None and views_slack is None:
                        both_open += 1
                        continue
                    if views_slack is None and port in constant:
                        held.append(f"{name} {flat_slack:.3f}")
                        continue
                    if views_slack is None or flat_slack is None:
                        unexpected.append(name)
                        continue
                    difference = views_slack - flat_slack
                    crossing = mode in crossings.get(re.sub(r"\[\d+\]$", "", port), [])
                    if difference > worst_optimism[0]:
                        worst_optimism = (difference, name)
                    if difference < worst_pessimism[0] and not crossing:
                        worst_pessimism = (difference, name)
                    if crossing:
                        print(f"views: {scene} {kind} at {name}, a clock crossing, views {views_slack:.3f} ns, "
                              f"flat {flat_slack:.3f} ns: pessimism not bounded")
                compared = len(flat_pins) - both_open - len(held) - len(unexpected)
                verdict(f"{scene} {kind} at {compared} cluster pins, most optimistic {worst_optimism[0]:+.3f} ns "
                        f"({worst_optimism[1] or 'none'}), limit +{args.optimism:.2f} ns", worst_optimism[0] <= args.optimism)
                verdict(f"{scene} {kind} at {compared} cluster pins, most pessimistic {worst_pessimism[0]:+.3f} ns "
                        f"({worst_pessimism[1] or 'none'}), limit -{args.pessimism:.2f} ns",
                        worst_pessimism[0] >= -args.pessimism)
                verdict(f"{scene} {kind}, pins timed on one side only: {len(unexpected)} "
                        f"({' '.join(unexpected[:4]) or 'none'}), limit 0", not unexpected)
                if held:
                    print(f"views: {scene} {kind}, pins held constant by the cluster's constraints in this mode and "
                          f"timed flat: {', '.join(held)}")


# READ-BACK
# Expected arcs of each port in each mode: the clock pin that every arc relates to, "clock"
# for a clock port, or None for a port with no arc.
SHIFT = ("scan_shift",)
CORE = ("func", "mbist")
EVERY = CORE + SHIFT
EXPECTED = {
    "rxe_cluster": [
        ("clk", EVERY, "clock"),
        ("ring_clk", CORE, "clock"),
        ("ring_clk", SHIFT, None),                 # the ring registers run on clk in shift
        ("test_mode", EVERY, None),
        ("scan_en", CORE, None),
        ("ring_in_*", CORE, "ring_clk"),
        ("ring_out_*", CORE, "ring_clk"),
        ("ring_rst_n", CORE, "ring_clk"),
        ("node_id*", CORE, "ring_clk"),
        ("wake", CORE, "ring_clk"),
        ("*", EVERY, "clk"),
    ],
    "rxe_top": [
        ("clk", EVERY, "clock"),
        ("ring_clk", CORE, "clock"),
        ("ring_clk", SHIFT, None),
        ("test_mode", EVERY, None),
        ("scan_en", CORE, None),
        ("mbist_en", SHIFT, None),                 # gated by test_mode in shift
        ("s[01]_axis_tkeep[[]0[]]", EVERY, None),  # unread, since TKEEP is contiguous from bit 0
        ("m_axis_tlast", EVERY, None),             # tied to 1
        ("ring_in_*", CORE, "ring_clk"),
        ("ring_out_*", CORE, "ring_clk"),
        ("ring_rst_n", CORE, "ring_clk"),
        ("*", EVERY, "clk"),
    ],
}
INPUT_CHECKS = {"setup", "hold", "recovery", "removal"}
CLOCK_CHECKS = {"period", "width"}
OUTPUT_ARC = "Reg Clk to Q"
SHAPE = re.compile(r"(\S+?) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\}?")
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}


def netlist_ports(path, level):
    text = Path(path).read_text()
    start = text.find(f"module {level} ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no module {level}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              text[start:end], re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_dump(path):
    dump = {"lef_pin": {}, "lib_pin": {}, "arc": [], "macro": None, "library": None, "obstruction": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro":
            dump["macro"] = fields[1:]
        elif fields[0] == "library":
            dump["library"] = fields[1:]
        elif fields[0] == "lef_pin":
            dump["lef_pin"][fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "lib_pin":
            dump["lib_pin"][fields[1]] = fields[2]
        elif fields[0] == "arc":
            dump["arc"].append(tuple(fields[1:4]))
        elif fields[0] == "obstruction":
            dump["obstruction"].append((fields[1], *map(float, fields[2:6])))
        else:
            sys.exit(f"{path}: cannot read: {line}")
    return dump


def messages(log):
    if not Path(log).exists():
        return None, None
    text = Path(log).read_text()
    if "readback: linking" not in text:
        return None, None
    reading = text.split("readback: linking")[0]
    errors = [line for line in reading.splitlines() if re.search(r"\bERROR\b|^Error", line)]
    warnings = [line for line in reading.splitlines() if "WARNING" in line]
    return errors, warnings


# Hard placement blockages of the routed DEF, and the layers blocked for routing over them
def def_keepouts(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    boxes = []
    layers = {}
    for line in (section.group(1).splitlines() if section else []):
        match = re.search(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if not match:
            continue
        box = tuple(int(value) / units for value in match.groups())
        if "PLACEMENT" in line and "SOFT" not in line:
            boxes.append(box)
        layer = re.search(r"- LAYER (\S+)", line)
        if layer:
            layers.setdefault(box, set()).add(layer.group(1))
    return [(box, layers.get(box, set())) for box in boxes]


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def check_keepouts(level, dump, keepouts):
    width, height = float(dump["macro"][2]), float(dump["macro"][3])
    outline = (0.0, 0.0, width, height)
    if not keepouts:
        print(f"views: {level} has no keep-out in its layout")
        return
    for box, layers in keepouts:
        free = width * height - overlap_area(outline, box)
        for layer in sorted(layers | {"OVERLAP"}):
            rectangles = [shape[1:] for shape in dump["obstruction"] if shape[0] == layer]
            inside = sum(overlap_area(rectangle, box) for rectangle in rectangles)
            covered = sum(overlap_area(rectangle, outline) for rectangle in rectangles) - inside
            verdict(f"{level} abstract on {layer} over the keep-out {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}, "
                    f"{inside:.1f} um2 blocked there and {covered / free:.1%} of the rest, limit 0 and 100%",
                    inside < 0.01 and abs(covered - free) < 1.0)


def expected_clock(level, mode, pin):
    for pattern, modes, clock in EXPECTED[level]:
        if mode in modes and fnmatch.fnmatchcase(pin, pattern):
            return clock
    return "unlisted"


def liberty_conditions(path):
    text = Path(path).read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def check_readback(args):
    ports = netlist_ports(args.netlist, args.level)
    lef_checked = False
    for mode in args.modes:
        for corner in args.corners:
            stem = f"{args.level}_{mode}_{corner}"
            errors, warnings = messages(Path(args.work) / f"{stem}.log")
            if errors is None:
                verdict(f"{stem} read back: the session did not finish", False)
                continue
            verdict(f"{stem} read back, {len(errors)} errors, {len(warnings)} warnings, limit 0 errors", not errors)
            for line in errors + warnings:
                print(f"views:   {line.strip()}")
            if not (Path(args.work) / f"{stem}.tsv").exists():
                verdict(f"{stem} read back: no figures written", False)
                continue
            dump = read_dump(Path(args.work) / f"{stem}.tsv")

            # Abstract, once: its pins against the netlist's ports
            if not lef_checked:
                lef_checked = True
                macro = dump["macro"]
                verdict(f"{args.level} LEF macro {macro[0]} of class {macro[1]}, {macro[2]} x {macro[3]} um",
                        macro[0] == args.level and macro[1] == "BLOCK")
                signal = {name: pin for name, pin in dump["lef_pin"].items() if pin[1] not in ("power", "ground")}
                supply = sorted(name for name, pin in dump["lef_pin"].items() if pin[1] in ("power", "ground"))
                missing = sorted(set(ports) - set(signal))
                extra = sorted(set(signal) - set(ports))
                verdict(f"{args.level} LEF signal pins {len(signal)} against {len(ports)} netlist ports, missing "
                        f"{' '.join(missing[:6]) or 'none'}, extra {' '.join(extra[:6]) or 'none'}", not missing and not extra)
                turned = sorted(name for name in set(signal) & set(ports) if signal[name][0] != ports[name])
                verdict(f"{args.level} LEF pin directions against the netlist, {len(turned)} differ", not turned)
                width, height = float(macro[2]), float(macro[3])
                inside = []
                for name, pin in signal.items():
                    boxes = [tuple(map(float, box[1:])) for box in SHAPE.findall(pin[2])]
                    if not any(x1 <= 0.001 or y1 <= 0.001 or x2 >= width - 0.001 or y2 >= height - 0.001
                               for x1, y1, x2, y2 in boxes):
                        inside.append(name)
                verdict(f"{args.level} LEF signal pins with no shape on the outline: {len(inside)} "
                        f"({' '.join(sorted(inside)[:6]) or 'none'})", not inside)
                verdict(f"{args.level} LEF supply pins {' '.join(supply) or 'none'}", {"VDD", "VSS"} <= set(supply))
                check_keepouts(args.level, dump, def_keepouts(args.def_file))

            # Liberty: library, corner, pins and arcs
            library, cell = dump["library"]
            conditions = liberty_conditions(Path(args.views) / f"{stem}.lib")
            verdict(f"{stem} library {library}, cell {cell}, nominal {conditions[0] if conditions else '?'} V "
                    f"{conditions[1] if conditions else '?'} C, corner {corner} is {CORNER_CONDITIONS[corner][0]} V "
                    f"{CORNER_CONDITIONS[corner][1]} C",
                    library == stem and cell == args.level and conditions == CORNER_CONDITIONS[corner])
            pins = dump["lib_pin"]
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
            verdict(f"{stem} Liberty pins {len(pins)} against {len(ports)} netlist ports, missing "
                    f"{' '.join(missing[:6]) or 'none'}, extra {' '.join(extra[:6]) or 'none'}, directions differ "
                    f"{len(turned)}", not missing and not extra and not turned)

            arcs = {}
            for source, target, role in dump["arc"]:
                arcs.setdefault(target, []).append((source, role))
            wrong = []
            for pin, direction in sorted(pins.items()):
                clock = expected_clock(args.level, mode, pin)
                found = arcs.get(pin, [])
                if clock == "unlisted":
                    ok = False
                elif clock is None:
                    ok = not found
                elif clock == "clock":
                    ok = {role for _, role in found} == CLOCK_CHECKS and {source for source, _ in found} == {pin}
                elif direction == "input":
                    roles = {role for _, role in found}
                    ok = bool(roles) and roles <= INPUT_CHECKS and roles & {"setup", "recovery"} \
                        and {source for source, _ in found} == {clock}
                else:
                    ok = bool(found) and {role for _, role in found} == {OUTPUT_ARC} \
                        and {source for source, _ in found} == {clock}
                if not ok:
                    wrong.append(f"{pin} ({', '.join(f'{source} {role}' for source, role in found) or 'no arc'})")
            verdict(f"{stem} arcs, {len(dump['arc'])} in all, {len(wrong)} pins without the expected arcs"
                    f"{': ' + '; '.join(wrong[:4]) if wrong else ''}", not wrong)


parser = argparse.ArgumentParser(description="Check the hand-off views.")
commands = parser.add_subparsers(dest="command", required=True)

timing = commands.add_parser("timing")
timing.add_argument("--reference", required=True)
timing.add_argument("--work", required=True)
timing.add_argument("--cluster-views", required=True)
timing.add_argument("--modes", nargs="+", required=True)
timing.add_argument("--corners", nargs="+", required=True)
timing.add_argument("--optimism", type=float, required=True)
timing.add_argument("--pessimism", type=float, required=True)
timing.add_argument("--crossing", nargs="*", default=[])

readback = commands.add_parser("readback")
readback.add_argument("--work", required=True)
readback.add_argument("--views", required=True)
readback.add_argument("--level", required=True)
readback.add_argument("--netlist", required=True)
readback.add_argument("--def", dest="def_file", required=True)
readback.add_argument("--modes", nargs="+", required=True)
readback.add_argument("--corners", nargs="+", required=True)

args = parser.parse_args()
if args.command == "timing":
    compare_timing(args)
else:
    check_readback(args)
sys.exit(1 if failures else 0)
