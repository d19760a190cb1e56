#!/usr/bin/env python3
"""Design descriptions of the ECO: release 1.2's, with every RTL, bench, model and data path pointed at the
patched copy of the sources. Writes OUT/NAME.json for each description given; the files are generated."""

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/cases/")


def moved(path, source):
    if isinstance(path, str) and path.startswith(COPIED):
        target = source / path
        if not target.is_file():
            sys.exit(f"eco_design: {target} is missing from the patched copy")
        return str(target)
    return path


def rewrite(node, source):
    if isinstance(node, dict):
        return {key: rewrite(value, source) for key, value in node.items()}
    if isinstance(node, list):
        return [rewrite(value, source) for value in node]
    return moved(node, source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=pathlib.Path, required=True, help="the patched copy")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("designs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for design in arguments.designs:
        data = rewrite(json.loads(design.read_text()), arguments.source)
        (arguments.out / design.name).write_text(json.dumps(data, indent=2) + "\n")
        print(f"eco_design: wrote {arguments.out / design.name}")


if __name__ == "__main__":
    main()
