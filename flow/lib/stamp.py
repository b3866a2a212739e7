#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================
"""Write STAMP with the hash of the listed files, only when the hash changes.

Usage: stamp.py STAMP FILE...

Make compares the stamp's time with the stage's, so a stage is redone only
when the content of an input changes, not when a file is merely touched.
A missing input hashes as missing, so the stage runs and fails on it.
"""

import hashlib
import sys
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for name in sorted(set(paths)):
        path = Path(name)
        total.update(name.encode())
        if path.is_file():
            with path.open("rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        else:
            total.update(b"missing")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    stamp = Path(sys.argv[1])
    text = digest(sys.argv[2:]) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
