#!/usr/bin/env python3
# ============================================================================
# reset_paths.py : register paths from one domain's reset into another
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
         "$sdff", "$sdffe", "$sdffce"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACRO = re.compile(r"^RM_IHPSG13_")


def fail(message):
    print(f"reset-paths: error: {message}")
    print("reset-paths: FAIL")
    sys.exit(1)


# ============================================================================
# Elaboration
# ============================================================================

def elaborate(arguments):
    for path in arguments.liberty + arguments.files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, "netlist.json")
    script = os.path.join(arguments.work, "elaborate.ys")
    log = os.path.join(arguments.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    commands = [f"read_liberty -lib {path}" for path in arguments.liberty]
    commands.append(f"read_slang --top {arguments.top} " + " ".join(arguments.files))
    commands += [f"hierarchy -top {arguments.top}", "proc", "flatten"]

    # Test inputs become nets tied to their functional value
    for name, value in arguments.constant:
        commands.append(f"select -assert-count 1 {arguments.top}/i:{name}")
        commands.append(f"delete -port {arguments.top}/{name}")
        commands.append(f"connect -set {name} 1'b{value}")

    # Logic goes to gates, so that each bit is traced alone. Registers stay
    # words, which keep the names that the reader gives them. The second
    # techmap maps the adder cells that the first one makes.
    commands += ["opt_expr", "opt_clean", "memory_map",
                 "techmap t:$*dff* %n", "techmap t:$*dff* %n", "opt_expr", "opt_clean",
                 f"write_json {netlist}"]
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True,
                                text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"yosys timed out after {arguments.timeout} s, see {log}")
    if result.returncode != 0:
        print((result.stdout + result.stderr).strip()[-2000:])
        fail(f"yosys exit status {result.returncode}, see {log}")
    with open(log) as handle:
        warnings = [line.strip() for line in handle
                    if line.startswith("Warning:") or re.search(r": warning: ", line)]
    if warnings:
        print("\n".join(warnings[:20]))
        fail(f"{len(warnings)} yosys warnings, see {log}")

    try:
        with open(netlist) as handle:
            return json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {netlist}: {error}")


# ============================================================================
# Netlist graph
# ============================================================================

class Netlist:
    def __init__(self, modules, top):
        if top not in modules:
            fail(f"top module {top} missing from the netlist")
        module = modules[top]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.cells = module["cells"]
        self.signals = {name for name, entry in module["netnames"].items() if not entry["hide_name"]}
        self.driver = {}
        self.readers = defaultdict(list)

        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in GATES or kind in FLOPS:
                directions = {pin: "output" if pin in ("Y", "Q") else "input"
                              for pin in cell["connections"]}
            elif kind in CLOCK_GATES or MACRO.match(kind):
                directions = cell.get("port_directions")
                if not directions:
                    fail(f"{kind} {name} has no port directions")
            else:
                fail(f"unknown cell type {kind} ({name})")

            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "input":
                        self.readers[bit].append(name)
                    elif bit in self.driver:
                        fail(f"net bit {bit} has two drivers")
                    else:
                        self.driver[bit] = name

    def of_type(self, test):
        return {name: cell for name, cell in self.cells.items() if test(cell["type"])}

    # Combinational cone forward from a set of bits
    def forward(self, bits):
        reached = set(bits)
        pending = list(bits)
        while pending:
            bit = pending.pop()
            for name in self.readers.get(bit, ()):
                cell = self.cells[name]
                if cell["type"] not in GATES:
                    continue
                for out in cell["connections"]["Y"]:
                    if not isinstance(out, str) and out not in reached:
                        reached.add(out)
                        pending.append(out)
        return reached

    # Clock port behind a clock pin, through buffers and clock gates
    def domain(self, bit, clocks, owner):
        while not isinstance(bit, str):
            for port in clocks:
                if bit in self.ports[port]:
                    return port
            if bit not in self.driver:
                break
            name = self.driver[bit]
            kind = self.cells[name]["type"]
            if kind in ("$_BUF_", "$_NOT_"):
                bit = self.cells[name]["connections"]["A"][0]
            elif kind in CLOCK_GATES:
                bit = self.cells[name]["connections"][CLOCK_GATES[kind][0]][0]
            else:
                fail(f"clock of {owner} passes through {kind} {name}")
        fail(f"clock of {owner} reaches no clock port")

    # Instance path and signal of a register. The reader names each register
    # after its signal, or after one field or element of it, so the name is
    # cut after the first part that is a signal. Registers that the memory
    # mapper makes carry the memory's name.
    def register(self, name):
        match = re.match(r"^\$driver\$(.*)$|^\$memory\\(.*)\$\d+$", name)
        if not match:
            return (name, "")
        parts = (match.group(1) or match.group(2)).split(".")
        for count in range(1, len(parts)):
            if re.sub(r"\[\d+\]$", "", ".".join(parts[:count])) in self.signals:
                break
        else:
            count = len(parts)
        return ("/".join(parts[:count - 1]) or "(top)", re.sub(r"\[\d+\]$", "", parts[count - 1]))


# ============================================================================
# Storage elements
# ============================================================================

