#!/usr/bin/env python3
# Layout picture from a database or GDS
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def lef_files(extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    ]
    return [os.path.join(platform, name) for name in names] + extra


def main():
    if len(sys.argv) < 3:
        print("usage: layout_picture.py IN.odb|IN.gds OUT.png [WIDTH HEIGHT] [EXTRA.lef ...]")
        return 2
    source = sys.argv[1]
    target = sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    height = int(sys.argv[4]) if len(sys.argv) > 4 else 500
    extra = sys.argv[5:]
    if not os.path.exists(source):
        print(f"layout_picture: no file {source}")
        return 1

    # write a DEF from the database
    options = db.LoadLayoutOptions()
    if source.endswith(".odb"):
        folder = tempfile.mkdtemp(prefix="picture_")
        layout_file = os.path.join(folder, "layout.def")
        script = os.path.join(folder, "write_def.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {source}\nwrite_def {layout_file}\nexit\n")
        print(f"layout_picture: writing DEF from {source}")
        subprocess.run(["openroad", "-no_splash", "-exit", script], check=True,
                       stdout=subprocess.DEVNULL)
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.lef_files = lef_files([os.path.abspath(path) for path in extra])
        options.lefdef_config.produce_special_routing = False
    else:
        layout_file = source

    # draw the whole hierarchy
    view = lay.LayoutView()
    view.load_layout(layout_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(target, width, height)
    print(f"layout_picture: wrote {target} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
