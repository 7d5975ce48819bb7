#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py      Sizes, checksums and commit of a hand-off
# =============================================================================

import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "manifest.json"

# What each file holds, by the first pattern that matches its name
KINDS = [
    ("*.gds", "layout, streamed from the final DEF, with fill, decap and tap cells"),
    ("*.odb", "OpenROAD database after post-route repair and fill"),
    ("*.lef", "abstract"),
    ("*_clock.txt", "mean clock arrival at the registers in ps, at the corner and of the clock named (else clk_core)"),
    ("*_SS.lib", "timing model, slow corner"),
    ("*_TT.lib", "timing model, typical corner"),
    ("*_FF.lib", "timing model, fast corner"),
    ("*_physical.v", "netlist with physical-only cells and supply connections"),
    ("*.v", "netlist without physical-only cells or supplies"),
    ("*.spef", "parasitics of the one extraction corner of the kit's rules, for every timing corner"),
    ("*.sdc", "constraints of one sign-off mode, helpers resolved, in ps and fF"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def kind(name):
    for pattern, text in KINDS:
        if fnmatch.fnmatch(name, pattern):
            return text
    return ""


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True, help="final database the folder was written from")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=FILES",
                        help="files that a hand-off file was copied or resolved from")
    args = parser.parse_args()
    sources = dict(entry.split("=", 1) for entry in args.source)

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.database), datetime.timezone.utc)

    files = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name == MANIFEST or not os.path.isfile(path):
            continue
        entry = {"name": name, "bytes": os.path.getsize(path), "sha256": sha256(path), "kind": kind(name)}
        if name in sources:
            entry["source"] = sources.pop(name).split()
        files.append(entry)
    if not files:
        sys.exit(f"handoff_manifest: {args.folder} holds no files")
    if sources:
        sys.exit(f"handoff_manifest: no file {', '.join(sorted(sources))} in {args.folder}")

    manifest = {
        "design": args.design,
        "commit": commit,
        "dirty": bool(changes),
        "database": args.database,
        "database_written": written.isoformat(timespec="seconds"),
        "manifest_written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "files": files,
    }
    # The commit is the one checked out when the hand-off was written. The
    # flow records none with its databases, so changes are listed in full.
    if changes:
        manifest["note"] = "written from a working tree with changes against the commit, listed under changes"
        manifest["changes"] = changes

    with open(os.path.join(args.folder, MANIFEST), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    for entry in files:
        print(f"{entry['bytes']:>12d}  {entry['sha256']}  {entry['name']}")


if __name__ == "__main__":
    main()
