"""Fails when a stage's written constraints lack a timing exception of the sources."""

import argparse
import re
import shlex
import sys
from pathlib import Path

COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
FLAGS = ("-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-start", "-end")
SIDES = ("-from", "-through", "-to")
KINDS = {"get_ports": "port", "get_cells": "cell", "get_pins": "pin", "get_clocks": "clock"}


def logical_lines(text):
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def bracket_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced brackets in: {text}")


def words(text):
    """Tcl words, with a bracketed command kept whole."""
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "[":
            end = bracket_end(text, index)
            result.append(text[index:end + 1])
            index = end + 1
        elif text[index] == "{":
            depth = 0
            end = index
            while end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            result.append(text[index + 1:end])
            index = end + 1
        elif text[index] == "\"":
            end = text.find("\"", index + 1)
            end = len(text) if end < 0 else end
            result.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            result.append(text[index:end])
            index = end
    return result


def glob(pattern):
    # Only * and ? are wildcards; brackets stand for themselves, as bus bits.
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


# SOURCES
def objects(spec, variables):
    """Kind and name patterns of an object argument of the sources."""
    if spec.startswith("$"):
        return variables.get(spec[1:])
    if not spec.startswith("["):
        return None
    parts = words(spec[1:-1])
    kind = KINDS.get(parts[0])
    if kind is None:
        return None
    patterns = []
    of_objects = None
    pin_name = "*"
    index = 1
    while index < len(parts):
        part = parts[index]
        if part == "-of_objects":
            of_objects = objects(parts[index + 1], variables)
            index += 2
        elif part == "-filter":
            match = re.fullmatch(r"name\s*==\s*(\S+)", parts[index + 1])
            if match:
                pin_name = match[1]
            index += 2
        elif part.startswith("-"):
            index += 1
        else:
            patterns.extend(part.split())
            index += 1
    if of_objects is not None:
        patterns = [f"{cell}/{pin_name}" for cell in of_objects[1]]
    return kind, patterns


def source_exceptions(path):
    variables = {}
    found = []
    depth = 0
    for line in logical_lines(path.read_text()):
        parts = words(line)
        if parts[0] == "set" and len(parts) == 3:
            value = objects(parts[2], variables)
            if value:
                variables[parts[1]] = value
        if parts[0] in COMMANDS:
            exception = {"command": parts[0], "flags": set(), "value": None, "sides": {},
                         "line": line, "conditional": depth > 0}
            index = 1
            while index < len(parts):
                part = parts[index]
                if part in SIDES:
                    spec = objects(parts[index + 1], variables)
                    if spec is None:
                        raise ValueError(f"{path}: cannot resolve {parts[index + 1]} in: {line}")
                    exception["sides"][part] = spec
                    index += 2
                elif part in FLAGS:
                    exception["flags"].add(part)
                    index += 1
                else:
                    exception["value"] = float(part)
                    index += 1
            found.append(exception)
        # Exceptions inside an if block hold only once their objects exist.
        if parts[0] == "if" and line.endswith("{"):
            depth += 1
        elif line == "}":
            depth = max(0, depth - 1)
    return found


# STAGE CONSTRAINTS
def written_objects(spec):
    names = re.findall(r"\[get_(ports|cells|pins|clocks) \{([^}]*)\}\]", spec)
    if not names:
        names = re.findall(r"\[get_(ports|cells|pins|clocks) (\S+?)\]", spec)
    return [(kind.rstrip("s"), name) for kind, name in names]


def written_exceptions(path):
    found = []
    for line in logical_lines(path.read_text()):
        parts = words(line)
        if parts[0] not in COMMANDS:
            continue
        exception = {"command": parts[0], "flags": set(), "value": None, "sides": {}, "line": line}
        index = 1
        while index < len(parts):
            part = parts[index]
            if part in SIDES:
                exception["sides"][part] = written_objects(parts[index + 1])
                index += 2
            elif part in FLAGS:
                exception["flags"].add(part)
                index += 1
            elif re.fullmatch(r"-?\d+(\.\d+)?", part):
                exception["value"] = float(part)
                index += 1
            else:
                raise ValueError(f"{path}: unparsed word {part!r} in: {line[:200]}")
        found.append(exception)
    return found


def covers(written, source):
    """The written objects that stand for the source exception, or None."""
    if written["command"] != source["command"] or written["flags"] != source["flags"]:
        return None
    if (written["value"] is None) != (source["value"] is None):
        return None
    if source["value"] is not None and abs(written["value"] - source["value"]) > 1e-6:
        return None
    if set(written["sides"]) != set(source["sides"]):
        return None
    matched = []
    for side, (kind, patterns) in source["sides"].items():
        for pattern in patterns:
            regex = glob(pattern)
            hits = [name for object_kind, name in written["sides"][side]
                    if object_kind == kind and regex.fullmatch(name)]
            if not hits:
                return None
            matched.extend(hits)
    return matched


def stage_number(path):
    match = re.match(r"(\d+)_", path.name)
    return int(match[1]) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", type=Path, required=True, help="a constraint source of the project")
    parser.add_argument("--results", type=Path, required=True, help="the folder of the stages' N_*.sdc files")
    parser.add_argument("--from-stage", type=int, default=3,
                        help="first stage at which an exception in an if block of the sources must stand")
    options = parser.parse_args()

    failed = 0
    sources = []
    for path in options.sdc:
        if not path.exists():
            print(f"FAIL sources: {path} is missing")
            return 1
        found = source_exceptions(path)
        print(f"NOTE {path}: {len(found)} exceptions")
        sources.extend(found)

    # A stage file that is a source's own copy was not written by the flow.
    texts = {path.read_text() for path in options.sdc}
    stages = sorted((path for path in options.results.glob("[0-9]*.sdc") if path.read_text() not in texts),
                    key=lambda path: (stage_number(path), path.name))
    if not stages:
        print(f"FAIL stages: no N_*.sdc in {options.results}")
        return 1

    most = {}
    counts = {}
    for path in stages:
        try:
            written = written_exceptions(path)
        except ValueError as error:
            print(f"FAIL {path.name}: {error}")
            failed += 1
            continue
        required = [not source["conditional"] or stage_number(path) >= options.from_stage for source in sources]
        used = set()
        missing = []
        for number, source in enumerate(sources):
            hits = [(index, covers(exception, source)) for index, exception in enumerate(written)]
            hits = [(index, matched) for index, matched in hits if matched is not None]
            used.update(index for index, _ in hits)
            objects_matched = len({name for _, matched in hits for name in matched})
            counts[(path.name, number)] = objects_matched
            most[number] = max(most.get(number, 0), objects_matched)
            if not hits and required[number]:
                missing.append(source)
        unknown = [exception for index, exception in enumerate(written) if index not in used]
        for source in missing:
            print(f"FAIL {path.name}: missing {source['line']}")
        for exception in unknown:
            print(f"FAIL {path.name}: not in the sources: {exception['line'][:160]}")
        failed += len(missing) + len(unknown)
        lines = [exception["line"] for exception in written]
        twice = len(lines) - len(set(lines))
        print(f"{'FAIL' if missing or unknown else 'PASS'} {path.name}: {len(written)} written"
              f"{f' ({twice} twice)' if twice else ''}, {sum(required) - len(missing)} of {sum(required)} "
              f"source exceptions in force")

    # An exception that names fewer objects at one stage than at another has lost some.
    for (name, number), count in sorted(counts.items()):
        if 0 < count < most[number]:
            print(f"FAIL {name}: {count} of {most[number]} objects of {sources[number]['line']}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
