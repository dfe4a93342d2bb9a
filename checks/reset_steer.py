#!/usr/bin/env python3
import argparse
import re
import json
import os
import subprocess
import sys
import time
from collections import defaultdict

# Registers that carry a register-port access across to the core clock. They must be kept through a
# cfg reset, because the core may still perform the access with them after the cfg side has reset.
HELD_FIELDS = [
    "u_cfg_regs.req_adr",
    "u_cfg_regs.req_we",
    "u_cfg_regs.req_sel",
    "u_cfg_regs.req_wdat",
]

# Steered registers and macro pins that a mixed update cannot harm, each with its reason. An entry
# that matches nothing fails the check, so that none outlives its cause.
ACCEPTED = [
    ("u_pipe_rst.rst", "u_cmd_intake.fetch_cmd",
     "loaded with the next command's queue index in every cycle of the reset and read only after it"),
    ("u_core_rst.rst", "u_cmd_intake.fetch_cmd",
     "loaded in every cycle of the reset and read only after it"),
    ("u_pipe_rst.rst", "u_rob.g_bank[*].u_ram.u_macro",
     "a ROB row is read only once its written flag, which the same reset clears, is set again"),
    ("u_memfifo_rst.rst", "u_rsp_fifo.g_ram[*].u_ram.u_macro",
     "a response FIFO row is read only behind the write pointer, which the same reset clears"),
    ("u_memfifo_rst.rst", "u_req_fifo.u_ram.u_macro",
     "the read data is used only behind read_pending, which the same reset clears"),
]

ZERO, ONE, UNKNOWN = 0, 1, 2
CONSTANT_BITS = {"0": ZERO, "1": ONE, "x": UNKNOWN, "z": UNKNOWN}
YOSYS_TIMEOUT = 900


def fail(text):
    print(f"FAIL: {text}")
    print("RESET STEER FAIL")
    sys.exit(1)


# NETLIST
# Arrays are kept as registers rather than memories, so each has a name and its own next state.
# Only the combinational logic is mapped to gates; the registers stay whole and keep their names.
def write_netlist(top, files, macros, work):
    netlist = os.path.join(work, "netlist.json")
    log = os.path.join(work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    for path in files + macros:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    registers = "t:$dff t:$adff t:$aldff t:$dffsr t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$ff"
    script = "; ".join([
        f"read_verilog -lib {' '.join(macros)}" if macros else "",
        f"read_slang -j 2 --no-implicit-memories --top {top} {' '.join(files)}",
        f"hierarchy -check -top {top}",
        "dffunmap",
        f"select -set registers {registers}",
        "techmap @registers %n",
        "opt_clean",
        "setattr -unset src",
        f"write_json {netlist}",
    ]).lstrip("; ")
    env = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], env=env,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"netlist not written within {YOSYS_TIMEOUT} s (see {log})")
    if result.returncode != 0:
        sys.stderr.write(result.stderr[-3000:])
        fail(f"netlist not written, exit {result.returncode} (see {log})")
    return netlist


def read_netlist(path, top):
    try:
        with open(path) as text:
            design = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"netlist {path} not read: {error}")
    if top not in design.get("modules", {}):
        fail(f"top {top} not in the netlist")
    return design["modules"][top]


# GATES AND REGISTERS
def gate_value(kind, a, b, s):
    if kind == "BUF":
        return a
    if kind == "NOT":
        return UNKNOWN if a == UNKNOWN else 1 - a
    if kind == "AND":
        if a == ZERO or b == ZERO:
            return ZERO
        return ONE if a == ONE and b == ONE else UNKNOWN
    if kind == "OR":
        if a == ONE or b == ONE:
            return ONE
        return ZERO if a == ZERO and b == ZERO else UNKNOWN
    if kind == "XOR":
        return UNKNOWN if UNKNOWN in (a, b) else a ^ b
    if kind == "MUX":
        if s == ZERO:
            return a
        if s == ONE:
            return b
        return a if a == b else UNKNOWN
    inverted = gate_value(kind[1:], a, b, s)
    return UNKNOWN if inverted == UNKNOWN else 1 - inverted


