#!/usr/bin/env python3
"""Diff of the flash update path between a base commit and a later tree.

The update path is the flash controller (rtl/flash), the flash command handling of
rtl/mgmt/mgmt_command.v, the host tool's update procedure with every function, method and constant
that it reaches, and the flash layout (the Layout section of doc/flash.rst and the layout constants
of flow/flash_image.py). The summary goes to standard output and the whole diff to --output. Exit
status 1 when a source cannot be read or parsed, never because something changed.
"""
import argparse
import ast
import difflib
import os
import re
import subprocess
import sys

FLASH_RTL = "rtl/flash"
COMMAND_RTL = "rtl/mgmt/mgmt_command.v"
TOOL = "tools/massicot.py"
TOOL_ENTRY = "run_update"
FLASH_DOC = "doc/flash.rst"
LAYOUT_HEADING = "Layout"
IMAGE_SCRIPT = "flow/flash_image.py"
# A line of mgmt_command.v belongs to the flash handling when it names one of these.
FLASH_WORDS = re.compile(r"flash|FLASH|REBOOT|reboot|STEP_WAIT|PROGRAMN|erase|ERASE|CHECK")


class SourceError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SourceError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def reader(revision):
    """Returns a function that gives a file's text at revision, or in the working tree for None."""
    def read(path):
        if revision is None:
            try:
                with open(path) as handle:
                    return handle.read()
            except OSError as error:
                raise SourceError(f"{path}: {error.strerror}")
        return git("show", f"{revision}:{path}")
    return read


def listing(revision, folder):
    if revision is None:
        return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    names = git("ls-tree", "--name-only", f"{revision}:{folder}").split()
    return sorted(os.path.join(folder, name) for name in names if name.endswith(".v"))


def unified(old, new, label):
    return list(difflib.unified_diff(old.splitlines(), new.splitlines(), f"a/{label}", f"b/{label}",
                                     lineterm="", n=3))


def counts(diff):
    added = sum(line.startswith("+") and not line.startswith("+++") for line in diff)
    removed = sum(line.startswith("-") and not line.startswith("---") for line in diff)
    return added, removed


def hunks(diff):
    """Each hunk's header and its lines."""
    found = []
    for line in diff:
        if line.startswith("@@"):
            found.append([line])
        elif found:
            found[-1].append(line)
    return found


# HOST TOOL
def tool_parts(text):
    """Module functions, Board methods and module constants of the tool, each with its source."""
    try:
        tree = ast.parse(text)
    except SyntaxError as error:
        raise SourceError(f"{TOOL}: {error}")
    parts = {}
    for node in tree.body:
        if isinstance(node, ast.FunctionDef):
            parts[node.name] = node
        elif isinstance(node, ast.ClassDef):
            for item in node.body:
                if isinstance(item, ast.FunctionDef):
                    parts[f"{node.name}.{item.name}"] = item
            parts[node.name] = node
        elif isinstance(node, ast.Assign):
            for target in node.targets:
                if isinstance(target, ast.Name):
                    parts[target.id] = node
    return parts


def reached(text):
    """Source of every part that the update entry reaches, by name."""
    parts = tool_parts(text)
    if TOOL_ENTRY not in parts:
        raise SourceError(f"{TOOL}: no {TOOL_ENTRY}")
    methods = {name.split(".")[1]: name for name in parts if "." in name}
    seen = set()
    work = [TOOL_ENTRY]
    while work:
        name = work.pop()
        if name in seen:
            continue
        seen.add(name)
        node = parts[name]
        if isinstance(node, ast.ClassDef):
            continue
        for item in ast.walk(node):
            if isinstance(item, ast.Name) and item.id in parts:
                work.append(item.id)
            elif isinstance(item, ast.Attribute) and item.attr in methods:
                work.append(methods[item.attr])
    return {name: ast.get_source_segment(text, parts[name]) for name in seen
            if not isinstance(parts[name], ast.ClassDef)}


