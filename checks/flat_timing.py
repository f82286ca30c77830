#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
DIRECTIONS = ("in", "out")


# PORTS OF THE TILE AGAINST THE TOP'S INSTANCES
def port_widths(text, module):
    header = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not header:
        return None
    widths = {}
    for _, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(1), re.M):
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return widths


def instance_widths(text, module, tiles):
    found = {}
    for match in re.finditer(rf"^\s*{module}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        connections = {}
        for name, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", match.group(2)):
            value = value.strip()
            connections[name] = len(value.strip("{}").split(",")) if value.startswith("{") else int(bool(value))
        found[match.group(1)] = connections
    return {tile: found.get(tile) for tile in tiles}


def compare_ports(tile_netlist, top_netlist, module, tiles):
    lines, failures = [], []
    ports = port_widths(Path(tile_netlist).read_text(), module)
    if not ports:
        return lines, [f"no module {module} in {tile_netlist}"]
    instances = instance_widths(Path(top_netlist).read_text(), module, tiles)
    bits = sum(ports.values())
    for tile, connections in instances.items():
        if connections is None:
            failures.append(f"{tile} is not in {top_netlist}")
            continue
        for name in sorted(set(ports) | set(connections)):
            if ports.get(name) != connections.get(name):
                failures.append(f"{tile}.{name}: tile netlist {ports.get(name, 'no port')}, top connects {connections.get(name, 'nothing')}")
    if not failures:
        lines.append(f"Ports: every tile instance connects the {len(ports)} ports ({bits} bits) of the tile netlist.")
    return lines, failures


def read_pins(path):
    if not path.exists():
        return [], [f"{path.name} is missing"]
    text = path.read_text()
    outline = re.search(r"^outline: routed (.+), tile (.+)$", text, re.M)
    count = re.search(r"^pins: (\d+) in the tile, (\d+) routed to, (\d+) differ$", text, re.M)
    if not outline or not count or not text.rstrip().endswith("END"):
        return [], [f"{path.name} is incomplete"]
    lines = [f"Tile abstract: the top was routed to an outline of {outline[1]} um and {count[2]} pins; "
             f"the tile has {outline[2]} um and {count[1]} pins, {count[3]} of them moved."]
    failures = []
    if outline[1] != outline[2]:
        failures.append(f"the top was routed to a tile outline of {outline[1]} um, the tile has {outline[2]} um")
    if int(count[3]):
        first = re.search(r"^moved: (\S+)", text, re.M)[1]
        failures.append(f"{count[3]} tile pins moved since the top was routed, first {first}")
    return lines, failures


# SESSION REPORTS
def read_report(path, corner, mode, session, tiles):
    problems = []
    if not path.exists():
        return None, [f"{path.name} is missing"]
    text = path.read_text()
    report = {"results": {}, "worst": {check: [] for check in CHECKS}, "ports": {check: {} for check in CHECKS},
              "boundary": {}, "references": {}}
    lines = text.splitlines()
    if not lines or lines[0] != f"FLAT TIMING {corner} {mode} {session}":
        problems.append(f"{path.name} has no heading for {corner} {mode} {session}")
    for line in lines[1:]:
        if match := re.fullmatch(r"RESULT (setup|hold) worst (\S+) tns (\S+) violators (\d+)", line):
            report["results"][match[1]] = (float(match[2]), float(match[3]), int(match[4]))
        elif match := re.fullmatch(r"WORST (setup|hold) (\d+) (\S+) (\S+) (\S+)", line):
            report["worst"][match[1]].append((float(match[3]), match[4], match[5]))
        elif match := re.fullmatch(r"PORT (setup|hold) (\S+) (\S+) (\S+)", line):
            ports = report["ports"][match[1]]
            if match[4] not in ports or float(match[2]) < ports[match[4]][0]:
                ports[match[4]] = (float(match[2]), match[3])
        elif match := re.fullmatch(r"BOUNDARY (\S+) (in|out) (setup|hold) none", line):
            report["boundary"][match[1], match[2], match[3]] = None
        elif match := re.fullmatch(r"BOUNDARY (\S+) (in|out) (setup|hold) (\S+) (\S+) (\S+) (\S+)", line):
            report["boundary"][match[1], match[2], match[3]] = (float(match[5]), match[4], match[6], match[7])
        elif match := re.fullmatch(r"reference (\w+): (.*)", line):
            report["references"][match[1]] = match[2]
        elif match := re.fullmatch(r"unannotated loaded drivers: (\d+)", line):
            report["unannotated"] = int(match[1])
        elif match := re.fullmatch(r"END (\S+) s (\S+) GB", line):
            report["end"] = (float(match[1]), float(match[2]))
        elif not re.match(r"(sdc|leaf cells|constant registers held|unannotated): ", line):
            problems.append(f"{path.name}: unparsed line '{line}'")
    if "end" not in report:
        problems.append(f"{path.name} stops before its end")
    if set(report["results"]) != set(CHECKS):
        problems.append(f"{path.name} lacks the slack of {', '.join(sorted(set(CHECKS) - set(report['results'])))}")
    for check in CHECKS:
        if not report["worst"][check]:
            problems.append(f"{path.name} lists no worst {check} path")
        if not report["ports"][check]:
            problems.append(f"{path.name} lists no {check} port path")
    if "unannotated" not in report:
        problems.append(f"{path.name} does not count unannotated drivers")
    elif report["unannotated"]:
        problems.append(f"{path.name}: {report['unannotated']} loaded drivers have no parasitics")
    for tile in tiles:
        for direction in DIRECTIONS:
            for check in CHECKS:
                key = (tile, direction, check)
                if key not in report["boundary"]:
                    problems.append(f"{path.name} has no {check} row for {tile} {direction}")
                elif report["boundary"][key] is None:
                    problems.append(f"{path.name}: no {check} path {'into' if direction == 'in' else 'out of'} {tile}")
    return report, problems


def number(value):
    return "-" if value is None else f"{value:.1f}"


# Worst, TNS and failing count of the port paths, by endpoint.
def port_slack(ports):
    slacks = [slack for slack, _ in ports.values()]
    return min(slacks), sum(slack for slack in slacks if slack < 0), sum(slack < 0 for slack in slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tiles", nargs="+", required=True)
    parser.add_argument("--tile-module", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    options = parser.parse_args()
    folder = Path(options.folder)

    out, failures = compare_ports(options.tile_netlist, options.top_netlist, options.tile_module, options.tiles)
    lines, problems = read_pins(folder / "pins.rpt")
    out += lines
    failures += problems

    # SLACK
    sessions = {}
    for corner in options.corners:
        for mode in options.modes:
            for session in ("flat", "views"):
                report, problems = read_report(folder / f"{corner}_{mode}.{session}.rpt", corner, mode, session, options.tiles)
                sessions[corner, mode, session] = report
                failures += problems

    out += ["", "Slack of the flat design in ps, port paths that touch no tile aside, and of the top on the tile views beside it", ""]
    out.append(f"{'corner':7} {'mode':6} {'check':6} {'worst':>8} {'TNS':>10} {'failing':>8} {'views':>8}")
    for corner in options.corners:
        for mode in options.modes:
            flat = sessions[corner, mode, "flat"]
            views = sessions[corner, mode, "views"]
            for check in CHECKS:
                if not flat or check not in flat["results"]:
                    out.append(f"{corner:7} {mode:6} {check:6} {'missing':>8}")
                    continue
                worst, tns, count = flat["results"][check]
                view_worst = views["results"].get(check, (None,))[0] if views else None
                out.append(f"{corner:7} {mode:6} {check:6} {worst:8.1f} {tns:10.1f} {count:8d} {number(view_worst):>8}")
                if worst < 0:
                    _, start, end = (flat["worst"][check] or [(None, "?", "?")])[0]
                    failures.append(f"{corner} {mode} {check}: negative slack {worst:.1f} ps at {count} endpoints, "
                                    f"worst {start} to {end}")

    # PORT PATHS
    out += ["", "Port paths that touch no tile in ps, read as sign-off reads the top (tile views, mean arrival over the",
            "top's own registers, sign-off's output rule), and by the old rule (flat reference, timer's output rule)", ""]
    out.append(f"{'corner':7} {'mode':6} {'check':6} {'worst':>8} {'TNS':>10} {'failing':>8} {'old rule':>9} {'failing':>8}")
    for corner in options.corners:
        for mode in options.modes:
            flat = sessions[corner, mode, "flat"]
            views = sessions[corner, mode, "views"]
            for check in CHECKS:
                if not views or not views["ports"][check]:
                    out.append(f"{corner:7} {mode:6} {check:6} {'missing':>8}")
                    continue
                worst, tns, count = port_slack(views["ports"][check])
                old_worst, _, old_count = port_slack(flat["ports"][check]) if flat and flat["ports"][check] else (None, None, 0)
                out.append(f"{corner:7} {mode:6} {check:6} {worst:8.1f} {tns:10.1f} {count:8d} {number(old_worst):>9} {old_count:8d}")
                if worst < 0:
                    end, (_, start) = min(views["ports"][check].items(), key=lambda item: item[1][0])
                    failures.append(f"{corner} {mode} {check}: negative slack {worst:.1f} ps at {count} port paths read as "
                                    f"sign-off reads the top (old rule {number(old_worst)}), worst {start} to {end}")

    # PORT BUDGET REFERENCES
    out += ["", "Core clock reference of the port budgets (at_mean_arrival), ps", ""]
    for corner in options.corners:
        for mode in options.modes:
            for session in ("flat", "views"):
                report = sessions[corner, mode, session]
                if report:
                    out.append(f"{corner:5} {mode:6} {session:6} {report['references'].get('clk', '-')}")

    # TILE BOUNDARIES
    spread = []
    for corner in options.corners:
        for mode in options.modes:
            flat = sessions[corner, mode, "flat"]
            views = sessions[corner, mode, "views"]
            if not flat:
                continue
            out += ["", f"Tile boundary paths, {corner} corner, {mode} mode, ps (difference is flat less view)", ""]
            out.append(f"{'tile':9} {'dir':3} {'check':6} {'flat':>7} {'view':>7} {'diff':>6}  {'flat pin':16} view pin")
            for check in CHECKS:
                for direction in DIRECTIONS:
                    differences = []
                    for tile in options.tiles:
                        flat_row = flat["boundary"].get((tile, direction, check))
                        view_row = views["boundary"].get((tile, direction, check)) if views else None
                        difference = flat_row[0] - view_row[0] if flat_row and view_row else None
                        if difference is not None:
                            differences.append((abs(difference), difference, tile))
                        out.append(f"{tile:9} {direction:3} {check:6} {number(flat_row and flat_row[0]):>7} "
                                   f"{number(view_row and view_row[0]):>7} {number(difference):>6}  "
                                   f"{(flat_row[1] if flat_row else '-'):16} {view_row[1] if view_row else '-'}")
                    if differences:
                        largest = max(differences)
                        mean = sum(entry[1] for entry in differences) / len(differences)
                        spread.append(f"{corner:5} {mode:6} {check:6} {direction:3} mean {mean:+6.1f}  largest {largest[1]:+6.1f} ({largest[2]})")

    out += ["", "Flat less view, by corner, mode, check and direction, ps", ""] + spread

    # WORST PATHS
    out += ["", "Ten worst flat paths, port paths that touch no tile aside, ps"]
    for corner in options.corners:
        for mode in options.modes:
            flat = sessions[corner, mode, "flat"]
            if not flat:
                continue
            for check in CHECKS:
                out += ["", f"{corner} {mode} {check}"]
                out += [f"  {slack:8.1f}  {start} -> {end}" for slack, start, end in flat["worst"][check]]

    out += ["", "Ten worst port paths that touch no tile, ps, read as sign-off reads the top, with the old rule's figure beside"]
    for corner in options.corners:
        for mode in options.modes:
            flat = sessions[corner, mode, "flat"]
            views = sessions[corner, mode, "views"]
            if not views:
                continue
            for check in CHECKS:
                out += ["", f"{corner} {mode} {check}", f"  {'sign-off':>8} {'old rule':>9}"]
                ranked = sorted(views["ports"][check].items(), key=lambda item: item[1][0])[:10]
                for end, (slack, start) in ranked:
                    old = flat["ports"][check].get(end, (None,))[0] if flat else None
                    out.append(f"  {slack:8.1f} {number(old):>9}  {start} -> {end}")

    # VERDICT
    runs = [f"{corner}_{mode}.{session} {report['end'][0]:.0f} s {report['end'][1]:.1f} GB"
            for (corner, mode, session), report in sessions.items() if report and "end" in report]
    out += ["", "Sessions: " + ", ".join(runs), ""]
    out += [f"FAIL {failure}" for failure in failures]
    out.append("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    text = "\n".join(out) + "\n"
    (folder / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
