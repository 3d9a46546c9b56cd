"""Supply feed points of the top level at its bumps, for the sign-off IR analysis."""

import argparse

# Bump array and M9 straps, in um
BUMP_PITCH = 40.0
PAD_SIZE = 16.0
POINTS_PER_PAD = 5
# Centre lines of each net's first M9 strap, as the grid draws them: pdngen's offset of 10 um is the first strap's
# centre, and its first strap is VSS (an earlier copy took VDD there, and the sign-off tool found no VDD wire under those points).
STRAP_CENTRE = {"VSS": 10.0, "VDD": 30.0}
STRAP_WIDTH = 1.6
ROW_OFFSET = {"VDD": 20.0, "VSS": 40.0}


def points(net, width, height):
    """Points on the net's M9 straps under each of its bumps."""
    step = PAD_SIZE / (POINTS_PER_PAD - 1)
    found = []
    x = STRAP_CENTRE[net]
    # A strap that would cross the east edge is not drawn
    while x + STRAP_WIDTH / 2 <= width:
        y = ROW_OFFSET[net]
        while y + PAD_SIZE / 2 <= height:
            for index in range(POINTS_PER_PAD):
                found.append((round(x, 3), round(y - PAD_SIZE / 2 + index * step, 3)))
            y += BUMP_PITCH
        x += BUMP_PITCH
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    options = parser.parse_args()
    width, height = options.die

    print("# Supply feed points at the bumps, written by scripts/bump_sources.py; do not edit")
    print(f"# Die {width} x {height} um. Each bump is a {PAD_SIZE:.0f} um pad on its net's M9 strap,")
    print(f"# given as {POINTS_PER_PAD} points along the strap under the pad.")
    print("[power]")
    for net in ("VDD", "VSS"):
        found = points(net, width, height)
        bumps = len(found) // POINTS_PER_PAD
        print(f"# {net}: {bumps} bumps")
        print(f"sources.{net} = [")
        for x, y in found:
            print(f'  ["M9", {x}, {y}],')
        print("]")


if __name__ == "__main__":
    main()
