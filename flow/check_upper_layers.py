"""Fails if any wire or via above M4 differs between two DEFs of one design."""
import re
import sys

UPPER = re.compile(r'^M[5-9]\b|\bVIA[4-9]\d\b')


def upper_shapes(path):
    text = open(path).read()
    special = text[text.index('\nSPECIALNETS '):text.index('\nEND SPECIALNETS')]
    start = text.index('\nNETS ')
    section = text[start:text.index('\nEND NETS', start)]
    shapes = {}
    for match in re.finditer(r'\n\s*- (\S+)(.*?);', section, re.S):
        name, body = match.groups()
        statements = [part.strip() for part in re.split(r'(?:\+ ROUTED|NEW)\s+', body)[1:]]
        kept = sorted(statement for statement in statements if UPPER.search(statement))
        if kept:
            shapes[name] = kept
    return special, shapes


def main():
    base, final = sys.argv[1:3]
    base_special, base_shapes = upper_shapes(base)
    final_special, final_shapes = upper_shapes(final)
    failed = False
    if base_special != final_special:
        print('upper: FAIL the special nets differ')
        failed = True
    changed = sorted(name for name in set(base_shapes) | set(final_shapes)
                     if base_shapes.get(name) != final_shapes.get(name))
    for name in changed:
        print(f'upper: FAIL {name} has other wires or vias above M4')
    count = sum(len(value) for value in base_shapes.values())
    print(f'upper: {len(base_shapes)} nets with {count} wires and vias above M4 in the base, '
          f'{len(changed)} changed, special nets {"equal" if base_special == final_special else "changed"}')
    if failed or changed:
        sys.exit(1)
    print('upper: pass')


if __name__ == '__main__':
    main()
