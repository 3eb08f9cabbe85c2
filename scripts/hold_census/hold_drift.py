#!/usr/bin/env python3
"""Hold slack from the tree stage to the routed database, endpoint by
endpoint, from two files of hold_slacks.tcl. Prints how far the routed
slack fell below the tree stage's for the endpoints that the tree stage
left within reach of its margin, and how many of them the routed database
would leave under each margin."""
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"HOLD DRIFT FAIL: {path}:{number}: can't parse '{line.strip()}'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"HOLD DRIFT FAIL: {path} is empty")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_drift.py TREE_FILE ROUTED_FILE TREE_MARGIN_PS")
    tree = read(sys.argv[1])
    routed = read(sys.argv[2])
    margin = float(sys.argv[3])
    # endpoints that the tree stage held at no more than 20 ps over its margin
    near = [pin for pin, slack in tree.items() if slack <= margin + 20]
    if not near:
        sys.exit("HOLD DRIFT FAIL: no endpoint near the tree stage's margin")
    # an endpoint missing from the routed file had 60 ps or more there
    drops = sorted(tree[pin] - routed.get(pin, 60.0) for pin in near)
    count = len(drops)
    print(f"Hold drift: {count} endpoints within {margin + 20:.0f} ps at the tree stage")
    for share in (0.5, 0.9, 0.99, 1.0):
        index = min(count - 1, int(share * count))
        print(f"  {share * 100:5.1f}% of them lost at most {drops[index]:6.1f} ps")
    # a tree stage that repaired to margin m leaves each of them at about
    # m, so those that lose more than m miss on the routed database
    for tree_margin in (0, 4, 8, 12, 15):
        misses = sum(1 for drop in drops if drop > tree_margin)
        print(f"  a tree margin of {tree_margin:2d} ps leaves {misses} of them under 0 ps routed")
    print(f"HOLD DRIFT: {count} endpoints, median loss {drops[count // 2]:.1f} ps")


if __name__ == "__main__":
    main()
