#!/usr/bin/env python3
# Manifest of the hand-off views: manifest.py record FOLDER TARGET SOURCE..., manifest.py write HANDOFF FOLDER...

import hashlib
import os
import subprocess
import sys
import time

ORIGIN = "origin.tsv"
MANIFEST = "manifest.tsv"


def utc(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(seconds))


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    described = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                               capture_output=True, text=True, check=True).stdout.strip()
    return described, "dirty" if described.endswith("-dirty") else "clean"


# The views of one folder were just written by TARGET from the SOURCE files
def record(folder, target, sources):
    described, tree = commit()
    with open(os.path.join(folder, ORIGIN), "w") as origin:
        origin.write("target\t%s\n" % target)
        origin.write("commit\t%s\n" % described)
        origin.write("tree\t%s\n" % tree)
        origin.write("written\t%s\n" % utc(time.time()))
        for source in sources:
            if not os.path.isfile(source):
                sys.exit("manifest: source %s does not exist" % source)
            origin.write("source\t%s\t%s\n" % (os.path.relpath(source), utc(os.path.getmtime(source))))


def read_origin(folder):
    origin = {"source": []}
    with open(os.path.join(folder, ORIGIN)) as lines:
        for line in lines:
            key, value = line.rstrip("\n").split("\t", 1)
            if key == "source":
                origin["source"].append(value.replace("\t", " built "))
            else:
                origin[key] = value
    return origin


# One row for each file of each expected folder that holds an origin. A folder without one is
# missing or was left half written by a failed target, so it gets a row that says so.
def write(handoff, expected):
    rows, incomplete = [], []
    for name in expected:
        folder = os.path.join(handoff, name)
        if not os.path.isfile(os.path.join(folder, ORIGIN)):
            incomplete.append(name)
            continue
        origin = read_origin(folder)
        for file_name in sorted(os.listdir(folder)):
            if file_name == ORIGIN:
                continue
            path = os.path.join(folder, file_name)
            rows.append([os.path.join(name, file_name), str(os.path.getsize(path)), checksum(path),
                         origin["target"], origin["commit"], origin["tree"], origin["written"],
                         "; ".join(origin["source"])])
    with open(os.path.join(handoff, MANIFEST), "w") as manifest:
        manifest.write("# Written by scripts/manifest.py from the origin of each folder; times are UTC.\n")
        manifest.write("\t".join(["file", "bytes", "sha256", "make target", "commit", "tree", "written",
                                  "sources"]) + "\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
        for name in incomplete:
            manifest.write("\t".join([name + "/", "", "", "", "", "", "", "not written: its target failed"]) + "\n")
    print("manifest: %d files in %s" % (len(rows), os.path.join(handoff, MANIFEST)))
    for name in incomplete:
        print("manifest: %s was not written" % name)
    return not incomplete


if len(sys.argv) >= 4 and sys.argv[1] == "record":
    record(sys.argv[2], sys.argv[3], sys.argv[4:])
elif len(sys.argv) >= 4 and sys.argv[1] == "write":
    sys.exit(0 if write(sys.argv[2], sys.argv[3:]) else 1)
else:
    sys.exit("usage: manifest.py record FOLDER TARGET SOURCE... | manifest.py write HANDOFF FOLDER...")
