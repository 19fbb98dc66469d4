import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
arguments = sys.argv[2:]
separator = arguments.index("--") if "--" in arguments else len(arguments)
files = arguments[:separator]
settings = arguments[separator + 1:]

digest = hashlib.sha256()
for name in files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: input {name} is missing")
    digest.update(name.encode() + b"\0")
    digest.update(hashlib.sha256(path.read_bytes()).hexdigest().encode() + b"\n")
for setting in settings:
    digest.update(setting.encode() + b"\n")

text = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.write_text(text)
