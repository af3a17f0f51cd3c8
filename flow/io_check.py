#!/usr/bin/env python3
# ============================================================================
# io_check.py  I/O cell use and clock routing of a routed image
# ============================================================================
"""Reads a routed nextpnr JSON (written with --write) and the LPF it was
placed with. For every port of the LPF it checks that the pad sits on its
site, and that the registers or gearing that the plan gives the port sit in
the I/O logic of that pad with no fabric between them. It then checks that
the edge clocks, the forwarded clock pins, the PLL references and the
primary clocks of the I/O logic come from the sources of the clock plan on
dedicated clock routing only. Any mismatch, unknown port or unreadable
input fails.

    io_check.py ROUTED_JSON LPF [--summary FILE]
    io_check.py --self-test
"""

import argparse
import json
import os
import re
import sys

TRELLIS_DB = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# ---- plan: I/O cell use of every port ----------------------------------------
# (port pattern, interface, use). A "fabric" port has no I/O register by
# design; its reason is printed with it.

PORT_RULES = [
    (r"rx_clock",                      "rx",   "edge clock pin"),
    (r"rx_(frame|data\[\d+\])",        "rx",   "IDDRX2F"),
    (r"tx_(clock|frame|data\[\d+\])",  "tx",   "ODDRX2F"),
    (r"hram_dq\[\d\]",                 "hram", "DQ gearing"),
    (r"hram_ck",                       "hram", "ODDRX2DQSB"),
    (r"hram_rwds",                     "hram", "DQSBUFM strobe"),
    (r"usb_data\[\d+\]",               "usb",  "input and output register"),
    (r"usb_(be\[\d\]|rxf_n|txe_n)",    "usb",  "input register"),
    (r"usb_(rd_n|wr_n|oe_n)",          "usb",  "output register"),
    (r"usb_clock",                     "usb",  "PLL reference"),
    (r"osc_clock",                     "main", "PLL reference"),
    (r"usb_(siwu_n|wakeup_n|reset_n)", "usb",  "fabric: static level"),
    (r"board_reset_n",                 "main", "fabric: asynchronous reset"),
    (r"hram_(cs_n|reset_n)",           "hram", "fabric: changes in 20 ns hram steps"),
    (r"hram_rwds_sense",               "hram", "fabric: sampled 40 ns after CS# falls"),
    (r"(rx|hram)_io_check",            "trial", "fabric: trial observation pin"),
]

# Edge clock source of each interface's gearing: the rx clock pad through
# the bridge, or a main PLL output.
EDGE_SOURCE = {"rx": ("pad", "rx_clock"), "tx": ("pll", "CLKOP"),
               "hram": ("pll", "CLKOS")}

# Primary clock of each interface's I/O logic: the divider of its own edge
# clock, or a PLL output.
PRIMARY_SOURCE = {"rx": ("divider",), "tx": ("divider",),
                  "hram": ("pll", "CLKOS3"), "usb": ("pll", "CLKOP")}

# General routing segments; a clock on any of them has left the dedicated
# clock network.
GENERAL_WIRE = re.compile(r"^[HV]0[0126][NSEWLRTB]\d{4}$")
PIP_RE = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")
LPF_LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
PORT_BIT = re.compile(r"^(.+)\[(\d+)\]$")


class Failure(Exception):
    pass


# ---- inputs --------------------------------------------------------------------

def read_lpf(path):
    sites = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("LOCATE"):
                match = LPF_LOCATE.match(line)
                if not match:
                    raise Failure("unparsed LPF line: %s" % line.strip())
                sites[match.group(1)] = match.group(2)
    if not sites:
        raise Failure("no LOCATE lines in %s" % path)
    return sites


