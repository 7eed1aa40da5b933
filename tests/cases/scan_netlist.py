# ============================================================================
# scan_netlist.py  Netlist edits shared by the scan damage cases
# ============================================================================

import argparse
import json
import re
import sys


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


def damage(edit):
    """Reads the netlist and traced chains, applies edit, writes the copy."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.netlist).read().splitlines(keepends=True)
    blocks = instance_blocks(lines)
    chains = json.load(open(args.chains))["chains"]
    edit(lines, blocks, chains)
    open(args.out, "w").writelines(lines)
    return 0
