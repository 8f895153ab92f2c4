#!/usr/bin/env python3
# ---------------------------------------------------------------------
# derate_checks.py   derate corrections into a view's check arcs
# ---------------------------------------------------------------------

import argparse
import re
import statistics
import sys

TAG = "derate checks:"
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OTHER_CHECK = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_")
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
COLUMNS = ["pin", "check", "rise_correction", "fall_correction", "rise_margin", "fall_margin"]


class DerateError(Exception):
    pass


# ---------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^(\s*)(\w+)\s*\((.*)\)\s*;?\s*$")
QUOTED = re.compile(r'"([^"]*)"')


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []
        self.values = None


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        return text[1:-1]
    return text


def statements(lines):
    # A statement continues over lines that end in a backslash.
    first = 0
    while first < len(lines):
        last = first
        text = lines[first].rstrip("\n")
        while text.endswith("\\"):
            last += 1
            if last == len(lines):
                raise DerateError("line {}: continued past the end of the file".format(first + 1))
            text = text[:-1] + " " + lines[last].strip()
        yield first, last, text
        first = last + 1


def parse_values(text, line):
    rows = []
    rest = QUOTED.sub("", text)
    if rest.replace(",", "").strip():
        raise DerateError("line {}: values outside quotes: {}".format(line, text.strip()))
    for row in QUOTED.findall(text):
        try:
            rows.append([float(item) for item in row.split(",")])
        except ValueError:
            raise DerateError("line {}: values that are not numbers: {}".format(line, row))
    if not rows:
        raise DerateError("line {}: empty values".format(line))
    return rows


def read_liberty(lines):
    root = None
    stack = []
    for first, last, text in statements(lines):
        line = first + 1
        if not text.strip():
            continue
        match = GROUP.match(text)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), line)
            if stack:
                stack[-1].children.append(group)
            elif root is None:
                root = group
            else:
                raise DerateError("line {}: a second top-level group".format(line))
            stack.append(group)
            continue
        if CLOSE.match(text):
            if not stack:
                raise DerateError("line {}: closing brace outside every group".format(line))
            stack.pop()
            continue
        if not stack:
            raise DerateError("line {}: statement outside every group: {}".format(line, text.strip()))
        match = COMPLEX.match(text)
        if match:
            indent, name, arguments = match.groups()
            if name == "values":
                if stack[-1].values is not None:
                    raise DerateError("line {}: second values in one table".format(line))
                stack[-1].values = (first, last, indent, parse_values(arguments, line))
            continue
        match = SIMPLE.match(text)
        if match and match.group(2):
            stack[-1].attributes[match.group(1)] = unquote(match.group(2))
            continue
        raise DerateError("line {}: can't parse: {}".format(line, text.strip()))
    if stack:
        raise DerateError("line {}: group {} is never closed".format(stack[-1].line, stack[-1].kind))
    if root is None or root.kind != "library":
        raise DerateError("no library group")
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def check_arcs(library, clock_pin):
    arcs = {}
    for pin in walk(library):
        if pin.kind != "pin":
            continue
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "")
            if kind not in CHECKS:
                if OTHER_CHECK.match(kind):
                    raise DerateError("line {}: pin {} has a {} arc, which is not corrected".format(
                        timing.line, pin.name, kind))
                continue
            related = timing.attributes.get("related_pin")
            if related != clock_pin:
                raise DerateError("line {}: pin {} has a {} arc from {}, not from {}".format(
                    timing.line, pin.name, kind, related, clock_pin))
            arcs.setdefault((pin.name, CHECKS[kind]), []).append(timing)
    return arcs


# ---------------------------------------------------------------------
# Correction table
# ---------------------------------------------------------------------

def read_corrections(path):
    corrections = {}
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if not rows or rows[0] != COLUMNS:
        raise DerateError("{}: header is not {}".format(path, " ".join(COLUMNS)))
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise DerateError("{} line {}: {} columns, {} expected".format(path, number, len(row), len(COLUMNS)))
        pin, check = row[0], row[1]
        if check not in CHECKS.values():
            raise DerateError("{} line {}: unknown check {}".format(path, number, check))
        if (pin, check) in corrections:
            raise DerateError("{} line {}: {} {} given twice".format(path, number, pin, check))
        entry = {}
        for edge, correction, margin in (("rise", row[2], row[4]), ("fall", row[3], row[5])):
            if (correction == "-") != (margin == "-"):
                raise DerateError("{} line {}: {} {} {} has a correction or a margin alone".format(
                    path, number, pin, check, edge))
            if correction == "-":
                continue
            try:
                entry[edge] = (float(correction), float(margin))
            except ValueError:
                raise DerateError("{} line {}: {} {} {} is not a number".format(path, number, pin, check, edge))
        if not entry:
            raise DerateError("{} line {}: {} {} has no value".format(path, number, pin, check))
        corrections[(pin, check)] = entry
    return corrections


# ---------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------

