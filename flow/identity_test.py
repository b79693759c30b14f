#!/usr/bin/env python3
"""Checks in a scratch clone that COMMIT and the synthesis script follow the build inputs alone."""
import argparse
import os
import re
import shutil
import subprocess
import sys

INPUTS = ["rtl", "flow", "constraints", "mk", "Makefile", "RELEASE"]

# Stands in for yosys: writes an empty netlist and counts its runs.
STUB = """#!/usr/bin/env python3
import re, sys
arguments = " ".join(sys.argv[1:])
open(re.search(r"write_json (\\S+)", arguments)[1], "w").write("{}")
open(sys.argv[0] + ".runs", "a").write("run\\n")
"""


class Scratch:
    def __init__(self, folder):
        self.folder = folder
        self.tree = os.path.join(folder, "tree")
        self.build = os.path.join(folder, "build")
        self.stub = os.path.join(folder, "yosys")
        self.script = os.path.join(self.build, "top", "synth.ys")

    def run(self, *command, check=True):
        result = subprocess.run(command, cwd=self.tree, capture_output=True, text=True)
        if check and result.returncode != 0:
            raise RuntimeError(f"{' '.join(command)} failed: {result.stdout}{result.stderr}")
        return result

    def git(self, *arguments):
        return self.run("git", "-c", "user.name=identity test", "-c", "user.email=test@localhost",
                        *arguments).stdout.strip()

    def commit(self, message):
        self.git("add", "-A")
        self.git("commit", "-q", "-m", message)
        return self.git("rev-parse", "HEAD")

    def synthesize(self):
        """Returns (netlist rebuilt, script text, script mtime)."""
        runs = self.stub + ".runs"
        if os.path.exists(runs):
            os.remove(runs)
        self.run("make", "-s", f"BUILD={self.build}", f"YOSYS={self.stub}",
                 os.path.join(self.build, "top", "massicot.json"))
        with open(self.script) as handle:
            text = handle.read()
        return os.path.exists(runs), text, os.stat(self.script).st_mtime_ns


def parameters(text):
    match = re.search(r"chparam -set RELEASE 32'h([0-9a-f]{8}) -set COMMIT 32'h([0-9a-f]{8}) regbus", text)
    if not match:
        raise RuntimeError("no chparam line in the synthesis script")
    return int(match[1], 16), match[2]


