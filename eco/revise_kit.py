import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

BANNED_CELLS = [
    "sg13g2_dfrbp_1",
    "sg13g2_dfrbpq_1",
    "sg13g2_sdfrbp_1",
    "sg13g2_sdfrbpq_1",
    "sg13g2_sdfbbp_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CAPACITANCE_FACTOR = 1.08
REVISED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# pattern kinds whose rows hold capacitance; RESOVER rows are two spacings,
# a column the resistance model does not read, and resistance
CAPACITANCE_KINDS = ["OVER", "UNDER", "DIAGUNDER", "OVERUNDER"]

REPOSITORY = Path(__file__).resolve().parent.parent


def stop_if_any(failures):
    for line in failures:
        print(f"revise_kit: FAIL {line}", file=sys.stderr)
    if failures:
        sys.exit(1)


def scaled(value, text_format):
    return text_format.format(float(value) * CAPACITANCE_FACTOR)


def digest(data):
    return hashlib.sha256(data).hexdigest()[:16]


# liberty

def outside_strings(line):
    return re.sub(r'"(?:[^"\\]|\\.)*"', '""', line)


def cell_group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        text = outside_strings(lines[index])
        depth += text.count("{") - text.count("}")
        if depth == 0:
            return index
    return None


def mark_dont_use(path, failures):
    lines = path.read_bytes().decode("latin-1").splitlines(keepends=True)
    headers = {}
    for index, line in enumerate(lines):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', line)
        if match:
            headers.setdefault(match[1], []).append(index)

    inserts = {}
    replaced = {}
    marked, already = [], []
    for cell in BANNED_CELLS:
        found = headers.get(cell, [])
        if not found:
            failures.append(f"{path}: has no cell {cell}")
            continue
        if len(found) > 1:
            failures.append(f"{path}: defines cell {cell} {len(found)} times")
            continue
        start = found[0]
        end = cell_group_end(lines, start)
        if end is None:
            failures.append(f"{path}: the group of cell {cell} has no end")
            continue

        # attributes of the cell itself, not of its pins or timing groups
        depth = 0
        setting = None
        for index in range(start, end + 1):
            text = outside_strings(lines[index])
            if depth == 1 and re.match(r"\s*dont_use\s*:", text):
                setting = index
            depth += text.count("{") - text.count("}")
        if setting is not None and re.match(r"\s*dont_use\s*:\s*true\s*;", lines[setting]):
            already.append(cell)
        elif setting is not None:
            replaced[setting] = re.sub(r"(dont_use\s*:\s*)\S+?\s*;", r"\1true;", lines[setting])
            marked.append(cell)
        else:
            indent = re.match(r"\s*", lines[start + 1])[0]
            newline = "\r\n" if lines[start].endswith("\r\n") else "\n"
            inserts[start] = f"{indent}dont_use : true;{newline}"
            marked.append(cell)

    revised = []
    for index, line in enumerate(lines):
        revised.append(replaced.get(index, line))
        if index in inserts:
            revised.append(inserts[index])
    return "".join(revised).encode("latin-1"), marked, already


# layer rc of the flow

def revise_set_rc(path, failures):
    text = path.read_text()
    counts = {}
    changes = []

    def layer_line(match):
        layer = match[2]
        if layer not in REVISED_LAYERS:
            return match[0]
        counts[layer] = counts.get(layer, 0) + 1
        value = scaled(match[4], "{:.8E}")
        changes.append(f"set_layer_rc {layer} capacitance {match[4]} -> {value}")
        return f"{match[1]}{match[3]}{value}{match[5]}"

    text = re.sub(r"(?m)^(\s*set_layer_rc\s+-layer\s+(\S+)\s)(.*?-capacitance\s+)(\S+)(.*)$", layer_line, text)
    for layer in REVISED_LAYERS:
        if counts.get(layer, 0) != 1:
            failures.append(f"{path}: set_layer_rc -layer {layer} with -capacitance found {counts.get(layer, 0)} times (expected once)")

    # The -signal and -clock averages blend layers that all scale alike, so
    # any blend of them scales by the same factor.
    def wire_line(match):
        kind = match[2]
        counts[kind] = counts.get(kind, 0) + 1
        value = scaled(match[4], "{:.8E}")
        changes.append(f"set_wire_rc {kind} capacitance {match[4]} -> {value}")
        return f"{match[1]}{match[3]}{value}{match[5]}"

    text = re.sub(r"(?m)^(\s*set_wire_rc\s+(-signal|-clock)\s)(.*?-capacitance\s+)(\S+)(.*)$", wire_line, text)
    for kind in ("-signal", "-clock"):
        if counts.get(kind, 0) != 1:
            failures.append(f"{path}: set_wire_rc {kind} with -capacitance found {counts.get(kind, 0)} times (expected once)")

    heading = (f"# written by eco/revise_kit.py from {path} for the rule revision:\n"
               f"# Metal2 to Metal5 capacitance times {CAPACITANCE_FACTOR}\n")
    return (heading + text).encode(), changes


# extraction rules

def routing_levels(tech_lef, failures):
    """{routing level: layer name}, counted from 1 as OpenRCX numbers its Metal patterns."""
    levels = {}
    name = None
    for line in tech_lef.read_text().splitlines():
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            name = start[1]
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            levels[len(levels) + 1] = name
        elif re.match(r"\s*END\s+", line) and name and line.split()[1:2] == [name]:
            name = None
    if not levels:
        failures.append(f"{tech_lef}: no routing layer found")
    return levels


def revise_rules(path, levels, failures):
    lines = path.read_text().splitlines(keepends=True)
    wanted = {level: name for level, name in levels.items() if name in REVISED_LAYERS}
    for name in REVISED_LAYERS:
        if name not in wanted.values():
            failures.append(f"{path}: {name} is not a routing layer of the technology LEF")

    count = re.search(r"(?m)^LayerCount\s+(\d+)", "".join(lines))
    if not count or int(count[1]) != len(levels):
        failures.append(f"{path}: LayerCount {count[1] if count else 'missing'} does not match the {len(levels)} routing layers of the technology LEF")

    sections = {level: set() for level in wanted}
    tables = {level: 0 for level in wanted}
    rows = {level: 0 for level in wanted}
    nonzero = {level: 0 for level in wanted}
    kind_rows = {level: {kind: 0 for kind in CAPACITANCE_KINDS} for level in wanted}

    revised = []
    pattern = None
    table = None
    expected = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        header = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$", line.strip())
        if table is None and header:
            level, kind, rest = int(header[1]), header[2], header[3].split()
            if not rest:
                pattern = None
                if level in sections:
                    sections[level].add(kind)
            elif kind == "OVER" and len(rest) == 3 and rest[1] == "UNDER":
                pattern = (level, "OVERUNDER")
            else:
                pattern = (level, kind)
            revised.append(line)
            continue

        if words[:2] == ["DIST", "count"]:
            if pattern is None:
                failures.append(f"{path}:{number}: a DIST table outside any Metal pattern")
            table = pattern
            expected = int(words[2])
            found = 0
            if table and table[0] in wanted and table[1] in CAPACITANCE_KINDS:
                tables[table[0]] += 1
            revised.append(line)
            continue

        if words[:2] == ["END", "DIST"]:
            if table is not None and found != expected:
                failures.append(f"{path}:{number}: table of Metal {table[0]} {table[1]} has {found} rows, its count says {expected}")
            table = None
            revised.append(line)
            continue

        if table is not None and words:
            found += 1
            level, kind = table
            if level in wanted and kind in CAPACITANCE_KINDS:
                if len(words) != 4:
                    failures.append(f"{path}:{number}: expected spacing, coupling, fringe and resistance, found {line.strip()!r}")
                    revised.append(line)
                    continue
                spacing, coupling, fringe, resistance = words
                rows[level] += 1
                kind_rows[level][kind] += 1
                if float(coupling) or float(fringe):
                    nonzero[level] += 1
                newline = "\r\n" if line.endswith("\r\n") else "\n"
                revised.append(f"{spacing} {scaled(coupling, '{:.9g}')} {scaled(fringe, '{:.9g}')} {resistance}{newline}")
                continue
        revised.append(line)

    summary = []
    for level, name in sorted(wanted.items()):
        missing = [kind for kind in CAPACITANCE_KINDS if kind not in sections[level]]
        if missing:
            failures.append(f"{path}: Metal {level} ({name}) has no {', '.join(missing)} section")
        empty = [kind for kind in ("OVER", "UNDER", "OVERUNDER") if kind in sections[level] and not kind_rows[level][kind]]
        if empty:
            failures.append(f"{path}: Metal {level} ({name}) has no capacitance rows under {', '.join(empty)}")
        summary.append(f"{name}, rules pattern Metal {level}: {tables[level]} tables, {rows[level]} rows scaled, "
                       f"{nonzero[level]} with non-zero capacitance ("
                       + ", ".join(f"{kind} {kind_rows[level][kind]}" for kind in CAPACITANCE_KINDS) + ")")
    return "".join(revised).encode(), summary


# output folder

def inside(path, folder):
    return Path(os.path.realpath(path)).is_relative_to(Path(os.path.realpath(folder)))


def check_output(output, sources, failures):
    build = REPOSITORY / "build"
    if inside(output, REPOSITORY) and not inside(output, build):
        failures.append(f"{output} is in the repository outside build/")
    for source in sources:
        if source and inside(output, source):
            failures.append(f"{output} lies inside the source {source}")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Build the kit of the rule revision from an installed one.")
    parser.add_argument("output", nargs="?", default=str(REPOSITORY / "build" / "eco_kit"))
    parser.add_argument("--platform-dir", default=f"{flow_home}/platforms/ihp-sg13g2",
                        help="holds setRC.tcl, rcx_patterns.rules and lef/sg13g2_tech.lef")
    parser.add_argument("--lib-dir", help="holds sg13g2_stdcell_CORNER.lib (default: PLATFORM_DIR/lib)")
    parser.add_argument("--rules", help="the flow's extraction rules (default: PLATFORM_DIR/rcx_patterns.rules)")
    parser.add_argument("--signoff-rules", default=f"{pdk_root}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules",
                        help="the rules that sign-off extracts with, which must equal the flow's")
    arguments = parser.parse_args()

    platform = Path(arguments.platform_dir)
    lib_dir = Path(arguments.lib_dir or platform / "lib")
    rules = Path(arguments.rules or platform / "rcx_patterns.rules")
    signoff_rules = Path(arguments.signoff_rules)
    set_rc = platform / "setRC.tcl"
    tech_lef = platform / "lef" / "sg13g2_tech.lef"
    libs = [lib_dir / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS]
    output = Path(arguments.output).absolute()

    failures = []
    for path in [set_rc, tech_lef, rules, signoff_rules, *libs]:
        if not path.is_file():
            failures.append(f"{path}: no such file")
    check_output(output, [platform, lib_dir, rules.parent, signoff_rules.parent, flow_home, pdk_root], failures)
    stop_if_any(failures)

    if rules.read_bytes() != signoff_rules.read_bytes():
        failures.append(f"{rules} and {signoff_rules} differ, so one revised file cannot stand for both")

    # everything is edited in memory first, so a failure writes nothing
    written = []
    for lib in libs:
        text, marked, already = mark_dont_use(lib, failures)
        change = f"{len(marked)} cells marked dont_use ({', '.join(marked) or 'none'})"
        if already:
            change += f"; already dont_use in the kit: {', '.join(already)}"
        written.append((Path("lib") / lib.name, text, lib, [change]))

    text, changes = revise_set_rc(set_rc, failures)
    written.append((Path("setRC.tcl"), text, set_rc, changes))

    levels = routing_levels(tech_lef, failures)
    # Sign-off spreads the rules to max and min RC only for a file of the
    # kit's name, so the revised copy keeps it.
    text, summary = revise_rules(rules, levels, failures)
    written.append((Path("IHP_rcx_patterns.rules"), text, rules.resolve(), summary))
    stop_if_any(failures)

    for name, data, _, _ in written:
        target = output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(data)

    manifest = [
        "kit of the rule revision, written by eco/revise_kit.py",
        f"banned cells: {' '.join(BANNED_CELLS)}",
        f"capacitance of {', '.join(REVISED_LAYERS)} times {CAPACITANCE_FACTOR}",
        "",
    ]
    for name, data, source, changes in written:
        manifest.append(f"file {name}")
        manifest.append(f"  source {source} (sha256 {digest(source.read_bytes())})")
        if name.name == "IHP_rcx_patterns.rules":
            manifest.append(f"  also stands for {signoff_rules}, the same bytes")
        manifest.append(f"  written sha256 {digest(data)}")
        manifest += [f"  {change}" for change in changes]
        manifest.append("")
    manifest.append("not copied: the SRAM Liberty files and the technology LEF are read from the kit as they are")
    (output / "manifest.txt").write_text("\n".join(manifest) + "\n")
    print("\n".join(manifest))
    print(f"revise_kit: wrote {len(written) + 1} files to {output}")


if __name__ == "__main__":
    main()
