import csv
import json
import os
import sys

level, start = sys.argv[1], sys.argv[2]
eco = "9_leakage"
reports = f"build/{level}/reports/leakage"
power_runs = f"build/signoff/{level}_leakage_power"
missing = []


def read_lines(path):
    if not os.path.isfile(path):
        missing.append(path)
        return []
    with open(path) as handle:
        return handle.read().splitlines()


# VT MIX
# MIX RVT 20733 cells 100.0% 3361.9 um2 100.0%
def vt_mix(stage):
    path = f"{reports}/vt_mix_{stage}.txt"
    mix = {}
    verdict = None
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["MIX"]:
            mix[words[1]] = (int(words[2]), words[4], float(words[5]), words[7])
        elif line.startswith("VT MIX "):
            verdict = words[2]
    if path not in missing and (len(mix) != 3 or verdict is None):
        sys.exit(f"leakage report: {path} has no complete Vt mix")
    return mix, verdict


# TIMING
# TIMING func SS setup 14.6 tns 0.0 hold 20.6 hold_tns 0.0
def timing(stage, mode):
    path = f"{reports}/timing_{stage}_{mode}.txt"
    found = {}
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["TIMING"]:
            found[words[2]] = {"setup": float(words[4]), "tns": float(words[6]), "hold": float(words[8])}
    if path not in missing and set(found) != {"SS", "FF"}:
        sys.exit(f"leakage report: {path} lacks a corner")
    return found


# LEAKAGE
# The power check's figure leakage_power_mw, from a sign-off run of the database at that corner
def leakage(stage, corner):
    path = f"{power_runs}/{stage}_{corner}/report.json"
    if not os.path.isfile(path):
        missing.append(path)
        return None, path
    with open(path) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get("leakage_power_mw")
    if value is None:
        sys.exit(f"leakage report: {path} has no leakage_power_mw")
    return value, path


def changes():
    path = f"build/{level}/reports/leakage_changes.tsv"
    counts = {"swap": 0, "resize": 0}
    if not os.path.isfile(path):
        missing.append(path)
        return counts, {}
    moves = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            counts[row["change"]] += 1
            key = f"{row['before']} to {row['after']}"
            moves[key] = moves.get(key, 0) + 1
    return counts, moves


def show(value, unit=""):
    return "not measured" if value is None else f"{value}{unit}"


lines = [f"Leakage-recovery ECO of {level}: {start} against {eco}", ""]
rows = []
mixes = {stage: vt_mix(stage) for stage in (start, eco)}
for vt in ("RVT", "LVT", "SLVT"):
    cells = []
    for stage in (start, eco):
        entry = mixes[stage][0].get(vt)
        cells.append("missing" if entry is None else f"{entry[0]} ({entry[1]}), {entry[2]:.1f} um2 ({entry[3]})")
    rows.append((f"{vt} cells, area", *cells))
rows.append(("Vt mix targets", *(str(mixes[stage][1]) for stage in (start, eco))))

for corner in ("TT", "SS"):
    values = [leakage(stage, corner)[0] for stage in (start, eco)]
    cells = [show(None if value is None else f"{value * 1000:.3f}") for value in values]
    if None not in values and values[0] > 0:
        cells[1] += f" ({100 * (values[1] - values[0]) / values[0]:+.1f}%)"
    rows.append((f"leakage at {corner} (uW)", *cells))

for mode in ("func", "shift"):
    figures = {stage: timing(stage, mode) for stage in (start, eco)}
    for corner in ("SS", "FF"):
        for name, label in (("setup", "WNS"), ("tns", "TNS"), ("hold", "hold")):
            cells = []
            for stage in (start, eco):
                value = figures[stage].get(corner, {}).get(name)
                cells.append(show(None if value is None else f"{value:.1f}"))
            rows.append((f"{mode} {corner} {label} (ps)", *cells))

counts, moves = changes()
rows.append(("changed cells", "", f"{counts['swap'] + counts['resize']} ({counts['swap']} Vt swaps, {counts['resize']} resized)"))

width = [max(len(row[column]) for row in rows + [("figure", start, eco)]) for column in range(3)]
for row in [("figure", start, eco)] + rows:
    lines.append("  ".join(text.ljust(width[column]) for column, text in enumerate(row)).rstrip())

lines += ["", "Changes:"]
lines += [f"  {count:6d}  {move}" for move, count in sorted(moves.items(), key=lambda item: -item[1])] or ["  none"]
lines += ["", "Sources:",
          f"  Vt mix: flow/check/vt_mix.tcl, {reports}/vt_mix_STAGE.txt",
          f"  timing: flow/check/mode_timing.tcl on each database's own extraction, {reports}/timing_STAGE_MODE.txt",
          f"  leakage: leakage_power_mw of signoff's power check, {power_runs}/STAGE_CORNER/report.json",
          f"  changes: build/{level}/reports/leakage_changes.tsv"]
if missing:
    lines += ["", "Missing:"] + [f"  {path}" for path in missing]

text = "\n".join(lines) + "\n"
with open(f"build/{level}/reports/leakage_report.txt", "w") as handle:
    handle.write(text)
print(text, end="")
sys.exit(1 if missing else 0)
