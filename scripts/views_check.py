# Reads the hand-off views of che as chip integration reads them; exits 1 on any mismatch or
# on a view that can't be read. Run from the project's root:
# python3 scripts/views_check.py --views build/views --libs LIBERTY ... [--report FILE]
import argparse
import math
import os
import re
import subprocess
import sys

try:
    import klayout.db as kdb
except ImportError:
    # klayout comes with the Python of $PYTHON_EXE
    python = os.environ.get("PYTHON_EXE")
    if python and os.path.realpath(python) != os.path.realpath(sys.executable):
        os.execv(python, [python, __file__, *sys.argv[1:]])
    kdb = None

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder with che.gds, che.lef, che.v, che.spef, the SDC and Liberty")
parser.add_argument("--power", help="folder of the power report, default VIEWS/power")
parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty of the cells and the SRAMs")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--work", help="folder for the STA logs, default the report's folder")
parser.add_argument("--report", help="a copy of the printed results")
args = parser.parse_args()
top = "che"
views = args.views
power = args.power or os.path.join(views, "power")
work = args.work or (os.path.dirname(os.path.abspath(args.report)) if args.report else views)
os.makedirs(work, exist_ok=True)
script_dir = os.path.dirname(os.path.abspath(__file__))

failures = []
lines = []


def say(text):
    print(text)
    lines.append(text)


def check(condition, text):
    say(f"  {'ok  ' if condition else 'FAIL'} {text}")
    if not condition:
        failures.append(text)
    return condition


