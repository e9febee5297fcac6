#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder with checksums
# ============================================================================

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

# ---------------------------------------------------------------- kinds
KINDS = [
    (r"^6_final\.gds$", "gds"),
    (r"^6_final\.v$", "netlist"),
    (r"^6_final\.spef$", "spef"),
    (r"^ndps_\w+\.lef$", "abstract"),
    (r"^ndps_\w+_(slow|fast|typical)\.lib$", "liberty {0}"),
    (r"^ndps_\w+_(slow|fast|typical)_insertion\.txt$", "insertion delay {0}"),
    (r"^(func|shift)\.sdc$", "sdc {0}"),
    (r"^timing_flat_(slow|fast)_(func|shift)\.rpt$", "flat timing {1} {0}"),
    (r"^timing_flat_(slow|fast)_(func|shift)_worst\.txt$", "flat worst path {1} {0}"),
    (r"^timing_(func|shift)_(slow|fast|typical)_(setup|hold)\.rpt$", "timing {0} {1} {2}"),
    (r"^port_trace\.rpt$", "port trace"),
]

VERDICTS = [
    r"(?m)^verdict (PASS|FAIL)",
    r"(?m)^PORT TRACE (PASS|FAIL) ",
    r"(?m)^ECO TRACE (PASS|FAIL)",
]


def kind_of(name):
    for pattern, label in KINDS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "other"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Timing reports of the levels carry no verdict line, so their worst slack
# is given instead.
def verdict(path):
    if not path.endswith(".rpt"):
        return ""
    with open(path, errors="replace") as handle:
        text = handle.read()
    for pattern in VERDICTS:
        match = re.search(pattern, text)
        if match:
            return match.group(1)
    match = re.search(r"(?m)^worst slack (max|min) (\S+)", text)
    return f"worst slack {match.group(2)} ps" if match else ""


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="expected files, revision/level/name")
    arguments = parser.parse_args()

    # ------------------------------------------------------------ commit
    # The commit is the one checked out when the folder was gathered.  A
    # tree with changes is marked, because the files may then differ from
    # what the commit builds.
    commit = git("rev-parse", "HEAD") or "unknown"
    changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    built = f"{commit}+dirty" if changes else commit

    # ------------------------------------------------------------ rows
    rows = []
    missing = []
    for name in arguments.files:
        revision, level, file = name.split("/", 2)
        path = os.path.join(arguments.handoff, name)
        linked = os.path.islink(os.path.join(arguments.handoff, revision, level))
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            checksum = sha256(path)
            note = verdict(path)
        else:
            checksum = "missing"
            note = ""
            missing.append(name)
        if linked:
            note = "; ".join(filter(None, ["base revision's file", note]))
        rows.append([revision, level, kind_of(file), name, built, checksum, note])

    with open(arguments.out, "w", newline="") as handle:
        handle.write(f"# commit {commit}")
        handle.write(f", tree dirty ({len(changes)} tracked files changed)\n" if changes else ", tree clean\n")
        handle.write(f"# {len(rows) - len(missing)} of {len(rows)} files present\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["revision", "level", "kind", "file", "commit", "sha256", "note"])
        writer.writerows(rows)

    for name in missing:
        print(f"handoff: {name} is missing from the hand-off folder")
    print(f"manifest {arguments.out}: {len(rows) - len(missing)} of {len(rows)} files, commit {built}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
