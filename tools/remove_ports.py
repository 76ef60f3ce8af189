#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b,?" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit("remove_ports.py: %s is no port of %s" % (port, source))
        body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: "wire%s %s;" % (match.group(1) or "", port), body, count=1)
        if not count:
            sys.exit("remove_ports.py: %s is no output of %s" % (port, source))
    header = re.sub(r",\s*$", "", header)
    open(copy, "w").write(header + body)


if __name__ == "__main__":
    main()
