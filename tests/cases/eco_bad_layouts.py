#!/usr/bin/env python3
# ==========================================================================
# eco_bad_layouts.py : faulty ECO layouts for the target check
# ==========================================================================

import argparse
import os
import re
import sys


def pin_place(text, name):
    match = re.search(r"(    - %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit("eco_bad_layouts: no pin %s" % name)
    return match


def swap_pins(text, first, second):
    one = pin_place(text, first)
    other = pin_place(text, second)
    one_place = "%s %s" % one.group(2, 3)
    other_place = "%s %s" % other.group(2, 3)
    text = text[:one.start(2)] + other_place + text[one.end(3):]
    other = pin_place(text, second)
    return text[:other.start(2)] + one_place + text[other.end(3):]


def add_flop(text):
    return text.replace("\nEND COMPONENTS",
                        "\n    - extra_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 400000 100000 ) N ;\nEND COMPONENTS", 1)


def resize_clock_buffer(text):
    text, count = re.subn(r"(    - clkbuf_leaf_\S+ )BUFx24_ASAP7_75t_R", r"\1BUFx16f_ASAP7_75t_R", text, count=1)
    if not count:
        sys.exit("eco_bad_layouts: no BUFx24 leaf buffer of the clock tree")
    return text


# One site to the east for the first cells that are neither fill, taps nor
# macros, enough of them to pass 5% of the instances
def move_cells(text, count):
    moved = [0]

    def shift(match):
        if moved[0] >= count or match.group(2).startswith(("FILLER", "TAP", "fakeregfile", "rob_slice")):
            return match.group(0)
        moved[0] += 1
        return "%s%s + PLACED ( %d %s )" % (match.group(1), match.group(2), int(match.group(3)) + 54, match.group(4))

    return re.sub(r"(    - \S+ )(\S+) \+ PLACED \( (\d+) (\d+) \)", shift, text)


def move_pin(text, name):
    match = pin_place(text, name)
    return text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of the ECO layouts, one fault each.")
    parser.add_argument("--top", default="build/rob_top_eco/final.def")
    parser.add_argument("--slice", default="build/rob_slice_eco/final.def")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    top = open(arguments.top).read()
    cells = len(re.findall(r"^    - \S+ (?!FILLER)\S+ \+", top, re.M))
    faults = {
        "top_pin_order.def": swap_pins(top, "xlt_req_data[0]", "xlt_req_data[1]"),
        "top_flop_added.def": add_flop(top),
        "top_clock_resized.def": resize_clock_buffer(top),
        "top_cells_moved.def": move_cells(top, int(0.0575 * cells) + 1),
        "slice_pin_moved.def": move_pin(open(arguments.slice).read(), "alloc_valid"),
    }
    for name, text in faults.items():
        with open(os.path.join(arguments.out, name), "w") as out:
            out.write(text)
        print("eco_bad_layouts: %s" % os.path.join(arguments.out, name))


if __name__ == "__main__":
    main()
