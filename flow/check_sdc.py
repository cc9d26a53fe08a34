#!/usr/bin/env python3
# ==============================================================================
# check_sdc.py : the flow's written SDC keeps the project's pin exceptions
# ==============================================================================
# Every path exception of the project SDC that names leaf pins must appear in
# the SDC that a flow stage wrote, from the same ports and to pins that match
# the project's pattern. OpenSTA drops a destroyed pin from an exception and
# keeps the rest of it, which turned the rst_n bound into a bound on every
# path from rst_n in run P9. Exit status 1 on any exception lost or widened,
# or on a project exception that this script cannot parse.

import argparse
import fnmatch
import re
import sys

COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.split("\n") if line.strip().startswith(COMMANDS)]


def objects(command, option, kind):
    """Names in '-option [kind {a b}]' or '-option [kind a]', or None."""
    match = re.search(r"\s%s\s+\[%s\s+(\{[^}]*\}|[^\]\s]+)\s*\]" % (option, kind), command)
    if not match:
        return None
    return match.group(1).strip("{}").split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="the project SDC")
    parser.add_argument("stage", nargs="+", help="SDC files written by flow stages")
    args = parser.parse_args()

    wanted = []
    for command in commands(args.project):
        if "[get_pins" not in command:
            continue
        ports = objects(command, "-from", "get_ports")
        pins = objects(command, "-to", "get_pins")
        if not ports or not pins:
            print(f"FAIL cannot parse the project exception: {command}")
            return 1
        wanted.append((command.split()[0], ports, pins))
    if not wanted:
        print(f"FAIL no pin exception in {args.project}")
        return 1

    failed = 0
    for path in args.stage:
        stage = commands(path)
        for name, ports, patterns in wanted:
            found = [c for c in stage if c.split()[0] == name and objects(c, "-from", "get_ports") == ports]
            if not found:
                print(f"FAIL {path}: no {name} from {' '.join(ports)}")
                failed += 1
                continue
            for command in found:
                pins = objects(command, "-to", "get_pins")
                if not pins:
                    print(f"FAIL {path}: {name} from {' '.join(ports)} lost its -to list")
                    failed += 1
                elif not all(any(fnmatch.fnmatchcase(pin, p) for p in patterns) for pin in pins):
                    print(f"FAIL {path}: {name} from {' '.join(ports)} ends at {pins}, not {patterns}")
                    failed += 1
                else:
                    print(f"ok   {path}: {name} from {' '.join(ports)} to {' '.join(pins)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
