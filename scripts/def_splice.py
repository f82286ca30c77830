import argparse
import collections
import os
import re
import sys

WIRING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
PIN = re.compile(r"\( (\S+) (\S+) \)")


class SpliceError(Exception):
    pass


# DEF SECTIONS
# A DEF is kept as its lines outside the NETS section (the frame, with the NETS line itself
# standing in for the section) and the net entries in file order.
def read_def(path, frame=True):
    lines = open(path).read().split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line)]
    ends = [index for index, line in enumerate(lines) if line == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"{path}: no single NETS section")
    begin, end = starts[0], ends[0]
    entries = collections.OrderedDict()
    name = None
    for number, line in enumerate(lines[begin + 1:end], begin + 2):
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            if name in entries:
                raise SpliceError(f"{path}:{number}: net {name} is written twice")
            entries[name] = [line]
        elif name is None:
            raise SpliceError(f"{path}:{number}: text ahead of the first net")
        else:
            entries[name].append(line)
    return (lines[:begin + 1] + lines[end:] if frame else None), begin, entries


def split_entry(path, name, body):
    """Header lines (pins and properties) and wiring lines of one net entry."""
    for index, line in enumerate(body):
        if WIRING.match(line):
            for later in body[index + 1:]:
                if later.lstrip().startswith("+ "):
                    raise SpliceError(f"{path}: net {name} has a property after its wiring")
            return body[:index], body[index:]
    return body, []


def header_tokens(lines):
    text = " ".join(lines).rstrip()
    if text.endswith(";"):
        text = text[:-1]
    pins = collections.Counter(PIN.findall(text))
    rest = PIN.sub(" ", text).split()
    return pins, rest


# WIRING SUMMARY
# Counts each wire segment by its layer, each via by its name and each patch by its layer.
def count_wiring(lines, segments, vias, patches):
    text = " ".join(line.strip() for line in lines).rstrip(" ;")
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        points = 0
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                patches[layer] += 1
                index += 1
            elif token.startswith("("):
                points += 1
                if points > 1:
                    segments[layer] += 1
            elif token in ("STYLE", "TAPERRULE", "MASK"):
                index += 1
            elif token in ("TAPER", "VIRTUAL") or token.isdigit():
                pass
            else:
                vias[token] += 1
            index += 1


def main():
    parser = argparse.ArgumentParser(
        description="Puts the ECO router's wiring of the touched nets into the patched DEF.")
    parser.add_argument("--start", required=True, help="DEF of the release layout")
    parser.add_argument("--patched", required=True, help="DEF with the new connectivity")
    parser.add_argument("--routed", required=True, help="DEF that the ECO route wrote")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    options = parser.parse_args()

    touched = []
    for line in open(options.nets):
        name = line.strip()
        if name and not name.startswith("#"):
            touched.append(name)
    touched_set = set(touched)
    if not touched:
        raise SpliceError(f"{options.nets}: no nets")

    start_frame, _, start_nets = read_def(options.start)
    patched_frame, begin, patched_nets = read_def(options.patched)

    # Only the count of nets may change outside the NETS section.
    if len(start_frame) != len(patched_frame):
        raise SpliceError(f"{options.patched}: {len(patched_frame)} lines outside NETS, "
                          f"{len(start_frame)} in {options.start}")
    for index, (old, new) in enumerate(zip(start_frame, patched_frame)):
        if old != new and index != begin:
            raise SpliceError(f"{options.patched}: line outside NETS differs from the start DEF:\n"
                              f"  start:   {old[:160]}\n  patched: {new[:160]}")
    if patched_frame[begin] != f"NETS {len(patched_nets)} ;":
        raise SpliceError(f"{options.patched}: '{patched_frame[begin]}' for {len(patched_nets)} nets")

    # Every net that the patch leaves must be exactly as it was.
    for name in sorted(set(start_nets) | set(patched_nets)):
        if name in touched_set:
            continue
        if name not in patched_nets:
            raise SpliceError(f"net {name} is missing from {options.patched} and not listed as touched")
        if name not in start_nets:
            raise SpliceError(f"net {name} is new in {options.patched} and not listed as touched")
        if start_nets[name] != patched_nets[name]:
            raise SpliceError(f"net {name} differs from the start DEF and is not listed as touched")

    # The route session writes the held nets as special nets, whose entries under NETS list
    # their pins only. Wiring there on any other net means that the router was free to move it.
    _, _, routed_nets = read_def(options.routed, frame=False)
    loose = sorted(name for name, lines in routed_nets.items()
                   if name not in touched_set and split_entry(options.routed, name, lines)[1])
    if loose:
        raise SpliceError(f"{options.routed}: {len(loose)} nets outside the touched list are "
                          f"routed as ordinary nets, such as {loose[0]}")

    # Touched nets keep the patched header and take the routed wiring.
    segments = collections.Counter()
    vias = collections.Counter()
    patches = collections.Counter()
    spliced = {}
    for name in touched:
        if name not in patched_nets:
            raise SpliceError(f"touched net {name} is not in {options.patched}")
        if name not in routed_nets:
            raise SpliceError(f"touched net {name} is not in {options.routed}")
        header, wiring = split_entry(options.patched, name, patched_nets[name])
        if wiring:
            raise SpliceError(f"touched net {name} still has wiring in {options.patched}")
        routed_header, routed_wiring = split_entry(options.routed, name, routed_nets[name])
        pins, properties = header_tokens(header)
        routed_pins, routed_properties = header_tokens(routed_header)
        if pins != routed_pins:
            raise SpliceError(f"touched net {name}: the routed pins differ from the patched ones")
        if properties != routed_properties:
            raise SpliceError(f"touched net {name}: '{' '.join(routed_properties)}' routed, "
                              f"'{' '.join(properties)}' patched")
        if len(pins) > 1 and not routed_wiring:
            raise SpliceError(f"touched net {name} has {len(pins)} pins and no wiring")
        if routed_wiring:
            last = header[-1].rstrip()
            if not last.endswith(";"):
                raise SpliceError(f"{options.patched}: net {name} does not end its entry")
            header = header[:-1] + [last[:-1].rstrip()]
            count_wiring(routed_wiring, segments, vias, patches)
        spliced[name] = header + routed_wiring

    body = []
    for name, lines in patched_nets.items():
        body += spliced.get(name, lines)
    output = patched_frame[:begin + 1] + body + patched_frame[begin + 1:]
    written = options.out + ".part"
    with open(written, "w") as channel:
        channel.write("\n".join(output))

    # The written file is read back and held to the start DEF once more before it takes its
    # name.
    out_frame, _, out_nets = read_def(written)
    if len(out_frame) != len(start_frame) or any(
            old != new for index, (old, new) in enumerate(zip(start_frame, out_frame)) if index != begin):
        raise SpliceError(f"{written}: lines outside NETS differ from the start DEF")
    for name, lines in out_nets.items():
        if name not in touched_set and start_nets.get(name) != lines:
            raise SpliceError(f"{written}: net {name} differs from the start DEF")
    os.replace(written, options.out)

    held = len(out_nets) - len(touched)
    print(f"def_splice: {len(touched)} nets spliced, {held} held nets and every line outside NETS "
          f"equal to {options.start}")
    print(f"  nets: {' '.join(touched)}")
    for layer in sorted(set(segments) | set(patches)):
        print(f"  {layer}: {segments[layer]} segments, {patches[layer]} patches")
    for via in sorted(vias):
        print(f"  {via}: {vias[via]} vias")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"def_splice: FAIL {error}")
        sys.exit(1)