def append(path, line):
    with open(path, "a") as handle:
        handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="scratch folder, emptied first")
    parser.add_argument("--identity", default="flow/identity.py", help="identity script under test")
    parser.add_argument("--top-mk", default="mk/top.mk", help="make fragment under test")
    args = parser.parse_args()

    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True,
                          text=True, check=True).stdout.strip()
    shutil.rmtree(args.folder, ignore_errors=True)
    os.makedirs(args.folder)
    scratch = Scratch(os.path.abspath(args.folder))
    identity, top_mk = os.path.abspath(args.identity), os.path.abspath(args.top_mk)
    subprocess.run(["git", "clone", "-q", root, scratch.tree], check=True)
    with open(scratch.stub, "w") as handle:
        handle.write(STUB)
    os.chmod(scratch.stub, 0o755)

    # SCRATCH TREE
    # The working tree's build inputs and the files under test go in as one commit, so the
    # clone starts clean.
    for path in INPUTS:
        source, target = os.path.join(root, path), os.path.join(scratch.tree, path)
        if os.path.isdir(source):
            shutil.rmtree(target, ignore_errors=True)
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, target)
    shutil.copy(identity, os.path.join(scratch.tree, "flow", "identity.py"))
    shutil.copy(top_mk, os.path.join(scratch.tree, "mk", "top.mk"))
    if scratch.git("status", "--porcelain"):
        scratch.commit("files under test")

    results = []

    def check(name, condition, detail=""):
        results.append(condition)
        print(f"{'PASS' if condition else 'FAIL'} {name}{'' if condition else ': ' + detail}")

    # CASES
    # HEAD can be a merge or a commit of documents, so the commit to name is looked up here
    head = scratch.git("rev-parse", "HEAD")
    last_input = scratch.git("log", "-1", "--format=%H", "--", *INPUTS)
    rebuilt, text, mtime = scratch.synthesize()
    release, commit = parameters(text)
    check("first synthesis runs", rebuilt)
    check("COMMIT names the last commit of the build inputs", commit == last_input[:8],
          f"{commit}, last input commit {last_input[:8]}, HEAD {head[:8]}")
    check("clean tree has the dirty bit clear", release & 1 == 0, f"RELEASE 32'h{release:08x}")

    rebuilt, again, again_mtime = scratch.synthesize()
    check("second run leaves the netlist", not rebuilt and again == text and again_mtime == mtime)

    for path in sorted(subprocess.run(["git", "ls-files", "rtl", "flow/synth.ys"], cwd=scratch.tree,
                                      capture_output=True, text=True, check=True).stdout.split()):
        os.utime(os.path.join(scratch.tree, path))
    rebuilt, again, again_mtime = scratch.synthesize()
    check("new dates on the RTL and script alone leave the netlist", not rebuilt and again_mtime == mtime,
          "the netlist was rebuilt" if rebuilt else "the script was rewritten")

    append(os.path.join(scratch.tree, "README.md"), "Documents only.")
    os.makedirs(os.path.join(scratch.tree, "doc"), exist_ok=True)
    append(os.path.join(scratch.tree, "doc", "identity_test.rst"), "A document.")
    os.makedirs(os.path.join(scratch.tree, "runs"), exist_ok=True)
    append(os.path.join(scratch.tree, "runs", "identity_test.md"), "A run record.")
    docs = scratch.commit("documents and a run record")
    rebuilt, again, again_mtime = scratch.synthesize()
    check("a documents-only commit leaves the synthesis inputs", not rebuilt and again == text
          and again_mtime == mtime, f"COMMIT {parameters(again)[1]} after {docs[:8]}")

    append(os.path.join(scratch.tree, "doc", "identity_test.rst"), "Not committed.")
    rebuilt, again, _ = scratch.synthesize()
    check("an uncommitted document leaves the dirty bit clear", parameters(again)[0] & 1 == 0 and not rebuilt)
    scratch.commit("document")

    # The RELEASE edit writes the release after the one in the tree, so that it is a change
    # whatever the tree holds.
    major, minor = (int(part) for part in open(os.path.join(scratch.tree, "RELEASE")).read().split("."))
    next_release = (major, minor + 1)
    edits = {
        "rtl": lambda tree: append(os.path.join(tree, "rtl", "top", "massicot_top.v"), "// identity test"),
        "flow": lambda tree: append(os.path.join(tree, "flow", "report.py"), "# identity test"),
        "constraints": lambda tree: append(os.path.join(tree, "constraints", "massicot.lpf"), "# identity test"),
        "mk": lambda tree: append(os.path.join(tree, "mk", "ci.mk"), "# identity test"),
        "Makefile": lambda tree: append(os.path.join(tree, "Makefile"), "# identity test"),
        "RELEASE": lambda tree: open(os.path.join(tree, "RELEASE"), "w").write(f"{next_release[0]}.{next_release[1]}\n"),
    }
    for path in INPUTS:
        edits[path](scratch.tree)
        rebuilt, dirty_text, _ = scratch.synthesize()
        check(f"an uncommitted change in {path} sets the dirty bit", parameters(dirty_text)[0] & 1 == 1,
              f"RELEASE 32'h{parameters(dirty_text)[0]:08x}")
        head = scratch.commit(f"change in {path}")
        rebuilt, text, _ = scratch.synthesize()
        release, commit = parameters(text)
        check(f"a commit in {path} gives a new COMMIT and a new synthesis",
              rebuilt and commit == head[:8] and release & 1 == 0,
              f"COMMIT {commit}, HEAD {head[:8]}, RELEASE 32'h{release:08x}, "
              f"{'rebuilt' if rebuilt else 'not rebuilt'}")
    check(f"RELEASE {next_release[0]}.{next_release[1]} reaches the parameter",
          parameters(text)[0] >> 16 == (next_release[0] << 8 | next_release[1]), f"RELEASE 32'h{parameters(text)[0]:08x}")

    append(os.path.join(scratch.tree, "rtl", "top", "identity_test.v"), "// untracked")
    rebuilt, text, _ = scratch.synthesize()
    check("an untracked RTL file sets the dirty bit and synthesizes again", parameters(text)[0] & 1 == 1 and rebuilt)

    # A shallow clone of the last commit names HEAD, the only commit it has.
    shallow = os.path.join(scratch.folder, "shallow")
    subprocess.run(["git", "clone", "-q", "--depth", "1", f"file://{scratch.tree}", shallow], check=True)
    result = subprocess.run([sys.executable, os.path.join(shallow, "flow", "identity.py"), "--root", shallow],
                            capture_output=True, text=True)
    head = subprocess.run(["git", "-C", shallow, "rev-parse", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()
    check("a shallow clone names its HEAD", result.returncode == 0 and f"COMMIT 32'h{head[:8]}" in result.stdout,
          (result.stdout + result.stderr).strip())

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
        print(f"identity_test: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
