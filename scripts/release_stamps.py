#!/usr/bin/env python3
"""Content stamps and output digests of the released stages, written from the release build and checked."""

import argparse
import functools
import glob
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

STAMP_FOLDERS = ["build/flow/stamps", "build/eco/flow/stamps"]
STAMPS_FILE = "flow/release_stamps.txt"
DIGESTS_FILE = "flow/release_digests.txt"

# Netlists, databases, DEF and parasitics of both releases. The GDS is left out, since the writer puts its write
# time into it. Every SPEF carries its write time on its *DATE line, so parasitics are digested without that line.
RELEASED_OUTPUTS = [
    "build/flow/1_synth.v",
    "build/flow/*.odb",
    "build/flow/*.def",
    "build/flow/*.spef",
    "build/flow/views/pscch_dec.v",
    "build/flow/views/pscch_dec.spef",
    "build/eco/flow/1_synth.v",
    "build/eco/flow/*.odb",
    "build/eco/flow/*.def",
    "build/eco/flow/*.spef",
    "build/eco/flow/views/pscch_dec.v",
    "build/eco/flow/views/pscch_dec.spef",
]

DIGEST_LINE = re.compile(r"^(file|spef)  ([0-9a-f]{32})  (build/\S+)$")
SUM_LINE = re.compile(r"^([0-9a-f]{32})  (\S+)$")
SETTINGS_LINE = re.compile(r"^settings: .*$")
STAMP_HEADER = re.compile(r"^stamp (build/\S+\.md5)$")


class Fault(Exception):
    pass


@functools.lru_cache(maxsize=None)
def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The *DATE line sits in the header, ahead of the name map
@functools.lru_cache(maxsize=None)
def spef_md5(path):
    digest = hashlib.md5()
    dated = 0
    with open(path, "rb") as stream:
        for number, line in enumerate(stream):
            if number < 20 and line.startswith(b"*DATE "):
                dated += 1
                continue
            digest.update(line)
    if dated != 1:
        raise Fault(f"{path}: {dated} *DATE lines in the header, expected 1")
    return digest.hexdigest()


def output_md5(kind, path):
    return spef_md5(path) if kind == "spef" else file_md5(path)


def in_build(build, name):
    return Path(build) / Path(name).relative_to("build")


# Recorded stamps: a "stamp PATH" line, then the stamp's lines as make wrote them, the settings line last
def read_stamps(path):
    if not path.is_file():
        raise Fault(f"{path}: no recorded stamps")
    stamps = {}
    current = None
    errors = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if line.startswith("#") or line == "":
            current = None if line == "" else current
            continue
        header = STAMP_HEADER.match(line)
        if header:
            current = header.group(1)
            if current in stamps:
                errors.append(f"line {number}: {current} recorded twice")
            stamps[current] = []
            continue
        if current is None or (stamps[current] and SETTINGS_LINE.match(stamps[current][-1])):
            errors.append(f"line {number}: outside a stamp: {line}")
        elif SUM_LINE.match(line) and (line.split()[1].startswith("/") or ".." in line.split()[1].split("/")):
            errors.append(f"line {number}: a file outside the tree: {line}")
        elif SUM_LINE.match(line) or SETTINGS_LINE.match(line):
            stamps[current].append(line)
        else:
            errors.append(f"line {number}: not a stamp line: {line}")
    for name, lines in stamps.items():
        if not lines or not SETTINGS_LINE.match(lines[-1]):
            errors.append(f"{name}: no settings line")
    if errors:
        raise Fault(f"{path}: " + "; ".join(errors))
    if not stamps:
        raise Fault(f"{path}: no stamp recorded")
    return stamps


