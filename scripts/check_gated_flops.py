#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter
from pathlib import Path

GATED_LIMIT = 0.92
LISTED_GROUPS = 20

flop_cell = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
gate_cell = re.compile(r"^ICG")
repeater_cell = re.compile(r"^(BUF|HB|INV|CKINV)")
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def default_netlist():
    build = Path(__file__).resolve().parent.parent / "build" / "ess_slice"
    for name in ("final.v", "place.v"):
        if (build / name).exists():
            return build / name
    return build / "synth.v"


def statements(text):
    words = []
    for item in token.finditer(text):
        word = item.group(0)
        if word.startswith("/*") or word.startswith("//"):
            continue
        if word.startswith("\\"):
            word = word[1:]
        if word == ";" or word == "endmodule":
            if words:
                yield words
            words = []
        else:
            words.append(word)


def net_names(words):
    text = "".join(words)
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1].split(",")
    return [text]


def read_netlist(path):
    instances = []
    aliases = {}
    modules = 0
    for words in statements(Path(path).read_text()):
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            split = words.index("=")
            targets = net_names(words[1:split])
            sources = net_names(words[split + 1:])
            if len(targets) == len(sources):
                aliases.update(zip(targets, sources))
            continue
        if len(words) < 3 or words[2] != "(":
            continue

        pins = {}
        position = 3
        while position < len(words):
            if words[position] == "." and position + 2 < len(words):
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = words[start:end]
                position = end + 1
            else:
                position += 1
        instances.append((head, words[1], {pin: "".join(net) for pin, net in pins.items()}))
    return instances, aliases, modules


def flop_group(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"_\d+_$", "", name)
    return name if name else "(unnamed)"


def main():
    netlist = Path(sys.argv[1]) if len(sys.argv) > 1 else default_netlist()
    if not netlist.exists():
        print(f"FAIL check_gated_flops: no netlist at {netlist}")
        return 1

    instances, aliases, modules = read_netlist(netlist)
    print(f"check_gated_flops: {os.path.relpath(netlist)}")
    if modules != 1:
        print(f"FAIL check_gated_flops: expected one flat module, found {modules}")
        return 1

    # CLOCK NET DRIVERS
    repeater_input = {}
    gated_clocks = set()
    gates = 0
    for cell, name, pins in instances:
        if gate_cell.match(cell):
            gates += 1
            gated_clocks.add(pins.get("GCLK"))
        elif repeater_cell.match(cell) and "A" in pins and "Y" in pins:
            repeater_input[pins["Y"]] = pins["A"]

    # FLOP CLOCK TRACE
    gated = 0
    ungated = []
    for cell, name, pins in instances:
        if not flop_cell.match(cell):
            continue
        net = pins.get("CLK")
        for _ in range(64):
            if net in aliases:
                net = aliases[net]
            elif net in repeater_input:
                net = repeater_input[net]
            else:
                break
        if net in gated_clocks:
            gated += 1
        else:
            ungated.append(name)

    flops = gated + len(ungated)
    if flops == 0:
        print("FAIL check_gated_flops: no flip-flops found")
        return 1

    share = gated / flops
    print(f"  flops {flops}, gated {gated}, ungated {len(ungated)}, clock gates {gates}")

    # SPARE FLOPS
    # A spare map names the spare flops, which are counted as ungated and listed by name, since their clock
    # pins stay tied until an ECO connects them.
    spare_map = os.environ.get("GATED_SPARES")
    if spare_map:
        if not Path(spare_map).exists():
            print(f"FAIL check_gated_flops: no spare map at {spare_map}")
            return 1
        spares = [line.split(",")[0] for line in Path(spare_map).read_text().splitlines()[2:]
                  if line.split(",")[1].startswith("SDFH")]
        unused = [name for name in ungated if name in spares]
        print(f"  spare flops ungated, their clock tied until an ECO connects them: {len(unused)} of {len(spares)} in the map")
        for name in unused:
            print(f"    {name}")
        ungated = [name for name in ungated if name not in spares]
    if ungated:
        groups = Counter(flop_group(name) for name in ungated)
        print(f"  ungated flops by name ({len(groups)} groups, first {LISTED_GROUPS}):")
        for group, count in groups.most_common(LISTED_GROUPS):
            print(f"    {count:6d}  {group}")

    verdict = "PASS" if share >= GATED_LIMIT else "FAIL"
    print(f"{verdict} check_gated_flops: {100.0 * share:.1f}% of {flops} flops behind clock gates "
          f"(limit {100.0 * GATED_LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
