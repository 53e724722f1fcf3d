#!/usr/bin/env python3
# ==========================================================================
# compare_sdc_timing.py : written SDC against its source, one corner
# ==========================================================================

import argparse
import re
import sys

# --------------------------------------------------------------------------
# Plain SDC
# --------------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock",
    "set_clock_groups", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_propagated_clock", "set_clock_sense",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell",
    "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_ideal_network", "set_operating_conditions",
    "set_wire_load_model", "set_logic_zero", "set_logic_one",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
    "get_lib_cells", "get_lib_pins", "all_inputs", "all_outputs",
    "all_clocks", "all_registers", "list",
}


def braced_text_removed(text):
    """The text with every braced word emptied, since Tcl substitutes nothing there."""
    result = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
            result.append(character)
        elif character == "}":
            depth -= 1
            result.append(character)
        elif depth == 0:
            result.append(character)
    return "".join(result)


def plain_sdc_faults(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    faults = []
    commands = 0
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"command {number}: {command} is no SDC command")
            continue
        bare = braced_text_removed(line)
        if "$" in bare:
            faults.append(f"command {number}: Tcl variable in {line[:80]}")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                faults.append(f"command {number}: {query} is no SDC query")
    if commands == 0:
        faults.append("no commands")
    return faults


# --------------------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------------------

def report_lines(path):
    with open(path) as report:
        lines = [line.split() for line in report if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    return lines


def number(word):
    if word == "inf":
        return None
    try:
        return float(word)
    except ValueError:
        return None


def headline(lines, path):
    """Worst slack, TNS and the unconstrained count of one report."""
    figures = {}
    for words in lines:
        text = " ".join(words)
        match = re.fullmatch(r"(worst slack|tns) (max|min) (\S+)", text)
        if match:
            figures[f"{match.group(1)} {match.group(2)}"] = float(match.group(3))
        match = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", text)
        if match:
            figures["unconstrained"] = int(match.group(1))
    for key in ("worst slack max", "worst slack min", "tns max", "tns min"):
        if key not in figures:
            raise ValueError(f"{path} has no line '{key}'")
    if ["==", "endpoints"] not in lines or lines[-1] == ["==", "endpoints"]:
        raise ValueError(f"{path} lists no endpoints")
    figures.setdefault("unconstrained", 0)
    return figures


# Every line must match word for word, and numbers within the tolerance.
# The largest difference between numbers is returned too.
def differences(source, written, tolerance):
    found = []
    largest = 0.0
    if len(source) != len(written):
        found.append(f"{len(source)} lines against {len(written)}")
    for source_words, written_words in zip(source, written):
        same = len(source_words) == len(written_words)
        for source_word, written_word in zip(source_words, written_words):
            if not same:
                break
            if source_word == written_word:
                continue
            source_value = number(source_word)
            written_value = number(written_word)
            same = source_value is not None and written_value is not None
            if same:
                largest = max(largest, abs(source_value - written_value))
                same = abs(source_value - written_value) <= tolerance
        if not same:
            found.append(f"source '{' '.join(source_words)}', written '{' '.join(written_words)}'")
    return found, largest


def main():
    parser = argparse.ArgumentParser(description="timing under a written SDC against its source")
    parser.add_argument("--sdc", required=True, help="written SDC")
    parser.add_argument("--source", required=True, help="report under the source SDC")
    parser.add_argument("--written", required=True, help="report under the written SDC")
    parser.add_argument("--label", default="", help="revision, mode and corner")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    arguments = parser.parse_args()

    try:
        faults = plain_sdc_faults(arguments.sdc)
        source = report_lines(arguments.source)
        written = report_lines(arguments.written)
        source_figures = headline(source, arguments.source)
        written_figures = headline(written, arguments.written)
    except (OSError, ValueError) as error:
        print(f"compare_sdc_timing: FAIL {arguments.label} {error}")
        return 1
    found, largest = differences(source, written, arguments.tolerance)
    faults += found

    row = "compare_sdc_timing: {:<16} {:<7} setup {:>9} hold {:>8} TNS {:>7} {:>7} unconstrained {:>4}"
    for name, figures in (("source", source_figures), ("written", written_figures)):
        print(row.format(arguments.label, name,
                         f"{figures['worst slack max']:.3f}", f"{figures['worst slack min']:.3f}",
                         f"{figures['tns max']:.3f}", f"{figures['tns min']:.3f}",
                         figures["unconstrained"]))
    if faults:
        for fault in faults[:10]:
            print(f"compare_sdc_timing: {fault}")
        print(f"compare_sdc_timing: FAIL {arguments.label} {len(faults)} faults, largest difference {largest:.3f} ps")
        return 1
    print(f"compare_sdc_timing: {arguments.label} agrees on {len(source)} lines, largest difference {largest:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
