import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPT = "flow/handoff/port_timing.tcl"
CORNERS = ("slow", "typical", "fast")
# Both sides are timed with the mode's derates, with ideal edges at the ports and, for the inputs'
# setup and hold, at one point of the check tables' grid. The view has one clock-to-output arc, the
# late one, as write_timing_model writes it, so the early arrival at an output is reported beside it
# but not judged. So are the figures with the SDC's driver, since the view lumps the wire behind each
# input into its capacitance.
JUDGED = {"ideal": ("setup", "hold", "clock_to_output_max", "setup_through"), "slewed": ("setup", "hold")}


def judged(check, condition):
    return check in JUDGED.get(condition, ())


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=os.environ.get("LEVEL", "dgr_tile"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--views", help="folder of the Liberty views")
    parser.add_argument("--db", help="routed database without its extension, with its SPEF beside it")
    parser.add_argument("--out")
    parser.add_argument("--tolerance-percent", type=float, default=1.0)
    parser.add_argument("--tolerance-floor", type=float, default=0.5, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    arguments.views = arguments.views or f"build/handoff/{arguments.level}"
    arguments.db = arguments.db or f"build/{arguments.level}/6_final"
    arguments.out = arguments.out or f"build/{arguments.level}/reports/liberty_check"
    return arguments


# The driver that the functional SDC puts on every input
def sdc_driver(level):
    with open(f"constraints/{level}_func.sdc") as file:
        found = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)", file.read())
    return found.group(1) if found else ""


# SESSIONS
def read_summary(path):
    summary = {"figures": {}, "ports": [], "clock_ports": [], "failures": [], "complete": False}
    if not os.path.exists(path):
        return summary
    with open(path) as file:
        for line in file:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "figure":
                fields = value.split(" ")
                if len(fields) != 4:
                    summary["failures"].append(f"unparsed line in {path}: {line.strip()}")
                    continue
                port, check, condition, number = fields
                summary["figures"][(port, check, condition)] = float(number)
            elif key == "port":
                summary["ports"].append(value.split(" "))
            elif key == "clock_port":
                summary["clock_ports"].append(value)
            elif key == "failure":
                summary["failures"].append(value)
            elif key == "complete":
                summary["complete"] = value == "1"
            elif key not in ("level", "corner", "side"):
                summary["failures"].append(f"unparsed line in {path}: {line.strip()}")
    return summary


def run_session(arguments, side, corner, summary_path, liberty="", wrapper=""):
    if os.path.exists(summary_path):
        os.remove(summary_path)
    environment = dict(os.environ, LEVEL=arguments.level, PORT_CORNER=corner, PORT_SIDE=side, PORT_OUT=summary_path,
                       PORT_DB=f"{arguments.db}.odb", PORT_SPEF=f"{arguments.db}.spef", PORT_LIBERTY=liberty,
                       PORT_WRAPPER=wrapper, PORT_DRIVER=sdc_driver(arguments.level))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if side == "block":
        tool = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads)]
    else:
        tool = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    command = ["timeout", "--kill-after=30", str(arguments.timeout)] + tool + [SCRIPT]
    start = time.time()
    with open(summary_path.replace(".txt", ".log"), "w") as log:
        code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    summary = read_summary(summary_path)
    summary["minutes"] = (time.time() - start) / 60
    if code in (124, 137):
        summary["failures"].append(f"{side} session timed out after {arguments.timeout} s")
    elif not summary["complete"] and not summary["failures"]:
        summary["failures"].append(f"{side} session ended early (exit {code}), see {summary_path.replace('.txt', '.log')}")
    return summary


