#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path


def digest_path(path, sha):
    path = Path(path)
    if path.is_dir():
        for child in sorted(path.rglob("*")):
            if child.is_file() and "__pycache__" not in child.parts:
                sha.update(str(child.relative_to(path)).encode())
                digest_file(child, sha)
    elif path.is_file():
        digest_file(path, sha)
    else:
        raise SystemExit(f"stage: input {path} does not exist")


def digest_file(path, sha):
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs changed.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Hash the inputs, the settings and the command
    sha = hashlib.sha256()
    for item in sorted(set(args.inputs)):
        sha.update(item.encode())
        digest_path(item, sha)
    for value in args.values:
        sha.update(value.encode())
    sha.update(" ".join(command).encode())
    key = sha.hexdigest()

    # Skip a stage whose inputs are unchanged and whose outputs exist
    stamp = Path(args.stamp)
    if stamp.exists() and all(Path(out).exists() for out in args.outputs):
        if json.loads(stamp.read_text()).get("key") == key:
            print(f"stage {args.name}: inputs unchanged, kept")
            return 0

    print(f"stage {args.name}: running")
    start = time.time()
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [out for out in args.outputs if not Path(out).exists()]
    if missing:
        print(f"stage {args.name}: finished without {', '.join(missing)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(json.dumps({"key": key, "seconds": round(time.time() - start)}) + "\n")
    print(f"stage {args.name}: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
