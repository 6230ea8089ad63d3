#!/usr/bin/env python3
# ==============================================================================
# def_splice.py    routed nets from one DEF into another
# ==============================================================================
"""Replaces the named nets of a DEF's NETS section by the same nets of a
second DEF, where they were routed, and writes the result.

The nets must have the same pins in both files. Exits 1 when a net is missing
or its pins differ, and 2 on a file that cannot be read.
"""

import argparse
import re
import sys

ENTRY_RE = re.compile(r"^\s*- (\S+)")


def net_entries(lines, path):
    """Start and end line of each net in the NETS section."""
    try:
        first = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        last = next(i for i in range(first, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        raise ValueError(f"{path} has no NETS section")
    entries = {}
    index = first + 1
    while index < last:
        match = ENTRY_RE.match(lines[index])
        if not match:
            raise ValueError(f"{path}:{index + 1}: no net starts here")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise ValueError(f"{path}: net {match.group(1)} has no end")
        entries[match.group(1)] = (start, index + 1)
        index += 1
    return entries


def pins_of(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF that takes the nets")
    parser.add_argument("routed", help="DEF in which the nets were routed")
    parser.add_argument("nets", help="file of net names, each with how it changed; open nets are left out")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            base = handle.readlines()
        with open(args.routed) as handle:
            routed = handle.readlines()
        with open(args.nets) as handle:
            listed = [line.split() for line in handle if line.strip()]
        names = [words[0] for words in listed if words[1:] != ["open"]]
        base_entries = net_entries(base, args.base)
        routed_entries = net_entries(routed, args.routed)
    except (OSError, ValueError) as error:
        print(f"UNREADABLE  {error}")
        return 2

    if not names:
        print("FAIL  no nets to splice")
        return 1
    replacements = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            print(f"FAIL  net {name} is not in both files")
            return 1
        start, end = base_entries[name]
        old = "".join(base[start:end])
        start, end = routed_entries[name]
        new = "".join(routed[start:end])
        if pins_of(old) != pins_of(new):
            print(f"FAIL  net {name} has other pins in {args.routed}")
            return 1
        if "ROUTED" not in new:
            print(f"FAIL  net {name} has no wires in {args.routed}")
            return 1
        replacements[base_entries[name][0]] = (base_entries[name][1], new)
        print(f"net {name}: {len(pins_of(new))} pins, {new.count('NEW') + 1} wire paths")

    output = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, text = replacements[index]
            output.append(text)
            index = end
            continue
        output.append(base[index])
        index += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"SPLICE PASS  {len(names)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