# The view is instantiated once in a wrapper with the block's own ports
def write_wrapper(level, ports, clock_ports, path):
    buses = {}
    order = []
    for name, direction in [(name, "input") for name in clock_ports] + [tuple(port) for port in ports]:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        if base not in buses:
            buses[base] = [direction, []]
            order.append(base)
        if index is not None:
            buses[base][1].append(index)
    lines = [f"module {level}_view ({', '.join(order)});"]
    for base in order:
        direction, indices = buses[base]
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in order)
    lines += [f"  {level} u_view (\n{connections}\n  );", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# COMPARISON
# The bar is the one that sign-off sets for a rebuilt Liberty view, 1% or 0.5 ps
def tolerance(arguments, figure):
    return max(abs(figure) * arguments.tolerance_percent / 100, arguments.tolerance_floor)


def compare(arguments, corner, block, view, say):
    failures = list(block["failures"]) + list(view["failures"])
    if not block["complete"] or not view["complete"]:
        failures.append("a session did not complete")
        return failures, {}
    figures_path = f"{arguments.out}/figures_{corner}.tsv"
    worst = {}
    reported = {}
    differences = []
    with open(figures_path, "w") as table:
        table.write("port\tcheck\tcondition\tjudged\tblock_ps\tview_ps\tdifference_ps\n")
        for key in sorted(set(block["figures"]) | set(view["figures"])):
            port, check, condition = key
            ours = block["figures"].get(key)
            theirs = view["figures"].get(key)
            mark = "yes" if judged(check, condition) else "no"
            if ours is None or theirs is None:
                table.write(f"{port}\t{check}\t{condition}\t{mark}\t{ours}\t{theirs}\t-\n")
                if judged(check, condition):
                    where = "the view" if theirs is None else "the block"
                    failures.append(f"{port} {check}: no figure from {where}")
                continue
            difference = theirs - ours
            table.write(f"{port}\t{check}\t{condition}\t{mark}\t{ours:.3f}\t{theirs:.3f}\t{difference:+.3f}\n")
            store = worst if judged(check, condition) else reported
            if (check, condition) not in store or abs(difference) > abs(store[(check, condition)][1]):
                store[(check, condition)] = (port, difference)
            allowed = tolerance(arguments, ours)
            if judged(check, condition) and abs(difference) > allowed:
                differences.append((abs(difference) - allowed, port, check, ours, theirs, allowed))
    if not any(judged(check, condition) for (_, check, condition) in block["figures"]):
        failures.append("the block gave no figure")
    for _, port, check, ours, theirs, allowed in sorted(differences, reverse=True)[:10]:
        failures.append(f"{port} {check}: view {theirs:.1f} ps, block {ours:.1f} ps, {theirs - ours:+.1f} ps, beyond {allowed:.1f} ps")
    if len(differences) > 10:
        failures.append(f"{len(differences) - 10} more figures beyond their tolerance")
    compared = sum(1 for key in block["figures"] if judged(key[1], key[2]) and key in view["figures"])
    say(f"{corner}: {compared} judged figures on {len(block['ports'])} ports, {len(differences)} beyond their tolerance")
    for (check, condition), (port, difference) in sorted(worst.items()):
        say(f"{corner} {check} {condition}: worst view minus block {difference:+.2f} ps at {port}")
    for (check, condition), (port, difference) in sorted(reported.items()):
        say(f"{corner} {check} {condition} (not judged): worst view minus block {difference:+.2f} ps at {port}")
    return failures, worst


def check_corner(arguments, corner, say, block=None, liberty=None):
    if block is None:
        block = run_session(arguments, "block", corner, f"{arguments.out}/block_{corner}.txt")
        say(f"{corner} block session: {len(block['figures'])} figures, {block['minutes']:.1f} min")
    liberty = liberty or f"{arguments.views}/{arguments.level}_{corner}.lib"
    if not block["complete"]:
        return [f"{corner}: {reason}" for reason in block["failures"] or ["block session did not complete"]]
    wrapper = f"{arguments.out}/wrapper_{corner}.v"
    write_wrapper(arguments.level, block["ports"], block["clock_ports"], wrapper)
    view = run_session(arguments, "view", corner, f"{arguments.out}/view_{corner}.txt", liberty, wrapper)
    say(f"{corner} view session on {liberty}: {len(view['figures'])} figures, {view['minutes']:.1f} min")
    failures, _ = compare(arguments, corner, block, view, say)
    return [f"{corner}: {reason}" for reason in failures]


def liberty_check(arguments, say=print, blocks=None, libraries=None):
    os.makedirs(arguments.out, exist_ok=True)
    corners = arguments.corners.split(",")
    failures = [f"unknown corner {corner}" for corner in corners if corner not in CORNERS]
    for path in [f"{arguments.db}.odb", f"{arguments.db}.spef"]:
        if not os.path.isfile(path) and not blocks:
            failures.append(f"missing input {path}")
    if failures:
        for reason in failures:
            say(f"LIBERTY CHECK FAIL {reason}")
        return False
    say(f"tolerance {arguments.tolerance_percent}% of the block's figure or {arguments.tolerance_floor} ps, the larger")
    blocks = blocks or {}
    libraries = libraries or {}

    def run(corner):
        lines = []
        reasons = check_corner(arguments, corner, lines.append, blocks.get(corner), libraries.get(corner))
        return lines, reasons

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(run, corners))
    passed = True
    for lines, reasons in results:
        for line in lines:
            say(line)
        for reason in reasons:
            say(f"LIBERTY CHECK FAIL {reason}")
            passed = False
    if passed:
        say("LIBERTY CHECK PASS")
    return passed


# SELF-TEST
# Bad views are written under the self-test's folder from the level's own slow view, and each must
# fail for its own reason against the block's figures of the real run (or of a fresh block session).
def shift_first_value(text, timing_type, table, delta):
    """Every value of the first such table, scalar or over slews, moved by delta."""
    position = text.index(f"timing_type : {timing_type};")
    start = text.index(f"{table}", position)
    opening = text.index('values(', start) + len('values(')
    closing = text.index(');', opening)
    shifted = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delta:.5f}",
                     text[opening:closing])
    pin = re.findall(r'pin\("([^"]+)"\)', text[:position])[-1]
    return text[:opening] + shifted + text[closing:], pin


