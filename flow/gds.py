#!/usr/bin/env python3
# ============================================================================
# gds.py
# GDS of a level from its DEF and the cell layouts
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

SRAM_MACROS = ["fakeram7_128x64", "fakeram_256x64"]
PARTITIONS  = {"dunite_fec": ["fec_slice", "fec_stats"]}

# Cell name suffix of each threshold flavour and the tag of its files
FLAVOURS = {"_ASAP7_75t_R": "R", "_ASAP7_75t_L": "L", "_ASAP7_75t_SL": "SL", "_ASAP7_75t_SRAM": "SRAM"}

# Words of a DEF routing statement that are no via names
DEF_WORDS = {"NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "STYLE", "MASK", "RECT", "VIRTUAL",
             "+", "-", ";", "(", ")"}


# ============================================================================
# Helpers
# ============================================================================

def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def def_sections(path):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail(f"{path} names no design")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    return design.group(1), sections


def component_masters(section):
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M))


# A via in a routing statement is the word that follows a point, and a
# DO n BY m array counts n times m.
def via_uses(section):
    uses = Counter()
    words = section.split()
    index = 0
    while index < len(words):
        if words[index] != ")":
            index += 1
            continue
        index += 1
        if index < len(words) and words[index] == "MASK":
            index += 2
        if index >= len(words) or words[index] in DEF_WORDS:
            continue
        name = words[index]
        count = 1
        if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
            count = int(words[index + 2]) * int(words[index + 4])
        uses[name] += count
        index += 1
    return uses


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))


# ============================================================================
# Inputs
# ============================================================================

parser = argparse.ArgumentParser(description="Streams a level's DEF to GDS with the cell layouts merged in.")
parser.add_argument("level")
parser.add_argument("--build", default="build", help="build folder of the outline (default build)")
parser.add_argument("--def", dest="def_path", help="DEF to stream (default BUILD/LEVEL/final.def)")
parser.add_argument("--out", help="GDS to write (default BUILD/LEVEL/final.gds)")
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                    help="layout of a partition in place of BUILD/NAME/final.gds")
arguments = parser.parse_args()

level     = arguments.level
build     = Path(arguments.build)
def_path  = Path(arguments.def_path or build / level / "final.def")
out_path  = Path(arguments.out or build / level / "final.gds")
blocks    = PARTITIONS.get(level, [])
block_gds = {block: build / block / "final.gds" for block in blocks}
for entry in arguments.block:
    name, _, path = entry.partition("=")
    if name not in block_gds:
        fail(f"{name} is no partition of {level}")
    block_gds[name] = Path(path)

if not def_path.is_file():
    fail(f"missing DEF {def_path}")

if os.environ.get("PLATFORM_DIR"):
    platform = Path(os.environ["PLATFORM_DIR"])
elif os.environ.get("FLOW_HOME"):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
else:
    fail("neither PLATFORM_DIR nor FLOW_HOME is set")

design, sections = def_sections(def_path)
if design != level:
    fail(f"{def_path} holds design {design}, not {level}")
masters = component_masters(sections["COMPONENTS"])

# ============================================================================
# LEF and cell layouts
# ============================================================================

# The LEF paths are given whole. Paths taken relative to the DEF's folder
# lose every via of the technology LEF, with only a warning.
flavours   = sorted({FLAVOURS[suffix] for master in masters for suffix in FLAVOURS if master.endswith(suffix)})
tech_lef   = platform / "lef/asap7_tech_1x_201209.lef"
cell_lefs  = [platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
cell_gds   = [platform / f"gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours]
sram_lefs  = [platform / f"lef/{macro}.lef" for macro in SRAM_MACROS if macro in masters]
block_lefs = [build / block / "views" / f"{block}.lef" for block in blocks]

lef_files = [tech_lef] + cell_lefs + sram_lefs + block_lefs
for path in lef_files + cell_gds + list(block_gds.values()):
    if not path.is_file():
        fail(f"missing {path}")

known = set().union(*(lef_macros(path) for path in lef_files[1:]))
unknown = sorted(set(masters) - known)
if unknown:
    fail(f"no LEF for {', '.join(unknown)}")

technology = db.Technology()
technology.load(str(platform / "KLayout/asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(path.resolve()) for path in lef_files]
lefdef.read_lef_with_def = False

# Each level names its vias apart, so that a partition's via cell never
# stands in for a parent's via of the same name.
lefdef.via_cellname_prefix = f"{level}_VIA_"

# Placement blockages and regions are no mask layers and have no number in
# the layer map, so they stay out of the GDS.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# ============================================================================
# Merge
# ============================================================================

# The DEF brings every macro as an empty cell because the LEFs name a
# FOREIGN layout. A layout read later fills an empty cell of its name and
# skips a cell that is already filled, so each standard cell is taken once.
layout = db.Layout()
layout.read(str(def_path), options)
top = layout.cell(level)
if top is None:
    fail(f"{def_path} gave no cell {level}")

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in [block_gds[block] for block in blocks] + cell_gds:
    print(f"merging {path}")
    layout.read(str(path), merge)

# The kit files bring all their cells, and only those under the level stay.
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell_index, -1)
if len(layout.top_cells()) != 1:
    fail("the merged layout has more than one top cell")

# ============================================================================
# Checks
# ============================================================================

# The SRAMs have no layout in the kit. They stay empty, are written as cells
# of their own and are black boxes to sign-off.
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.name in SRAM_MACROS:
        cell.ghost_cell = False
    elif cell.is_empty():
        missing.append(cell.name)
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")

# Every via of the DEF must stand in the top cell as an instance of a via
# cell with shapes.
expected = via_uses(sections["SPECIALNETS"]) + via_uses(sections["NETS"])
placed = Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(lefdef.via_cellname_prefix):
        placed[name[len(lefdef.via_cellname_prefix):]] += instance.size()
lost = []
for name in sorted(set(expected) | set(placed)):
    cell = layout.cell(lefdef.via_cellname_prefix + name)
    if placed[name] != expected[name] or cell is None or cell.is_empty():
        lost.append(f"{name} ({expected[name]} in the DEF, {placed[name]} placed)")
if lost:
    fail("vias lost in streaming: " + "; ".join(lost))

# No time stamps, so that the same inputs give the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
out_path.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(out_path), save)

called = sorted(layout.cell(index).name for index in top.called_cells())
standard_cells = sum(1 for name in called if name.endswith(tuple(FLAVOURS)))
print(f"{level}: {sum(masters.values())} components of {len(masters)} masters, "
      f"{standard_cells} standard cells with layout, {sum(placed.values())} vias of {len(placed)} kinds")
print(f"SRAM macros without layout: {', '.join(name for name in called if name in SRAM_MACROS) or 'none'}")
print(f"partitions merged: {', '.join(f'{block} from {block_gds[block]}' for block in blocks) or 'none'}")
print(f"wrote {out_path}")