def read_digests(path):
    if not path.is_file():
        raise Fault(f"{path}: no recorded digests")
    digests = {}
    errors = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if line.startswith("#") or line == "":
            continue
        match = DIGEST_LINE.match(line)
        if not match:
            errors.append(f"line {number}: not a digest line: {line}")
            continue
        kind, digest, name = match.groups()
        digests[name] = (kind, digest)
    if errors:
        raise Fault(f"{path}: " + "; ".join(errors))
    if not digests:
        raise Fault(f"{path}: no digest recorded")
    return digests


# The make files are read with the default command line and a bare environment, so that no setting or
# MAKEFLAGS of the caller reaches them
def run_make(root, arguments):
    environment = {"PATH": os.environ.get("PATH", "/usr/bin:/bin"), "HOME": os.environ.get("HOME", "/tmp"),
                   "TMPDIR": "/tmp", "LC_ALL": "C"}
    result = subprocess.run(["make", "--no-print-directory", "-C", str(root)] + arguments, env=environment,
                            capture_output=True, text=True, timeout=60)
    return result


def make_inputs(root, names):
    result = run_make(root, ["-p", "-q", "FORCE"])
    if result.returncode not in (0, 1) or "# Files" not in result.stdout:
        raise Fault(f"make could not read the make files: {result.stderr.strip()[-500:]}")
    inputs = {}
    previous = ""
    for line in result.stdout.split("\n"):
        target, colon, rest = line.partition(": ")
        if colon and target in names and target not in inputs and previous != "# Not a target:":
            found = []
            for name in rest.split("|")[0].split():
                if name != "FORCE" and name not in found:
                    found.append(name)
            inputs[target] = found
        previous = line
    return inputs


def make_settings(root, names):
    result = run_make(root, ["-s", "release-settings", "STAMP_FILES=" + " ".join(names)])
    if result.returncode != 0:
        raise Fault(f"make release-settings failed: {result.stderr.strip()[-500:]}")
    settings = {}
    for line in result.stdout.split("\n"):
        name, _, rest = line.partition(" ")
        if name in names:
            settings[name] = rest
    return settings


def write(root):
    sections = []
    count = 0
    for folder in STAMP_FOLDERS:
        files = sorted(glob.glob(str(root / folder / "*.md5")))
        if not files:
            raise Fault(f"no stamps in {root / folder}")
        for path in files:
            lines = Path(path).read_text().rstrip("\n").split("\n")
            sections.append("\n".join([f"stamp {folder}/{Path(path).name}"] + lines))
            count += 1
    text = (f"# Generated by scripts/release_stamps.py --write from the release build's {' and '.join(STAMP_FOLDERS)}."
            " Do not edit.\n\n" + "\n\n".join(sections) + "\n")
    (root / STAMPS_FILE).write_text(text)
    read_stamps(root / STAMPS_FILE)
    print(f"wrote {STAMPS_FILE}: {count} stamps")

    lines = []
    for pattern in RELEASED_OUTPUTS:
        matches = sorted(glob.glob(str(root / pattern)))
        if not matches:
            raise Fault(f"no released output matches {pattern}")
        for path in matches:
            name = str(Path(path).relative_to(root))
            kind = "spef" if name.endswith(".spef") else "file"
            lines.append(f"{kind}  {output_md5(kind, path)}  {name}")
    text = ("# Generated by scripts/release_stamps.py --write from the release build folder. Do not edit.\n"
            "# file: MD5 of the whole file. spef: MD5 of the file without its *DATE line.\n" + "\n".join(lines) + "\n")
    (root / DIGESTS_FILE).write_text(text)
    read_digests(root / DIGESTS_FILE)
    print(f"wrote {DIGESTS_FILE}: {len(lines)} outputs")