def transpose_first_table(text, timing_type, table):
    """The first such table with its rows and columns swapped; None where it is not square."""
    position = text.index(f"timing_type : {timing_type};")
    start = text.index(f"{table}", position)
    opening = text.index('values(', start) + len('values(')
    closing = text.index(');', opening)
    rows = [[value.strip() for value in row.split(",")] for row in re.findall(r'"([^"]+)"', text[opening:closing])]
    if len(rows) < 2 or any(len(row) != len(rows) for row in rows):
        return None, None
    columns = [", ".join(row[index] for row in rows) for index in range(len(rows))]
    swapped = ", \\\n".join(f'"{column}"' for column in columns)
    pin = re.findall(r'pin\("([^"]+)"\)', text[:position])[-1]
    return text[:opening] + swapped + text[closing:], pin


def drop_group(text, timing_type):
    position = text.index(f"timing_type : {timing_type};")
    start = text.rindex("timing()", 0, position)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    pin = re.findall(r'pin\("([^"]+)"\)', text[:position])[-1]
    return text[:start] + text[index + 1:], pin


def self_test(arguments):
    work = f"{arguments.out}/selftest"
    os.makedirs(work, exist_ok=True)
    own = f"{arguments.views}/{arguments.level}_slow.lib"
    fast = f"{arguments.views}/{arguments.level}_fast.lib"
    for path in (own, fast):
        if not os.path.isfile(path):
            print(f"LIBERTY CHECK SELFTEST FAIL missing view {path}")
            return False
    block = read_summary(f"{arguments.out}/block_slow.txt")
    if block["complete"] and os.path.getmtime(f"{arguments.out}/block_slow.txt") > os.path.getmtime(f"{arguments.db}.odb"):
        print(f"block figures from {arguments.out}/block_slow.txt")
    else:
        block = None

    with open(own) as file:
        text = file.read()
    setup_text, setup_pin = shift_first_value(text, "setup_rising", "rise_constraint", 20.0)
    output_text, output_pin = shift_first_value(text, "rising_edge", "cell_rise", 20.0)
    hold_text, hold_pin = drop_group(text, "hold_rising")
    transposed_text, transposed_pin = transpose_first_table(text, "setup_rising", "rise_constraint")
    bad = {"setup": (setup_text, setup_pin), "output": (output_text, output_pin), "hold": (hold_text, hold_pin)}
    if transposed_text is not None:
        bad["transposed"] = (transposed_text, transposed_pin)
    for name, (content, _) in bad.items():
        with open(f"{work}/{arguments.level}_{name}.lib", "w") as file:
            file.write(content)

    cases = [
        ("own slow view", None, own, {}),
        (f"setup of {setup_pin} 20 ps later", f"{setup_pin} setup: view", f"{work}/{arguments.level}_setup.lib", {}),
        (f"clock to {output_pin} 20 ps later", f"{output_pin} clock_to_output_max: view", f"{work}/{arguments.level}_output.lib", {}),
        (f"hold arc of {hold_pin} removed", f"{hold_pin} hold: no figure from the view", f"{work}/{arguments.level}_hold.lib", {}),
        ("fast view against the slow block", "beyond", fast, {}),
    ]
    if "transposed" in bad:
        cases.append((f"setup table of {transposed_pin} transposed", f"{transposed_pin} setup: view",
                      f"{work}/{arguments.level}_transposed.lib", {}))
    cases += [
        ("missing view", "missing input", f"{work}/absent.lib", {}),
        ("time-out", "timed out", own, {"timeout": 2}),
    ]
    passed = True
    for number, (name, wanted, liberty, settings) in enumerate(cases):
        case = argparse.Namespace(**vars(arguments))
        case.corners = "slow"
        case.out = f"{work}/case{number}"
        for key, value in settings.items():
            setattr(case, key, value)
        lines = []
        # The block session runs once, in the first case, unless the real run left its figures
        good_run = liberty_check(case, lines.append, {"slow": block} if block else None, {"slow": liberty})
        if block is None and os.path.exists(f"{case.out}/block_slow.txt"):
            found = read_summary(f"{case.out}/block_slow.txt")
            if found["complete"]:
                block = found
        failed = [line for line in lines if line.startswith("LIBERTY CHECK FAIL")]
        if wanted is None:
            good = good_run and not failed
        else:
            good = not good_run and any(wanted in line for line in failed)
        expected = "a pass" if wanted is None else f"a failure on '{wanted}'"
        print("\n".join([f"== {name}"] + lines + [f"{'PASS' if good else 'FAIL'} {name}: expected {expected}"]))
        passed = passed and good
    print("LIBERTY CHECK SELFTEST PASS" if passed else "LIBERTY CHECK SELFTEST FAIL")
    return passed


if __name__ == "__main__":
    arguments = parse_arguments()
    good = self_test(arguments) if arguments.self_test else liberty_check(arguments)
    sys.exit(0 if good else 1)
