#!/usr/bin/env python3
"""Layout picture"""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Collect the technology, cell and macro abstracts
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name + ".lef")
             for name in ("fakeregfile_128x64", "fakeram7_128x64", "fakeram7_64x256")]
    for path in lefs + [args.def_file]:
        if not os.path.exists(path):
            sys.exit("layout_picture: missing " + path)

    # Read the placed design
    print("layout_picture: reading", args.def_file)
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Draw cell outlines and macros from above
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("layout_picture: wrote", args.out, args.width, "x", height)


if __name__ == "__main__":
    main()
