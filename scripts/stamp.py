#!/usr/bin/env python3
"""Content stamp

Writes the SHA-256 of the named files into STAMP, and touches STAMP only when
that digest changes, so make redoes a stage when its inputs' content changes
and not when only their dates do.
"""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP FILE...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(sys.argv[2:]):
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode())
        digest.update(b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
