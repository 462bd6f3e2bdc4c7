#!/usr/bin/env python3
"""Scan flop cut out of its chain"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chain", type=int, default=7)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Index every instance by its pins
    instances = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads[net].append((name, pin))
    print(f"cut: {len(instances)} instances in {args.netlist}")

    # Follow buffers and inverters from a net to the next scan input
    def next_flop(net):
        found = []
        for name, pin in loads.get(net, []):
            master, pins, _span = instances[name]
            if pin == "SI":
                found.append(name)
            elif pin == "A" and set(pins) == {"A", "Y"}:
                found.extend(next_flop(pins["Y"]))
        return found

    # Walk the chain from its scan input
    chain = []
    net = f"scan_in[{args.chain}]"
    while True:
        flops = next_flop(net)
        if not flops:
            break
        if len(flops) > 1 or flops[0] in chain:
            sys.exit(f"cut: chain {args.chain} forks or loops after {len(chain)} flops")
        chain.append(flops[0])
        pins = instances[flops[0]][1]
        net = pins.get("QN", pins.get("Q"))
    if len(chain) < 3:
        sys.exit(f"cut: chain {args.chain} holds only {len(chain)} flops")
    print(f"cut: chain {args.chain} holds {len(chain)} flops")

    # Feed the flop after the middle one from the middle one's scan input
    middle = len(chain) // 2
    cut, following = chain[middle], chain[middle + 1]
    feed = instances[cut][1]["SI"]
    _master, _pins, (start, end) = instances[following]
    body = re.sub(r"\.SI\s*\([^()]*\)", lambda _match: f".SI({feed} )", text[start:end])
    args.netlist.write_text(text[:start] + body + text[end:])
    cut, following = cut.lstrip("\\"), following.lstrip("\\")
    print(f"cut: {cut} left out of chain {args.chain}, {following} now shifts from {feed}")


if __name__ == "__main__":
    main()
