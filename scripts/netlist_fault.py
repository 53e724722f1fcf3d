#!/usr/bin/env python3
# ==========================================================================
# netlist_fault.py : faulty netlist copies for checking the checks
# ==========================================================================

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body + ")")}
        yield match, cell, name, pins


def verilog_name(listed):
    return "\\" + listed.replace("\\[", "[").replace("\\]", "]")


def replace_pin(text, match, pin, net):
    body = text[match.start():match.end()]
    new_body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"netlist_fault: no pin {pin} on {match.group(2)}")
    return text[:match.start()] + new_body + text[match.end():]


def listed_member(listing, chain, position):
    current = None
    for line in listing.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == chain and int(fields[0]) == position:
            return verilog_name(fields[1])
    sys.exit(f"netlist_fault: chain {chain} has no position {position}")


# ---------------------------------------------------------------------------
# Scan inputs of two listed flip-flops swapped
# ---------------------------------------------------------------------------

def swap_scan(text, args):
    names = [listed_member(args.listing, *map(int, member.split(":"))) for member in (args.first, args.second)]
    found = {name: (match, pins) for match, cell, name, pins in instances(text) if name in names}
    if len(found) != 2:
        sys.exit(f"netlist_fault: found {len(found)} of {names}")
    first, second = (found[name] for name in names)
    first_net = first[1]["SI"]
    second_net = second[1]["SI"]

    # Later instance first, so the earlier offsets hold
    for (match, _), net in sorted([(first, second_net), (second, first_net)], key=lambda item: -item[0][0].start()):
        text = replace_pin(text, match, "SI", net)
    print(f"netlist_fault: SI of {names[0]} ({first_net}) and {names[1]} ({second_net}) swapped")
    return text


# ---------------------------------------------------------------------------
# Reset taken from the flip-flop behind an output port
# ---------------------------------------------------------------------------

def drop_reset(text, args):
    drivers = {}
    for match, cell, name, pins in instances(text):
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (match, cell, name, pins)

    # Back through buffers and inverters to the flip-flop
    net = args.port
    while net in drivers:
        match, cell, name, pins = drivers[net]
        if cell.startswith(("SDF", "DFF")):
            output = pins.get("QN", pins.get("Q"))
            print(f"netlist_fault: D of {name} ({cell}, drives {args.port}) taken from {pins['D']} to its own {output}")
            return replace_pin(text, match, "D", output)
        if not cell.startswith(("BUF", "INV", "HB")):
            break
        net = pins["A"]
    sys.exit(f"netlist_fault: no flip-flop found behind {args.port}")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["swap-scan", "drop-reset"])
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--output", required=True, type=pathlib.Path)
parser.add_argument("--listing", type=pathlib.Path)
parser.add_argument("--first", help="CHAIN:POSITION")
parser.add_argument("--second", help="CHAIN:POSITION")
parser.add_argument("--port")
args = parser.parse_args()

text = args.netlist.read_text()
text = swap_scan(text, args) if args.fault == "swap-scan" else drop_reset(text, args)
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
