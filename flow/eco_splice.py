"""Splices the wires routed in the scratch session into the patched DEF.

Nets routed in full take the new wires. Nets that run above M4 keep their
wires and gain the new branch. Any new wire above M4 fails the splice.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r'(?:\+ ROUTED|NEW)\s+')
UPPER = re.compile(r'^(M[5-9]|VIA[4-9])')


def nets_section(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    return start, end


def entries(section):
    """Net name to (start, end) of its entry, the ';' included."""
    found = {}
    for match in re.finditer(r'\n\s*- (\S+) (.*?);', section, re.S):
        found[match.group(1)] = (match.start(), match.end())
    return found


def split_routing(body):
    """Head of an entry (name, pins, attributes) and its routing statements."""
    match = re.search(r'\+ ROUTED\s', body)
    if not match:
        return body.rstrip(), []
    head = body[:match.start()].rstrip()
    routing = body[match.start():].rstrip()
    parts = STATEMENT.split(routing)
    return head, [part.strip() for part in parts if part.strip()]


def statement_layers(statement):
    tokens = statement.split()
    layers = [tokens[0]]
    layers += [token for token in tokens[1:] if token.startswith('VIA')]
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('routes')
    parser.add_argument('plan')
    parser.add_argument('output')
    args = parser.parse_args()

    full = []
    branch = []
    with open(args.plan) as plan:
        for line in plan:
            fields = line.rstrip('\n').split('\t')
            if fields[1] == 'full':
                full.append(fields[0])
            elif fields[1] == 'branch' and len(fields) > 2:
                branch.append(fields[0])

    routes_text = open(args.routes).read()
    start, end = nets_section(routes_text)
    routes_section = routes_text[start:end]
    routes = entries(routes_section)

    patched_text = open(args.patched).read()
    start, end = nets_section(patched_text)
    section = patched_text[start:end]
    found = entries(section)

    failed = False
    replacements = []
    counts = {'full': 0, 'branch': 0}
    for name in full + branch:
        if name not in found:
            print(f'splice: FAIL {name} is not in the patched DEF')
            failed = True
            continue
        begin, finish = found[name]
        head, kept = split_routing(section[begin:finish - 1])
        if name not in routes:
            print(f'splice: FAIL {name} has no route in the scratch session')
            failed = True
            continue
        route_begin, route_end = routes[name]
        _, new = split_routing(routes_section[route_begin:route_end - 1])
        if not new:
            print(f'splice: FAIL {name} was not routed')
            failed = True
        for statement in new:
            if any(UPPER.match(layer) for layer in statement_layers(statement)):
                print(f'splice: FAIL {name} has a new wire above M4: {statement}')
                failed = True
        counts['full' if name in full else 'branch'] += 1
        if name in full and kept:
            print(f'splice: FAIL {name} still has old wires')
            failed = True
        statements = kept + new
        body = head
        if statements:
            body += '\n      + ROUTED ' + '\n      NEW '.join(statements)
        replacements.append((begin, finish, body + ' ;'))

    for begin, finish, body in sorted(replacements, reverse=True):
        section = section[:begin] + body + section[finish:]
    with open(args.output, 'w') as output:
        output.write(patched_text[:start] + section + patched_text[end:])
    print(f"splice: {counts['full']} nets routed in full, {counts['branch']} branches")
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
