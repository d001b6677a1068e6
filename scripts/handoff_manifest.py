#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Checks, headers and manifest of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ============================================================================
# GDS
# ============================================================================

def cell_summary(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    box = cell.bbox()
    return {
        "box": (box.left, box.bottom, box.right, box.top),
        "children": cell.child_instances(),
        "shapes": shapes,
    }


def placements(cell, child):
    count = 0
    for instance in cell.each_inst():
        if instance.cell_index == child.cell_index():
            count += instance.cell_inst.size()
    return count


# The top's GDS must hold the partition's own layout: each named block
# placed as often as stated, with the shapes and bounding box that the
# partition's GDS gives it, and no macro cell left empty
def check_gds(args):
    import klayout.db

    top = klayout.db.Layout()
    top.read(args.top_gds)
    names = [cell.name for cell in top.top_cells()]
    if names != [args.top]:
        fail(f"{args.top_gds}: top cells {names}, expected [{args.top}]")
    top_cell = top.cell(args.top)

    lines = []
    for entry in args.block:
        name, expected = entry.split(":")
        block = top.cell(name)
        if block is None:
            fail(f"{args.top_gds}: no cell {name}")
        count = placements(top_cell, block)
        if count != int(expected):
            fail(f"{args.top_gds}: {name} placed {count} times, expected {expected}")
        if block.is_empty() or block.bbox().empty():
            fail(f"{args.top_gds}: {name} is empty")
        lines.append(f"{os.path.basename(args.top_gds)}: {name} placed {count} times, not empty")

    part = klayout.db.Layout()
    part.read(args.part_gds)
    names = [cell.name for cell in part.top_cells()]
    if names != [args.part]:
        fail(f"{args.part_gds}: top cells {names}, expected [{args.part}]")
    if abs(part.dbu - top.dbu) > 1e-12:
        fail(f"database units differ: {part.dbu} and {top.dbu}")
    own = cell_summary(part, part.cell(args.part))
    merged = cell_summary(top, top.cell(args.part))
    if own != merged:
        fail(f"{args.part} in {args.top_gds} differs from {args.part_gds}: {merged} against {own}")
    shapes = sum(own["shapes"].values())
    lines.append(f"{os.path.basename(args.top_gds)}: {args.part} equals {os.path.basename(args.part_gds)} "
                 f"({own['children']} instances, {shapes} shapes of its own, same bounding box)")

    for cell in part.each_cell():
        if cell.name.startswith("RM_IHPSG13_") and placements(part.cell(args.part), cell):
            if cell.is_empty():
                fail(f"{args.part_gds}: {cell.name} is empty")
            lines.append(f"{os.path.basename(args.part_gds)}: {cell.name} placed "
                         f"{placements(part.cell(args.part), cell)} times, not empty")
    print("\n".join(lines))


# ============================================================================
# LEF and Liberty
# ============================================================================

def liberty_pins(text):
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.MULTILINE))


# The LEF must carry every signal pin of the Liberty view, the supply pins
# and the obstructions
def check_lef(args):
    text = read_text(args.lef)
    macros = re.findall(r"^MACRO (\S+)", text, re.MULTILINE)
    if macros != [args.design]:
        fail(f"{args.lef}: macros {macros}, expected [{args.design}]")
    pins = dict(re.findall(r"^\s*PIN (\S+)\s*\n(?:.*\n)*?\s*USE (\w+) ;", text, re.MULTILINE))
    supplies = {name: use for name, use in pins.items() if use in ("POWER", "GROUND")}
    if "POWER" not in supplies.values() or "GROUND" not in supplies.values():
        fail(f"{args.lef}: supply pins {supplies}, expected one POWER and one GROUND")
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not obstructions:
        fail(f"{args.lef}: no OBS")
    layers = sorted(set(re.findall(r"LAYER (\S+)", obstructions.group(1))))
    # The flow's abstracts list the supply pins as plain inputs
    for liberty in args.liberty:
        lib_pins = liberty_pins(read_text(liberty)) - set(supplies)
        if lib_pins != signals:
            missing = sorted(lib_pins - signals)[:5]
            extra = sorted(signals - lib_pins)[:5]
            fail(f"{args.lef} against {liberty}: missing {missing}, extra {extra}")
    supply_text = ", ".join(f"{name} ({use.lower()})" for name, use in sorted(supplies.items()))
    print(f"{os.path.basename(args.lef)}: {len(signals)} signal pins, the same as each Liberty view; "
          f"supply pins {supply_text}; obstructions on {', '.join(layers)}")


