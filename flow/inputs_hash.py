#!/usr/bin/env python3
"""Write a digest of a stage's input files, touching it only when it changes.

Make compares dates, and a fresh checkout gives every file a new one, so the
stages depend on these digests instead of on the scripts themselves.
"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: inputs_hash.py DIGEST_FILE INPUT...")
    digest = hashlib.sha256()
    for path in sorted(sys.argv[2:]):
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            digest.update(hashlib.sha256(stream.read()).digest())
    text = digest.hexdigest() + "\n"
    target = sys.argv[1]
    if os.path.exists(target):
        with open(target) as stream:
            if stream.read() == text:
                return
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