GATE_KINDS = {
    "$_BUF_": "BUF", "$_NOT_": "NOT", "$_AND_": "AND", "$_OR_": "OR", "$_XOR_": "XOR",
    "$_MUX_": "MUX", "$_NAND_": "NAND", "$_NOR_": "NOR", "$_XNOR_": "NXOR", "$_NMUX_": "NMUX",
}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.unknown_bit = 2 + max(self.all_bits(), default=1)
        self.names = self.bit_names()
        self.gates = []
        self.registers = {}
        self.macros = {}
        self.fanout = defaultdict(list)
        for name, cell in module["cells"].items():
            self.add_cell(name, cell)
        self.order = self.gate_order()
        self.baseline = self.evaluate(bytearray([UNKNOWN]) * (self.unknown_bit + 1), range(len(self.gates)))

    def all_bits(self):
        for cell in self.module["cells"].values():
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int):
                        yield bit
        for port in self.module["ports"].values():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    yield bit

    def bit(self, value):
        if isinstance(value, int):
            return value
        if value not in CONSTANT_BITS:
            fail(f"unparsed bit {value!r} in the netlist")
        return {ZERO: 0, ONE: 1, UNKNOWN: self.unknown_bit}[CONSTANT_BITS[value]]

    def bits(self, cell, pin):
        if pin not in cell["connections"]:
            fail(f"cell of type {cell['type']} has no pin {pin}")
        return [self.bit(value) for value in cell["connections"][pin]]

    # Top-level ports first, then the shallowest hierarchical name.
    def bit_names(self):
        names = {}
        ports = set(self.module["ports"])
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                position = offset + (width - 1 - index if net.get("upto") else index)
                label = name if width == 1 else f"{name}[{position}]"
                rank = (name not in ports, name.count("."), len(name), name)
                if bit not in names or rank < names[bit][0]:
                    names[bit] = (rank, label)
        return {bit: label for bit, (rank, label) in names.items()}

    def bit_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def add_cell(self, name, cell):
        kind = cell["type"]
        if kind in GATE_KINDS:
            inputs = [self.bits(cell, pin)[0] if pin in cell["connections"] else 0 for pin in "ABS"]
            index = len(self.gates)
            self.gates.append((GATE_KINDS[kind], self.bits(cell, "Y")[0], *inputs))
            for pin, bit in zip("ABS", inputs):
                if pin in cell["connections"]:
                    self.fanout[bit].append(("gate", index, pin))
        elif kind in ("$dff", "$adff", "$aldff", "$dffsr"):
            self.add_register(name, cell)
        elif not kind.startswith("$"):
            directions = cell.get("port_directions")
            if not directions:
                fail(f"macro {name} ({kind}) has no port directions")
            self.macros[name] = cell
            for pin, direction in directions.items():
                if direction == "input":
                    for bit in self.bits(cell, pin):
                        self.fanout[bit].append(("macro", name, pin))
        else:
            fail(f"cell {name} of type {kind} is not handled")

    # The next state is the D input alone, because enables and synchronous resets were unmapped into
    # multiplexers ahead of it.
    def add_register(self, name, cell):
        kind = cell["type"]
        parameters = {key: int(value, 2) if set(value) <= {"0", "1"} else value
                      for key, value in cell["parameters"].items()}
        width = parameters["WIDTH"]
        q = self.bits(cell, "Q")
        d = self.bits(cell, "D")
        clock = self.bits(cell, "CLK")[0]
        asynchronous = {}
        asserted = None
        if kind == "$adff":
            asynchronous = {"ARST": self.bits(cell, "ARST")}
            value = parameters["ARST_VALUE"]
            asserted = [(value >> index) & 1 for index in range(width)]
        elif kind == "$aldff":
            asynchronous = {"ALOAD": self.bits(cell, "ALOAD"), "AD": self.bits(cell, "AD")}
            asserted = [{0: ZERO, 1: ONE}.get(bit, UNKNOWN) for bit in asynchronous["AD"]]
        elif kind == "$dffsr":
            asynchronous = {"SET": self.bits(cell, "SET"), "CLR": self.bits(cell, "CLR")}
            set_idle = 1 - ((parameters["SET_POLARITY"]) & 1)
            clear_idle = 1 - ((parameters["CLR_POLARITY"]) & 1)
            asserted = []
            for set_bit, clear_bit in zip(asynchronous["SET"], asynchronous["CLR"]):
                if set_bit == set_idle:
                    asserted.append(ZERO)
                elif clear_bit == clear_idle:
                    asserted.append(ONE)
                else:
                    asserted.append(UNKNOWN)
        label = name[len("$driver$"):] if name.startswith("$driver$") else None
        if label is None:
            label = self.bit_name(q[0]).split("[")[0]
        self.registers[name] = {"label": label, "q": q, "d": d, "clock": clock, "asserted": asserted}
        for index, bit in enumerate(q):
            self.names[bit] = label if width == 1 else f"{label}[{index}]"
        for index, bit in enumerate(d):
            self.fanout[bit].append(("register", name, index))
        self.fanout[clock].append(("clock", name, 0))
        for pin, bits in asynchronous.items():
            for bit in bits:
                self.fanout[bit].append(("asynchronous", name, pin))

    def gate_order(self):
        self.driver = {gate[1]: index for index, gate in enumerate(self.gates)}
        waiting = [0] * len(self.gates)
        for index, gate in enumerate(self.gates):
            waiting[index] = sum(1 for bit in gate[2:] if bit in self.driver)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = [0] * len(self.gates)
        position = 0
        while ready:
            index = ready.pop()
            order[index] = position
            position += 1
            for kind, reader, pin in self.fanout[self.gates[index][1]]:
                if kind == "gate":
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if position != len(self.gates):
            fail(f"combinational loop through {len(self.gates) - position} gates")
        return order

    def evaluate(self, values, gates):
        values[0], values[1], values[self.unknown_bit] = ZERO, ONE, UNKNOWN
        for index in sorted(gates, key=self.order.__getitem__):
            kind, output, a, b, s = self.gates[index]
            values[output] = gate_value(kind, values[a], values[b], values[s])
        return values

    # Forward through gates only, so the cone ends at register, clock, asynchronous and macro pins.
    def cone(self, start_bits):
        gates = set()
        pins = []
        stack = list(start_bits)
        seen = set(stack)
        while stack:
            bit = stack.pop()
            for kind, reader, pin in self.fanout[bit]:
                if kind == "gate":
                    if reader not in gates:
                        gates.add(reader)
                        output = self.gates[reader][1]
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
                else:
                    pins.append((kind, reader, pin))
        return gates, pins

    def with_forced(self, forced, gates):
        values = bytearray(self.baseline)
        for bit, value in forced.items():
            values[bit] = value
        return self.evaluate(values, gates)


