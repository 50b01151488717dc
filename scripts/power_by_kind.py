#!/usr/bin/env python3
# usage: power_by_kind.py INSTANCES.tsv [INSTANCES.tsv ...]
# sign-off's instance power summed by kind of cell, one column for each file
import re
import sys

KINDS = [
    ("clock gates", re.compile(r"^ICG")),
    ("scan flops", re.compile(r"^(SDF|DFF)")),
    ("SRAM macros", re.compile(r"^fakeram")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB|CKINV)")),
    ("fill, decap and taps", re.compile(r"^(DECAP|FILLER|TAP)")),
    ("other logic", re.compile(r"")),
]


def totals(path):
    sums = {name: 0.0 for name, _ in KINDS}
    with open(path) as table:
        header = table.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for line in table:
            fields = line.split("\t")
            for name, pattern in KINDS:
                if pattern.match(fields[1]):
                    sums[name] += float(fields[column])
                    break
    return sums


def main():
    columns = [totals(path) for path in sys.argv[1:]]
    print("kind" + "".join(f"  {index + 1:>10}" for index in range(len(columns))) + "   (mW)")
    for name, _ in KINDS:
        print(f"{name:24}" + "".join(f"  {1e3 * column[name]:10.2f}" for column in columns))
    print(f"{'total':24}" + "".join(f"  {1e3 * sum(column.values()):10.2f}" for column in columns))


if __name__ == "__main__":
    main()
