import argparse
import json
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

# TARGETS
# The specification, sections Floorplan and Clocks, resets and test. Routing layers and the
# outline come from the engine's locked limits.
TILES = 12
TILE_CHAINS = 4
ENGINE_CHAINS = 17  # 16 on clk, one on cfg_clk
TILE_CHAINS_PER_CHAIN = 3
TILE_CHANNEL_MAX = 10.0  # um
PIN_CHANNEL = 7.0  # um
WEST_REGION = 60.0  # um
EAST_GAP = (10.0, 20.0)  # um, tile rows to the east die edge
RING_LAYERS = {"feed": "M4", "result": "M6"}
SYNCHRONIZERS = ("aln_sync", "aln_reset_sync")
EDGE_DIRECTION = {"west": "HORIZONTAL", "east": "HORIZONTAL", "south": "VERTICAL", "north": "VERTICAL"}

faults = []


def expect(condition, text):
    if not condition:
        faults.append(text)
    return condition


def known(*values):
    return all(value is not None for value in values)


def show(value):
    return "unknown" if value is None else f"{value:g}"


# TCL FILES
def commands(path):
    """Commands of a script, continued lines joined, comments left out."""
    text = Path(path).read_text().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def literal(text):
    """The value of a set line, or None where Tcl would substitute something."""
    if re.fullmatch(r"\{[^{}$\[\]\\]*\}", text):
        return tuple(text[1:-1].split())
    if re.fullmatch(r"[^\s{}\"$\[\];\\]+", text):
        return text
    return None


class Settings:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.lines = {}
        for line in Path(path).read_text().splitlines():
            if match := re.match(r"set\s+(\w+)\s+(.+?)\s*(;\s*#.*)?$", line):
                self.values.setdefault(match[1], []).append(literal(match[2]))
                self.lines.setdefault(match[1], []).append(match[2])

    def get(self, name):
        values = self.values.get(name)
        if not expect(values, f"settings: {name} is not set in {self.path}"):
            return None
        if not expect(None not in values, f"settings: {name} in {self.path} is not a plain value ({self.lines[name][0]})"):
            return None
        if not expect(len(set(values)) == 1, f"settings: {name} is set {len(values)} times in {self.path}"):
            return None
        return values[0]

    def number(self, name):
        value = self.get(name)
        try:
            return None if value is None else float(value)
        except (TypeError, ValueError):
            expect(False, f"settings: {name} in {self.path} is {value}, not a number")
            return None

    def numbers(self, name, count):
        value = self.get(name)
        if value is None:
            return None
        try:
            if expect(isinstance(value, tuple) and len(value) == count, f"settings: {name} in {self.path} is not {count} numbers"):
                return tuple(float(item) for item in value)
        except ValueError:
            expect(False, f"settings: {name} in {self.path} is {value}, not {count} numbers")
        return None


# KIT
def routing_layers(platform):
    """Routing layers of the technology LEF, bottom up, with their preferred direction."""
    layers, name, kind, direction = {}, None, None, None
    for line in (platform / "lef" / "asap7_tech_1x_201209.lef").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name, kind, direction = words[1], None, None
        elif name and words[:1] == ["TYPE"] and kind is None:
            kind = words[1]
        elif name and words[:1] == ["DIRECTION"] and direction is None:
            direction = words[1]
        elif name and words == ["END", name]:
            if kind == "ROUTING":
                layers[name] = direction
            name = None
    expect(layers, "kit: no routing layer in the technology LEF")
    return layers


def sram_pin_edge(platform, master):
    """The edge of a kit SRAM that holds its signal pins at R0."""
    text = (platform / "lef" / f"{master}.lef").read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text)[1])
    xs = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"USE\s+(POWER|GROUND)", pin[2]):
            xs += [float(x) for rect in re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin[2]) for x in rect]
    if not expect(xs, f"kit: {master} has no signal pins"):
        return None
    edge = "west" if max(xs) < width / 2 else "east" if min(xs) > width / 2 else None
    expect(edge, f"kit: {master} has signal pins on both halves")
    return edge


# RTL
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def module_ports(path, module):
    """Width of each port, or None where it depends on a parameter."""
    text = strip_comments(Path(path).read_text())
    header = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.S)
    if not expect(header, f"rtl: no module {module} in {path}"):
        return {}
    ports = {}
    for match in re.finditer(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^\]]+)\])?\s*(\w+)", header[1]):
        width = 1
        if match[1]:
            bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", match[1])
            width = abs(int(bounds[1]) - int(bounds[2])) + 1 if bounds else None
        ports[match[2]] = width
    expect(ports, f"rtl: no ports of {module} in {path}")
    return ports


