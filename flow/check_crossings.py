#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

CROSSING_TABLE = "crossings"
EXCEPTION_TABLE = "crossing-exceptions"
LITERAL = re.compile(r"``(.+?)``")
UNSUPPORTED = ("set_min_delay", "set_multicycle_path", "set_clock_groups")


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed.append(text)
        return condition


# DOCUMENT TABLES
def list_table(lines, name):
    for start, line in enumerate(lines):
        if not line.startswith(".. list-table::"):
            continue
        end = start + 1
        while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
            end += 1
        if f":name: {name}" not in (option.strip() for option in lines[start:end]):
            continue
        rows = []
        for line in lines[start + 1:end]:
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - "):
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise Unreadable(f"table {name}: cannot read line '{line.strip()}'")
        if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
            raise Unreadable(f"table {name}: rows of unequal length or no rows")
        header = [cell.lower() for cell in rows[0]]
        return [dict(zip(header, row)) for row in rows[1:]]
    raise Unreadable(f"no list-table named {name}")


def column(row, word):
    for key, value in row.items():
        if key.startswith(word):
            return value
    raise Unreadable(f"no column '{word}' in the table")


def split_directions(text, words):
    sides = {}
    side = None
    for match in re.finditer(r"``(.+?)``|\b(" + "|".join(words) + r")\b", text, re.I):
        if match.group(2):
            side = match.group(2).lower()
        elif side is None:
            raise Unreadable(f"'{text}': a name stands before {' or '.join(words)}")
        else:
            sides.setdefault(side, set()).add(match.group(1))
    return sides


def document_crossings(lines, modes):
    crossings = []
    for row in list_table(lines, CROSSING_TABLE):
        title = column(row, "crossing")
        sources = re.split(r"\binto\b", column(row, "sources"))
        if len(sources) > 2 or not LITERAL.findall(sources[0]):
            raise Unreadable(f"crossing '{title}': cannot read its sources")
        listed = {word for word in re.findall(r"[\w-]+", column(row, "mode"))}
        crossing_modes = set(modes) if listed & {"all", "both"} else listed & set(modes)
        if not crossing_modes:
            raise Unreadable(f"crossing '{title}': names no mode of {sorted(modes)}")
        bounds = re.findall(r"``([^`]+)``\s*\(?\s*(\d+(?:\.\d+)?)", column(row, "bound"))
        if len(bounds) != len(LITERAL.findall(column(row, "bound"))):
            raise Unreadable(f"crossing '{title}': every bound needs its value in ns")
        crossings.append({
            "title": title,
            "scheme": "".join(LITERAL.findall(column(row, "scheme"))),
            "from": frozenset(LITERAL.findall(sources[0])),
            "to": frozenset(LITERAL.findall(sources[1])) if len(sources) == 2 else frozenset(),
            "modes": crossing_modes,
            "bounds": [(name, float(value)) for name, value in bounds],
            "reason": column(row, "reason"),
        })
    return crossings


def document_exceptions(lines):
    exceptions = {}
    for row in list_table(lines, EXCEPTION_TABLE):
        name = ", ".join(LITERAL.findall(column(row, "name")))
        mode = column(row, "mode").strip("` ")
        bound = column(row, "bound").strip().lower()
        if re.fullmatch(r"\d+(\.\d+)?", bound):
            bound = f"{float(bound):g}"
        paths = split_directions(column(row, "paths"), ["from", "to", "through"])
        key = (mode, name)
        if not name or key in exceptions:
            raise Unreadable(f"exception '{name}' in mode {mode}: empty or listed twice")
        exceptions[key] = {
            "bound": bound,
            "hold": column(row, "hold").strip().lower(),
            "paths": {side: frozenset(names) for side, names in paths.items()},
        }
    return exceptions


# CONSTRAINTS
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        start = index
        depth = 0
        while index < len(text):
            character = text[index]
            if character in "[{":
                depth += 1
            elif character in "]}":
                depth -= 1
            elif character == '"' and depth == 0:
                index = text.index('"', index + 1)
            elif character.isspace() and depth == 0:
                break
            index += 1
        words.append(text[start:index])
    return words


