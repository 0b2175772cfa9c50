#!/usr/bin/env python3
"""Sign-off's supply sources for the top: each bump feeds the two M9 straps of its net under its 16 um pad."""

import argparse

PITCH = 50.0
FIRST = 25.0
COLUMNS = 13
ROWS = 8
STRAPS = {"VDD": (-4.0, 2.25), "VSS": (-0.875, 5.375)}
POINTS = (-7.0, -3.5, 0.0, 3.5, 7.0)


def sources(net):
    points = []
    for row in range(ROWS):
        y = FIRST + PITCH * row
        for column in range(COLUMNS):
            if ("VDD" if (row + column) % 2 == 0 else "VSS") != net:
                continue
            x = FIRST + PITCH * column
            for offset in STRAPS[net]:
                for step in POINTS:
                    points.append((x + offset, y + step))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    for net in ("VDD", "VSS"):
        items = ['["M9", %g, %g]' % point for point in sources(net)]
        print("sources.%s = [" % net)
        for start in range(0, len(items), 6):
            print("  " + ", ".join(items[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
