#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import re
import sys


def drop_port(text, port):
    name = re.escape(port)
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]

    # Take the port out of the module header
    header, count = re.subn(r"(?<=[(,])\s*\\?%s\s*,\s*" % name, " ", header, count=1)
    if not count:
        header, count = re.subn(r",\s*\\?%s\s*(?=\))" % name, "", header, count=1)
    if not count:
        sys.exit(f"drop_ports: {port} is not in the module header")

    # Keep its driver on a plain wire
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % name, r"\1wire\2",
                          body, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_ports: no output declaration of {port}")
    return header + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text = drop_port(text, port)
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"drop_ports: wrote {copy} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
