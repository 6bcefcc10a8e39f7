#!/usr/bin/env python3
"""Planted fault for the clock report: every memory of a routed DEF clocked from its wrapper registers' leaf net."""

import re
import sys

from planted import finish, open_target

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: memory_tree_removed.py ROUTED.def OUT.def")
    source, target = sys.argv[1:]
    with open(source) as stream:
        lines = stream.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    headers = [i for i in range(start + 1, end) if lines[i].startswith("    - ")]

    # The memories' own leaf nets, and each macro's clock pins on them
    memory_nets = {}
    for i in headers:
        pins = CONNECTION.findall(lines[i])
        if any(pin == "A_CLK" for _, pin in pins):
            macro = next(instance for instance, pin in pins if pin == "A_CLK")
            memory_nets[i] = (macro, [f"( {instance} {pin} )" for instance, pin in pins if instance == macro])

    # A leaf net of the register tree that clocks registers of the macro's wrapper
    moved = []
    for i, (macro, pins) in memory_nets.items():
        prefix = macro.rsplit(".", 2)[0] + "."
        leaf = next((j for j in headers if j not in memory_nets and any(
            instance.startswith(prefix) and instance != macro and pin == "CLK"
            for instance, pin in CONNECTION.findall(lines[j]))), None)
        if leaf is None:
            raise SystemExit(f"no register leaf net for the wrapper of {macro}")
        for pin in pins:
            lines[i] = lines[i].replace(" " + pin, "", 1)
        net = lines[leaf].split()[1]
        lines[leaf] = lines[leaf].replace(f"- {net} ", f"- {net} {' '.join(pins)} ", 1)
        moved.append(f"{macro.replace(chr(92), '')} onto {net}")
    if not moved:
        raise SystemExit(f"no memory clock pin in {source}")

    with open_target(target) as out:
        out.writelines(lines)
    finish(target)
    print(f"fault: {len(moved)} memories taken off their own clock tree, such as {moved[0]}, in {target}")


if __name__ == "__main__":
    main()
