#!/usr/bin/env python3
# Stage input stamp

import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    inputs = sys.argv[2:]

    # Hash each input file's name and content, in the order given
    # A SPEF is hashed without its *DATE line, which every extraction writes anew.
    digest = hashlib.sha256()
    for name in inputs:
        if not os.path.isfile(name):
            sys.exit(f"stamp {os.path.basename(stamp)}: missing input {name}")
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            if name.endswith(".spef"):
                for line in handle:
                    if not line.startswith(b"*DATE "):
                        digest.update(line)
            else:
                digest.update(handle.read())
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the hash changes, so that make sees a new date only then
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old == text:
        print(f"stamp {os.path.basename(stamp)} unchanged")
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stamp {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
