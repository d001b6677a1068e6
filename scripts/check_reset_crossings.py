# ============================================================================
# check_reset_crossings.py  Reset-domain crossings of the elaborated RTL
# ============================================================================

# Run as:
#   python3 scripts/check_reset_crossings.py -design design.json -allow FILE
#       -liberty LIB... -tie PORT... -out DIR
#   python3 scripts/check_reset_crossings.py -top NAME -files FILE... -resets PORT...
#       -allow FILE -liberty LIB... -tie PORT... -out DIR
# A crossing is a flop whose data cone reaches a register that some reset
# clears while the flop itself stays out of that reset, so the value it
# samples can fall at any point of its cycle. Crossings are grouped by source
# register, sampler instance and the resets involved, and a group passes only
# with a line in the allowance file that lists its sampler registers and
# gives the reason.

import json
import os
import re
import subprocess
import sys
import traceback
from collections import defaultdict

YOSYS_TIMEOUT = 300

errors = []


def error(message):
    errors.append(message)


def finish():
    for message in errors:
        print(f"RESET CROSSINGS ERROR {message}")
    print("RESET CROSSINGS FAIL" if errors else "RESET CROSSINGS PASS")
    sys.exit(1 if errors else 0)


def crash(kind, value, trace_back):
    traceback.print_exception(kind, value, trace_back)
    error(f"script stopped: {kind.__name__}: {value}")
    finish()


sys.excepthook = crash

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# Flops: per-bit data pins, whole-word pins of the data cone, asynchronous pins
FLOPS = {
    "$dff":    (["D"], ["CLK"], []),
    "$dffe":   (["D"], ["CLK", "EN"], []),
    "$sdff":   (["D"], ["CLK", "SRST"], []),
    "$sdffe":  (["D"], ["CLK", "SRST", "EN"], []),
    "$sdffce": (["D"], ["CLK", "SRST", "EN"], []),
    "$adff":   (["D"], ["CLK"], ["ARST"]),
    "$adffe":  (["D"], ["CLK", "EN"], ["ARST"]),
    "$aldff":  (["D"], ["CLK"], ["ALOAD"]),
    "$aldffe": (["D"], ["CLK", "EN"], ["ALOAD"]),
    "$dffsr":  (["D"], ["CLK"], ["SET", "CLR"]),
    "$dffsre": (["D"], ["CLK", "EN"], ["SET", "CLR"]),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}

SELECTS = {"$mux", "$pmux"}

WHOLE_WORD = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$bmux", "$demux",
}

# Kit cells read as Liberty pins. The clock gate's enable reaches every flop
# behind it, so its GATE and SCE are in the cone of the gated clock.
KIT_CELLS = {
    "sg13g2_slgcp_1": {"GCLK": ["CLK", "GATE", "SCE"]},
    "sg13g2_inv_4":   {"Y": ["A"]},
}

# SRAM outputs end a cone as storage without a reset
MACRO_PREFIX = "RM_IHPSG13_"

SYNCHRONIZERS = {"vct_sync", "vct_reset_sync"}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

LIST_OPTIONS = ("files", "liberty", "resets", "tie")
VALUE_OPTIONS = ("design", "top", "allow", "out")

options = {key: [] for key in LIST_OPTIONS}
key = None
for word in sys.argv[1:]:
    if word.startswith("-") and word[1:] in LIST_OPTIONS + VALUE_OPTIONS:
        key = word[1:]
    elif key in LIST_OPTIONS:
        options[key].append(word)
    elif key in VALUE_OPTIONS and key not in options:
        options[key] = word
    else:
        error(f"argument not understood: {word}")

if "design" in options:
    try:
        with open(options["design"]) as handle:
            design = json.load(handle)
        options["top"] = design["top"]
        options["files"] = design["files"]
        options["resets"] = [design["reset"]["port"]] + [entry["port"] for entry in design["more_resets"]]
    except (OSError, ValueError, KeyError) as problem:
        error(f"design file {options['design']}: {problem}")
        finish()

for key in ("top", "allow", "out"):
    if key not in options:
        error(f"-{key} missing")
if not options["files"] or not options["resets"]:
    error("no source files or no reset ports given")
for path in options["files"] + options["liberty"] + [options.get("allow", "")]:
    if path and not os.path.isfile(path):
        error(f"missing file {path}")
if errors:
    finish()

top = options["top"]
resets = set(options["resets"])

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# read_slang keeps the hierarchy, so that flatten leaves a scope record of
# every instance and each register's module is known. A tied port is made a
# plain wire first, because connect -set on a port would cut it from the
# instances that it feeds.
os.makedirs(options["out"], exist_ok=True)
netlist_path = os.path.join(options["out"], f"{top}.json")
log_path = os.path.join(options["out"], "yosys.log")

