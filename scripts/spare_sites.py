#!/usr/bin/env python3
# Spare group sites

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import (GROUP_CELLS, GROUP_SITES, DISTANCE, Netlist, add_block_lef,  # noqa: E402
                    group_center, register_domains)

TILE_GRID = 4
# The channel groups may move this far (um) up or down from the channel's mid-height
CHANNEL_SPREAD = 36.0
# Registers move a few um after the sites are taken, so the search keeps them this far inside
MARGIN = 5.0
# Scan-in pins of the tile from west to east, so that grid column k joins the k-th chain
TILE_CHAINS_WEST_TO_EAST = [3, 2, 1, 0]


def free_run(netlist, target_x, target_y, sites, search_rows=6, search_sites=400, rows=None):
    """Lower-left corner (dbu) of the free run of sites nearest to a centre (dbu)."""
    site = netlist.site_width
    width = sites * site
    candidates = []
    for row in rows if rows is not None else netlist.rows:
        row_y = row["y"]
        if abs(row_y + netlist.row_height // 2 - target_y) > search_rows * netlist.row_height:
            continue
        start = row["x"] + round((target_x - width / 2 - row["x"]) / site) * site
        for step in range(2 * search_sites + 1):
            left = start + (1 if step % 2 else -1) * ((step + 1) // 2) * site
            if left < row["x"] or left + width > row["x"] + row["count"] * site:
                continue
            if netlist.is_free(row_y, left, left + width):
                cost = abs(left + width / 2 - target_x) + abs(row_y + netlist.row_height / 2 - target_y)
                candidates.append((cost, left, row_y, row["orient"]))
                break
    if not candidates:
        raise SystemExit(f"spare_sites: no free run near ({target_x}, {target_y})")
    return min(candidates)[1:]


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def tile_groups(netlist, registers):
    xs = [x for x, y in registers.values()]
    ys = [y for x, y in registers.values()]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    groups = []
    for row in range(TILE_GRID):
        for column in range(TILE_GRID):
            cx = x0 + (column + 0.5) * (x1 - x0) / TILE_GRID
            cy = y0 + (row + 0.5) * (y1 - y0) / TILE_GRID
            groups.append({"group": f"r{row}c{column}", "clock": "clk",
                           "chain": TILE_CHAINS_WEST_TO_EAST[column], "target": (cx, cy),
                           "role": f"grid row {row} column {column}"})
    return groups


def top_groups(netlist, registers, domains, settings, near=None):
    u = netlist.units
    site = settings["site_width"]
    row_h = settings["row_height"]
    tile_w = settings["tile_sites"] * site
    channel_w = settings["channel_sites"] * site
    margin = settings["margin_sites"] * site
    south_top = settings["band_rows"] * row_h
    tile_top = south_top + settings["tile_rows"] * row_h
    middle_top = tile_top + settings["band_rows"] * row_h
    die_mid = netlist.die[2] / 2
    groups = []

    def regs(clock, test):
        return [(x, y) for name, (x, y) in registers.items() if domains[name] == clock and test(x / u, y / u)]

    # Two groups over each column's logic in the middle band, at the medians of its halves
    for column in range(4):
        left = margin + column * (tile_w + channel_w) - channel_w / 2
        right = left + tile_w + channel_w
        found = regs("clk", lambda x, y: tile_top <= y < middle_top and left <= x < right)
        found.sort()
        half = len(found) // 2
        for part, members in (("a", found[:half]), ("b", found[half:])):
            cx = median([x for x, y in members]) if members else (left + right) / 2 * u
            cy = (tile_top + middle_top) / 2 * u
            groups.append({"group": f"mid{column}{part}", "clock": "clk", "chain": 8 if column < 2 else 9,
                           "target": (cx, cy), "role": f"middle band over column {column}",
                           "xs": (left * u, right * u), "ys": (tile_top * u, middle_top * u)})
    # One group at mid-height in each channel of the south tile row
    for channel in range(3):
        cx = (margin + (channel + 1) * tile_w + channel * channel_w + channel_w / 2) * u
        cy = (south_top + tile_top) / 2 * u
        groups.append({"group": f"ch{channel}{channel + 1}", "clock": "clk", "chain": 8 if channel < 2 else 9,
                       "target": (cx, cy), "role": f"south row channel between tiles {channel} and {channel + 1}",
                       "xs": (cx, cx), "ys": (cy - CHANNEL_SPREAD * u, cy + CHANNEL_SPREAD * u)})
    # One group at the register port, over the reg_clk registers
    found = regs("reg_clk", lambda x, y: True)
    groups.append({"group": "regport", "clock": "reg_clk", "chain": 10,
                   "target": (median([x for x, y in found]), (tile_top + middle_top) / 2 * u),
                   "role": "register port, reg_clk", "xs": (margin * u, die_mid), "ys": (tile_top * u, middle_top * u)})
    # One group in the south band in each half
    for part, test in (("west", lambda x: x < die_mid / u), ("east", lambda x: x >= die_mid / u)):
        found = regs("clk", lambda x, y: y < south_top and test(x))
        cx = median([x for x, y in found])
        half_group = GROUP_SITES * site / 2 * u
        xs = (margin * u, die_mid - half_group) if part == "west" else (die_mid + half_group, netlist.die[2] - margin * u)
        groups.append({"group": f"south{part[0]}", "clock": "clk", "chain": 8 if part == "west" else 9,
                       "target": (cx, south_top / 2 * u), "role": f"south band, {part} half",
                       "xs": xs, "ys": (0, south_top * u)})
    return refine(netlist, groups, registers, domains, u, near)


def refine(netlist, groups, registers, domains, u, near=None, step_sites=5, row_step=1, rounds=6):
    """Move each group over the free runs of its range to shorten the longest distance from a
    register to a group of its clock, then the total beyond the limit, then the sum."""
    points = list(registers.values())
    clocks = [domains[name] for name in registers]
    width = GROUP_SITES * netlist.site_width
    limit = DISTANCE["top"] * u

    def distances(center, clock):
        cx, cy = center
        return [abs(x - cx) + abs(y - cy) if c == clock else float("inf") for (x, y), c in zip(points, clocks)]

    def runs(group):
        (x0, x1), (y0, y1) = group["xs"], group["ys"]
        found = []
        heights = sorted({row["y"] for row in netlist.rows
                          if y0 <= row["y"] and row["y"] + netlist.row_height <= y1})
        heights = set(heights[::row_step] or heights[:1])
        rows = [row for row in netlist.rows if row["y"] in heights
                and row["x"] < x1 + width and row["x"] + row["count"] * netlist.site_width > x0 - width]
        for row in rows:
            first = row["x"] + max(0, round((x0 - width / 2 - row["x"]) / netlist.site_width)) * netlist.site_width
            left = first
            while left + width / 2 <= max(x1, x0) + netlist.site_width * step_sites:
                if left + width <= row["x"] + row["count"] * netlist.site_width and netlist.is_free(row["y"], left, left + width):
                    found.append((left, row["y"]))
                left += netlist.site_width * step_sites
        if not found:
            raise SystemExit(f"spare_sites: no free run for group {group['group']}")
        return found

    def center(site):
        return group_center(site[0], site[1], netlist)

    def overlaps(site, others):
        return any(site[1] == other[1] and site[0] < other[0] + width and site[0] + width > other[0] for other in others)

    # Start each group on the free run nearest its target
    for group in groups:
        group["runs"] = runs(group)
        group["site"] = min(group["runs"], key=lambda site: abs(center(site)[0] - group["target"][0])
                            + abs(center(site)[1] - group["target"][1]))
    current = [distances(center(g["site"]), g["clock"]) for g in groups]
    for _ in range(rounds):
        moved = False
        for index, group in enumerate(groups):
            others = [min(values) for values in zip(*(current[k] for k in range(len(groups)) if k != index))]
            taken = [g["site"] for k, g in enumerate(groups) if k != index]

            def score(values):
                best = [min(a, b) for a, b in zip(others, values)]
                return (max(best), sum(max(0.0, b - limit) for b in best),
                        sum(max(0.0, b - limit + MARGIN * u) for b in best), sum(best))

            def allowed(site):
                if overlaps(site, taken):
                    return False
                if near and near[0] == group["group"]:
                    nx, ny = registers[near[1]]
                    cx, cy = center(site)
                    return abs(nx - cx) + abs(ny - cy) <= near[2] * u
                return True

            best_site = group["site"] if allowed(group["site"]) else None
            best_score = score(current[index]) if best_site else (float("inf"),)
            for site in group["runs"]:
                if site != group["site"] and allowed(site):
                    candidate = score(distances(center(site), group["clock"]))
                    if candidate < best_score:
                        best_site, best_score = site, candidate
            if best_site is None:
                raise SystemExit(f"spare_sites: no free run of group {group['group']} meets its distance")
            if best_site != group["site"]:
                group["site"] = best_site
                current[index] = distances(center(best_site), group["clock"])
                moved = True
        if not moved:
            break
    return groups


def read_top_settings(path):
    names = ("site_width", "row_height", "tile_sites", "tile_rows", "band_rows", "channel_sites", "margin_sites")
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set" and words[1] in names:
            found[words[1]] = float(words[2])
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"spare_sites: {path} does not set {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the table of a level's spare group sites from the registers "
                                     "of a placed DEF.")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the earlier release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/top/config.tcl", help="the top's floorplan settings")
    parser.add_argument("--block-lef", help="abstract of the tile, for the top")
    parser.add_argument("--near", nargs=3, metavar=("GROUP", "REGISTER", "UM"),
                        help="keep a group's centre within a distance of a register")
    args = parser.parse_args()
    if args.block_lef:
        add_block_lef(args.block_lef)

    netlist = Netlist(args.def_path)
    domains = {name: clock for name, clock in register_domains(netlist).items() if not name.startswith("spare_")}
    registers = {name: netlist.origin(name) for name in domains}
    if args.level == "tile":
        groups = tile_groups(netlist, registers)
    else:
        near = (args.near[0], args.near[1], float(args.near[2])) if args.near else None
        if near and near[1] not in registers:
            raise SystemExit(f"spare_sites: no register {near[1]}")
        groups = top_groups(netlist, registers, domains, read_top_settings(args.settings), near)

    u = netlist.units
    lines = []
    placed = []
    for group in groups:
        if "site" in group:
            left, y = group["site"]
        else:
            left, y, orient = free_run(netlist, *group["target"], GROUP_SITES)
        netlist.take(y, left, left + GROUP_SITES * netlist.site_width)
        placed.append({**group, "x": left, "y": y})
        lines.append(f"{group['group']},{group['clock']},{group['chain']},{left / u:.3f},{y / u:.3f},{group['role']}")

    # The largest distance from a register to a group of its clock, for the header
    worst = (0, None)
    for name, (x, y) in registers.items():
        best = min(abs(x - gx) + abs(y - gy) for gx, gy in
                   (group_center(g["x"], g["y"], netlist) for g in placed if g["clock"] == domains[name]))
        worst = max(worst, (best, name))
    limit = DISTANCE[args.level]
    header = [
        f"# Spare groups of {netlist.design}: {len(placed)} groups of {len(GROUP_CELLS)} cells, each a run of",
        f"# {GROUP_SITES} sites in one row. x and y give the run's lower-left corner in um; the run takes",
        "# its row's orientation. chain is the scan chain that the group's two flops join.",
        f"# Written by scripts/spare_sites.py {' '.join(sys.argv[1:])}",
        f"# from the registers of {args.def_path}",
        f"# (SHA-256 {hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest()})",
        f"# {len(registers)} registers; the farthest, {worst[1]}, lies {worst[0] / u:.2f} um from a group",
        f"# of its clock, against {limit:.0f} um.",
        "group,clock,chain,x,y,role",
    ]
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    print(f"spare_sites: {len(placed)} groups to {args.out}, farthest register {worst[0] / u:.2f} um ({worst[1]})")
    if worst[0] > limit * u:
        print(f"spare_sites: FAIL, a register lies beyond {limit:.0f} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
