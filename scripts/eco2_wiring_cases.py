#!/usr/bin/env python3
# ==========================================================================
# eco2_wiring_cases.py
# Spare flop and mux2 wired onto a scan chain, rightly and wrongly, for
# the spare and scan checks
# ==========================================================================

# From a final layout of ECO 1 (DEF, netlist and database) this writes a
# copy in which one cluster's spare flop becomes a register of the
# configuration clock on a core chain, with that cluster's spare mux2 on
# its D selecting the scan data by scan_en, and copies wired wrongly in
# one way each. Each case folder holds the layout's DEF and netlist, the
# list of used spares, and a script that makes the case's database from
# the final one (run by the layout tool that wrote the database).
# cases.tsv gives each case and check the outcome expected, pass or fail,
# and a text that the check's output must hold. Only connectivity
# changes: the changed nets lose their routing in the DEF, and keep it in
# the database.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_chains  # noqa: E402
import spare_cells  # noqa: E402

CHECKS = ("floorplan", "scan-shift", "spares", "dont-touch")
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
USED_HEADER = "instance\tcell\tpin\tnet"


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Choice of the spares, the chain link and the nets
# --------------------------------------------------------------------------

class Design:
    def __init__(self, arguments):
        self.cells = scan_chains.read_liberty(arguments.liberty)
        self.netlist = scan_chains.Netlist(arguments.netlist, arguments.top)
        self.tracer = scan_chains.Tracer(self.netlist, self.cells)
        self.layout = spare_cells.Layout(arguments.def_file)
        self.def_inst = {plain(name): name for name in self.layout.components}
        self.def_net = {plain(name): name for name in self.layout.nets}
        self.pin_net = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                self.pin_net[(plain(instance), pin)] = plain(net)

    def place(self, name):
        component = self.layout.components.get(self.def_inst.get(name))
        if component is None or component.placed is None:
            raise SystemExit(f"eco2_wiring_cases: {name} is not placed in the DEF")
        return component.placed

    def distance(self, first, second):
        (x0, y0), (x1, y1) = self.place(first), self.place(second)
        return (abs(x0 - x1) + abs(y0 - y1)) / self.layout.units

    def chains(self):
        """Flops of each chain from scan input to output, walked as the scan tracer does."""
        chains = []
        for index in range(scan_chains.CHAIN_COUNT):
            chain = []
            kind, reached, _, _ = self.tracer.source(f"scan_out[{index}]")
            while kind == "flop" and reached not in chain:
                chain.append(reached)
                cell_name, pins = self.netlist.instances[reached]
                kind, reached, _, _ = self.tracer.source(pins.get(self.cells[cell_name].scan_in))
            chains.append(chain[::-1])
        return chains

    def config_leaves(self, gate_pattern):
        """Nets that feed flop clocks from the configuration clock gate, through buffers."""
        gates = [name for name, (cell, _) in self.netlist.instances.items()
                 if gate_pattern in name and cell in self.cells and self.cells[cell].clock_gate]
        if len(gates) != 1:
            raise SystemExit(f"eco2_wiring_cases: {len(gates)} clock gates match {gate_pattern}, one expected")
        cell_name, pins = self.netlist.instances[gates[0]]
        pending = [pins[pin] for pin in self.cells[cell_name].outputs if pin in pins]
        leaves = {}
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.tracer.loads.get(net, []):
                load_cell, load_pins = self.netlist.instances[name]
                cell = self.cells.get(load_cell)
                if cell is None:
                    continue
                follower = cell.follower()
                if follower and not follower[2] and follower[1] in load_pins:
                    pending.append(load_pins[follower[1]])
                elif cell.sequential and pin in cell.clock_pins:
                    leaves.setdefault(net, []).append(name)
        if not leaves:
            raise SystemExit(f"eco2_wiring_cases: no flop is clocked from {gates[0]}")
        return leaves


