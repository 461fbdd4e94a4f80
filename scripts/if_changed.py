#!/usr/bin/env python3
# ==============================================================================
# if_changed.py
# Runs a build step only when its inputs' content changed
# ==============================================================================
#
# Usage: if_changed.py STAMP OUTPUT [INPUT ...] -- COMMAND ...
# The step runs when OUTPUT is missing or the hash of the inputs, the command
# and the environment variables named in IF_CHANGED_VARS differs from STAMP.

import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(inputs: list[str], command: list[str]) -> str:
    hasher = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        hasher.update(name.encode())
        if path.is_file():
            hasher.update(path.read_bytes())
        else:
            hasher.update(b"<missing>")
    hasher.update("\0".join(command).encode())
    for variable in os.environ.get("IF_CHANGED_VARS", "").split():
        hasher.update(f"{variable}={os.environ.get(variable, '')}".encode())
    return hasher.hexdigest()


def main() -> int:
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 3:
        print("usage: if_changed.py STAMP OUTPUT [INPUT ...] -- COMMAND ...", file=sys.stderr)
        return 2
    split = arguments.index("--")
    stamp = Path(arguments[0])
    output = Path(arguments[1])
    inputs = arguments[2:split]
    command = arguments[split + 1:]

    wanted = digest(inputs, command)
    if output.exists() and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"up to date: {output}")
        return 0

    result = subprocess.run(command)
    if result.returncode != 0:
        stamp.unlink(missing_ok=True)
        return result.returncode
    if not output.exists():
        print(f"step gave no {output}", file=sys.stderr)
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
