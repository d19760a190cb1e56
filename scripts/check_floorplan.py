#!/usr/bin/env python3
"""Floorplan and scan targets of a placed block."""

import argparse
import json
import pathlib
import re
import sys

UTILIZATION_TOLERANCE = 0.01   # absolute, around the floorplan's target
CHAIN_SPREAD = 0.02            # longest chain over the shortest, less one
ALLOWED_MACRO_ORIENTATIONS = {"N", "FS"}
SCAN_FLOP = re.compile(r"SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV)")


def read_lef(paths):
    """Size and class of every macro."""
    macros = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def sections(text):
    """The statements of each DEF section, split at semicolons."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units) for x, y, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": re.search(r"\+ USE (\S+)", statement).group(1),
        }

    nets = {}
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    special_layers = set()
    for statement in parts.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {text}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan "
                                                 "and scan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan", required=True, help="targets written by the floorplan script")
    parser.add_argument("--config", required=True, help="the block's flow settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    targets = json.loads(pathlib.Path(arguments.floorplan).read_text())
    settings = read_config(arguments.config)
    macros = read_lef(arguments.lef)
    layout = read_def(arguments.layout)
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    check = Check()
    print(f"check_floorplan: {arguments.layout}: {len(components)} cells, {len(pins)} pins, {len(nets)} nets")

    # Outline
    check.expect([round(v, 3) for v in layout["die"]] == targets["die"],
                 f"die {layout['die']} is the planned {targets['die']}")
    core = targets["core"]
    row_box = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
               max(r[0] + r[2] * r[3] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + 0.27)
    check.expect(all(abs(a - b) < 0.06 for a, b in zip(row_box, core)),
                 f"rows fill the planned core {core}")

    # Utilization of cells, taps and macros over the core
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    check.expect(not unknown, f"every master has a LEF size (missing: {', '.join(unknown[:5])})")
    placed_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                      for c in components.values() if c["master"] in macros
                      and not re.match(r"(FILLER|DECAP)", c["master"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = placed_area / core_area
    target = targets["utilization"]
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% within {100 * target:.0f} +/- "
                 f"{100 * UTILIZATION_TOLERANCE:.0f}%")

    # Keep-outs: no cell in the margin between core and die
    outside = [name for name, c in components.items() if c["x"] is not None and (
        c["x"] < core[0] - 1e-3 or c["y"] < core[1] - 1e-3
        or c["x"] + macros.get(c["master"], {"size": (0, 0)})["size"][0] > core[2] + 1e-3
        or c["y"] + macros.get(c["master"], {"size": (0, 0)})["size"][1] > core[3] + 1e-3)]
    check.expect(not outside, f"no cell in the core margin ({len(outside)} found, such as {outside[:3]})")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, f"every cell is placed ({len(unplaced)} unplaced)")

    # Pin sides and groups
    die = layout["die"]
    signal_pins = {name: p for name, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    grouped = set()
    for edge, groups in targets["edges"].items():
        for group in groups:
            patterns = [re.compile(p.replace("*", ".*").replace("[", r"\[")) for p in group["patterns"]]
            members = [n for n in signal_pins if any(p.fullmatch(re.sub(r"\[\d+\]$", "", n)) or p.fullmatch(n)
                                                     for p in patterns)]
            grouped.update(members)
            check.expect(len(members) == group["pins"],
                         f"{group['group']} holds {len(members)} pins, planned {group['pins']}")
            y_edge = die[3] if edge == "top" else die[1]
            wrong = [n for n in members if signal_pins[n]["y"] is None
                     or abs(signal_pins[n]["y"] - y_edge) > 0.2
                     or not group["from"] - 1e-3 <= signal_pins[n]["x"] <= group["to"] + 1e-3
                     or signal_pins[n]["layer"] != targets["pin_layer"]]
            check.expect(not wrong, f"{group['group']} pins on the {edge} edge within "
                                    f"{group['from']:.2f} to {group['to']:.2f} um on {targets['pin_layer']} "
                                    f"({len(wrong)} off, such as {wrong[:3]})")
    loose = sorted(set(signal_pins) - grouped)
    check.expect(not loose, f"every signal pin belongs to a group ({loose[:5]})")
    south = targets["edges"]["bottom"]
    request = next(g for g in south if g["group"] == "request")
    check.expect(request["to"] >= max(g["to"] for g in south),
                 "request and grant pins sit at the east end of the inner edge")
    corner = targets["corner_keepout"]
    crowded = [n for n, p in signal_pins.items() if p["x"] is not None
               and (p["x"] < die[0] + corner or p["x"] > die[2] - corner)]
    check.expect(not crowded, f"no pin within {corner} um of a corner ({crowded[:3]})")

    # Macro orientation
    placed_macros = {n: c for n, c in components.items() if macros.get(c["master"], {}).get("class") == "BLOCK"}
    turned = [n for n, c in placed_macros.items() if c["orient"] not in ALLOWED_MACRO_ORIENTATIONS]
    check.expect(not turned, f"{len(placed_macros)} macros, all in {sorted(ALLOWED_MACRO_ORIENTATIONS)}")

    # Routing layers
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M6", "signals route up to M6")
    check.expect(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "signals route from M1 or M2")
    supply_layers = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
    check.expect(supply_layers == {"M6"}, f"supply pins on M6 ({sorted(supply_layers)})")
    check.expect(layout["special_layers"] and max(int(l[1:]) for l in layout["special_layers"]) <= 6,
                 f"grid on M6 and below ({sorted(layout['special_layers'])})")

    # Scan chains: trace each from scan_in through SI pins to scan_out
    loads = {}
    drivers = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("QN", "Y", "Q"):
                drivers[name] = (instance, pin)
            else:
                loads.setdefault(name, []).append((instance, pin, master))
    net_of = {}
    for name, connections in nets.items():
        for connection in connections:
            net_of[connection] = name
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}

    def reach(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            for instance, pin, master in loads.get(current, []):
                if pin == "SI" and instance in scan_flops:
                    found.append((instance, pin))
                elif PASS_THROUGH.match(master):
                    output = net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    def functional_successor(flop):
        """The flop whose D pin alone the flop's output reaches through buffers and inverters."""
        net = net_of.get((flop, "QN"))
        while net:
            sinks = [(i, p, m) for i, p, m in loads.get(net, []) if p != "SI"]
            ports = [c for c in nets.get(net, []) if c[0] == "PIN"]
            if len(sinks) != 1 or ports:
                return None
            instance, pin, master = sinks[0]
            if instance in scan_flops and pin == "D":
                return instance
            if not PASS_THROUGH.match(master):
                return None
            net = net_of.get((instance, "Y"))
        return None

    members = {}
    lengths = []
    for chain in range(arguments.chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        current = start
        end = None
        while current is not None:
            targets_reached = reach(current)
            if len(targets_reached) != 1:
                check.expect(False, f"chain {chain} forks or stops after {len(order)} flops "
                                    f"({targets_reached[:3]})")
                break
            instance, pin = targets_reached[0]
            if instance == "PIN":
                end = pin
                break
            if instance in members or instance in order:
                check.expect(False, f"chain {chain} meets {instance} again")
                break
            order.append(instance)
            current = net_of.get((instance, "QN"))
        for flop in order:
            members[flop] = chain
        lengths.append(len(order))
        check.expect(end == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] through "
                                                  f"{len(order)} flops to {end}")
        if order:
            check.expect(functional_successor(order[-1]) is None,
                         f"chain {chain} does not end on a synchronizer's first stage ({order[-1]})")
    missing = sorted(scan_flops - set(members))
    check.expect(not missing, f"every scan flop is on a chain ({len(missing)} left out, such as {missing[:3]})")
    plain = sorted(n for n, c in components.items() if re.match(r"DFF", c["master"]))
    check.expect(not plain, f"no flop without scan ({plain[:3]})")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check.expect(spread <= CHAIN_SPREAD, f"chains of {min(lengths)} to {max(lengths)} flops "
                                             f"within {100 * CHAIN_SPREAD:.0f}%")

    # Scan enable reaches every scan flop
    enable_net = net_of.get(("PIN", "scan_en"))
    reached, pending, seen = set(), [enable_net], set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin, master in loads.get(current, []):
            if pin == "SE":
                reached.add(instance)
            elif PASS_THROUGH.match(master):
                pending.append(net_of.get((instance, "Y")))
    check.expect(scan_flops <= reached, f"scan_en reaches {len(reached & scan_flops)} of {len(scan_flops)} "
                                        f"scan flops")

    if check.failures:
        print(f"check_floorplan: FAILED, {len(check.failures)} targets missed")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
