#!/usr/bin/env python3
import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no non-ANSI header of module {top}")
    end = text.find("\nendmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"{port} is not a port of {top}")
        names.remove(port)

        # The port stays as a wire, so that whatever drove it still has a net to drive.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise ValueError(f"found {count} output declarations of {port} in {top}")
    new_header = f"module {top}({', '.join(names)});"
    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        text = strip(text, arguments.top, arguments.port)
    except ValueError as error:
        print(f"strip_ports.py: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
