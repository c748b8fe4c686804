#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_record.py : record of a release build, and comparison with it
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/release_record.py record --build DIR --out FILE [--run LABEL]
# $PYTHON_EXE scripts/release_record.py compare --build DIR --record FILE

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

LEVELS       = ("element_partition", "mistassini_dbf")
CORNERS      = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
INPUT_PATHS  = ("rtl", "flow", "tech", "constraints", "designs", "design.json")
HANDOFF_GDS  = "mistassini_dbf/8_filled.gds"
REPOSITORY   = Path(__file__).resolve().parent.parent
KINDS        = ("file", "spef", "gds", "input")
LAYER_ENTRY  = re.compile(r"^\d+/\d+$")
DIGEST       = re.compile(r"^[0-9a-f]{64}$")


class RecordError(Exception):
    pass


# ============================================================================
# Recorded files
# ============================================================================

def level_files(level):
    plain = [f"{level}/1_synth.v", f"{level}/8_final.v", f"{level}/8_final_physical.v",
             f"{level}/8_final_func.sdc", f"{level}/8_final_shift.sdc", f"{level}/views/{level}.lef"]
    plain += [f"{level}/views/{level}_{corner}.lib" for corner in CORNERS]
    # OpenROAD writes no date or time into the DEF (nor into the Verilog, SDC,
    # LEF or Liberty files), so the DEF is hashed whole.
    plain.append(f"{level}/8_final.def")
    files = [("file", path) for path in plain]
    files += [("spef", f"{level}/spef/{corner}.spef") for corner in CORNERS]
    files.append(("gds", f"{level}/8_final.gds"))
    return files


# ============================================================================
# Digests
# ============================================================================

def file_digest(path):
    digest = hashlib.sha256()
    size = 0
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
            size += len(block)
    return size, digest.hexdigest()


def spef_digest(path):
    # The *DATE line of the header is the only date or time stamp in a SPEF,
    # so that line alone is left out. The header ends at the first blank line.
    digest = hashlib.sha256()
    size = 0
    header = True
    with open(path, "rb") as stream:
        for line in stream:
            if header:
                if not line.strip():
                    header = False
                elif line.startswith(b"*DATE"):
                    continue
            digest.update(line)
            size += len(line)
    return size, digest.hexdigest()


def properties_text(properties):
    return " {" + ", ".join(f"{key!r}={value!r}" for key, value in
                            sorted(properties.items(), key=lambda item: repr(item[0]))) + "}"


def shape_text(shape):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_text():
        text = f"text {shape.text} f={shape.text.font}"
    elif shape.is_edge():
        text = f"edge {shape.edge}"
    elif shape.is_point():
        text = f"point {shape.point}"
    else:
        raise RecordError(f"unexpected shape {shape}")
    if shape.prop_id:
        text += properties_text(shape.properties())
    return text


def placements(instance):
    # Arrays are expanded into their members, so that an AREF and the same
    # placements written as SREFs give one digest.
    trans = instance.cplx_trans
    props = properties_text(instance.properties()) if instance.prop_id else ""
    if not instance.is_regular_array():
        return [f"{trans}{props}"]
    members = []
    for column in range(instance.na):
        for row in range(instance.nb):
            displacement = trans.disp + instance.a * column + instance.b * row
            member = db.ICplxTrans(trans.mag, trans.angle, trans.is_mirror(), displacement)
            members.append(f"{member}{props}")
    return members


