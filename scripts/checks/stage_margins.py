#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_margins.py      Stage margins against the slack lost after them
# ----------------------------------------------------------------------
"""Usage: stage_margins.py TABLE.tsv [--out OUT.txt]"""

# Each row of the table names a level and a stage, the settings that
# hold the stage's setup and hold margins, and the summary values that
# give the worst slack at the end of the stage and at the start of the
# next, before that one repairs anything. The loss is the first less the
# second. A stage's margin covers its loss when it is at least as large.
# A value given as a number stands for itself. A margin given as '-'
# belongs to a stage that repairs nothing of that check, so its loss is
# listed and not judged.

import re
import subprocess
import sys

SETTING = re.compile(r"^\s*set\s+(\w+\(\w+\))\s+(\S+)")


# A settings file is evaluated by Tcl, so that settings chosen by the
# environment (LAYER_RC) read as the flow read them
TCL_DUMP = """source [lindex $argv end]
foreach name [info globals] {
    if {[array exists ::$name]} {
        foreach key [array names ::$name] {
            puts "$name\\($key) [set ::${name}($key)]"
        }
    }
}
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "-", path], input=TCL_DUMP, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"{path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    return values


def read_values(path, cache):
    if path not in cache and path.endswith(".tcl"):
        cache[path] = read_settings(path)
    if path not in cache:
        values = {}
        with open(path) as handle:
            for line in handle:
                match = SETTING.match(line)
                if match:
                    values[match.group(1)] = match.group(2)
                    continue
                fields = line.split()
                if len(fields) >= 2:
                    values[fields[0]] = fields[1]
        cache[path] = values
    return cache[path]


def value_of(reference, cache):
    """A number, or FILE:KEY out of a summary or a settings file."""
    try:
        return float(reference)
    except ValueError:
        pass
    path, _, key = reference.rpartition(":")
    values = read_values(path, cache)
    if key not in values:
        raise KeyError(f"{key} not in {path}")
    return float(values[key])


def main(argv):
    if not argv:
        print(__doc__)
        return 2
    out_path = argv[argv.index("--out") + 1] if "--out" in argv else None

    cache = {}
    rows = []
    failed = False
    with open(argv[0]) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 8:
                print(f"FAIL  stage_margins  line {number} of {argv[0]} has {len(fields)} fields, not 8")
                return 1
            level, stage, check, margin_ref, next_stage, end_ref, start_ref, note = fields
            try:
                margin = None if margin_ref == "-" else value_of(margin_ref, cache)
                end = value_of(end_ref, cache)
                start = value_of(start_ref, cache)
            except (OSError, KeyError, ValueError) as error:
                rows.append(f"FAIL  {level:<10} {stage:<10} {check:<6} cannot read: {error}")
                failed = True
                continue
            loss = end - start
            if margin is None:
                verdict = "INFO"
                margin_text = "  none"
            else:
                verdict = "PASS" if margin >= loss else "FAIL"
                margin_text = f"{margin:6.1f}"
            failed |= verdict == "FAIL"
            rows.append(f"{verdict}  {level:<10} {stage:<10} {check:<6} "
                        f"margin {margin_text} ps  loss to {next_stage:<10} {loss:7.1f} ps "
                        f"({end:.1f} to {start:.1f})  {note.replace('_', ' ')}")
    if not rows:
        print(f"FAIL  stage_margins  no rows in {argv[0]}")
        return 1
    text = "\n".join(rows)
    print(text)
    if out_path:
        with open(out_path, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
