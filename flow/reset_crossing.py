#!/usr/bin/env python3
# ============================================================================
# reset_crossing.py  reset assertions read by registers of another reset
# ============================================================================
"""Usage:
    reset_crossing.py [--top MODULE] [--json FILE] [--report FILE] SOURCE.v ...
    reset_crossing.py --netlist FILE.json [--top MODULE] [--report FILE]
    reset_crossing.py --self-test

Sources are elaborated and flattened by Yosys without technology mapping.
Exit 0 when every register that reads a register across its reset assertion
is cleared by the same assertion, 1 with the list of those that are not, and
2 when the netlist cannot be made or read or holds a cell it does not know.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ELABORATE = """
read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog {sources}
hierarchy -check -top {top}
proc
setattr -mod -unset keep_hierarchy
setattr -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
memory_collect
hierarchy -top {top} -purge_lib
write_json {json}
"""

# ---- cell kinds ----------------------------------------------------------------

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr",
    "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$tribuf", "$lut", "$sop",
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
MONOTONE = {"$pos", "$buf", "$and", "$or", "$logic_and", "$logic_or", "$reduce_and",
            "$reduce_or", "$reduce_bool", "$mux", "$bwmux", "$pmux"}
INVERTING = {"$not", "$logic_not"}

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$aldff", "$aldffe"}
RESET_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD", "RST"}
CLOCK_PINS = {"CLK", "WR_CLK", "SCLK", "ECLK", "DQSW", "DQSW270", "DQSR90", "DDRDEL"}

# ECP5 gearing and DQS cells are registers on their system clock with an
# active-high asynchronous reset. The clock cells, pads, PLLs and delay lines
# are no registers, so their outputs count as asynchronous sources and their
# inputs are not judged.
HARD_REGISTERS = {
    "IDDRX2F": "SCLK", "IDDRX2DQA": "SCLK", "ODDRX2F": "SCLK",
    "ODDRX2DQA": "SCLK", "ODDRX2DQSB": "SCLK", "TSHX2DQA": "SCLK",
    "DQSBUFM": "SCLK", "DDRDLLA": "CLK",
}
HARD_OTHERS = {"EHXPLLL", "DCCA", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF",
               "DELAYF", "BB"}

# ---- synchronizers of listed crossings ---------------------------------------------
# First stage of a two-stage synchronizer of one bit, by name: bit 0 of a
# register named name_sync or name_pipe. A reset moves every bit of a Gray
# pointer or counter at once, so the name_meta stages of those are no
# synchronizer for it, and their readers must be cleared with them.
SYNCHRONIZER_NAME = re.compile(r"(^|\.)(\w+_)?(sync|pipe)$")

# A reset of another domain reaches a register through such a synchronizer
# (reset_bridge), so it asserts there at an edge of the register's own clock,
# two edges after it asserts in its own domain. A load cleared that way counts
# as cleared by the same assertion: the clock and reset plan (section 4)
# bounds the routed skew so that the load is cleared before a value taken
# across the jump of a Gray pointer can leave it. A register cleared only
# through such a synchronizer asserts after everything that clears its input,
# so its loads cleared by that input are already in reset.


class Undecided(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else 0
    return value


def bit_string(cell, name, index):
    """Bit index of a parameter given as a binary string, or 'x'."""
    value = cell.get("parameters", {}).get(name, "")
    if not isinstance(value, str) or index >= len(value):
        return "x"
    return value[len(value) - 1 - index]


class Register:
    def __init__(self, name, cell, kind, clock):
        self.name = name
        self.cell = cell
        self.kind = kind
        self.clock = clock
        self.outputs = []          # output bits
        self.controls = {}         # output bit -> [(control bit, active, value)]
        self.data = {}             # output bit -> D bit
        self.widths = {}           # output bit -> (wire name, index)
        self.sources = frozenset()


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module.get("ports", {}).items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.ports[bit] = name
        self.short = {}
        self.aliases = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                entry = (name, index, len(net["bits"]))
                short = (hidden, name.count("."), len(name))
                if bit not in self.short or short < self.short[bit][0]:
                    self.short[bit] = (short, entry)
                if not hidden:
                    self.aliases[bit].append(entry)
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise Undecided("cell %s (%s) has no direction for port %s"
                                    % (name, cell["type"], port))
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))
        self.registers = {}
        self.build_registers()
        self.memo = {}
        self.load_memo = {}
        self.bridged = {}

    # ---- names ----------------------------------------------------------------

    def net(self, bit):
        if bit not in self.short:
            return "bit %s" % bit
        name, index, width = self.short[bit][1]
        return name if width == 1 else "%s[%d]" % (name, index)

    def wire(self, bit, cell, width):
        """Name and index of a register output, preferring a wire of the
        register's width in the scope of its cell, where it is declared."""
        scope = re.sub(r"\$[^.]*$", "", cell.replace("$flatten", "").replace("\\", ""))
        names = self.aliases.get(bit)
        if not names:
            return ("bit %s" % bit, 0)
        own = [n for n in names if n[0][:len(scope)] == scope and "." not in n[0][len(scope):]]
        name, index, _ = min(own or names,
                             key=lambda n: (-n[0].count("."), n[2] != width, len(n[0])))
        return (name, index)

    def clock_name(self, bit):
        return self.net(bit) if isinstance(bit, int) else "no clock"

    def source_name(self, source):
        if source[0] == "sync":
            return "%s (%s)" % (source[2], self.clock_name(source[1]))
        return source[1]

    # ---- registers ----------------------------------------------------------------

    def build_registers(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            ports = cell["connections"]
            if kind in COMBINATIONAL:
                continue
            if kind in FLIP_FLOPS:
                clock = ports["CLK"][0]
                register = Register(None, name, kind, clock)
                for index, bit in enumerate(ports["Q"]):
                    if not isinstance(bit, int):
                        continue
                    register.outputs.append(bit)
                    register.data[bit] = ports["D"][index]
                    register.widths[bit] = self.wire(bit, name, len(ports["Q"]))
                    register.controls[bit] = self.controls_of(cell, index)
                if not register.outputs:
                    continue
                register.name = register.widths[register.outputs[0]][0]
                self.registers[name] = register
            elif kind == "$mem_v2":
                self.add_memory(name, cell)
            elif kind in HARD_REGISTERS:
                clock = ports[HARD_REGISTERS[kind]][0]
                register = Register(name, name, kind, clock)
                reset = ports.get("RST", ["0"])[0]
                for port, bits in ports.items():
                    if cell["port_directions"][port] != "output":
                        continue
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            register.outputs.append(bit)
                            register.widths[bit] = (name + "." + port, index)
                            register.controls[bit] = [(reset, 1, "x")] \
                                if isinstance(reset, int) else []
                self.registers[name] = register
            elif kind in HARD_OTHERS:
                continue
            elif kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
                raise Undecided("latch %s (%s) in the netlist" % (name, kind))
            else:
                raise Undecided("cell %s of type %s is not known" % (name, kind))

    def controls_of(self, cell, index):
        kind = cell["type"]
        ports = cell["connections"]
        if kind in ("$adff", "$adffe"):
            return [(ports["ARST"][0], parameter(cell, "ARST_POLARITY"),
                     bit_string(cell, "ARST_VALUE", index))]
        if kind in ("$dffsr", "$dffsre"):
            return [(ports["SET"][index], parameter(cell, "SET_POLARITY"), "1"),
                    (ports["CLR"][index], parameter(cell, "CLR_POLARITY"), "0")]
        if kind in ("$aldff", "$aldffe"):
            return [(ports["ALOAD"][0], parameter(cell, "ALOAD_POLARITY"), "x")]
        return []

    def add_memory(self, name, cell):
        ports = cell["connections"]
        memory = cell["parameters"].get("MEMID", name).replace("$flatten", "")
        memory = re.sub(r"\\|\$auto\$.*|\$.*", "", memory).strip(".") or name
        if parameter(cell, "RD_CLK_ENABLE"):
            raise Undecided("memory %s has a clocked read port" % memory)
        clocks = set(b for b in ports["WR_CLK"])
        if parameter(cell, "WR_PORTS") and len(clocks) != 1:
            raise Undecided("memory %s has write ports on %d clocks" % (memory, len(clocks)))
        if parameter(cell, "WR_PORTS") and parameter(cell, "WR_CLK_ENABLE") != \
                (1 << parameter(cell, "WR_PORTS")) - 1:
            raise Undecided("memory %s has an unclocked write port" % memory)
        clock = ports["WR_CLK"][0] if ports["WR_CLK"] else None
        register = Register(memory, name, "$mem_v2", clock)
        register.outputs = [b for b in ports["RD_DATA"] if isinstance(b, int)]
        for index, bit in enumerate(register.outputs):
            register.widths[bit] = (memory, index)
            register.controls[bit] = []
        self.registers[name] = register

    # ---- assertion sources -------------------------------------------------------------

    def inputs_of(self, cell, port, index):
        """(input port, bit) pairs that output bit index of port depends on."""
        kind = cell["type"]
        ports = cell["connections"]
        pairs = []
        if kind in BITWISE:
            for side in ("A", "B"):
                bits = ports.get(side, [])
                if index < len(bits):
                    pairs.append((side, bits[index]))
                elif bits and parameter(cell, side + "_SIGNED"):
                    pairs.append((side, bits[-1]))
            if "S" in ports:
                select = ports["S"]
                pairs.append(("S", select[index] if kind == "$bwmux" else select[0]))
            return pairs
        if kind == "$pmux":
            width = parameter(cell, "WIDTH")
            pairs.append(("A", ports["A"][index]))
            for case in range(len(ports["S"])):
                pairs.append(("B", ports["B"][case * width + index]))
            return pairs + [("S", b) for b in ports["S"]]
        for name, direction in cell["port_directions"].items():
            if direction == "input":
                pairs += [(name, b) for b in ports[name]]
        return pairs

    def sources(self, bit, value, stack=()):
        """Sources whose change can drive bit to value.

        ('async', name) is a pin, a hard cell output or the asynchronous clear
        of a register fed from one; ('sync', clock, name) is a register that
        takes the value at an edge of its clock."""
        if not isinstance(bit, int):
            return frozenset()
        key = (bit, value)
        if key in self.memo:
            return self.memo[key]
        if key in stack:
            raise Undecided("reset loop through %s" % self.net(bit))
        stack = stack + (key,)
        found = set()
        source = self.driver.get(bit)
        if source is None:
            if bit not in self.ports:
                raise Undecided("reset net %s has no driver" % self.net(bit))
            found.add(("async", "%s (pin)" % self.ports[bit]))
        else:
            name, port, index = source
            cell = self.cells[name]
            kind = cell["type"]
            register = self.registers.get(name)
            if kind in COMBINATIONAL:
                for side, input_bit in self.inputs_of(cell, port, index):
                    if kind in MONOTONE and side != "S":
                        found |= self.sources(input_bit, value, stack)
                    elif kind in INVERTING:
                        found |= self.sources(input_bit, 1 - value, stack)
                    else:
                        found |= self.sources(input_bit, 0, stack)
                        found |= self.sources(input_bit, 1, stack)
            elif register is not None and kind in FLIP_FLOPS:
                found |= self.register_sources(register, bit, value, stack)
            elif register is not None and kind == "$mem_v2":
                found.add(("sync", register.clock, register.name))
                for input_bit in cell["connections"]["RD_ADDR"]:
                    found |= self.sources(input_bit, 0, stack)
                    found |= self.sources(input_bit, 1, stack)
            else:
                found.add(("async", "%s (%s %s)" % (self.net(bit), kind, port)))
        result = frozenset(found)
        self.memo[key] = result
        return result

    def register_sources(self, register, bit, value, stack):
        found = set()
        controls = register.controls[bit]
        for control, active, forced in controls:
            if forced in ("x", str(value)):
                found |= self.sources(control, active, stack)
        data = register.data[bit]
        if data == str(1 - value):
            return found
        # A stage of a shift chain under the same clear takes the value at an
        # edge only after the stage before it has, so the chain's head is the
        # synchronous source (a reset synchronizer has none).
        previous = self.driver.get(data) if isinstance(data, int) else None
        if previous is not None:
            other = self.registers.get(previous[0])
            if other is not None and other.kind in FLIP_FLOPS \
                    and other.clock == register.clock \
                    and other.controls.get(data) == controls and controls:
                return found | self.sources(data, value, stack)
        head = ("sync", register.clock, register.name)
        found.add(head)
        wire, _ = register.widths[bit]
        if SYNCHRONIZER_NAME.search(wire) and isinstance(data, int):
            self.bridged[head] = self.sources(data, value, stack)
        return found

    def reset_sources(self, register):
        found = set()
        for controls in register.controls.values():
            for control, active, _ in controls:
                found |= self.sources(control, active)
        return frozenset(found)

    # ---- loads ---------------------------------------------------------------------------

    def loads(self, bits):
        """(cell, port, index) of every register input reached from bits
        through combinational cells, and the other cells reached."""
        key = tuple(bits)
        if key in self.load_memo:
            return self.load_memo[key]
        seen = set()
        found = []
        others = set()
        stack = [b for b in bits if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                others.add("output pin")
            for name, port, index in self.readers.get(bit, ()):
                cell = self.cells[name]
                kind = cell["type"]
                if kind in COMBINATIONAL:
                    for out_port, out_bits in cell["connections"].items():
                        if cell["port_directions"][out_port] != "output":
                            continue
                        if kind in BITWISE and port in ("A", "B"):
                            if index < len(out_bits):
                                stack.append(out_bits[index])
                        else:
                            stack += [b for b in out_bits if isinstance(b, int)]
                elif kind == "$mem_v2" and port.startswith("RD_"):
                    stack += [b for b in cell["connections"]["RD_DATA"]
                              if isinstance(b, int)]
                elif name in self.registers:
                    found.append((name, port, index))
                else:
                    others.add("%s %s" % (kind, port))
        result = (found, others)
        self.load_memo[key] = result
        return result

    def bridged_sources(self, sources):
        """The sources whose assertion reaches a register cleared by sources,
        directly or through reset synchronizers."""
        found = set(sources)
        todo = list(sources)
        while todo:
            for earlier in self.bridged.get(todo.pop(), ()):
                if earlier not in found:
                    found.add(earlier)
                    todo.append(earlier)
        return found

    def synchronizer_stage(self, register, index_bit):
        """True when the register bit is the first stage of a recognised
        synchronizer: named as one, and its output reaches exactly one
        register bit, a D input on its own clock."""
        if register.kind not in FLIP_FLOPS:
            return False
        wire, index = register.widths[index_bit]
        if index != 0 or not SYNCHRONIZER_NAME.search(wire):
            return False
        found, others = self.loads([index_bit])
        if others or len(found) != 1:
            return False
        name, port, _ = found[0]
        second = self.registers[name]
        return port == "D" and second.kind in FLIP_FLOPS \
            and second.clock == register.clock


# ---- check ---------------------------------------------------------------------------------


def judged_loads(design, name, source, first):
    """Loads of a register that the assertion of source leaves uncleared:
    (loads with a reset, loads without one)."""
    registers = design.registers
    register = registers[name]
    found, reached = design.loads(register.outputs)
    design.others.update((name, other) for other in reached)
    uncleared = set()
    unreset = set()
    for load_name, port, index in found:
        load = registers[load_name]
        if port in RESET_PINS or load_name == name:
            continue
        if port in CLOCK_PINS:
            design.others.add((name, "clock pin"))
            continue
        if register.kind == "$mem_v2" and load.clock != register.clock:
            design.fifo_reads.add(register.name)
            continue
        if first and source[0] == "sync" and source[1] == load.clock:
            continue
        if source in load.sources:
            continue
        cleared = design.bridged_sources(load.sources)
        if source in cleared or design.bridged.get(source, {None}) <= cleared:
            design.bridged_loads.add(load.name)
            continue
        if load.kind in FLIP_FLOPS and port == "D":
            output = design.cells[load_name]["connections"]["Q"][index]
            if design.synchronizer_stage(load, output):
                design.synchronized.add(load.name)
                continue
        if load.sources:
            uncleared.add(load_name)
        else:
            unreset.add(load_name)
    return uncleared, unreset


def check(design):
    registers = design.registers
    if not registers:
        raise Undecided("the netlist holds no register")
    for register in registers.values():
        register.sources = design.reset_sources(register)
    design.others = set()
    design.fifo_reads = set()
    design.synchronized = set()
    design.bridged_loads = set()
    by_source = collections.defaultdict(list)
    for name, register in registers.items():
        for source in register.sources:
            by_source[source].append(name)

    # A load without a reset takes a corrupt value and passes it on, so the
    # registers that read it, directly or through more registers without a
    # reset, are judged in its place. The storage of an asynchronous FIFO, a
    # memory read on another clock, is ordered by the FIFO's pointers and is
    # not followed.
    findings = collections.defaultdict(lambda: (set(), set()))
    for source in sorted(by_source, key=str):
        entries = collections.defaultdict(set)
        for name in by_source[source]:
            uncleared, unreset = judged_loads(design, name, source, True)
            for load in uncleared:
                findings[(name, load)][0].add(source)
            entries[name] = unreset
        bad = {}
        following = {}
        todo = [u for loads in entries.values() for u in loads]
        while todo:
            name = todo.pop()
            if name in bad:
                continue
            bad[name], following[name] = judged_loads(design, name, source, False)
            todo += [u for u in following[name] if u not in bad]
        preceding = collections.defaultdict(set)
        for name, after in following.items():
            for other in after:
                preceding[other].add(name)
        todo = list(bad)
        while todo:
            name = todo.pop()
            for before in preceding[name]:
                if not bad[name] <= bad[before]:
                    bad[before] |= bad[name]
                    todo.append(before)
        for origin, loads in entries.items():
            for load in loads:
                if bad[load]:
                    found, readers = findings[(origin, load)]
                    found.add(source)
                    readers |= bad[load]
    return dict(findings), design.others, design.fifo_reads


def report(design, top, findings, others, fifo_reads):
    registers = design.registers
    lines = []
    clocks = set(r.clock for r in registers.values() if r.clock is not None)
    sources = set()
    for register in registers.values():
        sources |= register.sources
    lines.append("reset_crossing: %s, %d registers on %d clocks, %d reset sources"
                 % (top, len(registers), len(clocks), len(sources)))
    for source in sorted(sources, key=design.source_name):
        lines.append("  source %s" % design.source_name(source))

    def label(name):
        register = registers[name]
        return "%s (%s)" % (register.name, design.clock_name(register.clock))

    groups = collections.defaultdict(list)
    for (origin, load), (found, readers) in findings.items():
        names = ", ".join(sorted(design.source_name(s) for s in found))
        groups[(origin, names)].append((load, readers))
    order = sorted(groups, key=lambda k: (design.clock_name(registers[k[0]].clock),
                                          registers[k[0]].name, k[1]))
    for origin, names in order:
        lines.append("F %s, reset asserted by %s" % (label(origin), names))
        for load, readers in sorted(groups[(origin, names)],
                                    key=lambda x: registers[x[0]].name):
            text = "    L " + label(load)
            if readers:
                listed = sorted(registers[r].name for r in readers)
                more = len(listed) - 4
                text += ", no reset, read by " + ", ".join(listed[:4])
                text += " and %d more" % more if more > 0 else ""
            lines.append(text)
    if design.synchronized:
        lines.append("synchronizer first stages: %s" % ", ".join(sorted(design.synchronized)))
    if design.bridged_loads:
        lines.append("cleared through a reset synchronizer: %s"
                     % ", ".join(sorted(design.bridged_loads)))
    if fifo_reads:
        lines.append("not followed: memories read on another clock (FIFO storage): %s"
                     % ", ".join(sorted(fifo_reads)))
    if others:
        counts = collections.Counter(other for _, other in others)
        lines.append("not judged: loads outside the registers, by driving register: %s"
                     % ", ".join("%s %d" % (k, v) for k, v in sorted(counts.items())))
    origins = set(k[0] for k in findings)
    if findings:
        lines.append("reset_crossing: FAIL, %d loads of %d registers are not cleared "
                     "by the reset assertion they read" % (len(findings), len(origins)))
    else:
        lines.append("reset_crossing: PASS, every load of an asserted reset is cleared "
                     "by it or is a synchronizer's first stage")
    return "\n".join(lines) + "\n"


def elaborate(sources, top, json_path, log_path):
    for source in sources:
        if not os.path.isfile(source):
            raise Undecided("source %s is missing" % source)
    if os.path.exists(json_path):
        os.remove(json_path)
    script = ELABORATE.format(sources=" ".join(sources), top=top, json=json_path)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                                capture_output=True, text=True)
    except OSError as error:
        raise Undecided("cannot run yosys: %s" % error)
    if result.returncode != 0 or not os.path.isfile(json_path):
        text = open(log_path).read() if os.path.isfile(log_path) else result.stderr
        errors = [l for l in text.splitlines() if "ERROR" in l] or text.splitlines()[-5:]
        raise Undecided("elaboration failed: " + " ".join(errors[:3]))


def analyse(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise Undecided("cannot read %s: %s" % (path, error))
    modules = netlist.get("modules", {})
    if top not in modules:
        raise Undecided("module %s is not in %s" % (top, path))
    module = modules[top]
    if not module.get("cells"):
        raise Undecided("module %s has no cells" % top)
    try:
        design = Design(module)
        findings, others, fifo_reads = check(design)
    except (KeyError, IndexError, TypeError, AttributeError) as error:
        raise Undecided("malformed netlist %s: %s %s" % (path, type(error).__name__, error))
    return report(design, top, findings, others, fifo_reads), bool(findings)


def run(args):
    try:
        if args.netlist:
            text, failed = analyse(args.netlist, args.top)
        elif not args.sources:
            raise Undecided("no source given")
        elif args.json:
            os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
            elaborate(args.sources, args.top, args.json,
                      os.path.splitext(args.json)[0] + ".log")
            text, failed = analyse(args.json, args.top)
        else:
            with tempfile.TemporaryDirectory() as folder:
                path = os.path.join(folder, "elaborated.json")
                elaborate(args.sources, args.top, path,
                          os.path.join(folder, "elaborated.log"))
                text, failed = analyse(path, args.top)
    except Undecided as error:
        print("reset_crossing: cannot decide, %s" % error)
        return 2
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


def self_test():
    """The committed cases and broken inputs, each with its expected exit."""
    here = os.path.dirname(os.path.abspath(__file__))
    cases = os.path.join(here, "..", "tests", "cases")
    bad = os.path.join(cases, "reset_crossing_bad.v")
    clean = os.path.join(cases, "reset_crossing_clean.v")
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            return path

        with open(clean) as handle:
            text = handle.read()
        renamed = text.replace("abort_sync", "abort_hold")
        uncleared = text.replace("count_reset_n = fast_reset_n && slow_reset_n",
                                 "count_reset_n = fast_reset_n")
        bridged = text.replace("count_reset_n = fast_reset_n && slow_reset_n",
                               "count_reset_n = slow_running")
        runs = [
            ("violating case", ["--top", "reset_crossing_bad", bad], 1,
             ["F command (fast_clock), reset asserted by slow_locked (pin)",
              "    L setting (fast_clock)", "FAIL, 1 loads of 1 registers"]),
            ("clean case", ["--top", "reset_crossing_clean", clean], 0, ["PASS"]),
            ("clean case, synchronizer renamed",
             ["--top", "reset_crossing_clean",
              write("renamed.v", renamed)], 1,
             ["F slow_pipe (slow_clock)", "L abort_hold (fast_clock)"]),
            ("clean case, Gray counter stage not cleared",
             ["--top", "reset_crossing_clean", write("uncleared.v", uncleared)], 1,
             ["F count_gray (slow_clock)", "L count_meta (fast_clock)"]),
            ("clean case, Gray counter stage cleared through the synchronizer",
             ["--top", "reset_crossing_clean", write("bridged.v", bridged)], 0,
             ["cleared through a reset synchronizer: count_meta", "PASS"]),
            ("missing source", ["--top", "reset_crossing_bad",
                                os.path.join(folder, "missing.v")], 2, ["missing"]),
            ("unparsed source", ["--top", "broken",
                                 write("broken.v", "module broken(input a;\nendmodule\n")],
             2, ["elaboration failed"]),
            ("empty netlist", ["--top", "empty",
                               write("empty.v", "module empty(input a, output b);\n"
                                     "assign b = a;\nendmodule\n")], 2, ["no cells"]),
            ("no register", ["--top", "gates",
                             write("gates.v", "module gates(input a, c, output b);\n"
                                   "assign b = a & c;\nendmodule\n")], 2, ["no register"]),
            ("truncated netlist", ["--top", "top", "--netlist",
                                   write("truncated.json", '{"modules": {')], 2,
             ["cannot read"]),
            ("unknown cell", ["--top", "top", "--netlist",
                              write("unknown.json", json.dumps({"modules": {"top": {
                                  "ports": {}, "netnames": {},
                                  "cells": {"odd": {"type": "ODD", "port_directions":
                                                    {"A": "input"},
                                                    "connections": {"A": [2]}}}}}}))], 2,
             ["not known"]),
        ]
        for title, arguments, code, texts in runs:
            result = subprocess.run([sys.executable, os.path.abspath(__file__)] + arguments,
                                    capture_output=True, text=True)
            missing = [t for t in texts if t not in result.stdout]
            if result.returncode != code or missing:
                failed += 1
                print("self-test FAIL: %s gave %d, expected %d%s" % (
                    title, result.returncode, code,
                    " with '%s'" % missing[0] if missing else ""))
                print("    " + result.stdout.strip().replace("\n", "\n    "))
    print("reset_crossing self-test: %d passed, %d failed" % (len(runs) - failed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="*")
    parser.add_argument("--top", default="qrd_top")
    parser.add_argument("--netlist")
    parser.add_argument("--json")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
