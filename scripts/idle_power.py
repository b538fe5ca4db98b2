#!/usr/bin/env python3
# Idle standard-cell power of che against its full-load power, from the testbench's workload run
#
# The RTL run gives the two windows. The netlist then runs the workload up to the end of each
# window with che's nets traced over exactly that window, each net's activity goes to every cell pin
# on it in a SAIF, and OpenROAD reports power per group and along the clock tree. With --report the
# same figures go into the hand-off power report.
import argparse
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", default="", help="extracted parasitics of the netlist")
parser.add_argument("--models", nargs="*", default=[], help="cell and macro simulation models")
parser.add_argument("--design", default="design.json")
parser.add_argument("--test", default="+test=workload")
parser.add_argument("--idle-saif", help="activity of the idle window, in place of a simulation")
parser.add_argument("--load-saif", help="activity of the full-load window, in place of a simulation")
parser.add_argument("--scope", default="power_window/bench/dut")
parser.add_argument("--corners", nargs="+", default=["TT"], help="the first one decides the ratio")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--least-annotated-pct", type=float, default=95.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout-min", type=float, default=25.0, help="for the whole check")
parser.add_argument("--report", help="folder for the hand-off power report")
parser.add_argument("--reuse", action="store_true", help="keep the activity of an earlier run on the same inputs")
args = parser.parse_args()
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
started = time.time()


def fail(text):
    print(f"FAIL idle_power: {text}")
    sys.exit(1)


