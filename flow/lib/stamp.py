#!/usr/bin/env python3
"""Stage stamps by content"""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- SETTING ...]")
    stamp = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    files = arguments[: arguments.index("--")] if "--" in arguments else arguments
    settings = arguments[arguments.index("--") + 1 :] if "--" in arguments else []

    # Hash every input file by content, then the settings
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} of {stamp.name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    value = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the hash changed, so that make sees its date move then alone
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: inputs of {stamp.stem} changed")


if __name__ == "__main__":
    main()