def instances(files, top):
    """(module, instance) of every instance of a module in the files."""
    texts = [strip_comments(Path(path).read_text()) for path in files]
    modules = {name for text in texts for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
    found = [(module, name) for text in texts
             for module, name in re.findall(r"\b(\w+)(?:\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*|\s+)(\w+)\s*\(", text)
             if module in modules]
    missed = modules - {module for module, _ in found} - {top}
    expect(not missed, f"rtl: no instance found of {', '.join(sorted(missed))}")
    return found


# ROUTING LAYERS
def check_routing(settings, limits, layers):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    expect(top in layers and supply in layers, "limits: [routing] names no top_layer or top_supply_layer of the kit")
    order = list(layers)
    lowest, highest = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    for name, layer in (("min_routing_layer", lowest), ("max_routing_layer", highest)):
        if layer is not None and not expect(layer in layers, f"routing: {name} {layer} is no routing layer of the kit"):
            lowest, highest = None, None
    if known(highest, top) and top in layers:
        expect(highest == top, f"routing: max_routing_layer {highest}, the limit is {top}")
    if known(lowest, highest):
        expect(order.index(lowest) <= order.index(highest), f"routing: min_routing_layer {lowest} is above {highest}")
    adjustments = settings.get("routing_adjustments")
    if adjustments is not None and expect(isinstance(adjustments, tuple) and len(adjustments) % 2 == 0,
                                          f"routing: routing_adjustments {adjustments} are not pairs of a layer and a value"):
        for layer in adjustments[0::2]:
            if expect(layer in layers, f"routing: routing_adjustments name {layer}, no routing layer of the kit") and known(lowest, highest):
                expect(order.index(lowest) <= order.index(layer) <= order.index(highest),
                       f"routing: routing_adjustments name {layer}, outside {lowest} to {highest}")
    supply_layer = settings.get("supply_pin_layer")
    if known(supply_layer, supply):
        expect(supply_layer == supply, f"routing: supply_pin_layer {supply_layer}, the limit is {supply}")
    print(f"check_settings: signals on {lowest} to {highest}, supply pins on {supply_layer}")
    return lowest, highest


# OUTLINE, CHANNELS AND KEEP-OUTS
def check_outline(settings, limits):
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    limit = settings.number("die_area_limit")
    if known(limit) and expect(goals, "limits: no die_area_um2 goal for the outline"):
        expect(limit <= min(goals), f"outline: die_area_limit {limit:g} um2, the limit is {min(goals):g} um2")

    halo = settings.number("macro_halo")
    if known(halo):
        expect(halo > 0, f"keep-outs: macro_halo {halo:g} um")
    tile_channel = settings.number("tile_channel")
    if known(tile_channel):
        expect(tile_channel <= TILE_CHANNEL_MAX, f"channels: tile_channel {tile_channel:g} um, at most {TILE_CHANNEL_MAX:g} um")
    pin_channel = settings.number("pin_channel")
    if known(pin_channel):
        expect(abs(pin_channel - PIN_CHANNEL) < 1e-6, f"channels: pin_channel {pin_channel:g} um, the plan is {PIN_CHANNEL:g} um")

    # Halos are hard blockages, and legalization puts the SRAM input hold buffers in the pin channels.
    for name, width in (("tile_channel", tile_channel), ("pin_channel", pin_channel)):
        if known(width, halo):
            expect(width > 2 * halo, f"keep-outs: {name} {width:g} um leaves no room between two {halo:g} um halos")
    east_strip = settings.number("east_strip")
    if known(east_strip, halo):
        expect(east_strip > halo, f"keep-outs: east_strip {east_strip:g} um leaves no room for the output stations")
    west_region = settings.number("west_region")
    if known(west_region):
        expect(abs(west_region - WEST_REGION) < 1e-6, f"channels: west_region {west_region:g} um, the plan is {WEST_REGION:g} um")
    gap = settings.numbers("tile_east_gap", 2)
    if known(gap):
        expect(EAST_GAP[0] <= gap[0] <= gap[1] <= EAST_GAP[1],
               f"channels: tile_east_gap {gap[0]:g} to {gap[1]:g} um, the plan is {EAST_GAP[0]:g} to {EAST_GAP[1]:g} um")
    print(f"check_settings: tile channels {show(tile_channel)} um, pin channels {show(pin_channel)} um, "
          f"halo {show(halo)} um, outline at most {show(limit)} um2")


# PINS
def script_blocks(path):
    """Top-level commands in blocks, each with the bindings of a foreach over a literal list, or
    one empty binding. Procedure bodies are left out."""
    blocks, depth, in_proc = [], 0, False
    for command in commands(path):
        if depth == 0:
            in_proc = command.startswith("proc ")
            loop = re.fullmatch(r"foreach\s+\{([\w\s]+)\}\s+\[list\s+([^\[\]]*)\]\s*\{", command)
            if loop:
                names, values = loop[1].split(), loop[2].split()
                blocks.append(([dict(zip(names, values[k:k + len(names)])) for k in range(0, len(values), len(names))], []))
            elif not in_proc:
                if not blocks or blocks[-1][0] != [{}]:
                    blocks.append(([{}], []))
                blocks[-1][1].append(command)
        elif not in_proc:
            blocks[-1][1].append(command)
        depth += command.count("{") - command.count("}")
        if depth == 0 and blocks and blocks[-1][0] != [{}]:
            blocks.append(([{}], []))
    return blocks


def substitute(command, binding):
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda match: binding.get(match[1] or match[2], match[0]), command)


