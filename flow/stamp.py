#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def digest(paths, text):
    hasher = hashlib.sha256()
    hasher.update(text.encode())
    for path in paths:
        files = [path]
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)
        for name in files:
            hasher.update(b"\0" + name.encode() + b"\0")
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    hasher.update(block)
    return hasher.hexdigest()


# A stage rule depends on a stamp instead of its inputs, and the stamp is remade on every call:
#
#   build/stamps/synth.sha: FORCE
#   	@python3 flow/stamp.py $@ --text '$(SYNTH_CMD)' $(SYNTH_INPUTS)
#   build/synth/tsd.v: build/stamps/synth.sha
#   	$(SYNTH_CMD)
#
# The stamp file is rewritten only when the digest of the inputs' content (and of the command text)
# changes. Make compares dates again after a prerequisite's recipe has run, so a stage whose inputs
# were only touched, checked out again or copied keeps its results.
def main():
    parser = argparse.ArgumentParser(description="Write a content stamp only when its inputs change.")
    parser.add_argument("stamp", help="stamp file to update")
    parser.add_argument("inputs", nargs="*", help="files or folders whose content the stage depends on")
    parser.add_argument("--text", default="", help="command line or settings that also count")
    args = parser.parse_intermixed_args()

    try:
        value = digest(sorted(set(args.inputs)), args.text)
    except OSError as error:
        print(f"stamp: {error}", file=sys.stderr)
        return 2

    try:
        with open(args.stamp) as handle:
            if handle.read().strip() == value:
                return 0
    except OSError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(value + "\n")
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
