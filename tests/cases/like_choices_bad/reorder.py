#!/usr/bin/env python3
"""A damaged first-run choices list for make like-choices-bad: its first
operator is moved to the end, so that one key stands at another place than
in the list of release 1.1. tools/like_choices.py must refuse it.

usage: reorder.py FIRST OUT
"""
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    lines = [line for line in handle if line.strip()]
if len(lines) < 3:
    sys.exit(f"reorder: {source} has too few lines")
with open(target, "w") as handle:
    handle.writelines(lines[1:-1] + lines[:1] + lines[-1:])
