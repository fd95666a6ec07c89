#!/usr/bin/env python3
"""Whether two files written by write_sdc hold the same constraints.

write_sdc writes some commands, such as the per-cell timing derates of a
design with more than one macro type, in an order that it does not fix from
one process to the next, and it may do the same with the members of a list
of objects. A written file holds the timer's final state, so neither order
carries anything. Each command is therefore taken whole (continued lines
joined, blanks collapsed, the members of every [list ...] sorted), and the
two files are compared as multisets of commands. A changed value, an added
or a missing command fails.

Exit 0: the same constraints. Exit 1: they differ, and the commands found in
one file only are printed. Exit 2: no comparison could be made.
"""

import collections
import re
import sys


class Unreadable(Exception):
    pass


def words(text):
    """Top-level words of a Tcl fragment, with bracket and brace nesting."""
    found = []
    depth = 0
    start = None
    for index, char in enumerate(text):
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"unbalanced brackets in: {text}")
        if char.isspace() and depth == 0:
            if start is not None:
                found.append(text[start:index])
                start = None
        elif start is None:
            start = index
    if depth != 0:
        raise Unreadable(f"unbalanced brackets in: {text}")
    if start is not None:
        found.append(text[start:])
    return found


def canonical(text):
    """The command with the members of each [list ...] in sorted order."""
    result = []
    index = 0
    while index < len(text):
        if text.startswith("[list ", index):
            depth = 0
            for end in range(index, len(text)):
                if text[end] in "[{":
                    depth += 1
                elif text[end] in "]}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise Unreadable(f"unbalanced brackets in: {text}")
            members = sorted(canonical(member) for member in words(text[index + 6:end]))
            result.append("[list " + " ".join(members) + "]")
            index = end + 1
        else:
            result.append(text[index])
            index += 1
    return "".join(result)


def commands(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    if "# Created by write_sdc" not in text or not re.search(r"^create_clock ", text, re.M):
        raise Unreadable(f"{path} is not a file written by write_sdc with a clock")
    if re.search(r"\\\s*\Z", text):
        raise Unreadable(f"{path} ends inside a continued command")
    joined = re.sub(r"\\\n", " ", text)
    found = collections.Counter()
    for line in joined.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            found[canonical(line)] += 1
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: sdc_same.py WRITTEN_A WRITTEN_B", file=sys.stderr)
        return 2
    first, second = sys.argv[1:]
    try:
        ours, theirs = commands(first), commands(second)
    except Unreadable as error:
        print(f"sdc_same: {error}")
        return 2
    if ours == theirs:
        return 0
    for command in sorted((ours - theirs).elements()):
        print(f"only in {first}: {command}")
    for command in sorted((theirs - ours).elements()):
        print(f"only in {second}: {command}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
