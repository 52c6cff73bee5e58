#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance moved to another net or a constant"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="instance name as in the netlist, without escape")
    parser.add_argument("pin")
    parser.add_argument("value", help="net or constant for the pin, for example 1'b1")
    args = parser.parse_args()

    with open(args.netlist) as channel:
        text = channel.read()

    # The instance name may be escaped, and ends at white space
    name = re.escape(args.instance)
    header = re.compile(rf"^\s*(\w+)\s+\\?{name}\s*\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances named {args.instance} in {args.netlist}")
    start = matches[0].start()
    end = text.index(";", start)
    statement = text[start:end]
    pin = re.compile(rf"\.{args.pin}\s*\(\s*([^()]*?)\s*\)")
    connection = pin.search(statement)
    if connection is None:
        sys.exit(f"{args.instance} has no pin {args.pin}")
    edited = pin.sub(f".{args.pin}({args.value})", statement)

    with open(args.output, "w") as channel:
        channel.write(text[:start] + edited + text[end:])
    print(f"{matches[0].group(1)} {args.instance}: {args.pin} on {args.value}, was {connection.group(1)}")


if __name__ == "__main__":
    main()