# FLASH LAYOUT
def section(text, heading, where):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == heading and set(lines[index + 1]) == {"-"}:
            end = index + 2
            while end < len(lines) - 1 and not (lines[end + 1] and set(lines[end + 1]) == {"-"}
                                                and len(lines[end + 1]) == len(lines[end])):
                end += 1
            return "\n".join(lines[index:end]) + "\n"
    raise SourceError(f"{where}: no section {heading}")


def constants(text, where):
    try:
        tree = ast.parse(text)
    except SyntaxError as error:
        raise SourceError(f"{where}: {error}")
    lines = [ast.get_source_segment(text, node) for node in tree.body
             if isinstance(node, ast.Assign) and all(isinstance(target, ast.Name) and
                                                      target.id.isupper() for target in node.targets)]
    if not lines:
        raise SourceError(f"{where}: no constants")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="commit of the base release")
    parser.add_argument("--head", help="later commit (default: the working tree)")
    parser.add_argument("--output", required=True, help="file for the whole diff")
    args = parser.parse_args()

    old = reader(args.base)
    new = reader(args.head)
    summary = []
    full = []

    try:
        base = git("rev-parse", "--verify", f"{args.base}^{{commit}}").strip()
        head = git("rev-parse", "--verify", f"{args.head}^{{commit}}").strip() if args.head \
            else "working tree of " + git("rev-parse", "HEAD").strip()
        summary.append(f"base {base}, head {head}")

        # FLASH CONTROLLER
        files = sorted(set(listing(args.base, FLASH_RTL)) | set(listing(args.head, FLASH_RTL)))
        if not files:
            raise SourceError(f"no Verilog in {FLASH_RTL}")
        for path in files:
            before = old(path) if path in listing(args.base, FLASH_RTL) else ""
            after = new(path) if path in listing(args.head, FLASH_RTL) else ""
            diff = unified(before, after, path)
            full += diff
            added, removed = counts(diff)
            state = "unchanged" if not diff else f"changed, +{added} -{removed} lines"
            summary.append(f"{path}: {state}")

        # COMMAND ENGINE
        diff = unified(old(COMMAND_RTL), new(COMMAND_RTL), COMMAND_RTL)
        full += diff
        if not diff:
            summary.append(f"{COMMAND_RTL}: unchanged")
        else:
            parts = hunks(diff)
            summary.append(f"{COMMAND_RTL}: changed, {len(parts)} hunks, +{counts(diff)[0]} "
                           f"-{counts(diff)[1]} lines")
            for part in parts:
                changed = [line[1:] for line in part[1:] if line[:1] in "+-"]
                flash = [line for line in changed if FLASH_WORDS.search(line)]
                first = next((line.strip() for line in changed if line.strip()), "")
                summary.append(f"  {part[0]} {'touches flash lines' if flash else 'no flash line'}: "
                               f"{first[:70]}")

        # HOST TOOL
        before = reached(old(TOOL))
        after = reached(new(TOOL))
        names = sorted(set(before) | set(after))
        changed = []
        for name in names:
            diff = unified(before.get(name, ""), after.get(name, ""), f"{TOOL}:{name}")
            if diff:
                changed.append(name)
                full += diff
        summary.append(f"{TOOL} update procedure ({TOOL_ENTRY} and the {len(names) - 1} functions, "
                       f"methods and constants it reaches): "
                       + ("unchanged" if not changed else "changed in " + ", ".join(changed)))

        # FLASH LAYOUT
        for label, before, after in (
                (f"{FLASH_DOC} section {LAYOUT_HEADING}", section(old(FLASH_DOC), LAYOUT_HEADING, FLASH_DOC),
                 section(new(FLASH_DOC), LAYOUT_HEADING, FLASH_DOC)),
                (f"{IMAGE_SCRIPT} constants", constants(old(IMAGE_SCRIPT), IMAGE_SCRIPT),
                 constants(new(IMAGE_SCRIPT), IMAGE_SCRIPT))):
            diff = unified(before, after, label)
            full += diff
            summary.append(f"{label}: " + ("unchanged" if not diff else
                                           "changed, +{} -{} lines".format(*counts(diff))))
    except SourceError as error:
        print(f"update path: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(summary) + "\n\n" + "\n".join(full) + ("\n" if full else ""))
    print("\n".join(summary))
    print(f"whole diff in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
