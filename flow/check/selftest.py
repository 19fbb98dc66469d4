import os
import subprocess
import sys

level = sys.argv[1]
cases = "tests/cases/floorplan_check"
bad_database = f"build/{level}/check_selftest/bad_place.odb"


def openroad(script, **settings):
    environment = dict(os.environ, LEVEL=level, **settings)
    return subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                          env=environment, capture_output=True, text=True)


def check(name, expect_pass, wanted, **settings):
    result = openroad("flow/check/floorplan_check.tcl", **settings)
    lines = result.stdout.splitlines()
    failed = [line for line in lines if line.startswith("FAIL ")]
    passed = result.returncode == 0 and "CHECK PASS" in lines
    missing = [item for item in wanted if not any(line.startswith(f"FAIL {item}") for line in failed)]
    if expect_pass:
        good = passed and not failed
    else:
        good = result.returncode != 0 and not passed and not missing
    print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode}, {len(failed)} failures")
    for line in failed:
        print(f"  {line}")
    for item in missing:
        print(f"  expected a failure of {item}")
    return good


results = [check("placed design", True, [])]
# Only the tile has a starting utilization target
bad_settings = ["settings/route_layers"] + (["settings/utilization"] if level == "dgr_tile" else [])
results.append(check("bad settings", False, bad_settings, CHECK_SETUP=f"{cases}/bad_setup.tcl"))

made = openroad(f"{cases}/bad_database.tcl")
if made.returncode != 0 or not os.path.isfile(bad_database):
    print(f"FAIL bad database: not written\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
    results.append(False)
else:
    wanted = ["pins/", "scan/"]
    if level == "dgr_top":
        wanted += ["macros/halo", "macros/orientation"]
    results.append(check("bad database", False, wanted, CHECK_PLACED=bad_database))

print("SELFTEST PASS" if all(results) else "SELFTEST FAIL")
sys.exit(0 if all(results) else 1)