script = [f"read_liberty -lib {library}" for library in options["liberty"]]
script.append(f"read_slang --threads 1 --keep-hierarchy --top {top} " + " ".join(options["files"]))
script.append(f"hierarchy -top {top}")
script.append("proc")
script.append("flatten")
script.append("opt_clean")
for port in options["tie"]:
    script.append(f"delete -port {top}/{port}")
    script.append(f"connect -set {port} 1'b0")
script.append("opt_expr")
script.append("opt_clean")
script.append(f"write_json {netlist_path}")

if os.path.exists(netlist_path):
    os.remove(netlist_path)
try:
    run = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(script)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                         timeout=YOSYS_TIMEOUT)
except (OSError, subprocess.TimeoutExpired) as problem:
    error(f"yosys did not finish: {problem}")
    finish()
if run.returncode != 0 or not os.path.isfile(netlist_path):
    print(run.stdout[-3000:])
    error(f"yosys exit status {run.returncode}, see {log_path}")
    finish()

with open(netlist_path) as handle:
    module = json.load(handle)["modules"][top]

# ----------------------------------------------------------------------------
# Netlist tables
# ----------------------------------------------------------------------------

cells = module["cells"]

input_port_of = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            if isinstance(bit, int):
                input_port_of[bit] = name

for port in options["tie"]:
    bits = module["netnames"].get(port, {}).get("bits", [])
    if port in module["ports"] or not bits or any(isinstance(bit, int) for bit in bits):
        error(f"{port} is not a constant 0 after the tie")

scope_module = {"": top}
for name, cell in cells.items():
    if cell["type"] == "$scopeinfo" and "module" in cell["attributes"]:
        scope_module[name.replace("\\", "")] = cell["attributes"]["module"].split("$")[0]

driver = {}
flops = {}
for name, cell in cells.items():
    kind = cell["type"]
    if kind == "$scopeinfo":
        continue
    known = (kind in FLOPS or kind in BITWISE or kind in SELECTS or kind in WHOLE_WORD
             or kind in KIT_CELLS or kind.startswith(MACRO_PREFIX))
    if not known:
        error(f"cell type {kind} not handled ({name})")
        continue
    if kind in FLOPS:
        flops[name] = cell
    for pin, direction in cell["port_directions"].items():
        if direction != "input":
            for index, bit in enumerate(cell["connections"][pin]):
                if isinstance(bit, int):
                    driver[bit] = (name, pin, index)

if errors:
    finish()


def register_of(name):
    """Instance path, register name and module of a flop cell."""
    path = name[len("$flatten"):] if name.startswith("$flatten") else name
    path = path.replace("\\", "")
    if "$driver$" not in path:
        error(f"register name not found for cell {name}")
        return "", name, top
    instance, register_name = path.split("$driver$", 1)
    instance = instance.rstrip(".")
    scope = instance
    while scope not in scope_module:
        scope = scope.rpartition(".")[0]
    return instance, register_name, scope_module[scope]


register = {name: register_of(name) for name in flops}

# ----------------------------------------------------------------------------
# Cone tracing
# ----------------------------------------------------------------------------

def cell_inputs(name, pin, index):
    """Input bits of a combinational cell that output bit pin[index] depends on."""
    cell = cells[name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind in KIT_CELLS:
        return [bit for source in KIT_CELLS[kind][pin] for bit in connections[source]]
    width = len(connections["Y"])
    operands = [source for source in connections if source != "Y"]
    if kind in BITWISE and all(len(connections[source]) == width for source in operands):
        return [connections[source][index] for source in operands]
    if kind == "$mux" and len(connections["A"]) == width:
        return [connections["A"][index], connections["B"][index]] + connections["S"]
    if kind == "$pmux" and len(connections["A"]) == width:
        cases = len(connections["S"])
        return ([connections["A"][index]] + connections["S"]
                + [connections["B"][case * width + index] for case in range(cases)])
    return [bit for source in operands for bit in connections[source]]


def trace(start_bits, walk_through):
    """Flops, macros and input ports where a walk back from start_bits ends.

    The walk passes combinational cells, and the data and asynchronous pins
    of every flop for which walk_through(name) is true.
    """
    ends = set()
    seen = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in input_port_of:
            ends.add(("port", input_port_of[bit]))
            continue
        if bit not in driver:
            error(f"undriven net bit {bit}")
            continue
        name, pin, index = driver[bit]
        kind = cells[name]["type"]
        if kind in FLOPS:
            if walk_through(name):
                data_pins, _, async_pins = FLOPS[kind]
                for source in data_pins + async_pins:
                    stack.extend(cells[name]["connections"][source])
            else:
                ends.add(("flop", name))
        elif kind.startswith(MACRO_PREFIX):
            ends.add(("macro", name))
        else:
            stack.extend(cell_inputs(name, pin, index))
    return ends


def display(name):
    instance, register_name, _ = register[name]
    return f"{instance}.{register_name}" if instance else register_name


def in_reset_synchronizer(name):
    return register[name][2] == "vct_reset_sync"


def reset_set(name):
    """Reset ports that reach the asynchronous pins of a flop."""
    connections = cells[name]["connections"]
    if any(isinstance(bit, int) for bit in connections.get("AD", [])):
        error(f"{display(name)} loads a variable value asynchronously")
    bits = [bit for pin in FLOPS[cells[name]["type"]][2] for bit in connections[pin]]
    found = set()
    for kind, end in trace(bits, in_reset_synchronizer):
        if kind == "port" and end in resets:
            found.add(end)
        else:
            label = display(end) if kind == "flop" else end
            error(f"asynchronous reset of {display(name)} comes from {kind} {label}")
    return frozenset(found)


resets_of = {name: reset_set(name) for name in flops}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def group_name(text):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+:\d+\]$", "", text))


