#!/usr/bin/env python3
# Hand-off files against their manifest

import hashlib
import json
import os
import sys


def log(message):
    print(f"handoff-check: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        fail("usage: handoff_files.py HANDOFF_FOLDER")
    root = sys.argv[1]
    path = os.path.join(root, "manifest.json")
    try:
        manifest = json.load(open(path))
        listed = {entry["file"]: entry["sha256"] for entry in manifest["files"]}
        commit = manifest["commit"]
        runs = manifest["signoff"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} does not read: {error}")
    if len(commit) != 40 or not runs:
        fail(f"{path} names no commit or no sign-off run")

    present = {os.path.relpath(os.path.join(folder, name), root)
               for folder, _, names in os.walk(root) for name in names} - {"manifest.json"}
    if present - set(listed):
        fail(f"files not in the manifest: {sorted(present - set(listed))[:5]}")
    if set(listed) - present:
        fail(f"files of the manifest missing: {sorted(set(listed) - present)[:5]}")
    for name, digest in sorted(listed.items()):
        if sha256(os.path.join(root, name)) != digest:
            fail(f"{name} differs from its SHA-256 in the manifest")
    verdicts = ", ".join(f"{level} {run['verdict']}" for level, run in sorted(runs.items()))
    log(f"{len(listed)} files match the manifest of commit {commit[:7]}, sign-off {verdicts}")


main()
