"""Plan of the droop_seen ECO on the base's final database.

Finds, from the base's own registers, every net that the new cells connect
to, checks the logic function of each against its Liberty cells, and writes
the plan that eco/droop_seen_insert.tcl carries out.

Usage: openroad -python eco/droop_seen_plan.py BASE.odb PLAN.json LIBERTY...
"""

import gzip
import itertools
import json
import random
import re
import sys

from openroad import Design, Tech


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            stem = re.sub(r"_ASAP7_75t_\w+$", "", cell.group(1))
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin.group(2)
                for token, word in (("!", " not "), ("&", " and "), ("*", " and "), ("|", " or "), ("+", " or ")):
                    expression = expression.replace(token, word)
                functions[(stem, pin.group(1))] = compile(expression.strip(), cell.group(1), "eval")
    return functions


# NETLIST QUERIES
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    raise SystemExit(f"plan: {inst.getName()} has no output")


def is_storage(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock()


def support(net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        source = driver(current)
        if source is None:
            found.add(current.getName())
            continue
        inst = source.getInst()
        if is_storage(inst):
            found.add(inst.getName())
            continue
        stack.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
    return sorted(found)


def evaluate(net, values, functions, cache):
    name = net.getName()
    if name in cache:
        return cache[name]
    source = driver(net)
    if source is None:
        result = values[name]
    else:
        inst = source.getInst()
        if is_storage(inst):
            result = values[inst.getName()]
            if source.getMTerm().getName() == "QN":
                result = not result
        else:
            stem = re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())
            inputs = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values, functions, cache)
                      for iterm in inst.getITerms() if iterm.isInputSignal()}
            result = bool(eval(functions[(stem, source.getMTerm().getName())], {}, inputs))
    cache[name] = result
    return result


def matches(net, names, expected, functions):
    """True when the net depends on exactly the named registers or ports and
    equals expected(values) for every assignment of them."""
    if sorted(support(net)) != sorted(names):
        return False
    sample = random.Random(1)
    trials = [tuple(sample.random() < 0.5 for _ in names) for _ in range(32)]
    for bits in itertools.chain(trials, itertools.product([False, True], repeat=len(names))):
        values = dict(zip(names, bits))
        if evaluate(net, values, functions, {}) != expected(values):
            return False
    return True