# Every storage bit with its domain, the pins that set or clear it
# asynchronously, the pins that it samples and its outputs. The latch of a
# clock gate and the inputs of an SRAM macro are storage of their clock too,
# so a torn enable or write shows like a torn register.
def storage(netlist, clocks):
    elements = []
    for name, cell in netlist.of_type(lambda kind: kind in FLOPS).items():
        connections = cell["connections"]
        clock = netlist.domain(connections["CLK"][0], clocks, name)
        width = len(connections["Q"])
        label = netlist.register(name)

        # Pins as wide as the register act per bit, the others on every bit
        for index in range(width):
            pins = {pin: [bits[index]] if len(bits) == width else bits
                    for pin, bits in connections.items() if pin not in ("CLK", "Q")}
            elements.append({"domain": clock, "label": label,
                             "async": [bit for pin in ASYNC_PINS & pins.keys() for bit in pins[pin]],
                             "data": [bit for pin in pins.keys() - ASYNC_PINS for bit in pins[pin]],
                             "output": [connections["Q"][index]]})

    for name, cell in netlist.of_type(lambda kind: kind in CLOCK_GATES).items():
        clock_pin, gated_pin = CLOCK_GATES[cell["type"]]
        connections = cell["connections"]
        clock = netlist.domain(connections[clock_pin][0], clocks, name)
        elements.append({"domain": clock, "label": (name.replace(".", "/"), "(clock gate)"),
                         "async": [], "output": [],
                         "data": [bit for pin, bits in connections.items()
                                  if pin not in (clock_pin, gated_pin) for bit in bits]})

    for name, cell in netlist.of_type(MACRO.match).items():
        connections = cell["connections"]
        directions = cell["port_directions"]
        clock_pins = [pin for pin, bits in connections.items()
                      if pin.endswith("_CLK") and not isinstance(bits[0], str)]
        domains = {netlist.domain(connections[pin][0], clocks, name) for pin in clock_pins}
        if len(domains) != 1:
            fail(f"SRAM {name} is clocked from {len(domains)} clocks")
        elements.append({"domain": domains.pop(), "label": (name.replace(".", "/"), "(SRAM inputs)"),
                         "async": [],
                         "data": [bit for pin, bits in connections.items()
                                  if directions[pin] == "input" and pin not in clock_pins
                                  for bit in bits],
                         "output": [bit for pin, bits in connections.items()
                                    if directions[pin] == "output" for bit in bits]})
    return elements


# Elements that the reset clears asynchronously, directly or through the
# outputs of elements that it clears itself (reset synchronizer stages)
def cleared_by(netlist, elements, bits):
    cleared = set()
    reached = netlist.forward(bits)
    while True:
        added = [index for index, element in enumerate(elements)
                 if index not in cleared and any(bit in reached for bit in element["async"])]
        if not added:
            return cleared
        cleared.update(added)
        reached |= netlist.forward([bit for index in added for bit in elements[index]["output"]])


# Elements of a domain, outside the cleared set, that sample a bit reached
# from the given sources
def takers(netlist, elements, cleared, clock, sources):
    reached = netlist.forward([bit for index in sources for bit in elements[index]["output"]])
    return [index for index, element in enumerate(elements)
            if element["domain"] == clock and index not in cleared
            and any(bit in reached for bit in element["data"])]


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Registers that take data from registers "
                                     "that another domain's reset clears asynchronously")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK:RESET")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--work", default="build/reset_paths")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--waive", action="append", default=[], metavar="PATH/REGISTER=REASON")
    arguments = parser.parse_args()

    try:
        domains = dict(item.split(":") for item in arguments.domain)
        arguments.constant = list(dict(item.split("=") for item in arguments.constant).items())
    except ValueError:
        fail("give --domain CLOCK:RESET and --constant PORT=VALUE")
    if any(value not in ("0", "1") for _, value in arguments.constant):
        fail("a constant must be 0 or 1")
    waivers = dict(item.split("=", 1) for item in arguments.waive if "=" in item)
    if len(waivers) != len(arguments.waive) or not all(waivers.values()):
        fail("give --waive PATH/REGISTER=REASON, with a reason")
    used = set()

    netlist = Netlist(elaborate(arguments), arguments.top)
    for port in list(domains) + list(domains.values()):
        if port not in netlist.ports:
            fail(f"port {port} missing from {arguments.top}")
    elements = storage(netlist, list(domains))
    print(f"reset-paths: {arguments.top}, {len(elements)} storage bits")

    # Paths from the other clock's registers pass synchronizers or a FIFO
    # that is read only behind its synchronized pointer. They belong to the
    # clock-crossing check and are counted here but not judged.
    failed = False
    for reset in domains.values():
        cleared = cleared_by(netlist, elements, netlist.ports[reset])
        if not cleared:
            fail(f"{reset} clears no register")
        for clock, own_reset in domains.items():
            own = [index for index in cleared if elements[index]["domain"] == clock]
            other = [index for index in cleared if elements[index]["domain"] != clock]
            found = takers(netlist, elements, cleared, clock, own)
            crossing = set(takers(netlist, elements, cleared, clock, other)) - set(found)

            groups = defaultdict(int)
            for index in found:
                groups[elements[index]["label"]] += 1
            judged = own_reset != reset
            waived = 0
            if judged:
                for (path, register), bits in sorted(groups.items()):
                    waiver = next((pattern for pattern in waivers
                                   if fnmatch.fnmatchcase(f"{path}/{register}", pattern)), None)
                    reason = ""
                    if waiver:
                        used.add(waiver)
                        waived += bits
                        reason = f"  waived: {waivers[waiver]}"
                    print(f"  {reset} -> {clock:<8} {path:<48} {register:<24} {bits:>4}{reason}")
            found = found[:len(found) - waived]
            note = "" if judged else ", own reset, not judged"
            note += f", {waived} more waived" if waived else ""
            print(f"reset-paths: {reset} -> {clock}: {len(found)} registers{note}")
            if crossing:
                print(f"reset-paths: {reset} -> {clock}: {len(crossing)} more from the other clock, "
                      f"not judged")
            failed |= judged and len(found) > 0

    for pattern in sorted(set(waivers) - used):
        print(f"reset-paths: waiver {pattern} matches no register")
        failed = True

    print(f"reset-paths: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
