import os
import subprocess
import sys

level = sys.argv[1]
good_database = os.environ.get("VT_MIX_DB") or f"build/{level}/6_final.odb"
work = f"build/vt_mix/selftest/{level}"
os.makedirs(work, exist_ok=True)


def openroad(script, **settings):
    environment = dict(os.environ, LEVEL=level, **settings)
    return subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script], env=environment,
                          capture_output=True, text=True)


def vt_mix(database):
    return openroad("flow/check/vt_mix.tcl", VT_MIX_DB=database)


# A good case passes every item and reports a count and an area for each flavour. A bad case must
# exit non-zero with VT MIX FAIL and fail each named item.
def expect(name, result, failures=()):
    lines = result.stdout.splitlines()
    closing = lines[-1] if lines else ""
    failed = {line.split()[1] for line in lines if line.startswith("FAIL ")}
    notes = []
    if failures:
        good = result.returncode != 0 and closing == "VT MIX FAIL"
        for item in failures:
            if item not in failed:
                notes.append(f"expected a failure of {item}")
                good = False
    else:
        mixes = [line for line in lines if line.startswith("MIX ")]
        good = result.returncode == 0 and closing == "VT MIX PASS" and not failed and len(mixes) == 3
        if len(mixes) != 3:
            notes.append(f"{len(mixes)} flavour lines, expected 3")
    if not closing.startswith("VT MIX"):
        notes.append("no closing VT MIX line")
        good = False
    print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode}, {closing or 'no output'}")
    for line in lines:
        if line.startswith("FAIL "):
            print(f"  {line}")
    for note in notes:
        print(f"  {note}")
    return good


results = [expect("good database", vt_mix(good_database))]
results.append(expect("missing database", vt_mix(f"{work}/missing.odb"), ["inputs"]))

# The final target check's bad databases: four cells in five swapped to SLVT, and no cells at all
for defect, failures in [("vt", ["vt/RVT", "vt/SLVT"]), ("empty", ["vt/cells"])]:
    bad_database = f"{work}/bad_{defect}.odb"
    if os.path.exists(bad_database):
        os.remove(bad_database)
    made = openroad("tests/cases/final_targets/bad_database.tcl", FINAL_TARGETS_GOOD=good_database,
                    FINAL_TARGETS_BAD=bad_database, FINAL_TARGETS_DEFECT=defect)
    if made.returncode != 0 or not os.path.isfile(bad_database):
        print(f"FAIL bad {defect}: database not written\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
        results.append(False)
        continue
    results.append(expect(f"bad {defect}", vt_mix(bad_database), failures))

print("SELFTEST PASS" if all(results) else "SELFTEST FAIL")
sys.exit(0 if all(results) else 1)
