#!/usr/bin/env python3
"""Writes a copy of an RTL file with its module renamed and exactly one line replaced.

usage: mutate.py SOURCE DEST MODULE NEW_NAME OLD_LINE NEW_LINE [MODULE NEW_NAME ...]
Further MODULE NEW_NAME pairs rename instantiated modules too. Fails unless OLD_LINE occurs
exactly once and every name is found.
"""
import re
import sys


def main():
    source, dest, module, new_name, old_line, new_line = sys.argv[1:7]
    renames = [(module, new_name)] + list(zip(sys.argv[7::2], sys.argv[8::2]))
    lines = open(source).read().split('\n')
    hits = [i for i, line in enumerate(lines) if line == old_line]
    if len(hits) != 1:
        sys.exit(f'{source}: the line to change occurs {len(hits)} times: {old_line!r}')
    lines[hits[0]] = new_line
    text = '\n'.join(lines)
    for old, new in renames:
        text, count = re.subn(rf'\b{re.escape(old)}\b', new, text)
        if count == 0:
            sys.exit(f'{source}: no {old} to rename')
    open(dest, 'w').write(text)


main()
