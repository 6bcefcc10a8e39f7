#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file's size, SHA-256 and origin, and the commit."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--source", nargs=2, action="append", metavar=("FILE", "ORIGIN"), required=True,
                        help="a file of the folder and where it comes from")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    listed = {name for name, origin in args.source}
    present = set(os.listdir(args.views)) - {os.path.basename(args.out)}
    if present != listed:
        extra, missing = sorted(present - listed), sorted(listed - present)
        print(f"manifest: the hand-off folder differs from the list (extra: {extra}, missing: {missing})")
        return 1

    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    files = []
    for name, origin in args.source:
        path = os.path.join(args.views, name)
        files.append({"file": name, "bytes": os.path.getsize(path), "sha256": digest(path), "origin": origin})
    manifest = {
        "generated_by": "scripts/views_manifest.py",
        "commit": git("rev-parse", "HEAD").strip(),
        "tree_clean": not changed,
        "changed_paths": changed,
        "signoff_run": args.run,
        "signoff_report_sha256": digest(os.path.join(args.run, "report.json")),
        "files": files,
    }
    with open(args.out, "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")
    print(f"manifest: {len(files)} files, {sum(entry['bytes'] for entry in files) / 1e6:.0f} MB, commit "
          f"{manifest['commit'][:12]}, tree {'clean' if not changed else f'with {len(changed)} changed paths'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
