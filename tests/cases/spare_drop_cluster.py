# DEF without one spare cluster

import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def fail(text):
    print(f"case: FAIL {text}")
    sys.exit(1)


# Split a section body into statements, each a list of lines
def statements(lines, first_number, path):
    groups = []
    pending = None
    for number, line in enumerate(lines, first_number):
        words = line.split()
        if pending is None:
            if not words:
                groups.append([line])
                continue
            if words[0] != "-":
                fail(f"{path} line {number}: cannot read {line.strip()[:120]!r}")
            pending = []
        pending.append(line)
        if words and words[-1].endswith(";"):
            groups.append(pending)
            pending = None
    if pending is not None:
        fail(f"{path}: a statement before line {first_number + len(lines)} is not closed")
    return groups


# Count the connections that open a net statement, before its first option
def connections(statement):
    words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()[2:]
    count = 0
    while words[:1] == ["("]:
        close = words.index(")")
        count += 1
        words = words[close + 1:]
    return count


# Take the dropped cells' pins off a net, keeping its other lines as they are
def without_pins(statement, dropped):
    removed = 0

    def strip(found):
        nonlocal removed
        if found.group(1) in dropped:
            removed += 1
            return ""
        return found.group(0)

    kept = []
    for line in statement:
        changed = CONNECTION.sub(strip, line)
        if changed != line:
            body = " ".join(changed.split())
            if not body:
                continue
            changed = line[:len(line) - len(line.lstrip())] + body + "\n"
        kept.append(changed)
    return kept, removed


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: spare_drop_cluster.py IN.def OUT.def CLUSTER")
    in_path, out_path, cluster = sys.argv[1:]
    if not cluster.isdigit():
        fail(f"cluster {cluster!r} is not a number")
    prefix = f"spare_{cluster}_"
    with open(in_path) as text:
        lines = text.readlines()
    print(f"case: dropping cluster {cluster} from {in_path}")

    # Find the sections that name components
    spans = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
            spans[words[0]] = [index, None]
        elif words[:1] == ["END"] and words[1:2] and words[1] in spans and spans[words[1]][1] is None:
            spans[words[1]][1] = index
    for section in SECTIONS:
        if section in ("COMPONENTS", "NETS") and section not in spans:
            fail(f"{in_path} has no {section} section")
        if section in spans and spans[section][1] is None:
            fail(f"{in_path} has no END {section}")

    # Drop the cluster's cells, their pins, and nets left with no pin
    dropped = set()
    edited = {}
    for section in SECTIONS:
        if section not in spans:
            continue
        head, end = spans[section]
        groups = statements(lines[head + 1:end], head + 2, in_path)
        listed = sum(1 for group in groups if group[0].strip())
        declared = int(lines[head].split()[1])
        if listed != declared:
            fail(f"{in_path} declares {declared} {section} and lists {listed}")
        kept = []
        for group in groups:
            words = group[0].split()
            if not words:
                kept.append(group)
                continue
            name = words[1]
            if section == "COMPONENTS":
                if name.startswith(prefix):
                    dropped.add(name)
                else:
                    kept.append(group)
                continue
            if section == "NETS" and name.startswith(prefix):
                print(f"case: net {name} dropped")
                continue
            group, removed = without_pins(group, dropped)
            if removed and section == "NETS" and connections(group) == 0:
                print(f"case: net {name} dropped, since all its {removed} pins were on cluster {cluster}")
                continue
            if removed:
                print(f"case: {section} {name} loses {removed} pin{'s' if removed > 1 else ''} of cluster {cluster}")
            kept.append(group)
        if section == "COMPONENTS" and not dropped:
            fail(f"{in_path} has no component named {prefix}*")
        count = sum(1 for group in kept if group[0].strip())
        indent = lines[head][:len(lines[head]) - len(lines[head].lstrip())]
        edited[section] = [f"{indent}{section} {count} ;\n"] + [line for group in kept for line in group]
        print(f"case: {section} {declared} -> {count}")

    # Write the copy, checking that nothing else names a dropped cell
    starts = {span[0]: section for section, span in spans.items()}
    output = []
    index = 0
    while index < len(lines):
        if index in starts:
            output += edited[starts[index]]
            index = spans[starts[index]][1]
            continue
        if dropped.intersection(lines[index].split()):
            fail(f"{in_path} line {index + 1} names a cell of cluster {cluster} outside COMPONENTS and NETS")
        output.append(lines[index])
        index += 1
    with open(out_path, "w") as text:
        text.writelines(output)
    print(f"case: {len(dropped)} cells of cluster {cluster} dropped, wrote {out_path}")


if __name__ == "__main__":
    main()
