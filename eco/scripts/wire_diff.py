#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design.

The functional ECO (functional_eco.tcl) writes a DEF of the database just
before its detailed route and one just after, and reads from this script
every net whose ROUTED text changed, so that a net that the router took up
and laid again counts as rerouted although its pins did not change.
Special nets are compared as a whole: the ECO must leave the power grid as
it was, so a change there is an error.

With --geometry a net counts as changed only where its wires, vias and
patches differ as a set, with TAPER marks left out: the router writes a
net's wires again with new marks where it was run without the net's
non-default rule, and the shapes stay as they were.

Usage: wire_diff.py [--geometry] BEFORE.def AFTER.def
Prints one changed net name a line; exits 1 on a changed special net,
a net present in only one file, or a file without a NETS section.
"""

import collections
import sys


def sections(path):
    """Map of net name to its DEF text, for NETS and SPECIALNETS."""
    result = {"NETS": {}, "SPECIALNETS": {}}
    seen = set()
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in result and stripped.endswith(";"):
                    section = word
                    seen.add(word)
                continue
            if stripped == f"END {section}":
                if name is not None:
                    raise SystemExit(f"wire_diff.py: {path}: {name} has no closing ';'")
                section = None
                continue
            if name is None:
                if not stripped.startswith("- "):
                    raise SystemExit(f"wire_diff.py: {path}: unparsed line in {section}: {stripped[:80]}")
                name = stripped[2:].split()[0]
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                if name in result[section]:
                    raise SystemExit(f"wire_diff.py: {path}: {section} {name} twice")
                result[section][name] = "\n".join(text)
                name = None
    if section is not None:
        raise SystemExit(f"wire_diff.py: {path}: {section} has no END")
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in seen:
            raise SystemExit(f"wire_diff.py: {path}: no {needed} section")
    return result


def geometry(text):
    """The shapes of a net's ROUTED statement as a multiset, without TAPER."""
    shapes = collections.Counter()
    if "+ ROUTED" not in text:
        return shapes
    body = text.split("+ ROUTED", 1)[1].replace("\n", " ").rstrip(" ;")
    if " + " in body:
        body = body.split(" + ", 1)[0]
    for element in body.split(" NEW "):
        tokens = element.split()
        layer = tokens[0]
        index = 1
        points = []
        last = (None, None)
        via = None
        rect = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) < 2:
                    raise SystemExit(f"wire_diff.py: unparsed point in {element[:80]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    raise SystemExit(f"wire_diff.py: '*' without a point before it in {element[:80]}")
                last = (x, y)
                points.append(last + tuple(values[2:]))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                rect = tuple(tokens[index + 2:end])
                index = end + 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                if via is not None:
                    raise SystemExit(f"wire_diff.py: unparsed word {token} in {element[:80]}")
                via = token
                index += 1
        if not points:
            raise SystemExit(f"wire_diff.py: no point in {element[:80]}")
        for first, second in zip(points, points[1:]):
            shapes[("wire", layer) + tuple(sorted([first, second]))] += 1
        if via is not None:
            shapes[("via", via, points[-1])] += 1
        if rect is not None:
            shapes[("rect", layer, points[-1], rect)] += 1
        if len(points) == 1 and via is None and rect is None:
            shapes[("point", layer, points[0])] += 1
    return shapes


def main():
    arguments = sys.argv[1:]
    by_geometry = "--geometry" in arguments
    arguments = [argument for argument in arguments if argument != "--geometry"]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    before = sections(arguments[0])
    after = sections(arguments[1])
    errors = []
    for name in sorted(set(before["SPECIALNETS"]) | set(after["SPECIALNETS"])):
        if before["SPECIALNETS"].get(name) != after["SPECIALNETS"].get(name):
            errors.append(f"special net {name} changed")
    for name in sorted(set(before["NETS"]) ^ set(after["NETS"])):
        errors.append(f"net {name} is in only one of the two files")
    for name in sorted(before["NETS"]):
        if name not in after["NETS"] or before["NETS"][name] == after["NETS"][name]:
            continue
        if by_geometry and geometry(before["NETS"][name]) == geometry(after["NETS"][name]):
            continue
        print(name)
    if errors:
        for error in errors:
            print(f"wire_diff.py: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
