#!/usr/bin/env python3
"""Hand-off check: each folder matches its manifest, and B0's pins and outline equal A0's."""

import argparse
import hashlib
import sys
from pathlib import Path

FROZEN = ("cxl_link.lef", "cxl_link.pins.tsv")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_manifest(folder):
    faults = []
    manifest = folder / "cxl_link.manifest"
    if not manifest.is_file():
        return [f"{manifest} is missing"]
    listed = set()
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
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
    parser.add_argument("--reference", required=True, type=Path, help="A0's hand-off folder")
    parser.add_argument("--revision", required=True, type=Path, help="B0's hand-off folder")
    args = parser.parse_args()

    faults = check_manifest(args.reference) + check_manifest(args.revision)
    for name in FROZEN:
        reference, revision = args.reference / name, args.revision / name
        if not reference.is_file() or not revision.is_file():
            faults.append(f"{name} is missing from one of the folders")
        elif reference.read_bytes() != revision.read_bytes():
            faults.append(f"{name} of {args.revision.name} differs from {args.reference.name}'s, "
                          f"first at {first_difference(reference, revision)}")

    for fault in faults:
        print(f"check_views: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"check_views: PASS manifests of {args.reference.name} and {args.revision.name}, "
          f"{' and '.join(FROZEN)} equal")


if __name__ == "__main__":
    main()