def main():
    base, plan_path = sys.argv[1:3]
    functions = read_functions(sys.argv[3:])
    tech = Tech()
    design = Design(tech)
    design.readDb(base)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def inst(name):
        found = block.findInst(name)
        if found is None:
            raise SystemExit(f"plan: no instance {name}")
        return found

    def flop(register):
        pattern = re.compile(re.escape(register).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]") + r"\$_")
        found = [i for i in block.getInsts() if pattern.match(i.getName())]
        if len(found) != 1:
            raise SystemExit(f"plan: {len(found)} flops for {register}")
        return found[0]

    def centre(instance):
        box = instance.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    def require(net, names, expected, what):
        if net is None or not matches(net, names, expected, functions):
            raise SystemExit(f"plan: {what}: {net.getName() if net else 'no net'} does not have the expected function")
        return net.getName()

    def fanin(instance, depth):
        nets = []
        frontier = [instance]
        for _ in range(depth):
            following = []
            for current in frontier:
                for iterm in current.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        nets.append(iterm.getNet())
                        source = driver(iterm.getNet())
                        if source is not None and not is_storage(source.getInst()):
                            following.append(source.getInst())
            frontier = following
        return nets

    # REGISTERS OF THE UNIT
    address = [flop(f"u_regs.request_address[{bit}]").getName() for bit in range(14)]
    issue = flop("u_regs.issue").getName()
    write = flop("u_regs.request_write").getName()
    reset_flop = flop("rst_delayed").getName()
    status0 = flop("u_regs.status[0]")
    data3 = flop("u_regs.request_data[3]")
    ready = flop("u_tracker.af_ready_port")
    valid_last = flop("u_tracker.af_valid_last")

    def address_is(value):
        return lambda values: all(values[address[bit]] == bool(value >> bit & 1) for bit in range(14))

    # NETS OF STATUS[0]
    # STATUS[3] copies STATUS[0]'s next-state logic with its own set and data bit.
    near_status = fanin(status0, 3)
    reset = next((net for net in near_status
                  if matches(net, [reset_flop], lambda v: v[reset_flop], functions)), None)
    reset = require(reset, [reset_flop], lambda v: v[reset_flop], "register reset")
    strobe_names = [issue, write] + address
    status_write = next((net for net in near_status if sorted(support(net)) == sorted(strobe_names)
                         and matches(net, strobe_names,
                                     lambda v: v[issue] and v[write] and address_is(8)(v), functions)), None)
    status_write = require(status_write, strobe_names,
                           lambda v: v[issue] and v[write] and address_is(8)(v), "STATUS write strobe")

    # Write data bit 3, true polarity, from an inverter on the flop's QN if the base has one
    data3_net = output_net(data3)
    data3_true = None
    for iterm in data3_net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("INV"):
            candidate = output_net(iterm.getInst())
            if matches(candidate, [data3.getName()], lambda v: v[data3.getName()], functions):
                data3_true = candidate.getName()

    # AF HANDSHAKE
    # af_taken is rebuilt from the QN nets of its two flops. The ready flop is far
    # east, so the buffered copy of its QN nearest the register unit is taken.
    ready_name = ready.getName()
    ready_nets = []
    stack = [output_net(ready)]
    while stack:
        net = stack.pop()
        ready_nets.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                stack.append(output_net(iterm.getInst()))
    status_x, status_y = centre(status0)

    def distance_to_status(net):
        return min(abs(centre(iterm.getInst())[0] - status_x) + abs(centre(iterm.getInst())[1] - status_y)
                   for iterm in net.getITerms())

    ready_n = min(ready_nets, key=distance_to_status)
    ready_n = require(ready_n, [ready_name], lambda v: not v[ready_name], "af_ready_port QN")
    valid_last_n = require(output_net(valid_last), [valid_last.getName()],
                           lambda v: not v[valid_last.getName()], "af_valid_last QN")

    # READ MULTIPLEXERS
    # reg_rdata_o[n] takes AND2(not port reset, OAI22(list side, register side)),
    # and the OAI22's B2 is the product of (not value or not selected) over the
    # registers of bit n. A new record adds one such factor in front of B2.
    def read_mux(bit):
        output = flop(f"u_regs.reg_rdata_o[{bit}]")
        gate = driver(output.findITerm("D").getNet()).getInst()
        if not gate.getMaster().getName().startswith("AND2"):
            raise SystemExit(f"plan: reg_rdata_o[{bit}] D is driven by {gate.getMaster().getName()}")
        for pin in ("A", "B"):
            inner = driver(gate.findITerm(pin).getNet())
            if inner is not None and inner.getInst().getMaster().getName().startswith("OAI22"):
                mux = inner.getInst()
                return mux, mux.findITerm("B2").getNet()
        raise SystemExit(f"plan: no OAI22 before reg_rdata_o[{bit}]")

    mux3, product3 = read_mux(3)
    mux17, product17 = read_mux(17)

    # Selects, searched by function among the nets that the address decode drives
    decode = set()
    frontier = [output_net(flop(f"u_regs.request_address[{bit}]")) for bit in range(14)]
    for _ in range(4):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and not is_storage(iterm.getInst()):
                    out = output_net(iterm.getInst())
                    if out.getName() not in decode:
                        decode.add(out.getName())
                        following.append(out)
        frontier = following
    decode_nets = [block.findNet(name) for name in sorted(decode)]

    def find_select(names, expected):
        for net in decode_nets:
            if matches(net, names, expected, functions):
                return net.getName()
        return None

    list_info_n = find_select(address, lambda v: not address_is(0x00B)(v))
    if list_info_n is None:
        raise SystemExit("plan: no net decodes not LIST_INFO")
    status_n = find_select(address, lambda v: not address_is(0x008)(v))
    status_high = None
    if status_n is None:
        # STATUS select from the decode of address bits 13 to 2 and the QN of bits 1 and 0
        status_high = find_select(address[2:], lambda v: all(v[address[bit]] == bool(0x008 >> bit & 1)
                                                            for bit in range(2, 14)))
        if status_high is None:
            raise SystemExit("plan: no net decodes STATUS or its bits 13 to 2")
    address_n = [output_net(flop(f"u_regs.request_address[{bit}]")).getName() for bit in (0, 1)]
    for bit, name in zip((0, 1), address_n):
        require(block.findNet(name), [address[bit]], lambda v, b=bit: not v[address[b]], f"address bit {bit} QN")

    # ALARM
    sensor = inst("u_sensor")
    alarm = sensor.findITerm("droop_alarm").getNet()
    box = sensor.getBBox()
    pin_x = None
    for mpin in sensor.getMaster().findMTerm("droop_alarm").getMPins():
        for shape in mpin.getGeometry():
            pin_x = (box.xMin() + (shape.xMin() + shape.xMax()) // 2) / dbu
    if pin_x is None:
        raise SystemExit("plan: the sensor's droop_alarm pin has no shape")

    plan = {
        "alarm": alarm.getName(),
        "reset": reset,
        "status_write": status_write,
        "data3": data3_true,
        "data3_qn": data3_net.getName(),
        "ready_n": ready_n,
        "valid_last_n": valid_last_n,
        "status0": status0.getName(),
        "read3": {"mux": mux3.getName(), "product": product3.getName()},
        "read17": {"mux": mux17.getName(), "product": product17.getName()},
        "list_info_n": list_info_n,
        "status_n": status_n,
        "status_high": status_high,
        "address_n": address_n,
        # north of the sensor halo, above the alarm pin
        "sync_at": [round(pin_x, 3), round(box.yMax() / dbu + 5.0 + 1.5, 3)],
        "records_at": [round(status_x, 3), round(status_y, 3)],
        "read3_at": [round(v, 3) for v in centre(mux3)],
        "read17_at": [round(v, 3) for v in centre(mux17)],
    }
    with open(plan_path, "w") as out:
        json.dump(plan, out, indent=2)
    for key, value in plan.items():
        print(f"plan: {key} = {value}")


main()