def choose(design, gate_pattern):
    """The spares, chain link and nets of the rightly wired case."""
    netlist = design.netlist
    leaves = design.config_leaves(gate_pattern)
    config_flops = [flop for flops in leaves.values() for flop in flops]

    # the cluster whose spare flop lies nearest a register of the configuration clock
    clusters = {}
    for name in netlist.instances:
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    candidates = []
    for cluster, kinds in sorted(clusters.items()):
        if kinds.get("flop") and kinds.get("mux2") and kinds.get("inv"):
            flop = sorted(kinds["flop"])[0]
            candidates.append((min(design.distance(flop, other) for other in config_flops), cluster, flop,
                               sorted(kinds["mux2"])[0]))
    if len(candidates) < 2:
        raise SystemExit("eco2_wiring_cases: fewer than two clusters with a spare flop, mux2 and inverter")
    candidates.sort()
    _, cluster, flop, mux = candidates[0]
    other_inverter = sorted(clusters[candidates[1][1]]["inv"])[0]

    # the nearest link P -> N of a shortest core chain, N's scan input on P's Q net
    chains = design.chains()
    core = [index for index in range(len(chains)) if scan_chains.chain_clock(index) == "clk_core"]
    shortest = min(len(chains[index]) for index in core)
    links = []
    for index in core:
        if len(chains[index]) != shortest:
            continue
        for previous, following in zip(chains[index], chains[index][1:]):
            scan_net = netlist.instances[following][1].get("SCD")
            q_net = netlist.instances[previous][1].get("Q")
            if scan_net is None or scan_net != q_net or previous.startswith("spare_") or following.startswith("spare_"):
                continue
            links.append((design.distance(flop, previous) + design.distance(flop, following), index, previous, following))
    if not links:
        raise SystemExit("eco2_wiring_cases: no direct link between two flops of a shortest core chain")
    links.sort()
    _, chain, previous, following = links[0]

    # the configuration register nearest the spare flop gives the clock
    # leaf, the core reset net and a functional D
    register = min(config_flops, key=lambda name: (design.distance(flop, name), name))
    register_pins = netlist.instances[register][1]
    following_pins = netlist.instances[following][1]
    return {
        "cluster": cluster, "flop": flop, "mux": mux, "inverter": other_inverter,
        "spares": sum(1 for name in netlist.instances if name.startswith("spare_")),
        "chain": chain, "length": shortest, "lengths": [len(flops) for flops in chains],
        "previous": previous, "following": following,
        "register": register,
        "leaf": plain(register_pins["CLK"]), "reset": plain(register_pins["RESET_B"]),
        "data": plain(register_pins["D"]), "scan_enable": plain(following_pins["SCE"]),
        "scan_data": plain(netlist.instances[previous][1]["Q"]),
        "mux_tie": design.pin_net[(mux, "S")], "flop_tie": design.pin_net[(flop, "RESET_B")],
        "mux_out": f"eco2_{mux}_x", "flop_out": f"eco2_{flop}_q",
    }


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def cases(wiring, design):
    """Each case: (pin edits, used-list changes, {check: (outcome, text that the output holds)},
    used spares without dont_touch in the database), and the right wiring."""
    flop, mux, inverter = wiring["flop"], wiring["mux"], wiring["inverter"]
    right = {
        (mux, "A0"): wiring["data"], (mux, "A1"): wiring["scan_data"], (mux, "S"): wiring["scan_enable"],
        (mux, "X"): wiring["mux_out"],
        (flop, "D"): wiring["mux_out"], (flop, "CLK"): wiring["leaf"], (flop, "RESET_B"): wiring["reset"],
        (flop, "Q"): wiring["flop_out"],
        (wiring["following"], "SCD"): wiring["flop_out"],
    }
    chain = wiring["chain"]
    lengths = " ".join(str(length + (index == chain)) for index, length in enumerate(wiring["lengths"]))
    spelled = {net: design.def_net.get(net, net) for net in (wiring["data"], wiring["mux_out"])}
    passing = {
        "floorplan": ("pass", f"used spare flops {flop} through {mux} on chain {chain}"),
        "scan-shift": ("pass", f"SCAN SHIFT PASS: 16 chains, lengths {lengths}"),
        "spares": ("pass", f"{wiring['spares'] - 2} free tied and open, 2 used on their listed nets"),
        "dont-touch": ("pass", "2 of them used on their listed nets"),
    }

    def expect(**faults):
        table = dict(passing)
        for check, text in faults.items():
            table[check.replace("_", "-")] = ("fail", text)
        return table

    def every(text):
        return expect(**dict.fromkeys(("floorplan", "scan_shift", "spares", "dont_touch"), text))

    table = {
        "correct": ({}, {}, passing),
        # S on its tie net, and listed so: the nets agree, the stage does not
        "mux_s_on_tie": ({(mux, "S"): wiring["mux_tie"]}, {(mux, "S"): wiring["mux_tie"]},
                         expect(floorplan=f"used spare mux {mux}: S reaches",
                                scan_shift=f"used spare mux {mux}: S reaches")),
        # A1 on the functional D instead of the previous flop's Q, and listed so
        "mux_a1_not_previous": ({(mux, "A1"): wiring["data"]}, {(mux, "A1"): wiring["data"]},
                                expect(floorplan=f"chain {chain} from scan_in[{chain}] ends at",
                                       scan_shift=f"chain {chain}: broken after {flop}")),
        # the flop's D on the functional net, the list still on the mux output
        "flop_d_wrong_net": ({(flop, "D"): wiring["data"]}, {},
                             every(f"used spare {flop}: D is on {wiring['data']}, listed on {wiring['mux_out']}")),
        # RESET_B left on its tie net, listed on the core reset
        "pin_left_on_tie": ({(flop, "RESET_B"): wiring["flop_tie"]}, {},
                            every(f"used spare {flop}: RESET_B is on {wiring['flop_tie']}, listed on {wiring['reset']}")),
        # RESET_B wired but not on the list
        "pin_not_listed": ({}, {(flop, "RESET_B"): None},
                           every(f"used spare {flop}: RESET_B is on {wiring['reset']}, which the used list does not give")),
        # the flop wired but not on the list: ECO 1's rules hold it
        "flop_not_listed": ({}, {(flop, pin): None for pin in ("D", "CLK", "RESET_B", "Q")},
                            expect(floorplan=f"spare {flop} D is on {spelled[wiring['mux_out']]}, not a spare tie net",
                                   scan_shift=f"spare {flop}: D is on {wiring['mux_out']}, not a spare tie net",
                                   spares=f"{flop} D is on {spelled[wiring['mux_out']]}, not a spare tie net",
                                   dont_touch=f"tie net {spelled[wiring['mux_out']]} has no dont_touch")),
        # an unlisted inverter of another cluster on a functional net; the
        # scan tracer holds spare flops alone to the tie-off rules
        "unlisted_spare_wired": ({(inverter, "A"): wiring["data"]}, {},
                                 expect(floorplan=f"spare {inverter} A is on {spelled[wiring['data']]}, not a spare tie net",
                                        spares=f"{inverter} A is on {spelled[wiring['data']]}, not a spare tie net",
                                        dont_touch=f"tie net {spelled[wiring['data']]} has no dont_touch")),
    }
    table = {case: (edits, changes, outcomes, []) for case, (edits, changes, outcomes) in table.items()}
    # the used mux without dont_touch in the database
    table["used_spare_touchable"] = ({}, {}, expect(dont_touch=f"{mux} has no dont_touch"), [mux])
    return table, right


