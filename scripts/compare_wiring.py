#!/usr/bin/env python3
"""List the nets whose wiring or pins differ between two DEF files.

A net's wiring is compared statement by statement, as written. Only the nets
named in --allowed may differ.
"""

import argparse
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# options inside a special net's wiring
WIRING_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class DefError(Exception):
    pass


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_section(lines, path, section):
    """Return {net: (connections, wiring)} of one section, or None if absent."""
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == [section]:
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise DefError(f"{path}:{number + 1}: bad {section} header")
            start = number
            declared = int(words[1])
            break
    if start is None:
        return None
    statements = []
    current = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.split()[:2] == ["END", section]:
            if current:
                raise DefError(f"{path}:{number + 1}: {section} ends inside a statement")
            break
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        if not current and tokens[0] != "-":
            raise DefError(f"{path}:{number + 1}: expected a net in {section}")
        current.extend(tokens)
        if current[-1] == ";":
            statements.append((number + 1, current))
            current = []
    else:
        raise DefError(f"{path}: no END {section}")
    if len(statements) != declared:
        raise DefError(f"{path}: {section} declares {declared} nets and holds {len(statements)}")

    nets = {}
    for number, tokens in statements:
        name = tokens[1]
        connections = []
        wiring = []
        position = 2
        while position < len(tokens) - 1 and tokens[position] == "(":
            end = tokens.index(")", position)
            connections.append(" ".join(tokens[position + 1:end]))
            position = end + 1
        keyword = previous = None
        for token in tokens[position:-1]:
            if token == "+":
                previous, keyword = keyword, ""
                continue
            if keyword == "":
                if token in WIRING_OPTIONS and wiring and previous in WIRING:
                    wiring[-1].extend(["+", token])
                    keyword = previous
                    continue
                keyword = token
                if keyword in WIRING:
                    wiring.append(["+", keyword])
                continue
            if keyword in WIRING:
                if token == "NEW":
                    wiring.append([])
                wiring[-1].append(token)
            elif keyword is None:
                raise DefError(f"{path}:{number}: unexpected '{token}' in net {name}")
        if name in nets:
            raise DefError(f"{path}:{number}: net {name} appears twice")
        nets[name] = (sorted(connections), tuple(" ".join(statement) for statement in wiring))
    return nets


def read_def(path):
    try:
        with open(path) as stream:
            lines = [line for line in stream.read().splitlines() if line.strip()]
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: {error}")
    nets = read_section(lines, path, "NETS")
    if nets is None:
        raise DefError(f"{path}: no NETS section")
    special = read_section(lines, path, "SPECIALNETS") or {}
    return nets, special


def compare(base, changed):
    """Return {net: reasons} for every net whose wiring or pins differ."""
    differences = {}
    for name in sorted(set(base) | set(changed)):
        if name not in changed:
            differences[name] = ["removed"]
            continue
        if name not in base:
            differences[name] = ["added"]
            continue
        reasons = []
        before, after = base[name][1], changed[name][1]
        if before != after:
            if sorted(before) == sorted(after):
                reasons.append("same wiring statements in another order")
            else:
                kept = len(set(before) & set(after))
                reasons.append(f"{len(before)} wiring statements before, {len(after)} after, {kept} kept")
        if base[name][0] != changed[name][0]:
            reasons.append("other pins")
        if reasons:
            differences[name] = reasons
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--allowed", help="file naming the nets that may differ, one a line")
    arguments = parser.parse_args()

    try:
        base_nets, base_special = read_def(arguments.base)
        changed_nets, changed_special = read_def(arguments.changed)
    except DefError as error:
        print(f"compare_wiring: FAIL {error}")
        return 1

    allowed = set()
    if arguments.allowed:
        try:
            with open(arguments.allowed) as stream:
                allowed = {plain_name(line.strip()) for line in stream if line.strip()}
        except OSError as error:
            print(f"compare_wiring: FAIL {error}")
            return 1

    differences = compare(base_nets, changed_nets)
    special_differences = compare(base_special, changed_special)
    unexpected = len(special_differences)
    for name, reasons in differences.items():
        expected = plain_name(name) in allowed
        unexpected += not expected
        print(f"{'touched' if expected else 'UNEXPECTED'} {name}: {', '.join(reasons)}")
    for name, reasons in special_differences.items():
        print(f"UNEXPECTED special net {name}: {', '.join(reasons)}")

    print(f"compare_wiring: {len(base_nets)} nets in the base, {len(changed_nets)} after, "
          f"{len(differences)} changed, {len(special_differences)} special nets changed")
    if unexpected:
        print(f"compare_wiring: FAIL {unexpected} nets changed outside the {len(allowed)} touched nets")
        return 1
    print("compare_wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
