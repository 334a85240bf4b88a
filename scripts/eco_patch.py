#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py
# Functional patch of a routed layout from a new netlist
# ==========================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_netlist as netlist

SIGNATURE_BITS = 1 << 18
SOLVER = ["z3", "-dimacs"]
THREADS = int(os.environ.get("THREADS", "4"))
PROOF_TRIES = 4
PIN_COST = 100
SMALL_NET_LOADS = 4
LONG_WIRE = 400
WIDE_SPAN = 100
UPSIZE_STRENGTHS = (4, 2)
REPEATER_STEP = 700
REPEATER = "sg13g2_buf_4"
RARE_LIMIT = 64
MAX_FANOUT = 8
FANOUT_GROUP = 6
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
SCAN_OUTPUT = "scan_out["
CHAIN_PORTS = 16
REGISTER_CLOCK_CHAIN = 0
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
SPLIT_BUFFER = "sg13g2_buf_4"

# Spare clusters on a grid over the rows: each holds the gates of SPARE_MIX
# with all inputs tied low by its own tie cells, at most TIE_FANOUT inputs
# to a tie cell.
SPARE_COLUMNS = 6
SPARE_ROWS = 4
SPARE_MIX = [
    ("inv", "sg13g2_inv_2", ["A"]),
    ("inv", "sg13g2_inv_2", ["A"]),
    ("buf", "sg13g2_buf_2", ["A"]),
    ("buf", "sg13g2_buf_2", ["A"]),
    ("nand2", "sg13g2_nand2_1", ["A", "B"]),
    ("nand2", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", ["A", "B"]),
    ("aoi21", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("oai21", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("flop", "sg13g2_dfrbpq_1", ["D", "CLK", "RESET_B"]),
]
TIE_CELL = "sg13g2_tielo"
TIE_FANOUT = 6
FILL = re.compile(r"sg13g2_fill_")
ANTENNA = re.compile(r"sg13g2_antennanp")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Computes an ECO patch for a routed layout")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="odb commands of the patch")
    parser.add_argument("--nets", required=True, help="nets whose wiring the patch changes")
    parser.add_argument("--report", required=True, help="cells added, removed and reconnected, with reasons")
    parser.add_argument("--logic", required=True, help="the patch's cells and connections, written or read")
    parser.add_argument("--replay", action="store_true", help="take the patch of --logic, made on another revision")
    parser.add_argument("--spare-tcl", required=True, help="odb commands of the spare cells")
    parser.add_argument("--spare-list", required=True, help="names, cells and places of the spare cells")
    return parser.parse_args()


class NoRoom(Exception):
    pass


# --------------------------------------------------------------------------
# Cell sizes
# --------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

class Patch:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = netlist.read_liberty(arguments.liberty)
        netlist.read_lef_pins(arguments.lef, self.cells)
        self.sizes = read_sizes(arguments.lef)
        self.old = netlist.read_def(arguments.start_def)
        self.new = netlist.read_verilog(arguments.new_netlist)
        self.units = self.old.units
        self.prefix = arguments.prefix

        self.added = {}
        self.added_nets = set()
        self.removed = {}
        self.reconnected = []
        self.old_added_loads = defaultdict(int)
        self.net_map = {}
        self.reasons = {}
        self.touched = set()
        self.counter = 0
        self.rare_memo = {}
        self.proofs = 0
        self.stands_for = {}

    # ----------------------------------------------------------------------
    # Signatures
    # ----------------------------------------------------------------------

    def simulate(self):
        old_held = {self.old.port_nets[port]: value for port, value in HELD_PORTS.items()}
        new_held = dict(HELD_PORTS)
        self.old_sim = netlist.Simulation(self.old, self.cells, SIGNATURE_BITS, old_held)
        self.new_sim = netlist.Simulation(self.new, self.cells, SIGNATURE_BITS, new_held)
        self.old_sim.port_key = {net: port for port, net in self.old.port_nets.items()}
        self.new_sim.port_key = {}

        self.old_by_signature = defaultdict(list)
        for net in self.old.net_pins:
            value = self.old_sim.value(net)
            self.old_by_signature[hashlib.sha1(value.to_bytes(SIGNATURE_BITS // 8, "little")).digest()].append(net)

    def signature_key(self, value):
        return hashlib.sha1(value.to_bytes(SIGNATURE_BITS // 8, "little")).digest()

    def rare_cone(self, net):
        memo = self.rare_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.new_sim.driver.get(current)
            if driver is None or current in ("1'b0", "1'b1") or current in self.new_sim.held:
                memo[current] = False
                stack.pop()
                continue
            instance = self.new.instances[driver[0]]
            cell = self.cells[instance.master]
            if self.new_sim.is_source(instance) or not cell.inputs:
                memo[current] = False
                stack.pop()
                continue
            inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.rare(self.new_sim.value(current)) or any(memo[input_net] for input_net in inputs)
            stack.pop()
        return memo[net]

    def rare(self, value):
        ones = bin(value).count("1")
        return ones < RARE_LIMIT or ones > SIGNATURE_BITS - RARE_LIMIT

    # ----------------------------------------------------------------------
    # Endpoints
    # ----------------------------------------------------------------------

    def endpoint_pins(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            return []
        if instance.master.startswith("RM_IHPSG13"):
            return [pin for pin in cell.inputs if pin in instance.pins and not pin.endswith("CLK")]
        if cell.sequential:
            return [pin for pin in ("D", "GATE") if pin in instance.pins]
        return []

    def changed_endpoints(self):
        changed = []
        new_registers = []
        unsure = []
        for name, instance in sorted(self.new.instances.items()):
            pins = self.endpoint_pins(instance)
            if not pins:
                continue
            old_instance = self.old.instances.get(name)
            if old_instance is None:
                new_registers.append(name)
                continue
            for pin in pins:
                new_value = self.new_sim.value(instance.pins[pin])
                old_value = self.old_sim.value(old_instance.pins[pin])
                if new_value != old_value:
                    changed.append((name, pin))
                elif self.rare_cone(instance.pins[pin]):
                    unsure.append((name, pin))

        # Random values rarely reach logic behind wide decodes, such as the
        # idle condition, so endpoints with such logic in their cone are
        # settled by the SAT solver.
        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            answers = pool.map(lambda item: netlist.nets_differ(
                self.old_sim, self.old.instances[item[0]].pins[item[1]],
                self.new_sim, self.new.instances[item[0]].pins[item[1]], SOLVER), unsure)
            for item, differs in zip(unsure, answers):
                if differs:
                    changed.append(item)
        self.proved = len(unsure)
        for port in self.new.outputs:
            if port.startswith(SCAN_OUTPUT):
                continue
            if self.new_sim.value(port) != self.old_sim.value(self.old.port_nets[port]):
                changed.append(("PIN", port))
        return changed, new_registers

    # ----------------------------------------------------------------------
    # Old nets
    # ----------------------------------------------------------------------

    def loads(self, net):
        count = 0
        for instance, pin in self.old.net_pins[net]:
            if instance == "PIN":
                count += 1 if self.old.port_nets.get(pin) == net and pin in self.old.outputs else 0
                continue
            master = self.old.instances[instance].master
            if ANTENNA.match(master):
                continue
            cell = self.cells.get(master)
            if cell and pin in cell.outputs:
                continue
            count += 1
        return count + self.old_added_loads[net]

    def is_clock_net(self, net):
        for instance, pin in self.old.net_pins[net]:
            if instance == "PIN":
                continue
            if pin in ("CLK", "GCLK"):
                return True
            master = self.old.instances[instance].master
            if master.startswith("RM_IHPSG13") and pin.endswith("CLK"):
                return True
        return False

    def is_port_net(self, net):
        return any(instance == "PIN" for instance, pin in self.old.net_pins[net])

    def feeds_gate_or_macro(self, net):
        # The pins of clock gates and SRAMs are crowded, and a net rerouted
        # to one of them meets the held wires of its neighbours.
        for instance, pin in self.old.net_pins[net]:
            if instance == "PIN":
                continue
            master = self.old.instances[instance].master
            if master.startswith("RM_IHPSG13") or "lgcp" in master:
                return True
        return False

    def position(self, instance_name):
        if instance_name in self.added:
            return self.added[instance_name]["position"]
        instance = self.old.instances[instance_name]
        width, height = self.sizes.get(instance.master, (0, 0))
        return (instance.x + width * self.units / 2, instance.y + height * self.units / 2)

    def net_position(self, net):
        driver = self.old_sim.driver.get(net)
        if driver:
            return self.position(driver[0])
        for instance, pin in self.old.net_pins[net]:
            if instance != "PIN":
                return self.position(instance)
        return None

    def choose_old_net(self, value, clock, anchor, most_loads=MAX_FANOUT - 1, new_net=None):
        candidates = []
        for net in self.old_by_signature.get(self.signature_key(value), []):
            if self.old_sim.value(net) != value or net in self.removed_nets():
                continue
            if self.is_clock_net(net) != clock:
                continue
            if not clock and (self.feeds_gate_or_macro(net) or self.is_port_net(net)):
                continue
            if self.loads(net) > most_loads:
                continue
            where = self.net_position(net)
            distance = 0 if (anchor is None or where is None) else abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            # Every pin of a net that gains a load is routed again among
            # held wires, so small nets are preferred.
            candidates.append((distance + PIN_COST * self.units * self.loads(net), net))

        # Equal signatures still leave room for a difference that random
        # values never reach, such as a register ANDed with a rare term, so
        # a cut point is taken only once the SAT solver has proved it.
        for cost, net in sorted(candidates):
            if new_net is None:
                return net
            self.proofs += 1
            if not netlist.nets_differ(self.old_sim, net, self.new_sim, new_net, SOLVER):
                return net
        return None

    def choose_proved_net(self, net, value, anchor):
        # A rare signature says little, so a net of the layout that shares
        # it is taken only once the SAT solver has proved the two equal.
        if not 0 < bin(value).count("1") < SIGNATURE_BITS:
            return None
        candidates = []
        for old_net in self.old_by_signature.get(self.signature_key(value), []):
            if self.old_sim.value(old_net) != value or self.is_clock_net(old_net):
                continue
            if self.feeds_gate_or_macro(old_net) or self.is_port_net(old_net) or self.loads(old_net) > SMALL_NET_LOADS:
                continue
            where = self.net_position(old_net)
            distance = 0 if (anchor is None or where is None) else abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            candidates.append((distance, old_net))
        for distance, old_net in sorted(candidates)[:PROOF_TRIES]:
            self.proofs += 1
            if not netlist.nets_differ(self.old_sim, old_net, self.new_sim, net, SOLVER):
                return old_net
        return None

    def removed_nets(self):
        return getattr(self, "dead_nets", set())

    # ----------------------------------------------------------------------
    # Cone copy
    # ----------------------------------------------------------------------

    def new_net_name(self, net):
        return self.prefix + re.sub(r"[^\w]", "_", net).strip("_")

    def new_instance_name(self, name):
        return self.prefix + re.sub(r"[^\w]", "_", name).strip("_")

    def resolve(self, net, clock, anchor, reason):
        """Returns ('old', name) or ('new', name) for a net of the new netlist."""
        if net in self.net_map:
            return self.net_map[net]
        if net in ("1'b0", "1'b1"):
            tie = "sg13g2_tielo" if net == "1'b0" else "sg13g2_tiehi"
            self.counter += 1
            name = "%stie_%d" % (self.prefix, self.counter)
            output = name + "_net"
            self.add_instance(name, tie, {("L_LO" if net == "1'b0" else "L_HI"): output}, anchor, reason)
            self.added_nets.add(output)
            return ("new", output)

        value = self.new_sim.value(net)
        driver = self.new_sim.driver.get(net)
        sourced = driver is None or self.new_sim.is_source(self.new.instances[driver[0]])
        if sourced:
            old_net = self.choose_old_net(value, clock, anchor, new_net=net)
        elif not self.rare(value):
            # A gate's output is taken from a small net; otherwise the gate
            # is copied, which is cheaper than routing a large net again
            # among held wires. Where the copy's own inputs find no room, the
            # large net serves after all.
            old_net = self.choose_old_net(value, clock, anchor, SMALL_NET_LOADS, new_net=net)
            if old_net is None:
                state = self.checkpoint()
                try:
                    return self.copy_driver(net, driver, anchor, reason)
                except NoRoom:
                    self.roll_back(state)
                    old_net = self.choose_old_net(value, clock, anchor, new_net=net)
        else:
            old_net = self.choose_proved_net(net, value, anchor)
        if old_net is not None:
            self.old_added_loads[old_net] += 1
            self.touched.add(old_net)
            self.stands_for[old_net] = {"net": net}
            return ("old", old_net)
        if driver is None:
            netlist.fail("no net of the layout carries input %s with room for a load" % net)
        return self.copy_driver(net, driver, anchor, reason)

    def checkpoint(self):
        return (set(self.added), set(self.added_nets), set(self.net_map), dict(self.old_added_loads), set(self.touched))

    def roll_back(self, state):
        added, added_nets, net_map, loads, touched = state
        for name in set(self.added) - added:
            del self.added[name]
        for net in set(self.net_map) - net_map:
            del self.net_map[net]
        self.added_nets.intersection_update(added_nets)
        self.touched.intersection_update(touched)
        self.old_added_loads.clear()
        self.old_added_loads.update(loads)

    def copy_driver(self, net, driver, anchor, reason):
        name, pin = driver
        instance = self.new.instances[name]
        if self.new_sim.is_source(instance) and name in self.old.instances:
            raise NoRoom("register %s feeds the patch but every copy of its output is full" % name)
        if instance.master.startswith("RM_IHPSG13"):
            raise NoRoom("macro output %s/%s has no copy with room for a load" % (name, pin))

        output = self.new_net_name(net)
        self.net_map[net] = ("new", output)
        self.added_nets.add(output)
        pins = {pin: output}
        new_name = self.new_instance_name(name)
        master = instance.master
        cell = self.cells[master]
        if cell.sequential:
            master = SCAN_TWINS.get(master, master)
        self.add_instance(new_name, master, pins, anchor, reason)
        for input_pin, input_net in sorted(instance.pins.items()):
            if input_pin in cell.outputs:
                continue
            kind, resolved = self.resolve(input_net, input_pin == "CLK", anchor, reason)
            pins[input_pin] = resolved
        return ("new", output)

    def add_instance(self, name, master, pins, anchor, reason):
        if name in self.added:
            netlist.fail("instance %s is added twice" % name)
        self.added[name] = {"master": master, "pins": pins, "position": anchor, "reason": reason}

    # ----------------------------------------------------------------------
    # Build
    # ----------------------------------------------------------------------

    def build(self):
        changed, new_registers = self.changed_endpoints()
        self.changed = changed
        self.new_registers = new_registers
        if not changed and not new_registers:
            netlist.fail("the new netlist equals the layout's logic")

        for name in new_registers:
            self.add_register(name)

        for name, pin in changed:
            if name == "PIN":
                netlist.fail("output port %s changes, which the patch does not handle" % pin)
            instance = self.new.instances[name]
            anchor = self.position(name)
            reason = "fan-in of %s/%s" % (name, pin)
            result = self.resolve(instance.pins[pin], False, anchor, reason)
            old_net = self.old.instances[name].pins.get(pin)
            self.reconnected.append((name, pin, old_net, result[1]))
            self.touched.add(old_net)
            if result[0] == "old":
                self.touched.add(result[1])

        self.sweep()
        self.split_fanout()

    # ----------------------------------------------------------------------
    # The same patch on another revision
    # ----------------------------------------------------------------------

    def source_of(self, net):
        return {"new": net} if net in self.added_nets else self.stands_for[net]

    def write_logic(self, path):
        logic = {
            "added": {name: {"master": record["master"], "reason": record["reason"], "anchor": record["site"][:2],
                             "pins": {pin: self.source_of(net) for pin, net in record["pins"].items()}}
                      for name, record in self.added.items()},
            "reconnected": [[name, pin, self.source_of(new_net)] for name, pin, old_net, new_net in self.reconnected],
        }
        with open(path, "w") as out:
            json.dump(logic, out, indent=1, sort_keys=True)

    def replay(self, path):
        """Takes another revision's patch cell for cell, with the same names
        and cells, and finds this layout's nets for its cut points."""
        logic = json.load(open(path))
        self.changed = []
        self.new_registers = [name for name, record in logic["added"].items() if "dfr" in record["master"]]
        cuts = {}

        def net_for(source, pin, anchor):
            if "new" in source:
                self.added_nets.add(source["new"])
                return source["new"]
            key = json.dumps(source, sort_keys=True)
            if key in cuts and self.loads(cuts[key]) + 1 <= MAX_FANOUT:
                self.old_added_loads[cuts[key]] += 1
                return cuts[key]
            if "scan" in source:
                old_net = self.old.instances[source["scan"]].pins[source["pin"]]
            else:
                old_net = self.choose_old_net(self.new_sim.value(source["net"]), pin == "CLK", anchor,
                                              new_net=source["net"])
                if old_net is None:
                    # This layout's copies of the net are full, so the gate
                    # that drives it is copied here, a cell that the other
                    # revision does without.
                    return self.resolve(source["net"], pin == "CLK", anchor,
                                        "replay: %s has no room here" % source["net"])[1]
            cuts[key] = old_net
            self.old_added_loads[old_net] += 1
            self.touched.add(old_net)
            self.stands_for[old_net] = source
            return old_net

        for name in sorted(logic["added"]):
            record = logic["added"][name]
            anchor = tuple(record["anchor"])
            pins = {pin: net_for(source, pin, anchor) for pin, source in sorted(record["pins"].items())}
            self.add_instance(name, record["master"], pins, anchor, record["reason"])
        for name, pin, source in logic["reconnected"]:
            old_net = self.old.instances[name].pins.get(pin)
            new_net = net_for(source, pin, self.position(name))
            self.reconnected.append((name, pin, old_net, new_net))
            self.touched.add(old_net)
        self.sweep()

    def add_register(self, name):
        instance = self.new.instances[name]
        siblings = [other for other, pin in self.new.net_pins[instance.pins["CLK"]]
                    if other != name and other in self.old.instances]
        if not siblings:
            netlist.fail("register %s has no clock sibling in the layout" % name)
        anchor = self.position(sorted(siblings)[0])
        reason = "new register %s" % name
        output = self.new_net_name(instance.pins["Q"])
        self.net_map[instance.pins["Q"]] = ("new", output)
        self.added_nets.add(output)
        master = SCAN_TWINS.get(instance.master)
        if master is None:
            netlist.fail("register %s has no scan twin" % name)
        pins = {"Q": output}
        self.add_instance(name, master, pins, anchor, reason)
        self.chain_register(name, pins, anchor)
        for pin in ("CLK", "RESET_B", "D"):
            pins[pin] = self.resolve(instance.pins[pin], pin == "CLK", anchor, reason)[1]

    # ----------------------------------------------------------------------
    # Scan chain
    # ----------------------------------------------------------------------

    def chains(self):
        driver = self.old_sim.driver
        chains = []
        for index in range(CHAIN_PORTS):
            flops = []
            net = self.old.port_nets["scan_out[%d]" % index]
            while net in driver:
                name, pin = driver[net]
                instance = self.old.instances[name]
                if "SCD" in instance.pins:
                    flops.append(name)
                    net = instance.pins["SCD"]
                else:
                    net = instance.pins.get("A", instance.pins.get("D"))
                    if net is None:
                        netlist.fail("scan chain %d passes through %s" % (index, name))
            chains.append(list(reversed(flops)))
        return chains

    def chain_register(self, name, pins, anchor):
        chains = self.chains()
        core = [index for index in range(CHAIN_PORTS) if index != REGISTER_CLOCK_CHAIN]
        shortest = min(len(chains[index]) for index in core)
        best = None
        for index in core:
            if len(chains[index]) != shortest:
                continue
            for position, flop in enumerate(chains[index]):
                scan_net = self.old.instances[flop].pins["SCD"]
                if self.loads(scan_net) + 1 > MAX_FANOUT:
                    continue
                where = self.position(flop)
                distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
                if best is None or distance < best[0]:
                    best = (distance, index, flop, scan_net)
        if best is None:
            netlist.fail("no chain has room for %s" % name)
        distance, index, successor, scan_net = best
        self.chain_lengths = [len(chain) for chain in chains]
        enable_net = self.old.instances[successor].pins["SCE"]
        if self.loads(enable_net) + 1 > MAX_FANOUT:
            enable_net = self.nearest_scan_enable(anchor)
        pins["SCD"] = scan_net
        pins["SCE"] = enable_net
        self.stands_for[scan_net] = {"scan": successor, "pin": "SCD"}
        self.stands_for[enable_net] = {"scan": successor, "pin": "SCE"}
        self.old_added_loads[scan_net] += 1
        self.old_added_loads[enable_net] += 1
        self.touched.update([scan_net, enable_net])
        self.reconnected.append((successor, "SCD", scan_net, pins["Q"]))
        self.chain_insert = (index, successor, len(chains[index]) + 1)

    def nearest_scan_enable(self, anchor):
        best = None
        for net, pins in self.old.net_pins.items():
            if not any(pin == "SCE" for instance, pin in pins) or self.loads(net) + 1 > MAX_FANOUT:
                continue
            where = self.net_position(net)
            distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            netlist.fail("no scan enable net has room for a load")
        return best[1]

    # ----------------------------------------------------------------------
    # Dead logic
    # ----------------------------------------------------------------------

    def sweep(self):
        lost = defaultdict(int)
        for name, pin, old_net, new_net in self.reconnected:
            lost[old_net] += 1
        self.dead_nets = set()
        queue = [net for net in lost]
        remaining = {}

        def live_loads(net):
            if net not in remaining:
                remaining[net] = self.loads(net) - lost[net]
            return remaining[net]

        while queue:
            net = queue.pop()
            if net in self.dead_nets or live_loads(net) > 0:
                continue
            if net in self.old.port_nets.values():
                continue
            driver = self.old_sim.driver.get(net)
            if driver is None:
                continue
            instance = self.old.instances[driver[0]]
            cell = self.cells.get(instance.master)
            if cell is None or cell.sequential or driver[0] in self.removed:
                continue
            self.dead_nets.add(net)
            self.removed[driver[0]] = "drives only %s, which the patch leaves without a load" % net
            for other, pin in self.old.net_pins[net]:
                if other != "PIN" and ANTENNA.match(self.old.instances[other].master):
                    self.removed[other] = "antenna diode of removed net %s" % net
            for pin, input_net in instance.pins.items():
                if pin in cell.outputs:
                    continue
                remaining[input_net] = live_loads(input_net) - 1
                self.touched.add(input_net)
                queue.append(input_net)
        self.touched -= self.dead_nets

    # ----------------------------------------------------------------------
    # Fanout of new nets
    # ----------------------------------------------------------------------

    def new_net_loads(self):
        loads = defaultdict(list)
        for name, record in self.added.items():
            cell = self.cells[record["master"]]
            for pin, net in record["pins"].items():
                if pin not in cell.outputs and net in self.added_nets:
                    loads[net].append((name, pin))
        for name, pin, old_net, new_net in self.reconnected:
            if new_net in self.added_nets:
                loads[new_net].append((name, pin))
        return loads

    def split_fanout(self):
        self.place_estimates()
        loads = self.new_net_loads()
        for net, pins in sorted(loads.items()):
            if len(pins) <= MAX_FANOUT:
                continue
            located = sorted(pins, key=lambda item: self.pin_position(item[0]))
            groups = [located[start:start + FANOUT_GROUP] for start in range(0, len(located), FANOUT_GROUP)]
            if len(groups) > MAX_FANOUT:
                netlist.fail("net %s needs a buffer tree of more than one level" % net)
            for number, group in enumerate(groups):
                buffer = "%s_split_%d" % (net, number)
                output = buffer + "_net"
                points = [self.pin_position(item[0]) for item in group]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                self.add_instance(buffer, SPLIT_BUFFER, {"A": net, "X": output}, centre,
                                  "fanout of %s kept within %d" % (net, MAX_FANOUT))
                self.added_nets.add(output)
                for name, pin in group:
                    self.retarget(name, pin, net, output)

    def retarget(self, name, pin, net, output):
        if name in self.added:
            self.added[name]["pins"][pin] = output
            return
        for index, (other, other_pin, old_net, new_net) in enumerate(self.reconnected):
            if other == name and other_pin == pin and new_net == net:
                self.reconnected[index] = (other, other_pin, old_net, output)
                return
        netlist.fail("load %s/%s of %s not found" % (name, pin, net))

    def pin_position(self, name):
        return self.position(name)

    # ----------------------------------------------------------------------
    # Placement
    # ----------------------------------------------------------------------

    def connected_points(self, name):
        points = []
        record = self.added[name]
        for pin, net in record["pins"].items():
            if net in self.added_nets:
                for other, record_other in self.added.items():
                    if other != name and net in record_other["pins"].values():
                        points.append(record_other["position"])
                for other, other_pin, old_net, new_net in self.reconnected:
                    if new_net == net:
                        points.append(self.position(other))
            else:
                for other, other_pin in self.old.net_pins.get(net, []):
                    if other != "PIN" and other not in self.removed and not FILL.match(self.old.instances[other].master):
                        points.append(self.position(other))
        return points

    def where(self, name):
        record = self.added[name]
        if "site" in record:
            width, height = self.sizes[record["master"]]
            return (record["site"][0] + width * self.units / 2, record["site"][1] + height * self.units / 2)
        return record["position"]

    def place_estimates(self):
        # Each gate goes to the middle of the pins it connects, and
        # registers stay beside their clock siblings. Gates drawn to their
        # loads alone crowded the sample input's corner, where the router
        # could not reach them past the held wires.
        for round in range(40):
            for name in sorted(self.added):
                record = self.added[name]
                if self.cells[record["master"]].sequential:
                    continue
                points = self.connected_points(name)
                if points:
                    record["position"] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))

    def upsize(self):
        """Stronger twins for the gates that drive long or wide nets: the
        patched netlist was sized for short wires, and its gates now sit
        among the start cells."""
        for name in sorted(self.added):
            record = self.added[name]
            cell = self.cells[record["master"]]
            if cell.sequential or not cell.outputs:
                continue
            net = record["pins"].get(cell.outputs[0])
            loads = self.net_loads(net)
            if not loads:
                continue
            points = [self.load_where(load) for load in loads] + [record["position"]]
            span = (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points))
            if span < WIDE_SPAN * self.units and len(loads) <= 4:
                continue
            stem = record["master"].rsplit("_", 1)[0]
            for strength in UPSIZE_STRENGTHS:
                twin = "%s_%d" % (stem, strength)
                if twin in self.cells and twin in self.sizes and strength > int(record["master"].rsplit("_", 1)[1]):
                    record["reason"] += "; sized up to %s for %.0f um of net" % (twin, span / self.units)
                    record["master"] = twin
                    break

    def legalize(self, size=True):
        self.place_estimates()
        if size:
            self.upsize()
        rerouted = set(self.removed_nets()) | self.touched | self.added_nets
        self.sites = Sites(self.old, self.sizes, set(self.removed),
                           read_metal1(self.arguments.start_def, rerouted),
                           read_metal1(self.arguments.start_def, rerouted, "Metal2", "Via2"))
        order = sorted(self.added, key=lambda name: (-len(self.connected_points(name)), name))
        for name in order:
            record = self.added[name]
            width = self.sizes[record["master"]][0]
            record["site"] = self.sites.take(record["position"], width)
            record["moved"] = abs(record["site"][0] - record["position"][0]) + abs(record["site"][1] - record["position"][1])
        self.hang_clocks()
        if size:
            self.add_repeaters()

    def clock_branches(self, net):
        """The nets of the buffer tree that carries net: up through buffers
        to the tree's root, then down through every buffer below it."""
        def is_buffer(instance):
            cell = self.cells.get(self.old.instances[instance].master)
            return cell is not None and self.old.instances[instance].master.startswith("sg13g2_buf_")
        root = net
        while root in self.old_sim.driver:
            instance, pin = self.old_sim.driver[root]
            if not is_buffer(instance):
                break
            root = self.old.instances[instance].pins["A"]
        branches, todo = [], [root]
        while todo:
            current = todo.pop()
            branches.append(current)
            for instance, pin in self.old.net_pins[current]:
                if instance != "PIN" and pin == "A" and is_buffer(instance):
                    todo.append(self.old.instances[instance].pins["X"])
        return branches

    def hang_clocks(self):
        """A new register's clock pin goes on the branch of its clock tree
        whose driver lies nearest the site that the register got. The
        branch was first chosen from an estimate, and a register that found
        room only far from it would hang a long wire on that branch: a
        clock gate's own output, weak and shared, then missed the clock
        slew limit at the register."""
        for name in sorted(self.added):
            record = self.added[name]
            if not self.cells[record["master"]].sequential or "CLK" not in record["pins"]:
                continue
            current = record["pins"]["CLK"]
            if current in self.added_nets or current not in self.old.net_pins:
                continue
            where = self.where(name)
            self.old_added_loads[current] -= 1
            best = None
            for net in self.clock_branches(current):
                if net in self.removed_nets() or self.loads(net) + 1 > MAX_FANOUT:
                    continue
                driver = self.net_position(net)
                distance = abs(driver[0] - where[0]) + abs(driver[1] - where[1])
                if best is None or (distance, net) < best:
                    best = (distance, net)
            if best is None:
                netlist.fail("no branch of the clock of %s has room for it" % name)
            chosen = best[1]
            self.old_added_loads[chosen] += 1
            if chosen != current:
                record["pins"]["CLK"] = chosen
                # A replayed record keeps the other revision's reason.
                record["reason"] = re.sub(r"; clock from branch [^;]*", "", record["reason"])
                record["reason"] += "; clock from branch %s, %.0f um away" % (chosen, best[0] / self.units)
                self.stands_for[chosen] = self.stands_for[current]
                self.touched.add(chosen)
                if self.old_added_loads[current] == 0:
                    self.touched.discard(current)

    # ----------------------------------------------------------------------
    # Repeaters
    # ----------------------------------------------------------------------

    def add_repeaters(self):
        """Buffers at the head of every long wire that the patch makes,
        and a chain of them on the longest."""
        drivers = {}
        for name, record in list(self.added.items()):
            for pin in self.cells[record["master"]].outputs:
                if pin in record["pins"]:
                    drivers[record["pins"][pin]] = name
        for net, driver in sorted(drivers.items()):
            start = self.where(driver)
            loads = self.net_loads(net)
            if not loads:
                continue
            far = max(abs(self.load_where(load)[0] - start[0]) + abs(self.load_where(load)[1] - start[1])
                      for load in loads)
            if far < LONG_WIRE * self.units:
                continue
            loads = [load for load in loads
                     if abs(self.load_where(load)[0] - start[0]) + abs(self.load_where(load)[1] - start[1])
                     >= LONG_WIRE * self.units / 2]
            centre = (sum(self.load_where(load)[0] for load in loads) / len(loads),
                      sum(self.load_where(load)[1] for load in loads) / len(loads))
            count = 1 + int(far // (REPEATER_STEP * self.units))
            source = net
            for number in range(count):
                fraction = number / count
                point = (start[0] + (centre[0] - start[0]) * fraction, start[1] + (centre[1] - start[1]) * fraction)
                name = "%s_repeater_%d" % (net, number)
                output = name + "_net"
                self.add_instance(name, REPEATER, {"A": source, "X": output}, point,
                                  "repeater of %s, %.0f um to its farthest load" % (net, far / self.units))
                self.added_nets.add(output)
                self.added[name]["site"] = self.sites.take(point, self.sizes[REPEATER][0])
                self.added[name]["moved"] = 0
                source = output
            for name, pin in loads:
                self.retarget(name, pin, net, source)

    def net_loads(self, net):
        loads = []
        for name, record in self.added.items():
            cell = self.cells[record["master"]]
            for pin, other in record["pins"].items():
                if other == net and pin not in cell.outputs:
                    loads.append((name, pin))
        for name, pin, old_net, new_net in self.reconnected:
            if new_net == net:
                loads.append((name, pin))
        return loads

    def load_where(self, load):
        name = load[0]
        return self.where(name) if name in self.added else self.position(name)

    def place_spares(self):
        left = min(row["x"] for row in self.old.rows)
        right = max(row["x"] + row["count"] * row["step"] for row in self.old.rows)
        bottom = min(row["y"] for row in self.old.rows)
        top = max(row["y"] for row in self.old.rows)
        self.spares = []
        for column in range(SPARE_COLUMNS):
            for row in range(SPARE_ROWS):
                cluster = column * SPARE_ROWS + row
                centre = (left + (column + 0.5) * (right - left) / SPARE_COLUMNS,
                          bottom + (row + 0.5) * (top - bottom) / SPARE_ROWS)
                # Each tie cell goes beside the gates that it ties.
                inputs = []
                gates = []
                for number, (kind, master, pins) in enumerate(SPARE_MIX):
                    name = "spare_%02d_%s_%d" % (cluster, kind, number)
                    gates.append((name, master, kind))
                    inputs += [(name, pin) for pin in pins]
                ties = [inputs[start:start + TIE_FANOUT] for start in range(0, len(inputs), TIE_FANOUT)]
                self.spare_ties = getattr(self, "spare_ties", [])
                tie_of = {}
                for number, group in enumerate(ties):
                    name = "spare_%02d_tie_%d" % (cluster, number)
                    self.spare_ties.append((name, name + "_lo", group))
                    for gate, pin in group:
                        tie_of.setdefault(gate, name)
                # The flop is the widest, so it goes first and the rest of
                # the cluster gathers round it.
                gates.sort(key=lambda gate: gate[2] != "flop")
                placed = set()
                for name, master, kind in gates:
                    site = self.sites.take(centre, self.sizes[master][0], False)
                    if kind == "flop":
                        centre = (site[0], site[1])
                    self.spares.append((name, master, site, cluster, kind))
                    tie = tie_of[name]
                    if tie not in placed:
                        placed.add(tie)
                        site = self.sites.take((site[0], site[1]), self.sizes[TIE_CELL][0], False)
                        self.spares.append((tie, TIE_CELL, site, cluster, "tie"))

    def write_spares(self):
        with open(self.arguments.spare_tcl, "w") as out:
            out.write("# generated by scripts/eco_patch.py\n")
            out.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n\n")
            for name, master, (x, y, orient), cluster, kind in self.spares:
                out.write("set inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]\n" % (master, name))
                out.write("place_at $inst %d %d %s\n" % (x, y, orient))
            out.write("\n# tie nets\n")
            for tie, net, group in self.spare_ties:
                out.write("set net [odb::dbNet_create $eco_block %s]\n" % net)
                out.write("[[$eco_block findInst %s] findITerm L_LO] connect $net\n" % tie)
                for name, pin in group:
                    out.write("[[$eco_block findInst %s] findITerm %s] connect $net\n" % (name, pin))
            out.write("\n# kept as they are\n")
            for name, master, site, cluster, kind in self.spares:
                out.write("[$eco_block findInst %s] setDoNotTouch 1\n" % name)
            for tie, net, group in self.spare_ties:
                out.write("[$eco_block findNet %s] setDoNotTouch 1\n" % net)
        with open(self.arguments.spare_list, "w") as out:
            out.write("# generated by scripts/eco_patch.py\n")
            out.write("instance\tcell\tcluster\tkind\tx_um\ty_um\n")
            for name, master, (x, y, orient), cluster, kind in self.spares:
                out.write("%s\t%s\t%d\t%s\t%.2f\t%.2f\n" % (name, master, cluster, kind, x / self.units, y / self.units))
        with open(self.arguments.nets, "a") as out:
            for tie, net, group in self.spare_ties:
                out.write(net + "\n")

    # ----------------------------------------------------------------------
    # Output
    # ----------------------------------------------------------------------

    def write(self):
        arguments = self.arguments
        with open(arguments.tcl, "w") as out:
            out.write("# generated by scripts/eco_patch.py from %s and %s\n"
                      % (os.path.basename(arguments.start_def), os.path.basename(arguments.new_netlist)))
            out.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n\n")
            out.write("# removed cells\n")
            for name in sorted(self.removed):
                out.write("odb::dbInst_destroy [$eco_block findInst {%s}]\n" % name)
            out.write("\n# dead nets\n")
            for net in sorted(self.dead_nets):
                out.write("odb::dbNet_destroy [$eco_block findNet {%s}]\n" % net)
            out.write("\n# new nets\n")
            for net in sorted(self.added_nets):
                out.write("odb::dbNet_create $eco_block {%s}\n" % net)
            out.write("\n# new cells\n")
            for name in sorted(self.added):
                record = self.added[name]
                x, y, orient = record["site"]
                out.write("set inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] {%s}]\n"
                          % (record["master"], name))
                out.write("place_at $inst %d %d %s\n" % (x, y, orient))
                for pin, net in sorted(record["pins"].items()):
                    out.write("[$inst findITerm %s] connect [$eco_block findNet {%s}]\n" % (pin, net))
            out.write("\n# reconnected pins\n")
            for name, pin, old_net, new_net in self.reconnected:
                out.write("set iterm [[$eco_block findInst {%s}] findITerm %s]\n" % (name, pin))
                out.write("$iterm disconnect\n$iterm connect [$eco_block findNet {%s}]\n" % new_net)

        with open(arguments.nets, "w") as out:
            for net in sorted((self.touched | self.added_nets) - self.dead_nets):
                if net:
                    out.write(net + "\n")


        with open(arguments.report, "w") as out:
            out.write("# generated by scripts/eco_patch.py\n")
            out.write("change\tinstance\tcell\tx_um\ty_um\treason\n")
            for name in sorted(self.added):
                record = self.added[name]
                x, y, orient = record["site"]
                out.write("added\t%s\t%s\t%.2f\t%.2f\t%s\n" % (name, record["master"], x / self.units, y / self.units,
                                                               record["reason"]))
            for name in sorted(self.removed):
                instance = self.old.instances[name]
                out.write("removed\t%s\t%s\t%.2f\t%.2f\t%s\n" % (name, instance.master, instance.x / self.units,
                                                                 instance.y / self.units, self.removed[name]))
            for name, pin, old_net, new_net in self.reconnected:
                instance = self.old.instances[name]
                out.write("reconnected\t%s/%s\t%s\t%.2f\t%.2f\t%s to %s\n" % (name, pin, instance.master,
                                                                             instance.x / self.units,
                                                                             instance.y / self.units, old_net, new_net))


# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

ROW_HEIGHT = 3780
SITE_PAD = int(os.environ.get("ECO_SITE_PAD", "2"))
WIDE_CELL_SHARE = 5
WIDE_CELL_SITES = 20
METAL1_RAIL = 300
METAL1_SPACING = 240
METAL1_HALF_WIDTH = 80
VIA1_HALF = 200


def read_metal1(path, skipped, wanted="Metal1", via="Via1"):
    """Metal1 shapes of the routed nets that the patch does not reroute, by
    row band: (x1, y1, x2, y2) in database units."""
    shapes = defaultdict(list)
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)')
    section = False
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = netlist.unescape_def(stripped.split()[1])
            layer = re.match(r'(?:\+ ROUTED|NEW) (\w+) (.*)', stripped)
            if not layer or net in skipped or (layer.group(1) != wanted and via not in stripped):
                continue
            body = layer.group(2)
            if layer.group(1) != wanted:
                body = re.sub(r'^(\([^)]*\)).*?(\([^)]*\)\s*)?(%s\w*)' % via, r'\1 \3', body) if "(" in body else body
            points = point.findall(body)
            if not points:
                continue
            x = int(points[0][0])
            y = int(points[0][1])
            boxes = []
            rect = re.search(r'RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', body)
            if rect:
                dx1, dy1, dx2, dy2 = [int(value) for value in rect.groups()]
                boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
            elif len(points) >= 2 and layer.group(1) == wanted:
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                boxes.append((min(x, x2) - METAL1_HALF_WIDTH, min(y, y2) - METAL1_HALF_WIDTH,
                              max(x, x2) + METAL1_HALF_WIDTH, max(y, y2) + METAL1_HALF_WIDTH))
            if re.search(r'\b%s\w*' % via, body) or len(points) == 1 and not rect:
                end = points[-1]
                x3 = x if end[0] == "*" else int(end[0])
                y3 = y if end[1] == "*" else int(end[1])
                boxes.append((x3 - VIA1_HALF, y3 - VIA1_HALF, x3 + VIA1_HALF, y3 + VIA1_HALF))
            for box in boxes:
                for band in range(box[1] // ROW_HEIGHT, box[3] // ROW_HEIGHT + 1):
                    shapes[band].append(box)
    return shapes

class Sites:
    """Sites of the rows that hold fill or nothing, outside regions and
    placement blockages. Fill is replaced later, so it counts as free."""

    def __init__(self, layout, sizes, removed, metal1, metal2):
        self.metal1 = metal1
        self.covered = []
        self.rows = sorted(layout.rows, key=lambda row: row["y"])
        self.units = layout.units
        self.free = []
        blocked = layout.regions + layout.placement_blockages
        fill = defaultdict(list)
        row_index = defaultdict(list)
        for index, row in enumerate(self.rows):
            row_index[row["y"]].append(index)
        # Fill and the cells that the patch removes leave free sites, the
        # latter right where the old logic had its pins reached.
        for name, instance in layout.instances.items():
            if instance.x is None or not (FILL.match(instance.master) or name in removed):
                continue
            width, height = sizes[instance.master]
            for index in row_index[instance.y]:
                row = self.rows[index]
                if row["x"] <= instance.x < row["x"] + row["count"] * row["step"]:
                    fill[index].append((instance.x, instance.x + int(round(width * self.units))))
        for index, row in enumerate(self.rows):
            free = bytearray(row["count"])
            for left, right in fill[index]:
                first = (left - row["x"]) // row["step"]
                last = -(-(right - row["x"]) // row["step"])
                free[first:last] = bytes([1]) * (last - first)
            for x1, y1, x2, y2 in blocked:
                if y1 <= row["y"] < y2 or y1 < row["y"] + 3780 <= y2:
                    first = max(0, (x1 - row["x"]) // row["step"])
                    last = min(row["count"], -(-(x2 - row["x"]) // row["step"]))
                    if last > first:
                        free[first:last] = bytes(last - first)
            # Cells have pins and obstructions on Metal1, so a site under a
            # Metal1 wire of a held net is not free.
            low = row["y"] + METAL1_RAIL
            high = row["y"] + ROW_HEIGHT - METAL1_RAIL
            for x1, y1, x2, y2 in metal1.get(row["y"] // ROW_HEIGHT, []):
                if y2 <= low or y1 >= high:
                    continue
                first = max(0, (x1 - METAL1_SPACING - row["x"]) // row["step"])
                last = min(row["count"], -(-(x2 + METAL1_SPACING - row["x"]) // row["step"]))
                if last > first:
                    free[first:last] = bytes(last - first)

            # Held Metal2 wires over a cell's pins leave the router no way
            # up from them, so a small cell takes no site under Metal2 and
            # a wide one only a few.
            covered = bytearray(row["count"])
            for x1, y1, x2, y2 in metal2.get(row["y"] // ROW_HEIGHT, []):
                if y2 <= low or y1 >= high:
                    continue
                first = max(0, (x1 - row["x"]) // row["step"])
                last = min(row["count"], -(-(x2 - row["x"]) // row["step"]))
                if last > first:
                    covered[first:last] = bytes([1]) * (last - first)
            self.free.append(free)
            self.covered.append(covered)

    def take(self, position, width_um, wide_allowance=True):
        # A free site on either side and the rows' own spacing leave the
        # router room to reach the pins past the held wires.
        width = int(round(width_um * self.units)) + 2 * SITE_PAD * self.rows[0]["step"]
        best = None
        for index, row in enumerate(self.rows):
            dy = abs(row["y"] - position[1])
            if best is not None and dy > best[0]:
                continue
            sites = -(-width // row["step"])
            centre = int((position[0] - row["x"]) // row["step"])
            free = self.free[index]
            covered = self.covered[index]
            allowance = sites // WIDE_CELL_SHARE if wide_allowance and sites >= WIDE_CELL_SITES else 0
            for offset in range(0, row["count"]):
                if best is not None and dy + offset * row["step"] > best[0]:
                    break
                found = None
                for start in (centre - offset, centre + offset):
                    if 0 <= start and start + sites <= row["count"] and all(free[start:start + sites]) \
                            and sum(covered[start:start + sites]) <= allowance:
                        found = start
                        break
                if found is not None:
                    cost = dy + offset * row["step"]
                    if best is None or cost < best[0]:
                        best = (cost, index, found, sites)
                    break
        if best is None:
            netlist.fail("no free sites for a cell of %.2f um" % width_um)
        cost, index, start, sites = best
        row = self.rows[index]
        self.free[index][start:start + sites] = bytes(sites)
        start += SITE_PAD
        return (row["x"] + start * row["step"], row["y"], "MX" if row["orient"] == "FS" else "R0")


def main():
    arguments = parse_arguments()
    patch = Patch(arguments)
    patch.simulate()
    if arguments.replay:
        patch.replay(arguments.logic)
        patch.proved = 0
        patch.legalize(size=False)
    else:
        try:
            patch.build()
        except NoRoom as error:
            netlist.fail(str(error))
        patch.legalize()
        patch.write_logic(arguments.logic)
    patch.place_spares()
    patch.write()
    patch.write_spares()
    if arguments.replay:
        extra = [name for name, record in patch.added.items() if record["reason"].startswith("replay:")]
        print("patch cells taken from %s: %d, and %d of this revision's own: %s"
              % (arguments.logic, len(patch.added) - len(extra), len(extra), " ".join(sorted(extra))))
    print("changed endpoints: %d (%d settled by proof), new registers: %s"
          % (len(patch.changed), patch.proved, " ".join(patch.new_registers)))
    for name, pin in patch.changed:
        print("  changed %s/%s" % (name, pin))
    moved = sorted(record["moved"] / patch.units for record in patch.added.values())
    print("patch cells from their estimate: median %.1f um, largest %.1f um" % (moved[len(moved) // 2], moved[-1]))
    print("cut points proved: %d tries" % patch.proofs)
    print("spare cells %d in %d clusters" % (len(patch.spares), SPARE_COLUMNS * SPARE_ROWS))
    print("cells added %d, removed %d, pins reconnected %d, nets touched %d"
          % (len(patch.added), len(patch.removed), len(patch.reconnected),
             len((patch.touched | patch.added_nets) - patch.dead_nets)))
    if hasattr(patch, "chain_insert"):
        print("scan: chain %d before %s, now %d flops" % patch.chain_insert)
        print("scan: chain lengths before %s" % patch.chain_lengths)


if __name__ == "__main__":
    main()
