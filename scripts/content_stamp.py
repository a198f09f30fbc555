#!/usr/bin/env python3
"""Keep a stage's content stamp: a file that holds the digest of the stage's
source inputs and is written only when that digest changes.

A stage that depends on the stamp, not on the sources, is then redone when
their content changes, and not when a new checkout gives them new dates.
A missing input is an error, never an empty digest.
"""
import hashlib
import os
import sys


def digest(paths):
    """Digest over the inputs' names and content, in sorted order."""
    total = hashlib.sha256()
    for path in sorted(set(paths)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).hexdigest().encode() + b"\n")
    return total.hexdigest()


def main(argv):
    if len(argv) < 2:
        print("usage: content_stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp, paths = argv[0], argv[1:]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"content stamp {stamp}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    value = digest(paths) + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == value:
                return 0
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(value)
    os.replace(stamp + ".new", stamp)
    print(f"content stamp {stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
