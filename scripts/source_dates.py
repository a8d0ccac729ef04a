#!/usr/bin/env python3
# ============================================================================
# source_dates.py : source dates of the last build, kept across checkouts
# ============================================================================
"""usage: source_dates.py restore|record

restore  sets every tracked source whose content matches the record of the
         last build back to its recorded date, then removes the record
record   writes the content hash and date of every tracked source to the
         record in the build folder
"""

import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MANIFEST = os.path.join(ROOT, "build", "source_dates.json")
SOURCES = ["rtl", "flow", "scripts", "signoff", "eco", "design.json", "Makefile", "*.mk"]
FALLBACK = "nothing restored; every stage is judged by the dates of this checkout"


def say(text):
    print(f"source dates: {text}", flush=True)


def content_hash(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z", "--", *SOURCES], cwd=ROOT,
                             capture_output=True, check=True)
    return sorted(name for name in listing.stdout.decode().split("\0") if name)


# ---------------------------------------------------------------- restore

def restore():
    try:
        with open(MANIFEST) as handle:
            recorded = json.load(handle)["files"]
        for path, (digest, mtime_ns) in recorded.items():
            if not (isinstance(digest, str) and len(digest) == 64 and isinstance(mtime_ns, int)):
                raise ValueError(f"bad entry for {path}")
    except FileNotFoundError:
        say(f"no record in {MANIFEST}; {FALLBACK}")
        return 0
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        say(f"{MANIFEST} cannot be read ({error}); {FALLBACK}")
        recorded = None

    # The record is removed before any date is set, because the build that
    # follows may change the results it describes. Only a finished record
    # step writes it again.
    try:
        os.remove(MANIFEST)
    except OSError as error:
        say(f"{MANIFEST} cannot be removed ({error}); the build stops, "
            "since the record would no longer describe its results")
        return 1
    if recorded is None:
        return 0

    try:
        files = tracked_files()
    except (OSError, subprocess.CalledProcessError) as error:
        say(f"tracked files cannot be listed ({error}); {FALLBACK}")
        return 0
    missing = [path for path in files if path not in recorded]
    if missing:
        shown = " ".join(missing[:5]) + (" ..." if len(missing) > 5 else "")
        say(f"not in the record: {shown}; {FALLBACK}")
        return 0

    changed = []
    moved = 0
    for path in files:
        full_path = os.path.join(ROOT, path)
        if not os.path.isfile(full_path) or content_hash(path) != recorded[path][0]:
            changed.append(path)
            continue
        status = os.stat(full_path)
        if status.st_mtime_ns != recorded[path][1]:
            os.utime(full_path, ns=(status.st_atime_ns, recorded[path][1]))
            moved += 1

    say(f"{len(files) - len(changed)} of {len(files)} tracked sources match the last build, "
        f"{moved} of them set back to its dates")
    for path in changed:
        say(f"changed since the last build, keeps its new date: {path}")
    return 0


# ---------------------------------------------------------------- record

def record():
    try:
        files = {}
        for path in tracked_files():
            full_path = os.path.join(ROOT, path)
            if not os.path.isfile(full_path):
                continue
            # The date is read after the hash: a file edited in between then
            # carries its new date with the old hash, which rebuilds.
            digest = content_hash(path)
            files[path] = [digest, os.stat(full_path).st_mtime_ns]

        os.makedirs(os.path.dirname(MANIFEST), exist_ok=True)
        partial = f"{MANIFEST}.{os.getpid()}"
        with open(partial, "w") as handle:
            json.dump({"files": files}, handle, indent=1, sort_keys=True)
        os.replace(partial, MANIFEST)
    except (OSError, subprocess.CalledProcessError) as error:
        say(f"not recorded ({error}); the next checkout rebuilds by its own dates")
        return 1

    say(f"{len(files)} tracked sources recorded in {MANIFEST}")
    return 0


if __name__ == "__main__":
    actions = {"restore": restore, "record": record}
    if len(sys.argv) != 2 or sys.argv[1] not in actions:
        sys.exit(__doc__)
    sys.exit(actions[sys.argv[1]]())