def words(text):
    return re.sub(r"^\[list\s+|\]$|^\{|\}$", "", text.strip()).split()


def placed_pins(path):
    """(ports or patterns, the tracks they are spread over, layer, edge) of each edge_pins call."""
    variables, placements = {}, []
    for bindings, block in script_blocks(path):
        for binding in bindings:
            for command in (substitute(command, binding) for command in block):
                if match := re.fullmatch(r"set\s+(\w+)\s+\[ports_matching\s+(.*)\]", command):
                    variables[match[1]] = (words(match[2]), None)
                elif match := re.fullmatch(r"set\s+(\w+)\s+\[spread\s+\$(\w+)\s+\$(\w+)\]", command):
                    names = variables.get(match[2], (None, None))[0]
                    variables[match[1]] = (names, variables.get(match[3], (None, None))[0])
                elif match := re.fullmatch(r"set\s+(\w+)\s+(\[free_tracks\s.*\])", command):
                    variables[match[1]] = (match[2], None)
                elif command.startswith("edge_pins"):
                    placements.append(edge_pins(path, command, variables))
    expect(placements, f"pins: no edge_pins call in {path}")
    return [placement for placement in placements if placement]


def edge_pins(path, command, variables):
    match = re.fullmatch(r"edge_pins\s+(\$\w+|\[[^\]]*\])\s+\$(\w+)\s+(\w+)", command)
    if not expect(match, f"pins: cannot read `{command}` in {path}"):
        return None
    argument, layer, edge = match.groups()
    names, tracks = None, None
    if source := re.fullmatch(r"\$(\w+)", argument):
        names, tracks = variables.get(source[1], (None, None))
    elif source := re.fullmatch(r"\[spread\s+\$(\w+)\s+\$(\w+)\]", argument):
        names, tracks = variables.get(source[1], (None, None))[0], variables.get(source[2], (None, None))[0]
    elif argument.startswith("[list "):
        names = words(argument)[0::2]
    if not expect(names, f"pins: cannot tell the ports of `{command}` in {path}"):
        return None
    expect(edge in EDGE_DIRECTION, f"pins: `{command}` names no die edge")
    return names, tracks, layer, edge


