#!/usr/bin/env python3
"""Give every tracked file whose content is unchanged its earlier date again."""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main():
    record_path = sys.argv[1] if len(sys.argv) > 1 else "build/content_dates.json"
    try:
        with open(record_path) as stream:
            record = json.load(stream)
    except FileNotFoundError:
        record = {}

    # A file with the content it had when last seen keeps the date it had
    # then, so make redoes a stage only when an input's content changes.
    restored = 0
    for path in tracked_files():
        value = digest(path)
        seen = record.get(path)
        if seen and seen["sha256"] == value:
            if os.stat(path).st_mtime_ns != seen["mtime_ns"]:
                os.utime(path, ns=(seen["mtime_ns"], seen["mtime_ns"]))
                restored += 1
        else:
            record[path] = {"sha256": value, "mtime_ns": os.stat(path).st_mtime_ns}

    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    with open(record_path + ".new", "w") as stream:
        json.dump(record, stream, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    print(f"content_dates: {restored} unchanged files given their earlier dates")


if __name__ == "__main__":
    main()
