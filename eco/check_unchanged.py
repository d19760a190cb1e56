#!/usr/bin/env python3
"""Check that the ECO group's top layout files are release 1.2's, byte for byte.

The top keeps release 1.2's netlist, placement and wires, so its DEF, netlist and SPEF must equal release
1.2's. Equal DEFs mean that no cell was added, moved or removed and no net was routed again.
"""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", help="RELEASE=ECO file pairs")
    arguments = parser.parse_args()
    failed = False
    for pair in arguments.pairs:
        release, eco = (pathlib.Path(part) for part in pair.split("=", 1))
        for path in (release, eco):
            if not path.is_file():
                sys.exit(f"unchanged: FAIL, {path} is missing")
        release_digest, eco_digest = digest(release), digest(eco)
        same = release_digest == eco_digest
        failed |= not same
        print(f"unchanged: {eco.name} {'equals' if same else 'differs from'} release 1.2's "
              f"({eco_digest[:16]} against {release_digest[:16]})")
    verdict = "FAIL, the top's netlist, placement or wires changed" if failed else \
        "PASS, the top's netlist, placement and wires are release 1.2's"
    print(f"unchanged: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
