"""Copy a SPEF file without the parasitics of the nets named on the command line.

usage: spef_drop.py IN OUT NET...

The nets keep their names in the name map; only their *D_NET sections are left out, so a tool that reads
the copy estimates them. A named net that the file does not hold is an error.
"""
import sys


def main():
    source, target, *nets = sys.argv[1:]
    wanted = {net.replace("\\", "") for net in nets}
    index_of = {}
    dropped = set()
    with open(source) as lines, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    index_of[key] = name
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = key in index_of or key.replace("\\", "") in wanted
                if skipping:
                    dropped.add(index_of.get(key, key.replace("\\", "")))
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit("spef_drop: no parasitics for " + ", ".join(sorted(missing)))
    print(f"spef_drop: {len(dropped)} nets left out")


if __name__ == "__main__":
    main()
