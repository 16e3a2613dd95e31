#!/usr/bin/env python3
"""Antenna check of the final GDS in which a diode protects a gate only from
the metal level at which it is joined to the gate's net.

The kit's antenna deck counts a net's diode for every layer once any metal
joins it, so a diode that only an upper metal reaches still excuses the
lower metals' area, which the lower layers' etch sees before that metal
exists. Diodes at a block's edge that the router joins high up, such as
those beside the PHY's pins, are then never judged. This script writes a
stricter copy of the kit's deck into the build folder at run time (none of
the kit's text is kept in the project): for each layer, a net's area counts
unless a diode is already joined at that layer, and no net is judged against
the diode-protected limit. It then runs that deck on the GDS and counts the
markers of each rule in its report.

A change of the kit's deck that leaves any of the three edits without
exactly one place fails the script, as do a failed run, a missing report and
any marker.
"""
import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# (what the kit's deck holds, what the stricter copy holds)
EDITS = [
    # the diode flag: no net is judged as protected as a whole
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # each layer's ratio sees the diodes joined up to that layer
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR = "  script_dir = File.expand_path(File.dirname(__FILE__))"


def write_deck(kit_dir, out_dir):
    text = (kit_dir / "antenna.drc").read_text()
    for old, new in EDITS + [(SCRIPT_DIR, f"  script_dir = '{kit_dir}'")]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna_strict: the kit's deck holds {count} places of: {old}")
        text = text.replace(old, new)
    deck = out_dir / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def count_markers(report):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna_strict: no items section in {report}")
    counts = Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            sys.exit(f"antenna_strict: an item without a category in {report}")
        counts[category.strip("'")] += 1
    rules = [category.findtext("name") for category in root.iter("category")]
    return counts, [rule for rule in rules if rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-decks", required=True, help="the kit's KLayout rule deck folder")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    report = out_dir / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    deck = write_deck(Path(args.kit_decks).resolve(), out_dir)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"log={out_dir / 'antenna.log'}", "-rd", f"threads={args.threads}"]
    print(" ".join(command), flush=True)
    with open(out_dir / "klayout.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna_strict: the deck ended with status {status} (see {out_dir / 'klayout.log'})")
    if not report.is_file():
        sys.exit(f"antenna_strict: no report {report}")
    counts, rules = count_markers(report)
    print(f"{len(rules)} rules in the report, {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"  {rule}: {count}")
    if counts:
        print("FAIL antenna markers with diodes counted from the layer that joins them")
        return 1
    print("no antenna marker with diodes counted from the layer that joins them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
