#!/usr/bin/env python3
# ============================================================================
# damage.py  Reordered chain and open capture input in a netlist copy
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from scan_netlist import connect, damage, pin_net, verilog_name  # noqa: E402

REORDERED_CHAIN = 3
OPEN_CHAIN = 6


def edit(lines, blocks, chains):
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


if __name__ == "__main__":
    sys.exit(damage(edit))
