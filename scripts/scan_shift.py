#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced from a gate netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.drivers = {}
        self.inputs = set()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        if tokens.count("module") != 1 or tokens[-1] != "endmodule":
            raise SyntaxError("not one whole module")
        position = 0
        while position < len(tokens):
            position = self.statement(tokens, position)
        for inst, pins in self.pins.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or "DOUT" in pin:
                    for net in nets:
                        self.drivers.setdefault(net, []).append((inst, pin))

    # One statement up to its semicolon
    def statement(self, tokens, position):
        if tokens[position] == "endmodule":
            return position + 1
        end = tokens.index(";", position)
        words = tokens[position:end]
        head = words[0]
        if head in ("module", "wire"):
            return end + 1
        if head in ("input", "output", "inout"):
            if head == "input":
                self.inputs.update(self.declared(words[1:]))
            return end + 1
        if head == "assign":
            equal = words.index("=")
            self.aliases[net_name(words[1:equal])] = net_name(words[equal + 1:])
            return end + 1
        if len(words) < 3 or words[2] != "(":
            raise SyntaxError(f"unparsed statement: {' '.join(words[:8])}")
        cell, inst = words[0], words[1]
        self.cells[inst] = cell
        self.pins[inst] = connections(words[3:-1])
        return end + 1

    @staticmethod
    def declared(words):
        if words[0] == "[":
            high, low = int(words[1]), int(words[3])
            return [f"{name}[{bit}]" for name in words[5:] if name != ","
                    for bit in range(min(high, low), max(high, low) + 1)]
        return [name for name in words if name != ","]

    # Walk back from scan_out[index] to scan_in[index]
    def trace(self, index):
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{index}]":
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net in self.inputs:
                return None, f"reaches input {net}", flops
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                where = f"the SCD of {flops[-1]}" if flops else f"scan_out[{index}]"
                return None, f"net {net} to {where} has {len(drivers)} drivers", flops
            inst, pin = drivers[0]
            cell = self.cells[inst]
            if cell.startswith("sg13g2_sdfrbp") and pin in ("Q", "Q_N"):
                if inst in seen:
                    return None, f"loop at {inst}", flops
                seen.add(inst)
                flops.append(inst)
                inversions += pin == "Q_N"
                input_pin = "SCD"
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                input_pin = "A"
            elif cell.startswith("sg13g2_inv"):
                inversions += 1
                input_pin = "A"
            else:
                return None, f"net {net} is driven by {cell} {inst}", flops
            nets = self.pins[inst].get(input_pin, [])
            if len(nets) != 1:
                return None, f"{inst} has no {input_pin} connection", flops
            net = nets[0]
        flops.reverse()
        return inversions % 2, "", flops

    # Scan flops whose output meets scan_mode in a gate, which are the last
    # stages of the reset synchronizers that scan_mode bypasses
    def reset_flops(self):
        mode_nets = {"scan_mode"}
        grown = True
        while grown:
            grown = False
            for alias, source in self.aliases.items():
                if source in mode_nets and alias not in mode_nets:
                    mode_nets.add(alias)
                    grown = True
            for inst, cell in self.cells.items():
                if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                    source = self.pins[inst].get("A", [None])[0]
                    for pin in ("X", "Y"):
                        for net in self.pins[inst].get(pin, []):
                            if source in mode_nets and net not in mode_nets:
                                mode_nets.add(net)
                                grown = True
        found = set()
        for inst, cell in self.cells.items():
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell) or cell.startswith("sg13g2_sdfrbp"):
                continue
            inputs = {pin: nets for pin, nets in self.pins[inst].items() if pin not in OUTPUT_PINS}
            if not any(net in mode_nets for nets in inputs.values() for net in nets):
                continue
            for nets in inputs.values():
                for net in nets:
                    if net not in mode_nets:
                        flop = self.source_flop(net)
                        if flop:
                            found.add(flop)
        return found

    def gates(self):
        return [inst for inst, cell in self.cells.items() if cell.startswith("sg13g2_slgcp")]

    # Flops clocked through a clock gate, and the flops in the cones of the
    # gates' enables
    def gate_domains(self):
        loads = {}
        for inst, pins in self.pins.items():
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS and "DOUT" not in pin:
                    for net in nets:
                        loads.setdefault(net, []).append((inst, pin))
        for alias, source in self.aliases.items():
            loads.setdefault(source, []).append((alias, "alias"))
        gated = set()
        cones = set()
        for gate in self.gates():
            pending = list(self.pins[gate].get("GCLK", []))
            seen = set(pending)
            while pending:
                net = pending.pop()
                for inst, pin in loads.get(net, []):
                    if pin == "alias":
                        following = [inst]
                    elif self.cells[inst].startswith("sg13g2_sdfrbp") and pin == "CLK":
                        gated.add(inst)
                        continue
                    elif re.match(r"sg13g2_(buf|inv|dlygate)", self.cells[inst]):
                        following = self.pins[inst].get("X", []) + self.pins[inst].get("Y", [])
                    else:
                        continue
                    for after in following:
                        if after not in seen:
                            seen.add(after)
                            pending.append(after)
            pending = list(self.pins[gate].get("GATE", []))
            seen = set(pending)
            while pending:
                net = pending.pop()
                if net in self.aliases:
                    source = self.aliases[net]
                    if source not in seen:
                        seen.add(source)
                        pending.append(source)
                    continue
                for inst, pin in self.drivers.get(net, []):
                    if self.cells[inst].startswith("sg13g2_sdfrbp"):
                        cones.add(inst)
                        continue
                    for input_pin, nets in self.pins[inst].items():
                        if input_pin in OUTPUT_PINS or "DOUT" in input_pin:
                            continue
                        for source in nets:
                            if source not in seen:
                                seen.add(source)
                                pending.append(source)
        return gated, cones

    # Scan flop behind a net, through aliases and buffers
    def source_flop(self, net):
        for _ in range(64):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            cell = self.cells[inst]
            if cell.startswith("sg13g2_sdfrbp") and pin == "Q":
                return inst
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                return None
            net = self.pins[inst].get("A", [None])[0]
        return None


