# ============================================================================
# check_strict_antenna.py  Markers of the strict antenna deck per gate
# ============================================================================

# Run as:
#   python3 scripts/check_strict_antenna.py -level NAME -cell CELL -log LOG REPORT
# The make recipe appends klayout's exit status to the log as its last line,
# and an error line in the log fails the check whatever that status is.
# Markers of one gate carry the same per-layer ratios, so markers are joined
# into a gate when those agree and their polygons lie within GAP_UM.

import re
import sys
import xml.etree.ElementTree as ElementTree

GAP_UM     = 5.0
LAST_RULE  = "Ant.i"
FLOAT_LINE = re.compile(r"\[#(\w+)\] float: (\S+)$")
SHAPE_LINE = re.compile(r"(polygon|box): \((.*)\)$")
LIMIT      = re.compile(r"[=:] ([0-9.]+?)\.?$")

level = "?"


def fail(message):
    print(f"STRICT ANTENNA FAIL {level}: {message}")
    sys.exit(1)


arguments = sys.argv[1:]
cell = log = report = None
while arguments:
    word = arguments.pop(0)
    if word == "-level":
        level = arguments.pop(0)
    elif word == "-cell":
        cell = arguments.pop(0)
    elif word == "-log":
        log = arguments.pop(0)
    elif word.startswith("-") or report:
        fail(f"unknown argument {word}")
    else:
        report = word
if not (cell and log and report):
    fail("usage: -level NAME -cell CELL -log LOG REPORT")

# ----------------------------------------------------------------------------
# Run status and report
# ----------------------------------------------------------------------------

try:
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"no klayout log ({error})")
status = re.fullmatch(r"klayout exit status (\d+)", lines[-1] if lines else "")
if not status:
    fail(f"{log} does not end with klayout's exit status")
errors = [line for line in lines if line.startswith("ERROR")]
if errors:
    fail(f"klayout reported {errors[0]}")
if status.group(1) == "124":
    fail(f"klayout timed out, see {log}")
if status.group(1) != "0":
    fail(f"klayout exited with status {status.group(1)}, see {log}")

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {report} unreadable ({error})")
if root.tag != "report-database":
    fail(f"{report} is no marker database")
if root.findtext("top-cell") != cell:
    fail(f"{report} is for cell {root.findtext('top-cell')}, not {cell}")

limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name:
        found = LIMIT.search(category.findtext("description") or "")
        limits[name] = found.group(1) if found else "-"
if LAST_RULE not in limits:
    fail(f"{report} declares no rule {LAST_RULE}, the deck's last")

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

markers = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values, points = {}, []
    for value in item.iter("value"):
        text = (value.text or "").strip()
        number, shape = FLOAT_LINE.match(text), SHAPE_LINE.match(text)
        try:
            if number:
                values[number.group(1)] = float(number.group(2))
            elif shape:
                points += [tuple(map(float, pair.split(","))) for pair in re.split(r"[;/]", shape.group(2))]
            else:
                raise ValueError
        except ValueError:
            fail(f"unparsed value '{text}' in a marker of {category}")
    if not category or not points:
        fail(f"marker without category or shape in {report}")
    xs, ys = zip(*points)
    markers.append({"category": category, "box": [min(xs), min(ys), max(xs), max(ys)],
                    "ratio": max([v for k, v in values.items() if k != "has_diode"], default=0.0),
                    "key": sorted((k, v) for k, v in values.items() if k.endswith("_ratio"))})

if markers:
    print(f"{'category':18s} {'limit':>8s} {'markers':>8s}")
    for name in limits:
        count = sum(marker["category"] == name for marker in markers)
        if count:
            print(f"{name:18s} {limits[name]:>8s} {count:8d}")

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

def near(box, other):
    return (box[0] - GAP_UM <= other[2] and other[0] <= box[2] + GAP_UM
            and box[1] - GAP_UM <= other[3] and other[1] <= box[3] + GAP_UM)


gates = []
for marker in markers:
    for gate in gates:
        if marker["key"] and gate["key"] == marker["key"] and near(gate["box"], marker["box"]):
            box = gate["box"]
            gate["box"] = [min(box[0], marker["box"][0]), min(box[1], marker["box"][1]),
                           max(box[2], marker["box"][2]), max(box[3], marker["box"][3])]
            gate["ratio"] = max(gate["ratio"], marker["ratio"])
            gate["markers"] += 1
            if marker["category"] not in gate["categories"]:
                gate["categories"].append(marker["category"])
            break
    else:
        gates.append(dict(marker, markers=1, categories=[marker["category"]]))

if gates:
    print(f"\n{'gate':>4s} {'x um':>10s} {'y um':>10s} {'ratio':>9s} {'markers':>8s}  categories")
for number, gate in enumerate(gates, 1):
    box = gate["box"]
    print(f"{number:4d} {(box[0] + box[2]) / 2:10.2f} {(box[1] + box[3]) / 2:10.2f} "
          f"{gate['ratio']:9.2f} {gate['markers']:8d}  {' '.join(gate['categories'])}")

if markers:
    print(f"STRICT ANTENNA FAIL {level}: {len(markers)} markers on {len(gates)} gates, "
          f"largest ratio {max(gate['ratio'] for gate in gates):.1f}")
    sys.exit(1)
print(f"STRICT ANTENNA PASS {level}: 0 markers")