# RESET NETS
# Every output of a register with an asynchronous pin, and every raw reset port.
def reset_sources(netlist, design):
    sources = []
    for name, register in sorted(netlist.registers.items(), key=lambda item: item[1]["label"]):
        if register["asserted"] is None:
            continue
        for index, (bit, value) in enumerate(zip(register["q"], register["asserted"])):
            if value == UNKNOWN:
                fail(f"asserted value of {register['label']} is not a constant")
            label = register["label"] if len(register["q"]) == 1 else f"{register['label']}[{index}]"
            sources.append({"label": label, "bit": bit, "value": value,
                            "clock": netlist.bit_name(register["clock"])})
    resets = [design["reset"]] + design.get("more_resets", [])
    for reset in resets:
        port = netlist.module["ports"].get(reset["port"])
        if port is None or len(port["bits"]) != 1:
            fail(f"reset port {reset['port']} not in the netlist")
        value = ZERO if reset.get("active", "low") == "low" else ONE
        sources.append({"label": reset["port"], "bit": port["bits"][0], "value": value, "clock": "-"})
    return sources


# STEERED REGISTERS
# A register bit is listed when its next state reads the reset through gates and is not a constant
# with the reset asserted and every other input unknown. Unknowns propagate pessimistically, so a
# bit that only cancels the reset by reconvergence is listed too. A macro input is listed whatever
# its value, because no reset clears the macro's rows or read register.
def steered(netlist, source):
    gates, pins = netlist.cone([source["bit"]])
    values = netlist.with_forced({source["bit"]: source["value"]}, gates)
    bits = defaultdict(set)
    macro_pins = set()
    for kind, reader, pin in pins:
        if kind == "register":
            register = netlist.registers[reader]
            if values[register["d"][pin]] == UNKNOWN:
                bits[reader].add(pin)
        elif kind == "clock":
            bits[reader].update(range(len(netlist.registers[reader]["d"])))
        elif kind == "macro":
            macro_pins.add((reader, pin))
    return bits, macro_pins