def sdc_commands(path):
    commands = []
    for line in re.sub(r"\\\n", " ", Path(path).read_text()).splitlines():
        if line.strip() and not line.strip().startswith("#"):
            commands.append(tcl_words(line.strip()))
    return commands


def objects(text, variables, seen=()):
    text = re.sub(r"-filter\s+(\"[^\"]*\"|\{[^}]*\})", "", text)
    found = set()
    for name in re.findall(r"\$(\w+)", text):
        if name not in variables or name in seen:
            raise Unreadable(f"variable {name} is not set before its use")
        found |= objects(variables[name], variables, seen + (name,))
    for kind, argument in re.findall(r"\[get_(\w+)\s+(\{[^{}]*\}|[^\s\[\]{}$-][^\s\[\]]*)", text):
        found |= {(kind, word) for word in argument.strip("{}").split()}
    return found


def sdc_exceptions(path, mode):
    variables = {}
    exceptions = []
    for words in sdc_commands(path):
        if words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
        elif words[0] in UNSUPPORTED:
            raise Unreadable(f"{path}: {words[0]} has no form in the crossing tables")
        elif words[0] in ("set_max_delay", "set_false_path"):
            record = {"mode": mode, "command": words[0], "bound": None, "hold_only": "-hold" in words,
                      "names": [], "paths": {}, "kinds": set()}
            index = 1
            while index < len(words):
                word = words[index]
                if word in ("-from", "-to", "-through"):
                    index += 1
                    found = objects(words[index], variables)
                    if not found:
                        raise Unreadable(f"{path}: no object in '{' '.join(words)}'")
                    record["paths"][word[1:]] = frozenset(pattern for _, pattern in found)
                    record["kinds"] |= {(word[1:], kind) for kind, _ in found}
                    record["names"] += re.findall(r"\$(\w+)", words[index])
                elif re.fullmatch(r"\d+(\.\d+)?", word):
                    record["bound"] = float(word)
                index += 1
            if not record["names"]:
                raise Unreadable(f"{path}: '{' '.join(words)}' names its paths by no variable")
            if words[0] == "set_max_delay" and record["bound"] is None:
                raise Unreadable(f"{path}: '{' '.join(words)}' has no bound")
            exceptions.append(record)

    # A hold false path on the same paths as a bound removes the bound's hold check.
    table = {}
    for record in exceptions:
        if record["command"] != "set_max_delay":
            continue
        name = ", ".join(record["names"])
        holds = [other for other in exceptions if other["command"] == "set_false_path" and other["hold_only"]
                 and other["paths"] == record["paths"]]
        for other in holds:
            other["paired"] = True
        table[(mode, name)] = {"bound": f"{record['bound']:g}", "hold": "removed" if holds else "kept",
                               "paths": record["paths"], "kinds": record["kinds"]}
    for record in exceptions:
        if record["command"] == "set_false_path" and not record.get("paired"):
            name = ", ".join(record["names"])
            table[(mode, name)] = {"bound": "none" if record["hold_only"] else "false path", "hold": "removed",
                                   "paths": record["paths"], "kinds": record["kinds"]}
    return table


# COMPARISON
def compare_crossings(check, configured, documented):
    for entry in configured:
        sources = (frozenset(entry.get("from", [])), frozenset(entry.get("to", [])))
        rows = [row for row in documented if (row["from"], row["to"]) == sources]
        described = ", ".join(sorted(sources[0])) + (f" into {', '.join(sorted(sources[1]))}" if sources[1] else "")
        if not check.expect(len(rows) == 1, f"crossing from {described} in the sign-off configuration "
                                            f"has {len(rows)} rows in the crossing table, 1 wanted"):
            continue
        row = rows[0]
        check.expect(row["scheme"] == entry.get("scheme"),
                     f"crossing '{row['title']}': scheme {row['scheme']!r} in the table, "
                     f"{entry.get('scheme')!r} in the sign-off configuration")
        check.expect(row["modes"] == entry["modes"],
                     f"crossing '{row['title']}': modes {sorted(row['modes'])} in the table, "
                     f"{sorted(entry['modes'])} in the sign-off configuration")
        check.expect(bool(row["reason"]), f"crossing '{row['title']}' gives no reason")
        check.expect(bool(row["bounds"]), f"crossing '{row['title']}' names no bound")

    configured_sources = [(frozenset(entry.get("from", [])), frozenset(entry.get("to", []))) for entry in configured]
    for row in documented:
        check.expect((row["from"], row["to"]) in configured_sources,
                     f"crossing '{row['title']}' in the table has no [[crossing]] entry with its sources")


