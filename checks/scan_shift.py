#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
SPARE = re.compile(r"^\\?spare_")
PASS = re.compile(r"^(BUF|HB|INV)")
VT_SUFFIX = "_ASAP7_75t_R"
VT_VARIANTS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


class NetlistError(Exception):
    pass


# NETLIST
def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_module(path, name):
    words = tokens(path)
    position = 0
    while position < len(words):
        if words[position] == "module" and words[position + 1] == name:
            break
        position += 1
    else:
        raise NetlistError(f"{path}: no module {name}")
    position = words.index(";", position) + 1

    widths = {}
    cells = []
    aliases = []
    while words[position] != "endmodule":
        keyword = words[position]
        end = words.index(";", position)
        statement = words[position:end]
        position = end + 1
        if keyword in ("input", "output", "inout", "wire"):
            body = statement[1:]
            bits = None
            if body and body[0] == "[":
                bits = (int(body[1]), int(body[3]))
                body = body[5:]
            for item in body:
                if item != ",":
                    widths[item] = bits
        elif keyword == "assign":
            equal = statement.index("=")
            left = expand(statement[1:equal], widths)
            right = expand(statement[equal + 1:], widths)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths at {' '.join(statement)}")
            aliases.extend(zip(left, right))
        else:
            cells.append(parse_instance(statement, widths, path))
    return widths, cells, aliases


def parse_instance(statement, widths, path):
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: unparsed statement {' '.join(statement[:6])}")
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != ".":
            raise NetlistError(f"{path}: unparsed connection in {name}")
        pin = statement[index + 1]
        depth = 0
        start = index + 3
        index = start
        while True:
            word = statement[index]
            if word == "(":
                depth += 1
            elif word == ")":
                if depth == 0:
                    break
                depth -= 1
            index += 1
        pins[pin] = expand(statement[start:index], widths)
        index += 1
    return master, name, pins


