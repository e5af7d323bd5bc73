#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts in place of their LEF views."""

import argparse
import os

import klayout.db as db

import physical


# A macro's view lies in the project (or its build) where such a file exists, else in the kit
def project_or_kit(path, kit):
    return os.path.abspath(path) if os.path.exists(path) else os.path.join(kit, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-gds", nargs="*", help="layouts of the level's hardened blocks, in place of its settings' list")
    args = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = physical.read_settings(os.path.join(flow_dir, args.level, "settings.tcl"))
    kit = physical.platform_dir()
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(kit, path) for path in ["lef/asap7_tech_1x_201209.lef"] + physical.KIT_LEFS]
    config.lef_files += [project_or_kit(path, kit) for path in settings["extra_lefs"]]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
                                 for flavor in ("R", "L", "SL")]
    macro_gds = settings.get("extra_gds", []) if args.macro_gds is None else args.macro_gds
    config.macro_layout_files += [os.path.abspath(path) for path in macro_gds]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top.name != settings["design"]:
        raise SystemExit(f"merge_gds: top cell {top.name}, expected {settings['design']}")
    # No dates in the file, so that the same layout gives the same bytes
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