def check_stamps(root):
    stamps = read_stamps(root / STAMPS_FILE)
    names = list(stamps)
    inputs = make_inputs(root, set(names))
    settings = make_settings(root, set(names))
    passed = failed = left = 0
    for name, lines in stamps.items():
        faults = []
        recorded = [SUM_LINE.match(line).groups() for line in lines[:-1]]
        recorded_names = [file for _, file in recorded]
        if name not in inputs:
            faults.append("no such stamp in the make files")
        elif inputs[name] != recorded_names:
            added = [file for file in inputs[name] if file not in recorded_names]
            removed = [file for file in recorded_names if file not in inputs[name]]
            faults.append(f"inputs differ from the make files (added {' '.join(added) or 'none'}, "
                          f"removed {' '.join(removed) or 'none'}{', order' if not added and not removed else ''})")
        build_lines = 0
        for digest, file in recorded:
            if file.startswith("build/"):
                build_lines += 1
                continue
            path = root / file
            if not path.is_file():
                faults.append(f"{file} is missing")
            elif file_md5(path) != digest:
                faults.append(f"{file} changed ({file_md5(path)}, recorded {digest})")
        if name not in settings:
            faults.append("make printed no settings line")
        elif settings[name] != lines[-1]:
            faults.append(f"'{settings[name]}' where the release had '{lines[-1]}'")
        left += build_lines
        files = len(recorded) - build_lines
        if faults:
            failed += 1
            print(f"stamp {name}: FAIL " + "; ".join(faults))
        else:
            passed += 1
            print(f"stamp {name}: PASS repository files {files}, settings equal, build outputs {build_lines}")
    print(f"build-output lines left to the release run (make check-release-digests): {left}")
    print(f"release stamps: {passed} passed, {failed} failed")
    return failed == 0


def check_digests(root, build):
    digests = read_digests(root / DIGESTS_FILE)
    stamps = read_stamps(root / STAMPS_FILE)
    passed = failed = 0

    def report(label, faults, detail):
        nonlocal passed, failed
        if faults:
            failed += 1
            print(f"{label}: FAIL " + "; ".join(faults))
        else:
            passed += 1
            print(f"{label}: PASS {detail}")

    for name, (kind, digest) in digests.items():
        path = in_build(build, name)
        if not path.is_file():
            report(f"digest {name}", ["missing"], "")
            continue
        found = output_md5(kind, path)
        report(f"digest {name}", [] if found == digest else [f"{found}, recorded {digest}"],
               "equal" if kind == "file" else "equal without its *DATE line")

    # The stamps' own build-output lines. A SPEF that differs only in its *DATE line is reported as such.
    for name, lines in stamps.items():
        faults = []
        count = dated = 0
        for line in lines[:-1]:
            digest, file = SUM_LINE.match(line).groups()
            if not file.startswith("build/"):
                continue
            count += 1
            path = in_build(build, file)
            if not path.is_file():
                faults.append(f"{file} is missing")
            elif file_md5(path) != digest:
                if file.endswith(".spef") and file in digests and spef_md5(path) == digests[file][1]:
                    dated += 1
                else:
                    faults.append(f"{file} differs from the stamp")
        if count:
            note = f", {dated} of them SPEF equal but for the *DATE line" if dated else ""
            report(f"stamp {name}", faults, f"{count} of {count} build outputs equal{note}")
    print(f"release digests: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="record the stamps and digests of the build folder")
    mode.add_argument("--check", action="store_true", help="hold the committed files and settings to the stamps")
    mode.add_argument("--check-digests", action="store_true", help="hold the build folder to the digests")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent), help="repository tree")
    parser.add_argument("--build", help="build folder (default ROOT/build)")
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()
    build = Path(arguments.build) if arguments.build else root / "build"
    try:
        if arguments.write:
            write(root)
            return 0
        if arguments.check:
            return 0 if check_stamps(root) else 1
        if not build.is_dir():
            raise Fault(f"no build folder at {build}")
        return 0 if check_digests(root, build) else 1
    except (Fault, OSError, subprocess.SubprocessError) as error:
        print(f"error: {error}")
        print("release stamps: 0 passed, 1 failed" if arguments.check else
              "release digests: 0 passed, 1 failed" if arguments.check_digests else "write failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
