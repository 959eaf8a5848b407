#!/usr/bin/env python3
# =============================================================================
# view_header.py  Version and commit line of the hand-off views
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

VERSION = "1.0"

HEADER_RE = re.compile(r"(?P<name>\S+)  mxu hand-off view, version (?P<version>\S+), "
                       r"from commit (?P<commit>[0-9a-f]+)(?: \(modified\))?$")

COMMENTS = {".lef": "# {}", ".sdc": "# {}", ".txt": "# {}", ".csv": "# {}", ".lib": "/* {} */"}


class HeaderError(Exception):
    pass


def commit():
    """Short commit of the checkout, marked when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HeaderError(f"the checkout's commit can't be read: {error}") from None
    if not re.fullmatch(r"[0-9a-f]{4,}", head):
        raise HeaderError(f"git gave '{head}' for the commit")
    return head + (" (modified)" if changes else "")


def text(name):
    return f"{name}  mxu hand-off view, version {VERSION}, from commit {commit()}"


def line(name):
    suffix = os.path.splitext(name)[1]
    if suffix not in COMMENTS:
        raise HeaderError(f"no comment form for {name}")
    return COMMENTS[suffix].format(text(name))


def parse(first_line):
    """The header fields of a view's first line, or None."""
    body = first_line.strip()
    for form in COMMENTS.values():
        prefix, suffix = form.split("{}")
        if body.startswith(prefix) and body.endswith(suffix):
            match = HEADER_RE.fullmatch(body[len(prefix):len(body) - len(suffix)].strip())
            if match:
                return match.groupdict()
    return None


# =============================================================================
# Stamp a view
# =============================================================================

def stamp(source, target):
    with open(source) as handle:
        body = handle.read()
    if not body.strip():
        raise HeaderError(f"{source} is empty")
    with open(target, "w") as handle:
        handle.write(line(os.path.basename(target)) + "\n" + body)


# =============================================================================
# Copies for sign-off's rebuilt check
# =============================================================================

def rebuilt(names, committed_dir, built_dir, out_dir):
    """Each built view under the committed view's first line, when that line
    differs only in its commit. Sign-off compares the committed view with
    this copy word for word, and a commit can't name itself, so the commit
    is the one word left out of the comparison."""
    os.makedirs(out_dir, exist_ok=True)
    for name in names:
        with open(os.path.join(built_dir, name)) as handle:
            built_lines = handle.read().splitlines(keepends=True)
        built = parse(built_lines[0]) if built_lines else None
        if built is None or built["name"] != name:
            raise HeaderError(f"{built_dir}/{name} has no header line of its own")
        committed_path = os.path.join(committed_dir, name)
        first = None
        if os.path.isfile(committed_path):
            with open(committed_path) as handle:
                first = handle.readline()
        committed = parse(first) if first else None
        if committed and committed["name"] == name and committed["version"] == built["version"]:
            built_lines[0] = first if first.endswith("\n") else first + "\n"
            state = f"commit {committed['commit']} of the committed view kept"
        else:
            state = "built header kept, since no committed view has a matching header line"
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.writelines(built_lines)
        print(f"view_header: {name}: {state}")


def main():
    parser = argparse.ArgumentParser(description="Header line of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    stamp_parser = commands.add_parser("stamp", help="copy a view under its header line")
    stamp_parser.add_argument("source")
    stamp_parser.add_argument("target")
    rebuilt_parser = commands.add_parser("rebuilt", help="copies for sign-off's rebuilt check")
    rebuilt_parser.add_argument("--committed", required=True)
    rebuilt_parser.add_argument("--built", required=True)
    rebuilt_parser.add_argument("--out", required=True)
    rebuilt_parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    if args.command == "stamp":
        stamp(args.source, args.target)
    else:
        rebuilt(args.names, args.committed, args.built, args.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HeaderError, OSError) as error:
        print(f"view_header: {error}")
        sys.exit(1)
