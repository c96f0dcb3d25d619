#!/usr/bin/env python3
# Gives every tracked file whose content is unchanged since the last build the
# date that it had then. A fresh checkout dates every file anew, and make would
# otherwise redo each stage from synthesis.
import hashlib
import json
import os
import subprocess
import sys


def main():
    record_path = sys.argv[1]
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        print("source_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0

    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    for name in listing.stdout.decode().split("\0"):
        if not name or not os.path.isfile(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        stamp = os.stat(name).st_mtime_ns
        known = record.get(name)
        if known and known[0] == digest:
            if known[1] != stamp:
                os.utime(name, ns=(known[1], known[1]))
        else:
            record[name] = [digest, stamp]

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
