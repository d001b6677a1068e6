# ============================================================================
# query.py  Nets and spares of the exchange-timeout ECO
# ============================================================================

# Run as: openroad -python -exit eco/query.py ODB LIBERTY OUT_TCL
#
# Every net that the new logic joins is found by its function, computed from
# the cells' Liberty functions back to register outputs, and not by the name
# that synthesis gave it. The result is a Tcl file of net, instance and pin
# names for eco/eco.tcl.

import itertools
import re
import sys

import odb

odb_file, liberty_file, out_file = sys.argv[-3:]

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\"?([\w]+)\"?\)", line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r"\s*pin\s*\(\"?([\w]+)\"?\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if found and cell:
            functions[cell][pin] = found.group(1)
    return functions


def python_expression(text):
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = text.replace("^", " != ")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"p['\1']", text).strip()


FUNCTIONS = {cell: {pin: compile(python_expression(text), cell, "eval")
                    for pin, text in pins.items()}
             for cell, pins in liberty_functions(liberty_file).items()}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()


def inst(name):
    found = block.findInst(name)
    if found is None:
        sys.exit(f"ECO QUERY FAIL: no instance {name}")
    return found


def pin_net(instance, pin):
    net = instance.findITerm(pin).getNet()
    if net is None:
        sys.exit(f"ECO QUERY FAIL: {instance.getName()}/{pin} is open")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_source(iterm):
    master = iterm.getInst().getMaster()
    return (master.isSequential() or master.isBlock()
            or master.getName() not in FUNCTIONS
            or iterm.getMTerm().getName() not in FUNCTIONS[master.getName()])


def cone(net, nets):
    """Every net in the combinational fan-in of net, net included."""
    if net.getName() in nets:
        return
    nets[net.getName()] = net
    source = driver(net)
    if source is None or is_source(source):
        return
    for iterm in source.getInst().getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            cone(iterm.getNet(), nets)


def evaluate(net, values, memo):
    name = net.getName()
    if name in values:
        return values[name]
    if name in memo:
        return memo[name]
    source = driver(net)
    if source is None or is_source(source):
        raise KeyError(name)
    instance = source.getInst()
    p = {}
    for iterm in instance.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            p[iterm.getMTerm().getName()] = evaluate(iterm.getNet(), values, memo)
    result = bool(eval(FUNCTIONS[instance.getMaster().getName()][source.getMTerm().getName()]))
    memo[name] = result
    return result


def support(net):
    nets = {}
    cone(net, nets)
    return sorted(name for name, each in nets.items()
                  if driver(each) is None or is_source(driver(each)))

# ----------------------------------------------------------------------------
# Registers that the functions are written in
# ----------------------------------------------------------------------------

# Registers keep the RTL's names, followed by the kind of flip-flop that
# synthesis took
REGISTERS = {instance.getName().split("$")[0]: instance for instance in block.getInsts()
             if instance.getMaster().isSequential() and "$" in instance.getName()}


def register(name):
    if name not in REGISTERS:
        sys.exit(f"ECO QUERY FAIL: no register {name}")
    return REGISTERS[name]


def q_net(name):
    return pin_net(register(name), "Q").getName()


ADDRESS = [q_net(f"u_regs/request_address\\[{bit}\\]") for bit in range(8)]
WRITE = q_net("u_regs/request_write")
ACKNOWLEDGE = q_net("u_regs/cross_acknowledge")
SYNCED = q_net("u_regs/u_request_sync/stage2")
WDATA2 = q_net("u_regs/request_wdata\\[2\\]")
VARIABLES = ADDRESS + [WRITE, ACKNOWLEDGE, SYNCED, WDATA2]


def address(values):
    return sum(values[ADDRESS[bit]] << bit for bit in range(8))


def access(values):
    return values[SYNCED] and not values[ACKNOWLEDGE]


