#!/usr/bin/env python3
# Hand-off files, their checks and manifest

import argparse
import gzip
import hashlib
import pathlib
import re
import shutil
import statistics
import subprocess
import sys

PROVENANCE = ".provenance"
CONDITIONS = ("nom_process", "nom_temperature", "nom_voltage")
CORNER_ORDER = ("ss", "tt", "ff")


def fail(message):
    print(f"handoff: FAIL: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# Copies with their origin

def command_put(arguments):
    folder = pathlib.Path(arguments.to)
    folder.mkdir(parents=True, exist_ok=True)
    record = pathlib.Path(arguments.root) / PROVENANCE
    lines = []
    for item in arguments.files:
        source, _, name = item.partition("=")
        source = pathlib.Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            fail(f"{source} is missing or empty")
        target = folder / (name or source.name)
        shutil.copyfile(source, target)
        relative = target.relative_to(arguments.root)
        lines.append(f"{relative}\t{arguments.made_by}\t{source}")
        print(f"handoff: {relative} from {source}", flush=True)
    with open(record, "a") as stream:
        stream.write("".join(f"{line}\n" for line in lines))


# Liberty views

def library_conditions(text, path):
    """Nominal conditions of a Liberty file, and those of its operating conditions if it has any."""
    found = {}
    for name in CONDITIONS:
        match = re.search(rf"^\s*{name}\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
        if match is None:
            fail(f"no {name} in {path}")
        found[name] = float(match.group(1))
    operating = re.search(r"operating_conditions\s*\(\s*\"?\w+\"?\s*\)\s*\{(.*?)\}", text, re.S)
    if operating:
        for name in ("process", "temperature", "voltage"):
            match = re.search(rf"^\s*{name}\s*:\s*([-\d.eE+]+)\s*;", operating.group(1), re.M)
            if match is None:
                fail(f"no {name} in the operating conditions of {path}")
            found[name] = float(match.group(1))
    return found


def delay_median(text, path):
    values = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\(\w*\)\s*\{\s*values\s*\((.*?)\)\s*;", text, re.S):
        values.extend(float(value) for value in re.findall(r"[-\d.eE+]+", table.replace('"', " ")))
    if not values:
        fail(f"no delay tables in {path}")
    return statistics.median(values)


def command_liberty(arguments):
    views = dict(item.split("=", 1) for item in arguments.view)
    kits = dict(item.split("=", 1) for item in arguments.kit)
    if set(views) != set(CORNER_ORDER) or set(kits) != set(CORNER_ORDER):
        fail(f"give a view and a kit library for each of {', '.join(CORNER_ORDER)}")

    # Each view states its own corner's conditions
    status = 0
    medians = {}
    for corner in CORNER_ORDER:
        text = read_text(views[corner])
        view = library_conditions(text, views[corner])
        kit = library_conditions(read_text(kits[corner]), kits[corner])
        stated = ", ".join(f"{name} {view[name]:g}" for name in CONDITIONS)
        wrong = [name for name in view if abs(view[name] - kit.get(name, kit.get(f"nom_{name}"))) > 1e-6]
        if re.search(rf"^library\s*\(\s*\"?\w+_{corner}\"?\s*\)", text, re.M) is None:
            wrong.append("library name")
        medians[corner] = delay_median(text, views[corner])
        verdict = "FAIL" if wrong else "PASS"
        print(f"handoff: {views[corner]} ({corner}): {stated}, median delay {medians[corner]:.2f} ps: {verdict}"
              + (f" ({', '.join(wrong)} against the kit's {corner} library)" if wrong else ""), flush=True)
        status |= bool(wrong)

    # Delays fall from the slow corner to the fast one
    if not medians["ss"] > medians["tt"] > medians["ff"]:
        print("handoff: FAIL: the median delays do not fall from SS through TT to FF, so a view may hold another "
              "corner's arcs", flush=True)
        status = 1
    return status


# Manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def command_manifest(arguments):
    root = pathlib.Path(arguments.root)
    origin = {}
    for line in read_text(root / PROVENANCE).splitlines():
        relative, made_by, source = line.split("\t")
        origin[relative] = (made_by, source)
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0:
        fail(f"git describe failed: {commit.stderr.strip()}")
    commit = commit.stdout.strip()

    # Every file needs its origin, and every origin its file
    files = sorted(str(path.relative_to(root)) for path in root.rglob("*")
                   if path.is_file() and path.name not in (PROVENANCE, arguments.name))
    unknown = [name for name in files if name not in origin]
    missing = [name for name in origin if name not in files]
    if unknown or missing:
        fail(f"{len(unknown)} files without an origin ({', '.join(unknown[:3])}) and "
             f"{len(missing)} recorded files missing ({', '.join(missing[:3])})")

    lines = [f"# Neston-SPP hand-off, commit {commit}",
             "# file\tbytes\tsha256\tcommit\tmade by\tcopied from"]
    for name in files:
        made_by, source = origin[name]
        lines.append(f"{name}\t{(root / name).stat().st_size}\t{sha256(root / name)}\t{commit}\t{made_by}\t{source}")
    (root / arguments.name).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files listed in {root / arguments.name} at commit {commit}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    put = commands.add_parser("put")
    put.add_argument("--root", required=True)
    put.add_argument("--to", required=True)
    put.add_argument("--made-by", required=True)
    put.add_argument("files", nargs="+", help="SOURCE or SOURCE=NAME")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--view", nargs=3, required=True, help="CORNER=FILE for ss, tt and ff")
    liberty.add_argument("--kit", nargs=3, required=True, help="CORNER=FILE, a kit library of each corner")

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--name", default="MANIFEST.txt")

    arguments = parser.parse_args()
    handlers = {"put": command_put, "liberty": command_liberty, "manifest": command_manifest}
    sys.exit(handlers[arguments.command](arguments) or 0)


if __name__ == "__main__":
    main()
