#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py
# Scan chain tracing of a bonito netlist
# ==========================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

CHAIN_COUNT = 16
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
CLOCKS = ("clk_core", "clk_reg")
SYNCHRONIZERS = ("bonito_sync", "bonito_reset_sync")
FIRST_STAGE = "stage0_q"
SPARE_PREFIX = "spare_"
USED_HEADER = ["instance", "cell", "pin", "net"]
# A used spare flop without scan input joins a chain through a used spare
# mux2 on its D: S on the scan_en tree, A1 from the previous element.
STAGE_SELECT = "S"
STAGE_SCAN = "A1"
STAGE_DATA = "A0"


def chain_clock(index):
    return "clk_reg" if index == 0 else "clk_core"


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:]|[^\s{}();:"]+')


def parse_groups(tokens, position):
    """Reads statements up to the closing brace; returns (groups, attributes, position)."""
    groups = []
    attributes = {}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return groups, attributes, position + 1
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = position + 2
            while tokens[end] != ";" and tokens[end] != "}" and not (
                    end + 1 < len(tokens) and tokens[end + 1] == ":"):
                end += 1
            attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1 if tokens[end] == ";" else end
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner_groups, inner_attributes, position = parse_groups(tokens, position + 1)
                groups.append((token, arguments, inner_groups, inner_attributes))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        position += 1
    return groups, attributes, position


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = {}
        self.test_enable = None

    def follower(self):
        """Single input cell with output A or !A: (input, output, inverted)."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential or self.clock_gate:
            return None
        (output, function), = self.outputs.items()
        source = self.inputs[0]
        compact = function.replace(" ", "").replace("(", "").replace(")", "")
        if compact == source:
            return source, output, False
        if compact in ("!" + source, source + "'"):
            return source, output, True
        return None


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    groups, _, _ = parse_groups(tokens, 0)

    cells = {}
    for library in groups:
        for kind, arguments, members, attributes in library[2]:
            if kind != "cell":
                continue
            cell = Cell(arguments[0])
            cell.clock_gate = "clock_gating_integrated_cell" in attributes
            for member_kind, member_arguments, inner, pin_attributes in members:
                if member_kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.sequential = True
                elif member_kind == "pin":
                    name = member_arguments[0]
                    direction = pin_attributes.get("direction")
                    if direction == "input":
                        cell.inputs.append(name)
                        if pin_attributes.get("clock_gate_test_pin") == "true":
                            cell.test_enable = name
                        if pin_attributes.get("clock") == "true" or pin_attributes.get("clock_gate_clock_pin") == "true":
                            cell.clock_pins.append(name)
                    elif direction == "output":
                        cell.outputs[name] = pin_attributes.get("function", "")
                elif member_kind == "test_cell":
                    for test_kind, test_arguments, _, test_attributes in inner:
                        if test_kind != "pin":
                            continue
                        signal = test_attributes.get("signal_type")
                        if signal == "test_scan_in":
                            cell.scan_in = test_arguments[0]
                        elif signal == "test_scan_enable":
                            cell.scan_enable = test_arguments[0]
                        elif signal == "test_scan_out":
                            cell.scan_out[test_arguments[0]] = False
                        elif signal == "test_scan_out_inverted":
                            cell.scan_out[test_arguments[0]] = True
            if cell.sequential and not cell.clock_gate and not cell.clock_pins:
                cell.clock_pins = [pin for pin in cell.inputs if pin in ("CLK", "GATE", "GATE_N")]
            cells[cell.name] = cell
    return cells


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|\d+'[bh][0-9a-fA-FxzXZ]+)?\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise SystemExit(f"scan_chains: module {top} not found in {path}")
        body = text[start.end():text.index("endmodule", start.end())]
        body = body[body.index(";") + 1:]

        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = 0
        for statement in body.split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, high, low, names = declaration.groups()
                for name in (net_name(word.strip()) for word in names.split(",")):
                    if high is None:
                        bits = [name]
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            if re.match(r"^\s*assign\b", statement):
                self.assigns += 1
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("wire", "reg", "supply0", "supply1"):
                continue
            cell, name, connections = instance.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
            self.instances[net_name(name)] = (cell, pins)


# --------------------------------------------------------------------------
# RTL synchronizers
# --------------------------------------------------------------------------

def synchronizer_instances(file_list):
    """Instance names under which the RTL places a synchronizer."""
    names = set()
    with open(file_list) as handle:
        sources = [line.split("#")[0].split("//")[0].strip() for line in handle]
    for source in sources:
        if not source or source.startswith(("+", "-")):
            continue
        path = source if os.path.isabs(source) else os.path.join(ROOT, source)
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S))
        pattern = r"^\s*(?:" + "|".join(SYNCHRONIZERS) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        names.update(re.findall(pattern, text, re.M))
    return names


# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if cell is not None and pin in cell.outputs:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source(self, net, through_gates=False):
        """Walks back over buffers and inverters (and clock gates if asked).

        Returns (kind, name, pin, inverted): kind is port, flop, logic,
        undriven or contended, and name the port, instance or net reached."""
        inverted = False
        for _ in range(10000):
            if net in self.netlist.inputs:
                return "port", net, None, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "contended"), net, None, inverted
            name, pin = drivers[0]
            cell = self.cells[self.netlist.instances[name][0]]
            pins = self.netlist.instances[name][1]
            follower = cell.follower()
            if follower:
                net = pins.get(follower[0])
                inverted ^= follower[2]
                if net is None:
                    return "undriven", name, pin, inverted
                continue
            if through_gates and cell.clock_gate and cell.clock_pins:
                net = pins.get(cell.clock_pins[0])
                continue
            if cell.sequential and pin in cell.scan_out:
                return "flop", name, pin, inverted ^ cell.scan_out[pin]
            return "logic", name, pin, inverted
        return "loop", net, None, inverted


# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

def spare_tie_net(net, netlist, cells, tracer):
    """A net driven by one spare tie-low cell alone and loaded by spare cells alone."""
    if net is None or net in netlist.inputs or net in netlist.outputs:
        return False
    drivers = tracer.drivers.get(net, [])
    if len(drivers) != 1 or not drivers[0][0].startswith(SPARE_PREFIX):
        return False
    cell = cells[netlist.instances[drivers[0][0]][0]]
    if cell.inputs or cell.outputs.get(drivers[0][1], "").strip() != "0":
        return False
    return all(name.startswith(SPARE_PREFIX) for name, _ in tracer.loads.get(net, []))


def spare_faults(name, netlist, cells, tracer):
    """Why a spare cell is not tied off: inputs off spare tie nets, outputs connected."""
    cell_name, pins = netlist.instances[name]
    cell = cells[cell_name]
    faults = []
    for pin in cell.inputs:
        if not spare_tie_net(pins.get(pin), netlist, cells, tracer):
            faults.append(f"spare {name}: {pin} is on {pins.get(pin) or 'no net'}, not a spare tie net")
    for pin in cell.outputs:
        if pin in pins:
            faults.append(f"spare {name}: {pin} drives {pins[pin]}")
    return faults


# --------------------------------------------------------------------------
# Used spares
# --------------------------------------------------------------------------

def plain(name):
    """A name without the escapes of DEF and Verilog, for comparing them."""
    return name.replace("\\", "")


def read_used(path):
    """Used-spare list: ({instance: (cell, {pin: net})}, faults)."""
    used = {}
    faults = []
    header = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return used, [f"used list {path} cannot be read: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = fields
            if fields[:4] != USED_HEADER:
                faults.append(f"used list {path}: line {number} is not the header {' '.join(USED_HEADER)}")
            continue
        if len(fields) < 4 or not all(fields[:4]):
            faults.append(f"used list {path}: line {number} has not the four fields instance, cell, pin, net")
            continue
        instance, cell, pin, net = (plain(field) for field in fields[:4])
        listed_cell, pins = used.setdefault(instance, (cell, {}))
        if listed_cell != cell:
            faults.append(f"used list {path}: line {number} lists {instance} as {cell}, before as {listed_cell}")
        elif pin in pins:
            faults.append(f"used list {path}: line {number} lists {instance} {pin} a second time")
        else:
            pins[pin] = net
    if header is None:
        faults.append(f"used list {path} holds no header and no spare")
    return used, faults


def used_faults(name, listed, netlist, cells):
    """Why a used spare is not on exactly its listed nets."""
    listed_cell, listed_pins = listed
    if name not in netlist.instances:
        return [f"used spare {name} is not in the netlist"]
    cell_name, pins = netlist.instances[name]
    if cell_name != listed_cell:
        return [f"used spare {name} is {cell_name}, listed as {listed_cell}"]
    cell = cells.get(cell_name)
    if cell is None:
        return [f"used spare {name}: cell {cell_name} is not in the Liberty"]
    faults = []
    for pin, net in sorted(listed_pins.items()):
        if pin not in cell.inputs and pin not in cell.outputs:
            faults.append(f"used spare {name}: listed pin {pin} is not a pin of {cell_name}")
        elif pin not in pins:
            faults.append(f"used spare {name}: {pin} is unconnected, listed on {net}")
        elif plain(pins[pin]) != net:
            faults.append(f"used spare {name}: {pin} is on {pins[pin]}, listed on {net}")
    for pin in sorted(set(pins) - set(listed_pins)):
        faults.append(f"used spare {name}: {pin} is on {pins[pin]}, which the used list does not give")
    return faults


def scan_stages(used, netlist, cells, tracer):
    """Used spare flops that a used spare mux2 puts on a chain: ({flop: mux}, faults)."""
    stages = {}
    faults = []
    for name in sorted(used):
        cell = cells.get(netlist.instances[name][0]) if name in netlist.instances else None
        if cell is None or not cell.sequential or cell.clock_gate or cell.scan_in:
            continue
        net = netlist.instances[name][1].get("D")
        drivers = tracer.drivers.get(net, [])
        mux = drivers[0][0] if len(drivers) == 1 else None
        mux_cell = cells.get(netlist.instances[mux][0]) if mux else None
        if mux not in used or mux_cell is None or sorted(mux_cell.inputs) != sorted((STAGE_DATA, STAGE_SCAN, STAGE_SELECT)):
            what = ", ".join(f"{driver} {pin}" for driver, pin in drivers) or "nothing"
            faults.append(f"used spare flop {name}: D is on {net or 'no net'}, driven by {what}, not by a used spare mux2")
            continue
        kind, reached, _, inverted = tracer.source(netlist.instances[mux][1].get(STAGE_SELECT))
        if kind != "port" or reached != SCAN_ENABLE or inverted:
            faults.append(f"used spare mux {mux}: {STAGE_SELECT} reaches {kind} {reached}{' inverted' if inverted else ''}, "
                          f"not {SCAN_ENABLE}")
            continue
        if mux in stages.values():
            faults.append(f"used spare mux {mux} drives the D of more than one used spare flop")
            continue
        stages[name] = mux
    return stages, faults


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces and checks the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bonito")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIBERTY))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "files.f"), help="RTL file list, for the synchronizers")
    parser.add_argument("--plusargs", help="write +chain_length_N=L lines here for the testbench")
    parser.add_argument("--used", default=os.environ.get("CHECK_USED_SPARES") or None,
                        help="used-spare list: instance, cell, pin, net (default: $CHECK_USED_SPARES)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    tracer = Tracer(netlist, cells)
    synchronizers = synchronizer_instances(arguments.rtl)
    first_stage = re.compile(r"(?:.*\.)?(?:" + "|".join(sorted(synchronizers)) + r")\." + FIRST_STAGE + r"(?:\$.*)?")
    faults = []
    if not synchronizers:
        faults.append(f"no synchronizer instances found in {arguments.rtl}")

    # cells and flops
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    macros = [name for name in unknown if name.startswith("RM_IHPSG13_")]
    for name in unknown:
        if name not in macros:
            faults.append(f"cell {name} is not in the Liberty")
    if netlist.assigns:
        faults.append(f"{netlist.assigns} assign statements, which the tracer does not follow")
    flops = {name for name, (cell, _) in netlist.instances.items()
             if cell in cells and cells[cell].sequential and not cells[cell].clock_gate}

    # A used spare is held to the nets that the used list gives each of its
    # pins, and a used spare flop without scan input is a chain stage when a
    # used spare mux2 on its D selects the scan data by scan_en.
    used = {}
    stages = {}
    if arguments.used:
        used, problems = read_used(arguments.used)
        faults += problems
        for name in sorted(used):
            if not name.startswith(SPARE_PREFIX):
                faults.append(f"{name} of the used list is not a spare cell")
            faults += used_faults(name, used[name], netlist, cells)
        stages, problems = scan_stages(used, netlist, cells, tracer)
        faults += problems
    stage_mux = {mux: name for name, mux in stages.items()}

    # A spare flop stays off the chains only when its inputs are tied off
    # by spare tie cells and nothing reads it; otherwise it is checked
    # like any other flop.
    spare_flops = set()
    for name in sorted(flop for flop in flops if flop.startswith(SPARE_PREFIX) and flop not in used):
        problems = spare_faults(name, netlist, cells, tracer)
        if problems:
            faults += problems
        else:
            spare_flops.add(name)
    flops -= spare_flops
    scan_flops = {name for name in flops if cells[netlist.instances[name][0]].scan_in or name in stages}
    for name in sorted(flops - scan_flops):
        faults.append(f"{name} ({netlist.instances[name][0]}) is not a scan flop")

    # flop clocks and scan enables
    clock_of = {}
    for name in sorted(scan_flops):
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        kind, reached, _, inverted = tracer.source(pins.get(cell.clock_pins[0]) if cell.clock_pins else None, through_gates=True)
        clock_of[name] = ("~" if inverted else "") + reached if kind == "port" and reached in CLOCKS else None
        if clock_of[name] is None:
            faults.append(f"{name}: clock pin reaches {kind} {reached}, not a clock port")
        if name in stages:
            continue
        kind, reached, _, inverted = tracer.source(pins.get(cell.scan_enable))
        if kind != "port" or reached != SCAN_ENABLE or inverted:
            faults.append(f"{name}: scan enable reaches {kind} {reached}{' inverted' if inverted else ''}, not {SCAN_ENABLE}")

    # Shift needs every clock gate held open by scan_en or test_mode.
    for name, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = cells.get(cell_name)
        if cell is None or not cell.clock_gate:
            continue
        kind, reached, _, inverted = tracer.source(pins.get(cell.test_enable))
        if kind != "port" or reached not in (SCAN_ENABLE, TEST_MODE) or inverted:
            faults.append(f"clock gate {name}: test enable reaches {kind} {reached}, not {SCAN_ENABLE} or {TEST_MODE}")

    # chains, walked back from each scan output; a stage's flop passes the
    # walk on to the A1 input of its mux
    def chain_source(net):
        kind, reached, pin, inverted = tracer.source(net)
        if kind == "logic" and reached in stages and pin in cells[netlist.instances[reached][0]].outputs:
            kind = "flop"
        return kind, reached, pin, inverted

    def scan_input(name):
        if name in stages:
            return netlist.instances[stages[name]][1].get(STAGE_SCAN)
        cell_name, pins = netlist.instances[name]
        return pins.get(cells[cell_name].scan_in)

    chains = []
    placed = {}
    for index in range(CHAIN_COUNT):
        scan_out = f"scan_out[{index}]"
        scan_in = f"scan_in[{index}]"
        chain = []
        inverted_total = False
        if scan_out not in netlist.outputs:
            faults.append(f"chain {index}: no port {scan_out}")
            chains.append(chain)
            continue
        kind, reached, _, inverted = chain_source(scan_out)
        inverted_total ^= inverted
        while kind == "flop":
            if reached in placed:
                faults.append(f"chain {index}: {reached} is already on chain {placed[reached]}")
                break
            placed[reached] = index
            chain.append(reached)
            kind, reached, _, inverted = chain_source(scan_input(reached))
            inverted_total ^= inverted
        chain.reverse()
        chains.append(chain)

        if kind != "port" or reached != scan_in:
            where = f"after {chain[0]}" if chain else f"at {scan_out}"
            faults.append(f"chain {index}: broken {where}, scan input reaches {kind} {reached}, not {scan_in}")
        if inverted_total:
            faults.append(f"chain {index}: inverts the data from {scan_in} to {scan_out}")
        if not chain:
            faults.append(f"chain {index}: holds no flop")
            continue

        domains = sorted({clock_of.get(name) or "none" for name in chain})
        if len(domains) > 1:
            counts = ", ".join(f"{domain} {sum(1 for name in chain if clock_of.get(name) == domain)}" for domain in domains)
            faults.append(f"chain {index}: mixes clocks ({counts})")
        elif domains[0] != chain_clock(index):
            faults.append(f"chain {index}: clocked by {domains[0]}, planned on {chain_clock(index)}")

        if synchronizers and first_stage.fullmatch(chain[-1]):
            faults.append(f"chain {index}: ends on the first synchronizer stage {chain[-1]}")

    for name in sorted(scan_flops - set(placed)):
        faults.append(f"{name} is on no chain")
    core_lengths = [len(chain) for index, chain in enumerate(chains) if chain_clock(index) == "clk_core"]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"clk_core chains are not balanced: {min(core_lengths)} to {max(core_lengths)} flops")

    # report
    print(f"netlist       {arguments.netlist}")
    print(f"flops         {len(flops)} ({len(scan_flops)} scan flops), macros {sum(1 for cell, _ in netlist.instances.values() if cell in macros)}")
    if spare_flops:
        print(f"spare flops   {len(spare_flops)} off the chains, inputs on spare tie nets, outputs open")
    if arguments.used:
        print(f"used spares   {len(used)}, listed in {arguments.used}")
        for name, mux in sorted(stages.items()):
            where = f"chain {placed[name]}" if name in placed else "no chain"
            print(f"              {name} on {where} by {mux}, {STAGE_SELECT} on the {SCAN_ENABLE} tree")
    print(f"clock gates   {sum(1 for cell, _ in netlist.instances.values() if cell in cells and cells[cell].clock_gate)}")
    print(f"synchronizers {len(synchronizers)} ({', '.join(sorted(synchronizers))})")
    print()
    print(f"{'chain':>5}  {'clock':<9} {'length':>6}  {'head':<50}  tail")
    for index, chain in enumerate(chains):
        clocks = sorted({clock_of.get(name) or "none" for name in chain})
        print(f"{index:>5}  {'/'.join(clocks) or '-':<9} {len(chain):>6}  {(chain[0] if chain else '-'):<50}  {chain[-1] if chain else '-'}")
    if core_lengths:
        print(f"\nclk_core chains: {min(core_lengths)} to {max(core_lengths)} flops, {sum(core_lengths)} in all")

    if arguments.plusargs and not faults:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.plusargs)), exist_ok=True)
        with open(arguments.plusargs, "w") as handle:
            for index, chain in enumerate(chains):
                handle.write(f"+chain_length_{index}={len(chain)}\n")

    if faults:
        print()
        for fault in faults[:200]:
            print(f"FAULT {fault}")
        if len(faults) > 200:
            print(f"FAULT ... {len(faults) - 200} more")
        print(f"SCAN CHAINS FAIL: {len(faults)} faults")
        return 1
    lengths = " ".join(str(len(chain)) for chain in chains)
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {len(placed)} flops, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
