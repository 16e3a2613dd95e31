#!/usr/bin/env python3
"""Damages a routed DEF in place, for the planted faults of sign-off.

  def_edit.py DEF swap A B        swaps the placements of instances A and B
  def_edit.py DEF near-phy CELL   puts the first instance of library cell CELL
                                  20 um west of the PHY
  def_edit.py DEF widen-die UM    moves the die's east edge out by UM

Each edit fails if it does not find its instances exactly once.
"""
import re
import sys

# prefix, instance, cell, x, y, rest
PLACEMENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+)")


def only(lines, name):
    found = [index for index, line in enumerate(lines)
             if (match := PLACEMENT.match(line)) and match.group(2) == name]
    if len(found) != 1:
        sys.exit(f"def_edit: {name} placed {len(found)} times, not once")
    return found[0]


def moved(line, x, y):
    match = PLACEMENT.match(line)
    return f"{match.group(1)}{x} {y}{match.group(6)}" + line[match.end():]


def main():
    path, action, *names = sys.argv[1:]
    with open(path) as handle:
        lines = handle.read().split("\n")
    if action == "swap":
        first, second = (only(lines, name) for name in names)
        a, b = PLACEMENT.match(lines[first]), PLACEMENT.match(lines[second])
        lines[first], lines[second] = (moved(lines[first], b.group(4), b.group(5)),
                                       moved(lines[second], a.group(4), a.group(5)))
    elif action == "near-phy":
        phy = PLACEMENT.match(lines[only(lines, "u_phy")])
        cells = [index for index, line in enumerate(lines)
                 if (match := PLACEMENT.match(line)) and match.group(3) == names[0]]
        if not cells:
            sys.exit(f"def_edit: no instance of {names[0]}")
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:100]), re.M).group(1))
        lines[cells[0]] = moved(lines[cells[0]], int(phy.group(4)) - 20 * units, phy.group(5))
        names = [PLACEMENT.match(lines[cells[0]]).group(2)]
    elif action == "widen-die":
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:100]), re.M).group(1))
        die = [index for index, line in enumerate(lines) if line.startswith("DIEAREA")]
        if len(die) != 1:
            sys.exit(f"def_edit: {len(die)} DIEAREA lines, not one")
        numbers = [int(value) for value in re.findall(r"-?\d+", lines[die[0]])]
        if len(numbers) != 4:
            sys.exit("def_edit: the die is not a rectangle of two points")
        numbers[2] += int(float(names[0]) * units)
        lines[die[0]] = "DIEAREA ( {} {} ) ( {} {} ) ;".format(*numbers)
    else:
        sys.exit(f"def_edit: unknown action {action}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"def_edit: {action} {' '.join(names)} in {path}")


if __name__ == "__main__":
    main()
