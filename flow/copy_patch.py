"""Source patch for a copy

Usage: copy_patch.py PATCH COPY > FILTERED

Writes the sections of a unified diff that apply to the source copy in COPY: those that change a
file that the copy holds, and those that add a file. A section for a document that the copy leaves
out (under doc/) is dropped and named on standard error. Any other section whose file is missing
stops the script, so that a patch never loses a source change without notice.
"""
import os
import re
import sys


def fail(text):
    sys.exit(f"copy_patch: FAIL {text}")


def sections(lines):
    """Split the diff into file sections, reading each hunk by its line counts."""
    index = 0
    pending = []
    while index < len(lines):
        line = lines[index]
        if not (line.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ ")):
            pending.append(line)
            index += 1
            continue
        section = pending + lines[index:index + 2]
        pending = []
        index += 2
        while index < len(lines) and lines[index].startswith("@@"):
            header = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", lines[index])
            if not header:
                fail(f"cannot read the hunk header '{lines[index].rstrip()}'")
            old_count = int(header.group(1) or 1)
            new_count = int(header.group(2) or 1)
            section.append(lines[index])
            index += 1
            while old_count > 0 or new_count > 0:
                if index >= len(lines):
                    fail("the diff ends inside a hunk")
                body = lines[index]
                if body.startswith("\\"):
                    section.append(body)
                    index += 1
                    continue
                kind = body[:1]
                if kind in (" ", "\n"):
                    old_count -= 1
                    new_count -= 1
                elif kind == "-":
                    old_count -= 1
                elif kind == "+":
                    new_count -= 1
                else:
                    fail(f"cannot read the hunk line '{body.rstrip()}'")
                section.append(body)
                index += 1
            while index < len(lines) and lines[index].startswith("\\"):
                section.append(lines[index])
                index += 1
        yield section
    if any(line.strip() for line in pending):
        fail(f"text after the last section: '{pending[0].rstrip()}'")


def target(section):
    old = next((line for line in section if line.startswith("--- ")), None)
    new = next((line for line in section if line.startswith("+++ ")), None)
    if old is None or new is None:
        fail(f"cannot read a section header: {section[0].rstrip()}")
    name = new[4:].split("\t")[0].strip()
    if not name.startswith("b/"):
        fail(f"'{new.rstrip()}' is not a -p1 path")
    return old[4:].split("\t")[0].strip(), name[2:]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    patch, copy = sys.argv[1:]
    try:
        lines = open(patch).readlines()
    except OSError as error:
        fail(f"cannot read {patch}: {error.strerror}")
    kept = dropped = 0
    for section in sections(lines):
        if not any(line.startswith("@@") for line in section):
            fail(f"{patch} holds a section without a hunk: {section[0].rstrip()}")
        old, name = target(section)
        added = old == "/dev/null" or all(line.startswith("@@ -0,0 ") for line in section if line.startswith("@@"))
        if added or os.path.isfile(os.path.join(copy, name)):
            sys.stdout.writelines(section)
            kept += 1
        elif name.startswith("doc/"):
            print(f"copy_patch: {name} is not in the copy, its section of {patch} is left out", file=sys.stderr)
            dropped += 1
        else:
            fail(f"{patch} changes {name}, which {copy} does not hold")
    if not kept:
        fail(f"{patch} holds no section for {copy}")
    print(f"copy_patch: {kept} sections of {patch} kept, {dropped} left out", file=sys.stderr)


if __name__ == "__main__":
    main()
