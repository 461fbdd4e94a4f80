#!/usr/bin/env python3
# ==============================================================================
# scan_swapped_links.py
# Netlist copy with two scan links swapped
# ==============================================================================

import argparse
import re
from pathlib import Path


def instance_text(netlist: str, instance: str) -> re.Match:
    name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else f"\\{instance} "
    pattern = re.compile(r"^\s*SDF\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(netlist)
    if match is None:
        raise SystemExit(f"{instance} is not a scan flop of the netlist")
    return match


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()

    flops = []
    for line in arguments.chains.read_text().splitlines()[1:]:
        words = line.split(None, 3)
        if len(words) == 4 and int(words[0]) == arguments.chain:
            flops.append(words[3].strip().replace("\\[", "[").replace("\\]", "]"))
    first, second = flops[arguments.position], flops[arguments.position + 1]

    # Each flop takes the scan input of the other
    text = arguments.netlist.read_text()
    edits = []
    for own, other in ((first, second), (second, first)):
        own_match = instance_text(text, own)
        other_match = instance_text(text, other)
        other_net = re.search(r"\.SI\(([^)]*)\)", other_match.group(1)).group(1)
        pins = re.sub(r"\.SI\([^)]*\)", f".SI({other_net})", own_match.group(1))
        edits.append((own_match.start(1), own_match.end(1), pins))
    for start, end, pins in sorted(edits, reverse=True):
        text = text[:start] + pins + text[end:]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"chain {arguments.chain}: swapped the scan inputs of {first} and {second}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
