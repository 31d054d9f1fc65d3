#!/usr/bin/env python3
# Copy a SPEF without the nets named in a list

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as handle:
        dropped_names = {plain(line.strip()) for line in handle if line.strip()}
    index_names = {}
    dropped = 0
    kept = 0
    with open(source) as handle, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                index, name = line.split()
                index_names[index] = plain(name)
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = index_names.get(key, plain(key))
                skipping = name in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {kept} nets kept, {dropped} of {len(dropped_names)} named nets left out")


if __name__ == "__main__":
    main()
