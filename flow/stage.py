#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import sys


def main():
    # The key file changes only with the content of the inputs, so make
    # redoes a stage when their bytes change, not their dates.
    parser = argparse.ArgumentParser(description="Write a stage's key file when its inputs change.")
    parser.add_argument("key_file")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    options = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in options.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in options.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: missing input {name}")
        digest.update(b"file\0" + name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    key = digest.hexdigest() + "\n"

    key_path = pathlib.Path(options.key_file)
    if key_path.is_file() and key_path.read_text() == key:
        return 0
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(key)
    print(f"stage: inputs of {key_path.stem} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
