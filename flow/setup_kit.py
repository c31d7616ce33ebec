#!/usr/bin/env python3
# ============================================================================
# setup_kit.py  ASAP7 views and macro list for the flow
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

WITHDRAWN = {"fakeram_256x128"}
CORNERS = ("SS", "TT", "FF")
VT_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIB_TEMPLATE = re.compile(
    r"asap7sc7p5t_(\w+?)_PLACEHOLDERVT_(SS|TT|FF)_nldm_(\d+)\.lib(\.gz)?")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("setup_kit: FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not (path / "config.mk").is_file():
        sys.exit(f"setup_kit: no ASAP7 platform under {path}")
    return path


def require(path):
    if not path.is_file():
        sys.exit(f"setup_kit: missing kit file {path}")
    return path


# ----------------------------------------------------------------------------
# Standard-cell Liberty by corner and Vt
# ----------------------------------------------------------------------------

def cell_libraries(platform):
    # Take the groups and release dates that the platform's own set-up names,
    # because the kit ships two releases of some groups side by side.
    text = (platform / "config.mk").read_text()
    groups = {}
    for group, corner, date, gz in LIB_TEMPLATE.findall(text):
        groups.setdefault(corner, {})[group] = (date, gz)

    lib_dir = platform / "lib" / "NLDM"
    libraries = {}
    for corner in CORNERS:
        if corner not in groups:
            sys.exit(f"setup_kit: the platform names no {corner} libraries")
        for vt, tag in VT_TAGS.items():
            files = []
            for group, (date, gz) in sorted(groups[corner].items()):
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib{gz}"
                files.append(require(lib_dir / name))
            libraries[corner, tag] = files
    return libraries


# ----------------------------------------------------------------------------
# Macros found in the installed kit
# ----------------------------------------------------------------------------

def macro_views(platform):
    macros = {}
    for lef in sorted((platform / "lef").glob("fakeram*.lef")):
        name = lef.stem
        lib = platform / "lib" / "NLDM" / f"{name}.lib"
        if name in WITHDRAWN or not lib.is_file():
            continue
        macros[name] = (lef, lib)
    return macros


# ----------------------------------------------------------------------------
# Output fragments
# ----------------------------------------------------------------------------

def tcl_list(paths):
    return "[list " + " ".join(f"{{{p}}}" for p in paths) + "]"


def write_tcl(path, platform, libraries, macros):
    lines = [
        "# ============================================================================",
        "# kit.tcl  ASAP7 views, written by flow/setup_kit.py",
        "# ============================================================================",
        "",
        f"set kit(platform)   {{{platform}}}",
        f"set kit(tech_lef)   {{{platform / 'lef' / 'asap7_tech_1x_201209.lef'}}}",
        f"set kit(tracks)     {{{platform / 'openRoad' / 'make_tracks.tcl'}}}",
        f"set kit(set_rc)     {{{platform / 'setRC.tcl'}}}",
        f"set kit(rcx_rules)  {{{platform / 'rcx_patterns.rules'}}}",
        "set kit(site)       asap7sc7p5t",
        "set kit(vt_tags)    {R L SL}",
        "",
    ]
    for tag in VT_TAGS.values():
        lef = require(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        lines.append(f"set kit(cell_lef,{tag}) {{{lef}}}")
    lines.append("")
    for (corner, tag), files in libraries.items():
        lines.append(f"set kit(libs,{corner},{tag}) {tcl_list(files)}")
    lines.append("")
    lines.append(f"set kit(macros) [list {' '.join(macros)}]")
    for name, (lef, lib) in macros.items():
        lines.append(f"set kit(macro_lef,{name}) {{{lef}}}")
        lines.append(f"set kit(macro_lib,{name}) {{{lib}}}")
    path.write_text("\n".join(lines) + "\n")


def write_make(path, platform, libraries, macros):
    lines = [
        "# ============================================================================",
        "# kit.mk  ASAP7 views, written by flow/setup_kit.py",
        "# ============================================================================",
        "",
        f"KIT_PLATFORM := {platform}",
        f"KIT_TECH_LEF := {platform / 'lef' / 'asap7_tech_1x_201209.lef'}",
    ]
    for tag in VT_TAGS.values():
        lines.append(f"KIT_CELL_LEF_{tag} := "
                     f"{platform / 'lef' / f'asap7sc7p5t_28_{tag}_1x_220121a.lef'}")
    for (corner, tag), files in libraries.items():
        lines.append(f"KIT_LIBS_{corner}_{tag} := " + " ".join(map(str, files)))
    lines.append(f"KIT_MACROS := {' '.join(macros)}")
    for name, (lef, lib) in macros.items():
        lines.append(f"KIT_MACRO_LEF_{name} := {lef}")
        lines.append(f"KIT_MACRO_LIB_{name} := {lib}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 kit fragments.")
    parser.add_argument("--out", default="build/kit", help="output folder")
    args = parser.parse_args()

    platform = platform_dir()
    libraries = cell_libraries(platform)
    macros = macro_views(platform)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(out / "kit.tcl", platform, libraries, macros)
    write_make(out / "kit.mk", platform, libraries, macros)
    print(f"setup_kit: {len(macros)} macros, withdrawn: {', '.join(sorted(WITHDRAWN))}")


if __name__ == "__main__":
    main()
