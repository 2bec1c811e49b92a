#!/usr/bin/env python3
# ============================================================================
# sram_views_fault.py  The view check fails on damaged views
# ============================================================================
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "grade" / "sram_views.py"
MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"]


class EditMissed(Exception):
    pass


def replace_once(text, old, new):
    if old not in text:
        raise EditMissed(f"{old!r} not found")
    return text.replace(old, new, 1)


def group_lines(lines, start_pattern):
    # first and last line of the group that opens on a line matching the pattern
    for first, line in enumerate(lines):
        if re.match(start_pattern, line):
            depth = 0
            for last in range(first, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0 and "}" in lines[last]:
                    return first, last
    raise EditMissed(f"no group matching {start_pattern!r}")


def remove_group(text, start_pattern):
    lines = text.split("\n")
    first, last = group_lines(lines, start_pattern)
    return "\n".join(lines[:first] + lines[last + 1:])


def insert_before(text, pattern, block):
    lines = text.split("\n")
    for number, line in enumerate(lines):
        if re.match(pattern, line):
            return "\n".join(lines[:number] + block.split("\n") + lines[number:])
    raise EditMissed(f"no line matching {pattern!r}")


def kit_clock_power(kit_text):
    lines = kit_text.split("\n")
    first, _ = group_lines(lines, r"\s*pin\(clk\)")
    start, end = group_lines(lines[first:], r"\s*internal_power\(\)")
    return "\n".join(lines[first + start:first + end + 1])


def main():
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    kit_folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    kit = kit_folder / "fakeram_256x128.lib"

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        made = subprocess.run([sys.executable, str(SCRIPT), "--out", str(scratch / "good")],
                              capture_output=True, text=True, cwd=ROOT)
        if made.returncode != 0:
            print(made.stdout + made.stderr)
            sys.exit("sram_views_fault: the good views could not be written")
        good = (scratch / "good" / "fakeram_256x128.lib").read_text()
        kit_text = kit.read_text()

        # Good views
        cases = [(f"good view {name}", scratch / "good" / f"{name}.lib", kit_folder / f"{name}.lib", 0, "equals the kit's file")
                 for name in MACROS]

        # Damaged views of fakeram_256x128
        edits = [
            ("timing value changed", lambda text: replace_once(text, '"0.218, 0.218", \\', '"0.219, 0.218", \\'),
             "is not in the kit's file"),
            ("pin removed", lambda text: remove_group(text, r"\s*pin\(ce_in\)"), "pin(ce_in)"),
            ("leakage left", lambda text: replace_once(text, "\n    cell_leakage_power : 0;",
                                                       "\n    cell_leakage_power : 128.900;"),
             "cell(fakeram_256x128)/cell_leakage_power : 128.900 at view line"),
            ("default leakage set", lambda text: replace_once(text, "default_cell_leakage_power : 0;",
                                                              "default_cell_leakage_power : 1.5;"),
             "default_cell_leakage_power : 1.5 at view line"),
            ("internal_power group left", lambda text: insert_before(text, r"\s*bus\(rd_out\)", kit_clock_power(kit_text)),
             "power group library(fakeram_256x128)/cell(fakeram_256x128)/internal_power() left"),
            ("leakage_power group added",
             lambda text: insert_before(text, r"\s*cell_leakage_power", "    leakage_power() {\n        value : 12.0;\n    }"),
             "power group library(fakeram_256x128)/cell(fakeram_256x128)/leakage_power() left"),
            ("spacing changed", lambda text: replace_once(text, "area : 1375.941;", "area :  1375.941;"),
             "is not a line of the kit's file"),
            ("blank line removed", lambda text: replace_once(text, "\n\n", "\n"), "kit lines are missing from the view"),
            ("comment removed", lambda text: replace_once(text, "    /* default attributes */\n", ""),
             "kit lines are missing from the view"),
            ("header missing", lambda text: text.split("\n", 1)[1], "generated-file comment"),
            ("file cut short", lambda text: "\n".join(text.split("\n")[:-12]), "file ends inside a group"),
            ("the kit's file itself", lambda text: kit_text, "power group"),
        ]
        for name, edit, text in edits:
            path = scratch / (name.replace(" ", "_").replace("'", "") + ".lib")
            try:
                path.write_text(edit(good))
            except EditMissed as error:
                sys.exit(f"sram_views_fault: the edit of case '{name}' did not apply: {error}")
            cases.append((name, path, kit, 1, text))
        cases.append(("kit file missing", scratch / "good" / "fakeram_256x128.lib", kit_folder / "fakeram_999x1.lib", 1,
                      "cannot be read"))

        failures = 0
        for name, view, kit_file, expected, text in cases:
            result = subprocess.run([sys.executable, str(SCRIPT), "--check", str(view), "--kit-file", str(kit_file)],
                                    capture_output=True, text=True, cwd=ROOT)
            output = result.stdout + result.stderr
            ok = (result.returncode == 0) == (expected == 0) and text in output
            failures += not ok
            first = output.strip().split("\n")[0] if output.strip() else "(no output)"
            print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, expected {expected}: {first}")
            if not ok:
                print(output)

    print(f"sram_views fault test: {len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