def clear_status(values):
    return access(values) and values[WRITE] and address(values) == 0x02 and values[WDATA2]


def read_enable(values):
    return access(values) and not values[WRITE]


def status_address(values):
    return address(values) == 0x03


def assignments():
    for bits in itertools.product((False, True), repeat=len(VARIABLES)):
        yield dict(zip(VARIABLES, bits))


def matches(net, target, care=lambda values: True):
    """1 if net equals target wherever care holds, -1 if it equals its
    complement there, else 0."""
    if not set(support(net)) <= set(VARIABLES):
        return 0
    same = opposite = True
    for values in assignments():
        if not care(values):
            continue
        value = evaluate(net, values, {})
        same &= value == target(values)
        opposite &= value != target(values)
        if not (same or opposite):
            return 0
    return 1 if same else -1

# ----------------------------------------------------------------------------
# Clear term
# ----------------------------------------------------------------------------

# clear_status, or its complement, as one net of the sticky flags' cones.
# Every net that the ECO loads stays within the fanout limit of 8.
MAX_FANOUT = 8


def fanout(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


sticky = register("u_regs/stale_token_sticky")
sticky_cone = {}
for name, each in REGISTERS.items():
    if name.startswith("u_regs/") and "sticky" in name:
        cone(pin_net(each, "D"), sticky_cone)

clear_net = None
for name in sorted(sticky_cone):
    net = sticky_cone[name]
    polarity = matches(net, clear_status)
    if polarity and fanout(net) < MAX_FANOUT:
        clear_net = (name, polarity)
        break
if clear_net is None:
    sys.exit("ECO QUERY FAIL: no net of the sticky flags' cones with room for a load carries clear_status")

# ----------------------------------------------------------------------------
# Read data bit 14: the read data term and the STATUS decode
# ----------------------------------------------------------------------------

# core_rdata[14] loads read_value[14] under the read enable and holds
# otherwise. The cell that drives its D pin takes the complement of
# read_value[14] on one input, which the ECO replaces.
read_register = register("u_regs/core_rdata\\[14\\]")
read_driver = driver(pin_net(read_register, "D")).getInst()

HOLD_LIMIT = q_net("u_regs/hold_limit\\[14\\]")
TIMEOUT_LIMIT = q_net("u_regs/exchange_timeout_limit\\[14\\]")
VARIABLES += [HOLD_LIMIT, TIMEOUT_LIMIT]


def read_value_14(values):
    if address(values) == 0x05:
        return values[HOLD_LIMIT]
    if address(values) == 0x06:
        return values[TIMEOUT_LIMIT]
    return False


read_input = None
for iterm in read_driver.getITerms():
    if iterm.isInputSignal() and iterm.getNet() is not None:
        if matches(iterm.getNet(), read_value_14, read_enable) == -1:
            read_input = (iterm.getMTerm().getName(), iterm.getNet().getName())
if read_input is None:
    sys.exit(f"ECO QUERY FAIL: no input of {read_driver.getName()} carries the complement of read_value[14]")

# The STATUS decode, exact wherever the read enable holds, among the nets of
# every read data bit's cone
VARIABLES = VARIABLES[:12]
decode = None
decode_nets = {}
for name, each in REGISTERS.items():
    if name.startswith("u_regs/core_rdata"):
        cone(pin_net(each, "D"), decode_nets)
for name in sorted(decode_nets):
    if (matches(decode_nets[name], status_address, read_enable) == 1
            and fanout(decode_nets[name]) < MAX_FANOUT):
        decode = name
        break
if decode is None:
    sys.exit("ECO QUERY FAIL: no net in the read data cones decodes the STATUS address")

# ----------------------------------------------------------------------------
# Timeout, clock, reset and scan enable of the new register
# ----------------------------------------------------------------------------

timeout_net = q_net("u_xchg/exchange_timeout")

# The new register's clock, reset and scan enable nets are taken from the
# registers on the sticky flag's trees. Of each kind, the net with room for a
# load whose nearest load lies nearest to the spare is taken.
spare_register = inst("spare_regs_dff0")
spare_x, spare_y = spare_register.getLocation()


def distance(instance):
    x, y = instance.getLocation()
    return abs(x - spare_x) + abs(y - spare_y)


def root_of(net, through):
    """The net behind a chain of buffers or clock buffers."""
    while True:
        source = driver(net)
        if source is None or source.getInst().getMaster().getName().split("_")[1] not in through:
            return net.getName()
        net = pin_net(source.getInst(), "A")


BUFFERS = ("buf", "dlygate4sd3", "dlygate4sd2", "dlygate4sd1")
CONTROLS = ("CLK", "RESET_B", "SCE")
roots = {pin: root_of(pin_net(sticky, pin), BUFFERS) for pin in CONTROLS}
registers = [each for each in REGISTERS.values() if each.getMaster().getName() == "sg13g2_sdfrbpq_1"]


def nearest_load(net):
    return min(distance(iterm.getInst()) for iterm in net.getITerms() if iterm.isInputSignal())


control_nets = {}
for pin in CONTROLS:
    nets = {}
    for each in registers:
        net = pin_net(each, pin)
        if net.getName() not in nets and fanout(net) < MAX_FANOUT and root_of(net, BUFFERS) == roots[pin]:
            nets[net.getName()] = net
    if not nets:
        sys.exit(f"ECO QUERY FAIL: no {pin} net of the sticky flag's tree has room for a load")
    control_nets[pin] = min(nets.values(), key=nearest_load)

# ----------------------------------------------------------------------------
# Scan chain link
# ----------------------------------------------------------------------------

# The new register goes between two registers of the top's core chain. The
# one before it shares its clock leaf, so that the shift path into it sees
# no skew, and of those links the one with the least detour is taken.
def link_cost(source, target):
    sx, sy = source.getLocation()
    tx, ty = target.getLocation()
    direct = abs(sx - tx) + abs(sy - ty)
    return distance(source) + distance(target) - direct


clock_net = control_nets["CLK"].getName()
best = None
for previous in registers:
    if pin_net(previous, "CLK").getName() != clock_net:
        continue
    for iterm in pin_net(previous, "Q").getITerms():
        following = iterm.getInst()
        if (iterm.getMTerm().getName() != "SCD" or following.getName().startswith("spare_")
                or following.getMaster().getName() != "sg13g2_sdfrbpq_1"):
            continue
        cost = link_cost(previous, following)
        if best is None or cost < best[0]:
            best = (cost, previous, following, pin_net(previous, "Q").getName())
if best is None:
    sys.exit(f"ECO QUERY FAIL: no scan link leaves a register of {clock_net}")
_, chain_previous, chain_next, chain_net = best

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

def tcl(text):
    return "{" + text + "}"


lines = [
    "# Written by eco/query.py; nets and pins of the exchange-timeout ECO",
    f"set eco_clear_net {tcl(clear_net[0])}",
    f"set eco_clear_polarity {clear_net[1]}",
    f"set eco_timeout_net {tcl(timeout_net)}",
    f"set eco_status_decode_net {tcl(decode)}",
    f"set eco_read_driver {tcl(read_driver.getName())}",
    f"set eco_read_pin {read_input[0]}",
    f"set eco_read_net {tcl(read_input[1])}",
    f"set eco_clock_net {tcl(control_nets['CLK'].getName())}",
    f"set eco_reset_net {tcl(control_nets['RESET_B'].getName())}",
    f"set eco_scan_enable_net {tcl(control_nets['SCE'].getName())}",
    f"set eco_chain_previous {tcl(chain_previous.getName())}",
    f"set eco_chain_next {tcl(chain_next.getName())}",
    f"set eco_chain_net {tcl(chain_net)}",
]
with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("ECO QUERY PASS")
