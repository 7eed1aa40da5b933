#!/usr/bin/env python3
# ============================================================================
# eco_spef_move.py  Moves a routed net's parasitics behind a new buffer
# ============================================================================
# The patch round (eco_patch.tcl) puts a buffer beside a weak driver of a
# long routed net: the driver's pin moves to a new short net that reaches
# the buffer's input, and the buffer's output drives the old wire. The wire
# keeps its extracted parasitics, so that the round stays timed on the
# extraction: the net's section in the SPEF is handed to the buffer's output
# net, with the driver's pin node made the buffer's output pin, and the
# driver's new net gets a section of its own for the few microns to the
# buffer beside it. Coupling to other nets stays on the wire's nodes.
#
# Each line of --moves holds, as names in the database's spelling:
#   old_net driver_inst driver_pin driver_master buffer_inst buffer_master new_net
# where new_net is the buffer's output net, which took the loads, and
# old_net is left joining the driver to the buffer's input.
import argparse
import re
import sys

# The short net from the driver to the buffer beside it, in the file's own
# capacitance unit (pF scaled by its C_UNIT) and ohms: about 2 um of Metal1
STUB_CAP = 0.0002
STUB_RES = 2.0


def plain(name):
    """A name without its escapes, as the database's and the SPEF's differ:
    the database writes read_data\\[24\\]$_DFF_P_, the SPEF also escapes $."""
    return re.sub(r"\\(.)", r"\1", name)


def spelled(name):
    """A plain name in the SPEF's spelling"""
    return re.sub(r"([\[\]$])", r"\\\1", name)


def fail(message):
    sys.stderr.write(f"eco_spef_move: {message}\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    moves = []
    with open(args.moves) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7:
                fail(f"{args.moves}:{number}: 7 fields wanted, found {len(fields)}")
            moves.append(fields)
    if not moves:
        fail(f"{args.moves}: no moves")

    with open(args.spef) as handle:
        text = handle.read()

    # Name map
    start = text.find("*NAME_MAP")
    end = text.find("\n\n", start)
    if start < 0 or end < 0:
        fail(f"{args.spef}: no name map")
    names = {}
    last = 0
    for line in text[start:end].splitlines()[1:]:
        index, _, name = line.partition(" ")
        if not index.startswith("*") or not name:
            fail(f"{args.spef}: name map line not understood: {line}")
        names[plain(name)] = (index[1:], name)
        last = max(last, int(index[1:]))
    map_lines = text[start:end].splitlines()

    added_map = []
    new_sections = []
    for old_net, driver, pin, driver_master, buffer, buffer_master, new_net in moves:
        old_net, driver, buffer, new_net = (plain(name) for name in (old_net, driver, buffer, new_net))
        for name in (old_net, driver):
            if name not in names:
                fail(f"{name} is not in the name map of {args.spef}")
        if buffer in names or new_net in names:
            fail(f"{buffer} or {new_net} is in the name map already")
        net_index, old_spelling = names[old_net]
        driver_index = names[driver][0]
        last += 1
        buffer_index = str(last)
        last += 1
        stub_index = str(last)
        # The wire's section becomes the buffer output net's
        map_lines = [f"*{net_index} {spelled(new_net)}" if line == f"*{net_index} {old_spelling}" else line
                     for line in map_lines]
        added_map += [f"*{stub_index} {old_spelling}", f"*{buffer_index} {spelled(buffer)}"]
        names[new_net] = (net_index, spelled(new_net))
        names[old_net] = (stub_index, old_spelling)
        names[buffer] = (buffer_index, spelled(buffer))

        header = re.compile(r"^\*D_NET \*%s [^\n]*\n" % net_index, re.M)
        found = header.search(text)
        if not found:
            fail(f"no section for {old_net} (*{net_index}) in {args.spef}")
        close = text.find("*END", found.end())
        if close < 0:
            fail(f"section of {old_net} has no *END")
        section = text[found.start():close]
        driver_node = f"*{driver_index}:{pin}"
        if driver_node not in section:
            fail(f"driver pin {driver}/{pin} is not in the section of {old_net}")
        lines = []
        for line in section.split("\n"):
            if line.startswith("*I ") and line.split()[1] == driver_node:
                line = f"*I *{buffer_index}:X O *D {buffer_master}"
            lines.append(re.sub(re.escape(driver_node) + r"(?=\s|$)", f"*{buffer_index}:X", line))
        text = text[:found.start()] + "\n".join(lines) + text[close:]
        new_sections.append("\n".join([
            f"*D_NET *{stub_index} {STUB_CAP * 1.5:g}",
            "*CONN",
            f"*I {driver_node} O *D {driver_master}",
            f"*I *{buffer_index}:A I *D {buffer_master}",
            "*CAP",
            f"1 {driver_node} {STUB_CAP:g}",
            f"2 *{buffer_index}:A {STUB_CAP / 2:g}",
            "*RES",
            f"1 {driver_node} *{buffer_index}:A {STUB_RES:g}",
            "*END",
            ""]))

    start = text.find("*NAME_MAP")
    end = text.find("\n\n", start)
    text = text[:start] + "\n".join(map_lines + added_map) + text[end:]
    if not text.endswith("\n"):
        text += "\n"
    text += "\n" + "\n".join(new_sections)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco_spef_move: {len(moves)} nets moved behind new buffers, written to {args.output}")


if __name__ == "__main__":
    main()
