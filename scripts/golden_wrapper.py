#!/usr/bin/env python3
# ==========================================================================
# golden_wrapper.py : a revision's unit wrapped in another revision's ports
# ==========================================================================
"""Write the reference side of a unit's equivalence check: the earlier
revision's module renamed, under a wrapper that has the later revision's
name and port list. Ports that only the later revision has (such as the
scan enable of its new clock gates) are left unconnected in the wrapper,
so the check holds them at the constants that its job gives.

    golden_wrapper.py --module NAME --earlier A1.sv --later B0.sv --out DIR

DIR/NAME_earlier.sv holds the renamed module and DIR/NAME_wrapper.sv the
wrapper. Exit 1 when a module or its port list is not found, or when the
earlier revision has a port that the later one lacks."""

import argparse
import re
import sys


def header(text, module, path):
    match = re.search(r"^module\s+%s\b.*?\);\s*$" % re.escape(module), text, re.S | re.M)
    if not match:
        raise ValueError("%s: no port list of module %s" % (path, module))
    return match.group(0)


def ports(text):
    return set(re.findall(r"^\s*(?:input|output|inout)\b[^\n,;]*?(\w+)\s*,?\s*(?://.*)?$", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--earlier", required=True)
    parser.add_argument("--later", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    name = arguments.module
    try:
        earlier = open(arguments.earlier).read()
        later = open(arguments.later).read()
        earlier_header = header(earlier, name, arguments.earlier)
        later_header = header(later, name, arguments.later)
    except (OSError, ValueError) as error:
        print("golden_wrapper: FAIL %s" % error)
        return 1

    missing = sorted(ports(earlier_header) - ports(later_header))
    if missing:
        print("golden_wrapper: FAIL %s has ports that %s lacks: %s" % (arguments.earlier, arguments.later,
                                                                       " ".join(missing)))
        return 1
    if not ports(earlier_header):
        print("golden_wrapper: FAIL no ports read from %s" % arguments.earlier)
        return 1

    renamed = re.sub(r"^module\s+%s\b" % re.escape(name), "module %s_earlier" % name, earlier, count=1, flags=re.M)
    with open("%s/%s_earlier.sv" % (arguments.out, name), "w") as handle:
        handle.write(renamed)
    with open("%s/%s_wrapper.sv" % (arguments.out, name), "w") as handle:
        handle.write("// Written by scripts/golden_wrapper.py from %s and %s\n" % (arguments.earlier, arguments.later))
        handle.write(later_header + "\n\n")
        handle.write("  %s_earlier u_earlier (.*);\n\nendmodule\n" % name)
    extra = sorted(ports(later_header) - ports(earlier_header))
    print("golden_wrapper: %s, ports only in the later revision: %s" % (name, " ".join(extra) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
