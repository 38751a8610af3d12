# ------------------------------------------------------------------------------
# gds_merge.py : a level's DEF streamed with its cells' and hardened blocks' GDS
# ------------------------------------------------------------------------------

# Run by klayout -zz -r with -rd tech_file, in_def, design_name, cell_files
# (the standard cells), macro_files (hardened blocks, read last) and out_file.
#
# The flow's def2stream reads every file into one layout, where cells of one
# name are merged. A hardened block's GDS holds its own copies of the
# standard cells and the vias of its own DEF, so the merge drew each standard
# cell twice inside the block, and where a via of the top's DEF had the name
# of a different one of the block (VIA_VIA45_1_2_58_58, 184 against 384 nm
# high) it drew both shapes in each: the block was no longer drawn as in its
# own GDS. Here the top's vias take the design's name as a prefix, a block's
# GDS is read with clashing cells renamed, and each renamed cell that has the
# same shapes as the cell of its name is replaced by that cell. The block's
# top cell replaces its empty LEF cell. Cells still empty are errors unless
# GDS_ALLOW_EMPTY matches them.

import os
import re
import sys

import pya


def fail(message):
    print("[ERROR] " + message)
    sys.exit(1)


def same_shapes(layout, a, b):
    """True when cells a and b draw the same shapes on every layer."""
    if a.bbox() != b.bbox():
        return False
    for layer in layout.layer_indexes():
        first = pya.Region(a.begin_shapes_rec(layer))
        second = pya.Region(b.begin_shapes_rec(layer))
        if not (first ^ second).is_empty():
            return False
    return True


def replace_cell(layout, old, new):
    """Every instance of old now places new; old is deleted."""
    for parent in list(old.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = new.cell_index()
    layout.delete_cell(old.cell_index())


tech = pya.Technology()
tech.load(tech_file)  # noqa: F821 - set by klayout -rd
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)  # noqa: F821
top = layout.cell(design_name)  # noqa: F821
if top is None:
    fail("no cell %s in %s" % (design_name, in_def))  # noqa: F821

# LEF cells lose their abstract shapes; the DEF's vias stay, under the
# design's name
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = design_name + "_" + cell.name  # noqa: F821
    elif not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for path in cell_files.split():  # noqa: F821
    layout.read(path)

renaming = pya.LoadLayoutOptions()
renaming.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
suffix = re.compile(r"^(.*)\$\d+$")
for path in macro_files.split():  # noqa: F821
    before = set(cell.cell_index() for cell in layout.each_cell())
    layout.read(path, renaming)
    added = [cell for cell in layout.each_cell() if cell.cell_index() not in before]
    kept = replaced = 0
    for cell in added:
        match = suffix.match(cell.name)
        if not match:
            continue
        base = layout.cell(match.group(1))
        if base is None:
            continue
        if base.is_empty():
            # The block's own top cell, or a cell of it that the DEF drew empty
            name = base.name
            replace_cell(layout, base, cell)
            cell.name = name
            replaced += 1
        elif same_shapes(layout, base, cell):
            replace_cell(layout, cell, base)
            kept += 1
        else:
            print("[INFO] %s keeps its own %s" % (path, cell.name))
    print("[INFO] %s: %d cells read, %d shared with the cells already read, %d empty cells filled"
          % (path, len(added), kept, replaced))

# The design's tree alone, as def2stream writes it
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)  # noqa: F821

allow = os.environ.get("GDS_ALLOW_EMPTY", "")
pattern = re.compile(allow) if allow else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if pattern is not None and pattern.match(cell.name):
            print("[WARNING] LEF Cell '%s' ignored. Matches GDS_ALLOW_EMPTY." % cell.name)
        else:
            print("[ERROR] LEF Cell '%s' has no matching GDS/OAS cell." % cell.name)
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:  # noqa: F821
        print("[ERROR] Found orphan cell '%s'" % cell.name)
        errors += 1

result.write(out_file)  # noqa: F821
print("[INFO] wrote %s, %d cells" % (out_file, result.cells()))  # noqa: F821
sys.exit(1 if errors else 0)
