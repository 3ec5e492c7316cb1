#!/usr/bin/env python3
"""usage: cached.py NAME --in PATH... [--out PATH...] -- COMMAND..."""
import glob
import hashlib
import os
import subprocess
import sys


def expand(paths):
    files = []
    for path in paths:
        matches = sorted(glob.glob(path, recursive=True)) or [path]
        for match in matches:
            if os.path.isdir(match):
                for root, dirs, names in os.walk(match):
                    dirs.sort()
                    files += [os.path.join(root, name) for name in sorted(names)]
            else:
                files.append(match)
    return files


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in expand(inputs):
        hasher.update(b"\0" + path.encode() + b"\0")
        try:
            with open(path, "rb") as handle:
                hasher.update(hashlib.sha256(handle.read()).digest())
        except OSError:
            sys.exit(f"cached: input {path} is missing")
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for option in options:
        if option in ("--in", "--out"):
            target = inputs if option == "--in" else outputs
        elif target is None:
            sys.exit(f"cached: unexpected argument {option}")
        else:
            target.append(option)

    # the digest covers content and command, never dates
    stamp = os.path.join("build", "stamps", name)
    value = digest(inputs, command)
    if all(os.path.exists(path) for path in outputs):
        try:
            with open(stamp) as handle:
                if handle.read().strip() == value:
                    print(f"cached: {name} is up to date")
                    return 0
        except OSError:
            pass

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"cached: {name} did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
