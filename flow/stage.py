#!/usr/bin/env python3
"""Run one flow stage unless its inputs, command and tools are unchanged since its last success.

The stamp holds a SHA-256 over the command, the tool versions and the content
of every input file, so a touched file with the same content does not rebuild
and a changed file always does, whatever the dates say.
"""

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

STAMPS = Path(os.environ.get("FLOW_STAMPS", "build/flow/stamps"))


def digest(command, inputs, tools):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for tool in tools:
        result = subprocess.run(tool, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"stage: cannot get the version of '{tool}'")
        hasher.update(tool.encode() + b"\0" + result.stdout.encode() + b"\0")
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stage: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--tool", dest="tools", action="append", default=[],
                        help="a command whose output names the tool version")
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("the command must follow --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command given")

    stamp = STAMPS / f"{args.name}.sha256"
    key = digest(command, args.inputs, args.tools)
    outputs_present = all(Path(o).exists() for o in args.outputs)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"stage {args.name}: up to date")
        return 0

    for output in args.outputs:
        Path(output).parent.mkdir(parents=True, exist_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running")
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: FAILED with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [o for o in args.outputs if not Path(o).exists()]
    if missing:
        print(f"stage {args.name}: FAILED, no output {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
