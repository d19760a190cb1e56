"""LEF and DEF readers for the layout checks."""

import collections
import hashlib
import pathlib
import re

PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP")
ORIENTATIONS = {"N", "S", "FN", "FS"}


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Class, size, pin centres and pin directions of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        in_port = False
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}, "directions": {}}
                macros[words[1]] = macro
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                macro["directions"][pin] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "RECT" and pin not in macro["pins"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END":
                if in_port:
                    in_port = False
                elif pin and words[1:] == [pin]:
                    pin = None
                elif site and words[1:] == [site]:
                    site = None
                elif macro is not None and len(words) == 2 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros, sites


def statements(stream, end):
    """DEF statements of one section, each joined over its lines, up to the section's END."""
    text = []
    for line in stream:
        if line.startswith(f"END {end}"):
            if "".join(text).strip():
                raise LayoutError(f"unfinished statement at the end of {end}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise LayoutError(f"no END {end}")


def read_def(path, nets=True):
    """Units, outline, rows, tracks, components, pins and, if asked, the connections of every net."""
    layout = {"units": None, "die": None, "rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {}}
    sections = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (values[0], values[1], values[2], values[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0
                layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "TRACKS":
                # Several grids can share a layer, and one grid can serve several layers
                found = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+?) ;",
                                 line.strip())
                if found is None:
                    raise LayoutError(f"unparsed line in {path}: {line.strip()}")
                for layer in found.group(5).split():
                    layout["tracks"].setdefault((layer, found.group(1)), []).append(
                        (float(found.group(2)), int(found.group(3)), float(found.group(4))))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for text in statements(stream, "COMPONENTS"):
                    parts = text.split()
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    source = re.search(r"\+ SOURCE (\w+)", text)
                    layout["components"][parts[1]] = {
                        "master": parts[2], "source": source.group(1) if source else "",
                        "x": float(place.group(2)) if place else None, "y": float(place.group(3)) if place else None,
                        "orient": place.group(4) if place else None}
            elif words[0] == "PINS":
                sections.add("PINS")
                for text in statements(stream, "PINS"):
                    parts = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                    net = re.search(r"\+ NET (\S+)", text)
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    layout["pins"][parts[1]] = {
                        "net": net.group(1) if net else parts[1],
                        "direction": direction.group(1) if direction else None,
                        "x": float(place.group(1)) if place else None, "y": float(place.group(2)) if place else None}
            elif words[0] == "NETS" and nets:
                sections.add("NETS")
                for text in statements(stream, "NETS"):
                    name = text.split()[1]
                    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                    layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"no units or die area in {path}")
    missing = {"COMPONENTS", "PINS"} - sections
    if nets:
        missing |= {"NETS"} - sections
    if missing:
        raise LayoutError(f"no {', '.join(sorted(missing))} section in {path}")
    return layout


def described(path):
    """A DEF's path, with the database that it was written from when a file beside it names one."""
    source = pathlib.Path(path).with_suffix(".source")
    return f"{path} (from {source.read_text().strip()})" if source.is_file() else str(path)


def cell_area(macros, master):
    if master not in macros or macros[master]["size"] is None:
        raise LayoutError(f"no LEF size for {master}")
    width, height = macros[master]["size"]
    return width * height


def is_physical(macros, master):
    """Fill, decap, tap and end cells, which hold no logic."""
    if master not in macros:
        raise LayoutError(f"no LEF macro {master}")
    return macros[master]["class"] in PHYSICAL_ONLY


def placed_pin(component, macros, pin, units):
    """A macro pin's centre in microns, for an unrotated placement."""
    macro = macros[component["master"]]
    if component["orient"] not in ORIENTATIONS:
        raise LayoutError(f"orientation {component['orient']} of {component['master']} is not handled")
    if pin not in macro["pins"]:
        raise LayoutError(f"no pin {pin} on {component['master']}")
    width, height = macro["size"]
    x, y = macro["pins"][pin]
    if component["orient"] in ("S", "FN"):
        x = width - x
    if component["orient"] in ("S", "FS"):
        y = height - y
    return component["x"] / units + x, component["y"] / units + y


# Global route log and congestion report
TABLE_ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
REPORT_ENTRY = [("kind", re.compile(r"violation type: (Horizontal|Vertical) congestion")),
                ("sources", re.compile(r"srcs:.*")),
                ("use", re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")),
                ("box", re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - "
                                   r"\(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer \S+"))]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_route_log(path, written_pattern):
    """Overflow by layer in the last congestion table of a global route log, and the files written after it.

    The router logs each file that it writes on a line that written_pattern matches, with the file's path and
    SHA-256 digest as the pattern's first two groups.
    """
    written_line = re.compile(written_pattern)
    lead = re.split(r"[(\\\[.]", written_pattern, maxsplit=1)[0]
    if not lead:
        raise LayoutError(f"the pattern of written files has no literal start: {written_pattern}")
    lines = pathlib.Path(path).read_text().splitlines()
    tables = [number for number, line in enumerate(lines) if "Final congestion report:" in line]
    if not tables:
        raise LayoutError(f"no final congestion report in {path}")

    # Read the table up to its Total row
    route = {"line": tables[-1] + 1, "layers": {}, "total": None, "written": []}
    number = tables[-1] + 1
    if number >= len(lines) or not (lines[number].split()[:1] == ["Layer"] and "Total" in lines[number]):
        raise LayoutError(f"no header under the congestion table at line {route['line']} of {path}")
    for number in range(number + 1, len(lines)):
        text = lines[number].strip()
        row = TABLE_ROW.fullmatch(text)
        if text and set(text) == {"-"}:
            continue
        if row is None:
            raise LayoutError(f"unparsed line {number + 1} in {path}: {text}")
        if row.group(1) == "Total":
            route["total"] = int(row.group(6))
            break
        route["layers"][row.group(1)] = int(row.group(6))
    if route["total"] is None:
        raise LayoutError(f"the congestion table at line {route['line']} of {path} has no Total row")
    if sum(route["layers"].values()) != route["total"]:
        raise LayoutError(f"the layers of the congestion table at line {route['line']} of {path} do not add up "
                          f"to its total of {route['total']}")

    # Collect the files written after it
    # A route after the last table would leave its overflow unread, and a log without the step's time
    # line is from a step that did not finish.
    finished = False
    for number in range(number + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith("global_route"):
            raise LayoutError(f"a global route at line {number + 1} of {path} follows the last congestion table")
        if text.startswith(lead):
            written = written_line.fullmatch(text)
            if written is None:
                raise LayoutError(f"unparsed line {number + 1} in {path}: {text[:80]}")
            route["written"].append((written.group(1), written.group(2), number + 1))
        finished |= text.startswith("Elapsed time:")
    if not finished:
        raise LayoutError(f"{path} ends before its step finished")
    return route


def read_congestion_report(path):
    """Gcell edges that the router reported over capacity, with their centre, capacity, usage and overflow."""
    edges = []
    step = 0
    edge = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text and step == 0:
                continue
            key, pattern = REPORT_ENTRY[step]
            found = pattern.fullmatch(text)
            if found is None:
                raise LayoutError(f"unparsed line {number} in {path}: {text[:80]}")
            edge[key] = found.groups()
            step = (step + 1) % len(REPORT_ENTRY)
            if step == 0:
                x1, y1, x2, y2 = (float(value) for value in edge["box"])
                capacity, usage, overflow = (int(value) for value in edge["use"])
                edges.append({"direction": edge["kind"][0].lower(), "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                              "capacity": capacity, "usage": usage, "overflow": overflow})
                edge = {}
    if step != 0:
        raise LayoutError(f"{path} ends inside an entry")
    if not edges:
        raise LayoutError(f"no gcell edges in {path}")
    return edges


def route_overflow(log_path, guides_path, report_path, written_pattern):
    """The last global route's log, and the edges of the congestion report that the log names."""
    for role, path in (("global route log", log_path), ("route guides", guides_path)):
        if path is None:
            raise LayoutError(f"no {role} given")
        if not pathlib.Path(path).is_file():
            raise LayoutError(f"{role} not found: {path}")
    route = read_route_log(log_path, written_pattern)

    # Hold the guides to the last ones written
    # The log gives the digest of every file written, which ties the guides and the report to this route.
    guides = [entry for entry in route["written"] if entry[0].endswith(".guide")]
    if not guides:
        raise LayoutError(f"{log_path} names no route guides after its last congestion table")
    if file_digest(guides_path) != guides[-1][1]:
        raise LayoutError(f"{guides_path} are not the guides written at line {guides[-1][2]} of {log_path}")

    # Read the report that the last route wrote, if any
    # The router writes a report only when a route ends over capacity. Reports numbered by pass
    # (congestion_final-10.rpt) are snapshots of earlier passes and are passed over.
    reports = [entry for entry in route["written"]
               if re.fullmatch(r"congestion\w*\.rpt", pathlib.PurePath(entry[0]).name)]
    route["report"] = None
    if not reports:
        if report_path is not None and pathlib.Path(report_path).exists():
            raise LayoutError(f"{log_path} names no congestion report after its last route, so {report_path} "
                              f"is left from another route")
        return route, []
    named, digest, line = reports[-1]
    if report_path is None:
        raise LayoutError(f"line {line} of {log_path} names congestion report {named}, and none is given")
    if pathlib.PurePath(named).name != pathlib.PurePath(report_path).name:
        raise LayoutError(f"line {line} of {log_path} names congestion report {named}, not {report_path}")
    if not pathlib.Path(report_path).is_file():
        raise LayoutError(f"congestion report {report_path}, named at line {line} of {log_path}, is missing")
    if file_digest(report_path) != digest:
        raise LayoutError(f"{report_path} differs from the report written at line {line} of {log_path}")
    route["report"] = (report_path, line)
    return route, read_congestion_report(report_path)


def overflow_lines(route, edges, in_spine, log_path, worst=5):
    """Lines on a global route's overflow, its edges by direction and place, and the worst edges."""
    layers = ", ".join(f"{layer} {count}" for layer, count in route["layers"].items() if count)
    lines = [f"router log: total overflow {route['total']}{f' ({layers})' if layers else ''} in the final "
             f"congestion table at line {route['line']} of {log_path}"]
    if route["report"] is None:
        lines.append("router report: none written after the last route")
    else:
        tracks = sum(edge["overflow"] for edge in edges)
        lines.append(f"router report: {route['report'][0]}, written at line {route['report'][1]} of the log, "
                     f"gcell edges {len(edges)}, tracks over capacity {tracks}")
        if tracks != route["total"]:
            lines.append(f"router report: its {tracks} tracks over capacity differ from the log's total of "
                         f"{route['total']}")
    counts = collections.Counter((edge["direction"], in_spine(edge)) for edge in edges)
    lines.append(f"{'gcell edges over capacity':28s} {'spine':>6s} {'outside':>8s}")
    for direction in ("horizontal", "vertical"):
        lines.append(f"{direction:28s} {counts[(direction, True)]:6d} {counts[(direction, False)]:8d}")

    # List the worst edges
    # The router judges an edge against its capacity after its own adjustment of the layers, so an edge
    # can be over capacity with a usage at or below the capacity that the report prints.
    ranked = sorted(edges, key=lambda edge: (-edge["overflow"], edge["capacity"] - edge["usage"]))
    if ranked:
        lines.append(f"{'worst edges':11s} {'x um':>8s} {'y um':>8s} {'capacity':>8s} {'usage':>6s} {'over':>5s}"
                     f"  place")
    for edge in ranked[:worst]:
        lines.append(f"{edge['direction']:11s} {edge['x']:8.3f} {edge['y']:8.3f} {edge['capacity']:8d} "
                     f"{edge['usage']:6d} {edge['overflow']:5d}  {'spine' if in_spine(edge) else 'outside'}")
    if len(ranked) > worst:
        lines.append(f"and {len(ranked) - worst} more")
    return lines, counts