def sample(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def view(name):
    path = os.path.join(views, name)
    if not (os.path.isfile(path) and os.path.getsize(path) > 0):
        check(False, f"{path} missing or empty")
        return None
    return path


# Abstract LEF
def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                continue
            if pin is not None:
                if keyword == "END" and len(words) > 1 and words[1] == pin_name:
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif keyword == "USE":
                    pin["use"] = words[1].lower()
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise ValueError(f"{path}:{number}: RECT before LAYER in pin {pin_name}")
                    pin["rects"].append((layer, *map(float, words[1:5])))
                continue
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin_name = words[1]
                pin = macro["pins"].setdefault(pin_name, {"direction": None, "use": "signal", "rects": []})
                layer = None
            elif keyword == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


# Layer numbers of the kit's GDS, from the KLayout technology that ORFS streams with
def kit_layers():
    path = os.path.join(args.flow_home, "platforms/asap7/KLayout/asap7.lyt")
    with open(path) as file:
        text = file.read()
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not pairs:
        raise ValueError(f"no layer map in {path}")
    return path, {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


say(f"views of {top} in {os.path.abspath(views)}")

# LEF against GDS
say("LEF against GDS")
lef = None
lef_path = view(f"{top}.lef")
if lef_path:
    try:
        macros = read_lef(lef_path)
        if check(list(macros) == [top] and macros[top]["size"], f"LEF has one macro {top} with a SIZE: {sorted(macros)}"):
            lef = macros[top]
    except (OSError, ValueError, IndexError) as error:
        check(False, f"can't read {lef_path}: {error}")
gds_path = view(f"{top}.gds")
if lef and gds_path and check(kdb is not None, "klayout module for the GDS (set PYTHON_EXE)"):
    layer_file, layers = kit_layers()
    say(f"  layers from {layer_file}")
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
        top_cells = [cell.name for cell in layout.top_cells()]
    except RuntimeError as error:
        top_cells = []
        check(False, f"can't read {gds_path}: {error}")
    if top_cells and check(top_cells == [top], f"GDS top cell {top}: {top_cells}"):
        cell = layout.cell(top)
        unit = layout.dbu
        width, height = lef["size"]

        # The die is the DEF DIEAREA, which the stream-out writes as a box on the DIEAREA layer.
        boundary_layer = layers["DIEAREA"]
        index = layout.find_layer(*boundary_layer)
        boxes = [shape.dbbox() for shape in cell.shapes(index).each()] if index is not None else []
        expected = kdb.DBox(0, 0, width, height)
        if check(len(boxes) == 1, f"one die boundary box on {boundary_layer[0]}/{boundary_layer[1]}: {len(boxes)}"):
            check(boxes[0] == expected, f"die boundary {boxes[0]} equals the LEF SIZE {width} BY {height}")
        extent = cell.dbbox()
        check(expected.contains(extent.p1) and expected.contains(extent.p2), f"cell extent {extent} within the die")

        # Pin labels by layer
        label_layers = {layers[f"{name}.LABEL"]: name for name in layers if f"{name}.LABEL" in layers}
        labels = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each(kdb.Shapes.STexts):
                text = shape.text
                name = label_layers.get((info.layer, info.datatype))
                where = (text.x * unit, text.y * unit)
                labels.setdefault(text.string, []).append((name or f"{info.layer}/{info.datatype}", where))
        tolerance = unit / 2
        matched = []
        wrong = []
        for name, pin in lef["pins"].items():
            pin_layers = {rect[0] for rect in pin["rects"]}
            found = labels.get(name, [])
            good = [(layer, (x, y)) for layer, (x, y) in found
                    if any(rect[0] == layer and rect[1] - tolerance <= x <= rect[3] + tolerance
                           and rect[2] - tolerance <= y <= rect[4] + tolerance for rect in pin["rects"])]
            if good:
                matched.append(name)
            else:
                wrong.append(f"{name} (LEF {sorted(pin_layers)}, GDS {[layer for layer, _ in found] or 'none'})")
        lef_supply = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("power", "ground"))
        check(not wrong, f"{len(matched)} of {len(lef['pins'])} LEF pins ({len(lef_supply)} supply: "
                         f"{', '.join(lef_supply)}) have a label on the pin's layer within its shape"
                         f"{': ' + sample(wrong) if wrong else ''}")
        extra = [name for name in labels if name not in lef["pins"]]
        label_count = sum(len(places) for places in labels.values())
        check(not extra, f"{len(labels)} label names ({label_count} labels) in the GDS, every one a LEF pin"
                         f"{': ' + sample(extra) if extra else ''}")
        stray = [f"{name} on {layer}" for name, places in labels.items() for layer, _ in places
                 if layer not in label_layers.values()]
        check(not stray, f"every label on a kit label layer{': ' + sample(stray) if stray else ''}")

# Liberty views
say("Liberty views")


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/|\\\n", " ", open(path).read(), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body(outermost=False):
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                body["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    child.update(kind=name, names=values)
                    body["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body["attributes"].setdefault(name, values)
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if not outermost:
            raise ValueError(f"{path}: unbalanced braces")
        return body

    root = group_body(outermost=True)
    if len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise ValueError(f"{path}: not one library group")
    return root["groups"][0]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["names"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attributes"].setdefault("direction", group["attributes"].get("direction"))
                    pins[member["names"][0]] = member
    return pins


def clock_to_output(pin, clock="clk"):
    worst = None
    for arc in pin["groups"]:
        if arc["kind"] != "timing" or arc["attributes"].get("related_pin") != clock:
            continue
        if arc["attributes"].get("timing_type") != "rising_edge":
            continue
        for table in arc["groups"]:
            if table["kind"] in ("cell_rise", "cell_fall"):
                values = [float(value) for row in table["attributes"]["values"] for value in row.split(",")]
                worst = max([worst or -math.inf, *values])
    return worst


delays = {}
models = []
for corner in ("slow", "fast"):
    path = view(f"{top}_{corner}.lib")
    if not path:
        continue
    models.append(path)
    try:
        library = parse_liberty(path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        check(False, f"can't parse {path}: {error}")
        continue
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if not check([cell["names"][0] for cell in cells] == [top],
                 f"{top}_{corner}.lib: one cell {top}: {[cell['names'][0] for cell in cells]}"):
        continue
    pins = liberty_pins(cells[0])
    directions = {name: pin["attributes"].get("direction") for name, pin in pins.items()}
    if lef:
        signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
        supplies = [name for name in lef["pins"] if name not in signals]
        # Supply pins belong in pg_pin groups; as plain pins they look like data inputs to the top.
        check(not set(supplies) & set(directions), f"{top}_{corner}.lib: no supply pin among the signal pins: "
              f"{', '.join(f'{name} {directions[name]}' for name in supplies if name in directions) or 'none'}")
        directions = {name: value for name, value in directions.items() if name not in supplies}
        missing = set(signals) - set(directions)
        extra = set(directions) - set(signals)
        turned = [f"{name} {directions[name]}/{signals[name]}" for name in set(signals) & set(directions)
                  if directions[name] != signals[name]]
        check(not missing and not extra and not turned,
              f"{top}_{corner}.lib: {len(directions)} pins against {len(signals)} LEF signal pins"
              f"{', missing ' + sample(missing) if missing else ''}{', extra ' + sample(extra) if extra else ''}"
              f"{', direction ' + sample(turned) if turned else ''}")
    outputs = {name: clock_to_output(pin) for name, pin in pins.items()
               if name.startswith("est_") and directions[name] == "output"}
    timed = [value for value in outputs.values() if value is not None]
    if check(outputs and len(timed) == len(outputs),
             f"{top}_{corner}.lib: clock-to-output arc from clk on {len(timed)} of {len(outputs)} est_* outputs"):
        delays[corner] = outputs
        say(f"       worst clock-to-output of est_* {max(timed):.1f} ps")
if "slow" in delays and "fast" in delays:
    common = set(delays["slow"]) & set(delays["fast"])
    slower = [name for name in common if delays["fast"][name] >= delays["slow"][name]]
    check(common and not slower, f"fast clock-to-output below slow on {len(common) - len(slower)} of {len(common)} "
                                 f"est_* outputs{': not on ' + sample(slower) if slower else ''}")
else:
    check(False, "clock-to-output of both corners")

# Netlist, parasitics and constraints in OpenSTA, one session to a mode
say("netlist, parasitics and constraints in OpenSTA")
netlist = view(f"{top}.v")
spef = view(f"{top}.spef")
missing_libs = [path for path in args.libs if not os.path.isfile(path)]
check(args.libs and not missing_libs, f"{len(args.libs)} Liberty files of the slow corner"
                                      f"{': missing ' + sample(missing_libs) if missing_libs else ''}")
for mode in args.modes:
    sdc = view(f"{top}_{mode}.sdc")
    if not (netlist and spef and sdc) or missing_libs:
        check(False, f"{mode}: STA not run for want of a view")
        continue
    log_path = os.path.join(work, f"sta_{mode}.log")
    environment = dict(os.environ, VIEWS_LIBS=" ".join(args.libs), VIEWS_NETLIST=netlist, VIEWS_SPEF=spef,
                       VIEWS_SDC=sdc, VIEWS_MODE=mode, VIEWS_TOP=top,
                       VIEWS_MODELS=" ".join(models) if mode == args.modes[0] else "")
    command = [args.sta, "-no_splash", "-no_init", "-exit", "-threads", str(args.threads),
               os.path.join(script_dir, "views_check.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=3600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"{mode}: {' '.join(command)} did not run: {error}")
        continue
    log_lines = open(log_path).read().splitlines()
    # The kit's Liberty puts timing groups on some output pins, which the reader skips (STA 1212).
    warnings = [line for line in log_lines if re.match(r"(Warning|Error)\b", line)
                and not (line.startswith("Warning 1212: ") and line.split()[2].rstrip(",") in args.libs)]
    problems = [line[len("problem: "):] for line in log_lines if line.startswith("problem: ")]
    results = dict(line.split(None, 2)[1:] for line in log_lines if line.startswith("result: "))
    check(status == 0 and "hold" in results, f"{mode}: session finished (exit {status}, {log_path})")
    check(not warnings, f"{mode}: no warning or error from libraries, netlist, SPEF or SDC"
                        f"{': ' + '; '.join(warnings[:5]) if warnings else ''}"
                        f"{f' and {len(warnings) - 5} more' if len(warnings) > 5 else ''}")
    for problem in problems:
        check(False, f"{mode}: {problem}")
    if mode == args.modes[0]:
        check(results.get("models") == f"{len(models)} read", f"{mode}: {len(models)} timing models read by OpenSTA")
    for key in ("endpoints", "annotation", "setup", "hold"):
        if key in results:
            say(f"       {mode} {key}: {results[key]}")

# Netlist with supply pins
pg_netlist = view(f"{top}_pg.v")
if pg_netlist:
    with open(pg_netlist) as file:
        text = file.read()
    ports = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, flags=re.S)
    check(ports and {"VDD", "VSS"} <= set(re.findall(r"\w+", ports.group(1))),
          f"{top}_pg.v: module {top} has the supply ports VDD and VSS")

# Power report
say("power report")
for name in ("che_power.rpt", "che_power.json"):
    path = os.path.join(power, name)
    check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} present and not empty")

verdict = "FAIL" if failures else "PASS"
say(f"{verdict} views_check: {len(failures)} failed" if failures else f"{verdict} views_check: every view agrees")
if args.report:
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
