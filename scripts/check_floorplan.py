#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys
import tomllib

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef(paths):
    """Sizes and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(handle, end_word):
    """Join a DEF section's statements, each from '-' to ';'."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + end_word):
            break
        text.append(stripped)
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF."""
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply_layers": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
            elif words[0] == "COMPONENTS":
                for fields in statements(handle, "COMPONENTS"):
                    placed = [index for index, word in enumerate(fields) if word in ("PLACED", "FIXED")]
                    if not placed:
                        raise ValueError(f"component {fields[0]} is not placed")
                    at = placed[0]
                    layout["components"][fields[0]] = {
                        "master": fields[1],
                        "x": float(fields[at + 2]),
                        "y": float(fields[at + 3]),
                        "orient": fields[at + 5],
                    }
            elif words[0] == "PINS":
                for fields in statements(handle, "PINS"):
                    pin = {"name": fields[0], "layer": None, "x": None, "y": None, "supply": False}
                    if "USE" in fields and fields[fields.index("USE") + 1] in ("POWER", "GROUND"):
                        pin["supply"] = True
                    if "LAYER" in fields:
                        pin["layer"] = fields[fields.index("LAYER") + 1]
                    for word in ("PLACED", "FIXED"):
                        if word in fields:
                            at = fields.index(word)
                            pin["x"] = float(fields[at + 2])
                            pin["y"] = float(fields[at + 3])
                    layout["pins"][fields[0]] = pin
            elif words[0] == "SPECIALNETS":
                for fields in statements(handle, "SPECIALNETS"):
                    layout["supply_layers"].update(word for word in fields if re.fullmatch(r"M\d+", word))
            elif words[0] == "NETS":
                for fields in statements(handle, "NETS"):
                    text = " ".join(fields[1:]).split("+")[0]
                    layout["nets"][fields[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    for key in ("dbu", "die"):
        if key not in layout:
            raise ValueError(f"{path} has no {key.upper()}")
    return layout


def matches(name, pattern):
    """Glob match in which brackets are literal, as in bus bits."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="folders or files of LEF views")
    parser.add_argument("--flow", required=True, help="the level's flow folder, with targets.toml")
    parser.add_argument("--targets", help="a targets file other than the flow folder's targets.toml")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    failures = []

    def verdict(name, good, text):
        print(f"  {'pass' if good else 'FAIL'} {name}: {text}")
        if not good:
            failures.append(name)

    try:
        with open(args.targets or os.path.join(args.flow, "targets.toml"), "rb") as handle:
            targets = tomllib.load(handle)
        lef_files = []
        for path in args.lef:
            lef_files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
        masters = read_lef(lef_files)
        layout = read_def(args.def_file)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL, {error}")
        return 1

    dbu = layout["dbu"]
    components = layout["components"]
    unknown = sorted({part["master"] for part in components.values()} - set(masters))
    if unknown:
        print(f"check_floorplan: FAIL, masters without LEF: {', '.join(unknown[:5])}")
        return 1

    def box(part):
        width, height = masters[part["master"]]["size"]
        if part["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = part["x"] / dbu, part["y"] / dbu
        return (x, y, x + width, y + height)

    # Utilization over the core
    if not layout["rows"]:
        print("check_floorplan: FAIL, the DEF has no rows")
        return 1
    core_llx = min(row[1] for row in layout["rows"]) / dbu
    core_lly = min(row[2] for row in layout["rows"]) / dbu
    core_urx = max(row[1] / dbu + row[3] * row[5] / dbu for row in layout["rows"])
    row_height = masters.get(f"TAPCELL_ASAP7_75t_R", {"size": (0, 0.27)})["size"][1]
    core_ury = max(row[2] for row in layout["rows"]) / dbu + row_height
    macro_target = targets["macros"]
    macro_names = [name for name, part in components.items() if part["master"] == macro_target["master"]]
    core = (core_llx, core_lly, core_urx, core_ury)
    for name in macro_names:
        lx, ly, ux, uy = box(components[name])
        core = (min(core[0], lx), min(core[1], ly), max(core[2], ux), max(core[3], uy))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for part in components.values():
        if re.match(r"(FILLER|DECAP)", part["master"]):
            continue
        width, height = masters[part["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    window = targets["utilization"]
    verdict("utilization", window["min_pct"] <= utilization <= window["max_pct"],
            f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
            f"target {window['min_pct']} to {window['max_pct']}%")

    # Macros, orientation by column, and halos
    verdict("macro count", len(macro_names) == macro_target["count"],
            f"{len(macro_names)} {macro_target['master']}, target {macro_target['count']}")
    middle = (core[0] + core[2]) / 2
    wrong = []
    if "site" in macro_target:
        # Each macro at its own site and orientation, where the targets list them
        sites = {site["name"]: site for site in macro_target["site"]}
        placed = {name.replace("\\", ""): name for name in macro_names}
        for name in sorted(set(sites) - set(placed)):
            wrong.append(f"{name} is missing")
        for name in sorted(set(placed) - set(sites)):
            wrong.append(f"{name} has no site")
        for name in sorted(set(sites) & set(placed)):
            part = components[placed[name]]
            site = sites[name]
            have = DEF_ORIENT.get(part["orient"], part["orient"])
            x, y = part["x"] / dbu, part["y"] / dbu
            if have != site["orient"] or abs(x - site["x"]) > 0.0005 or abs(y - site["y"]) > 0.0005:
                wrong.append(f"{name} is {have} at ({x:.3f}, {y:.3f}), not {site['orient']} at "
                             f"({site['x']:.3f}, {site['y']:.3f})")
        verdict("macro sites", not wrong, "; ".join(wrong[:3]) or f"all {len(sites)} at their sites")
    else:
        for name in macro_names:
            lx, _, ux, _ = box(components[name])
            want = macro_target["west"] if (lx + ux) / 2 < middle else macro_target["east"]
            have = DEF_ORIENT.get(components[name]["orient"], components[name]["orient"])
            if have != want:
                wrong.append(f"{name} is {have}, not {want}")
        verdict("macro orientation", not wrong, "; ".join(wrong[:3]) or
                f"west column {macro_target['west']}, east column {macro_target['east']}")
    halo = macro_target["halo_um"]
    keep_outs = [box(components[name]) for name in macro_names]
    intruders = []
    for name, part in components.items():
        if name in macro_names:
            continue
        lx, ly, ux, uy = box(part)
        for mlx, mly, mux, muy in keep_outs:
            if lx < mux + halo and ux > mlx - halo and ly < muy + halo and uy > mly - halo:
                intruders.append(name)
                break
    verdict("macro halo", not intruders,
            f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # Partitions in a row, their channels and edge distances
    if "partitions" in targets:
        part_target = targets["partitions"]
        parts = sorted((box(components[name]) + (name,) for name, part in components.items()
                        if part["master"] == part_target["master"]), key=lambda entry: entry[0])
        verdict("partition count", len(parts) == part_target["count"],
                f"{len(parts)} {part_target['master']}, target {part_target['count']}")
        turned = [entry[4] for entry in parts
                  if DEF_ORIENT.get(components[entry[4]]["orient"]) != part_target["orient"]]
        verdict("partition orientation", not turned, ", ".join(turned[:3]) or f"all {part_target['orient']}")
        channels = [right[0] - left[2] for left, right in zip(parts, parts[1:])]
        verdict("partition channels", channels and all(0 < width <= part_target["max_channel_um"] for width in channels),
                ", ".join(f"{width:.2f}" for width in channels) + f" um, at most {part_target['max_channel_um']} um")
        die_box = [value / dbu for value in layout["die"]]
        edges = [parts[0][0] - die_box[0], die_box[2] - parts[-1][2]] + [die_box[3] - entry[3] for entry in parts] if parts else []
        verdict("partition edge distance", edges and min(edges) >= part_target["min_edge_um"],
                f"nearest {min(edges):.2f} um to the die edge, at least {part_target['min_edge_um']} um" if edges else "no partition")

    # Pin sides and layers
    die = [value / dbu for value in layout["die"]]
    sides = {"north": [], "south": [], "east": [], "west": []}
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["supply"]:
            if pin["layer"] not in targets["pins"]["supply_layers"]:
                misplaced.append(f"supply {name} on layer {pin['layer']}")
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = [edge for edge in sides if any(matches(name, pattern) for pattern in targets["pins"][edge])]
        if wanted != [side]:
            misplaced.append(f"{name} on {side}, wanted {' or '.join(wanted) or 'no edge'}")
        if pin["layer"] not in targets["pins"]["layers"]:
            misplaced.append(f"{name} on layer {pin['layer']}")
    verdict("pin sides", not misplaced and layout["pins"],
            "; ".join(misplaced[:3]) + (f" and {len(misplaced) - 3} more" if len(misplaced) > 3 else "")
            or f"{len(layout['pins'])} pins on their edges and layers")

    # Scan chains, traced back from each output through buffers
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters[components[inst]["master"]] if inst in components else None
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    scan = targets["scan"]
    flops = {name for name, part in components.items() if matches(part["master"], scan["flop"])}
    chained = set()
    complete = 0
    through_partitions = 0
    problems = []
    partition_masters = {targets["partitions"]["master"]} if "partitions" in targets else set()
    chain_ports = sorted((name for name in layout["pins"] if name.startswith("scan_out[")),
                         key=lambda name: int(name[9:-1]))
    for port in chain_ports:
        index = port[9:-1]
        net = net_of.get(("PIN", port))
        length = 0
        ended = None
        for _ in range(len(components) + 2):
            if net is None or net not in drivers:
                ended = "PIN scan_in[%s]" % index if net and ("PIN", f"scan_in[{index}]") in layout["nets"].get(net, []) else None
                break
            inst, pin = drivers[net]
            if partition_masters and components[inst]["master"] in partition_masters:
                ended = "partition"
                break
            if inst in flops:
                if inst in chained:
                    ended = "loop"
                    break
                chained.add(inst)
                length += 1
                net = net_of.get((inst, "SI"))
            else:
                inputs = [name for name, direction in masters[components[inst]["master"]]["pins"].items()
                          if direction == "INPUT"]
                if len(inputs) != 1:
                    break
                net = net_of.get((inst, inputs[0]))
        if ended == "partition" and length == 0:
            through_partitions += 1
        elif ended and ended.startswith("PIN") and length:
            complete += 1
            print(f"  chain {index}: {length} flops")
        else:
            problems.append(f"chain {index} breaks after {length} flops")
    verdict("scan chains", complete == scan["chains"] and not problems,
            f"{complete} complete, target {scan['chains']}" + ("; " + "; ".join(problems[:3]) if problems else ""))
    if partition_masters:
        wanted = scan.get("partition_chains", 0)
        verdict("partition chains", through_partitions == wanted,
                f"{through_partitions} scan outputs driven by a partition, target {wanted}")
    verdict("flops on chains", flops and chained == flops,
            f"{len(chained)} of {len(flops)} scan flops")

    # Routing layers of the flow and the grid
    top = layer_number(targets["routing"]["top_layer"])
    settings = []
    for script in sorted(glob.glob(os.path.join(args.flow, "*.tcl"))):
        with open(script) as handle:
            for line in handle:
                match = re.search(r"set_routing_layers\s+(.*)", line)
                if match and not line.lstrip().startswith("#"):
                    settings += re.findall(r"M(\d+)", match.group(1))
    supply_top = layer_number(targets["routing"].get("top_supply_layer", targets["routing"]["top_layer"]))
    supply = [layer_number(name) for name in layout["supply_layers"]]
    pins = [layer_number(pin["layer"]) for pin in layout["pins"].values() if pin["layer"] and not pin["supply"]]
    highest = max([int(number) for number in settings] + pins, default=0)
    verdict("routing layers", settings and highest <= top,
            f"highest M{highest} in the flow's settings and the signal pins, target M{top}"
            if settings else "no set_routing_layers in the flow's scripts")
    verdict("supply layers", supply and max(supply) <= supply_top,
            f"grid up to M{max(supply)}, target M{supply_top}" if supply else "no supply wiring in the DEF")

    if failures:
        print(f"check_floorplan: {args.level} FAIL ({', '.join(failures)})")
        return 1
    print(f"check_floorplan: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
