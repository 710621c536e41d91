#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

instance_head = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
flavour_suffix = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
physical_cell = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def default_netlist():
    build = Path(__file__).resolve().parent.parent / "build" / "ess_slice"
    for name in ("final.v", "place.v"):
        if (build / name).exists():
            return build / name
    return build / "synth.v"


def main():
    netlist = Path(sys.argv[1]) if len(sys.argv) > 1 else default_netlist()
    if not netlist.exists():
        print(f"FAIL check_vt_share: no netlist at {netlist}")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    other = {}
    macros = 0
    physical = 0
    with open(netlist) as handle:
        for line in handle:
            match = instance_head.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            if cell.startswith("fakeram_"):
                macros += 1
                continue
            # Tap, filler and decap cells carry no logic and are left out, which can only raise the share.
            if physical_cell.match(cell):
                physical += 1
                continue
            suffix = flavour_suffix.search(cell)
            if suffix:
                counts[FLAVOURS[suffix.group(1)]] += 1
            else:
                other[cell] = other.get(cell, 0) + 1

    # Cells without a flavour suffix are listed but left out of the total, so they cannot dilute the share.
    total = sum(counts.values())
    print(f"check_vt_share: {os.path.relpath(netlist)}")
    if total == 0:
        print("FAIL check_vt_share: no standard cells found")
        return 1

    print(f"  {'flavour':8} {'cells':>8} {'share':>7}")
    for name, count in counts.items():
        print(f"  {name:8} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"  {'total':8} {total:8d}")
    print(f"  excluded: {macros} macros, {physical} tap, filler and decap cells")
    if other:
        print(f"  excluded, no flavour suffix: {sum(other.values())} ({', '.join(sorted(other)[:5])})")

    share = counts["SLVT"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} check_vt_share: SLVT {100.0 * share:.1f}% of {total} cells (limit {100.0 * SLVT_LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
