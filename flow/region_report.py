#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import footprint, read_settings  # noqa: E402
from layout_data import Def, lane_regions, read_floorplan, read_lef_sizes  # noqa: E402

PHYSICAL = ("tapvpwrvgnd", "fill_", "decap_", "diode")


def clipped_area(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(0.0, width) * max(0.0, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--views", default=os.environ.get("FLOW_VIEWS", ""))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = os.path.dirname(os.path.abspath(__file__))
    settings = read_settings(os.path.join(flow, "settings.tcl"))
    plan = read_floorplan(os.path.join(os.path.dirname(args.def_file), "floorplan.tcl"))
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    masters = [settings["coef_master"], settings["list_master"]]
    sizes = read_lef_sizes([os.path.join(pdk, "lef", "sky130_fd_sc_hd.lef")] +
                           [os.path.join(args.views, name + ".lef") for name in masters])
    layout = Def(args.def_file)
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])

    blocked = []
    cells = []
    for name, (master, _status, location, orient) in layout.components.items():
        if location is None or master not in sizes:
            continue
        box = footprint(location, orient, sizes[master])
        if master in masters:
            blocked.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
        elif not any(word in master for word in PHYSICAL):
            cells.append(box)

    rows = []
    total_cells = 0.0
    total_free = 0.0
    for name, region in lane_regions(plan):
        area = (region[2] - region[0]) * (region[3] - region[1])
        free = area - sum(clipped_area(box, region) for box in blocked)
        used = sum(clipped_area(box, region) for box in cells)
        total_cells += used
        total_free += free
        rows.append((name, region[0], region[2], free, used))

    lines = ["region      west (um)  east (um)  free (um2)  cells (um2)  utilization",
             "==========  =========  =========  ==========  ===========  ==========="]
    for name, west, east, free, used in rows:
        lines.append(f"{name:<10}  {west:9.1f}  {east:9.1f}  {free:10.0f}  {used:11.0f}  {100 * used / free:10.1f}%")
    lines.append(f"{'block':<10}  {'':9}  {'':9}  {total_free:10.0f}  {total_cells:11.0f}  "
                 f"{100 * total_cells / total_free:10.1f}%")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