# --------------------------------------------------------------------------
# Writers
# --------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_statement(name, connections, properties):
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    return f"    - {name} {pins}{''.join(' + ' + item for item in properties)} ;\n"


def write_def(design, source, target, pins):
    """DEF with the nets of the changed pins rewritten, unrouted."""
    changed = {}
    for (instance, pin), net in pins.items():
        old = design.pin_net.get((instance, pin))
        if old is not None:
            changed.setdefault(old, None)
        changed.setdefault(net, None)
    membership = {}
    for net in changed:
        members = [(instance, pin) for instance, pin in design.layout.nets.get(design.def_net.get(net), [])
                   if pins.get((plain(instance), pin), net) == net]
        for (instance, pin), wanted in sorted(pins.items()):
            if wanted == net and design.pin_net.get((instance, pin)) != net:
                members.append((design.def_inst[instance], pin))
        membership[net] = members
    new_nets = [net for net in changed if net not in design.def_net]

    with open(source) as reading, open(target, "w") as writing:
        section = None
        statement = []
        for line in reading:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("NETS "):
                    section = "NETS"
                    count = int(stripped.split()[1])
                    line = f"NETS {count + len(new_nets)} ;\n"
                writing.write(line)
                continue
            if stripped.startswith("END NETS"):
                for net in new_nets:
                    writing.write(net_statement(net, membership[net], ["USE SIGNAL"]))
                writing.write(line)
                section = None
                continue
            if not statement and not stripped.startswith("- "):
                writing.write(line)
                continue
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            if plain(name) not in changed:
                writing.write(text)
                continue
            body = text.strip()[2:].rstrip(";")
            body = body[len(name):]
            tail = CONNECTION.sub(" ", body.split("+", 1)[0]) + ("+" + body.split("+", 1)[1] if "+" in body else "")
            properties = [item.strip() for item in tail.split("+")[1:]]
            properties = [" ".join(item.split()) for item in properties if item and item.split()[0] not in ROUTING]
            writing.write(net_statement(name, membership[plain(name)], properties))