def net_name(words):
    return "".join(words)


# Pin list: .PIN(net), .PIN({net, net}) or .PIN()
def connections(words):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] == ",":
            position += 1
        if words[position] != "." or words[position + 2] != "(":
            raise SyntaxError(f"unparsed pin list near {' '.join(words[position:position + 6])}")
        pin = words[position + 1]
        depth = 0
        close = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[close], 0)
            if depth == 0:
                break
            close += 1
        inner = [word for word in words[position + 3:close] if word not in "{}"]
        nets = []
        current = []
        for word in inner + [","]:
            if word == ",":
                if current:
                    nets.append(net_name(current))
                current = []
            else:
                current.append(word)
        pins[pin] = nets
        position = close + 1
        if position < len(words) and words[position] != ",":
            raise SyntaxError(f"no comma after pin {pin}")
    return pins


# ============================================================================
# Commands
# ============================================================================

def trace_command(arguments):
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, SyntaxError, ValueError, IndexError) as error:
        print(f"FAIL  netlist        {arguments.netlist}: {error}")
        return 1
    status = 0
    in_chains = set()
    chains = {}
    resets = netlist.reset_flops()
    if not resets:
        print("FAIL  resets         no scan flop drives a reset beside scan_mode")
        status = 1
    with open(arguments.plusargs, "w") as plusargs, open(arguments.order, "w") as order:
        for index in range(CHAINS):
            inverted, problem, flops = netlist.trace(index)
            if inverted is None:
                print(f"FAIL  chain {index}        no path from scan_in[{index}]: {problem}")
                status = 1
                continue
            print(f"trace chain {index}: {len(flops)} flops{', inverted' if inverted else ''}")
            plusargs.write(f"+length{index}={len(flops)} +inverted{index}={inverted}\n")
            synchronizers = [str(position) for position, flop in enumerate(flops) if flop in resets]
            if synchronizers:
                print(f"trace chain {index}: reset synchronizers at {' '.join(synchronizers)}")
            chains[index] = (inverted, flops)
            for position, flop in enumerate(flops):
                order.write(f"{index} {position} {flop}\n")
            in_chains.update(flops)
    scan_flops = {inst for inst, cell in netlist.cells.items() if cell.startswith("sg13g2_sdfrbp")}
    outside = sorted(scan_flops - in_chains)
    print(f"trace: {len(scan_flops)} scan flops, {len(in_chains)} in chains")
    if outside and status == 0:
        print(f"FAIL  chains         {len(outside)} scan flops outside every chain, first {outside[0]}")
        status = 1
    if not scan_flops:
        print("FAIL  chains         no scan flops in the netlist")
        status = 1
    if arguments.capture and capture_file(netlist, chains, arguments.capture) != 0:
        status = 1
    return status