# write_timing_model lists a pin's timing groups in the order of its clock
# table, which differs from one session to the next, so a rebuilt view
# would not equal the committed one. Each run of timing groups is sorted by
# related pin, timing type and text.
def sort_timing_groups(lines):
    result = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != "timing() {":
            result.append(lines[index])
            index += 1
            continue
        groups = []
        while index < len(lines) and lines[index].strip() == "timing() {":
            depth = 0
            group = []
            while True:
                line = lines[index]
                depth += line.count("{") - line.count("}")
                group.append(line)
                index += 1
                if depth == 0:
                    break
                if index == len(lines):
                    fail("unterminated timing group")
            groups.append(group)

        def key(group):
            text = "\n".join(group)
            related = re.search(r'related_pin : "([^"]*)"', text)
            kind = re.search(r"timing_type : (\w+);", text)
            return (related.group(1) if related else "", kind.group(1) if kind else "", text)

        for group in sorted(groups, key=key):
            result.extend(group)
    return result


# write_timing_model gives every output both edges from each clock edge.
# The forwarded clock is an inverted copy of its source, so its rise after
# a rising edge and its fall after a falling edge do not exist: their
# tables, which hold arrivals of the other edge less the wrong edge time,
# are dropped.
def fix_liberty(args):
    lines = read_text(args.input).split("\n")
    if not any(re.match(rf"^library \({re.escape(args.library)}\) {{$", line) for line in lines):
        fail(f"{args.input}: no library {args.library}")
    if not any(line.strip() == f'cell ("{args.cell}") {{' for line in lines):
        fail(f"{args.input}: no cell {args.cell}")

    dropped = {"rising_edge": ("cell_rise", "rise_transition"),
               "falling_edge": ("cell_fall", "fall_transition")}
    output = []
    in_pin = False
    timing_type = None
    skip_depth = 0
    removed = 0
    for line in lines:
        stripped = line.strip()
        if skip_depth:
            skip_depth += stripped.count("{") - stripped.count("}")
            continue
        if stripped == f'pin("{args.inverted_clock}") {{':
            in_pin = True
        elif in_pin and stripped.startswith("pin("):
            in_pin = False
        if in_pin:
            match = re.match(r"timing_type : (\w+);", stripped)
            if match:
                timing_type = match.group(1)
            group = re.match(r"(\w+)\(\w+\) {$", stripped)
            if group and group.group(1) in dropped.get(timing_type, ()):
                skip_depth = 1
                removed += 1
                continue
        output.append(line)
    if removed != 4:
        fail(f"{args.input}: dropped {removed} tables of {args.inverted_clock}, expected 4")
    output = sort_timing_groups(output)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"{os.path.basename(args.output)}: dropped the rise after a rising edge and the fall after "
          f"a falling edge of {args.inverted_clock}")


# ============================================================================
# Constraints
# ============================================================================

# The comment block right above a statement, over the lines of the same
# group (an if or foreach around it), or else right after it
def reason_for(lines, number):
    index = number - 1
    above = index - 1
    while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
        above -= 1
    block = []
    while above >= 0 and lines[above].strip().startswith("#"):
        block.insert(0, lines[above].strip().lstrip("#").strip())
        above -= 1
    if not block:
        below = index + 1
        while below < len(lines) and lines[below - 1].rstrip().endswith("\\"):
            below += 1
        while below < len(lines) and lines[below].strip().startswith("#"):
            block.append(lines[below].strip().lstrip("#").strip())
            below += 1
    block = [line for line in block if line and not set(line) <= set("=-")]
    return " ".join(block)


def statement_at(lines, number):
    index = number - 1
    text = [lines[index].strip()]
    while lines[index].rstrip().endswith("\\"):
        index += 1
        text.append(lines[index].strip())
    return " ".join(part.rstrip("\\").strip() for part in text)


