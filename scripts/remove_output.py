#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_output.py TOP PORT NETLIST COPY")
    top, port, source, copy = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_output.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_output.py: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_output.py: no output declaration of {port} in {source}")

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
