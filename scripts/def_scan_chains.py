#!/usr/bin/env python3
# DEF scan chains from a chain definition

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"scan chains: FAIL: {message}", flush=True)
    sys.exit(1)


def read_definition(path):
    """Chains of a definition file as name, ports, clock and registers, in the file's order."""
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("design", "end"):
            continue
        if words[0] == "chain" and len(words) == 12:
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"name": words[1], "in": fields.get("scan_in"), "out": fields.get("scan_out"),
                           "clock": fields.get("clock"), "length": int(fields.get("length", -1)),
                           "registers": []})
        elif chains and len(words) == 3 and words[0].isdigit():
            chains[-1]["registers"].append(words[2])
        else:
            fail(f"{path}:{number}: unreadable line '{line}'")
    for chain in chains:
        if None in (chain["in"], chain["out"], chain["clock"]) or chain["length"] != len(chain["registers"]):
            fail(f"{path}: chain {chain['name']} has no ports, no clock or a wrong length")
    if not chains:
        fail(f"no chains in {path}")
    return chains


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def layout_chains(definition):
    """Chains of a definition whose registers lie in the level's own layout."""
    # A chain through a hardened block stands in that block's own DEF.
    chains = [chain for chain in read_definition(definition)
              if not any("/" in register for register in chain["registers"])]
    if not chains:
        fail(f"no chain of {definition} lies in the level's own layout")
    return chains


def command_write(arguments):
    # Read the layout's components and pins
    text = pathlib.Path(arguments.def_path).read_text()
    if re.search(r"^SCANCHAINS\b", text, re.M):
        fail(f"{arguments.def_path} already has a SCANCHAINS section")
    end = re.search(r"^END DESIGN\b", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (end and components and pins):
        fail(f"no COMPONENTS, PINS or END DESIGN in {arguments.def_path}")
    placed = set(re.findall(r"^\s*- (\S+) ", components.group(1), re.M))
    ports = set(re.findall(r"^\s*- (\S+) ", pins.group(1), re.M))

    # Write each chain from its scan input to its scan output
    chains = layout_chains(arguments.definition)
    lines = [f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if port not in ports:
                fail(f"no pin {port} in {arguments.def_path}")
        missing = [register for register in chain["registers"] if def_name(register) not in placed]
        if missing:
            fail(f"{len(missing)} registers of chain {chain['name']} are not in the layout, such as {missing[0]}")

        # Name the partition after the scan clock, because OpenROAD's DEF reader stops on a chain
        # without a partition. Chains of one partition can trade registers.
        lines.append(f"- chain{chain['name']}")
        lines.append(f"  + PARTITION {chain['clock']}")
        lines.append(f"  + START PIN {chain['in']}")
        lines.append("  + ORDERED")
        lines.extend(f"    {def_name(register)} ( IN SI ) ( OUT QN )" for register in chain["registers"])
        lines.append(f"  + STOP PIN {chain['out']} ;")
    lines.append("END SCANCHAINS")

    # Write the layout with the section before its end
    pathlib.Path(arguments.out).write_text(text[:end.start()] + "\n".join(lines) + "\n\n" + text[end.start():])
    registers = sum(len(chain["registers"]) for chain in chains)
    print(f"scan chains: {len(chains)} chains with {registers} registers written to {arguments.out}", flush=True)


def command_compare(arguments):
    # Read the chains as the DEF reader listed them
    listed = {}
    current = None
    for line in pathlib.Path(arguments.listing).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "chain":
            current = listed.setdefault(words[1], [])
        elif len(words) == 1 and current is not None:
            current.append(words[0])
        else:
            fail(f"unparsed line in {arguments.listing}: {line}")

    # Hold them to the definition
    problems = []
    chains = layout_chains(arguments.definition)
    for chain in chains:
        name = f"chain{chain['name']}"
        registers = [def_name(register) for register in chain["registers"]]
        if name not in listed:
            problems.append(f"{name} is not in the DEF")
        elif listed[name] != registers:
            position = next((index for index, (one, other) in enumerate(zip(listed[name], registers), 1)
                             if one != other), min(len(listed[name]), len(registers)) + 1)
            problems.append(f"{name} differs from the definition at register {position} "
                            f"({len(listed[name])} registers in the DEF, {len(registers)} defined)")
    extra = set(listed) - {f"chain{chain['name']}" for chain in chains}
    problems.extend(f"{name} is in the DEF but not defined" for name in sorted(extra))
    for problem in problems:
        print(f"scan chains: MISMATCH {problem}", flush=True)
    if problems:
        fail(f"the DEF's chains differ from {arguments.definition}")
    print(f"scan chains: {len(chains)} chains of the DEF match {arguments.definition}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--definition", required=True)
    write.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--listing", required=True, help="chains as the DEF reader listed them")
    compare.add_argument("--definition", required=True)
    arguments = parser.parse_args()
    {"write": command_write, "compare": command_compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
