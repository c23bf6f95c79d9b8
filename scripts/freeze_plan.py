#!/usr/bin/env python3
"""Plan the counter freeze of release 1.3 on the routed layout of release 1.2:
every gate of the change on a named spare, every pin to connect, and every
net that changes."""

import argparse
import math
import re
import sys
from collections import defaultdict

from spare_map import SpareError, read_map
from spare_plan import CLOCK_BUFFER, SEQUENTIAL, read_def, read_lef_sizes

COUNTERS = 10
# the registers that hold each counter's events, as the counters' fan-in gives them
EVENT_REGISTERS = re.compile(r"^(u_lookup|u_return|u_train|u_cvu)\.")
COUNTER_REGISTER = re.compile(r"^u_counters\.g_counter\[(\d+)\]\.count\[\d+\]")

# Spare kinds that make a two-input OR or AND, best first, with the pins that
# carry the two signals and the tie of every other input. A pin whose tie
# differs from its tie in release 1.2 moves between the cluster's tie nets.
OR_FORMS = [
    ("or2", {"A": 0, "B": 1}),
    ("oa21", {"A1": 0, "A2": 1, "B": "high"}),
    ("ao21", {"A1": 0, "A2": "high", "B": 1}),
    ("ao32", {"A1": 0, "A2": "high", "A3": "high", "B1": 1, "B2": "high"}),
]
AND_FORMS = [
    ("and2", {"A": 0, "B": 1}),
    ("ao21", {"A1": 0, "A2": 1, "B": "low"}),
    ("oa21", {"A1": 0, "A2": "low", "B": 1}),
    ("ao32", {"A1": 0, "A2": 1, "A3": "high", "B1": "low", "B2": "low"}),
]
# A spare of a later form counts as this much farther (um). An AO32 used as
# an OR is some 30 ps slower than an OR2 at SS, which the counters' carry
# chains cannot spare.
KIND_PENALTY = {"or2": 0.0, "and2": 0.0, "oa21": 3.0, "ao21": 6.0, "ao32": 15.0}

# ties of release 1.2: these inputs sit on the high tie, the rest on the low
HIGH_INPUTS = {"nor2": {"A", "B"}, "or2": {"A", "B"}, "oa21": {"A1", "A2", "B"}, "oai22": {"A1", "A2", "B1", "B2"}}

# a copy of the core copy serves up to four gates within 12 um of the first,
# and copies beyond 20 um of the capture gate take its output through a buffer
BRANCH_REACH = 12.0
BRANCH_GATES = 4
LOCAL_REACH = 20.0


def fail(message):
    print(f"freeze plan FAIL: {message}", file=sys.stderr)
    sys.exit(1)


KINDS = {"SDFHx1": "flop", "INVx1": "inv", "INVx2": "inv2", "BUFx4": "buf", "NAND2x1": "nand2", "NOR2x1": "nor2",
         "AND2x2": "and2", "OR2x2": "or2", "AO21x1": "ao21", "OA21x2": "oa21", "AO32x1": "ao32", "OAI22x1": "oai22",
         "XOR2x2": "xor2", "TIEHIx1": "tiehi", "TIELOx1": "tielo"}


def kind_of(row):
    return KINDS.get(row["master"].split("_")[0], row["master"])


