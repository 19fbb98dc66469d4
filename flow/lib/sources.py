import json
import pathlib
import sys

level = sys.argv[1]
design = pathlib.Path(f"designs/{level}.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    package = "rtl/dgr_pkg.sv"
    files = [package] + sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if str(path) != package)
print(" ".join(files))
