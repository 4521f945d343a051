#!/usr/bin/env python3
# ==============================================================================
# spef_merge.py             Nets of one SPEF put into another
# ==============================================================================

import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)(?=[:\s]|$)")


def sections(lines):
    """Header lines before and after the name map, the map, and each *D_NET block."""
    before, after, names, blocks = [], [], {}, []
    state, block = "before", None
    for line in lines:
        if block is not None:
            block.append(line)
            if line.startswith("*END"):
                blocks.append(block)
                block = None
        elif line.startswith("*D_NET"):
            block = [line]
        elif state == "before":
            before.append(line)
            state = "map" if line.startswith("*NAME_MAP") else state
        elif state == "map" and re.match(r"\*\d+\s+\S", line):
            index, name = line.split(None, 1)
            names[index[1:]] = name.strip()
        else:
            state = "after"
            after.append(line)
    return before, after, names, blocks


def main():
    parser = argparse.ArgumentParser(description="Replace the nets of a base SPEF by those of a second one.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.changed) as file:
        _, _, changed_names, changed_blocks = sections(file)
    with open(args.base) as file:
        before, after, base_names, base_blocks = sections(file)

    # The changed file's indices, renumbered into the base's name map
    index_of = {name: index for index, name in base_names.items()}
    next_index = max(map(int, base_names), default=0) + 1
    renumber, added = {}, {}
    for index, name in changed_names.items():
        if name not in index_of:
            index_of[name] = str(next_index)
            added[str(next_index)] = name
            next_index += 1
        renumber[index] = index_of[name]

    def net_of(block, names):
        return names[block[0].split()[1][1:]]

    replaced = {net_of(block, changed_names) for block in changed_blocks}
    kept = [block for block in base_blocks if net_of(block, base_names) not in replaced]

    with open(args.output, "w") as out:
        out.writelines(before)
        for index, name in list(base_names.items()) + list(added.items()):
            out.write(f"*{index} {name}\n")
        out.writelines(after)
        for block in kept:
            out.writelines(block)
        for block in changed_blocks:
            out.writelines(INDEX.sub(lambda match: "*" + renumber[match[1]], line) for line in block)
    print(f"spef_merge: {len(kept)} nets kept, {len(changed_blocks)} replaced or added, {len(added)} names added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
