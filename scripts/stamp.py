#!/usr/bin/env python3
"""Content stamp of a build step's inputs."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- WORD ...]")
    stamp = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    files, extra = (words, [])
    if "--" in words:
        split = words.index("--")
        files, extra = words[:split], words[split + 1:]

    # Hash every input's name and content, then the extra words
    digest = hashlib.sha256()
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in extra:
        digest.update(word.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the content changed, so that make sees a
    # newer file exactly then
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: inputs of {stamp.name} changed")


if __name__ == "__main__":
    main()
