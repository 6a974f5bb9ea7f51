#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- WORD ...]")
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    words = []
    if "--" in rest:
        at = rest.index("--")
        rest, words = rest[:at], rest[at + 1:]

    digest = hashlib.sha256()
    for name in rest:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for word in words:
        digest.update(b"\1" + word.encode())

    # An unchanged stamp keeps its date, so make does not rerun the stage behind it.
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
