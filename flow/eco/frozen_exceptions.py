#!/usr/bin/env python3
"""Prints the [frozen] exceptions of the functional ECO for signoff/rwv_top_eco.toml, from the lists that
its stage leaves in FOLDER: the dead gates it removed, its new clock leaves and flops, and the tree cells
that the clock rounds changed or put in."""
import glob
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: frozen_exceptions.py FOLDER")
folder = sys.argv[1]


def lines(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


removed = lines(os.path.join(folder, "removed.txt"))
added = lines(os.path.join(folder, "added.txt"))
leaves = sorted(name for name in added if name.startswith("eco_clock_leaf_"))
flops = sorted(name for name in added if re.search(r"\$_DFF", name))

tree = set()
for path in glob.glob(os.path.join(folder, "clock*.r*.decisions.tsv")):
    for line in lines(path):
        words = line.split("\t")
        if words[0] in ("remove", "swap"):
            tree.add(words[1])
for path in glob.glob(os.path.join(folder, "clock*.r*.inserted")):
    tree.update(lines(path))

if not removed and not leaves:
    sys.exit(f"frozen_exceptions: no lists in {folder}")


def block(comment, names):
    if not names:
        return []
    # literal strings, since the database escapes the brackets of register names
    return [f"  # {comment}"] + [f"  '{name}'," for name in sorted(names)]


out = ["# Written by flow/eco/frozen_exceptions.py from the ECO stage's lists", "except = ["]
out += block("leaf buffers of the new flops, and the new flops as clock sinks", leaves + flops)
out += block("tree cells that the clock rounds changed, moved or put in", tree)
out += block("gates of the old cones that nothing reads after the patch, removed", removed)
out.append("]")
print("\n".join(out))