# HELD FIELDS
# A field has a reset term when some single input of its next-state logic, at a constant, makes that
# next state a constant. The inputs are register outputs, ports and macro outputs.
def reset_terms(netlist, register):
    leaves = set()
    stack = list(register["d"])
    seen = set(stack)
    while stack:
        bit = stack.pop()
        if bit in netlist.driver:
            for source in netlist.gates[netlist.driver[bit]][2:]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        elif bit not in (0, 1, netlist.unknown_bit):
            leaves.add(bit)
    terms = []
    for leaf in sorted(leaves, key=netlist.bit_name):
        gates, _ = netlist.cone([leaf])
        for value in (ZERO, ONE):
            values = netlist.with_forced({leaf: value}, gates)
            cleared = [index for index, bit in enumerate(register["d"])
                       if values[bit] != UNKNOWN and netlist.baseline[bit] == UNKNOWN]
            if cleared:
                terms.append((netlist.bit_name(leaf), value, len(cleared), len(register["d"])))
    return terms


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="read this netlist instead of writing one")
    arguments = parser.parse_args()

    start = time.monotonic()
    with open(arguments.design) as text:
        design = json.load(text)
    top = design["top"]
    os.makedirs(arguments.work, exist_ok=True)
    path = arguments.netlist or write_netlist(top, arguments.files or design["files"], arguments.macros,
                                              arguments.work)
    netlist = Netlist(read_netlist(path, top))
    if not netlist.registers:
        fail("no registers in the netlist")
    print(f"netlist: {len(netlist.registers)} registers, {len(netlist.gates)} gates, "
          f"{len(netlist.macros)} macros")

    # steered registers and macro pins
    sources = reset_sources(netlist, design)
    print(f"\nreset nets asserted asynchronously: {len(sources)}")
    print(f"  {'net':<24} {'clock':<12} asserted")
    for source in sources:
        print(f"  {source['label']:<24} {source['clock']:<12} {source['value']}")

    rows = []
    macro_rows = []
    for source in sources:
        bits, macro_pins = steered(netlist, source)
        for name, indices in bits.items():
            register = netlist.registers[name]
            rows.append((source["label"], register["label"], netlist.bit_name(register["clock"]),
                         len(indices), len(register["d"])))
        for macro, pin in sorted(macro_pins):
            macro_rows.append((source["label"], macro, pin))

    # accepted entries; * is the only wildcard
    def matches(name, pattern):
        return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None

    used = set()
    kept_rows = []
    kept_macros = []
    accepted_lines = []
    for row in rows:
        match = [k for k, (reset, name, _) in enumerate(ACCEPTED) if reset == row[0] and matches(row[1], name)]
        if match:
            used.update(match)
            accepted_lines.append(f"  {row[0]:<24} {row[1]:<44} {ACCEPTED[match[0]][2]}")
        else:
            kept_rows.append(row)
    for row in macro_rows:
        match = [k for k, (reset, name, _) in enumerate(ACCEPTED) if reset == row[0] and matches(row[1], name)]
        if match:
            used.update(match)
            accepted_lines.append(f"  {row[0]:<24} {row[1] + ' ' + row[2]:<44} {ACCEPTED[match[0]][2]}")
        else:
            kept_macros.append(row)
    print("\naccepted, with their reasons")
    for line in accepted_lines:
        print(line)
    stale = [entry for k, entry in enumerate(ACCEPTED) if k not in used]
    for reset, name, _ in stale:
        print(f"  FAIL: accepted entry {reset} {name} matches nothing")
    rows = kept_rows
    macro_rows = kept_macros

    print("\nregisters whose next state reads an asynchronously asserted reset that does not clear them")
    print(f"  {'reset':<24} {'register':<44} {'clock':<12} bits")
    for reset, label, clock, count, width in sorted(rows):
        print(f"  {reset:<24} {label:<44} {clock:<12} {count}/{width}")
    if not rows:
        print("  none")

    print("\nmacro inputs that read an asynchronously asserted reset")
    print(f"  {'reset':<24} {'macro':<44} pin")
    for reset, macro, pin in macro_rows:
        print(f"  {reset:<24} {macro:<44} {pin}")
    if not macro_rows:
        print("  none")

    # held fields
    by_label = defaultdict(list)
    for register in netlist.registers.values():
        by_label[register["label"]].append(register)
    print("\nheld fields with a reset term")
    held_failures = 0
    for field in HELD_FIELDS:
        if field not in by_label:
            fail(f"held field {field} not in the netlist")
        terms = []
        for register in by_label[field]:
            terms += reset_terms(netlist, register)
        if terms:
            held_failures += 1
            text = ", ".join(f"{leaf}={value} ({count}/{width} bits)" for leaf, value, count, width in terms)
            print(f"  {field:<24} cleared by {text}")
        else:
            print(f"  {field:<24} held")

    registers = {row[1] for row in rows}
    register_bits = sum(row[3] for row in rows)
    print(f"\nsummary: {len(registers)} registers ({register_bits} bits over {len(rows)} reset pairs) and "
          f"{len(macro_rows)} macro pins steered, {held_failures} of {len(HELD_FIELDS)} held fields "
          f"with a reset term, {time.monotonic() - start:.0f} s")
    if rows or macro_rows or held_failures or stale:
        print("RESET STEER FAIL")
        sys.exit(1)
    print("RESET STEER PASS")


if __name__ == "__main__":
    main()
