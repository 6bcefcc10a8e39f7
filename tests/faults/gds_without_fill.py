#!/usr/bin/env python3
"""Planted fault for the fill timing check: the routed GDS replaced by the flow's GDS before the density fill."""

import sys

from planted import copy_file


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_without_fill.py FLOW.gds OUT.gds")
    source, target = sys.argv[1:]
    copy_file(source, target)
    print(f"fault: {target} is a copy of {source}, which has no density fill")


if __name__ == "__main__":
    main()
