#!/usr/bin/env python3
"""Prints the Yosys command that gives regbus the release number and the last commit of the build inputs."""
import argparse
import os
import re
import subprocess
import sys


class IdentityError(Exception):
    pass


def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    except OSError as error:
        raise IdentityError(f"cannot run git: {error.strerror}")
    if result.returncode != 0:
        raise IdentityError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def release_number(root):
    path = os.path.join(root, "RELEASE")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise IdentityError(f"cannot read {path}: {error.strerror}")
    match = re.fullmatch(r"(\d+)\.(\d+)\n?", text)
    if not match or int(match.group(1)) > 255 or int(match.group(2)) > 255:
        raise IdentityError(f"{path} must hold one line major.minor, each 0 to 255, not {text.strip()!r}")
    return int(match.group(1)), int(match.group(2))


# Build inputs. A commit that touches none of them (documents, run records, tests) names no new
# image, so it leaves the identity and with it the synthesis inputs as they were.
INPUTS = ["rtl", "flow", "constraints", "mk", "Makefile", "RELEASE"]


def last_input_commit(root):
    commit = git(root, "log", "-1", "--format=%H", "--", *INPUTS).strip()
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        raise IdentityError(f"git log gave {commit!r} as the last commit of the build inputs")
    # In a shallow clone the oldest commit present seems to add every file, so the last change of
    # the build inputs is unknown. HEAD holds the same inputs, so it is named instead, and make
    # release refuses such a clone.
    if git(root, "rev-parse", "--is-shallow-repository").strip() == "true":
        shallow = git(root, "rev-parse", "--git-path", "shallow").strip()
        with open(os.path.join(root, shallow)) as handle:
            if commit in handle.read().split():
                print(f"identity: {commit[:8]} is the boundary of a shallow clone, so COMMIT names HEAD",
                      file=sys.stderr)
                commit = git(root, "rev-parse", "HEAD").strip()
    return commit


def identity(root):
    if not os.path.exists(os.path.join(root, ".git")):
        raise IdentityError(f"{root} is not a git checkout, so the image would carry no commit")
    major, minor = release_number(root)
    commit = last_input_commit(root)
    changes = git(root, "status", "--porcelain", "--", *INPUTS)
    dirty = 1 if changes.strip() else 0
    return (major << 24) | (minor << 16) | dirty, int(commit[:8], 16), commit, dirty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="top of the repository (default: here)")
    args = parser.parse_args()

    try:
        release, commit, full, dirty = identity(os.path.abspath(args.root))
    except IdentityError as error:
        print(f"identity: {error}", file=sys.stderr)
        return 1
    state = "uncommitted changes" if dirty else "clean"
    print(f"# release {release >> 24}.{(release >> 16) & 0xFF}, commit {full}, {state}")
    print(f"chparam -set RELEASE 32'h{release:08x} -set COMMIT 32'h{commit:08x} regbus")
    return 0


if __name__ == "__main__":
    sys.exit(main())
