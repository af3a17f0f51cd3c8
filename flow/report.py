#!/usr/bin/env python3
# ============================================================================
# report.py  nextpnr log and report parser, run summary
# ============================================================================
"""Reads one nextpnr run (log, JSON report, the LPF it was given) and writes
a short summary: Fmax of every constrained clock, the hold bound, the
clock crossing delays, the resources against the device and, given the
routed image, the I/O cell and clock routing checks of io_check.py. Any
missing section, unparsed line in a parsed section, error or unmet clock
fails.

    report.py --log pnr.log --report report.json --lpf qrd_top.lpf \\
              --summary summary.txt [--pack-only] [--seed N] [--bitstream FILE]
              [--times FILE] [--routed routed.json]
    report.py --combine SEED_DIR... --committed N --summary summary.txt
    report.py --self-test
"""

import argparse
import json
import os
import re
import sys

import io_check

# ---- device and library figures --------------------------------------------

DEVICE_RESOURCES = [
    ("LUT4", "TRELLIS_COMB", 83640),
    ("FF", "TRELLIS_FF", 83640),
    ("EBR", "DP16KD", 208),
    ("MULT18", "MULT18X18D", 156),
    ("PLL", "EHXPLLL", 4),
    ("IO", "TRELLIS_IO", 365),
]

# Smallest clock-to-output and largest hold figure of the speed grade 8
# library among slices, I/O registers, block RAM and multipliers (ns).
CLOCK_TO_OUTPUT_MIN = 0.328
HOLD_MAX = 0.258

# Clock nets with no register-to-register path of their own: pins, PLL
# outputs and edge clocks, which feed only PLLs, edge clock buffers and I/O
# gearing. nextpnr reports no Fmax for them.
UNTIMED = {
    "osc_clock", "rx_clock", "usb_clock", "tx_pll_clock",
    "clocks.hram_pll_clock", "hram_eclk", "receiver.io.bridged_clock",
    "transmitter.io.edge_clock", "io.bridged_clock",
}

# ---- log patterns ----------------------------------------------------------

FREQUENCY_RE = re.compile(
    r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ;')
UTIL_HEADER_RE = re.compile(r"^Info: Device utilisation:\s*$")
UTIL_LINE_RE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")
FMAX_RE = re.compile(
    r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)':\s+"
    r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)\s*$")
