#!/usr/bin/env python3
"""Netlist copy without an output port."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    text = open(args.netlist).read()
    name = re.escape(args.port)

    # Take the port out of the module's port list
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if ports.count(args.port) != 1:
        sys.exit(f"port {args.port} is not in the port list of {args.netlist}")
    ports.remove(args.port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # Keep its drivers on a net of the same name
    text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{name}\s*;", rf"\1wire\2 {args.port};",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"{count} declarations of output {args.port} in {args.netlist}")

    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"{args.copy}: {args.netlist} without output {args.port}")


if __name__ == "__main__":
    main()