def check_pins(path, settings, ports, layers, lowest, highest):
    order = list(layers)
    found = {port: [] for port in ports}
    for names, tracks, layer_name, edge in placed_pins(path):
        layer = settings.get(layer_name)
        if layer is not None and expect(layer in layers, f"pins: {layer_name} {layer} is no routing layer of the kit"):
            expect(layers[layer] == EDGE_DIRECTION.get(edge),
                   f"pins: {layer_name} {layer} runs {layers[layer].lower()}, so it cannot take pins on the {edge} edge")
            if known(lowest, highest):
                expect(order.index(lowest) <= order.index(layer) <= order.index(highest),
                       f"pins: {layer_name} {layer} is outside {lowest} to {highest}")
        for name in names:
            matched = [port for port in ports if fnmatchcase(port, name)]
            expect(matched, f"pins: {name} matches no port of aln_engine")
            for port in matched:
                found[port].append((edge, layer_name, layer, tracks))

    for port, places in found.items():
        if not expect(len(places) == 1, f"pins: {port} is placed {len(places)} times"):
            continue
        edge, _, layer, _ = places[0]
        ring = re.match(r"(feed|result)_(in|out)_", port)
        wanted = ("west" if ring[2] == "in" else "east") if ring else "south"
        expect(edge == wanted, f"pins: {port} goes on the {edge} edge, not the {wanted}")
        if ring:
            expect(layer == RING_LAYERS[ring[1]], f"pins: {port} is on {layer}, the {ring[1]} ring is on {RING_LAYERS[ring[1]]}")

    # Ring inputs and outputs are matched when they take the same layer and are spread over the
    # same tracks in equal numbers.
    for ring in RING_LAYERS:
        west = [port for port in ports if port.startswith(f"{ring}_in_")]
        east = [port for port in ports if port.startswith(f"{ring}_out_")]
        if not expect(west and east, f"pins: aln_engine has no {ring} ring ports"):
            continue
        placements = {(place[1], place[3]) for port in west + east for place in found[port]}
        expect(len(placements) == 1 and None not in next(iter(placements)),
               f"pins: the {ring} ring's inputs and outputs do not share one layer setting and one track list")
        widths = [ports[port] for port in west], [ports[port] for port in east]
        if expect(known(*widths[0], *widths[1]), f"pins: the {ring} ring's port widths are unknown"):
            expect(sum(widths[0]) == sum(widths[1]), f"pins: {sum(widths[0])} {ring} bits in on the west, {sum(widths[1])} out on the east")
    edges = [places[0][0] for places in found.values() if places]
    print(f"check_settings: {len(found)} ports, " + ", ".join(f"{edges.count(edge)} {edge}" for edge in sorted(set(edges))))


# MACRO ORIENTATION
def facing(edge, orient):
    mirrored = {"R0": False, "MX": False, "MY": True, "R180": True}.get(orient)
    if edge is None or mirrored is None:
        return None
    return {"west": "east", "east": "west"}[edge] if mirrored else edge


def check_macros(path, platform):
    script = commands(path)
    assigned = {match[1]: match[2] for match in (re.fullmatch(r"set\s+(\w+)\s+(.*)", command) for command in script) if match}
    pin_edge = sram_pin_edge(platform, "fakeram_256x128")
    rows, banks = {}, {}
    for command in (command for command in script if command.startswith("place_macro")):
        orient = re.search(r"-orientation\s+(\w+)", command)
        if not expect(orient, f"macros: no orientation in `{command}`"):
            continue
        orient = orient[1]
        if "$chain" in command:
            location = re.search(r"-location\s+\[list\s+(\$\w+)\s+(\$\w+)\]", command)
            if not expect(location, f"macros: cannot read the location in `{command}`"):
                continue
            x, y = location.groups()
            rule = assigned.get(y.lstrip("$"), "")
            row = "bottom" if "core_y0" in rule else "top" if "core_y1" in rule else None
            if not expect(row and row not in rows, f"macros: `{command}` places tiles in no row of their own"):
                continue
            rows[row] = (orient, x)
            wanted = "R0" if row == "bottom" else "R180"
            expect(orient == wanted, f"macros: the {row} row of tiles is {orient}, not {wanted}")

            # Tiles 0 to 5 run west to east in the bottom row, 6 to 11 east to west in the top row.
            chain_order = r"lindex\s+\$chain\s+\$column\]" if row == "bottom" else r"11\s*-\s*\$column"
            expect(re.search(chain_order, command), f"macros: the {row} row does not take the tiles in chain order")
        elif bank := re.search(r"\$(west|east)_bank\b", command):
            banks[bank[1]] = orient
            towards = facing(pin_edge, orient)
            wanted = "east" if bank[1] == "west" else "west"
            expect(towards == wanted, f"macros: the {bank[1]} bank of a pair is {orient}, so its pins face {towards}, not the shared channel")
        elif "buffer" in command:
            expect(orient in ("R0", "MY"), f"macros: a base buffer is {orient}, not R0 or MY")
        else:
            expect(False, f"macros: `{command}` places an unknown macro")
    if expect(set(rows) == {"bottom", "top"}, f"macros: tiles are placed in the {' and '.join(rows) or 'no'} row only"):
        expect(rows["bottom"][1] == rows["top"][1], "macros: the two rows of tiles do not share their x positions")
    expect(set(banks) == {"west", "east"}, f"macros: the {' and '.join(banks) or 'no'} bank of a pair is placed only")
    print("check_settings: tile rows " + ", ".join(f"{row} {orient}" for row, (orient, _) in rows.items())
          + ", bank pairs " + ", ".join(f"{side} {orient}" for side, orient in banks.items())
          + f", SRAM pins on the {pin_edge} edge at R0")


