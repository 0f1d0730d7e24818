#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

The closing eco round changes a few nets by hand before its repair; their extracted parasitics no
longer match their pins, so they keep the placement estimate and every other net its extraction.

usage: spef_drop_nets.py in.spef out.spef names.txt   (one net name a line, as the database spells it)
Fails when a named net is not in the file's name map.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    index = set()
    dropped = 0
    in_map = False
    skipping = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                if plain(name.strip()) in wanted:
                    index.add(key)
                    wanted.discard(plain(name.strip()))
            elif in_map and line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in index
                dropped += skipping
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if wanted:
        raise SystemExit(f"{len(wanted)} nets not in the name map of {source}: {sorted(wanted)[:10]}")
    if dropped != len(index):
        raise SystemExit(f"{len(index)} nets named but {dropped} *D_NET sections dropped")
    print(f"spef_drop_nets: {dropped} nets dropped from {source}")


main()