class Layout:
    def __init__(self, def_path, lefs, map_path):
        sizes, self.directions = read_lef_sizes(lefs)
        self.design = read_def(def_path)
        units = self.design["units"]
        self.place = {}
        for name, (master, x, y, _) in self.design["components"].items():
            width, height = sizes.get(master, (0, 0))
            self.place[name] = (x / units + width / 2, y / units + height / 2)
        self.master = {name: values[0] for name, values in self.design["components"].items()}
        self.net_of = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = net
                self.pins[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.registers = {}
        for name, master in self.master.items():
            if SEQUENTIAL.match(master) and not name.startswith("spare_"):
                self.registers[re.sub(r"\$.*$", "", name.replace("\\", ""))] = name
        try:
            self.spares = read_map(map_path)
        except SpareError as error:
            fail(str(error))
        self.free = {row["instance"]: row for row in self.spares}

    def direction(self, inst, pin):
        return self.directions.get(self.master[inst], {}).get(pin)

    def pin_net(self, inst, pin):
        if (inst, pin) not in self.net_of:
            fail(f"{inst}/{pin} is on no net")
        return self.net_of[(inst, pin)]

    def register(self, name):
        if name not in self.registers:
            fail(f"no register {name} in the layout")
        return self.registers[name]

    def outputs(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.direction(inst, pin) == "OUTPUT"]

    def inputs(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.direction(inst, pin) == "INPUT"]

    def cell_driving(self, net):
        if net not in self.driver:
            fail(f"net {net} has no driver")
        return self.driver[net][0]

    def expect(self, inst, pattern):
        if not re.match(pattern, self.master[inst]):
            fail(f"{inst} is a {self.master[inst]}, not a {pattern}")


def clock_leaves(layout, port):
    """Leaf nets of a clock reached from its port through buffers and
    inverters only, so never behind a clock gate, with their register sinks."""
    start = [net for net, terms in layout.design["nets"].items() if ("PIN", port) in terms]
    if len(start) != 1:
        fail(f"no single net on port {port}")
    leaves = {}
    todo = list(start)
    seen = set(todo)
    while todo:
        net = todo.pop()
        sinks = []
        for inst, pin in layout.loads[net]:
            master = layout.master[inst]
            if SEQUENTIAL.match(master) and pin == "CLK":
                sinks.append(inst)
            elif CLOCK_BUFFER.match(master) and pin == "A":
                for out in layout.outputs(inst):
                    if out not in seen:
                        seen.add(out)
                        todo.append(out)
        if sinks:
            leaves[net] = sinks
    return leaves


class Plan:
    def __init__(self, layout):
        self.layout = layout
        self.taken = {}
        self.connections = []
        self.notes = []

    def take(self, kinds, near, role):
        """The nearest free spare of the first kind that has one within the
        reach of the best, and its cluster's tie nets."""
        best = None
        for rank, kind in enumerate(kinds):
            for name, row in self.layout.free.items():
                if name in self.taken or kind_of(row) != kind:
                    continue
                distance = math.hypot(row["x"] - near[0], row["y"] - near[1])
                key = (distance + KIND_PENALTY.get(kind, 3.0 * rank), rank)
                if best is None or key < best[0]:
                    best = (key, name, kind)
        if best is None:
            fail(f"no free spare of kinds {', '.join(kinds)} for {role}")
        _, name, kind = best
        self.taken[name] = (role, kind)
        return name, kind

    def connect(self, inst, pin, net):
        before = self.layout.net_of.get((inst, pin), "-")
        if before == net:
            return
        self.connections.append((inst, pin, before, net))

    def tie(self, inst, pin, level):
        cluster = inst.split("_")[1]
        self.connect(inst, pin, f"spare_{cluster}_{level}")

    def gate(self, forms, signals, output, near, role):
        kinds = [kind for kind, _ in forms]
        name, kind = self.take(kinds, near, role)
        pins = dict(forms)[kind]
        for pin, value in pins.items():
            if value in ("high", "low"):
                self.tie(name, pin, value)
            else:
                self.connect(name, pin, signals[value])
        self.connect(name, "Y", output)
        return name

    def cell(self, kind, pins, near, role):
        name, _ = self.take([kind], near, role)
        for pin, net in pins.items():
            self.connect(name, pin, net)
        return name


def read_slack(path):
    slack = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                slack[int(words[0])] = float(words[1])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if sorted(slack) != list(range(COUNTERS)):
        fail(f"{path} does not give the slack of every counter")
    return slack


def centroid(layout, instances):
    points = [layout.place[name] for name in instances]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def counter_cones(layout):
    """Cells in the fan-in of each counter, and the counters each cell feeds."""
    counters = defaultdict(list)
    for name, inst in layout.registers.items():
        match = COUNTER_REGISTER.match(name)
        if match:
            counters[int(match.group(1))].append(inst)
    if sorted(counters) != list(range(COUNTERS)):
        fail("the layout does not hold ten counters")
    cones = {}
    sources = {}
    for counter, registers in counters.items():
        cone = set()
        found = set()
        todo = [layout.pin_net(inst, "D") for inst in registers]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            inst = layout.driver.get(net, (None,))[0]
            if inst is None:
                continue
            if SEQUENTIAL.match(layout.master[inst]):
                found.add(inst)
                continue
            cone.add(inst)
            todo.extend(layout.inputs(inst))
        cones[counter] = cone
        sources[counter] = sorted(name for name in found if EVENT_REGISTERS.match(name.replace("\\", "")))
    return cones, sources


def fanout_registers(layout, inst, memo):
    if inst in memo:
        return memo[inst]
    memo[inst] = set()
    found = set()
    for net in layout.outputs(inst):
        for load, _ in layout.loads[net]:
            if SEQUENTIAL.match(layout.master[load]):
                found.add(load)
            else:
                found |= fanout_registers(layout, load, memo)
    memo[inst] = found
    return found


def gated_nets(layout, counter, source, cones, memo):
    """Nets on which an event enters the counter's own logic: the loads of
    the net that feed this counter alone move to the gated net. A buffer or
    inverter that also serves other logic is passed through."""
    own = re.compile(rf"^u_counters\.g_counter\[{counter}\]\.")
    found = []

    def walk(net, inverted):
        moved = []
        for inst, pin in layout.loads[net]:
            if inst not in cones[counter]:
                continue
            registers = fanout_registers(layout, inst, memo)
            if registers and all(own.match(name.replace("\\", "")) for name in registers):
                moved.append((inst, pin))
            elif re.match(r"^(INV|BUF|HB)", layout.master[inst]):
                walk(layout.pin_net(inst, "Y"), inverted ^ layout.master[inst].startswith("INV"))
            else:
                fail(f"{inst} takes an event of counter {counter} and serves other logic too")
        if moved:
            found.append((net, inverted, moved))

    walk(layout.pin_net(source, "QN"), True)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--slack", required=True, help="worst setup slack of each counter on the layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef, args.map)
    plan = Plan(layout)
    net_names = {}

    def new_net(name):
        if name in layout.design["nets"] or name in net_names:
            fail(f"net {name} exists already")
        net_names[name] = True
        return name

    # the event nets of every counter, and the branch of the freeze net that serves each
    cones, sources = counter_cones(layout)
    memo = {}
    gates = []
    for counter in range(COUNTERS):
        if not sources[counter]:
            fail(f"counter {counter} has no event registers")
        for source in sources[counter]:
            for net, inverted, moved in gated_nets(layout, counter, source, cones, memo):
                number = len(gates)
                where = centroid(layout, [inst for inst, _ in moved])
                gates.append({"number": number, "counter": counter, "source": source, "net": net,
                              "inverted": inverted, "moved": moved, "where": where,
                              "output": new_net(f"freeze_gated_{number}")})
    if not gates:
        fail("no event nets found")

    # Each gate on the nearest spare of a kind that blocks its net's
    # polarity: an OR with the freeze for an inverted event, an AND with the
    # inverse for a true one. The gates of the counters with the least slack
    # choose first, since a gate and its detour come on top of their longest
    # carry chains. Gates are placed first, and branches formed from where
    # they are.
    slack = read_slack(args.slack)
    for g in sorted(gates, key=lambda g: (slack[g["counter"]], g["number"])):
        forms = OR_FORMS if g["inverted"] else AND_FORMS
        role = f"counter {g['counter']} event {g['source'].replace(chr(92), '')} on {g['net']}"
        g["spare"], g["kind"] = plan.take([kind for kind, _ in forms], g["where"], role)
        g["forms"] = forms
        g["where"] = layout.free[g["spare"]]["x"], layout.free[g["spare"]]["y"]

    # The freeze reaches the gates from copies of the core copy register,
    # one a branch of a few nearby gates, each loading at the same edge as
    # the core copy. The core copy alone and its fan-out tree brought the
    # freeze to the counters' adders some 100 ps after the events, which
    # start their longest carry chains.
    branches = []
    remaining = sorted(gates, key=lambda g: g["number"])
    while remaining:
        seed = remaining[0]
        near = sorted(remaining, key=lambda g: (math.hypot(g["where"][0] - seed["where"][0],
                                                           g["where"][1] - seed["where"][1]), g["number"]))
        members = [g for g in near if math.hypot(g["where"][0] - seed["where"][0],
                                                 g["where"][1] - seed["where"][1]) <= BRANCH_REACH][:BRANCH_GATES]
        remaining = [g for g in remaining if g not in members]
        number = len(branches)
        where = (sum(g["where"][0] for g in members) / len(members), sum(g["where"][1] for g in members) / len(members))
        branch = {"number": number, "members": members, "where": where, "net": new_net(f"freeze_copy_{number}")}
        if any(not g["inverted"] for g in members):
            branch["inverse"] = new_net(f"freeze_copy_{number}_inverse")
        for g in members:
            g["branch"] = branch
        branches.append(branch)

    # every branch takes a spare flop of its own
    for branch in branches:
        branch["flop"] = plan.cell("flop", {}, branch["where"], f"copy of the core copy for freeze branch {branch['number']}")
    copies = branches

    # Registers, each on the spare flop nearest the register it copies once
    # the copies have theirs. The output net takes the register's name; it
    # carries the inverse, as QN does.
    apb_neighbour = layout.register("u_apb.stride_disable")
    held_neighbour = layout.register("u_ctrl_sync.held_word[5]")
    core_neighbour = layout.register("u_ctrl_sync.stride_disable")
    apb_flop = plan.cell("flop", {}, layout.place[apb_neighbour], "CTRL bit 3, u_apb.counter_freeze")
    held_flop = plan.cell("flop", {}, layout.place[held_neighbour], "held word bit 6, u_ctrl_sync.held_word[6]")
    core_flop = plan.cell("flop", {}, layout.place[core_neighbour], "core copy, u_ctrl_sync.counter_freeze")
    apb_inverse = new_net("u_apb.counter_freeze")
    held_inverse = new_net("u_ctrl_sync.held_word[6]")
    core_inverse = new_net("u_ctrl_sync.counter_freeze")

    # CTRL bit 3 loads as bit 2 does: write or reset, data, APB reset
    apb_gate = layout.cell_driving(layout.pin_net(apb_neighbour, "D"))
    layout.expect(apb_gate, r"AO32x")
    apb_hold_inverter = layout.cell_driving(layout.pin_net(apb_gate, "B1"))
    layout.expect(apb_hold_inverter, r"INVx")
    if layout.pin_net(apb_hold_inverter, "A") != layout.pin_net(apb_neighbour, "QN"):
        fail("CTRL bit 2 does not hold through its own inverse")
    # the data bit was not read before, so its port net has no input buffer and no load
    port_nets = [net for net, terms in layout.design["nets"].items() if ("PIN", "apb_pwdata[3]") in terms]
    if len(port_nets) != 1 or layout.loads.get(port_nets[0]):
        fail("apb_pwdata[3] is not an unread port of its own net")
    data = port_nets[0]

    # Straight from the port, the data bit misses hold at FF, so it passes an
    # inverter pair near the port.
    port_place = re.search(r"^    - apb_pwdata\[3\] .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                           open(args.def_file).read(), re.M | re.S)
    if not port_place:
        fail("apb_pwdata[3] has no pin place")
    near_port = (int(port_place.group(1)) / layout.design["units"], int(port_place.group(2)) / layout.design["units"])
    data_inverse = new_net("freeze_data_inverse")
    plan.cell("inv", {"A": data, "Y": data_inverse}, near_port, "CTRL bit 3 data, first of a pair")
    data = new_net("freeze_data")
    plan.cell("inv", {"A": data_inverse, "Y": data}, near_port, "CTRL bit 3 data, second of a pair")

    apb_value = new_net("freeze_apb_value")
    apb_next = new_net("freeze_apb_next")
    near_apb = layout.free[apb_flop]["x"], layout.free[apb_flop]["y"]
    plan.cell("inv", {"A": apb_inverse, "Y": apb_value}, near_apb, "CTRL bit 3 value")
    plan.cell("ao32", {"A1": layout.pin_net(apb_gate, "A1"), "A2": data, "A3": layout.pin_net(apb_gate, "A3"),
                       "B1": apb_value, "B2": layout.pin_net(apb_gate, "B2"), "Y": apb_next},
              near_apb, "CTRL bit 3 write and reset")

    # core copy, reset and captured as the stride disable's
    core_gate = layout.cell_driving(layout.pin_net(core_neighbour, "D"))
    layout.expect(core_gate, r"OAI22x")
    if layout.pin_net(core_gate, "B2") != layout.pin_net(core_neighbour, "QN"):
        fail("the stride disable's core copy does not hold through its own QN")
    core_next = new_net("freeze_core_next")
    near_core = layout.free[core_flop]["x"], layout.free[core_flop]["y"]
    plan_capture = plan.cell("oai22", {"A1": layout.pin_net(core_gate, "A1"), "A2": held_inverse,
                        "B1": layout.pin_net(core_gate, "B1"), "B2": core_inverse, "Y": core_next},
              near_core, "core copy capture and reset")

    # The counter snapshot is taken one edge after the capture, so that a
    # read served by the round that brings a freeze holds the frozen counts:
    # the snapshot's clock gate takes its enable from a flop of the capture.
    gates_found = [name for name in layout.master if name.replace("\\", "") == "u_ctrl_sync.u_core_snapshot_gate.u_icg"]
    if len(gates_found) != 1:
        fail("no clock gate u_ctrl_sync.u_core_snapshot_gate.u_icg")
    snapshot_gate = gates_found[0]
    layout.expect(snapshot_gate, r"ICGx")
    capture = layout.pin_net(snapshot_gate, "ENA")
    if capture != layout.pin_net(layout.cell_driving(layout.pin_net(core_gate, "B1")), "B"):
        fail("the snapshot gate's enable is not the capture that the core copy's hold term takes")
    snapshot_flop = plan.cell("flop", {}, layout.place[snapshot_gate], "snapshot take, u_ctrl_sync.snapshot_take")
    snapshot_inverse = new_net("u_ctrl_sync.snapshot_take")
    snapshot_enable = new_net("freeze_snapshot_enable")
    plan.connect(snapshot_flop, "D", capture)
    plan.connect(snapshot_flop, "QN", snapshot_inverse)
    plan.cell("inv", {"A": snapshot_inverse, "Y": snapshot_enable}, layout.place[snapshot_gate], "snapshot take, enable")
    plan.connect(snapshot_gate, "ENA", snapshot_enable)

    # gate pins: the event, the branch's freeze or its inverse, and the ties
    gate_lines = []
    for g in gates:
        pins = dict(g["forms"])[g["kind"]]
        signals = {0: g["net"], 1: g["branch"]["net"] if g["inverted"] else g["branch"]["inverse"]}
        for pin, value in pins.items():
            if value in ("high", "low"):
                plan.tie(g["spare"], pin, value)
            else:
                plan.connect(g["spare"], pin, signals[value])
        plan.connect(g["spare"], "Y", g["output"])
        for inst, pin in g["moved"]:
            plan.connect(inst, pin, g["output"])
        gate_lines.append((g["number"], g["counter"], g["source"], g["net"], "inverted" if g["inverted"] else "true",
                           g["spare"], layout.master[g["spare"]], g["branch"]["number"], len(g["moved"]), g["output"]))

    # held word bit 6, loaded at each launch as bit 5
    held_gate = layout.cell_driving(layout.pin_net(held_neighbour, "D"))
    layout.expect(held_gate, r"AO32x")
    held_value = new_net("freeze_held_value")
    held_next = new_net("freeze_held_next")
    near_held = layout.free[held_flop]["x"], layout.free[held_flop]["y"]
    plan.cell("inv", {"A": held_inverse, "Y": held_value}, near_held, "held word bit 6 value")
    plan.cell("ao32", {"A1": layout.pin_net(held_gate, "A1"), "A2": held_value, "A3": held_value,
                       "B1": apb_value, "B2": layout.pin_net(held_gate, "B2"), "Y": held_next},
              near_held, "held word bit 6 launch load")

    # Read data bit 3. Its register takes the NAND of two products that are 1
    # unless a selected source is 1 or the read does not complete; the first
    # product gains the CTRL select with the new bit and the completion term.
    read_register = layout.register("u_apb.apb_prdata[3]")
    read_gate = layout.cell_driving(layout.pin_net(read_register, "D"))
    layout.expect(read_gate, r"NAND2x")
    bit2_gate = layout.cell_driving(layout.pin_net(layout.cell_driving(
        layout.pin_net(layout.register("u_apb.apb_prdata[2]"), "D")), "A"))
    layout.expect(bit2_gate, r"AO32x")
    not_completing = layout.pin_net(bit2_gate, "B1")
    if layout.pin_net(bit2_gate, "B2") != not_completing:
        fail("read data bit 2 does not take its completion term on B1 and B2")
    select_inverter = layout.cell_driving(layout.pin_net(layout.cell_driving(layout.pin_net(apb_gate, "A1")), "A1"))
    layout.expect(select_inverter, r"INVx")
    not_select_ctrl = layout.pin_net(select_inverter, "A")
    product = layout.pin_net(read_gate, "A")
    read_blocked = new_net("freeze_read_blocked")
    read_product = new_net("freeze_read_product")
    near_read = layout.place[read_gate]
    plan.gate(OR_FORMS, {0: not_select_ctrl, 1: not_completing}, read_blocked, near_read, "CTRL read of bit 3 blocked")
    plan.cell("oa21", {"A1": apb_inverse, "A2": read_blocked, "B": product, "Y": read_product},
              near_read, "read data bit 3 product")
    plan.connect(read_gate, "A", read_product)

    # The copies hold the inverse of the core copy, so that each one's QN is
    # the freeze itself and reaches its gates with no inverter between. Their
    # capture gate is the complement of the core copy's, with the core copy's
    # own value in the hold term. A gate on a true event net takes the
    # freeze's inverse from an inverter of the copy's QN. Copies beyond the
    # capture gate's reach take its output through a buffer.
    capture_place = layout.free[plan_capture]["x"], layout.free[plan_capture]["y"]
    copy_hold = new_net("freeze_copy_hold")
    copy_next = new_net("freeze_copy_next")
    plan.gate(OR_FORMS, {0: layout.pin_net(core_gate, "B1"), 1: core_inverse}, copy_hold, capture_place,
              "hold term of the copies")
    plan.cell("oa21", {"A1": layout.pin_net(core_gate, "A1"), "A2": held_inverse, "B": copy_hold, "Y": copy_next},
              capture_place, "capture of the copies, the complement of the core copy's")
    far = [b for b in copies if math.hypot(layout.free[b["flop"]]["x"] - capture_place[0],
                                           layout.free[b["flop"]]["y"] - capture_place[1]) > LOCAL_REACH]
    if far:
        far_next = new_net("freeze_copy_next_far")
        plan.cell("buf", {"A": copy_next, "Y": far_next}, capture_place, "capture of the far copies")
    for branch in copies:
        plan.connect(branch["flop"], "D", far_next if branch in far else copy_next)
        plan.connect(branch["flop"], "QN", branch["net"])
        if "inverse" in branch:
            plan.cell("inv", {"A": branch["net"], "Y": branch["inverse"]}, branch["where"],
                      f"freeze inverse of branch {branch['number']}")
    freeze_groups = branches

    # flop pins: data, clock and scan
    clk_leaves = clock_leaves(layout, "clk")
    pclk_leaves = clock_leaves(layout, "pclk")
    plan.connect(apb_flop, "D", apb_next)
    plan.connect(held_flop, "D", held_next)
    plan.connect(core_flop, "D", core_next)
    plan.connect(apb_flop, "QN", apb_inverse)
    plan.connect(held_flop, "QN", held_inverse)
    plan.connect(core_flop, "QN", core_inverse)

    def nearest_leaf(leaves, inst):
        x, y = layout.place[inst]
        return min(leaves, key=lambda net: (min(math.hypot(layout.place[s][0] - x, layout.place[s][1] - y)
                                                for s in leaves[net]), net))

    flop_lines = []
    chain_inverse = {}
    inverses = {apb_flop: apb_inverse, held_flop: held_inverse, core_flop: core_inverse, snapshot_flop: snapshot_inverse}
    inverses.update({branch["flop"]: branch["net"] for branch in copies})
    for flop, clock, leaves in [(apb_flop, "pclk", pclk_leaves), (held_flop, "pclk", pclk_leaves),
                                (core_flop, "clk", clk_leaves), (snapshot_flop, "clk", clk_leaves)] + \
                               [(b["flop"], "clk", clk_leaves) for b in copies]:
        before = layout.pin_net(flop, "CLK")
        if clock == "clk":
            if before not in clk_leaves:
                fail(f"{flop} is on {before}, not on an ungated clk leaf")
            leaf = before
        else:
            leaf = nearest_leaf(leaves, flop)
            plan.connect(flop, "CLK", leaf)
        # behind the nearest flop of the leaf whose scan output goes straight
        # to a flop of the same leaf
        x, y = layout.place[flop]
        candidates = []
        for sink in leaves[leaf]:
            if sink.startswith("spare_") or sink in chain_inverse:
                continue
            out = layout.pin_net(sink, "QN")
            successors = [inst for inst, pin in layout.loads[out] if pin == "SI"]
            if len(successors) != 1 or layout.pin_net(successors[0], "CLK") != leaf:
                continue
            candidates.append((math.hypot(layout.place[sink][0] - x, layout.place[sink][1] - y), sink, successors[0]))
        if not candidates:
            fail(f"no flop of {leaf} to stitch {flop} behind")
        _, predecessor, successor = min(candidates)
        chain_inverse[predecessor] = flop
        inverse = inverses[flop]
        plan.connect(flop, "SI", layout.pin_net(predecessor, "QN"))
        plan.connect(flop, "SE", layout.pin_net(predecessor, "SE"))
        plan.connect(successor, "SI", inverse)
        flop_lines.append((flop, clock, before, leaf, predecessor, successor))

    # nets that change: every net that gains or loses a pin
    changed = defaultdict(lambda: [0, 0])
    for inst, pin, before, after in plan.connections:
        if before != "-":
            changed[before][1] += 1
        changed[after][0] += 1
    new_nets = sorted(name for name in changed if name not in layout.design["nets"])
    tie_nets = sorted(name for name in changed if re.match(r"^spare_c\d+_(low|high)$", name))
    leaf_nets = sorted(name for name in changed if name in clk_leaves or name in pclk_leaves)

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/freeze_plan.py from {args.def_file} and {args.map}\n")
        out.write("# spare INSTANCE MASTER CLUSTER X Y: ROLE\n")
        for name, (role, kind) in sorted(plan.taken.items()):
            row = layout.free[name]
            out.write(f"spare {name} {row['master']} {row['cluster']} {row['x']:.3f} {row['y']:.3f}: {role}\n")
        out.write("# gate NUMBER COUNTER SOURCE NET POLARITY SPARE MASTER BRANCH LOADS OUTPUT\n")
        for line in gate_lines:
            out.write("gate " + " ".join(str(value).replace("\\", "") for value in line) + "\n")
        out.write("# flop SPARE CLOCK LEAF_BEFORE LEAF PREDECESSOR SUCCESSOR\n")
        for line in flop_lines:
            out.write("flop " + " ".join(value.replace("\\", "") for value in line) + "\n")
        out.write("# connect INSTANCE PIN NET_BEFORE NET_AFTER\n")
        for inst, pin, before, after in plan.connections:
            out.write(f"connect {inst.replace(chr(92), '')} {pin} {before.replace(chr(92), '')} {after.replace(chr(92), '')}\n")
        out.write("# net NAME KIND PINS_GAINED PINS_LOST\n")
        for name in sorted(changed):
            kind = "new" if name in new_nets else "tie" if name in tie_nets else "leaf" if name in leaf_nets else "changed"
            out.write(f"net {name.replace(chr(92), '')} {kind} {changed[name][0]} {changed[name][1]}\n")
        out.write("# end\n")

    print(f"spares taken: {len(plan.taken)} ({sum(1 for n in plan.taken if kind_of(layout.free[n]) == 'flop')} flops)")
    print(f"gated nets: {len(gate_lines)} ({sum(1 for g in gate_lines if g[4] == 'inverted')} inverted, "
          f"{sum(1 for g in gate_lines if g[4] == 'true')} true) for {sum(len(s) for s in sources.values())} event bits")
    print(f"freeze branches: {len(freeze_groups)}")
    print(f"pins connected: {len(plan.connections)}")
    print(f"nets changed: {len(changed)} ({len(new_nets)} new, {len(tie_nets)} tie, {len(leaf_nets)} clock leaves)")
    ties_moved = sum(1 for inst, pin, before, after in plan.connections
                     if re.match(r"^spare_c\d+_(low|high)$", before) and re.match(r"^spare_c\d+_(low|high)$", after))
    print(f"inputs moved between tie nets: {ties_moved}")
    for flop, clock, before, leaf, predecessor, successor in flop_lines:
        print(f"{flop}: {clock} leaf {leaf} (was {before}), behind {predecessor.replace(chr(92), '')}")


if __name__ == "__main__":
    main()
