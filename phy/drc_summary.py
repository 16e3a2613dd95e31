import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main():
    run_directory = Path(sys.argv[1])
    databases = sorted(run_directory.glob("*_full.lyrdb"))
    if not databases:
        print(f"no merged marker database in {run_directory}")
        return 1

    counts = Counter()
    rules = 0
    for database in databases:
        root = ElementTree.parse(database).getroot()
        rules += len(root.findall("./categories/category"))
        for item in root.findall("./items/item"):
            counts[item.findtext("category", "").strip("'")] += 1

    for rule, count in sorted(counts.items()):
        print(f"{rule:24} {count}")
    print(f"{rules} rules, {sum(counts.values())} markers")
    return 1 if counts or rules == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
