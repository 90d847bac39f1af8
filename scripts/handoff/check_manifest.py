import argparse
import csv
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True)
parser.add_argument("root")
options = parser.parse_args()
prefix = "handoff_check:"
manifest = os.path.join(options.root, "MANIFEST")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


if not os.path.isfile(manifest):
    print(f"{prefix} FAIL manifest: {manifest} is missing")
    sys.exit(1)
rows = list(csv.DictReader(open(manifest)))
problems = []
if not rows:
    problems.append("no file listed")
listed = set()
for row in rows:
    name = row.get("file") or ""
    listed.add(name)
    path = os.path.join(options.root, name)
    if not row.get("target"):
        problems.append(f"{name} has no target")
    if row.get("commit") != options.commit:
        problems.append(f"{name} is from {row.get('commit')}, the tree is at {options.commit}")
    if not os.path.isfile(path):
        problems.append(f"{name} is missing")
    elif digest(path) != row.get("sha256"):
        problems.append(f"{name} differs from its listed sha256")
present = set()
for folder, _, files in os.walk(options.root):
    for file in files:
        present.add(os.path.relpath(os.path.join(folder, file), options.root))
present.discard("MANIFEST")
unlisted = sorted(present - listed)
if unlisted:
    problems.append(f"{len(unlisted)} files not listed ({' '.join(unlisted[:5])})")

for problem in problems:
    print(f"{prefix} FAIL manifest: {problem}")
if not problems:
    print(f"{prefix} PASS manifest: {len(rows)} files listed with target, commit {options.commit} and sha256, none unlisted")
sys.exit(1 if problems else 0)
