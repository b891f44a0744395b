#!/usr/bin/env python3
"""Drop an output port from a flat netlist"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: remove_port.py NETLIST PORT OUTPUT")
        return 2
    source, port, target = sys.argv[1:]
    text = open(source).read()

    # Take the port out of the header and its assignments, and keep its bits as a wire
    header_end = text.index(");") + 2
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    if port not in names:
        print(f"remove port: {port} is not a port of {source}")
        return 1
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names) + ");"
    body = text[header_end:]
    body, declarations = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body,
                                 count=1, flags=re.M)
    body = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=.*;\n", "", body, flags=re.M)
    if declarations != 1:
        print(f"remove port: no output declaration of {port}")
        return 1
    with open(target, "w") as handle:
        handle.write(header + body)
    print(f"remove port: {port} taken out of {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