# SCAN CHAINS
def check_scan(settings, tile_settings, stitch, engine_ports, tile_ports, rtl):
    chains = settings.number("scan_chains")
    if known(chains):
        expect(chains == ENGINE_CHAINS, f"scan: scan_chains {chains:g}, the plan is {ENGINE_CHAINS}")
        for port in ("scan_in", "scan_out"):
            expect(engine_ports.get(port) == chains, f"scan: aln_engine {port} has {engine_ports.get(port)} bits for {chains:g} chains")
    tile_chains = tile_settings.number("scan_chains")
    if known(tile_chains):
        expect(tile_chains == TILE_CHAINS, f"scan: the tile's scan_chains {tile_chains:g}, the plan is {TILE_CHAINS}")
        for port in ("scan_in", "scan_out"):
            expect(tile_ports.get(port) == tile_chains, f"scan: aln_tile {port} has {tile_ports.get(port)} bits for {tile_chains:g} chains")
    stitched = stitch.number("tile_chains")
    if known(stitched, tile_chains):
        expect(stitched == tile_chains, f"scan: the engine stitches {stitched:g} chains a tile, the tile has {tile_chains:g}")

    # Every clk chain takes the same number of tile chains, and the last chain is on cfg_clk.
    if known(chains, stitched):
        expect((chains - 1) * TILE_CHAINS_PER_CHAIN == TILES * stitched,
               f"scan: {chains - 1:g} clk chains of {TILE_CHAINS_PER_CHAIN} tile chains for {TILES * stitched:g} tile chains")

    # The skip pattern must take every synchronizer out of the chains and nothing else.
    skip = settings.get("scan_skip")
    found = instances(rtl, "aln_engine")
    synchronizers = [name for module, name in found if module in SYNCHRONIZERS]
    expect(synchronizers, "scan: no synchronizer found in the RTL")
    if skip is not None:
        for module, name in found:
            skipped = fnmatchcase(f"parent/{name}/flop", skip)
            if module in SYNCHRONIZERS:
                expect(skipped, f"scan: scan_skip {skip} leaves synchronizer {name} in the chains")
            else:
                expect(not skipped, f"scan: scan_skip {skip} takes {name} ({module}) out of the chains")
    print(f"check_settings: {show(chains)} engine chains through {show(stitched)} chains in each of {TILES} tiles, "
          f"{len(synchronizers)} synchronizers kept out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/engine/settings.tcl")
    parser.add_argument("--pins", default="flow/engine/pins.tcl")
    parser.add_argument("--floorplan", default="flow/engine/floorplan.tcl")
    parser.add_argument("--stitch", default="flow/engine/stitch.tcl")
    parser.add_argument("--tile-settings", default="flow/tile/settings.tcl")
    parser.add_argument("--platform", default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7")
    args = parser.parse_args()

    limits = tomllib.loads(Path("signoff/engine.limits.toml").read_text())
    rtl = json.loads(Path("designs/engine.json").read_text())["files"]
    platform = Path(args.platform)
    if not platform.is_dir():
        print(f"FAIL kit: no platform at {platform}; set FLOW_HOME or --platform")
        sys.exit(1)
    layers = routing_layers(platform)
    settings = Settings(args.settings)
    engine_ports = module_ports("rtl/aln_engine.sv", "aln_engine")
    tile_ports = module_ports("rtl/aln_tile.sv", "aln_tile")

    lowest, highest = check_routing(settings, limits, layers)
    check_outline(settings, limits)
    check_pins(args.pins, settings, engine_ports, layers, lowest, highest)
    check_macros(args.floorplan, platform)
    check_scan(settings, Settings(args.tile_settings), Settings(args.stitch), engine_ports, tile_ports, rtl)

    unique = list(dict.fromkeys(faults))
    for fault in unique:
        print(f"FAIL {fault}")
    print(f"check_settings: engine {'FAIL' if unique else 'PASS'}, {len(unique)} faults")
    sys.exit(1 if unique else 0)


if __name__ == "__main__":
    main()