def wrap(text, indent, first=None, width=78):
    lines = []
    line = ""
    prefix = indent if first is None else first
    for word in text.split():
        if line and len(prefix) + len(line) + 1 + len(word) > width:
            lines.append(prefix + line)
            prefix = indent
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(prefix + line)
    return lines


def write_sdc(args):
    source_lines = read_text(args.source).split("\n")
    body = read_text(args.sdc)
    exceptions = []
    references = []
    for line in read_text(args.log).splitlines():
        fields = line.split()
        if fields[:1] == ["exception"] and len(fields) == 2 and fields[1].isdigit():
            exceptions.append(int(fields[1]))
        elif fields[:1] == ["reference"] and len(fields) == 5:
            references.append(fields[1:])
        else:
            fail(f"{args.log}: unparsed line '{line}'")
    if not exceptions:
        fail(f"{args.log}: no exception logged")

    name = os.path.basename(args.output)
    rule = "#" + "=" * 77
    header = [rule, f"# {name}  Constraints of {args.design} in {args.mode} mode", rule, ""]
    header += wrap(f"Generated by scripts/handoff_manifest.py (make handoff) from {args.source}, "
                   f"read in {args.mode} mode on the finished layout with its parasitics and "
                   "written out by OpenROAD write_sdc. Do not edit.", "# ")
    header.append("")
    if references:
        header += ["# Port budgets count from the clock pin of the register nearest the mean",
                   "# arrival of each clock. The mean arrival, in ns:", "#"]
        for clock, pin, slow, fast in references:
            header.append(f"#   {clock:<12} slow {float(slow):6.3f}  fast {float(fast):6.3f}  {pin}")
        header.append("")

    header += [f"# Exceptions of this mode and their reasons, by line of {args.source}:", "#"]
    seen = []
    for number in exceptions:
        if number in seen:
            continue
        seen.append(number)
        reason = reason_for(source_lines, number)
        if not reason:
            fail(f"{args.source}:{number}: exception without a comment")
        times = exceptions.count(number)
        statement = statement_at(source_lines, number)
        if times > 1:
            statement += f"   ({times} times)"
        header += wrap(statement, "#           ", first=f"#   {number:>4}  ")
        header += wrap(reason, "#           ")
        header.append("#")
    header[-1] = ""

    with open(args.output, "w") as handle:
        handle.write("\n".join(header) + "\n" + body)
    print(f"{name}: {len(seen)} exceptions with their reasons, {len(references)} reference pins")


# ============================================================================
# Parasitics by corner
# ============================================================================

