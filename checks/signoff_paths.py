#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib


def make_rules(make):
    # the rule database of a make run that builds nothing, in which a file that rules only mention is not a target
    env = {key: value for key, value in os.environ.items() if key not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL')}
    try:
        run = subprocess.run(make + ['-p', '-q', '-r', 'FORCE'], capture_output=True, text=True, env=env)
    except OSError as error:
        sys.exit(f'SIGNOFF PATHS CANNOT RUN: {shlex.join(make)}: {error}')
    if run.returncode not in (0, 1) or '\n# Finished Make data base' not in run.stdout:
        sys.exit(f'SIGNOFF PATHS CANNOT RUN: {shlex.join(make)} -p gave no rule database (exit {run.returncode})'
                 + (f'\n{run.stderr[-2000:].rstrip()}' if run.stderr.strip() else ''))

    targets, patterns = set(), []
    section = None
    not_target = False
    for line in run.stdout.splitlines():
        if line.startswith('# Implicit Rules'):
            section = patterns
        elif line.startswith('# Files'):
            section = targets
        elif line.startswith('# files hash-table stats') or line.startswith('# VPATH Search Paths'):
            section = None
        elif line == '# Not a target:':
            not_target = True
        elif section is not None and line and line[0] not in '#\t ':
            match = re.match(r'([^:]+?)::?(?!=)', line)
            if match and not not_target:
                if section is patterns:
                    patterns.append(match[1])
                else:
                    targets.add(match[1])
            not_target = False
    if not targets:
        sys.exit('SIGNOFF PATHS CANNOT RUN: no targets in the rule database')
    return targets, patterns


def rule_for(path, targets, patterns):
    if path in targets:
        return path
    for pattern in patterns:
        prefix, _, suffix = pattern.partition('%')
        if path.startswith(prefix) and path.endswith(suffix) and len(path) > len(prefix) + len(suffix):
            return pattern
    return None


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def main():
    parser = argparse.ArgumentParser(description='every build/ path of the sign-off configurations has a make rule')
    parser.add_argument('configs', nargs='+')
    args = parser.parse_args()
    targets, patterns = make_rules(shlex.split(os.environ.get('MAKE') or 'make'))

    checked = missing = 0
    for config in args.configs:
        with open(config, 'rb') as handle:
            data = tomllib.load(handle)
        variables = data.pop('vars', {})

        # a variable names a folder, which must hold a target
        for name, folder in variables.items():
            if isinstance(folder, str) and folder.startswith('build/'):
                checked += 1
                inside = [target for target in targets | set(patterns) if target.startswith(folder.rstrip('/') + '/')]
                if inside:
                    print(f'ok   {config}: ${name} = {folder}, which holds {len(inside)} targets')
                else:
                    missing += 1
                    print(f'FAIL {config}: ${name} = {folder}, where no make rule writes a file')

        named = set()
        for text in strings(data):
            path = re.sub(r'\$\{?(\w+)\}?', lambda match: str(variables.get(match[1], match[0])), text)
            if path.startswith('build/'):
                named.add(path)
        for path in sorted(named):
            checked += 1
            rule = rule_for(path, targets, patterns)
            if rule:
                print(f'ok   {config}: {path}' + (f' (by {rule})' if rule != path else ''))
            else:
                missing += 1
                print(f'FAIL {config}: {path}, which no make rule writes')

    if checked == 0:
        sys.exit('SIGNOFF PATHS CANNOT RUN: the configurations name no build/ path')
    print(f'signoff paths: {checked - missing} of {checked} paths written by make rules')
    sys.exit(1 if missing else 0)


if __name__ == '__main__':
    main()
