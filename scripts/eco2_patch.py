#!/usr/bin/env python3
# ==========================================================================
# eco2_patch.py
# Metal-only patch on spare cells from a new netlist
# ==========================================================================

import argparse
import itertools
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_netlist as netlist
import eco_patch

MAX_FANOUT = 8
PROOF_TRIES = 12
CLOCK_SLEW_LIMIT = 150.0
CLOCK_SLEW_TARGET = 120.0
TREE_INPUT_SLEW = 80.0
SCAN_ENABLE = "scan_en"
SEARCH_DEPTH = 3
MAX_FORM_GATES = 4
FORM_PROOFS = 200
DISTANT_LEAVES = 8
FORM_CHOICES = 6
REPLAY_CHOICES = 8
REPLAY_PROOFS = 40
GATE_COST = 100.0
SIGNATURE_WIDTH = eco_patch.SIGNATURE_BITS
SCREEN_BITS = 2048
SCREEN_MASK = (1 << SCREEN_BITS) - 1

# Wire of a new branch on Metal2 and Metal3, slow corner (kohm and pF a
# micron, 11% above the flow's values)
WIRE_RESISTANCE = 2.24e-3
WIRE_CAPACITANCE = 1.96e-4

SPARE_CELLS = {
    "inv": ("sg13g2_inv_2", ["A"], "Y"),
    "buf": ("sg13g2_buf_2", ["A"], "X"),
    "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "aoi21": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "oai21": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "flop": ("sg13g2_dfrbpq_1", ["D", "CLK", "RESET_B"], "Q"),
}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Maps a netlist change onto spare cells of a routed layout")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare list: instance and cell")
    parser.add_argument("--prefer", help="used-spare list of another revision, whose instances are taken first")
    parser.add_argument("--replay", help="forms of the base revision, tried first")
    parser.add_argument("--replay-def", help="the base revision's start layout, whose nets the forms name")
    parser.add_argument("--logic", required=True, help="forms of this revision, written")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--renamed", help="registers that an earlier patch put on spare flops: spare and register")
    parser.add_argument("--leaves", help="nets of the layout offered to every form, such as those that an earlier "
                        "patch's forms read")
    parser.add_argument("--reuse", help="spares of an earlier patch that this patch frees, back in the stock")
    parser.add_argument("--choices-per-size", action="store_true",
                        help="prove up to the same number of forms of each size, so that a larger form over nearer "
                        "spares can win")
    parser.add_argument("--or-in", help="REGISTER:INSTANCE/PIN, the register's output ORed with the net on that "
                        "pin, taken to those of its loads that make the new netlist's logic")
    parser.add_argument("--tcl", required=True, help="odb commands of the patch")
    parser.add_argument("--nets", required=True, help="nets whose wiring the patch changes")
    parser.add_argument("--unloaded", required=True, help="nets left with their driver alone")
    parser.add_argument("--used", required=True, help="used spares with the net on each pin")
    parser.add_argument("--report", required=True, help="spares used, with kind, cluster, place and reason")
    parser.add_argument("--clock-report", required=True, help="clock branch choices with their slew estimates")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Liberty tables
# --------------------------------------------------------------------------

class Timing:
    """Output transition tables and input pin capacitances, slow corner"""

    def __init__(self, paths):
        self.text = "".join(open(path).read() for path in paths)
        self.tables = {}
        self.caps = {}

    def cell_body(self, cell):
        match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), self.text)
        if match is None:
            netlist.fail("cell %s is not in the Liberty" % cell)
        return netlist.block_at(self.text, match.end() - 1)

    def pin_body(self, cell, pin):
        body = self.cell_body(cell)
        match = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), body)
        if match is None:
            netlist.fail("pin %s/%s is not in the Liberty" % (cell, pin))
        return netlist.block_at(body, match.end() - 1)

    def capacitance(self, cell, pin):
        key = (cell, pin)
        if key not in self.caps:
            top = netlist.strip_groups(self.pin_body(cell, pin))
            match = re.search(r'\bcapacitance\s*:\s*([\d.eE+-]+)', top)
            self.caps[key] = float(match.group(1)) if match else 0.002
        return self.caps[key]

    def transition(self, cell, pin, input_slew_ns, load_pf):
        key = (cell, pin)
        if key not in self.tables:
            body = self.pin_body(cell, pin)
            tables = []
            for kind in ("rise_transition", "fall_transition"):
                for match in re.finditer(r'\b%s\s*\([^)]*\)\s*\{' % kind, body):
                    table = netlist.block_at(body, match.end() - 1)
                    rows = [[float(value) for value in re.findall(r'[\d.eE+-]+', part)]
                            for part in re.findall(r'index_[12]\s*\(\s*"([^"]*)"', table)]
                    values = [[float(value) for value in row.split(",")]
                              for row in re.findall(r'"([^"]*)"', table.split("values", 1)[1])]
                    tables.append((rows[0], rows[1], values))
            if not tables:
                netlist.fail("pin %s/%s has no transition table" % (cell, pin))
            self.tables[key] = tables
        return max(interpolate(table, input_slew_ns, load_pf) for table in self.tables[key])


def interpolate(table, x, y):
    index_1, index_2, values = table

    def bracket(axis, value):
        for number in range(len(axis) - 2):
            if value < axis[number + 1]:
                return number
        return len(axis) - 2

    row = bracket(index_1, x)
    column = bracket(index_2, y)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    tx = (x - x0) / (x1 - x0)
    ty = (y - y0) / (y1 - y0)
    low = values[row][column] * (1 - ty) + values[row][column + 1] * ty
    high = values[row + 1][column] * (1 - ty) + values[row + 1][column + 1] * ty
    return low * (1 - tx) + high * tx


# --------------------------------------------------------------------------
# Spare-kind gates of each cell that a copied cone may hold
# --------------------------------------------------------------------------

# Each entry gives the gates of one cell as (kind, {pin: source}), where a
# source is an input pin of the cell or the index of an earlier gate. The
# last gate drives the cell's output.
DECOMPOSITIONS = {
    "inv": [("inv", {"A": "A"})],
    "buf": [("buf", {"A": "A"})],
    "nand2": [("nand2", {"A": "A", "B": "B"})],
    "nor2": [("nor2", {"A": "A", "B": "B"})],
    "a21oi": [("aoi21", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "o21ai": [("oai21", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "mux2": [("mux2", {"A0": "A0", "A1": "A1", "S": "S"})],
    "and2": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "or2": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "xor2": [("inv", {"A": "B"}), ("mux2", {"A0": "B", "A1": 0, "S": "A"})],
    "xnor2": [("inv", {"A": "B"}), ("mux2", {"A0": 0, "A1": "B", "S": "A"})],
    "a21o": [("aoi21", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": 0})],
    "o21a": [("oai21", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": 0})],
    "nor2b": [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": 0})],
    "nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": 0, "B": "B"})],
    "a22oi": [("nand2", {"A": "B1", "B": "B2"}), ("inv", {"A": 0}),
              ("aoi21", {"A1": "A1", "A2": "A2", "B1": 1})],
    "nand3": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0}), ("nand2", {"A": 1, "B": "C"})],
    "nor3": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0}), ("nor2", {"A": 1, "B": "C"})],
    "and3": [("nand2", {"A": "A", "B": "B"}), ("nor2", {"A": 0, "B": 2}), ("inv", {"A": "C"})],
    "nand4": [("nand2", {"A": "A", "B": "B"}), ("nand2", {"A": "C", "B": "D"}), ("nor2", {"A": 0, "B": 1}),
              ("inv", {"A": 2})],
    "nor4": [("nor2", {"A": "A", "B": "B"}), ("nor2", {"A": "C", "B": "D"}), ("nand2", {"A": 0, "B": 1}),
             ("inv", {"A": 2})],
}