def gds_digest(path):
    """{entry: (count, sha256)} for every layer/datatype, plus "structure"."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        reason = re.sub(r",? in file: .*", "", str(error).splitlines()[0])
        raise RecordError(f"{path}: unreadable GDS ({reason})")

    # Shapes by layer
    layers = {index: f"{info.layer}/{info.datatype}" for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    if len(set(layers.values())) != len(layers):
        raise RecordError(f"{path}: a layer/datatype is read twice")
    texts = {entry: [] for entry in layers.values()}
    for cell in layout.each_cell():
        for index, entry in layers.items():
            lines = texts[entry]
            for shape in cell.shapes(index).each():
                lines.append(f"{cell.name}\t{shape_text(shape)}")

    # Cell structure
    structure = [f"dbu {layout.dbu:.9g}"]
    count = 0
    for cell in layout.each_cell():
        structure.append(f"cell {cell.name}")
        for instance in cell.each_inst():
            for placement in placements(instance):
                structure.append(f"inst {cell.name}\t{instance.cell.name}\t{placement}")
                count += 1

    digests = {}
    for entry, lines in texts.items():
        if lines:
            digests[entry] = (len(lines), text_digest(lines))
    if not digests:
        raise RecordError(f"{path}: GDS holds no shapes")
    digests["structure"] = (count, text_digest(structure))
    return digests


def text_digest(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# ============================================================================
# Inputs
# ============================================================================

def input_files(repository):
    # A checkout lists its committed files. A plain copy of the sources (no
    # git tree of its own) is listed from the disk.
    top = subprocess.run(["git", "-C", str(repository), "rev-parse", "--show-toplevel"],
                         capture_output=True, text=True)
    if top.returncode == 0 and Path(top.stdout.strip()).resolve() == repository.resolve():
        listing = subprocess.run(["git", "-C", str(repository), "ls-files", "-z", "--", *INPUT_PATHS],
                                 capture_output=True, text=True, check=True)
        return sorted(name for name in listing.stdout.split("\0") if name), True
    names = []
    for name in INPUT_PATHS:
        if (repository / name).is_file():
            names.append(name)
        for folder, _, files in os.walk(repository / name):
            names += [os.path.relpath(os.path.join(folder, file), repository) for file in files]
    return sorted(names), False


# ============================================================================
# Record
# ============================================================================

def measure(build, kind, path):
    full = build / path
    if not full.is_file():
        raise RecordError(f"{full}: missing")
    if kind == "gds":
        return [("gds", path, entry, count, digest) for entry, (count, digest) in
                sorted(gds_digest(full).items(), key=lambda item: layer_order(item[0]))]
    size, digest = spef_digest(full) if kind == "spef" else file_digest(full)
    return [(kind, path, "-", size, digest)]


def layer_order(entry):
    if entry == "structure":
        return (-1, -1)
    layer, datatype = entry.split("/")
    return (int(layer), int(datatype))


def record(arguments):
    build = Path(arguments.build)
    repository = Path(arguments.repo).resolve()
    levels = arguments.level or LEVELS

    items = []
    for level in levels:
        for kind, path in level_files(level):
            items += measure(build, kind, path)
    if "mistassini_dbf" in levels and (build / HANDOFF_GDS).is_file():
        items += measure(build, "gds", HANDOFF_GDS)

    names, committed = input_files(repository)
    if committed:
        status = subprocess.run(["git", "-C", str(repository), "status", "--porcelain", "--untracked-files=no",
                                 "--", *INPUT_PATHS],
                                capture_output=True, text=True, check=True)
        if status.stdout.strip():
            raise RecordError("uncommitted changes under the input paths:\n" + status.stdout.rstrip())
    if not names:
        raise RecordError(f"{repository}: no input files under {', '.join(INPUT_PATHS)}")
    for name in names:
        size, digest = file_digest(repository / name)
        items.append(("input", name, "-", size, digest))

    for item in items:
        if any(not field or re.search(r"\s", str(field)) for field in item):
            raise RecordError(f"{item[1]}: a name with white space cannot be recorded")

    out = Path(arguments.out)
    shown = os.path.relpath(out.resolve(), REPOSITORY) if out.resolve().is_relative_to(REPOSITORY) else str(out)
    label = arguments.run or str(build)
    header = [
        "# " + "-" * 76,
        f"# {out.name} : build files and layout digests of a release",
        "# " + "-" * 76,
        "",
        "# Generated by scripts/release_record.py, do not edit.",
        f"# Build: {label}",
        "",
        "# A build folder is compared with this record by the command below, which",
        "# exits 0 only if every item is the same.",
        f"#   $PYTHON_EXE scripts/release_record.py compare --build build --record {shown}",
        "",
        "# Count is bytes for a file (a SPEF without its *DATE line), shapes for a",
        "# GDS layer/datatype and cell placements for a GDS's structure.",
        "",
    ]
    widths = [max(len(str(item[column])) for item in items) for column in range(4)]
    lines = [f"{kind:<{widths[0]}}  {path:<{widths[1]}}  {entry:<{widths[2]}}  {count:>{widths[3]}}  {digest}"
             for kind, path, entry, count, digest in items]
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")

    build_items = sum(1 for item in items if item[0] != "input")
    print(f"release_record: {build_items} build items and {len(items) - build_items} inputs written to {out}")
    return 0


# ============================================================================
# Compare
# ============================================================================

def read_record(path):
    items = []
    label = None
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("# Build:"):
                label = text.split(":", 1)[1].strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            problem = None
            if len(fields) != 5:
                problem = "not five fields"
            elif fields[0] not in KINDS:
                problem = f"unknown kind {fields[0]}"
            elif not fields[3].isdigit():
                problem = f"count {fields[3]} is not a number"
            elif not DIGEST.match(fields[4]):
                problem = "not a SHA-256 digest"
            elif fields[0] == "gds" and not (fields[2] == "structure" or LAYER_ENTRY.match(fields[2])):
                problem = f"GDS entry {fields[2]} is neither a layer/datatype nor structure"
            elif fields[0] != "gds" and fields[2] != "-":
                problem = f"entry {fields[2]} on a {fields[0]} line"
            elif fields[0] != "input" and fields[1].split("/")[0] not in LEVELS:
                problem = f"{fields[1]} is in no level"
            elif (fields[1], fields[2]) in seen:
                problem = "recorded twice"
            if problem:
                raise RecordError(f"{path} line {number}: {problem}: {text}")
            seen.add((fields[1], fields[2]))
            items.append((fields[0], fields[1], fields[2], int(fields[3]), fields[4]))

    # A record cut short must not pass, so every file of a recorded level and
    # the structure of every recorded GDS are required.
    recorded = {(kind, path) for kind, path, _, _, _ in items}
    levels = {path.split("/")[0] for kind, path, _, _, _ in items if kind != "input"}
    if not levels:
        raise RecordError(f"{path}: no build items")
    for level in sorted(levels):
        for kind, name in level_files(level):
            if (kind, name) not in recorded:
                raise RecordError(f"{path}: no {kind} line for {name}")
    for kind, name in recorded:
        if kind == "gds" and (name, "structure") not in seen:
            raise RecordError(f"{path}: no structure line for {name}")
    if not any(kind == "input" for kind, _, _, _, _ in items):
        raise RecordError(f"{path}: no input lines")
    return label, items


def change(count, recorded, unit):
    if count == recorded:
        return f"{count} {unit}, other content"
    return f"{count} {unit}, recorded {recorded}"


def compare(arguments):
    build = Path(arguments.build)
    repository = Path(arguments.repo).resolve()
    label, items = read_record(arguments.record)
    print(f"release_record: {build} against {arguments.record} ({label or 'no build label'})")

    tally = {"same": 0, "DIFFERENT": 0, "MISSING": 0}

    def report(status, path, entry, detail, count=1):
        tally[status] += count
        print(f"{status:<10} {path:<46} {entry:<10} {detail}")

    # Build files
    files = {}
    for item in items:
        if item[0] != "input":
            files.setdefault((item[0], item[1]), []).append(item)
    for (kind, path), entries in files.items():
        full = build / path
        if not full.is_file():
            report("MISSING", path, "-", f"{len(entries)} recorded item(s)", len(entries))
            continue
        if kind == "gds":
            try:
                found = gds_digest(full)
            except RecordError as error:
                report("DIFFERENT", path, "-", str(error), len(entries))
                continue
            for _, _, entry, count, digest in entries:
                unit = "placements" if entry == "structure" else "shapes"
                if entry not in found:
                    report("DIFFERENT", path, entry, f"not in the GDS (recorded {count} {unit})")
                elif found[entry] == (count, digest):
                    report("same", path, entry, f"{count} {unit}")
                else:
                    report("DIFFERENT", path, entry, change(found[entry][0], count, unit))
            recorded = {entry for _, _, entry, _, _ in entries}
            for entry in sorted(set(found) - recorded, key=layer_order):
                report("DIFFERENT", path, entry, f"not in the record ({found[entry][0]} shapes)")
            continue
        size, digest = spef_digest(full) if kind == "spef" else file_digest(full)
        _, _, _, count, recorded_digest = entries[0]
        if (size, digest) == (count, recorded_digest):
            report("same", path, "-", f"{size} bytes")
        else:
            report("DIFFERENT", path, "-", change(size, count, "bytes"))

    # Inputs
    names, _ = input_files(repository)
    recorded_inputs = set()
    for _, name, _, count, digest in (item for item in items if item[0] == "input"):
        recorded_inputs.add(name)
        full = repository / name
        if not full.is_file():
            report("MISSING", name, "input", "not in the repository")
            continue
        size, found = file_digest(full)
        if (size, found) == (count, digest):
            report("same", name, "input", f"{size} bytes")
        else:
            report("DIFFERENT", name, "input", change(size, count, "bytes"))
    added = [name for name in names if name not in recorded_inputs]
    for name in added:
        print(f"{'added':<10} {name:<46} {'input':<10} not in the record")

    passed = tally["DIFFERENT"] == 0 and tally["MISSING"] == 0
    print(f"release_record: {len(items)} items, {tally['same']} same, {tally['DIFFERENT']} DIFFERENT,"
          f" {tally['MISSING']} MISSING, {len(added)} inputs added: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("record")
    writer.add_argument("--build", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--run", help="build label for the header")
    writer.add_argument("--level", action="append", choices=LEVELS, help="record this level alone")
    writer.add_argument("--repo", default=str(REPOSITORY), help="source tree of the inputs")

    checker = commands.add_parser("compare")
    checker.add_argument("--build", required=True)
    checker.add_argument("--record", required=True)
    checker.add_argument("--repo", default=str(REPOSITORY), help="source tree of the inputs")

    arguments = parser.parse_args()
    try:
        return record(arguments) if arguments.command == "record" else compare(arguments)
    except (RecordError, OSError, subprocess.CalledProcessError) as error:
        print(f"release_record: error: {error}", file=sys.stderr)
        print("release_record: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
