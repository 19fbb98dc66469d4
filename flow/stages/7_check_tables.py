#!/usr/bin/env python3
import argparse
import re
import sys

# Each scalar setup and hold of a view's inputs becomes a table over the clock pin's slew (index_1)
# and the data pin's slew (index_2): the scalar plus what the check grows by at that grid point with
# the mode's derates, as flow/stages/7_check_tables.tcl measured it. The ideal samples must give the
# view's own scalars.

TEMPLATE = "check_slews"
TOLERANCE = 0.01  # ps: the view prints five decimals, the samples six


def fail(message):
    print(f"check tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_samples(path):
    ideal = {}
    derated = {}
    clock_slews = []
    data_slews = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed line '{line}'")
            tag, pin, check, edge, clock_slew, data_slew, value = fields
            if check not in ("setup", "hold") or edge not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed line '{line}'")
            try:
                clock_slew, data_slew, value = float(clock_slew), float(data_slew), float(value)
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line}'")
            key = (pin, check, edge)
            if tag == "ideal":
                ideal[key] = value
            elif tag == "derated":
                derated.setdefault(key, {})[(clock_slew, data_slew)] = value
                if clock_slew not in clock_slews:
                    clock_slews.append(clock_slew)
                if data_slew not in data_slews:
                    data_slews.append(data_slew)
            else:
                fail(f"{path}:{number}: unknown tag '{tag}'")
    if not ideal or not derated:
        fail(f"{path} has no {'ideal' if not ideal else 'derated'} samples")
    return ideal, derated, sorted(clock_slews), sorted(data_slews)


def block_end(text, start):
    """Index just after the brace that closes the group whose '{' is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces in the view")


def format_numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty view, rewritten in place")
    parser.add_argument("--samples", required=True)
    parser.add_argument("--max-transition", type=float, required=True, help="ps, for every data input")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--clock-max-transition", type=float, required=True, help="ps, for the clock pin")
    parser.add_argument("--supply", action="append", default=["VDD", "VSS"], help="supply pin, left as it is")
    parser.add_argument("--out", help="write here instead of in place")
    arguments = parser.parse_args()

    ideal, derated, clock_slews, data_slews = read_samples(arguments.samples)
    with open(arguments.view) as file:
        text = file.read()
    if f"lu_table_template({TEMPLATE})" in text:
        fail(f"{arguments.view} has check tables already")

    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : related_pin_transition;\n"
                f"    variable_2 : constrained_pin_transition;\n"
                f"    index_1(\"{format_numbers(clock_slews)}\");\n"
                f"    index_2(\"{format_numbers(data_slews)}\");\n"
                f"  }}\n")
    anchor = text.find("  lu_table_template(")
    if anchor < 0:
        anchor = text.find("  cell (")
    if anchor < 0:
        fail(f"{arguments.view} has no cell")
    text = text[:anchor] + template + text[anchor:]

    pin_pattern = re.compile(r'^    pin\("([^"]+)"\) \{', re.M)
    timing_pattern = re.compile(r'^      timing\(\) \{', re.M)
    scalar_pattern = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}')
    pieces = []
    position = 0
    inputs = 0
    tables = 0
    measured = set()
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    for match in pin_pattern.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        end = block_end(text, match.start())
        body = text[match.start():end]
        if not re.search(r"direction : input;", body) or name in arguments.supply:
            continue
        limit = arguments.clock_max_transition if name == arguments.clock else arguments.max_transition
        capacitance = re.search(r"^      capacitance : [^;]+;\n", body, re.M)
        if not capacitance:
            fail(f"input {name} has no capacitance")
        body = body[:capacitance.end()] + f"      max_transition : {limit:.5f};\n" + body[capacitance.end():]
        if name == arguments.clock:
            pieces.append(text[position:match.start()])
            pieces.append(body)
            position = end
            continue
        inputs += 1
        new_body = []
        cursor = 0
        for timing in timing_pattern.finditer(body):
            timing_end = block_end(body, timing.start())
            group = body[timing.start():timing_end]
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                continue
            if not related or related.group(1) != arguments.clock:
                fail(f"input {name}: a {kind.group(1)} arc not related to {arguments.clock}")
            check = kind.group(1).split("_")[0]

            def table(scalar):
                edge, value = scalar.group(1), float(scalar.group(2))
                key = (name, check, edge)
                if key not in ideal or key not in derated:
                    fail(f"input {name}: {check} {edge} was not measured")
                measured.add(key)
                if abs(ideal[key] - value) > TOLERANCE:
                    fail(f"input {name}: ideal {check} {edge} measures {ideal[key]:.5f} ps, the view gives {value:.5f} ps")
                rows = []
                for clock_slew in clock_slews:
                    row = []
                    for data_slew in data_slews:
                        grown = derated[key].get((clock_slew, data_slew))
                        if grown is None:
                            fail(f"input {name}: {check} {edge} lacks clock slew {clock_slew}, data slew {data_slew}")
                        shift = grown - ideal[key]
                        if shift > worst[check][0]:
                            worst[check] = (shift, f"{name} {edge} at {clock_slew:g}/{data_slew:g} ps")
                        row.append(value + shift)
                    rows.append(f'"{format_numbers(row)}"')
                indent = " " * 10
                return (f"{edge}_constraint({TEMPLATE}) {{\n"
                        f"{indent}index_1(\"{format_numbers(clock_slews)}\");\n"
                        f"{indent}index_2(\"{format_numbers(data_slews)}\");\n"
                        f"{indent}values({(', ' + chr(92) + chr(10) + indent + '       ').join(rows)});\n"
                        f"        }}")

            rewritten, count = scalar_pattern.subn(table, group)
            if count != 2:
                fail(f"input {name}: {kind.group(1)} has {count} scalar constraints, not 2")
            tables += 1
            new_body.append(body[cursor:timing.start()])
            new_body.append(rewritten)
            cursor = timing_end
        new_body.append(body[cursor:])
        if "_constraint(scalar)" in "".join(new_body):
            fail(f"input {name} keeps a scalar constraint that is not a rising setup or hold")
        pieces.append(text[position:match.start()])
        pieces.append("".join(new_body))
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    unmeasured = sorted(set(derated) - measured)
    if unmeasured:
        fail(f"{len(unmeasured)} measured checks have no arc in the view, first {' '.join(unmeasured[0])}")
    if inputs == 0 or tables == 0:
        fail(f"{arguments.view}: {inputs} inputs, {tables} check arcs found")
    with open(arguments.out or arguments.view, "w") as file:
        file.write(text)
    print(f"check tables: {inputs} inputs, {tables} arcs as tables over {len(clock_slews)} clock and "
          f"{len(data_slews)} data slews, max_transition {arguments.max_transition:g} ps ({arguments.clock} "
          f"{arguments.clock_max_transition:g} ps), "
          f"largest shift setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
          f"hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]})")


if __name__ == "__main__":
    main()