def cell_kind(master):
    match = re.match(r"sg13g2_(\w+?)_\d+$", master)
    return match.group(1) if match else master


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

class SparePatch(eco_patch.Patch):
    def simulate(self):
        super().simulate()
        if self.replayed is not None:
            held = {self.base_layout.port_nets[port]: value for port, value in eco_patch.HELD_PORTS.items()}
            self.base_sim = netlist.Simulation(self.base_layout, self.cells, eco_patch.SIGNATURE_BITS, held)
            self.base_sim.port_key = {net: port for port, net in self.base_layout.port_nets.items()}

    def __init__(self, arguments):
        super().__init__(arguments)
        self.timing = Timing(arguments.liberty)
        self.gates = {}
        self.gate_order = []
        self.new_nets = set()
        self.extra_touched = set()
        self.clock_lines = []
        self.clock_choice = None
        self.chain_insert = None
        self.chain_lengths = None
        self.read_spares(arguments.spares)
        if arguments.renamed:
            self.rename_registers(arguments.renamed)
        self.reused = {}
        if arguments.reuse:
            for line in open(arguments.reuse):
                spare = line.strip()
                if not spare or spare.startswith("#"):
                    continue
                match = SPARE_NAME.match(spare)
                if match is None or spare not in self.old.instances:
                    netlist.fail("spare %s to reuse is not in the layout" % spare)
                output = SPARE_CELLS[match.group(2)][2]
                self.reused[spare] = self.old.instances[spare].pins[output]
                self.free[match.group(2)][spare] = self.position(spare)
                self.spare_cluster[spare] = int(match.group(1))
        self.extra_leaves = []
        if arguments.leaves:
            for line in open(arguments.leaves):
                net = line.strip()
                if not net or net.startswith("#"):
                    continue
                if net not in self.old.net_pins:
                    netlist.fail("leaf %s is not a net of the layout" % net)
                if self.loads(net) + 1 <= MAX_FANOUT and not self.is_clock_net(net):
                    self.extra_leaves.append(net)
        self.logic = []
        self.replay_notes = []
        self.replayed = None
        if arguments.replay:
            logic = json.load(open(arguments.replay))
            self.replayed = {entry["reason"]: entry for entry in logic["forms"]}
            self.replayed_successor = logic["scan_successor"]
            self.base_layout = netlist.read_def(arguments.replay_def)
        self.prefer = {}
        if arguments.prefer:
            for line in open(arguments.prefer):
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 5 and not line.startswith("#") and fields[0] != "instance":
                    self.prefer.setdefault(fields[4], fields[0])

    def rename_registers(self, path):
        """A register that an earlier patch put on a spare flop takes the
        spare's name in the new netlist, so that both simulations share its
        value."""
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or line.startswith("#"):
                continue
            spare, register = fields
            instance = self.new.instances.pop(register, None)
            if instance is None:
                netlist.fail("register %s is not in the new netlist" % register)
            if spare not in self.old.instances:
                netlist.fail("spare %s is not in the layout" % spare)
            instance.name = spare
            self.new.instances[spare] = instance
            for net in set(instance.pins.values()):
                self.new.net_pins[net] = [(spare if name == register else name, pin)
                                          for name, pin in self.new.net_pins[net]]

    def read_spares(self, path):
        self.free = defaultdict(dict)
        self.spare_cluster = {}
        for line in open(path):
            fields = line.split()
            if len(fields) < 2 or fields[0] == "instance" or fields[0].startswith("#"):
                continue
            match = SPARE_NAME.match(fields[0])
            if match is None or match.group(2) not in SPARE_CELLS:
                continue
            if fields[0] not in self.old.instances:
                netlist.fail("spare %s is not in the layout" % fields[0])
            self.free[match.group(2)][fields[0]] = self.position(fields[0])
            self.spare_cluster[fields[0]] = int(match.group(1))

    # ----------------------------------------------------------------------
    # Cut points
    # ----------------------------------------------------------------------

    def proved_old_net(self, value, new_net, anchor, clock=False, invert=False):
        """Nearest net of the layout with room for a load that the SAT
        solver proves equal to new_net."""
        candidates = []
        for net in self.old_by_signature.get(self.signature_key(value), []):
            if self.old_sim.value(net) != value or self.is_clock_net(net) != clock:
                continue
            if not clock and (self.feeds_gate_or_macro(net) or self.is_port_net(net)):
                continue
            if net.startswith("spare_") or self.loads(net) + 1 > MAX_FANOUT:
                continue
            where = self.net_position(net)
            distance = 0 if (anchor is None or where is None) else abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            candidates.append((distance, net))
        for distance, net in sorted(candidates)[:PROOF_TRIES]:
            self.proofs += 1
            if invert:
                if not self.form_differs(("inv", ("leaf", ("old", net))), new_net):
                    return net
            elif not netlist.nets_differ(self.old_sim, net, self.new_sim, new_net, eco_patch.SOLVER):
                return net
        return None

    def resolve(self, net, clock, anchor, reason):
        if net in self.net_map:
            return self.net_map[net]
        if net in ("1'b0", "1'b1"):
            netlist.fail("the patch needs a constant at %s, which the spare kinds do not give" % reason)
        value = self.new_sim.value(net)
        old_net = self.proved_old_net(value, net, anchor, clock)
        if old_net is not None:
            self.old_added_loads[old_net] += 1
            self.touched.add(old_net)
            self.net_map[net] = ("old", old_net)
            return ("old", old_net)
        driver = self.new_sim.driver.get(net)
        if driver is None:
            netlist.fail("no net of the layout carries input %s with room for a load" % net)
        instance = self.new.instances[driver[0]]
        if self.new_sim.is_source(instance):
            netlist.fail("register or macro output %s has no copy with room for a load" % net)
        return self.copy_cell(net, driver, anchor, reason)

    def copy_cell(self, net, driver, anchor, reason):
        name, pin = driver
        instance = self.new.instances[name]
        kind = cell_kind(instance.master)
        if kind not in DECOMPOSITIONS:
            netlist.fail("cell %s (%s) of the new netlist has no spare-kind form" % (name, instance.master))
        output = self.new_net_name(net)
        self.net_map[net] = ("new", output)
        self.new_nets.add(output)
        sources = {}
        for input_pin, input_net in sorted(instance.pins.items()):
            if input_pin != pin:
                sources[input_pin] = self.resolve(input_net, False, anchor, reason)[1]
        steps = DECOMPOSITIONS[kind]
        outputs = []
        for number, (spare_kind, pins) in enumerate(steps):
            last = number == len(steps) - 1
            gate_net = output if last else "%s_%d" % (output, number)
            if not last:
                self.new_nets.add(gate_net)
            gate_pins = {}
            for spare_pin, source in pins.items():
                gate_pins[spare_pin] = outputs[source] if isinstance(source, int) else sources[source]
            self.add_gate("%s_%d" % (self.new_instance_name(name), number), spare_kind, gate_pins, gate_net,
                          anchor, "%s (%s) of %s" % (name, kind, reason))
            outputs.append(gate_net)
        return ("new", output)

    def add_gate(self, name, kind, pins, output, anchor, reason):
        if name in self.gates:
            netlist.fail("gate %s is added twice" % name)
        self.gates[name] = {"kind": kind, "pins": dict(pins), "output": output, "position": anchor,
                            "reason": reason, "spare": None}
        self.gate_order.append(name)

    # ----------------------------------------------------------------------
    # Small forms on spare kinds
    # ----------------------------------------------------------------------

    def leaves(self, target, anchor, keep=()):
        """Signals of the layout, and the new register, that stand for
        nets near the target in the new netlist, by proof, either equal
        to such a net or its complement."""
        found = {}
        self.leaf_depth = {}
        for net, key in keep:
            found.setdefault(self.old_sim.value(net) if key == "old" else self.new_sim.value(net), (key, net))
            self.leaf_depth[(key, net)] = 0
        frontier = [target]
        seen = {target}
        for depth in range(SEARCH_DEPTH):
            following = []
            for net in frontier:
                driver = self.new_sim.driver.get(net)
                if driver is None or self.new_sim.is_source(self.new.instances[driver[0]]):
                    continue
                instance = self.new.instances[driver[0]]
                for pin, input_net in sorted(instance.pins.items()):
                    if pin == driver[1] or input_net in seen or input_net in ("1'b0", "1'b1"):
                        continue
                    seen.add(input_net)
                    following.append(input_net)
            for net in following:
                value = self.new_sim.value(net)
                mapped = self.net_map.get(net)
                if mapped is not None:
                    found.setdefault(value, mapped)
                    self.leaf_depth.setdefault(mapped, depth + 1)
                    continue
                for invert in (False, True):
                    wanted = value ^ self.old_sim.mask if invert else value
                    if wanted in found:
                        continue
                    old_net = self.proved_old_net(wanted, net, anchor, invert=invert)
                    if old_net is not None:
                        found[wanted] = ("old", old_net)
                        self.leaf_depth.setdefault(("old", old_net), depth + 1)
            frontier = following
        for net in self.extra_leaves:
            value = self.old_sim.value(net)
            if value not in found:
                found[value] = ("old", net)
                self.leaf_depth.setdefault(("old", net), 1)
        for reference in keep:
            if reference[1] == "old":
                self.distant_leaves(target, reference[0], anchor, found)
        return found

    def distant_leaves(self, target, base, anchor, found):
        """Nets of the layout anywhere that make up the difference between
        the old net and the target, alone or ANDed with a near leaf, such
        as a decode that the new netlist folded into other logic."""
        goal = self.screen(self.new_sim.value(target))
        start = self.screen(self.old_sim.value(base))
        if goal == start:
            return
        near = [self.screen(value) for value in found]
        candidates = []
        for net in self.old.net_pins:
            if net in ("1'b0", "1'b1") or net.startswith("spare_") or self.is_clock_net(net):
                continue
            if self.feeds_gate_or_macro(net) or self.is_port_net(net) or self.loads(net) + 1 > MAX_FANOUT:
                continue
            value = self.screen(self.old_sim.value(net))
            if (start | value) == goal or (start & value) == goal \
                    or any((start | (value & other)) == goal for other in near):
                where = self.net_position(net)
                distance = 0 if where is None else abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
                candidates.append((distance, net))
        for distance, net in sorted(candidates)[:DISTANT_LEAVES]:
            found.setdefault(self.old_sim.value(net), ("old", net))
            self.leaf_depth.setdefault(("old", net), SEARCH_DEPTH + 1)

    def screen(self, value):
        half = SIGNATURE_WIDTH // 2
        quarter = SIGNATURE_WIDTH // 4
        return (value & SCREEN_MASK) | (((value >> half) & SCREEN_MASK) << SCREEN_BITS) \
            | (((value >> (half + quarter)) & SCREEN_MASK) << (2 * SCREEN_BITS))

    def search(self, target, anchor, keep, leaf_anchor):
        """The cheapest form of at most MAX_FORM_GATES spare gates over
        the leaves that the SAT solver proves equal to target."""
        found = self.leaves(target, leaf_anchor, keep)
        full_mask = self.old_sim.mask
        small_mask = (1 << (3 * SCREEN_BITS)) - 1
        pool = {}

        def offer(cost, value, expression):
            key = self.screen(value)
            if key not in pool or pool[key][0] > cost:
                pool[key] = (cost, value, expression)

        leaves = sorted(found.items(), key=lambda item: item[1])
        for value, reference in leaves:
            offer(0, value, ("leaf", reference))
        for value, reference in leaves:
            offer(1, value ^ full_mask, ("inv", ("leaf", reference)))
        for index, (first, one) in enumerate(leaves):
            for second, two in leaves[index + 1:]:
                offer(1, full_mask ^ (first & second), ("nand2", ("leaf", one), ("leaf", two)))
                offer(1, full_mask ^ (first | second), ("nor2", ("leaf", one), ("leaf", two)))
                offer(2, first & second, ("inv", ("nand2", ("leaf", one), ("leaf", two))))
                offer(2, first | second, ("inv", ("nor2", ("leaf", one), ("leaf", two))))
        entries = sorted(pool.values(), key=lambda entry: (entry[0], str(entry[2])))
        goal = self.new_sim.value(target)
        goal_small = self.screen(goal)
        small = [(cost, self.screen(value), value, expression) for cost, value, expression in entries]
        buckets = defaultdict(list)
        for entry in small:
            buckets[entry[0]].append(entry)
        tries = 0

        def gates(kind, inputs):
            if kind == "inv":
                return small_mask ^ inputs[0]
            if kind == "nand2":
                return small_mask ^ (inputs[0] & inputs[1])
            if kind == "nor2":
                return small_mask ^ (inputs[0] | inputs[1])
            if kind == "aoi21":
                return small_mask ^ ((inputs[0] & inputs[1]) | inputs[2])
            if kind == "oai21":
                return small_mask ^ ((inputs[0] | inputs[1]) & inputs[2])
            return (inputs[0] & ~inputs[2]) | (inputs[1] & inputs[2])

        arity = {"inv": 1, "nand2": 2, "nor2": 2, "aoi21": 3, "oai21": 3, "mux2": 3}
        proven = []
        last_budget = MAX_FORM_GATES
        for budget in range(0, MAX_FORM_GATES + 1):
            if budget > last_budget:
                break
            candidates = []
            if budget == 0:
                candidates = [entry[3] for entry in small if entry[0] == 0 and entry[1] == goal_small]
            for kind in ("nand2", "nor2", "aoi21", "oai21", "mux2", "inv"):
                for inverted in (False, True):
                    spend = budget - 1 - (1 if inverted else 0)
                    if spend < 0 or spend > 2:
                        continue
                    wanted = (small_mask ^ goal_small) if inverted else goal_small
                    for combination in combine(buckets, arity[kind], spend):
                        if gates(kind, [entry[1] for entry in combination]) != wanted:
                            continue
                        expression = (kind,) + tuple(entry[3] for entry in combination)
                        candidates.append(("inv", expression) if inverted else expression)
            # Forms of this size and the next are weighed by the distance
            # from the anchor to the spares that they would take, since
            # the spares of a kind are few and far between.
            candidates.sort(key=lambda expression: (self.form_depth(expression),
                                                    self.spare_distance(expression, anchor)))
            proven_before = len(proven) if self.arguments.choices_per_size else 0
            for expression in candidates:
                if tries >= FORM_PROOFS or len(proven) - proven_before >= FORM_CHOICES:
                    break
                if self.evaluate(expression) != goal:
                    continue
                tries += 1
                self.proofs += 1
                if not self.form_differs(expression, target):
                    proven.append((budget * GATE_COST + self.spare_distance(expression, anchor), budget, expression))
                    last_budget = min(last_budget, budget + 1)
        if not proven:
            return None
        return min(proven, key=lambda item: (item[0], item[1], str(item[2])))[2]

    def form_depth(self, expression):
        """Depth in the new netlist of the leaves that a form uses, so that
        forms over the target's own inputs are proved first."""
        if expression[0] == "leaf":
            return self.leaf_depth.get(expression[1], SEARCH_DEPTH + 2)
        return sum(self.form_depth(item) for item in expression[1:])

    def spare_distance(self, expression, anchor):
        """Distance in um from the anchor to the nearest free spares of
        the form's gate kinds."""
        kinds = defaultdict(int)

        def count(item):
            if item[0] != "leaf":
                kinds[item[0]] += 1
                for part in item[1:]:
                    count(part)

        count(expression)
        total = 0.0
        for kind, number in kinds.items():
            distances = sorted(abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])
                               for point in self.free[kind].values())
            if len(distances) < number:
                return float("inf")
            total += sum(distances[:number])
        return total / self.units

    def evaluate(self, expression):
        kind = expression[0]
        mask = self.old_sim.mask
        if kind == "leaf":
            key, net = expression[1]
            return self.new_sim.value(self.reverse_new(net)) if key == "new" else self.old_sim.value(net)
        inputs = [self.evaluate(item) for item in expression[1:]]
        if kind == "inv":
            return mask ^ inputs[0]
        if kind == "nand2":
            return mask ^ (inputs[0] & inputs[1])
        if kind == "nor2":
            return mask ^ (inputs[0] | inputs[1])
        if kind == "aoi21":
            return mask ^ ((inputs[0] & inputs[1]) | inputs[2])
        if kind == "oai21":
            return mask ^ ((inputs[0] | inputs[1]) & inputs[2])
        return (inputs[0] & (mask ^ inputs[2])) | (inputs[1] & inputs[2])

    def reverse_new(self, net):
        for new_net, mapped in self.net_map.items():
            if mapped == ("new", net):
                return new_net
        netlist.fail("net %s has no source in the new netlist" % net)

    def form_differs(self, expression, target):
        """True if some source values set the form apart from target."""
        cnf = netlist.Cnf()
        done = {}

        def literal(item):
            kind = item[0]
            if kind == "leaf":
                key, net = item[1]
                if key == "new":
                    return netlist.net_literal(cnf, self.new_sim, self.reverse_new(net), "new", done)
                return netlist.net_literal(cnf, self.old_sim, net, "old", done)
            inputs = [literal(part) for part in item[1:]]
            pins = {"p%d" % index: value for index, value in enumerate(inputs)}
            trees = {
                "inv": ("not", ("pin", "p0")),
                "nand2": ("not", ("and", ("pin", "p0"), ("pin", "p1"))),
                "nor2": ("not", ("or", ("pin", "p0"), ("pin", "p1"))),
                "aoi21": ("not", ("or", ("and", ("pin", "p0"), ("pin", "p1")), ("pin", "p2"))),
                "oai21": ("not", ("and", ("or", ("pin", "p0"), ("pin", "p1")), ("pin", "p2"))),
                "mux2": ("or", ("and", ("pin", "p0"), ("not", ("pin", "p2"))), ("and", ("pin", "p1"), ("pin", "p2"))),
            }
            return cnf.encode(trees[kind], pins)

        left = literal(expression)
        right = netlist.net_literal(cnf, self.new_sim, target, "new", done)
        cnf.clauses += [[left, right], [-left, -right]]
        return solve(cnf)

    def build_form(self, expression, anchor, reason, output=None):
        """Gates of a form; returns the net that carries it."""
        kind = expression[0]
        if kind == "leaf":
            key, net = expression[1]
            if key == "old":
                self.old_added_loads[net] += 1
                self.touched.add(net)
            return net
        inputs = [self.build_form(item, anchor, reason) for item in expression[1:]]
        self.form_gates += 1
        net = output or "%sform_%d_%d" % (self.prefix, len(self.logic), self.form_gates)
        self.new_nets.add(net)
        pins = dict(zip(SPARE_CELLS[kind][1], inputs))
        name = "%sgate_%d_%d" % (self.prefix, len(self.logic), self.form_gates)
        self.add_gate(name, kind, pins, net, anchor, reason)
        self.take_spare(name)
        return net

    # ----------------------------------------------------------------------
    # Difference
    # ----------------------------------------------------------------------

    def build(self):
        changed, new_registers = self.changed_endpoints()
        self.changed = changed
        self.new_registers = new_registers
        if not changed and not new_registers:
            netlist.fail("the new netlist equals the layout's logic")
        self.port_branches = []
        self.forms = []
        if self.arguments.or_in:
            settled = self.or_in(changed)
            changed = [item for item in changed if item not in settled]

        for name in new_registers:
            instance = self.new.instances[name]
            if cell_kind(instance.master) != "dfrbpq":
                netlist.fail("new register %s is a %s, and the spare flops are reset flops" % (name, instance.master))
            siblings = sorted(other for other, pin in self.new.net_pins[instance.pins["CLK"]]
                              if other != name and other in self.old.instances)
            if not siblings:
                netlist.fail("register %s has no clock sibling in the layout" % name)
            anchor = self.position(siblings[0])
            output = self.new_net_name(instance.pins["Q"])
            self.net_map[instance.pins["Q"]] = ("new", output)
            self.new_nets.add(output)
            self.add_gate(self.new_instance_name(name), "flop", {}, output, anchor, "new register %s" % name)
            self.new_register = (name, self.new_instance_name(name))

        if len(new_registers) > 1:
            netlist.fail("the patch handles one new register, not %d" % len(new_registers))
        for name in new_registers:
            instance = self.new.instances[name]
            gate = self.gates[self.new_instance_name(name)]
            reason = "new register %s" % name
            clock = self.proved_old_net(self.new_sim.value(instance.pins["CLK"]), instance.pins["CLK"],
                                        gate["position"], clock=True)
            if clock is None:
                netlist.fail("the clock of %s has no net in the layout" % name)
            gate["clock_seed"] = clock
            self.choose_clock()
            self.chain_flop()
            function = self.patch_net(instance.pins["D"], None, self.position(gate["spare"]), "input of " + reason,
                                      leaf_anchor=gate["position"])
            where = self.position(gate["spare"])
            self.gates[self.prefix + "scan_mux"]["pins"]["A0"] = function
            gate["pins"]["RESET_B"] = self.resolve(instance.pins["RESET_B"], False, where, reason)[1]

        for name, pin in changed:
            if name == "PIN":
                self.patch_port(pin)
                continue
            instance = self.new.instances[name]
            anchor = self.position(name)
            old_net = self.old.instances[name].pins.get(pin)
            net = self.patch_net(instance.pins[pin], old_net, anchor, "fan-in of %s/%s" % (name, pin))
            self.reconnected.append((name, pin, old_net, net))
            self.touched.add(old_net)

    # ----------------------------------------------------------------------
    # A register's output widened by an OR
    # ----------------------------------------------------------------------

    def load_pins(self, net, inverted=False):
        """Logic inputs that a net reaches through buffers and inverters,
        scan inputs aside, each with the polarity at which it sees the
        net."""
        pins = []
        for name, pin in self.old.net_pins[net]:
            if name == "PIN" or pin == "SCD":
                continue
            instance = self.old.instances[name]
            cell = self.cells.get(instance.master)
            if cell is None or pin in cell.outputs:
                continue
            if instance.master.startswith("sg13g2_buf_"):
                pins += self.load_pins(instance.pins["X"], inverted)
            elif instance.master.startswith("sg13g2_inv_"):
                pins += self.load_pins(instance.pins["Y"], not inverted)
            else:
                pins.append((name, pin, inverted))
        return pins

    def cone_endpoints(self, pins):
        """Register and macro inputs that the pins reach through logic."""
        endpoints = set()
        stack = list(pins)
        seen = set()
        while stack:
            name, pin = stack.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            if name == "PIN":
                netlist.fail("the widened register reaches port %s through logic" % pin)
            instance = self.old.instances[name]
            if pin in self.endpoint_pins(instance):
                endpoints.add((name, pin))
                continue
            if self.old_sim.is_source(instance):
                continue
            for output in self.cells[instance.master].outputs:
                net = instance.pins.get(output)
                if net is not None:
                    stack += [item for item in self.old.net_pins[net] if item != (name, output)]
        return endpoints

    def or_in_trial(self, register_net, other_net, subset):
        design = netlist.Design()
        design.instances = dict(self.old.instances)
        design.port_nets = self.old.port_nets
        design.net_pins = self.old.net_pins
        gate = netlist.Instance(self.prefix + "or_model", "sg13g2_or2_1")
        gate.pins = {"A": register_net, "B": other_net, "X": self.prefix + "or_model"}
        design.instances[gate.name] = gate
        inverse = netlist.Instance(self.prefix + "nor_model", "sg13g2_nor2_1")
        inverse.pins = {"A": register_net, "B": other_net, "Y": self.prefix + "nor_model"}
        design.instances[inverse.name] = inverse
        for name, pin, inverted in subset:
            copy = netlist.Instance(name, self.old.instances[name].master)
            copy.pins = dict(self.old.instances[name].pins)
            copy.pins[pin] = inverse.name if inverted else gate.name
            design.instances[name] = copy
        held = {self.old.port_nets[port]: value for port, value in eco_patch.HELD_PORTS.items()}
        simulation = netlist.Simulation(design, self.cells, eco_patch.SIGNATURE_BITS, held)
        simulation.port_key = self.old_sim.port_key
        return design, simulation

    def or_in(self, changed):
        """The smallest set of the register's loads that, fed with the OR,
        gives every register and macro input that they reach the new
        netlist's function, proved by the SAT solver."""
        register, point = self.arguments.or_in.split(":")
        instance, pin = point.rsplit("/", 1)
        # A register may be named without the suffix that synthesis gives it.
        matches = [name for name in self.old.instances if name == register or name.startswith(register + "$")]
        if len(matches) != 1 or instance not in self.old.instances:
            netlist.fail("or-in names %s and %s, which the layout lacks or holds more than once" % (register, instance))
        register = matches[0]
        register_net = self.old.instances[register].pins["Q"]
        other_net = self.old.instances[instance].pins[pin]
        loads = self.load_pins(register_net)
        endpoints = sorted(self.cone_endpoints([(name, pin) for name, pin, inverted in loads]))
        if not any(item in endpoints for item in changed):
            netlist.fail("no changed endpoint lies behind %s" % register)
        for size in range(1, len(loads) + 1):
            for subset in itertools.combinations(loads, size):
                design, simulation = self.or_in_trial(register_net, other_net, subset)
                if any(simulation.value(design.instances[name].pins[pin])
                       != self.new_sim.value(self.new.instances[name].pins[pin]) for name, pin in endpoints):
                    continue
                for name, pin in endpoints:
                    self.proofs += 1
                    if netlist.nets_differ(simulation, design.instances[name].pins[pin], self.new_sim,
                                           self.new.instances[name].pins[pin], eco_patch.SOLVER):
                        netlist.fail("or-in at %s matches %s/%s by signature only" % (subset, name, pin))
                self.apply_or_in(register, register_net, other_net, subset)
                return set(endpoints)
        netlist.fail("no set of the loads of %s gives the new netlist's logic" % register)

    def apply_or_in(self, register, register_net, other_net, subset):
        reason = "%s ORed with %s at %d of its loads" % (register, other_net, len(subset))
        points = [self.position(name) for name, pin, inverted in subset]
        anchor = (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

        # The register's buffered copy nearest the loads feeds the OR, and
        # both of its gates come from the cluster nearest the loads.
        def distance(point):
            return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])

        copies = sorted({self.old.instances[name].pins[pin] for name, pin, inverted in subset if not inverted})
        if copies:
            register_net = min(copies, key=lambda net: (distance(self.net_position(net)), net))
        nor_name = self.prefix + "or_in_nor"
        inv_name = self.prefix + "or_in_inv"
        pair = (self.prefer.get(nor_name), self.prefer.get(inv_name))
        if not (pair[0] in self.free["nor2"] and pair[1] in self.free["inv"]):
            pairs = []
            for nor in self.free["nor2"]:
                cluster = self.spare_cluster[nor]
                for inv in self.free["inv"]:
                    if self.spare_cluster[inv] == cluster:
                        pairs.append((distance(self.free["nor2"][nor]), nor, inv))
            if not pairs:
                netlist.fail("no cluster has a free nor2 and inverter for %s" % reason)
            pair = min(pairs)[1:]
        inverted_net = self.prefix + "or_in_n"
        output = self.prefix + "or_in"
        self.new_nets.update([inverted_net, output])
        self.add_gate(nor_name, "nor2", {"A": register_net, "B": other_net}, inverted_net, anchor, reason)
        self.add_gate(inv_name, "inv", {"A": inverted_net}, output, anchor, reason)
        self.take_spare(nor_name, pair[0])
        self.take_spare(inv_name, pair[1])
        self.old_added_loads[register_net] += 1
        self.old_added_loads[other_net] += 1
        self.touched.update([register_net, other_net])
        for name, pin, inverted in subset:
            old_net = self.old.instances[name].pins[pin]
            self.reconnected.append((name, pin, old_net, inverted_net if inverted else output))
            self.touched.add(old_net)
        places = ["%s/%s%s" % (name, pin, " inverted" if inverted else "") for name, pin, inverted in subset]
        self.forms.append((reason, "or2 of nor2 and inv at " + " ".join(places)))
        self.logic.append({"reason": reason, "form": None, "loads": places})

    def patch_net(self, target, old_net, anchor, reason, leaf_anchor=None):
        """A proved form of few spare gates over nearby signals where one
        is found, else the new netlist's cone on spare-kind gates. On the
        reduced revision the base's form is tried first."""
        keep = [(old_net, "old")] if old_net else []
        form = None
        if self.replayed is not None:
            form = self.replay_form(target, reason, anchor, old_net)
        if form is None:
            form = self.search(target, anchor, keep, leaf_anchor or anchor)
        self.logic.append({"reason": reason, "form": form})
        self.form_gates = 0
        if form is not None:
            self.forms.append((reason, form_text(form)))
            return self.build_form(form, anchor, reason)
        self.forms.append((reason, "cone of the new netlist"))
        return self.resolve(target, False, anchor, reason)[1]

    def replay_form(self, target, reason, anchor, old_net):
        """The base's form, each of its layout nets taken from this
        layout's nets of equal signature, nearest first, and proved
        again as a whole."""
        entry = self.replayed.get(reason)
        if entry is None or entry["form"] is None:
            self.replay_notes.append("%s: the base has no form" % reason)
            return None

        leaves = []

        def collect(item):
            if item[0] == "leaf":
                if item[1][0] == "old" and item[1] not in leaves:
                    leaves.append(item[1])
            else:
                for part in item[1:]:
                    collect(part)

        def translate(item, chosen):
            if item[0] != "leaf":
                return (item[0],) + tuple(translate(part, chosen) for part in item[1:])
            return ("leaf", chosen.get(item[1], item[1]))

        base_form = tuple_form(entry["form"])
        collect(base_form)
        options = []
        for leaf in leaves:
            value = self.base_sim.value(leaf[1])
            candidates = []
            for other in self.old_by_signature.get(self.signature_key(value), []):
                if self.old_sim.value(other) != value or self.is_clock_net(other) or other.startswith("spare_"):
                    continue
                if self.feeds_gate_or_macro(other) or self.is_port_net(other) or self.loads(other) + 1 > MAX_FANOUT:
                    continue
                where = self.net_position(other)
                # The net that the patch takes a load from is its own first
                # choice, so that no net is left without a load.
                distance = 0 if other == old_net else abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
                candidates.append((distance, other))
            if self.rare(value):
                # A rare signature is shared by many nets, so the net is
                # proved equal to the base's, searched from the base's place.
                driver = self.base_sim.driver.get(leaf[1])
                if driver:
                    instance = self.base_layout.instances[driver[0]]
                    origin = (instance.x, instance.y)
                    candidates = sorted((abs(self.net_position(other)[0] - origin[0])
                                         + abs(self.net_position(other)[1] - origin[1]), other)
                                        for distance, other in candidates)
                proved = []
                for distance, other in sorted(candidates)[:PROOF_TRIES * 3]:
                    self.proofs += 1
                    if not netlist.nets_differ(self.old_sim, other, self.base_sim, leaf[1], eco_patch.SOLVER):
                        proved.append((distance, other))
                        if len(proved) >= 2:
                            break
                candidates = proved
            if not candidates:
                self.replay_notes.append("%s: no net of this layout carries the base's %s" % (reason, leaf[1]))
                return None
            options.append(sorted(candidates)[:REPLAY_CHOICES])
        goal = self.new_sim.value(target)
        combinations = sorted(itertools.product(*options), key=lambda choice: sum(item[0] for item in choice))
        tries = 0
        for choice in combinations:
            form = translate(base_form, {leaf: ("old", item[1]) for leaf, item in zip(leaves, choice)})
            if self.evaluate(form) != goal:
                continue
            tries += 1
            self.proofs += 1
            if not self.form_differs(form, target):
                return form
            if tries >= REPLAY_PROOFS:
                break
        self.replay_notes.append("%s: the base's form does not hold on this layout's nets" % reason)
        return None

    def patch_port(self, port):
        """The port's own buffer takes the patched value, and the net that
        fed it keeps its other loads."""
        port_net = self.old.port_nets[port]
        driver = self.old_sim.driver.get(port_net)
        if driver is None or not self.old.instances[driver[0]].master.startswith("sg13g2_buf_"):
            netlist.fail("output %s has no buffer of its own in the layout" % port)
        buffer = driver[0]
        anchor = self.position(buffer)
        old_net = self.old.instances[buffer].pins["A"]
        net = self.patch_net(port, old_net, anchor, "output %s" % port)
        self.reconnected.append((buffer, "A", old_net, net))
        self.touched.add(old_net)
        self.port_branches.append((port, buffer))

    # ----------------------------------------------------------------------
    # Spares
    # ----------------------------------------------------------------------

    def net_points(self, net, skip=None):
        if net in self.new_nets:
            points = []
            for name, gate in self.gates.items():
                if name == skip:
                    continue
                if gate["output"] == net or net in gate["pins"].values():
                    points.append(self.gate_where(name))
            for name, pin, old_net, new_net in self.reconnected:
                if new_net == net:
                    points.append(self.position(name))
            return points
        where = self.net_position(net)
        return [where] if where else []

    def gate_where(self, name):
        gate = self.gates[name]
        return self.free_where(gate["spare"]) if gate["spare"] else gate["position"]

    def free_where(self, spare):
        return self.position(spare)

    def estimate(self):
        for round in range(30):
            for name in self.gate_order:
                gate = self.gates[name]
                if gate["spare"]:
                    continue
                points = []
                for net in list(gate["pins"].values()) + [gate["output"]]:
                    points += self.net_points(net, skip=name)
                if points:
                    gate["position"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take_spare(self, name, spare=None):
        gate = self.gates[name]
        kind = gate["kind"]
        if spare is None:
            preferred = self.prefer.get(name)
            if preferred in self.free[kind]:
                spare = preferred
            else:
                if not self.free[kind]:
                    netlist.fail("no spare %s is left for %s" % (kind, name))
                where = gate["position"]
                spare = min(self.free[kind], key=lambda item: (abs(self.free[kind][item][0] - where[0])
                                                               + abs(self.free[kind][item][1] - where[1]), item))
                if preferred:
                    gate["reason"] += "; %s of the other revision is taken" % preferred
        del self.free[kind][spare]
        gate["spare"] = spare

    def assign(self):
        while True:
            self.estimate()
            open_gates = [name for name in self.gate_order if not self.gates[name]["spare"]]
            if not open_gates:
                return

            def cost(name):
                gate = self.gates[name]
                where = gate["position"]
                free = self.free[gate["kind"]]
                if not free:
                    netlist.fail("no spare %s is left for %s" % (gate["kind"], name))
                return min(abs(point[0] - where[0]) + abs(point[1] - where[1]) for point in free.values())

            self.take_spare(min(open_gates, key=lambda name: (cost(name), name)))

    # ----------------------------------------------------------------------
    # Clock of the new register
    # ----------------------------------------------------------------------

    def net_load(self, net, extra_pins=()):
        """Pin and wire capacitance of a net of the layout, in pF, with its
        wire estimated as a spanning tree over its pins."""
        capacitance = 0.0
        points = []
        for instance, pin in self.old.net_pins[net]:
            if instance == "PIN":
                continue
            master = self.old.instances[instance].master
            cell = self.cells.get(master)
            points.append(self.position(instance))
            if cell and pin in cell.inputs:
                capacitance += self.timing.capacitance(master, pin)
        points += list(extra_pins)
        return capacitance + spanning_length(points) / self.units * WIRE_CAPACITANCE, points

    def branch_slew(self, net, where, pin_cap):
        """Estimated slew in ps at a new pin at where hung on net."""
        driver, driver_pin = self.old_sim.driver[net]
        master = self.old.instances[driver].master
        load, points = self.net_load(net)
        length = min(abs(point[0] - where[0]) + abs(point[1] - where[1]) for point in points) / self.units
        branch_cap = length * WIRE_CAPACITANCE
        if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
            input_slew = TREE_INPUT_SLEW / 1000
        else:
            input_slew = 2 * TREE_INPUT_SLEW / 1000
        driven = self.timing.transition(master, driver_pin, input_slew, load + branch_cap + pin_cap) * 1000
        elmore = length * WIRE_RESISTANCE * (branch_cap / 2 + pin_cap) * 1000
        return math.sqrt(driven ** 2 + (2.2 * elmore) ** 2), length, master

    def choose_clock(self):
        """The spare flop and the branch of its clock are chosen together:
        a flop on a branch with room whose estimated slew meets the target,
        else on a spare buffer of its cluster fed from the tree."""
        name = self.new_register[1]
        gate = self.gates[name]
        flop_master = SPARE_CELLS["flop"][0]
        buffer_master = SPARE_CELLS["buf"][0]
        clock_cap = self.timing.capacitance(flop_master, "CLK")
        buffer_cap = self.timing.capacitance(buffer_master, "A")
        branches = [net for net in self.clock_branches(gate["clock_seed"]) if self.loads(net) + 1 <= MAX_FANOUT]
        anchor = gate["position"]
        flops = sorted(self.free["flop"], key=lambda spare: abs(self.free["flop"][spare][0] - anchor[0])
                       + abs(self.free["flop"][spare][1] - anchor[1]))
        preferred = self.prefer.get(name)
        if preferred in self.free["flop"]:
            flops = [preferred] + [spare for spare in flops if spare != preferred]
        for spare in flops:
            where = self.position(spare)
            direct = []
            for net in branches:
                slew, length, master = self.branch_slew(net, where, clock_cap)
                direct.append((slew, net, length, master))
                self.clock_lines.append("%s\t%s\tdirect\t%s\t%s\t%.0f\t%.1f" % (spare, net, master, "-", length, slew))
            good = sorted(item for item in direct if item[0] <= CLOCK_SLEW_TARGET)
            if good:
                slew, net, length, master = good[0]
                self.take_spare(name, spare)
                gate["pins"]["CLK"] = net
                self.old_added_loads[net] += 1
                self.touched.add(net)
                self.clock_choice = (spare, net, None, slew)
                return
            buffers = [item for item in self.free["buf"] if self.spare_cluster[item] == self.spare_cluster[spare]]
            for buffer in sorted(buffers):
                buffer_where = self.position(buffer)
                options = []
                for net in branches:
                    slew, length, master = self.branch_slew(net, buffer_where, buffer_cap)
                    leaf_length = (abs(buffer_where[0] - where[0]) + abs(buffer_where[1] - where[1])) / self.units
                    leaf_cap = leaf_length * WIRE_CAPACITANCE + clock_cap
                    leaf = self.timing.transition(buffer_master, "X", slew / 1000, leaf_cap) * 1000
                    self.clock_lines.append("%s\t%s\tleaf %s\t%s\t%.1f\t%.0f\t%.1f"
                                            % (spare, net, buffer, master, slew, length, leaf))
                    if slew <= CLOCK_SLEW_TARGET and leaf <= CLOCK_SLEW_TARGET:
                        options.append((max(slew, leaf), net, slew, leaf))
                if options:
                    worst, net, slew, leaf = sorted(options)[0]
                    self.take_spare(name, spare)
                    leaf_net = self.prefix + "clock_leaf"
                    self.new_nets.add(leaf_net)
                    self.add_gate(self.prefix + "clock_leaf_buffer", "buf", {"A": net}, leaf_net, where,
                                  "own clock leaf of %s, fed from %s" % (name, net))
                    self.take_spare(self.prefix + "clock_leaf_buffer", buffer)
                    gate["pins"]["CLK"] = leaf_net
                    self.old_added_loads[net] += 1
                    self.touched.add(net)
                    self.clock_choice = (spare, net, buffer, worst)
                    return
        netlist.fail("no spare flop meets the clock slew target of %.0f ps on its clock tree" % CLOCK_SLEW_TARGET)

    # ----------------------------------------------------------------------
    # Scan
    # ----------------------------------------------------------------------

    def chain_flop(self):
        """A spare mux2 selected by scan_en puts the new flop before the
        nearest flop of a shortest core chain."""
        name = self.new_register[1]
        gate = self.gates[name]
        where = self.position(gate["spare"])
        chains = self.chains()
        core = [index for index in range(eco_patch.CHAIN_PORTS) if index != eco_patch.REGISTER_CLOCK_CHAIN]
        shortest = min(len(chains[index]) for index in core)
        best = None
        for index in core:
            if len(chains[index]) != shortest:
                continue
            for flop in chains[index]:
                scan_net = self.old.instances[flop].pins["SCD"]
                if self.loads(scan_net) + 1 > MAX_FANOUT:
                    continue
                point = self.position(flop)
                source = self.net_position(scan_net) or point
                distance = abs(point[0] - where[0]) + abs(point[1] - where[1]) \
                    + abs(source[0] - where[0]) + abs(source[1] - where[1])
                if best is None or (distance, flop) < best[:2]:
                    best = (distance, flop, index, scan_net)
        if best is None:
            netlist.fail("no chain has room for %s" % name)
        distance, successor, index, scan_net = best
        # The reduced revision keeps the base's chains, so that the proof
        # of the two revisions pairs every scan path; the new flop goes
        # before the same successor there.
        if self.replayed is not None:
            successor = self.replayed_successor
            index = [number for number in core if successor in chains[number]]
            if not index or len(chains[index[0]]) != shortest:
                netlist.fail("the base's scan successor %s is on no shortest chain here" % successor)
            index = index[0]
            scan_net = self.old.instances[successor].pins["SCD"]
            if self.loads(scan_net) + 1 > MAX_FANOUT:
                netlist.fail("the scan input net of %s has no room here" % successor)
        enable = self.old.instances[successor].pins["SCE"]
        if self.loads(enable) + 1 > MAX_FANOUT:
            enable = self.nearest_scan_enable(where)
        scan_d = self.prefix + "scan_d"
        self.new_nets.add(scan_d)
        self.add_gate(self.prefix + "scan_mux", "mux2", {"A1": scan_net, "S": enable},
                      scan_d, where, "scan stage of %s, %s selecting" % (name, SCAN_ENABLE))
        gate["pins"]["D"] = scan_d
        self.old_added_loads[scan_net] += 1
        self.old_added_loads[enable] += 1
        self.touched.update([scan_net, enable])
        self.reconnected.append((successor, "SCD", scan_net, gate["output"]))
        self.chain_lengths = [len(chain) for chain in chains]
        self.chain_insert = (index, successor, shortest + 1)
        self.take_spare(self.prefix + "scan_mux")

    # ----------------------------------------------------------------------
    # Output
    # ----------------------------------------------------------------------

    def write(self):
        arguments = self.arguments

        # A reused spare's old output may feed only pins that the patch
        # moves elsewhere, or other reused spares.
        moved = {(name, pin) for name, pin, old_net, new_net in self.reconnected}
        for spare, net in sorted(self.reused.items()):
            for name, pin in self.old.net_pins[net]:
                if name == spare or name in self.reused or (name, pin) in moved:
                    continue
                netlist.fail("reused spare %s still drives %s/%s" % (spare, name, pin))
            self.touched.add(net)
        taken = {gate["spare"] for gate in self.gates.values()}
        if not set(self.reused) <= taken:
            netlist.fail("reused spares left wired as before: %s" % " ".join(sorted(set(self.reused) - taken)))

        tie_nets = set()
        used = []
        for name in self.gate_order:
            gate = self.gates[name]
            master, inputs, output_pin = SPARE_CELLS[gate["kind"]]
            spare = self.old.instances[gate["spare"]]
            if spare.master != master:
                netlist.fail("spare %s is a %s, not a %s" % (gate["spare"], spare.master, master))
            for pin in inputs:
                if pin not in gate["pins"]:
                    netlist.fail("gate %s leaves pin %s open" % (name, pin))
                tie_nets.add(spare.pins[pin])
                used.append((gate["spare"], master, pin, gate["pins"][pin], name))
            used.append((gate["spare"], master, output_pin, gate["output"], name))

        with open(arguments.tcl, "w") as out:
            out.write("# generated by scripts/eco2_patch.py from %s and %s\n"
                      % (os.path.basename(arguments.start_def), os.path.basename(arguments.new_netlist)))
            out.write("set eco_block [ord::get_db_block]\n\n# new nets\n")
            for net in sorted(self.new_nets):
                out.write("odb::dbNet_create $eco_block {%s}\n" % net)
            out.write("\n# spare pins\n")
            for spare, master, pin, net, name in used:
                out.write("set iterm [[$eco_block findInst {%s}] findITerm %s]\n" % (spare, pin))
                out.write("$iterm disconnect\n$iterm connect [$eco_block findNet {%s}]\n" % net)
            out.write("\n# reconnected pins\n")
            for name, pin, old_net, new_net in self.reconnected:
                out.write("set iterm [[$eco_block findInst {%s}] findITerm %s]\n" % (name, pin))
                out.write("$iterm disconnect\n$iterm connect [$eco_block findNet {%s}]\n" % new_net)

        # A net that keeps only its driver loses its wiring and is not
        # routed again.
        lost = defaultdict(int)
        for name, pin, old_net, new_net in self.reconnected:
            lost[old_net] += 1
        for spare, master, pin, net, name in used:
            if pin != SPARE_CELLS[self.gates[name]["kind"]][2]:
                lost[self.old.instances[spare].pins[pin]] += 1
        self.unloaded = sorted(net for net in self.touched | tie_nets if net and self.loads(net) - lost[net] <= 0
                               and not self.is_port_net(net))
        with open(arguments.nets, "w") as out:
            for net in sorted(self.touched | self.new_nets | tie_nets):
                if net and net not in self.unloaded:
                    out.write(net + "\n")
        with open(arguments.unloaded, "w") as out:
            for net in self.unloaded:
                out.write(net + "\n")

        with open(arguments.used, "w") as out:
            out.write("# generated by scripts/eco2_patch.py\n")
            out.write("instance\tcell\tpin\tnet\tgate\n")
            for spare, master, pin, net, name in used:
                out.write("%s\t%s\t%s\t%s\t%s\n" % (spare, master, pin, net, name))

        with open(arguments.report, "w") as out:
            out.write("# generated by scripts/eco2_patch.py\n")
            out.write("gate\tkind\tspare\tcluster\tx_um\ty_um\toutput\tinputs\treason\n")
            for name in self.gate_order:
                gate = self.gates[name]
                x, y = self.spare_corner(gate["spare"])
                inputs = " ".join("%s=%s" % item for item in sorted(gate["pins"].items()))
                out.write("%s\t%s\t%s\t%d\t%.2f\t%.2f\t%s\t%s\t%s\n"
                          % (name, gate["kind"], gate["spare"], self.spare_cluster[gate["spare"]], x, y,
                             gate["output"], inputs, gate["reason"]))
            for name, pin, old_net, new_net in self.reconnected:
                out.write("reconnected\t-\t%s/%s\t-\t-\t-\t%s\t%s\twas %s\n" % (name, pin, new_net, new_net, old_net))

        with open(arguments.clock_report, "w") as out:
            out.write("# generated by scripts/eco2_patch.py: estimated clock slew, slow corner\n")
            out.write("flop\tnet\tbranch\tdriver\tslew_in_ps\tlength_um\tslew_ps\n")
            for line in self.clock_lines:
                fields = line.split("\t")
                if len(fields) == 6:
                    fields.insert(4, "-")
                elif len(fields) == 7 and fields[2] == "direct":
                    pass
                out.write("\t".join(fields) + "\n")
        with open(arguments.logic, "w") as out:
            successor = self.chain_insert[1] if self.chain_insert else None
            json.dump({"forms": self.logic, "scan_successor": successor}, out, indent=1)
        self.used = used
        self.tie_nets = tie_nets

    def spare_corner(self, spare):
        instance = self.old.instances[spare]
        return instance.x / self.units, instance.y / self.units


def combine(buckets, count, spend):
    """Tuples of count pool entries whose costs add up to spend."""
    if count == 0:
        if spend == 0:
            yield ()
        return
    for cost, entries in buckets.items():
        if cost > spend:
            continue
        for rest in list(combine(buckets, count - 1, spend - cost)):
            for entry in entries:
                yield (entry,) + rest


def tuple_form(item):
    if isinstance(item, list):
        return tuple(tuple_form(part) for part in item)
    return item


def form_text(expression):
    if expression[0] == "leaf":
        return expression[1][1]
    return "%s(%s)" % (expression[0], ", ".join(form_text(item) for item in expression[1:]))


def solve(cnf):
    import subprocess
    import tempfile
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as stream:
        stream.write(cnf.text())
        path = stream.name
    result = subprocess.run(eco_patch.SOLVER + [path], capture_output=True, text=True)
    os.unlink(path)
    answer = result.stdout.split()
    if "UNSATISFIABLE" in answer or answer[:1] == ["unsat"]:
        return False
    if "SATISFIABLE" in answer or answer[:1] == ["sat"]:
        return True
    raise RuntimeError("the SAT solver gave no answer: " + result.stdout + result.stderr)


def spanning_length(points):
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    best = {index: abs(point[0] - inside[0][0]) + abs(point[1] - inside[0][1]) for index, point in enumerate(rest)}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        point = rest[index]
        for other in best:
            distance = abs(rest[other][0] - point[0]) + abs(rest[other][1] - point[1])
            if distance < best[other]:
                best[other] = distance
    return total


def main():
    arguments = parse_arguments()
    patch = SparePatch(arguments)
    patch.simulate()
    patch.build()
    patch.assign()
    patch.write()

    print("changed endpoints: %d (%d settled by proof), new registers: %s"
          % (len(patch.changed), patch.proved, " ".join(patch.new_registers)))
    for name, pin in patch.changed:
        print("  changed %s/%s" % (name, pin))
    print("cut points and forms proved: %d tries" % patch.proofs)
    for note in patch.replay_notes:
        print("  replay: %s" % note)
    for reason, text in patch.forms:
        print("  %s: %s" % (reason, text))
    kinds = defaultdict(int)
    for gate in patch.gates.values():
        kinds[gate["kind"]] += 1
    print("spares used %d: %s" % (len(patch.gates), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    for name in patch.gate_order:
        gate = patch.gates[name]
        print("  %-40s %-6s %-20s %s" % (name, gate["kind"], gate["spare"], gate["reason"]))
    if patch.clock_choice:
        spare, net, buffer, slew = patch.clock_choice
        print("clock: %s on %s%s, estimated slew %.1f ps" % (spare, net, " through %s" % buffer if buffer else "", slew))
    if patch.chain_insert:
        print("scan: chain %d before %s, now %d flops" % patch.chain_insert)
        print("scan: chain lengths before %s" % patch.chain_lengths)
    else:
        print("scan: no new register, chains unchanged")
    print("nets changed %d, of which tie nets %d and nets left without a load %d"
          % (len(patch.touched | patch.new_nets | patch.tie_nets), len(patch.tie_nets), len(patch.unloaded)))


if __name__ == "__main__":
    main()