def reset_list(names):
    return ",".join(sorted(names)) or "none"


groups = defaultdict(set)
group_modules = {}
for sampler, cell in flops.items():
    instance, register_name, sampler_module = register[sampler]

    # The first stage of a synchronizer samples asynchronously by design. It
    # is recognized as the register stage1 of an instance whose scope record
    # names vct_sync or vct_reset_sync.
    if sampler_module in SYNCHRONIZERS and register_name == "stage1":
        continue

    per_bit, whole, _ = FLOPS[cell["type"]]
    bits = [bit for pin in per_bit + whole for bit in cell["connections"][pin]]
    for kind, end in trace(bits, lambda name: False):
        if kind == "flop":
            source_resets, source, source_module = resets_of[end], group_name(display(end)), register[end][2]
        elif kind == "port" and end in resets:
            source_resets, source, source_module = frozenset([end]), f"port:{end}", top
        else:
            continue
        involved = source_resets - resets_of[sampler]
        if involved:
            key = (source, group_name(instance) or top, reset_list(involved))
            groups[key].add((group_name(register_name), reset_list(source_resets),
                             reset_list(resets_of[sampler])))
            group_modules[key] = (source_module, sampler_module)

# ----------------------------------------------------------------------------
# Allowance
# ----------------------------------------------------------------------------

# One group a line: source register, sampler instance, sampler registers,
# resets and the reason. The registers are listed, so that a register that
# joins an allowed group fails until its line is renewed. A reason that
# starts with "open:" marks a known fault that is not mended, which is
# reported as open on every run.
allowed = {}
open_lines = set()
with open(options["allow"]) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 4)
        if len(fields) < 5 or len(fields[4].split()) < 4:
            error(f"{options['allow']}:{number}: needs source, sampler, registers, resets and a reason")
            continue
        key = (fields[0], fields[1], reset_list(fields[3].split(",")))
        allowed[key] = (number, set(fields[2].split(",")))
        if fields[4].startswith("open:"):
            open_lines.add(key)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"RESET CROSSINGS {len(flops)} flops, {len(groups)} crossing groups, {len(allowed)} allowed")
for key in sorted(groups):
    source, sampler, involved = key
    source_module, sampler_module = group_modules[key]
    members = groups[key]
    registers = {member[0] for member in members}
    accepted = key in allowed and allowed[key][1] == registers
    state = ("OPEN" if key in open_lines else "allowed") if accepted else "NOT ALLOWED"
    print(f"CROSSING {state:11} {source} ({source_module}) -> {sampler} ({sampler_module}) [{involved}]")
    for source_resets, sampler_resets in sorted({member[1:] for member in members}):
        names = sorted(member[0] for member in members if member[1:] == (source_resets, sampler_resets))
        print(f"    source reset {source_resets}, sampler reset {sampler_resets}: {' '.join(names)}")
    if key not in allowed:
        error(f"crossing not allowed: {source} -> {sampler} [{involved}]")
    elif not accepted:
        number, listed = allowed[key]
        error(f"crossing {source} -> {sampler} [{involved}] differs from {options['allow']}:{number}:"
              f" registers {','.join(sorted(registers - listed)) or 'none'} not listed,"
              f" {','.join(sorted(listed - registers)) or 'none'} listed but not found")

for key, (number, _) in sorted(allowed.items(), key=lambda item: item[1][0]):
    if key not in groups:
        error(f"stale allowance {options['allow']}:{number}: {' '.join(key)}")

if open_lines:
    print(f"RESET CROSSINGS OPEN {len(open_lines)} groups, not mended, listed in {options['allow']}")

finish()
