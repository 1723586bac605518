#!/usr/bin/env python3
# ECO change caps

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^FILLER")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components (name -> master, place), each instance's pins (name -> {pin: net}) and a hash of
    the special nets of one DEF."""
    print(f"ECO caps: reading {path}", flush=True)
    components = {}
    pins = {}
    grid = hashlib.sha256()
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                pending = ""
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "nets":
                # A net's connections stand before its first '+'; join its lines up to the ';'
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                text = " ".join(pending.split())
                pending = ""
                if not text.startswith("- "):
                    raise SystemExit(f"ECO caps: FAIL, unparsed net in {path}: {text[:80]}")
                net = text.split()[1]
                for inst, pin in CONNECTION.findall(text.split(" + ")[0]):
                    if inst != "PIN":
                        pins.setdefault(inst, {})[pin] = net
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
            if section == "special":
                grid.update(line.encode())
                if line.startswith("END SPECIALNETS"):
                    section = None
                continue
            if section != "components":
                continue

            # Join a component's lines up to its closing semicolon
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            text = " ".join(pending.split())
            pending = ""
            match = COMPONENT.match(text)
            if not match:
                raise SystemExit(f"ECO caps: FAIL, unparsed component in {path}: {line.strip()}")
            name, master = match.group(1), match.group(2)
            place = PLACE.search(text)
            if place:
                place = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            components[name] = (master, place)
    if not components:
        raise SystemExit(f"ECO caps: FAIL, no components in {path}")
    if not pins:
        raise SystemExit(f"ECO caps: FAIL, no connections in the NETS section of {path}")
    return components, pins, grid.hexdigest()


def is_fill(master):
    return bool(FILL.match(master))


def main():
    parser = argparse.ArgumentParser(description="Changes of an ECO layout against its base")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--macros", default="fakeram7_64x256,fakeregfile_128x64")
    parser.add_argument("--max-changed-pct", type=float, default=5.0)
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--allow-removed", action="store_true",
                        help="a functional change: removed instances count in the changed share instead of failing")
    parser.add_argument("--metal-only", action="store_true",
                        help="a change in metal alone: no instance, fill included, may be added, removed, resized or moved")
    args = parser.parse_args()
    macros = set(args.macros.split(","))

    base, base_pins, base_grid = read_def(args.base)
    eco, eco_pins, eco_grid = read_def(args.eco)

    # Compare every instance but fill, which the rounds lay again, unless only metal may change
    base_cells = {name: value for name, value in base.items() if args.metal_only or not is_fill(value[0])}
    eco_cells = {name: value for name, value in eco.items() if args.metal_only or not is_fill(value[0])}
    if args.metal_only:
        args.max_changed_pct = 0.0
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in set(base_cells) & set(eco_cells):
        base_master, base_place = base_cells[name]
        eco_master, eco_place = eco_cells[name]
        if base_master != eco_master:
            resized.append(name)
        elif base_place != eco_place:
            moved.append(name)
    # Pin swaps: an instance whose pins join the same nets as in the base, but in another order
    # (the router swaps equivalent inputs). It changes which net each pin connects to, so it counts
    # as a changed instance, once, however else it changed.
    swapped = []
    for name in set(base_cells) & set(eco_cells):
        before = base_pins.get(name, {})
        after = eco_pins.get(name, {})
        if before != after and sorted(before.values()) == sorted(after.values()):
            swapped.append(name)
    swapped_only = [name for name in swapped if name not in set(resized) | set(moved)]
    changed = len(added) + len(resized) + len(moved) + len(swapped_only) + (len(removed) if args.allow_removed else 0)
    logical = [name for name, value in base_cells.items() if not value[0].startswith("TAPCELL")]
    share = 100.0 * changed / len(logical)

    # Macros keep their places
    macro_moves = [name for name in base_cells if base_cells[name][0] in macros
                   and eco_cells.get(name) != base_cells[name]]

    # SLVT share of the standard cells, taps and macros aside
    flavours = {}
    for master, _ in eco_cells.values():
        match = FLAVOUR.search(master)
        if match and not master.startswith("TAPCELL"):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    cells = sum(flavours.values())
    slvt = 100.0 * flavours.get("SL", 0) / cells if cells else 100.0

    print(f"ECO caps: base instances {len(logical)}, taps" + (" aside, fill included" if args.metal_only else " and fill aside"))
    print(f"ECO caps: added {len(added)}, resized or Vt-swapped {len(resized)}, moved {len(moved)}, "
          f"removed {len(removed)}")
    print(f"ECO caps: pins swapped on {len(swapped)} instances, {len(swapped) - len(swapped_only)} of them "
          f"also resized or moved; {len(swapped_only)} counted as changed for their swap alone")
    failed = False

    def verdict(title, passed, detail):
        nonlocal failed
        failed |= not passed
        print(f"ECO caps: {title}: {'PASS' if passed else 'FAIL'} ({detail})")

    verdict("changed instances", share <= args.max_changed_pct,
            f"{changed} of {len(logical)} = {share:.2f}% of the base, at most {args.max_changed_pct}%")
    if args.allow_removed:
        print(f"ECO caps: removed instances: counted in the changed share ({len(removed)})")
    else:
        verdict("removed instances", not removed,
                f"{len(removed)}" + (f", first {removed[0]}" if removed else ""))
    verdict("SLVT share", slvt <= args.max_slvt_pct,
            f"{flavours.get('SL', 0)} of {cells} cells = {slvt:.2f}%, at most {args.max_slvt_pct}%")
    verdict("macro placement", not macro_moves,
            f"{len(macro_moves)} macros moved" + (f", first {macro_moves[0]}" if macro_moves else ""))
    verdict("power grid", base_grid == eco_grid, "special nets " + ("identical" if base_grid == eco_grid else "differ"))
    print(f"ECO caps: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