# The platform's extraction rules hold one nominal model, and the sign-off
# times the slow corner with its capacitance times 1.12 and the fast corner
# times 0.88, resistance unchanged. A corner's SPEF is the nominal one with
# every capacitance (net totals, ground and coupling) scaled so.
def scale_spef(args):
    if args.factor <= 0:
        fail(f"capacitance factor {args.factor} is not positive")
    section = None
    nets = 0
    nominal = scaled = 0.0
    with open(args.input) as source, open(args.output, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields[:1] == ["*L_UNIT"]:
                target.write(line)
                target.write(f"// {args.corner} corner: capacitance of the nominal extraction times "
                             f"{args.factor:g}, resistance unchanged (scripts/handoff_manifest.py spef)\n")
                continue
            if fields[:1] == ["*D_NET"]:
                if len(fields) != 3:
                    fail(f"{args.input}:{number}: unparsed *D_NET line")
                nets += 1
                value = float(fields[2])
                nominal += value
                scaled += value * args.factor
                target.write(f"*D_NET {fields[1]} {value * args.factor:.6g}\n")
                section = None
                continue
            if fields[:1] and fields[0].startswith("*"):
                section = fields[0] if fields[0] in ("*CAP", "*RES", "*CONN") else None
                target.write(line)
                continue
            if section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    fail(f"{args.input}:{number}: unparsed *CAP line")
                value = float(fields[-1])
                target.write(" ".join(fields[:-1] + [f"{value * args.factor:.6g}"]) + "\n")
                continue
            target.write(line)
    if nets == 0:
        fail(f"{args.input} holds no *D_NET")
    print(f"{os.path.basename(args.output)}: {nets} nets, total capacitance "
          f"{nominal:.4f} pF nominal, {scaled:.4f} pF at {args.corner} (times {args.factor:g})")


# ============================================================================
# Manifest
# ============================================================================

def git(args, *command):
    result = subprocess.run(["git", *command], cwd=args.repository, capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Nothing in the manifest may change between two runs on one layout, so it
# names the last commit that changed the build's sources, not the checkout
def write_manifest(args):
    commit = git(args, "log", "-1", "--format=%H", "--", *args.sources).strip()
    if not commit:
        fail(f"no commit changed {args.sources}")
    changed = sorted(line[3:] for line in git(args, "status", "--porcelain", "--", *args.sources).splitlines())

    files = []
    for folder, subfolders, names in os.walk(args.root):
        subfolders[:] = sorted(sub for sub in subfolders if sub not in args.exclude)
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.root)
            if relative != os.path.relpath(args.output, args.root):
                files.append(relative)
    if not files:
        fail(f"{args.root} holds no view")

    text = ["Picotee-VCT hand-off manifest", "=============================", "",
            "Generated by scripts/handoff_manifest.py (make handoff). Do not edit.", ""]
    text += wrap(f"Built from commit {commit}, the last that changed {', '.join(args.sources)}.", "")
    if changed:
        text += wrap(f"The work tree differs from it in {', '.join(changed)}.", "")
    text.append("")
    for note_file in args.notes:
        text += read_text(note_file).splitlines()
    for note in args.note:
        text += wrap(note, "")
    text += ["", f"{'Size':>11}  {'SHA-256':<64}  File", f"{'-' * 11}  {'-' * 64}  {'-' * 4}"]
    for relative in sorted(files):
        path = os.path.join(args.root, relative)
        text.append(f"{os.path.getsize(path):>11}  {sha256(path)}  {relative}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"{os.path.basename(args.output)}: {len(files)} files")


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser(description="Checks, headers and manifest of the hand-off views")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("gds", help="check that the top's GDS holds the partition's layout")
command.add_argument("--top", required=True)
command.add_argument("--part", required=True)
command.add_argument("--block", action="append", default=[], help="CELL:COUNT placed in the top")
command.add_argument("top_gds")
command.add_argument("part_gds")
command.set_defaults(run=check_gds)

command = commands.add_parser("lef", help="check an abstract LEF against its Liberty views")
command.add_argument("--design", required=True)
command.add_argument("--liberty", action="append", default=[])
command.add_argument("lef")
command.set_defaults(run=check_lef)

command = commands.add_parser("liberty", help="drop the impossible edges of a forwarded clock")
command.add_argument("--library", required=True)
command.add_argument("--cell", required=True)
command.add_argument("--inverted-clock", required=True)
command.add_argument("input")
command.add_argument("output")
command.set_defaults(run=fix_liberty)

command = commands.add_parser("sdc", help="add the reasons of the exceptions to a written SDC")
command.add_argument("--design", required=True)
command.add_argument("--mode", required=True)
command.add_argument("--source", required=True)
command.add_argument("--log", required=True)
command.add_argument("--sdc", required=True)
command.add_argument("output")
command.set_defaults(run=write_sdc)

command = commands.add_parser("spef", help="a corner's SPEF from the nominal extraction")
command.add_argument("--corner", required=True)
command.add_argument("--factor", type=float, required=True, help="capacitance factor")
command.add_argument("input")
command.add_argument("output")
command.set_defaults(run=scale_spef)

command = commands.add_parser("manifest", help="sizes and checksums of every view")
command.add_argument("--repository", default=".")
command.add_argument("--sources", nargs="+", required=True)
command.add_argument("--exclude", action="append", default=[])
command.add_argument("--notes", action="append", default=[])
command.add_argument("--note", action="append", default=[])
command.add_argument("root")
command.add_argument("output")
command.set_defaults(run=write_manifest)

arguments = parser.parse_args()
arguments.run(arguments)