# Bits of an expression, most significant first.
def expand(words, widths):
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                bits.extend(expand(part, widths))
                part = []
            else:
                part.append(word)
        bits.extend(expand(part, widths))
        return bits
    if "'" in words[0]:
        return [words[0]]
    base = words[0]
    if len(words) == 4 and words[1] == "[":
        return [f"{base}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if len(words) == 1:
        bits = widths.get(base)
        if bits is None:
            return [base]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    raise NetlistError(f"unparsed expression {' '.join(words)}")


def pin_bits(pins, pin):
    bits = list(reversed(pins.get(pin, [])))
    return {index: bit for index, bit in enumerate(bits)}


# TRACE
# From a net, follow buffers, delay cells and inverters to the next chain element. Exactly one
# element must be found, or the chain forks or ends in logic.
def next_element(net, loads, where):
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in loads.get(current, []):
            if load[0] == "pass":
                _, master, output = load
                pending.append((output, inversions + master.startswith("INV")))
            else:
                found.append((load, inversions))
    if len(found) != 1:
        described = ", ".join(describe(load) for load, _ in found) or "nothing"
        raise NetlistError(f"{where}: net {net} reaches {described}")
    return found[0]


def describe(load):
    if load[0] == "flop":
        return f"flop {load[1]}"
    if load[0] == "tile":
        return f"{load[1]}.scan_in[{load[2]}]"
    return f"port {load[1]}"


def trace(netlist, module, tile_module=None, tile_chains=None):
    widths, cells, aliases = read_module(netlist, module)
    loads = {}
    flop_outputs = {}
    tile_outputs = {}
    flops = 0
    plain_flops = 0
    spare_flops = 0

    def add(net, load):
        loads.setdefault(net, []).append(load)

    for master, name, pins in cells:
        # Spare flops have their scan pins tied and join a chain only by a metal fix.
        if FLOP.match(master) and SPARE.match(name):
            spare_flops += 1
            continue
        if FLOP.match(master):
            flops += 1
            if "SI" not in pins or "QN" not in pins:
                raise NetlistError(f"{netlist}: scan flop {name} has no SI or QN connection")
            add(pins["SI"][0], ("flop", name))
            flop_outputs[name] = pins["QN"][0]
        elif PASS.match(master) and "A" in pins and "Y" in pins:
            add(pins["A"][0], ("pass", master, pins["Y"][0]))
        elif PLAIN_FLOP.match(master):
            plain_flops += 1
        elif master == tile_module:
            inputs = pin_bits(pins, "scan_in")
            outputs = pin_bits(pins, "scan_out")
            for chain, net in inputs.items():
                add(net, ("tile", name, chain))
                tile_outputs[(name, chain)] = outputs[chain]
    for left, right in aliases:
        add(right, ("pass", "assign", left))

    scan_in = ports_bits(widths, "scan_in")
    scan_out = ports_bits(widths, "scan_out")
    for chain, net in scan_out.items():
        add(net, ("port", net, chain))

    chains = []
    on_chain = set()
    for chain, net in sorted(scan_in.items()):
        try:
            chains.append(trace_chain(chain, net, module, loads, flop_outputs, tile_outputs, tile_chains, on_chain))
        except NetlistError as error:
            chains.append({"chain": chain, "stages": None, "flops": 0, "tiles": [], "inversions": 0,
                           "inverts": False, "order": [], "error": str(error)})
    tile_stages = sum(chain["stages"] or 0 for chain in tile_chains or [])
    instances = len({name for name, _ in tile_outputs})
    return {"module": module, "netlist": str(netlist), "scan_flops": flops, "plain_flops": plain_flops,
            "spare_flops": spare_flops,
            "scan_stages": flops + instances * tile_stages,
            "flops_on_chains": sum(chain["flops"] for chain in chains), "chains": chains}


def trace_chain(chain, net, module, loads, flop_outputs, tile_outputs, tile_chains, on_chain):
    stages = 0
    top_flops = 0
    inversions = 0
    tiles = []
    order = []
    where = f"{module} chain {chain}"
    while True:
        load, extra = next_element(net, loads, where)
        inversions += extra
        if load[0] == "port":
            if load[2] != chain:
                raise NetlistError(f"{where}: ends on scan_out[{load[2]}] after {stages} stages")
            break
        if load[0] == "flop":
            if load[1] in on_chain:
                raise NetlistError(f"{where}: flop {load[1]} is reached twice")
            on_chain.add(load[1])
            order.append(load[1])
            stages += 1
            top_flops += 1
            inversions += 1
            net = flop_outputs[load[1]]
        else:
            _, name, sub = load
            if not tile_chains or sub >= len(tile_chains) or tile_chains[sub]["stages"] is None:
                raise NetlistError(f"{where}: reaches {name}.scan_in[{sub}] with no traced tile chain")
            if (name, sub) in on_chain:
                raise NetlistError(f"{where}: {name} chain {sub} is reached twice")
            on_chain.add((name, sub))
            tiles.append(f"{name}/{sub}")
            order.append(f"{name}/{sub}")
            stages += tile_chains[sub]["stages"]
            inversions += tile_chains[sub]["inversions"]
            net = tile_outputs[(name, sub)]
    return {"chain": chain, "stages": stages, "flops": top_flops, "tiles": tiles,
            "inversions": inversions, "inverts": inversions % 2 == 1, "order": order}


def ports_bits(widths, name):
    if name not in widths:
        raise NetlistError(f"no port {name}")
    high, low = widths[name] if widths[name] else (0, 0)
    return {bit: f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}


# The top's tiles are the instances of the module whose chains the tile's trace gives.
def command_trace(arguments):
    tile_module, tile_chains = None, None
    if arguments.tile:
        tile = json.loads(Path(arguments.tile).read_text())
        tile_module, tile_chains = tile["module"], tile["chains"]
    result = trace(arguments.netlist, arguments.module, tile_module, tile_chains)
    Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")

    # The simulation window takes a quarter more than the longest chain found here, so that a
    # chain longer than the netlist says still shows its marker and fails on its length.
    # A chain that could not be traced may hold every scan flop.
    traced = [chain["stages"] for chain in result["chains"] if chain["stages"] is not None]
    longest = max(traced) if len(traced) == len(result["chains"]) else result["scan_stages"]
    window = longest + max(64, longest // 4)
    Path(arguments.plusargs).write_text(f"+window={window}\n+pattern={2 * window}\n")
    for chain in result["chains"]:
        if chain["stages"] is None:
            print(f"{arguments.module} chain {chain['chain']:2d}: {chain['error']}")
            continue
        print(f"{arguments.module} chain {chain['chain']:2d}: {chain['stages']:5d} stages, "
              f"{chain['flops']:5d} flops of its own, {len(chain['tiles'])} tile chains, "
              f"{chain['inversions']} inversions")
    off = result["scan_flops"] - result["flops_on_chains"]
    print(f"{arguments.module}: {result['scan_flops']} scan flops, {off} on no complete chain, "
          f"{result['plain_flops']} flops without scan, {result['spare_flops']} spare flops")


# CELL MODELS
# The platform ships models of the regular-Vt cells only. The low and super-low Vt cells have
# the same functions, so their models are the regular ones under the other names. The copies
# go to the build folder, never into the repository.
def command_cells(arguments):
    sources = sorted(Path(arguments.models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise NetlistError(f"{arguments.models}: no cell models")
    files = []
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for source in sources:
        text = source.read_text()
        for suffix in (VT_SUFFIX,) + VT_VARIANTS:
            target = output / source.name.replace("_RVT_", "_" + suffix.rsplit("_", 1)[1] + "VT_")
            target.write_text(text.replace(VT_SUFFIX, suffix))
            files.append(str(target))
    Path(arguments.list).write_text("".join(f"{name}\n" for name in files))


# JUDGE
RESULT = re.compile(r"^SCAN CHAIN (\d+) STAGES (-?\d+) INVERTS (\d) COMPARED (\d+) MISMATCHES (\d+)\s*$")
DONE = re.compile(r"^SCAN SHIFT DONE CHAINS (\d+) CYCLES (\d+)\s*$")


def command_judge(arguments):
    expected = json.loads(Path(arguments.trace).read_text())
    measured = {}
    done = None
    for line in Path(arguments.log).read_text().splitlines():
        match = RESULT.match(line)
        if match:
            chain, stages, inverts, compared, mismatches = map(int, match.groups())
            measured[chain] = {"stages": stages, "inverts": bool(inverts), "compared": compared,
                               "mismatches": mismatches}
        match = DONE.match(line)
        if match:
            done = (int(match.group(1)), int(match.group(2)))

    failures = []
    if arguments.status == 124:
        failures.append("the simulation ran out of time")
    elif arguments.status:
        failures.append(f"the simulation ended with status {arguments.status}")
    if done is None:
        failures.append("the simulation did not finish")
    if done and done[0] != len(expected["chains"]):
        failures.append(f"{done[0]} chains simulated, {len(expected['chains'])} in the netlist")
    off = expected["scan_flops"] - expected["flops_on_chains"]
    if off:
        failures.append(f"{off} of {expected['scan_flops']} scan flops are on no complete chain")

    # per chain
    rows = []
    for chain in expected["chains"]:
        index = chain["chain"]
        netlist = chain["stages"]
        if netlist is None:
            failures.append(f"chain {index}: netlist trace stops: {chain['error']}")
        result = measured.get(index)
        if result is None:
            failures.append(f"chain {index}: no result from the simulation")
            rows.append((chain, None))
            continue
        stages = result["stages"]
        if stages <= 0:
            failures.append(f"chain {index}: the marker did not come out")
        elif netlist is not None and stages != netlist:
            failures.append(f"chain {index}: {stages} stages simulated, {netlist} in the netlist")
        if stages > 0 and netlist is not None and result["inverts"] != chain["inverts"]:
            failures.append(f"chain {index}: {polarity(result['inverts'])} in the simulation, "
                            f"{polarity(chain['inverts'])} by the netlist")
        if stages > 0 and result["compared"] < 2 * stages:
            failures.append(f"chain {index}: {result['compared']} random bits compared, "
                            f"fewer than twice its {stages} stages")
        if result["mismatches"]:
            failures.append(f"chain {index}: {result['mismatches']} bits differ")
        rows.append((chain, result))

    # balance
    core = [chain["stages"] for chain in expected["chains"] if chain["chain"] < arguments.core_chains]
    spread = None
    if core and None not in core and min(core) > 0:
        spread = 100.0 * (max(core) - min(core)) / min(core)
        if spread > arguments.balance:
            failures.append(f"chains 0 to {arguments.core_chains - 1}: spread {spread:.1f}% "
                            f"over the limit of {arguments.balance:g}%")
    else:
        failures.append(f"chains 0 to {arguments.core_chains - 1}: balance not measured")

    # report
    report = [f"scan shift of {expected['module']}, {expected['netlist']}", "",
              "chain  netlist  simulated  inverts  random bits  mismatches  tile chains"]
    for chain, result in rows:
        netlist = "-" if chain["stages"] is None else str(chain["stages"])
        if result is None:
            simulated, inverts, compared, mismatches = "-", "-", "-", "-"
        else:
            simulated = str(result["stages"])
            inverts = "-" if result["stages"] <= 0 else ("yes" if result["inverts"] else "no")
            compared, mismatches = str(result["compared"]), str(result["mismatches"])
        report.append(f"{chain['chain']:5d}  {netlist:>7}  {simulated:>9}  {inverts:>7}  {compared:>11}  "
                      f"{mismatches:>10}  {len(chain['tiles']):11d}")
    report.append("")
    if spread is not None:
        report.append(f"chains 0 to {arguments.core_chains - 1}: {min(core)} to {max(core)} stages, "
                      f"spread {spread:.1f}% (limit {arguments.balance:g}%)")
    report.append(f"scan flops: {expected['scan_flops']}, on no complete chain: {off}; "
                  f"flops without scan: {expected['plain_flops']}; spare flops: {expected.get('spare_flops', 0)}")
    if done:
        report.append(f"simulated: {done[0]} chains, {done[1]} shift cycles each, in {arguments.seconds} s")
    report.extend(f"FAIL {failure}" for failure in failures)
    report.append("scan shift: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(report) + "\n"
    Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def polarity(inverts):
    return "inverted" if inverts else "true"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("models")
    cells.add_argument("output")
    cells.add_argument("list")

    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("module")
    tracing.add_argument("output")
    tracing.add_argument("plusargs")
    tracing.add_argument("--tile")

    judge = commands.add_parser("judge")
    judge.add_argument("trace")
    judge.add_argument("log")
    judge.add_argument("report")
    judge.add_argument("--core-chains", type=int, required=True)
    judge.add_argument("--balance", type=float, required=True)
    judge.add_argument("--status", type=int, required=True)
    judge.add_argument("--seconds", type=int, default=0)

    arguments = parser.parse_args()
    try:
        if arguments.command == "cells":
            command_cells(arguments)
            return 0
        if arguments.command == "trace":
            command_trace(arguments)
            return 0
        return command_judge(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
