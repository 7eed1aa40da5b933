#!/usr/bin/env python3
# ============================================================================
# damage.py  Broken link and swapped flops in a netlist copy
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from scan_netlist import damage, pin_net, verilog_name  # noqa: E402

BROKEN_CHAIN = 2
SWAPPED_CHAIN = 5
UNKNOWN_CHAIN = 7


def edit(lines, blocks, chains):
    # Broken link: a flop in the middle of one chain takes a constant
    flops = chains[BROKEN_CHAIN]["flops"]
    name = verilog_name(flops[len(flops) // 2][0])
    number, net = pin_net(lines, blocks[name], "SCD")
    lines[number] = lines[number].replace(f".SCD({net})", ".SCD(1'b0)")
    print(f"damage: chain {BROKEN_CHAIN} broken at {name} (SCD was {net.strip()})")

    # Unknown link: a flop near the end of another chain takes an unknown
    flops = chains[UNKNOWN_CHAIN]["flops"]
    name = verilog_name(flops[len(flops) * 3 // 4][0])
    number, net = pin_net(lines, blocks[name], "SCD")
    lines[number] = lines[number].replace(f".SCD({net})", ".SCD(1'bx)")
    print(f"damage: chain {UNKNOWN_CHAIN} takes an unknown at {name} (SCD was {net.strip()})")

    # Swapped flops: a G3 and a G0 flop of one chain trade clocks, so that the
    # chain no longer visits the groups in order
    flops = chains[SWAPPED_CHAIN]["flops"]
    first = verilog_name(next(flop for flop, group in flops[len(flops) // 8:] if group == 3))
    second = verilog_name(next(flop for flop, group in reversed(flops[:len(flops) - len(flops) // 8]) if group == 0))
    first_line, first_clock = pin_net(lines, blocks[first], "CLK")
    second_line, second_clock = pin_net(lines, blocks[second], "CLK")
    if first_clock == second_clock:
        sys.exit("damage: the two flops share a clock net")
    lines[first_line] = lines[first_line].replace(f".CLK({first_clock})", f".CLK({second_clock})")
    lines[second_line] = lines[second_line].replace(f".CLK({second_clock})", f".CLK({first_clock})")
    print(f"damage: chain {SWAPPED_CHAIN} has G3 flop {first} on {second_clock.strip()} "
          f"and G0 flop {second} on {first_clock.strip()}")


if __name__ == "__main__":
    sys.exit(damage(edit))