# Load and check bits for one capture cycle with scan_en low: the flops that
# feed a clock gate's enable are loaded with 0, the flops behind the gates
# with 1, and those must keep their 1. One line per chain position, in
# order, holding the chain, the position, the load bit and the check bit.
def capture_file(netlist, chains, path):
    gated, cones = netlist.gate_domains()
    if not gated:
        print("FAIL  capture        no flop behind a clock gate")
        return 1
    checked = 0
    with open(path, "w") as target:
        for index, (inverted, flops) in sorted(chains.items()):
            for position, flop in enumerate(flops):
                check = int(flop in gated and flop not in cones and not inverted)
                checked += check
                target.write(f"{index} {position} {check} {check}\n")
    print(f"trace: {len(gated)} flops behind {len(netlist.gates())} clock gates, "
          f"{len(cones)} in their enables, {checked} checked in capture")
    return 0 if checked else 1


# The SCD of one flop in the middle of a chain is moved to a net of its own,
# and a flop in the middle of another chain gets its SCE tied low, so one
# fault is found by the trace and one only by the simulation.
#
# Two other faults swap the test inputs: every clock gate's test enable taken
# from scan_mode, or every user of scan_mode fed from scan_en.
def break_command(arguments):
    chains = {}
    for line in open(arguments.order):
        index, position, flop = line.split(maxsplit=2)
        chains.setdefault(int(index), []).append(flop.strip())
    netlist = Netlist(arguments.netlist)
    edits = {}
    actions = {}
    if arguments.open_chain is not None:
        flop = chains[arguments.open_chain][len(chains[arguments.open_chain]) // 2]
        edits[flop] = (r"\.SCD\([^()]*\)", ".SCD(scan_open_net)")
        actions[flop] = "SCD opened"
    if arguments.tied_chain is not None:
        flop = chains[arguments.tied_chain][len(chains[arguments.tied_chain]) // 2]
        edits[flop] = (r"\.SCE\([^()]*\)", ".SCE(1'b0)")
        actions[flop] = "SCE tied low"
    if arguments.gates_on_mode:
        for gate in netlist.gates():
            edits[gate] = (r"\.SCE\([^()]*\)", ".SCE(scan_mode)")
            actions[gate] = "test enable on scan_mode"
    if arguments.mode_on_enable:
        for inst, pins in netlist.pins.items():
            if any("scan_mode" in nets for pin, nets in pins.items() if pin not in OUTPUT_PINS):
                edits[inst] = (r"\(scan_mode\)", "(scan_en)")
                actions[inst] = "scan_mode input on scan_en"
    if not edits:
        print("break: no fault asked for")
        return 1
    done = set()
    with open(arguments.netlist) as source, open(arguments.out, "w") as target:
        current = None
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0].startswith("sg13g2_") and words[1].rstrip() in edits:
                current = words[1].rstrip()
            if current in edits:
                pattern, replacement = edits[current]
                line, count = re.subn(pattern, replacement, line)
                if count:
                    done.add(current)
            if line.rstrip().endswith(";"):
                current = None
            target.write(line)
    for inst in edits:
        print(f"break: {inst} {actions[inst]}" if inst in done else f"break: {inst} not found")
    return 0 if done == set(edits) else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--plusargs", required=True)
    trace.add_argument("--order", required=True)
    trace.add_argument("--capture")
    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("--order", required=True)
    broken.add_argument("--open-chain", type=int)
    broken.add_argument("--tied-chain", type=int)
    broken.add_argument("--gates-on-mode", action="store_true")
    broken.add_argument("--mode-on-enable", action="store_true")
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    return break_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
