#!/usr/bin/env python3
"""Hand-off views of farsund_sbm against the final database, the pin file and the port budgets."""

import argparse
import hashlib
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL = "farsund_sbm"
CORNERS = ["SS", "TT", "FF"]
BUDGET_CORNER = "SS"
LATENCY_TOLERANCE_PS = 10.0
# LEF coordinates are written on a 1 nm grid
GRID_UM = 0.0005

failures = []


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


def check(name, passed, detail):
    print(f"check_views: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def existing(path):
    path = ROOT / path
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def bits_text(names, limit=4):
    names = sorted(names)
    shown = " ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# netlist ports

DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;\s*")


def read_netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not inside:
                inside = re.match(rf"\s*module\s+{CELL}\b", line) is not None
                continue
            text = line.strip()
            if re.match(r"(input|output|inout)\b", text):
                match = DECLARATION.fullmatch(line)
                if not match:
                    fail(f"{path}:{number}: unparsed port declaration {text!r}")
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and text:
                break
    if not inside:
        fail(f"{path} has no module {CELL}")
    if not ports:
        fail(f"{path}: module {CELL} declares no ports")
    return ports


# LEF abstract

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
LEF_LINES = {
    "VERSION": r"VERSION \S+ ;",
    "BUSBITCHARS": r'BUSBITCHARS "\S\S" ;',
    "DIVIDERCHAR": r'DIVIDERCHAR "\S" ;',
    "UNITS": r"UNITS",
    "DATABASE": rf"DATABASE MICRONS {NUMBER} ;",
    "MACRO": r"MACRO (\S+)",
    "FOREIGN": rf"FOREIGN \S+(?: {NUMBER} {NUMBER})?(?: \S+)? ;",
    "CLASS": r"CLASS \S+(?: \S+)? ;",
    "ORIGIN": rf"ORIGIN ({NUMBER}) ({NUMBER}) ;",
    "SIZE": rf"SIZE ({NUMBER}) BY ({NUMBER}) ;",
    "SYMMETRY": r"SYMMETRY(?: \S+)+ ;",
    "SITE": r"SITE \S+ ;",
    "PIN": r"PIN (\S+)",
    "DIRECTION": r"DIRECTION (INPUT|OUTPUT|INOUT) ;",
    "USE": r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;",
    "SHAPE": r"SHAPE \S+ ;",
    "PORT": r"PORT",
    "OBS": r"OBS",
    "LAYER": r"LAYER (\S+) ;",
    "RECT": rf"RECT +({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;",
    "END": r"END(?: (\S+))?",
}


def read_lef(path):
    macro, size, origin = None, None, (0.0, 0.0)
    pins, pin, layer, section = {}, None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            match = re.fullmatch(LEF_LINES[key], text) if key in LEF_LINES else None
            if not match:
                fail(f"{path}:{number}: unparsed line {text!r}")
            if key == "MACRO":
                if macro is not None:
                    fail(f"{path}:{number}: a second macro {match.group(1)}")
                macro = match.group(1)
            elif key == "SIZE":
                size = (float(match.group(1)), float(match.group(2)))
            elif key == "ORIGIN":
                origin = (float(match.group(1)), float(match.group(2)))
            elif key == "PIN":
                pin = pins.setdefault(match.group(1), {"direction": None, "use": "SIGNAL", "shapes": []})
                section = "pin"
            elif key in ("DIRECTION", "USE"):
                if section != "pin":
                    fail(f"{path}:{number}: {key} outside a pin")
                pin[key.lower()] = match.group(1)
            elif key == "PORT":
                section = "port"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = match.group(1)
            elif key == "RECT" and section == "port":
                pin["shapes"].append((layer, *(float(value) for value in match.groups())))
            elif key == "END":
                if section == "port" and match.group(1) is None:
                    section = "pin"
                elif section in ("pin", "obs"):
                    section, pin = None, None
    if macro != CELL:
        fail(f"{path} holds macro {macro}, not {CELL}")
    if size is None:
        fail(f"{path} has no SIZE")
    for name, found in pins.items():
        if found["direction"] is None or not found["shapes"]:
            fail(f"{path}: pin {name} lacks a direction or a shape")
    return size, origin, pins


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    text = pathlib.Path(path).read_text()
    tokens = []
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word[1:-1] if word.startswith('"') else word, word.startswith('"'), line))
        line += word.count("\n")
        position = match.end()

    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else ("", False, line)

    def take(expected=None):
        nonlocal index
        word, quoted, at = peek()
        if index >= len(tokens) or (expected is not None and (word != expected or quoted)):
            fail(f"{path}:{at}: unparsed statement near {word!r}" + (f", {expected!r} expected" if expected else ""))
        index += 1
        return word

    def statements(group):
        while index < len(tokens) and peek()[0] != "}":
            name, quoted, at = peek()
            if quoted or name in "{}();:,":
                fail(f"{path}:{at}: unparsed statement near {name!r}")
            take()
            if peek()[0] == ":" and not peek()[1]:
                take(":")
                group.attributes[name] = take()
                if peek()[0] == ";" and not peek()[1]:
                    take(";")
            elif peek()[0] == "(" and not peek()[1]:
                take("(")
                arguments = []
                while peek()[0] != ")" or peek()[1]:
                    arguments.append(take())
                    if peek()[0] == "," and not peek()[1]:
                        take(",")
                take(")")
                if peek()[0] == "{" and not peek()[1]:
                    take("{")
                    child = Group(name, arguments, at)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    if peek()[0] == ";" and not peek()[1]:
                        take(";")
            else:
                fail(f"{path}:{at}: unparsed statement after {name!r}")

    root = Group("file", [], 1)
    statements(root)
    if index != len(tokens):
        fail(f"{path}:{peek()[2]}: unparsed text after the library")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text, path, at):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        fail(f"{path}:{at}: unparsed table {text!r}")


