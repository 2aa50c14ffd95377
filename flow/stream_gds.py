import glob
import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["IN_DEF"]
gds_file = os.environ["OUT_GDS"]
macro_names = os.environ["MACROS"].split()

technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# absolute LEF paths, because the technology counts its own from the DEF
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(kit, "lef", name + ".lef") for name in macro_names]
config.lef_files = lefs
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts in place of the LEF views; the memories have no layout in
# the kit, so they keep their LEF pins and stand as black boxes
replaced = set()
for path in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# every master is a cell layout, a via with its shapes, or a memory
used = {}
for instance in top.each_inst():
    used[instance.cell.name] = instance.cell
missing = []
for name, cell in sorted(used.items()):
    if name in macro_names:
        print(f"black box {name}")
    elif name not in replaced and (name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_R")
                                   or name.endswith("_ASAP7_75t_SL") or cell.is_empty()):
        missing.append(name)
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file} with {len(used)} masters, {len(replaced & set(used))} from cell layouts")
