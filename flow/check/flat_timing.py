import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import threading
import time

KIT_LIBERTY = "platforms/asap7/lib/NLDM"
SCRIPT = "flow/check/flat_timing.tcl"
CASES = "tests/cases/flat_timing"
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=os.environ.get("LEVEL", "dgr_top"))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--out")
    parser.add_argument("--work")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--no-spef", action="store_true", help="link and read the blocks' SPEF only; the run then fails")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-spef")
    parser.add_argument("--overlay", default="", help="Tcl or SDC read after the mode's SDC")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    build = f"build/{arguments.level}"
    arguments.out = arguments.out or f"{build}/reports/flat_timing"
    arguments.work = arguments.work or f"{build}/flat_timing"
    arguments.netlist = arguments.netlist or f"{build}/6_final.v"
    arguments.spef = "" if arguments.no_spef else (arguments.spef or f"{build}/6_final.spef")
    block = hardened_block(arguments.level)
    if block:
        arguments.block_netlist = arguments.block_netlist or f"build/{block}/6_final.v"
        arguments.block_spef = arguments.block_spef or f"build/{block}/6_final.spef"
    else:
        arguments.block_netlist = ""
        arguments.block_spef = ""
    return arguments


# The hardened block of a level, as its setup names it
def hardened_block(level):
    with open(f"flow/{level}/setup.tcl") as file:
        found = re.search(r"^set block_views \{([^}]*)\}", file.read(), re.MULTILINE)
    blocks = found.group(1).split() if found else []
    if len(blocks) > 1:
        sys.exit(f"FLAT TIMING FAIL {level} has {len(blocks)} hardened blocks, and one netlist and SPEF are read for one")
    return blocks[0] if blocks else ""


# CLOCK GATE LIBERTY
# Run-time copies of the sequential files in which the clock gates' open falling arc, the one under the
# condition ENA + !ENA * SE, has no condition. With SE held at 1 OpenSTA passes no rising edge through
# a gate that keeps the condition, which leaves every gated register of shift mode untimed.
def clock_gate_copies(work, corners):
    folder = f"{work}/liberty"
    os.makedirs(folder, exist_ok=True)
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    removed = {}
    for corner in corners:
        for source in sorted(glob.glob(f"{home}/{KIT_LIBERTY}/asap7sc7p5t_SEQ_*_{CORNER_TAGS[corner]}_nldm_*.lib")):
            copy = f"{folder}/{os.path.basename(source)}"
            lines = []
            count = 0
            cell = ""
            arc = ""
            depth = 0
            timing_depth = None
            with open(source) as file:
                for line in file:
                    opened = line.count("{")
                    closed = line.count("}")
                    found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                    if found:
                        cell = found.group(1)
                    if cell.startswith("ICG") and re.match(r"\s*timing\s*\(\s*\)", line):
                        timing_depth = depth
                        arc = ""
                    inside = timing_depth is not None and depth == timing_depth + 1
                    found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
                    if inside and found:
                        arc = found.group(1)
                    if inside and arc.startswith("combinational") and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"', line):
                        count += 1
                        line = ""
                    depth += opened - closed
                    if timing_depth is not None and depth <= timing_depth:
                        timing_depth = None
                    lines.append(line)
            if not os.path.exists(copy) or os.path.getmtime(copy) < os.path.getmtime(source):
                part = f"{copy}.{os.getpid()}.{threading.get_ident()}"
                with open(part, "w") as file:
                    file.writelines(lines)
                os.replace(part, copy)
            removed[os.path.basename(source)] = count
    return folder, removed