# Each step runs in a session of its own, so that a time-out also stops the compilers below it.
def run(command, log, **options):
    path = os.path.join(work, log)
    with open(path, "w") as file:
        process = subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, start_new_session=True, **options)
        try:
            process.wait(timeout=max(1.0, started + 60 * args.timeout_min - time.time()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{log} stopped at the time-out of {args.timeout_min:g} minutes")
    with open(path) as file:
        return process.returncode, file.read()


with open(args.design) as file:
    design = json.load(file)
bench = design["bench"]
period = f"+period_ns={design['clocks'][0]['period_ns']}"
verilator = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
             "-j", str(args.threads), "--output-split-cfuncs", "1000", "--output-groups", str(args.threads),
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
environment = {name: os.environ.get(f"CHECK_{name}", "") for name in ("SDC", "LEFS")}
for corner in args.corners:
    environment[f"LIBS_{corner}"] = os.environ.get(f"CHECK_LIBS_{corner}", "")
for name, value in environment.items():
    if not value:
        fail(f"CHECK_{name} is not set")

# The runs read a copy of the bench's vectors, so that a case rebuilt meanwhile can't change them.
vectors = os.path.join(work, "vectors")


def copy_vectors():
    shutil.rmtree(vectors, ignore_errors=True)
    for folder in bench["data"]:
        shutil.copytree(folder, os.path.join(vectors, folder))


# Windows from the RTL run of the workload
def windows():
    folder = os.path.join(work, "rtl")
    models = [f"tb/models/{name}.sv" for name in design["macros"]] + ["tb/models/ICGx1_ASAP7_75t_L.sv"]
    code, _ = run([*verilator, "--top-module", bench["top"], "--Mdir", folder, *design["files"], *bench["files"],
                   *models], "rtl_build.log")
    if code:
        fail(f"the RTL bench doesn't build ({work}/rtl_build.log)")
    code, text = run([os.path.join(folder, "V" + bench["top"]), args.test, period], "rtl_run.log", cwd=vectors)
    found = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    names = ("idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns")
    if code or "BENCH PASS" not in text or any(name not in found for name in names):
        fail(f"the RTL workload run gave no windows ({work}/rtl_run.log)")
    spans = {"idle": (found["idle_start_ns"], found["idle_end_ns"]),
             "load": (found["load_start_ns"], found["load_end_ns"])}
    for name, (start, end) in spans.items():
        if not 0 <= start < end:
            fail(f"the {name} window runs from {start:g} to {end:g} ns")
    return spans


# Activity of each window on the netlist. Verilator 5.046 stops with an internal error (V3Localize)
# when it traces the cell models, so the trace holds che's own nets and ports only, and the bench
# is left out of it too. Netlist names begin with an underscore, which Verilator leaves out of its
# traces unless asked. The sequential cells come from our own models.
def simulate(spans):
    folder = os.path.join(work, "gates")
    own = ["scripts/power_window.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
    replaced = set()
    for path in own:
        with open(path) as file:
            replaced.update(re.findall(r"^module\s+(\w+)", file.read(), re.M))
    models = []
    for model in args.models:
        path = os.path.join(work, "power_" + os.path.basename(model))
        with open(model) as source, open(path, "w") as target:
            skip = False
            for line in source:
                name = re.match(r"module\s+(\w+)", line)
                skip = skip or bool(name and name.group(1) in replaced)
                if not skip:
                    target.write(line)
                elif line.startswith("endmodule"):
                    skip = False
        models.append(path)

    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as file:
        file.write("`verilator_config\n")
        for path in [*models, own[1]]:
            file.write(f'tracing_off -file "*/{os.path.basename(path)}"\n')
        for path in bench["files"]:
            with open(path) as source:
                lines = source.read().split("\n")
            first = next((index for index, line in enumerate(lines, 1)
                          if re.match(rf"\s*{design['top']}\s+dut\s*\(", line)), None)
            if first is None:
                fail(f"no instance dut of {design['top']} in {path}")
            last = next(index for index, line in enumerate(lines, 1) if index > first and ");" in line)
            file.write(f'tracing_off -file "*/{os.path.basename(path)}" -lines 1-{first - 1}\n')
            file.write(f'tracing_off -file "*/{os.path.basename(path)}" -lines {last + 1}-{len(lines)}\n')
    code, _ = run([*verilator, "--trace-saif", "--trace-underscore", "--top-module", "power_window",
                   "--Mdir", folder, config, *own, *bench["files"], args.netlist, *models], "gates_build.log")
    if code:
        fail(f"the netlist doesn't build with the bench ({work}/gates_build.log)")
    pins = netlist_pins()

    # Verilator counts a net that is high when the trace opens as one toggle. A trace of the first
    # picosecond of each window finds those nets, so that the toggle comes off again.
    def one(job):
        name, start, end = job
        raw = os.path.join(work, f"{name}_nets.saif")
        code, text = run([os.path.join(folder, "Vpower_window"), args.test, period, f"+window_start_ns={start}",
                          f"+window_end_ns={end}", f"+window_saif={raw}"], f"{name}_run.log", cwd=vectors)
        if code or "WINDOW" not in text or re.search(r"^(ERROR at|BENCH FAIL)", text, re.M) or not os.path.isfile(raw):
            fail(f"the {name} window run failed on the netlist ({work}/{name}_run.log)")
        nets = traced_nets(raw)
        os.remove(raw)
        return name, nets

    jobs = [(name, start, end) for name, (start, end) in spans.items()]
    jobs += [(f"{name}_open", start, start + 0.001) for name, (start, end) in spans.items()]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        traces = dict(pool.map(one, jobs))
    return {name: pin_saif(traces[name], traces[f"{name}_open"], os.path.join(work, f"{name}.saif"), start, end, pins)
            for name, (start, end) in spans.items()}


def traced_nets(path):
    """Time low, time high and toggles of each net of che in a trace, with the trace's time unit"""
    with open(path) as file:
        text = file.read()
    unit = re.search(r"\(TIMESCALE\s+1(\w+)\)", text)
    scope = text.find("(INSTANCE dut")
    if not unit or scope < 0:
        fail(f"{path} holds no scope dut")
    nets = {}
    for name, low, high, toggles in re.findall(
            r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)[^\n]*?\(TC (\d+)\)\)$", text[scope:], re.M):
        nets[name.replace("\\", "")] = (int(low), int(high), int(toggles))
    if not nets:
        fail(f"{path} holds no nets of che")
    return unit.group(1), nets


def netlist_pins():
    """Each cell instance of the netlist with its pins and the nets on them"""
    with open(args.netlist) as file:
        text = file.read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    ports = []
    cells = [("", ports)]
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if words and words[0] in ("input", "output", "inout"):
            bits = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bits:
                low, high = sorted((int(bits.group(1)), int(bits.group(2))))
                name = words[2].strip()
                ports += [(f"{name}[{index}]", f"{name}[{index}]") for index in range(low, high + 1)]
            else:
                ports.append((words[1], words[1]))
        if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        inst = words[1].lstrip("\\")
        pins = []
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", words[2]):
            nets = [net.strip().lstrip("\\") for net in connection.strip("{}").split(",")]
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins += [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
        cells.append((inst, [(pin, net) for pin, net in pins if net]))
    return cells


def pin_saif(trace, opening, path, start_ns, end_ns, cells):
    """A SAIF of the cells' pins over the window, from the trace of che's nets"""
    unit, nets = trace
    scale = {"ns": 1, "ps": 1000, "fs": 1000000}[unit]
    duration = round((end_ns - start_ns) * scale)

    # The trace counts the time before it opens as low.
    shift = round(start_ns * scale)
    for name, (low, high, toggles) in nets.items():
        nets[name] = (low - shift, high, max(0, toggles - opening[1].get(name, (0, 0, 0))[2]))
    nets["1'b0"] = (duration, 0, 0)
    nets["1'b1"] = (0, duration, 0)
    missing = set()

    def entry(pin, net):
        low, high, toggles = nets[net]
        return f"    ({pin} (T0 {low}) (T1 {high}) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", f"(TIMESCALE 1{unit})",
             f"(DURATION {duration})", "(INSTANCE power_window", " (INSTANCE bench", "  (INSTANCE dut"]
    for inst, pins in cells:
        known = [(pin, net) for pin, net in pins if net in nets]
        missing.update(net for pin, net in pins if net not in nets)
        if known and inst:
            lines += [f"   (INSTANCE {inst}", "    (NET"] + [entry(pin, net) for pin, net in known] + ["    )", "   )"]
        elif known:
            lines += ["   (NET"] + [entry(pin, net) for pin, net in known] + ["   )"]
    lines += ["  )", " )", ")", ")"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    if missing:
        print(f"  {len(missing)} nets of the netlist not in the trace, for example {sorted(missing)[:3]}")
    return path


# Power of both windows at one corner
def power(corner):
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    session = dict(os.environ, POWER_LIBS=environment[f"LIBS_{corner}"], POWER_LEFS=environment["LEFS"],
                   POWER_NETLIST=args.netlist, POWER_SPEF=args.spef, POWER_SDC=environment["SDC"],
                   POWER_SCOPE=args.scope, POWER_OUT=folder,
                   POWER_WINDOWS=" ".join(f"{name} {saifs[name]}" for name in ("idle", "load")))
    code, text = run(["openroad", "-no_splash", "-no_init", "-exit", "-threads",
                      str(max(1, args.threads // len(args.corners))),
                      "scripts/window_power.tcl"], f"power_{corner}.log", env=session)
    annotated = [int(value) for value in re.findall(r"^Annotated (\d+) pin activities", text, re.M)]
    missing = [int(value) for value in re.findall(r"^unannotated\s+(\d+)$", text, re.M)]
    if code or "window_power: done" not in text or len(annotated) != 2 or len(missing) != 2:
        fail(f"no power report at {corner} ({work}/power_{corner}.log)")
    result = {}
    for index, name in enumerate(("idle", "load")):
        groups = {}
        with open(os.path.join(folder, f"{name}.groups")) as file:
            for line in file:
                group, *values = line.split()
                groups[group] = [float(value) for value in values]
        with open(os.path.join(folder, f"{name}.clock.tsv")) as file:
            rows = [line.rstrip("\n").split("\t") for line in file][1:]
        with open(os.path.join(folder, f"{name}.macros.tsv")) as file:
            macros = [line.rstrip("\n").split("\t") for line in file if line.strip()]
        result[name] = {"groups": groups, "clock": rows, "macros": macros,
                        "annotated_pct": 100.0 * annotated[index] / (annotated[index] + missing[index])}
    return corner, result


# Everything that the activity depends on, by size and time
def stamp():
    paths = [args.netlist, *args.models, *design["files"], *bench["files"], args.design, "scripts/power_window.sv",
             "scripts/idle_power.py"]
    for folder in bench["data"]:
        paths += sorted(os.path.join(root, name) for root, _, names in os.walk(folder) for name in names)
    return [[path, os.stat(path).st_size, os.stat(path).st_mtime_ns] for path in paths]


record = os.path.join(work, "activity.json")
if args.idle_saif and args.load_saif:
    saifs = {"idle": args.idle_saif, "load": args.load_saif}
elif args.reuse and os.path.isfile(record) and json.load(open(record))["inputs"] == stamp():
    saifs = json.load(open(record))["saifs"]
    print(f"  activity of {record}, whose inputs are unchanged")
else:
    if os.path.isfile(record):
        os.remove(record)
    inputs = stamp()
    copy_vectors()
    spans = windows()
    for name, (start, end) in spans.items():
        print(f"  {name} window: {start:.0f} to {end:.0f} ns of the workload run")
    saifs = simulate(spans)
    with open(record, "w") as file:
        json.dump({"inputs": inputs, "saifs": saifs, "windows": spans}, file)
with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
    results = dict(pool.map(power, args.corners))


def cells_w(window):
    groups = window["groups"]
    return groups["total"][3] - groups["macro"][3] - groups["pad"][3]


reference = results[args.corners[0]]
for name in ("idle", "load"):
    print(f"  {name:4s} standard cells {1000 * cells_w(reference[name]):.3f} mW, "
          f"macros {1000 * reference[name]['groups']['macro'][3]:.3f} mW, "
          f"{reference[name]['annotated_pct']:.1f}% of pins annotated from simulation ({args.corners[0]})")
ratio = 100.0 * cells_w(reference["idle"]) / cells_w(reference["load"])
print(f"  run time {(time.time() - started) / 60:.1f} min, largest step "
      f"{resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6:.1f} GB")


# Hand-off report: groups per corner and window, then what still runs in idle
def report(folder):
    os.makedirs(folder, exist_ok=True)
    budget = {"fakeram_256x128": 2.5}
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = [f"Power of che from the workload's activity on {args.netlist} (checkout {commit or 'unknown'})",
             f"parasitics {args.spef or 'none'}; idle {saifs['idle']}, full load {saifs['load']}", "",
             f"{'corner':6s} {'window':6s} {'clock tree':>10s} {'registers':>10s} {'logic':>10s} "
             f"{'std cells':>10s} {'macros':>10s} {'total':>10s}  (mW)"]
    summary = {}
    for corner, windows_ in results.items():
        for name, window in windows_.items():
            groups = window["groups"]
            row = {"clock_tree": groups["clock"][3], "registers": groups["sequential"][3],
                   "combinational": groups["combinational"][3], "standard_cells": cells_w(window),
                   "macros": groups["macro"][3], "total": groups["total"][3],
                   "annotated_pct": window["annotated_pct"]}
            summary[f"{corner}_{name}"] = row
            lines.append(f"{corner:6s} {name:6s} " + " ".join(
                f"{1000 * row[key]:10.3f}" for key in ("clock_tree", "registers", "combinational",
                                                       "standard_cells", "macros", "total")))
    for corner, windows_ in results.items():
        value = 100.0 * cells_w(windows_["idle"]) / cells_w(windows_["load"])
        summary[f"{corner}_idle_ratio_pct"] = value
        lines.append(f"standard-cell idle power at {corner}: {value:.2f}% of full load (limit {args.limit_pct:g}%)")

    # Macros: the Liberty's figure with the activity, and the figure for IR analysis
    lines += ["", "Macros at TT from the kit's abstract SRAM Liberty, which has one corner only (estimates),",
              "and the specification's figure for IR analysis",
              f"{'instance':40s} {'cell':18s} {'idle mW':>8s} {'load mW':>8s} {'spec mW':>8s}"]
    idle_macros = {row[0]: float(row[2]) for row in reference["idle"]["macros"]}
    for inst, cell, load in reference["load"]["macros"]:
        lines.append(f"{inst:40s} {cell:18s} {1000 * idle_macros[inst]:8.3f} {1000 * float(load):8.3f} "
                     f"{budget.get(cell, 1.5):8.1f}")

    # Clock branches and registers that still run in idle, at the first corner
    idle = reference["idle"]["clock"]
    branches = defaultdict(lambda: {"tree": 0.0, "registers": 0, "registers_w": 0.0, "names": [], "density": 0.0})
    for inst, cell, kind, branch, clock, output, watts in idle:
        entry = branches[inst if kind == "gate" else branch]
        if kind != "gate":
            entry["density"] = max(entry["density"], float(clock))
        if kind == "register":
            entry["registers"] += 1
            entry["registers_w"] += float(watts)
            entry["names"].append(inst)
        elif kind != "macro":
            entry["tree"] += float(watts)
    running = sorted(((name, entry) for name, entry in branches.items() if entry["density"] > 0),
                     key=lambda item: -(item[1]["tree"] + item[1]["registers_w"]))
    stopped = [entry for entry in branches.values() if entry["density"] == 0]
    lines += ["", f"Clock branches that run in the idle window at {args.corners[0]}, by the gate or port that feeds them",
              f"{'branch':36s} {'MHz':>6s} {'tree uW':>8s} {'regs':>5s} {'regs uW':>8s}  registers"]
    for name, entry in running:
        prefixes = sorted({re.sub(r"(\[\d+\])?\$.*$|\[\d+\]$", "", inst) for inst in entry["names"]})
        shown = ", ".join(prefixes[:3]) + (f" and {len(prefixes) - 3} more" if len(prefixes) > 3 else "")
        lines.append(f"{name:36s} {entry['density'] / 2e6:6.1f} {1e6 * entry['tree']:8.1f} {entry['registers']:5d} "
                     f"{1e6 * entry['registers_w']:8.1f}  {shown}")
    lines.append(f"{len(stopped)} gated branches are stopped; their gates, buffers and {sum(e['registers'] for e in stopped)} "
                 f"registers draw {1e6 * sum(e['tree'] for e in stopped):.1f} and "
                 f"{1e6 * sum(e['registers_w'] for e in stopped):.1f} uW")
    lines += ["", f"Registers whose clock runs in the idle window at {args.corners[0]}, by RTL name",
              f"{'register':60s} {'bits':>5s} {'uW':>8s} {'toggling':>8s}"]
    registers = defaultdict(lambda: [0, 0.0, 0])
    for inst, cell, kind, branch, clock, output, watts in idle:
        if kind == "register" and float(clock) > 0:
            entry = registers[re.sub(r"(\[\d+\])?\$.*$|\[\d+\]$", "", inst)]
            entry[0] += 1
            entry[1] += float(watts)
            entry[2] += float(output) > 0
    for name, (bits, watts, toggling) in sorted(registers.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:60s} {bits:5d} {1e6 * watts:8.2f} {toggling:8d}")
    with open(os.path.join(folder, "che_power.rpt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "che_power.json"), "w") as file:
        json.dump(summary, file, indent=1)
    print(f"  power report in {folder}/che_power.rpt")


if args.report:
    report(args.report)
if min(window["annotated_pct"] for corner in results.values() for window in corner.values()) \
        < args.least_annotated_pct:
    fail(f"simulation reached too few pins (at least {args.least_annotated_pct:g}% wanted)")
met = ratio <= args.limit_pct
text = (f"idle standard-cell power {ratio:.2f}% of full load ({1000 * cells_w(reference['idle']):.3f} of "
        f"{1000 * cells_w(reference['load']):.3f} mW at {args.corners[0]}), limit {args.limit_pct:g}%")
if args.report:
    print(f"idle_power: {text}, {'met' if met else 'missed'}")
    sys.exit(0)
print(f"{'PASS' if met else 'FAIL'} idle_power: {text}")
sys.exit(not met)
