import os
import subprocess
import sys

level = sys.argv[1]
only = sys.argv[2].split(",") if len(sys.argv) > 2 else None
cases = "tests/cases/final_targets"
work = f"build/final_targets/selftest/{level}"
good_database = os.environ.get("FINAL_TARGETS_DB") or f"build/{level}/6_final.odb"
good_parasitics = os.environ.get("FINAL_TARGETS_SPEF") or os.path.splitext(good_database)[0] + ".spef"
os.makedirs(work, exist_ok=True)


def wanted(case):
    return only is None or case in only


def run(command, **settings):
    environment = dict(os.environ, LEVEL=level, **settings)
    return subprocess.run(command, env=environment, capture_output=True, text=True)


def openroad(script, **settings):
    return run(["openroad", "-exit", "-no_init", "-threads", "1", script], **settings)


def verdicts(result):
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL", "N/A"):
            found.setdefault(words[1], set()).add(words[0])
    return found


def target_keys():
    script = ("source flow/check/targets.tcl; source flow/check/final_targets_targets.tcl; "
              f"puts [dict keys [dict merge [dict get $targets {level}] [dict get $final_targets {level}]]]")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cannot read the targets of {level}: {result.stderr}")
    return result.stdout.split()


def report(name, good, result, notes):
    print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode}")
    for line in result.stdout.splitlines():
        if line.startswith("FAIL ") or line.startswith("N/A "):
            print(f"  {line}")
    for note in notes:
        print(f"  {note}")
    return good


# A passing case has every item pass or not apply. A failing case must fail each named item, and
# each of those must have passed on the good input.
def expect(name, result, failures=(), passes=(), baseline=None):
    found = verdicts(result)
    closing = result.stdout.strip().splitlines()[-1:] or [""]
    notes = []
    if not failures:
        good = result.returncode == 0 and closing[0] == "TARGETS PASS" and not any("FAIL" in v for v in found.values())
    else:
        good = result.returncode != 0 and closing[0] == "TARGETS FAIL"
        for prefix in failures:
            if not any(item.startswith(prefix) and "FAIL" in v for item, v in found.items()):
                notes.append(f"expected a failure of {prefix}")
                good = False
            if baseline is not None and not any(item.startswith(prefix) and v == {"PASS"} for item, v in baseline.items()):
                notes.append(f"{prefix} did not pass on the good input, so this case shows nothing")
                good = False
    for item in passes:
        if found.get(item) != {"PASS"}:
            notes.append(f"expected {item} to pass")
            good = False
    if not closing[0].startswith("TARGETS"):
        notes.append("no closing TARGETS line")
        good = False
    return report(name, good, result, notes)


keys = target_keys()
results = []
baseline = None

# FINAL DATABASE
if wanted("good") or any(wanted(case) for case in ("pins", "vt", "empty", "outline", "channel", "utilization")):
    good = openroad("flow/check/final_targets.tcl", FINAL_TARGETS_DB=good_database)
    baseline = verdicts(good)
    results.append(expect("final database", good))

if wanted("missing"):
    missing = openroad("flow/check/final_targets.tcl", FINAL_TARGETS_DB=f"{work}/missing.odb")
    results.append(expect("missing database", missing, ["inputs"]))

# BAD DATABASES
defects = [("pins", ["pins/"]), ("vt", ["vt/RVT", "vt/SLVT"]), ("empty", ["vt/cells"])]
if "outline" in keys:
    defects.append(("outline", ["outline"]))
if "channel_limit" in keys:
    defects.append(("channel", ["channels/"]))
for defect, items in defects:
    if not wanted(defect):
        continue
    bad_database = f"{work}/bad_{defect}.odb"
    if os.path.exists(bad_database):
        os.remove(bad_database)
    made = openroad(f"{cases}/bad_database.tcl", FINAL_TARGETS_GOOD=good_database, FINAL_TARGETS_BAD=bad_database,
                    FINAL_TARGETS_DEFECT=defect)
    if made.returncode != 0 or not os.path.isfile(bad_database):
        print(f"FAIL bad {defect}: database not written\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
        results.append(False)
        continue
    bad = openroad("flow/check/final_targets.tcl", FINAL_TARGETS_DB=bad_database, FINAL_TARGETS_SPEF=good_parasitics)
    results.append(expect(f"bad {defect}", bad, items, baseline=baseline))

# The routed database read as the floorplan shows the grown utilization
if "utilization" in keys and wanted("utilization"):
    grown = openroad("flow/check/final_targets.tcl", FINAL_TARGETS_DB=good_database, FINAL_TARGETS_FLOORPLAN=good_database)
    results.append(expect("bad starting utilization", grown, ["utilization"], baseline=baseline))

# CLOCK SLEW
# Two copies of the functional SDC, one with a clock-path limit that no tree meets and one with a
# limit that every tree meets, measured at the slow corner
if wanted("slew"):
    limits = f"{cases}/clock_limit_tight.sdc {cases}/clock_limit_loose.sdc"
    slew = openroad("flow/check/final_targets.tcl", FINAL_TARGETS_DB=good_database, FINAL_TARGETS_SDC=limits,
                    FINAL_TARGETS_CORNERS="slow", FINAL_TARGETS_WORK=f"{work}/slew")
    results.append(expect("clock-path limits", slew, ["clock_slew/clock_limit_tight/slow"],
                          ["clock_slew/clock_limit_loose/slow"]))

# CLOCK ARRIVAL ACROSS THE LEVELS
if wanted("level_clock"):
    for name, failures in [("together", []), ("apart", ["level_clock/slow/func"]), ("garbled", ["parse"]),
                           ("unpaired", ["level_clock/fast/func"]), ("shift", ["level_clock/modes"]),
                           ("missing", ["inputs"])]:
        summary = f"{work}/absent.txt" if name == "missing" else f"{cases}/flat_clock_{name}.txt"
        clock = run(["tclsh", "flow/check/level_clock.tcl"], LEVEL_CLOCK_SUMMARY=summary)
        results.append(expect(f"clock arrivals {name}", clock, failures))

print("SELFTEST PASS" if results and all(results) else "SELFTEST FAIL")
sys.exit(0 if results and all(results) else 1)