def read_kept(items):
    kept = set()
    for item in items:
        pin, _, check = item.rpartition(":")
        if not pin or check not in CHECKS.values():
            raise DerateError("--keep {} is not PIN:setup or PIN:hold".format(item))
        kept.add((pin, check))
    return kept


def apply(lines, arcs, corrections, kept, tolerance):
    pins = {pin for pin, check in arcs}
    for pin, check in sorted(set(corrections) | kept):
        if (pin, check) not in arcs:
            where = "has no {} arc".format(check) if pin in pins else "is not in the library"
            raise DerateError("pin {} {}".format(pin, where))
        if (pin, check) in corrections and (pin, check) in kept:
            raise DerateError("pin {}: {} arc is both corrected and kept".format(pin, check))
    edits = {}
    applied = {"setup": [], "hold": []}
    deviation = 0.0
    for (pin, check), timings in sorted(arcs.items()):
        if (pin, check) in kept:
            continue
        if (pin, check) not in corrections:
            raise DerateError("pin {}: {} arc has no correction".format(pin, check))
        entry = corrections[(pin, check)]
        for timing in timings:
            tables = {}
            for table in timing.children:
                if table.kind in TABLES:
                    if TABLES[table.kind] in tables:
                        raise DerateError("line {}: pin {} has two {}".format(table.line, pin, table.kind))
                    tables[TABLES[table.kind]] = table
            if set(tables) != set(entry):
                raise DerateError("line {}: pin {} {} has tables for {} but corrections for {}".format(
                    timing.line, pin, check, ", ".join(sorted(tables)) or "no edge",
                    ", ".join(sorted(entry))))
            for edge, table in tables.items():
                correction, margin = entry[edge]
                if table.values is None:
                    raise DerateError("line {}: pin {} {} {} has no values".format(table.line, pin, check, edge))
                first, last, indent, rows = table.values
                # write_timing_model writes every check as a scalar, which
                # is also the margin that was measured.
                if table.name != "scalar" or len(rows) != 1 or len(rows[0]) != 1:
                    raise DerateError("line {}: pin {} {} {} is a table, the model writes scalars".format(
                        table.line, pin, check, edge))
                difference = abs(rows[0][0] - margin)
                if difference > tolerance:
                    raise DerateError("line {}: pin {} {} {} reads {:.5f} in the library against {:.5f} measured".format(
                        table.line, pin, check, edge, rows[0][0], margin))
                deviation = max(deviation, difference)
                text = ", ".join('"{}"'.format(",".join("{:.5f}".format(value + correction) for value in row))
                                 for row in rows)
                edits[first] = (last, "{}values({});\n".format(indent, text))
                applied[check].append(correction)
    result = []
    index = 0
    while index < len(lines):
        if index in edits:
            last, text = edits[index]
            result.append(text)
            index = last + 1
        else:
            result.append(lines[index])
            index += 1
    return result, applied, deviation


def summary(applied, pins, kept, deviation):
    print("{} {} pins, {} setup and {} hold tables".format(TAG, pins, len(applied["setup"]), len(applied["hold"])))
    if kept:
        print("{} left as written, under a path delay: {}".format(
            TAG, ", ".join("{} {}".format(pin, check) for pin, check in sorted(kept))))
    for check in ("setup", "hold"):
        values = applied[check]
        if values:
            print("{} {:<5} correction min {:.2f}  median {:.2f}  max {:.2f} ps".format(
                TAG, check, min(values), statistics.median(values), max(values)))
    print("{} largest difference from the measured margin {:.5f} ps".format(TAG, deviation))


def main():
    parser = argparse.ArgumentParser(description="Add derate corrections to the check arcs of a timing model.")
    parser.add_argument("--clock-pin", required=True, help="related pin of every check arc")
    parser.add_argument("--corrections", required=True, help="table written by derate_checks.tcl")
    parser.add_argument("--keep", action="append", default=[], metavar="PIN:CHECK",
                        help="check arcs of a pin to leave as written")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="allowed difference between a check arc and its measured margin, ps")
    parser.add_argument("model", help="Liberty file written by write_timing_model")
    parser.add_argument("output", help="Liberty file with derated check arcs")
    arguments = parser.parse_args()
    try:
        with open(arguments.model) as source:
            lines = source.readlines()
        library = read_liberty(lines)
        arcs = check_arcs(library, arguments.clock_pin)
        if not arcs:
            raise DerateError("no check arc in {}".format(arguments.model))
        corrections = read_corrections(arguments.corrections)
        kept = read_kept(arguments.keep)
        result, applied, deviation = apply(lines, arcs, corrections, kept, arguments.tolerance)
    except (DerateError, OSError) as error:
        print("{} FAIL  {}".format(TAG, error), file=sys.stderr)
        return 1
    with open(arguments.output, "w") as sink:
        sink.writelines(result)
    summary(applied, len({pin for pin, check in arcs}), kept, deviation)
    print("{} PASS".format(TAG))
    return 0


if __name__ == "__main__":
    sys.exit(main())