DELAY_RE = re.compile(
    r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+([0-9.]+) ns\s*$")
HOLD_COUNT_RE = re.compile(r"(\d+) Hold/min time violations")
GENERAL_ECLK = "no route found, general routing will be used"
MISSING_NET_RE = re.compile(
    r"^Warning: net '([^']+)' does not exist in design, ignoring clock")
FINISHED = "Info: Program finished normally."
TIME_RE = re.compile(r"^(place|route)\s+(\d+|-)\s*$")


class Failure(Exception):
    pass


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def read_lpf(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("FREQUENCY"):
                match = FREQUENCY_RE.match(line)
                if not match:
                    raise Failure("unparsed LPF line: %s" % line.strip())
                clocks[match.group(2)] = float(match.group(3))
    if not clocks:
        raise Failure("no FREQUENCY lines in %s" % path)
    return clocks


def read_times(path):
    """Wall time of packing and placement, and of routing, from pnr.sh."""
    times = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = TIME_RE.match(line)
            if not match:
                raise Failure("unparsed wall time line: %r" % line.strip())
            times[match.group(1)] = match.group(2)
    for stage in ("place", "route"):
        if stage not in times:
            raise Failure("wall times have no %s line" % stage)
        if times[stage] == "-":
            raise Failure("no %s time: the stage was not reached" % stage)
    return int(times["place"]), int(times["route"])


def parse_utilisation(lines):
    starts = [i for i, line in enumerate(lines) if UTIL_HEADER_RE.match(line)]
    if not starts:
        raise Failure("log has no device utilisation section")
    used = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = UTIL_LINE_RE.match(line)
        if not match:
            raise Failure("unparsed utilisation line: %r" % line)
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not used:
        raise Failure("empty device utilisation section")
    return used


def parse_timing(lines):
    # Only the block after routing counts: the last run of Fmax lines.
    blocks = []
    current = None
    for index, line in enumerate(lines):
        if "Max frequency for clock" in line:
            match = FMAX_RE.match(line)
            if not match:
                raise Failure("unparsed Fmax line: %r" % line)
            if current is None or index != current[-1][0] + 1:
                current = []
                blocks.append(current)
            current.append((index, match))
    if not blocks:
        raise Failure("log has no Fmax section")
    fmax = {}
    last = blocks[-1]
    for _, match in last:
        fmax[clock_name(match.group(1))] = (
            float(match.group(2)), float(match.group(4)), match.group(3))

    # crossing delays follow the last Fmax block
    delays = []
    index = last[-1][0] + 1
    while index < len(lines) and not lines[index].startswith("Info: Max delay"):
        if lines[index].strip() not in ("", "Info:"):
            break
        index += 1
    while index < len(lines) and lines[index].startswith("Info: Max delay"):
        match = DELAY_RE.match(lines[index])
        if not match:
            raise Failure("unparsed crossing line: %r" % lines[index])
        delays.append((clock_name(match.group(1).replace("posedge ", "")
                                  .replace("negedge ", "")),
                       clock_name(match.group(2).replace("posedge ", "")
                                  .replace("negedge ", "")),
                       float(match.group(3))))
        index += 1
    return fmax, delays


def hold_bounds(report):
    """Worst hold slack bound per clock, over same-clock net endpoints."""
    worst = {}
    for net in report.get("detailed_net_timings", []):
        event = net.get("event", "")
        if not event.startswith("posedge") and not event.startswith("negedge"):
            continue
        clock = clock_name(event.split(" ", 1)[1])
        for endpoint in net.get("endpoints", []):
            if endpoint.get("event") != event:
                continue
            delay = endpoint.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                raise Failure("unparsed net timing on %s" % net.get("net"))
            slack = CLOCK_TO_OUTPUT_MIN + delay[0] - HOLD_MAX
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, net.get("net"))
    if not worst:
        raise Failure("report has no register-to-register net timings")
    return worst


def worst_paths(report):
    """One line per critical path: ends, logic and route delay, span."""
    paths = report.get("critical_paths")
    if not paths:
        raise Failure("report has no critical paths")
    rows = []
    for path in paths:
        steps = path.get("path")
        if not steps:
            raise Failure("critical path with no steps")
        logic = route = 0.0
        nets = cells = span = 0
        longest = (0.0, "", 0)
        for step in steps:
            kind, delay = step.get("type"), step.get("delay")
            if kind not in ("clk-to-q", "source", "logic", "setup", "routing") \
                    or not isinstance(delay, (int, float)):
                raise Failure("unparsed critical path step %r" % kind)
            if kind == "routing":
                route += delay
                nets += 1
                (x0, y0), (x1, y1) = step["from"]["loc"], step["to"]["loc"]
                distance = abs(x1 - x0) + abs(y1 - y0)
                span += distance
                if delay > longest[0]:
                    longest = (delay, step.get("net", "?"), distance)
            else:
                logic += delay
                cells += kind == "logic"
        source = path.get("from", "?").split(" ", 1)[-1]
        target = path.get("to", "?").split(" ", 1)[-1]
        rows.append("  %s -> %s: %.2f ns, logic %.2f ns in %d cells, route %.2f ns "
                    "in %d nets over %d tiles" % (clock_name(source), clock_name(target),
                                                  logic + route, logic, cells, route,
                                                  nets, span))
        rows.append("    from %s" % steps[0]["from"]["cell"])
        rows.append("    to   %s" % steps[-1]["to"]["cell"])
        rows.append("    longest net %.2f ns over %d tiles: %s"
                    % (longest[0], longest[2], longest[1]))
    return rows


def summarize(args):
    lines_out = []
    checks = []

    def check(name, ok, detail=""):
        checks.append((name, ok, detail))

    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    errors = [line for line in lines if line.startswith("ERROR:")
              and "Max frequency for clock" not in line]
    check("no tool errors", not errors, "; ".join(errors[:3]))
    check("run finished", any(line.strip() == FINISHED for line in lines))
    missing = [MISSING_NET_RE.match(line).group(1) for line in lines
               if MISSING_NET_RE.match(line)]
    check("every constrained net exists", not missing, ", ".join(missing))
    check("edge clocks on dedicated routing",
          not any(GENERAL_ECLK in line for line in lines))
    if args.bitstream:
        check("bitstream packs", os.path.isfile(args.bitstream)
              and os.path.getsize(args.bitstream) > 0, args.bitstream)

    title = "%s %s" % (args.design, "pack" if args.pack_only else
                       "place and route, seed %s" % args.seed)
    lines_out += [title, ""]
    if getattr(args, "times", None):
        try:
            place, route = read_times(args.times)
            lines_out += ["wall time   pack and place %6d s   route %6d s" % (place, route), ""]
            check("wall times recorded", True)
        except (Failure, OSError) as error:
            check("wall times recorded", False, str(error))
    try:
        report_sections(args, lines, lines_out, check)
    except Failure as error:
        check("report sections", False, str(error))

    failed = [c for c in checks if not c[1]]
    for name, ok, detail in checks:
        if not ok:
            lines_out.append("FAIL %s %s" % (name, detail))
    lines_out.append("%d passed, %d failed" % (len(checks) - len(failed),
                                               len(failed)))
    return "\n".join(lines_out) + "\n", not failed


def report_sections(args, lines, lines_out, check):
    used = parse_utilisation(lines)

    # ---- resources ----
    lines_out.append("%-8s %8s %8s %6s" % ("resource", "used", "device", "share"))
    for label, cell, device in DEVICE_RESOURCES:
        if cell not in used:
            raise Failure("utilisation has no %s line" % cell)
        count, available = used[cell]
        if available != device:
            raise Failure("%s: log gives %d available, device has %d"
                          % (cell, available, device))
        lines_out.append("%-8s %8d %8d %5.1f%%"
                         % (label, count, device, 100.0 * count / device))
        check("%s fits" % label, count <= device)
    lines_out.append("")

    if not args.pack_only:
        constrained = read_lpf(args.lpf)
        fmax, delays = parse_timing(lines)
        with open(args.report) as handle:
            report = json.load(handle)
        for net, values in report.get("fmax", {}).items():
            name = clock_name(net)
            if name in fmax and abs(fmax[name][0] - values["achieved"]) > 0.01:
                raise Failure("%s: log and report Fmax disagree" % name)

        holds = hold_bounds(report)
        lines_out.append("%-28s %10s %10s %9s %9s  %s"
                         % ("clock", "target MHz", "Fmax MHz", "setup ns",
                            "hold ns", "result"))
        for name in sorted(constrained):
            target = constrained[name]
            hold = "%9.3f" % holds[name][0] if name in holds else "%9s" % "-"
            if name in fmax:
                # The verdict is taken against the LPF, because a run routed
                # from a placed netlist without the LPF reports against
                # nextpnr's default target.
                achieved, router_target, state = fmax[name]
                slack = 1000.0 / target - 1000.0 / achieved
                met = achieved >= target and (state == "PASS" or router_target != target)
                note = "" if abs(router_target - target) < 0.01 else \
                    " (routed for %.2f MHz)" % router_target
                lines_out.append("%-28s %10.2f %10.2f %9.3f %s  %s%s"
                                 % (name, target, achieved, slack, hold,
                                    "met" if met else "FAILED", note))
                check("%s setup" % name, met)
            elif name in UNTIMED:
                lines_out.append("%-28s %10.2f %10s %9s %s  %s"
                                 % (name, target, "-", "-", hold,
                                    "no register paths"))
            else:
                lines_out.append("%-28s %10.2f %10s %9s %s  %s"
                                 % (name, target, "-", "-", hold, "MISSING"))
                check("%s reported" % name, False)
        extra = sorted(set(fmax) - set(constrained))
        for name in extra:
            achieved, target, state = fmax[name]
            hold = "%9.3f" % holds[name][0] if name in holds else "%9s" % "-"
            lines_out.append("%-28s %10.2f %10.2f %9.3f %s  %s (derived)"
                             % (name, target, achieved,
                                1000.0 / target - 1000.0 / achieved, hold,
                                "met" if state == "PASS" else "FAILED"))
            check("%s setup" % name, state == "PASS")
        lines_out.append("")

        hold_lines = [HOLD_COUNT_RE.search(line) for line in lines]
        hold_violations = sum(int(m.group(1)) for m in hold_lines if m)
        clock, (slack, net) = min(holds.items(), key=lambda item: item[1][0])
        lines_out.append("hold violations reported by nextpnr   %d"
                         % hold_violations)
        lines_out.append("worst hold slack bound                %.3f ns (%s, %s)"
                         % (slack, net, clock))
        lines_out.append("hold bound: smallest library clock to output plus the "
                         "routed minimum delay, less the largest hold time")
        check("hold", hold_violations == 0 and slack >= 0.0)
        lines_out.append("")

        # Each crossing is bounded by the period of the faster of its clocks,
        # the skew bound of the Gray-coded pointers and counters.
        lines_out.append("clock crossings, largest routed delay and bound")
        periods = {name: 1000.0 / frequency for name, frequency in constrained.items()}
        for source, target, delay in delays:
            if source == "<async>" and target == "<async>":
                lines_out.append("  %-30s -> %-30s %7.2f ns  no bound (pin to pin)"
                                 % (source, target, delay))
                continue
            known = [periods[name] for name in (source, target) if name in periods]
            if not known:
                lines_out.append("  %-30s -> %-30s %7.2f ns  NO BOUND"
                                 % (source, target, delay))
                check("crossing %s -> %s bounded" % (source, target), False)
                continue
            bound = min(known)
            lines_out.append("  %-30s -> %-30s %7.2f ns  %6.2f ns  %s"
                             % (source, target, delay, bound,
                                "met" if delay < bound else "FAILED"))
            check("crossing %s -> %s" % (source, target), delay < bound)
        lines_out.append("")

        lines_out.append("worst path of each clock and crossing")
        lines_out += worst_paths(report)
        lines_out.append("")

        if getattr(args, "routed", None):
            io_cells(args, lines_out, check)


def io_cells(args, lines_out, check):
    """I/O cell use and clock routing of the routed image (io_check.py)."""
    lines_out.append("I/O cells and clock routing")
    try:
        lines, checks = io_check.run(args.routed, args.lpf)
    except (io_check.Failure, OSError, ValueError, KeyError) as error:
        check("I/O cell check ran", False, str(error))
        lines_out.append("")
        return
    lines_out += ["  " + line if line else "" for line in lines]
    failed = [c for c in checks if not c[1]]
    lines_out.append("  %d of %d I/O checks passed" % (len(checks) - len(failed), len(checks)))
    lines_out.append("")
    for name, ok, detail in checks:
        if not ok:
            check("I/O %s" % name, False, detail)
    check("I/O cells and clock routing", not failed)


# ---- seeds -------------------------------------------------------------------

def combine(directories, committed):
    """The committed seed and at least one other must close."""
    rows = []
    closed = {}
    for directory in directories:
        seed = directory.rstrip("/").rsplit("-", 1)[-1]
        try:
            with open(directory + "/summary.txt") as handle:
                last = handle.read().splitlines()[-1]
        except (OSError, IndexError):
            last = "no summary"
        match = re.match(r"^(\d+) passed, (\d+) failed$", last)
        closed[seed] = bool(match) and match.group(2) == "0"
        rows.append("seed %-6s %-8s %s" % (seed, "closed" if closed[seed]
                                           else "FAILED", last))
    checks = [("committed seed %s closes" % committed,
               closed.get(str(committed), False)),
              ("another seed closes",
               any(ok for seed, ok in closed.items() if seed != str(committed)))]
    failed = [name for name, ok in checks if not ok]
    rows += ["FAIL %s" % name for name in failed]
    rows.append("%d passed, %d failed" % (len(checks) - len(failed), len(failed)))
    return "\n".join(rows) + "\n", not failed


# ---- self-test ---------------------------------------------------------------

SAMPLE_LOG = """Info: Device utilisation:
Info: \t          TRELLIS_IO:      83/    365    22%
Info: \t             EHXPLLL:       2/      4    50%
Info: \t              DP16KD:       4/    208     1%
Info: \t          MULT18X18D:       0/    156     0%
Info: \t          TRELLIS_FF:    4608/  83640     5%
Info: \t        TRELLIS_COMB:   13671/  83640    16%

Info: Max frequency for clock '$glbnet$core_clock': 81.81 MHz (PASS at 50.00 MHz)

Info: Max delay posedge $glbnet$core_clock -> posedge $glbnet$hram_clock: 0.91 ns

Info: Program finished normally.
"""
SAMPLE_LPF = 'FREQUENCY NET  "core_clock"  50.000 MHZ;\n'
SAMPLE_REPORT = {"fmax": {"$glbnet$core_clock": {"achieved": 81.81,
                                                  "constraint": 50}},
                 "detailed_net_timings": [
                     {"net": "a", "event": "posedge $glbnet$core_clock",
                      "endpoints": [{"event": "posedge $glbnet$core_clock",
                                     "delay": [0.5, 0.6]}]}],
                 "critical_paths": [
                     {"from": "posedge $glbnet$core_clock", "to": "posedge $glbnet$core_clock",
                      "path": [{"type": "clk-to-q", "delay": 0.4,
                                "from": {"cell": "a", "loc": [2, 3]},
                                "to": {"cell": "a", "loc": [2, 3]}},
                               {"type": "routing", "delay": 0.9, "net": "b",
                                "from": {"cell": "a", "loc": [2, 3]},
                                "to": {"cell": "c", "loc": [5, 7]}},
                               {"type": "setup", "delay": 0.1,
                                "from": {"cell": "c", "loc": [5, 7]},
                                "to": {"cell": "c", "loc": [5, 7]}}]}]}


def self_test():
    import tempfile
    cases = [
        ("good run", SAMPLE_LOG, True),
        ("missing utilisation", SAMPLE_LOG.replace("Device utilisation", "Device"), False),
        ("unparsed utilisation line",
         SAMPLE_LOG.replace("DP16KD:       4/    208", "DP16KD: four of 208"), False),
        ("missing Fmax", SAMPLE_LOG.replace("Max frequency", "Frequency"), False),
        ("failing clock", SAMPLE_LOG.replace("81.81 MHz (PASS", "41.81 MHz (FAIL")
         .replace("Info: Max frequency", "ERROR: Max frequency"), False),
        ("clock below the LPF, routed for 12 MHz",
         SAMPLE_LOG.replace("81.81 MHz (PASS at 50.00", "41.81 MHz (PASS at 12.00"), False),
        ("clock above the LPF, routed for 12 MHz",
         SAMPLE_LOG.replace("(PASS at 50.00", "(PASS at 12.00"), True),
        ("unfinished run", SAMPLE_LOG.replace("Program finished normally.", ""), False),
        ("hold violation", SAMPLE_LOG + "Info: 3 Hold/min time violations (showing 10 worst paths):\n", False),
        ("edge clock on general routing",
         SAMPLE_LOG + "Info:         no route found, general routing will be used.\n", False),
        ("bitstream missing", SAMPLE_LOG, False),
        ("missing critical paths", SAMPLE_LOG, False),
        ("routing time missing", SAMPLE_LOG, False),
        ("unparsed wall time", SAMPLE_LOG, False),
        ("crossing over its bound", SAMPLE_LOG.replace("hram_clock: 0.91 ns", "hram_clock: 20.91 ns"), False),
        ("crossing between unknown clocks",
         SAMPLE_LOG.replace("posedge $glbnet$core_clock -> posedge", "posedge $glbnet$other_clock -> posedge"),
         False),
        ("routed image with its I/O cells", SAMPLE_LOG, True),
        ("routed image with a fabric register", SAMPLE_LOG, False),
        ("routed image missing", SAMPLE_LOG, False),
    ]
    results = []
    with tempfile.TemporaryDirectory() as folder:
        paths = {name: os.path.join(folder, name)
                 for name in ("log", "report", "lpf", "summary", "bit", "times",
                              "routed")}
        with open(paths["bit"], "wb") as handle:
            handle.write(b"\xff\x00")
        for name, log, expected in cases:
            with open(paths["lpf"], "w") as handle:
                handle.write(SAMPLE_LPF)
                if name.startswith("routed image"):
                    for port, site in io_check.SAMPLE_SITES.items():
                        handle.write('LOCATE COMP "%s" SITE "%s";\n' % (port, site))
            routed = io_check.sample_design()
            if name == "routed image with a fabric register":
                top = routed["modules"]["top"]
                del top["cells"]["usb_rxf_n$tr_io$IOL"]
                top["cells"]["consumer"]["connections"]["DI"] = \
                    top["cells"]["usb_rxf_n$tr_io"]["connections"]["O"]
            with open(paths["routed"], "w") as handle:
                json.dump(routed, handle)
            report = dict(SAMPLE_REPORT)
            if name == "missing critical paths":
                del report["critical_paths"]
            if name.startswith("clock below the LPF"):
                report["fmax"] = {"$glbnet$core_clock": {"achieved": 41.81, "constraint": 12}}
            with open(paths["report"], "w") as handle:
                json.dump(report, handle)
            with open(paths["log"], "w") as handle:
                handle.write(log)
            with open(paths["times"], "w") as handle:
                handle.write({"routing time missing": "place 1503\nroute -\n",
                              "unparsed wall time": "place 25 min\nroute 9780\n"}
                             .get(name, "place 1503\nroute 9780\n"))
            args = argparse.Namespace(log=paths["log"], report=paths["report"],
                                      lpf=paths["lpf"], summary=paths["summary"],
                                      seed="0", pack_only=False,
                                      design="sample", times=paths["times"],
                                      routed=None if not name.startswith("routed image")
                                      else paths["routed"] + (".none" if name.endswith("missing")
                                                              else ""),
                                      bitstream=paths["bit"] if name != "bitstream missing"
                                      else paths["bit"] + ".none")
            try:
                _, ok = summarize(args)
            except Failure:
                ok = False
            results.append((name, ok == expected))
            print("%-32s %s" % (name, "as expected" if ok == expected
                                else "WRONG VERDICT"))
    failed = [name for name, ok in results if not ok]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    if sys.argv[1:2] == ["--combine"]:
        parser = argparse.ArgumentParser()
        parser.add_argument("--combine", nargs="+", required=True)
        parser.add_argument("--committed", required=True)
        parser.add_argument("--summary", required=True)
        args = parser.parse_args()
        text, ok = combine(args.combine, args.committed)
        with open(args.summary, "w") as handle:
            handle.write(text)
        sys.stdout.write(text)
        return 0 if ok else 1

    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--lpf")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", default="-")
    parser.add_argument("--design", default="qrd_top")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--bitstream")
    parser.add_argument("--times")
    parser.add_argument("--routed")
    args = parser.parse_args()
    if not args.pack_only and not (args.report and args.lpf):
        parser.error("--report and --lpf are needed after routing")

    try:
        text, ok = summarize(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        text = "report: %s\n0 passed, 1 failed\n" % error
        ok = False
    with open(args.summary, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