def verilog_form(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def write_netlist(design, source, target, pins, known):
    """Netlist with the changed pins reconnected and the new nets declared."""
    with open(source) as handle:
        text = handle.read()
    spelling = {}
    statements = {}
    for instance in sorted({instance for instance, _ in pins} | set(known)):
        match = re.search(r"^(\s*)(\w+)\s+" + re.escape(verilog_form(instance)) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            raise SystemExit(f"eco2_wiring_cases: {instance} not found in {source}")
        statements[instance] = match
        for pin, raw in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)", match.group(3)):
            if raw:
                spelling[plain(raw.strip())] = raw if not raw.startswith("\\") else raw.strip() + " "
    new_nets = sorted({net for net in pins.values() if net not in design.def_net})
    for net in new_nets:
        spelling[net] = net
    edits = []
    for instance in sorted({instance for instance, _ in pins}):
        match = statements[instance]
        connections = [(pin, raw) for pin, raw in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)", match.group(3))]
        order = [pin for pin, _ in connections]
        nets = {pin: raw for pin, raw in connections}
        for (name, pin), net in pins.items():
            if name != instance:
                continue
            if net not in spelling:
                raise SystemExit(f"eco2_wiring_cases: no spelling of net {net} in {source}")
            if pin not in nets:
                order.append(pin)
            nets[pin] = spelling[net]
        body = ",\n    ".join(f".{pin}({nets[pin]})" for pin in order)
        edits.append((match.start(), match.end(), f"{match.group(1)}{match.group(2)} {verilog_form(instance)} ({body});"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    first_wire = text.index("\n wire ")
    declarations = "".join(f"\n wire {net};" for net in new_nets)
    text = text[:first_wire] + declarations + text[first_wire:]
    with open(target, "w") as handle:
        handle.write(text)


def write_odb_edits(design, source, target_odb, target, pins, touchable):
    """Tcl that makes the case's database: the changed pins moved, dont_touch kept but on the touchable."""
    rows = []
    for (instance, pin), net in sorted(pins.items()):
        rows.append(f"    {{{design.def_inst[instance]}}} {pin} {{{design.def_net.get(net, net)}}}")
    lines = [
        "# Made by scripts/eco2_wiring_cases.py: moves pins of the final database",
        f"read_db {{{source}}}",
        "set block [ord::get_db_block]",
        "set edits {",
        *rows,
        "}",
        "foreach {name pin net_name} $edits {",
        "    set inst [$block findInst $name]",
        "    if {$inst eq \"NULL\"} {",
        "        puts \"odb_edits: no instance $name\"",
        "        exit 1",
        "    }",
        "    set iterm [$inst findITerm $pin]",
        "    set net [$block findNet $net_name]",
        "    if {$net eq \"NULL\"} {",
        "        set net [odb::dbNet_create $block $net_name]",
        "    }",
        "    set kept [$inst isDoNotTouch]",
        "    $inst setDoNotTouch 0",
        "    set old [$iterm getNet]",
        "    set old_kept [expr {$old ne \"NULL\" && [$old isDoNotTouch]}]",
        "    set net_kept [$net isDoNotTouch]",
        "    if {$old ne \"NULL\"} {",
        "        $old setDoNotTouch 0",
        "        $iterm disconnect",
        "        $old setDoNotTouch $old_kept",
        "    }",
        "    $net setDoNotTouch 0",
        "    $iterm connect $net",
        "    $net setDoNotTouch $net_kept",
        "    $inst setDoNotTouch $kept",
        "}",
        *[f"[$block findInst {{{design.def_inst[name]}}}] setDoNotTouch 0" for name in touchable],
        f"write_db {{{target_odb}}}",
        "puts \"odb_edits: [expr {[llength $edits] / 3}] pins moved\"",
    ]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def used_rows(design, pins, changes):
    """Used-spare list of the rightly wired spares, with a case's changes."""
    listed = {}
    for (instance, pin), net in pins.items():
        if instance.startswith("spare_"):
            listed[(instance, pin)] = net
    for key, net in changes.items():
        if net is None:
            listed.pop(key, None)
        else:
            listed[key] = net
    rows = [USED_HEADER]
    for (instance, pin), net in sorted(listed.items()):
        rows.append(f"{instance}\t{design.netlist.instances[instance][0]}\t{pin}\t{net}")
    return rows


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes spare wiring cases of ECO 2 from an ECO 1 final layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="ECO 1 final DEF")
    parser.add_argument("--netlist", required=True, help="ECO 1 final netlist (6_final.v)")
    parser.add_argument("--odb", required=True, help="ECO 1 final database")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--top", default="bonito")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), scan_chains.KIT_LIBERTY))
    parser.add_argument("--config-gate", default="u_config_gate", help="name part of the configuration clock gate")
    parser.add_argument("--only", action="append", help="write this case alone, repeatable")
    arguments = parser.parse_args()

    design = Design(arguments)
    wiring = choose(design, arguments.config_gate)
    table, right = cases(wiring, design)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "wiring.txt"), "w") as handle:
        for key, value in wiring.items():
            handle.write(f"{key}\t{value}\n")
        handle.write(f"lengths\tchain {wiring['chain']} of {wiring['length']} flops takes {wiring['flop']}\n")
    expected = []
    for case, (edits, changes, outcomes, touchable) in table.items():
        if arguments.only and case not in arguments.only:
            continue
        folder = os.path.join(arguments.out, case)
        os.makedirs(folder, exist_ok=True)
        pins = dict(right)
        pins.update(edits)
        # pins that the layout keeps as in ECO 1 need no edit
        pins = {key: net for key, net in pins.items() if design.pin_net.get(key) != net}
        write_def(design, arguments.def_file, os.path.join(folder, "6_final.def"), pins)
        write_netlist(design, arguments.netlist, os.path.join(folder, "6_final.v"), pins,
                      [wiring["register"], wiring["previous"], wiring["following"], wiring["mux"], wiring["flop"]])
        write_odb_edits(design, os.path.abspath(arguments.odb), os.path.abspath(os.path.join(folder, "6_final.odb")),
                        os.path.join(folder, "odb_edits.tcl"), pins, touchable)
        with open(os.path.join(folder, "used_spares.tsv"), "w") as handle:
            handle.write("\n".join(used_rows(design, right, changes)) + "\n")
        for check in CHECKS:
            expected.append(f"{case}\t{check}\t{outcomes[check][0]}\t{outcomes[check][1]}")
        print(f"eco2_wiring_cases: {case} -> {folder}")
    with open(os.path.join(arguments.out, "cases.tsv"), "w") as handle:
        handle.write("case\tcheck\toutcome\ttext\n" + "\n".join(expected) + "\n")
    print(f"eco2_wiring_cases: {wiring['flop']} and {wiring['mux']} between {wiring['previous']} and "
          f"{wiring['following']} on chain {wiring['chain']} ({wiring['length']} flops), clock {wiring['leaf']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