def compare_exceptions(check, constrained, documented, crossings):
    for key, exception in constrained.items():
        mode, name = key
        if not check.expect(key in documented, f"exception {name} of mode {mode} is not in the exception table"):
            continue
        row = documented[key]
        check.expect(row["bound"] == exception["bound"],
                     f"exception {name} of mode {mode}: bound {row['bound']} in the table, {exception['bound']} "
                     f"in the constraints")
        check.expect(row["hold"] == exception["hold"],
                     f"exception {name} of mode {mode}: hold {row['hold']} in the table, {exception['hold']} "
                     f"in the constraints")
        for side in sorted(set(row["paths"]) | set(exception["paths"])):
            have = sorted(row["paths"].get(side, []))
            want = sorted(exception["paths"].get(side, []))
            check.expect(have == want, f"exception {name} of mode {mode}: {side} {have} in the table, {want} "
                                       f"in the constraints")
    for key in documented:
        check.expect(key in constrained, f"exception {key[1]} of mode {key[0]} in the table is not in the constraints")

    for crossing in crossings:
        for name, value in crossing["bounds"]:
            matches = [constrained[(mode, name)] for mode in crossing["modes"] if (mode, name) in constrained]
            check.expect(matches and all(m["bound"] == f"{value:g}" for m in matches),
                         f"crossing '{crossing['title']}' cites {name} at {value:g} ns, which no exception "
                         f"of its modes sets")

    # A crossing ends at a register, so a bound that ends only at output ports belongs to no crossing.
    cited = {(mode, name) for crossing in crossings for name, _ in crossing["bounds"] for mode in crossing["modes"]}
    for key, exception in constrained.items():
        ports_only = exception["kinds"] == {("to", "ports")}
        check.expect(key in cited or ports_only, f"exception {key[1]} of mode {key[0]} bounds no listed crossing")


def read_config(path):
    """The configuration with its included files, whose tables of arrays add up."""
    config = tomllib.loads(Path(path).read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            else:
                config.setdefault(key, value)
    return config


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--config", default="signoff/bsm_eco4.toml")
    parser.add_argument("--constraints", default="constraints", help="folder whose SDC files every mode must cover")
    args = parser.parse_args()

    check = Check()
    try:
        config = read_config(args.config)
        modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
        if not modes:
            raise Unreadable(f"{args.config} has no [[mode]]")
        configured = config.get("crossing", [])
        for entry in configured:
            entry["modes"] = set(entry.get("modes", modes))

        constrained = {}
        read = set()
        for mode, files in modes.items():
            for path in files:
                constrained.update(sdc_exceptions(path, mode))
                read.add(Path(path).resolve())
        for path in sorted(Path(args.constraints).glob("*.sdc")):
            check.expect(path.resolve() in read, f"{path} belongs to no mode of {args.config}, so it is not compared")

        lines = Path(args.doc).read_text().splitlines()
        crossings = document_crossings(lines, modes)
        exceptions = document_exceptions(lines)
    except (Unreadable, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot compare: {error}")
        print("check_crossings: 0 passed, 1 failed")
        sys.exit(1)

    compare_crossings(check, configured, crossings)
    compare_exceptions(check, constrained, exceptions, crossings)
    print(f"{len(configured)} crossings in {args.config}, {len(crossings)} rows and {len(exceptions)} exceptions "
          f"in {args.doc}, {len(constrained)} exceptions in the constraints")
    for text in check.failed:
        print(f"FAIL {text}")
    print(f"check_crossings: {check.passed} passed, {len(check.failed)} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