# SESSIONS
def run_session(arguments, liberty, mode, corner):
    run = f"{mode}_{corner}"
    summary = f"{arguments.out}/{run}.txt"
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(os.environ, LEVEL=arguments.level, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_OUT=arguments.out, FLAT_NETLIST=arguments.netlist, FLAT_SPEF=arguments.spef,
                       FLAT_BLOCK_NETLIST=arguments.block_netlist, FLAT_BLOCK_SPEF=arguments.block_spef,
                       FLAT_OVERLAY=arguments.overlay, FLAT_LIBERTY=liberty,
                       FLAT_UNANNOTATED_LIMIT=str(arguments.unannotated_limit))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["timeout", "--kill-after=30", str(arguments.timeout),
               "sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    start = time.time()
    with open(f"{arguments.out}/{run}.log", "w") as log:
        code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    figures = {}
    failures = []
    complete = False
    if os.path.exists(summary):
        with open(summary) as file:
            for line in file:
                key, _, value = line.rstrip("\n").partition(" ")
                if key == "failure":
                    failures.append(value)
                elif key == "complete":
                    complete = value == "1"
                elif key in ("arrival", "unannotated_in"):
                    name, _, rest = value.partition(" ")
                    figures[f"{key} {name}"] = rest
                else:
                    figures[key] = value
    if code in (124, 137):
        failures.append(f"timed out after {arguments.timeout} s")
    elif not complete and "stopped" not in figures:
        failures.append(f"sta ended early (exit {code}), see {arguments.out}/{run}.log")
    elif complete and code != 0 and not failures:
        failures.append(f"sta exited with {code}, see {arguments.out}/{run}.log")
    return {"mode": mode, "corner": corner, "figures": figures, "failures": failures,
            "complete": complete and code in (0, 1), "minutes": minutes}


def describe(result):
    figures = result["figures"]
    text = f"{result['mode']} {result['corner']}:"
    if "setup_slack" in figures:
        text += (f" setup {figures['setup_slack']} ps (TNS {figures.get('setup_tns')}, {figures.get('setup_violations')} endpoints),"
                 f" hold {figures['hold_slack']} ps (TNS {figures.get('hold_tns')}, {figures.get('hold_violations')} endpoints),"
                 f" {figures.get('unconstrained')} unconstrained,")
    if "cells" in figures:
        text += f" {figures['cells']} cells, {figures.get('block_instances', 0)} block instances,"
    if "unannotated" in figures:
        text += f" {figures['unannotated']} unannotated drivers,"
    return text + f" {result['minutes']:.1f} min"


def flat_timing(arguments, say=print):
    os.makedirs(arguments.out, exist_ok=True)
    corners = arguments.corners.split(",")
    modes = arguments.modes.split(",")
    failures = []
    for corner in corners:
        if corner not in CORNER_TAGS:
            failures.append(f"unknown corner {corner}")
    for mode in modes:
        if mode not in MODES:
            failures.append(f"unknown mode {mode}")
    inputs = [arguments.netlist] + ([arguments.spef] if arguments.spef else [])
    if arguments.block_netlist:
        inputs += [arguments.block_netlist, arguments.block_spef]
    if arguments.overlay:
        inputs.append(arguments.overlay)
    for file in inputs:
        if not os.path.isfile(file):
            failures.append(f"missing input {file}")
    if failures:
        for reason in failures:
            say(f"FLAT TIMING FAIL {reason}")
        return False

    liberty, removed = clock_gate_copies(arguments.work, corners)
    say(f"clock gate arcs without condition: {sum(removed.values())} in {len(removed)} files of {liberty}")
    runs = [(mode, corner) for corner in corners for mode in modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda run: run_session(arguments, liberty, *run), runs))

    with open(f"{arguments.out}/summary.txt", "w") as table, open(f"{arguments.out}/flat_clock.txt", "w") as clocks:
        table.write("mode corner setup_slack setup_tns setup_violations hold_slack hold_tns hold_violations unconstrained unannotated cells\n")
        for result in results:
            figures = result["figures"]
            table.write(" ".join([result["mode"], result["corner"]] + [figures.get(key, "-") for key in
                        ("setup_slack", "setup_tns", "setup_violations", "hold_slack", "hold_tns", "hold_violations",
                         "unconstrained", "unannotated", "cells")]) + "\n")
            clock_file = f"{arguments.out}/{result['mode']}_{result['corner']}.clock.txt"
            if result["complete"] and os.path.exists(clock_file):
                with open(clock_file) as file:
                    clocks.write(file.read())
    passed = True
    for result in results:
        say(describe(result))
        for reason in result["failures"]:
            say(f"FLAT TIMING FAIL {result['mode']} {result['corner']}: {reason}")
            passed = False
        if not result["complete"]:
            passed = False
    every = {(mode, corner) for mode in MODES for corner in CORNER_TAGS}
    made = {(result["mode"], result["corner"]) for result in results}
    if passed and made == every:
        say("FLAT TIMING PASS")
        return True
    if passed:
        say(f"FLAT TIMING FAIL only {len(made)} of {len(every)} runs were made")
    return False


# SELF-TEST
# Each bad input must fail for its own reason, and the level's own inputs must pass. The cases run
# side by side, each with one session at a time.
def self_test(arguments):
    unlinked = {"block_netlist": f"{CASES}/unlinked.v"} if arguments.block_netlist else {"netlist": f"{CASES}/unlinked.v"}
    cases = [
        ("own inputs", None, {}),
        ("setup over a tightened period", "setup slack", {"overlay": f"{CASES}/setup_tight.sdc", "corners": "slow", "modes": "func"}),
        ("hold with a wide hold margin", "hold slack", {"overlay": f"{CASES}/hold_tight.sdc", "corners": "fast", "modes": "func"}),
        ("clock stopped at its port", "unconstrained endpoints", {"overlay": f"{CASES}/clock_stopped.sdc", "corners": "slow", "modes": "shift"}),
        ("missing SPEF", "missing input", {"spef": f"{CASES}/absent/6_final.spef"}),
        ("SPEF of another design", "unannotated", {"spef": f"{CASES}/other_design.spef", "corners": "slow", "modes": "func"}),
        ("unlinked instance", "unlinked instance", dict(unlinked, corners="slow", modes="func")),
        ("session that ends early", "ended early", {"overlay": f"{CASES}/abort.tcl", "corners": "slow", "modes": "func"}),
        ("time-out", "timed out", {"timeout": 5, "corners": "slow", "modes": "func"}),
    ]
    clock_gate_copies(arguments.work, CORNER_TAGS)

    def run_case(number):
        name, wanted, settings = cases[number]
        case = argparse.Namespace(**vars(arguments))
        for key, value in settings.items():
            setattr(case, key, value)
        case.out = f"{arguments.out}/selftest/case{number}"
        case.jobs = 1
        lines = []
        passed = flat_timing(case, lines.append)
        failed = [line for line in lines if line.startswith("FLAT TIMING FAIL")]
        if wanted is None:
            good = passed and not failed and "FLAT TIMING PASS" in lines
        else:
            good = not passed and any(wanted in line for line in failed) and "FLAT TIMING PASS" not in lines
        expected = "a pass" if wanted is None else f"a failure on '{wanted}'"
        return good, [f"== {name}"] + lines + [f"{'PASS' if good else 'FAIL'} {name}: expected {expected}"]

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(run_case, range(len(cases))))
    for good, lines in results:
        print("\n".join(lines))
    passed = all(good for good, _ in results)
    print("FLAT TIMING SELFTEST PASS" if passed else "FLAT TIMING SELFTEST FAIL")
    return passed


if __name__ == "__main__":
    arguments = parse_arguments()
    good = self_test(arguments) if arguments.self_test else flat_timing(arguments)
    sys.exit(0 if good else 1)
