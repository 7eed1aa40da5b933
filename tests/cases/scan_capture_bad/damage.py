#!/usr/bin/env python3
# ============================================================================
# damage.py  Reordered chain and open capture input in a netlist copy
# ============================================================================

import argparse
import json
import re
import sys

REORDERED_CHAIN = 3
OPEN_CHAIN = 6


def verilog_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def instance_blocks(lines):
    """Line ranges of every instance, by instance name."""
    blocks, start, name = {}, None, None
    for number, line in enumerate(lines):
        match = re.match(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", line)
        if match and start is None:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(");"):
            blocks[name] = (start, number + 1)
            start = None
    return blocks


def pin_net(lines, block, pin):
    for number in range(*block):
        match = re.search(rf"\.{pin}\((.*?)\)(?=[,)])", lines[number])
        if match:
            return number, match.group(1)
    sys.exit(f"damage: no pin {pin} in the instance at line {block[0] + 1}")


def connect(lines, block, pin, net):
    number, old = pin_net(lines, block, pin)
    lines[number] = lines[number].replace(f".{pin}({old})", f".{pin}({net})")
    return old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.netlist).read().splitlines(keepends=True)
    blocks = instance_blocks(lines)
    chains = json.load(open(args.chains))["chains"]

    # Reordered links: two neighbours of one group trade places, so the chain
    # keeps its length and group order but no longer matches its trace
    flops = chains[REORDERED_CHAIN]["flops"]
    middle = len(flops) // 2
    start = next(i for i in range(middle, len(flops) - 2) if flops[i][1] == flops[i + 1][1])
    first, second, after = (blocks[verilog_name(flops[i][0])] for i in (start, start + 1, start + 2))
    _, into_first = pin_net(lines, first, "SCD")
    _, into_second = pin_net(lines, second, "SCD")
    _, into_after = pin_net(lines, after, "SCD")
    connect(lines, second, "SCD", into_first)
    connect(lines, first, "SCD", into_after)
    connect(lines, after, "SCD", into_second)
    print(f"damage: chain {REORDERED_CHAIN} positions {start} and {start + 1} swapped "
          f"({verilog_name(flops[start][0])}, {verilog_name(flops[start + 1][0])})")

    # Open capture input: the data pin of a decimator ring flop, which loads
    # in every capture, is left unconnected. A flop behind a closed clock
    # gate or a hold multiplexer would keep its deposited state and hide the
    # fault.
    flops = chains[OPEN_CHAIN]["flops"]
    name = verilog_name(next(flop for flop, _ in flops if flop.startswith(("u_dec_a/ring", "u_dec_b/ring"))))
    old = connect(lines, blocks[name], "D", "")
    print(f"damage: chain {OPEN_CHAIN} flop {name} has D open (was {old.strip()})")

    open(args.out, "w").writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