def read_sites():
    path = os.path.join(TRELLIS_DB, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        database = json.load(handle)
    return {site: "X%d/Y%d/PIO%s" % (where["col"], where["row"], where["pio"])
            for site, where in database["packages"][PACKAGE].items()}


class Design:
    def __init__(self, data):
        modules = data.get("modules", {})
        tops = [m for m in modules.values()
                if "top" in m.get("attributes", {})] or list(modules.values())
        if len(tops) != 1:
            raise Failure("routed JSON has %d top modules" % len(tops))
        top = tops[0]
        self.ports = top.get("ports", {})
        self.cells = top.get("cells", {})
        self.routing = {}
        self.net_name = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and bit not in self.net_name:
                    self.net_name[bit] = name
                    self.routing[bit] = net.get("attributes", {}).get("ROUTING")
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        if not self.cells:
            raise Failure("routed JSON has no cells")

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def bel(self, cell):
        return self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")

    def kind(self, cell):
        return self.cells[cell]["type"]

    def name(self, bit):
        return self.net_name.get(bit, str(bit))

    def port_bit(self, port):
        match = PORT_BIT.match(port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, 0)
        if base not in self.ports:
            return None
        bits = self.ports[base].get("bits", [])
        return bits[index] if index < len(bits) else None

    def pad(self, port):
        bit = self.port_bit(port)
        for cell, pin in self.users.get(bit, []) + (
                [self.driver[bit]] if bit in self.driver else []):
            if self.kind(cell) == "TRELLIS_IO" and pin == "B":
                return cell
        return None

    def general_wires(self, bit, skip_to=None):
        """General routing wires of a net, leaving out the branch that ends
        on a wire named with the suffix skip_to."""
        text = self.routing.get(bit)
        if text is None:
            raise Failure("net %s has no routing" % self.name(bit))
        parts = text.split(";")
        uphill = {}
        for index in range(0, len(parts) - 2, 3):
            uphill[parts[index]] = parts[index + 1]
        skipped = set()
        if skip_to:
            for wire in uphill:
                if not wire.endswith(skip_to):
                    continue
                while wire and wire not in skipped:
                    skipped.add(wire)
                    match = PIP_RE.match(uphill.get(wire, ""))
                    if not match:
                        break
                    x, y = int(match.group(1)), int(match.group(2))
                    wire = "X%d/Y%d/%s" % (x + int(match.group(3)),
                                           y + int(match.group(4)),
                                           match.group(5))
        return sorted(w for w in uphill if w not in skipped
                      and GENERAL_WIRE.match(w.rsplit("/", 1)[-1]))


def logic_bel(pad_bel):
    tile, pio = pad_bel.rsplit("/", 1)
    prefix = "SIOLOGIC" if tile.endswith("/Y0") else "IOLOGIC"
    return "%s/%s%s" % (tile, prefix, pio[-1])


# ---- checks --------------------------------------------------------------------

def check_design(design, sites, pad_bels):
    checks = []
    lines = []

    def check(name, ok, detail=""):
        checks.append((name, ok, detail))
        return ok

    edge_users = {}
    sclk_users = {}
    pll_references = {}

    for port in sorted(sites, key=lambda p: (PORT_BIT.sub(r"\1", p), p)):
        rule = [r for r in PORT_RULES if re.fullmatch(r[0], port)]
        if len(rule) != 1:
            check("%s has one plan rule" % port, False,
                  "%d rules match" % len(rule))
            continue
        _, interface, use = rule[0]
        pad = design.pad(port)
        if pad is None:
            check("%s pad" % port, False, "no I/O buffer drives or reads the port")
            continue
        expected = pad_bels.get(sites[port])
        if not check("%s pad on %s" % (port, sites[port]),
                     expected is not None and design.bel(pad) == expected,
                     "pad at %s, site %s is %s" % (design.bel(pad) or "no bel",
                                                   sites[port], expected)):
            continue
        problem = check_port(design, port, pad, use, interface,
                             edge_users, sclk_users, pll_references)
        check("%s %s" % (port, use), problem is None, problem or "")
        lines.append((interface, use, problem is None))

    problems = check_clocks(design, edge_users, sclk_users, pll_references)
    for name, problem in problems:
        check(name, problem is None, problem or "")

    return checks, summary_lines(checks, lines)


def only_users(design, bit, allowed):
    users = design.users.get(bit, [])
    strays = ["%s.%s (%s at %s)" % (c, p, design.kind(c), design.bel(c) or "no bel")
              for c, p in users if c not in allowed]
    return strays


def check_port(design, port, pad, use, interface, edge_users, sclk_users,
               pll_references):
    pad_bel = design.bel(pad)
    pad_in = design.bit(pad, "O")
    pad_out = design.bit(pad, "IOLDO")
    site_logic = logic_bel(pad_bel)

    if use.startswith("fabric"):
        return None

    if use == "edge clock pin":
        users = design.users.get(pad_in, [])
        if len(users) != 1 or design.kind(users[0][0]) != "ECLKBRIDGECS":
            return "pad input drives %s, not the edge clock bridge alone" % (
                ", ".join("%s.%s" % u for u in users) or "nothing")
        general = design.general_wires(pad_in)
        if general:
            return "pad to bridge on general routing: %s" % ", ".join(general[:3])
        return None

    if use == "PLL reference":
        users = design.users.get(pad_in, [])
        if len(users) != 1 or design.kind(users[0][0]) != "EHXPLLL" \
                or users[0][1] != "CLKI":
            return "pad input drives %s, not a PLL reference alone" % (
                ", ".join("%s.%s" % u for u in users) or "nothing")
        general = design.general_wires(pad_in)
        if general:
            return "pad to PLL on general routing: %s" % ", ".join(general[:3])
        pll_references[port] = users[0][0]
        return None

    if use == "DQSBUFM strobe":
        users = design.users.get(pad_in, [])
        if len(users) != 1 or design.kind(users[0][0]) != "DQSBUFM" \
                or users[0][1] != "DQSI":
            return "pad input drives %s, not the DQSBUFM alone" % (
                ", ".join("%s.%s" % u for u in users) or "nothing")
        strobe = users[0][0]
        if design.bel(strobe).rsplit("/", 1)[0] != pad_bel.rsplit("/", 1)[0]:
            return "DQSBUFM at %s, not in the tile of the DQS pad %s" % (
                design.bel(strobe), pad_bel)
        general = design.general_wires(pad_in)
        if general:
            return "pad to DQSBUFM on general routing: %s" % ", ".join(general[:3])
        edge_users.setdefault(interface, []).append((strobe, "ECLK"))
        return None

    # every remaining use has I/O logic of its own
    logic = [c for c, _ in design.users.get(pad_in, []) + (
        [design.driver[pad_out]] if pad_out in design.driver else [])
        if design.kind(c) in ("IOLOGIC", "SIOLOGIC")]
    wants_input = use in ("IDDRX2F", "DQ gearing", "input register",
                          "input and output register")
    wants_output = use in ("ODDRX2F", "DQ gearing", "ODDRX2DQSB",
                           "output register", "input and output register")
    if not logic:
        if wants_input:
            strays = only_users(design, pad_in, ())
            return "no %s in the I/O cell %s; the pad input feeds %s" % (
                use, site_logic, ", ".join(strays) or "nothing")
        driver = design.driver.get(design.bit(pad, "I"))
        return "no %s in the I/O cell %s; the pad is driven by %s" % (
            use, site_logic, "%s (%s at %s)" % (driver[0], design.kind(driver[0]),
                                              design.bel(driver[0]) or "no bel")
            if driver else "nothing")
    cell = logic[0]
    if design.bel(cell) != site_logic:
        return "%s at %s, not in the I/O cell %s of the pad" % (
            cell, design.bel(cell) or "no bel", site_logic)

    parameters = design.cells[cell].get("parameters", {})
    mode = parameters.get("MODE", "")
    wanted = {
        "IDDRX2F": [("MODE", "IDDRXN"), ("IDDRXN.MODE", "IDDRX2")],
        "ODDRX2F": [("MODE", "ODDRXN"), ("ODDRXN.MODE", "ODDRX2")],
        "DQ gearing": [("MODE", "MIDDRX_MODDRX"), ("MIDDRX.MODE", "MIDDRX2"),
                       ("MODDRX.MODE", "MODDRX2"), ("MTDDRX.MODE", "MTSHX2")],
        "ODDRX2DQSB": [("MODE", "MIDDRX_MODDRX"), ("MODDRX.MODE", "MODDRX2"),
                       ("MIDDRX_MODDRX.WRCLKMUX", "DQSW")],
        "input register": [("FF.INREGMODE", "FF")],
        "output register": [("OUTREG.OUTREGMODE", "FF")],
        "input and output register": [("FF.INREGMODE", "FF"),
                                      ("OUTREG.OUTREGMODE", "FF")],
    }[use]
    wrong = ["%s=%s" % (key, parameters.get(key, "unset"))
             for key, value in wanted if parameters.get(key) != value]
    if wrong:
        return "%s (%s) is not set up as %s: %s" % (cell, mode, use, ", ".join(wrong))

    if wants_input:
        if design.bit(cell, "PADDI") != pad_in:
            return "%s does not take the pad input" % cell
        strays = only_users(design, pad_in, (cell,))
        if strays:
            return "pad input also feeds the fabric: %s" % ", ".join(strays[:3])
    if wants_output:
        if pad_out is None or design.bit(cell, "IOLDO") != pad_out:
            return "%s does not drive the pad" % cell
        if design.bit(pad, "I") is not None:
            return "the pad also has a fabric data input"
    if use == "DQ gearing" and design.bit(cell, "IOLTO") != design.bit(pad, "IOLTO"):
        return "%s does not drive the pad's tristate" % cell

    if use in ("IDDRX2F", "ODDRX2F", "DQ gearing", "ODDRX2DQSB"):
        edge_users.setdefault(interface, []).append((cell, "ECLK"))
        sclk_users.setdefault(interface, []).append(cell)
    else:
        sclk_users.setdefault(interface, []).append(cell)
    return None


def trace_edge(design, cell, port):
    """Follows an edge clock pin back to its source through edge clock
    buffers, synchronizers and the bridge. Returns (source, nets)."""
    nets = []
    bit = design.bit(cell, port)
    while True:
        if bit is None:
            return ("unconnected", nets)
        nets.append(bit)
        if bit not in design.driver:
            return ("undriven net %s" % design.name(bit), nets)
        source, pin = design.driver[bit]
        kind = design.kind(source)
        if kind == "TRELLIS_ECLKBUF":
            bit = design.bit(source, "ECLKI")
        elif kind == "ECLKSYNCB":
            bit = design.bit(source, "ECLKI")
        elif kind == "ECLKBRIDGECS":
            bit = design.bit(source, "CLK0")
        elif kind == "TRELLIS_IO":
            return (("pad", source), nets)
        elif kind == "EHXPLLL":
            return (("pll", pin, source), nets)
        else:
            return ("%s.%s (%s)" % (source, pin, kind), nets)


def pad_port(design, pad):
    bit = design.bit(pad, "B")
    name = design.name(bit)
    for port, value in design.ports.items():
        bits = value.get("bits", [])
        if bit in bits:
            return port if len(bits) == 1 else "%s[%d]" % (port, bits.index(bit))
    return name


def check_clocks(design, edge_users, sclk_users, pll_references):
    problems = []
    main_pll = pll_references.get("osc_clock")

    for interface, users in sorted(edge_users.items()):
        wanted = EDGE_SOURCE.get(interface)
        sources = set()
        general = set()
        for cell, port in users:
            source, nets = trace_edge(design, cell, port)
            # A PLL output net also carries the PLL's own feedback branch,
            # which the edge clock never passes.
            skip = "CLKFB_PLL" if isinstance(source, tuple) and source[0] == "pll" else None
            for bit in nets:
                for wire in design.general_wires(bit, skip):
                    general.add("%s: %s" % (design.name(bit), wire))
            if isinstance(source, tuple) and source[0] == "pad":
                sources.add(("pad", pad_port(design, source[1])))
            elif isinstance(source, tuple):
                sources.add(source)
            else:
                sources.add(("other", source))
        name = "%s edge clock from %s on dedicated routing" % (
            interface, wanted[1] if wanted else "?")
        if wanted is None:
            problems.append((name, "no edge clock source in the plan"))
            continue
        bad = [s for s in sources if s[:2] != wanted]
        if bad or len(sources) != 1:
            problems.append((name, "sources %s" % ", ".join(
                "/".join(str(x) for x in s) for s in sorted(sources, key=str))))
        elif wanted[0] == "pll" and main_pll and list(sources)[0][2] != main_pll:
            problems.append((name, "edge clock from %s, not the main PLL %s"
                             % (list(sources)[0][2], main_pll)))
        elif general:
            problems.append((name, "general routing on " + "; ".join(sorted(general)[:3])))
        else:
            problems.append((name, None))

    for interface, cells in sorted(sclk_users.items()):
        wanted = PRIMARY_SOURCE.get(interface, ("?",))
        name = "%s I/O logic on a primary clock from the %s" % (
            interface, "edge clock divider" if wanted[0] == "divider"
            else "PLL %s" % wanted[-1])
        drivers = set()
        general = set()
        for cell in cells:
            bit = design.bit(cell, "CLK")
            driver = design.driver.get(bit)
            if driver is None or design.kind(driver[0]) != "DCCA":
                drivers.add("%s (%s)" % (design.name(bit),
                                         design.kind(driver[0]) if driver else "undriven"))
                continue
            drivers.add(design.name(bit))
            for wire in design.general_wires(bit):
                general.add("%s: %s" % (design.name(bit), wire))
        problem = None
        if any("(" in d for d in drivers):
            problem = "clocked from " + ", ".join(sorted(drivers))
        elif len(drivers) != 1:
            problem = "%d clock nets: %s" % (len(drivers), ", ".join(sorted(drivers)))
        elif general:
            problem = "general routing on " + "; ".join(sorted(general)[:3])
        else:
            buffer = design.driver[design.bit(cells[0], "CLK")][0]
            root = design.driver.get(design.bit(buffer, "CLKI"))
            if root is None:
                problem = "primary clock buffer %s has no input" % buffer
            elif wanted[0] == "divider":
                edge = [s for s in (trace_edge(design, c, "ECLK")[0]
                                    for c, _ in edge_users.get(interface, []))]
                if design.kind(root[0]) != "CLKDIVF":
                    problem = "primary clock from %s (%s)" % (root[0], design.kind(root[0]))
                elif trace_edge(design, root[0], "CLKI")[0] not in edge[:1]:
                    problem = "divider %s is not on the edge clock of the gearing" % root[0]
            elif design.kind(root[0]) != "EHXPLLL" or root[1] != wanted[1]:
                problem = "primary clock from %s.%s, not PLL %s" % (root[0], root[1], wanted[1])
        problems.append((name, problem))

    # The USB PLL sets the phase of the bridge registers only when its
    # feedback comes from the primary clock net that clocks them.
    usb_pll = pll_references.get("usb_clock")
    if usb_pll and "usb" in sclk_users:
        feedback = design.driver.get(design.bit(usb_pll, "CLKFB"))
        register_clock = design.bit(sclk_users["usb"][0], "CLK")
        name = "usb PLL feedback from the I/O registers' primary clock"
        if feedback is None:
            problems.append((name, "CLKFB undriven"))
        elif design.bit(usb_pll, "CLKFB") != register_clock:
            problems.append((name, "CLKFB on %s (from %s.%s, %d general wires), "
                             "registers on %s" % (
                                 design.name(design.bit(usb_pll, "CLKFB")),
                                 feedback[0], feedback[1],
                                 len(design.general_wires(design.bit(usb_pll, "CLKFB"))),
                                 design.name(register_clock))))
        else:
            problems.append((name, None))
    return problems


def summary_lines(checks, ports):
    rows = {}
    for interface, use, ok in ports:
        key = (interface, use)
        count, bad = rows.get(key, (0, 0))
        rows[key] = (count + 1, bad + (not ok))
    out = ["%-6s %-40s %5s  %s" % ("side", "I/O cell use", "ports", "result")]
    for (interface, use), (count, bad) in sorted(rows.items()):
        out.append("%-6s %-40s %5d  %s" % (interface, use, count,
                                           "met" if not bad else "%d FAILED" % bad))
    out.append("")
    out.append("clock routing")
    for name, ok, _ in checks:
        if " edge clock " in name or " primary clock" in name or " PLL feedback" in name:
            out.append("  %-62s %s" % (name, "met" if ok else "FAILED"))
    return out


def run(routed_path, lpf_path):
    """Returns (report lines, checks) for a routed image and its LPF."""
    sites = read_lpf(lpf_path)
    pad_bels = read_sites()
    with open(routed_path) as handle:
        design = Design(json.load(handle))
    checks, lines = check_design(design, sites, pad_bels)
    return lines, checks


def render(lines, checks):
    text = list(lines)
    failed = [c for c in checks if not c[1]]
    for name, ok, detail in failed:
        text.append("FAIL %s: %s" % (name, detail))
    text.append("%d passed, %d failed" % (len(checks) - len(failed), len(failed)))
    return "\n".join(text) + "\n", not failed


# ---- self-test -------------------------------------------------------------------
# A small image on the real sites: the rx clock through the bridge to the
# edge clock of bank 7, one rx lane, the USB PLL and one USB input register.

def sample_design():
    cells = {}
    nets = {}
    next_bit = [10]

    def net(name, routing):
        bit = next_bit[0]
        next_bit[0] += 1
        nets[name] = {"bits": [bit], "attributes": {"ROUTING": routing}}
        return bit

    def cell(name, kind, bel, connections, outputs, parameters=None):
        cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel},
                       "parameters": parameters or {},
                       "connections": {p: [b] for p, b in connections.items()},
                       "port_directions": {p: "output" if p in outputs else "input"
                                           for p in connections}}

    dedicated = "X0/Y46/JECLKI1;X2/Y46/-2_0_G_JPCLKT70->-2_0_JECLKI1;5"
    rx_clock = net("rx_clock", "")
    rx_lane = net("rx_data[0]", "")
    usb_clock = net("usb_clock", "")
    usb_rxf = net("usb_rxf_n", "")
    clock_in = net("rx_clock$in", dedicated)
    bridged = net("bridged", dedicated)
    edge = net("edge", dedicated)
    edge_bank = net("edge$eclk7_1", "X0/Y41/ECLKA;X0/Y41/0_0_BNK_ECLK1->0_0_ECLKA;5")
    divided = net("rx_div", "X0/Y0/G_JLCDIVX1;X2/Y46/-2_0_JCDIVX_CLKDIV1->-2_-46_G_JLCDIVX1;1")
    rx_global = net("$glbnet$rx_div", "X3/Y40/G_HPBX0100;X3/Y40/0_0_G_VPTX0100->0_0_G_HPBX0100;1")
    lane_in = net("lane_in", "")
    usb_in = net("usb_clock$in", "X1/Y4/REFCLK1;X0/Y4/1_0_JREFCLK1_4->1_0_REFCLK1;1")
    usb_pll_out = net("usb_pll_out",
                      "X0/Y0/G_JULCPLL0CLKOP;X0/Y4/1_0_JCLKOP_PLL->0_-4_G_JULCPLL0CLKOP;1")
    usb_global = net("$glbnet$usb", "X6/Y1/G_HPBX0000;X6/Y1/0_0_G_VPTX0000->0_0_G_HPBX0000;1")
    rxf_in = net("rxf_in", "")
    rxf_q = net("rxf_q", "")
    gearing_q = net("gearing_q", "")

    cell("rx_clock$tr_io", "TRELLIS_IO", "X0/Y44/PIOC", {"B": rx_clock, "O": clock_in}, {"O"})
    cell("bridge", "ECLKBRIDGECS", "X0/Y46/ECLKBRIDGECS1",
         {"CLK0": clock_in, "ECSOUT": bridged}, {"ECSOUT"})
    cell("sync", "ECLKSYNCB", "X0/Y46/BRGECLKSYNC1", {"ECLKI": bridged, "ECLKO": edge}, {"ECLKO"})
    cell("buffer", "TRELLIS_ECLKBUF", "X0/Y46/ECLKBUF1",
         {"ECLKI": edge, "ECLKO": edge_bank}, {"ECLKO"})
    cell("divider", "CLKDIVF", "X0/Y46/CLKDIV1", {"CLKI": edge_bank, "CDIVX": divided}, {"CDIVX"})
    cell("$gbuf$rx_div", "DCCA", "X3/Y46/LDCC1", {"CLKI": divided, "CLKO": rx_global}, {"CLKO"})
    cell("rx_data[0]$tr_io", "TRELLIS_IO", "X0/Y41/PIOA", {"B": rx_lane, "O": lane_in}, {"O"})
    cell("rx_data[0]$tr_io$IOL", "IOLOGIC", "X0/Y41/IOLOGICA",
         {"PADDI": lane_in, "ECLK": edge_bank, "CLK": rx_global, "RXDATA0": gearing_q},
         {"RXDATA0"}, {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"})
    cell("usb_clock$tr_io", "TRELLIS_IO", "X4/Y0/PIOA", {"B": usb_clock, "O": usb_in}, {"O"})
    cell("usb_pll", "EHXPLLL", "X1/Y4/EHXPLL_UL",
         {"CLKI": usb_in, "CLKFB": usb_global, "CLKOP": usb_pll_out}, {"CLKOP"})
    cell("$gbuf$usb", "DCCA", "X67/Y0/TDCC0", {"CLKI": usb_pll_out, "CLKO": usb_global}, {"CLKO"})
    cell("usb_rxf_n$tr_io", "TRELLIS_IO", "X6/Y0/PIOA", {"B": usb_rxf, "O": rxf_in}, {"O"})
    cell("usb_rxf_n$tr_io$IOL", "SIOLOGIC", "X6/Y0/SIOLOGICA",
         {"PADDI": rxf_in, "CLK": usb_global, "INFF": rxf_q}, {"INFF"},
         {"MODE": "IREG_OREG", "FF.INREGMODE": "FF"})
    cell("consumer", "TRELLIS_FF", "X8/Y2/SLICEA", {"DI": rxf_q, "CLK": usb_global}, set())
    cell("consumer2", "TRELLIS_FF", "X3/Y41/SLICEA", {"DI": gearing_q, "CLK": rx_global}, set())

    ports = {"rx_clock": {"direction": "input", "bits": [rx_clock]},
             "rx_data": {"direction": "input", "bits": [rx_lane]},
             "usb_clock": {"direction": "input", "bits": [usb_clock]},
             "usb_rxf_n": {"direction": "input", "bits": [usb_rxf]}}
    return {"modules": {"top": {"attributes": {"top": "1"}, "ports": ports,
                                "cells": cells, "netnames": nets}}}


SAMPLE_SITES = {"rx_clock": "F2", "rx_data[0]": "H4", "usb_clock": "A6",
                "usb_rxf_n": "E6"}


def self_test():
    import copy

    def register_in_fabric(data):
        top = data["modules"]["top"]
        del top["cells"]["usb_rxf_n$tr_io$IOL"]
        top["cells"]["consumer"]["connections"]["DI"] = \
            top["cells"]["usb_rxf_n$tr_io"]["connections"]["O"]

    def gearing_moved(data):
        data["modules"]["top"]["cells"]["rx_data[0]$tr_io$IOL"]["attributes"][
            "NEXTPNR_BEL"] = "X0/Y20/IOLOGICA"

    def edge_on_general_wires(data):
        data["modules"]["top"]["netnames"]["edge"]["attributes"]["ROUTING"] += \
            ";X1/Y46/H02E0101;X1/Y46/0_0_JECLKO->0_0_H02E0101;1"

    def feedback_before_buffer(data):
        top = data["modules"]["top"]
        top["cells"]["usb_pll"]["connections"]["CLKFB"] = \
            top["cells"]["usb_pll"]["connections"]["CLKOP"]

    def pad_on_other_site(data):
        data["modules"]["top"]["cells"]["usb_rxf_n$tr_io"]["attributes"][
            "NEXTPNR_BEL"] = "X6/Y0/PIOB"

    def gearing_as_register(data):
        data["modules"]["top"]["cells"]["rx_data[0]$tr_io$IOL"]["parameters"] = {
            "MODE": "IREG_OREG", "FF.INREGMODE": "FF"}

    def lane_tapped_by_fabric(data):
        top = data["modules"]["top"]
        top["cells"]["consumer2"]["connections"]["M"] = \
            top["cells"]["rx_data[0]$tr_io"]["connections"]["O"]
        top["cells"]["consumer2"]["port_directions"]["M"] = "input"

    def edge_from_fabric(data):
        top = data["modules"]["top"]
        top["cells"]["sync"]["connections"]["ECLKI"] = \
            top["cells"]["consumer2"]["connections"]["DI"]
        top["cells"]["consumer2"]["connections"]["Q"] = \
            top["cells"]["consumer2"]["connections"]["DI"]
        top["cells"]["consumer2"]["port_directions"]["Q"] = "output"

    cases = [
        ("good image", None, {}, True),
        ("input register in the fabric", register_in_fabric, {}, False),
        ("gearing in another I/O cell", gearing_moved, {}, False),
        ("gearing set up as a plain register", gearing_as_register, {}, False),
        ("pad input also feeds the fabric", lane_tapped_by_fabric, {}, False),
        ("edge clock on general routing", edge_on_general_wires, {}, False),
        ("edge clock from the fabric", edge_from_fabric, {}, False),
        ("USB PLL feedback before the buffer", feedback_before_buffer, {}, False),
        ("pad on another site", pad_on_other_site, {}, False),
        ("port without a plan rule", None, {"usb_spare": "E8"}, False),
        ("port without a pad", None, {"usb_txe_n": "D6"}, False),
    ]
    try:
        pad_bels = read_sites()
    except (OSError, KeyError, ValueError) as error:
        print("io_check: cannot read the device database: %s" % error)
        print("0 passed, 1 failed")
        return 1
    failed = []
    for name, change, extra, expected in cases:
        data = sample_design()
        if change:
            change(data)
        sites = dict(SAMPLE_SITES, **extra)
        try:
            checks, _ = check_design(Design(copy.deepcopy(data)), sites, pad_bels)
            failures = ["%s: %s" % (c[0], c[2]) for c in checks if not c[1]]
        except Failure as error:
            failures = [str(error)]
        ok = not failures
        print("%-40s %s" % (name, "as expected" if ok == expected else "WRONG VERDICT"))
        for failure in failures:
            print("    %s" % failure)
        if ok != expected:
            failed.append(name)
    print("%d passed, %d failed" % (len(cases) - len(failed), len(failed)))
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("routed")
    parser.add_argument("lpf")
    parser.add_argument("--summary")
    args = parser.parse_args()
    try:
        lines, checks = run(args.routed, args.lpf)
        text, ok = render(lines, checks)
    except (Failure, OSError, ValueError, KeyError) as error:
        text, ok = "io_check: %s\n0 passed, 1 failed\n" % error, False
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
