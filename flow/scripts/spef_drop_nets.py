#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the named nets.

Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database names it. Names are compared with their
backslash escapes removed, since the SPEF name map escapes brackets and the database may not.
An ECO that changes a net's pins reads the extraction through this copy, so that the changed net
keeps its placement estimate instead of wires that no longer reach its new pins. Every name must
be found in the name map, or the script stops with an error.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    dropped_keys = set()
    found = set()
    dropped = 0
    skipping = False
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = key in dropped_keys or plain(key) in wanted
                if skipping:
                    found.add(plain(key) if key not in dropped_keys else key)
                    dropped += 1
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit() and plain(fields[1]) in wanted:
                    dropped_keys.add(fields[0])
                    found.add(plain(fields[1]))
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = wanted - found
    if missing:
        sys.exit("spef_drop_nets.py: not in %s: %s" % (source, " ".join(sorted(missing)[:10])))
    if dropped != len(wanted):
        sys.exit("spef_drop_nets.py: %d nets named, %d dropped" % (len(wanted), dropped))
    print("spef_drop_nets.py: %d nets left out of %s" % (dropped, target))


if __name__ == "__main__":
    main()
