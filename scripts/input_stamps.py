#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "input_stamps.json")


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()


def save():
    record = {}
    for path in tracked_files():
        record[path] = [digest(path), os.stat(path).st_mtime_ns]
    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(RECORD + ".new", RECORD)
    print(f"input_stamps: {len(record)} files recorded")


# A checkout gives every file a new date. Where the content is the one that
# the last build read, the file gets that build's date back, so that make
# redoes only the stages whose inputs changed.
def restore():
    if not os.path.exists(RECORD):
        print("input_stamps: no record, dates left as they are")
        return
    with open(RECORD) as handle:
        record = json.load(handle)
    restored = 0
    changed = []
    for path in tracked_files():
        if path not in record:
            changed.append(path)
            continue
        sha, mtime = record[path]
        if digest(path) != sha:
            changed.append(path)
            continue
        if os.stat(path).st_mtime_ns != mtime:
            os.utime(path, ns=(mtime, mtime))
            restored += 1
    print(f"input_stamps: {restored} dates restored, {len(changed)} files new or changed")


# First record: each file takes the date of the commit that last changed
# it, so that a build older than that change is redone.
def from_commits():
    for path in tracked_files():
        stamp = subprocess.run(["git", "log", "-1", "--format=%ct", "--", path],
                               check=True, capture_output=True, text=True).stdout.strip()
        if not stamp:
            sys.exit(f"input_stamps: no commit for {path}")
        seconds = int(stamp)
        os.utime(path, (seconds, seconds))
    save()


if __name__ == "__main__":
    actions = {"save": save, "restore": restore, "from-commits": from_commits}
    if len(sys.argv) != 2 or sys.argv[1] not in actions:
        sys.exit("usage: input_stamps.py save|restore|from-commits")
    actions[sys.argv[1]]()
