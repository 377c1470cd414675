#!/usr/bin/env python3
# Flow stage input hash

import argparse
import hashlib
import os
import sys

import yaml

parser = argparse.ArgumentParser()
parser.add_argument("--stage", action="append", default=[])
parser.add_argument("--also", action="append", default=[])
parser.add_argument("--upstream")
parser.add_argument("files", nargs="*")
args = parser.parse_args()

# Read the settings that ORFS resolved, one NAME=value a line
settings = {}
for line in sys.stdin:
    line = line.strip()
    if line.startswith("ISSUE_VARIABLES:"):
        line = line.split(":", 1)[1].strip()
    if "=" not in line:
        continue
    name, value = line.split("=", 1)
    settings[name] = "" if value == "''" else value
if not settings:
    sys.exit("stage_hash: no settings read from ORFS")

# Keep the settings that this stage reads, and those that ORFS gives no stage
with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as stream:
    known = yaml.safe_load(stream)
wanted = set(args.also)
for name, entry in known.items():
    stages = entry.get("stages")
    if stages is None or "All stages" in stages or set(stages) & set(args.stage):
        wanted.add(name)

digest = hashlib.sha256()
if args.upstream:
    with open(args.upstream, "rb") as stream:
        digest.update(stream.read())
for name in sorted(wanted & settings.keys()):
    digest.update(f"{name}={settings[name]}\n".encode())
# Hash each file read, and for @NAME each file that the setting NAME lists
paths = []
for entry in args.files:
    if entry.startswith("@"):
        paths.extend(settings.get(entry[1:], "").split())
    else:
        paths.append(entry)
for path in paths:
    digest.update(path.encode())
    with open(path, "rb") as stream:
        digest.update(hashlib.sha256(stream.read()).digest())
print(digest.hexdigest())
