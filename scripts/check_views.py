#!/usr/bin/env python3
"""Hand-off check: each folder against its manifest, its commit's documents and its reference's pins."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

FROZEN = ("cxl_link.lef", "cxl_link.pins.tsv")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True)


def read_manifest(folder):
    faults = []
    commit = None
    documents = {}
    manifest = folder / "cxl_link.manifest"
    if not manifest.is_file():
        return [f"{manifest} is missing"], commit, documents
    listed = set()
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if line.startswith("# commit\t"):
            commit = line.split("\t")[1]
            continue
        if line.startswith("# document\t"):
            fields = line.split("\t")
            if len(fields) != 4:
                faults.append(f"{manifest} line {number} is unreadable: {line}")
            else:
                documents[fields[1]] = fields[2]
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or len(fields[3]) != 64:
            faults.append(f"{manifest} line {number} is unreadable: {line}")
            continue
        name, _, size, digest = fields
        listed.add(name)
        path = folder / name
        if not path.is_file():
            faults.append(f"{folder.name}/{name} is listed but missing")
        elif path.stat().st_size != int(size) or sha256(path) != digest:
            faults.append(f"{folder.name}/{name} differs from its manifest entry")
    if not listed:
        faults.append(f"{manifest} lists no file")
    for path in sorted(folder.iterdir()):
        if path.is_file() and path.name != manifest.name and path.name not in listed:
            faults.append(f"{folder.name}/{path.name} is not in the manifest")
    for name in FROZEN:
        if name not in listed:
            faults.append(f"{folder.name}/{name} is not in the manifest")
    for name in documents:
        if name not in listed:
            faults.append(f"{folder.name}/{name} is named as a document but not listed")
    return faults, commit, documents


def check_commit(folder, commit, documents):
    """The folder must come from the checkout's commit and carry that commit's documents."""
    if commit is None or not re.fullmatch(r"[0-9a-f]{40}", commit):
        return [f"{folder.name}/cxl_link.manifest names no commit"]
    faults = []
    head = git("rev-parse", "--verify", "HEAD")
    if head.returncode:
        faults.append(f"git could not read the checkout's commit: {head.stderr.decode().strip()}")
    elif head.stdout.decode().strip() != commit:
        faults.append(f"{folder.name} was written from commit {commit[:7]}, and the checkout is at "
                      f"{head.stdout.decode().strip()[:7]}; make views writes it again")
    for name, source in documents.items():
        committed = git("show", f"{commit}:{source}")
        path = folder / name
        if committed.returncode:
            faults.append(f"{folder.name}/{name}: {source} is not in commit {commit[:7]}")
        elif not path.is_file() or path.read_bytes() != committed.stdout:
            faults.append(f"{folder.name}/{name} is not {source} of commit {commit[:7]}")
    for path in sorted(folder.glob("*.rst")):
        if path.name not in documents:
            faults.append(f"{folder.name}/{path.name} is not named as a document in the manifest")
    return faults


def first_difference(reference, revision):
    old = reference.read_text().splitlines()
    new = revision.read_text().splitlines()
    for number, (left, right) in enumerate(zip(old, new), 1):
        if left != right:
            return f"line {number}: '{left.strip()}' against '{right.strip()}'"
    return f"{len(old)} lines against {len(new)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True, type=Path, help="hand-off folder to check")
    parser.add_argument("--reference", type=Path, help="folder of the revision it was made from")
    args = parser.parse_args()

    faults, commit, documents = read_manifest(args.revision)
    if (args.revision / "cxl_link.manifest").is_file():
        faults += check_commit(args.revision, commit, documents)
    if args.reference:
        for name in FROZEN:
            reference, revision = args.reference / name, args.revision / name
            if not reference.is_file() or not revision.is_file():
                faults.append(f"{name} is missing from {args.reference.name} or {args.revision.name}")
            elif reference.read_bytes() != revision.read_bytes():
                faults.append(f"{name} of {args.revision.name} differs from {args.reference.name}'s, "
                              f"first at {first_difference(reference, revision)}")

    for fault in faults:
        print(f"check_views: FAIL {fault}")
    if faults:
        sys.exit(1)
    summary = f"check_views: PASS {args.revision.name}, manifest of commit {commit[:7]}"
    if documents:
        summary += f", {' and '.join(sorted(documents))} as committed"
    if args.reference:
        summary += f", {' and '.join(FROZEN)} equal {args.reference.name}'s"
    print(summary)


if __name__ == "__main__":
    main()