def liberty_model(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        fail(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{path}: capacitance unit is {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [CELL]]
    if len(cells) != 1:
        fail(f"{path} has no cell {CELL}")

    pins = {}

    def add_pin(group, bus_direction):
        timings = []
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            arcs = {"related_pin": timing.attributes.get("related_pin"),
                    "timing_type": timing.attributes.get("timing_type", "combinational"), "tables": {}}
            for table in timing.groups:
                if "values" not in table.attributes:
                    fail(f"{path}:{table.line}: table {table.kind} has no values")
                index = table.attributes.get("index_1")
                arcs["tables"][table.kind] = (numbers(index[0], path, table.line) if index else None,
                                              numbers(table.attributes["values"][0], path, table.line))
            timings.append(arcs)
        name = group.arguments[0]
        pins[name] = {"direction": group.attributes.get("direction", bus_direction), "timings": timings}

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    add_pin(member, group.attributes.get("direction"))
    return pins


def table_at(table, load):
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail(f"a table has {len(index)} indices and {len(values)} values")
    # linear between the two nearest points, and beyond the ends on the end segments
    upper = next((position for position, value in enumerate(index) if value >= load), len(index) - 1)
    upper = max(upper, 1)
    x0, x1, y0, y1 = index[upper - 1], index[upper], values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# pin file

def read_pin_file(path):
    try:
        import tkinter
    except ImportError:
        fail("this Python has no tkinter, so the pin file can't be read as Tcl")
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(f"source {{{path}}}")
        lists = {name: interpreter.splitlist(interpreter.getvar(name))
                 for name in ("north_layers", "north_groups", "north_centre_pins", "south_layers", "south_pins")}
    except tkinter.TclError as error:
        fail(f"{path}: {error}")
    lists["north_groups"] = [list(interpreter.splitlist(group)) for group in lists["north_groups"]]
    return lists


def ports_in_order(names, ports):
    ordered = []
    for name in names:
        if name in ports:
            ordered.append(name)
            continue
        bits = sorted((int(match.group(1)), port) for port in ports
                      for match in [re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", port)] if match)
        if not bits:
            fail(f"the pin file names {name}, which is no port of the netlist")
        ordered += [port for _, port in bits]
    return ordered


# clock arrival from the routed database

def file_key(path):
    status = path.stat()
    return f"{path.resolve()}:{status.st_size}:{status.st_mtime_ns}"


def measure(corner, database, spef, work, openroad):
    script = ROOT / "scripts/view_latency.tcl"
    key = hashlib.sha256(" ".join([file_key(database), file_key(spef), file_key(script),
                                   file_key(ROOT / "constraints/func.sdc"), corner]).encode()).hexdigest()
    output = work / f"arrival_{corner}.txt"
    log = work / f"arrival_{corner}.log"
    stamp = work / f"arrival_{corner}.key"

    # A measurement of the same database, SPEF and script is taken again from
    # the work folder, because each session takes minutes.
    if not (output.is_file() and stamp.is_file() and stamp.read_text().strip() == key):
        output.unlink(missing_ok=True)
        stamp.unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DB=str(database), CHECK_SPEF=str(spef),
                           CHECK_OUT=str(output))
        command = shlex.split(openroad) + ["-exit", "-no_init", "-threads", "2", "-log", str(log), str(script)]
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                    timeout=3600)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past 3600 s at {corner}")
        if result.returncode != 0 or not output.is_file():
            fail(f"openroad failed at {corner}, see {log}")
        stamp.write_text(key + "\n")

    die, periods, sinks, counts = None, {}, {}, {}
    for line in output.read_text().splitlines():
        fields = line.split()
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "period" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "sink" and len(fields) == 5:
                sinks.setdefault(fields[1], []).append((float(fields[3]) + float(fields[4])) / 2)
            elif fields[0] == "end" and len(fields) == 3:
                counts[fields[1]] = int(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{output}: unparsed line {line!r}")
    if die is None or not counts or any(len(sinks.get(clock, [])) != count for clock, count in counts.items()):
        fail(f"{output} is incomplete")
    for clock in counts:
        if not sinks[clock]:
            fail(f"{clock} reaches no register at {corner}")
    means = {clock: statistics.fmean(values) for clock, values in sinks.items()}
    return die, periods, means, {clock: len(values) for clock, values in sinks.items()}


# constraints as the timer holds them

SDC_LINES = {
    "create_clock": re.compile(rf"create_clock -name (\S+) -period ({NUMBER}) (?:-waveform \{{[^}}]*\}} )?"
                               r"\[get_ports \{(\S+)\}\]"),
    "set_clock_uncertainty": re.compile(rf"set_clock_uncertainty (-setup|-hold) ({NUMBER}) (\S+)"),
    "set_load": re.compile(rf"set_load -pin_load ({NUMBER}) \[get_ports \{{(\S+)\}}\]"),
    "set_input_delay": re.compile(rf"set_input_delay ({NUMBER}) -clock \[get_clocks \{{(\S+)\}}\] (-min|-max) "
                                  r"-add_delay(?: -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]"),
    "set_output_delay": re.compile(rf"set_output_delay ({NUMBER}) -clock \[get_clocks \{{(\S+)\}}\] (-min|-max) "
                                   r"-add_delay(?: -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]"),
}


def read_budgets(path):
    clocks, uncertainty, loads, budgets = {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            command = text.split(" ", 1)[0]
            if command not in SDC_LINES:
                continue
            match = SDC_LINES[command].fullmatch(text)
            if not match:
                fail(f"{path}:{number}: unparsed line {text[:100]!r}")
            if command == "create_clock":
                clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
            elif command == "set_clock_uncertainty" and match.group(1) == "-setup":
                uncertainty[match.group(3)] = float(match.group(2))
            elif command == "set_load":
                loads[match.group(2)] = float(match.group(1))
            elif command in ("set_input_delay", "set_output_delay") and match.group(3) == "-max":
                budgets[match.group(4)] = (command.split("_")[1], match.group(2), float(match.group(1)))
    if not clocks or not budgets:
        fail(f"{path} holds no clocks or no port budgets")
    for clock in clocks:
        if clock not in uncertainty:
            fail(f"{path} gives {clock} no setup uncertainty")
    return clocks, uncertainty, loads, budgets


# checks

def check_ports(ports, lef_pins, models):
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    views = [("LEF", {name: pin["direction"].lower() for name, pin in lef_pins.items() if name not in supplies})]
    views += [(f"Liberty {corner}", {name: (pin["direction"] or "").lower() for name, pin in model.items()
                                     if name not in supplies}) for corner, model in models.items()]
    inputs = sum(1 for direction in ports.values() if direction == "input")
    for view, pins in views:
        missing = [port for port in ports if port not in pins]
        extra = [pin for pin in pins if pin not in ports]
        turned = [port for port in ports if port in pins and pins[port] != ports[port]]
        problems = []
        if missing:
            problems.append(f"{len(missing)} ports missing ({bits_text(missing)})")
        if extra:
            problems.append(f"{len(extra)} pins that are no port ({bits_text(extra)})")
        if turned:
            problems.append(f"{len(turned)} with another direction ({bits_text(turned)})")
        check(f"ports {view}", not problems,
              "; ".join(problems) if problems else
              f"{len(ports)} ports ({inputs} in, {len(ports) - inputs} out) with the netlist's directions")


def check_pins(lef_pins, size, pin_file, ports):
    width, height = size

    def shape(name):
        pin = lef_pins.get(name)
        if pin is None:
            fail(f"port {name} has no LEF pin")
        layers = {item[0] for item in pin["shapes"]}
        x_low = min(item[1] for item in pin["shapes"])
        y_low = min(item[2] for item in pin["shapes"])
        x_high = max(item[3] for item in pin["shapes"])
        y_high = max(item[4] for item in pin["shapes"])
        side = ("north" if abs(y_high - height) < GRID_UM else "south" if abs(y_low) < GRID_UM else
                "east" if abs(x_high - width) < GRID_UM else "west" if abs(x_low) < GRID_UM else "inside")
        return {"layer": " ".join(sorted(layers)), "side": side, "x": (x_low + x_high) / 2}

    def judge(label, names, side, layers, span=None):
        shapes = [shape(name) for name in names]
        off_side = [name for name, item in zip(names, shapes) if item["side"] != side]
        wrong_layer = [name for position, (name, item) in enumerate(zip(names, shapes))
                       if item["layer"] != layers[position % len(layers)]]
        swapped = [names[position + 1] for position in range(len(names) - 1)
                   if shapes[position + 1]["x"] <= shapes[position]["x"]]
        check(f"pins {label} side", not off_side,
              f"{len(off_side)} of {len(names)} not on the {side} edge ({bits_text(off_side)})" if off_side else
              f"{len(names)} pins on the {side} edge")
        check(f"pins {label} layers", not wrong_layer,
              f"{len(wrong_layer)} on another layer ({bits_text(wrong_layer)})" if wrong_layer else
              f"{' and '.join(layers)} in turn")
        check(f"pins {label} order", not swapped,
              f"{len(swapped)} pins west of the pin before them ({bits_text(swapped)})" if swapped else
              f"west to east from {names[0]} to {names[-1]}")
        if span is not None:
            west = min(item["x"] for item in shapes)
            east = max(item["x"] for item in shapes)
            check(f"pins {label} span", span[0] <= west and east <= span[1],
                  f"{west:.3f} to {east:.3f} um, allowed {span[0]:.3f} to {span[1]:.3f} um")

    listed = []
    groups = pin_file["north_groups"]
    quarter = width / len(groups)
    for position, group in enumerate(groups):
        names = ports_in_order(group, ports)
        judge(f"north {group[0]}", names, "north", pin_file["north_layers"],
              (position * quarter, (position + 1) * quarter))
        listed += names
    north = [name for group in groups for name in ports_in_order(group, ports)]
    check("pins north groups", all(shape(a)["x"] < shape(b)["x"] for a, b in zip(north, north[1:])),
          f"{len(groups)} groups west to east, {len(north)} pins")

    centre = ports_in_order(pin_file["north_centre_pins"], ports)
    shapes = [shape(name) for name in centre]
    near = [name for name, item in zip(centre, shapes)
            if item["side"] == "north" and item["layer"] in pin_file["north_layers"]
            and abs(item["x"] - width / 2) < 1.0]
    check("pins north centre", len(near) == len(centre) and
          all(a["x"] < b["x"] for a, b in zip(shapes, shapes[1:])),
          " ".join(f"{name} {item['layer']} at {item['x']:.3f} um" for name, item in zip(centre, shapes)) +
          f", centre {width / 2:.3f} um")
    listed += centre

    south = ports_in_order(pin_file["south_pins"], ports)
    judge("south", south, "south", pin_file["south_layers"])
    listed += south

    unlisted = [name for name in ports if name not in listed]
    repeated = {name for name in listed if listed.count(name) > 1} if len(set(listed)) != len(listed) else set()
    check("pins listed", not unlisted and not repeated,
          f"{len(unlisted)} ports not in the pin file ({bits_text(unlisted)}), {len(repeated)} listed twice"
          if unlisted or repeated else f"every port is in the pin file once")


def clock_tree_latency(model, port):
    pin = model.get(port)
    found = {}
    for timing in (pin or {}).get("timings", []):
        if timing["timing_type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in timing["tables"]:
            found[timing["timing_type"].split("_")[0]] = timing["tables"]["cell_rise"][1][0]
    return found


def check_budgets(model, clocks, uncertainty, loads, budgets, means, allowed):
    clock_of_port = {values["port"]: clock for clock, values in clocks.items()}
    groups = {}
    missing = []
    for port, (kind, clock, budget) in sorted(budgets.items()):
        if clock not in means:
            fail(f"port {port} is budgeted on {clock}, whose arrival was not measured")
        pin = model.get(port)
        if pin is None:
            fail(f"port {port} has a budget but no Liberty pin")
        # inside allowance from the mean arrival, as the constraints take it
        allowance = clocks[clock]["period"] - uncertainty[clock] - budget
        if kind == "input":
            arcs = [timing for timing in pin["timings"] if timing["timing_type"] == "setup_rising"
                    and clock_of_port.get(timing["related_pin"]) == clock]
            values = [table[1][0] for timing in arcs
                      for name, table in timing["tables"].items() if name.endswith("_constraint")]
            figure = means[clock] + max(values) if values else None
        else:
            arcs = [timing for timing in pin["timings"] if timing["timing_type"] == "rising_edge"
                    and clock_of_port.get(timing["related_pin"]) == clock]
            if port not in loads:
                fail(f"output {port} has no load in the constraints")
            values = [table_at(table, loads[port]) for timing in arcs
                      for name, table in timing["tables"].items() if name in ("cell_rise", "cell_fall")]
            figure = max(values) - means[clock] if values else None
        if figure is None:
            if port not in allowed:
                missing.append(port)
            continue
        label = {"seg": "segment", "axi": "AXI", "cfg": "register port", "scan": "scan"}.get(port.split("_")[0],
                                                                                              port.split("_")[0])
        group = groups.setdefault((label, kind, clock, budget, allowance), [])
        group.append((allowance - figure, port, figure))

    check(f"budgets {BUDGET_CORNER} arcs", not missing,
          f"{len(missing)} budgeted ports have no arc to their clock ({bits_text(missing)})" if missing else
          f"every budgeted port has its arc, but {len(allowed & set(budgets))} constant or unread ones")
    for (label, kind, clock, budget, allowance), margins in groups.items():
        margin, port, figure = min(margins)
        measure = "setup" if kind == "input" else "clock to output"
        check(f"budgets {BUDGET_CORNER} {label} {kind}s", margin >= 0,
              f"{len(margins)} ports, {budget:g} ps outside on {clock}, {allowance:.1f} ps inside; "
              f"worst {port}: {measure} from the mean arrival {figure:.1f} ps, margin {margin:.1f} ps")


def allowed_ports(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    return {name for entry in settings.get("allow", []) if entry.get("what") in ("constant_output", "unread_input")
            for name in entry.get("names", [])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--database", default="build/flow/results/6_final.odb")
    parser.add_argument("--netlist", help="default: the database's .v")
    parser.add_argument("--spef", help="default: the database's .spef; {corner} is replaced by the corner")
    parser.add_argument("--pins", default="flow/pins.tcl")
    parser.add_argument("--config", default="signoff/farsund_sbm.toml")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    views = ROOT / args.views
    database = existing(args.database)
    netlist = existing(args.netlist or args.database.removesuffix(".odb") + ".v")
    spef_pattern = args.spef or args.database.removesuffix(".odb") + ".spef"
    spefs = {corner: existing(spef_pattern.replace("{corner}", corner)) for corner in CORNERS}
    lef = existing(views / f"{CELL}.lef")
    libraries = {corner: existing(views / f"{CELL}_{corner}.lib") for corner in CORNERS}
    sdc = existing(views / f"{CELL}_func.sdc")
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    ports = read_netlist_ports(netlist)
    size, origin, lef_pins = read_lef(lef)
    models = {corner: liberty_model(path) for corner, path in libraries.items()}
    pin_file = read_pin_file(existing(args.pins))
    clocks, uncertainty, loads, budgets = read_budgets(sdc)
    allowed = allowed_ports(existing(args.config))
    measured = {corner: measure(corner, database, spefs[corner], work, args.openroad) for corner in CORNERS}
    print(f"check_views: views in {args.views}, database {args.database}")

    check_ports(ports, lef_pins, models)
    check_pins(lef_pins, size, pin_file, ports)

    die = measured[CORNERS[0]][0]
    die_size = (die[2] - die[0], die[3] - die[1])
    check("abstract size", all(abs(a - b) < GRID_UM for a, b in zip(size, die_size)) and origin == (0.0, 0.0),
          f"SIZE {size[0]:g} BY {size[1]:g} um, die {die_size[0]:g} by {die_size[1]:g} um")

    for corner in CORNERS:
        _, periods, means, counts = measured[corner]
        for clock in ("clk_core",):
            if abs(periods[clock] - clocks[clock]["period"]) > 0.01:
                fail(f"the {corner} session has {clock} at {periods[clock]} ps, the view's constraints "
                     f"at {clocks[clock]['period']} ps")
            latency = clock_tree_latency(models[corner], clocks[clock]["port"])
            if set(latency) != {"min", "max"}:
                fail(f"Liberty {corner} gives {clock} no min and max clock tree path")
            worst = max(abs(value - means[clock]) for value in latency.values())
            check(f"latency {corner} {clock}", worst <= LATENCY_TOLERANCE_PS,
                  f"Liberty {latency['min']:.1f} ps min and {latency['max']:.1f} ps max clock tree path, "
                  f"mean arrival {means[clock]:.1f} ps at {counts[clock]} register clock pins, "
                  f"{worst:.1f} ps apart (limit {LATENCY_TOLERANCE_PS:g})")

    check_budgets(models[BUDGET_CORNER], clocks, uncertainty, loads, budgets, measured[BUDGET_CORNER][2], allowed)

    if failures:
        print(f"check_views: FAIL {len(failures)} checks: {' '.join(failures)}")
        sys.exit(1)
    print("check_views: PASS")


main()
