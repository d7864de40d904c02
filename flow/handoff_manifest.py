#!/usr/bin/env python3
# Manifest of the hand-off

import argparse
import functools
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"handoff: error: {message}", flush=True)
    sys.exit(1)


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"),
                        help="a sign-off run and its report")
    parser.add_argument("--judge", nargs=2, action="append", required=True, metavar=("FOLDER", "LEVEL"),
                        help="the sign-off run that judged the files of a folder")
    parser.add_argument("files", nargs="+", help="FILE=SOURCE,SOURCE...: a hand-off file and what it was made from")
    args = parser.parse_args()

    # the sign-off runs, which must have passed
    runs = {}
    inputs = {}
    for level, path in args.run:
        report = json.load(open(path))
        if report.get("verdict") != "PASS":
            fail(f"the sign-off of {level} in {path} is {report.get('verdict')}, not PASS")
        figures = report["figures"]
        runs[level] = {"report": path, "report_sha256": sha256(path), "signoff_version": report["version"],
                       "verdict": report["verdict"], "setup_slack_ns": figures["setup_slack_ns"],
                       "hold_slack_ns": figures["hold_slack_ns"]}
        for source, digest in report["inputs"].items():
            inputs.setdefault(source, []).append((level, digest))
    judges = dict(args.judge)

    # Each file with its hash, the run that judged it, and those of its sources that a run read.
    # A source that changed after the sign-off stops the hand-off.
    files = []
    for entry in args.files:
        name, _, sources = entry.partition("=")
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        folder = name.split("/")[0]
        if judges.get(folder) not in runs:
            fail(f"no sign-off run judges the folder {folder}")
        read = []
        for source in filter(None, sources.split(",")):
            for level, digest in inputs.get(source, []):
                if sha256(source) != digest:
                    fail(f"{source} changed after the sign-off of {level}")
                read.append(f"{source} ({level})")
        files.append({"file": name, "sha256": sha256(path), "bytes": os.path.getsize(path),
                      "signoff": judges[folder], "made_from": sources.split(","), "signed_off_inputs": read})

    manifest = {"design": "Clearwater-TMU", "generated_by": "flow/handoff_manifest.py",
                "commit": git("rev-parse", "HEAD"),
                "uncommitted_changes": bool(git("status", "--porcelain", "--untracked-files=no")),
                "signoff": runs, "files": files}
    with open(args.out, "w") as output:
        json.dump(manifest, output, indent=2)
        output.write("\n")
    print(f"handoff: wrote {args.out}, {len(files)} files at commit {manifest['commit'][:7]}")


main()
