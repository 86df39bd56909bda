# Final views

source [file join [file dirname [info script]] settings.tcl]

flow_start final
flow_open eco 1

# Fill the rows with plain fillers of both implants. Decap cells placed
# after routing can break the spacing to wires.
filler_placement $final(fillers)
global_connect
check_placement

# Write the database, the DEF and the netlist
flow_save
write_verilog [file join $stage_dir $design.v]

# Extract the parasitics. The kit has one set of extraction rules, so this
# one SPEF serves the slow and the fast corner alike.
flow_extract [file join $stage_dir $design.spef]

# Merge the cells' GDS into the routed DEF with the platform's layer map.
# The macros have no GDS and stay empty, as black boxes.
set merge [file join $stage_dir merge_gds.py]
set file [open $merge w]
puts $file {import fnmatch
import sys
import klayout.db as db

tech_file, def_file, gds_out, empty_cells = sys.argv[1:5]
lefs = sys.argv[5].split()
libraries = sys.argv[6].split()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
layout = db.Layout()
layout.read(def_file, options)
print(f"merge: {def_file} read, top cell {layout.top_cell().name}")

cells = db.Layout()
for gds in libraries:
    cells.read(gds)

missing = []
top = layout.top_cell()
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if fnmatch.fnmatch(cell.name, empty_cells):
        cell.clear()
        continue
    source = cells.cell(cell.name)
    if source is None:
        if cell.name.lower().startswith("via") or "_via" in cell.name.lower():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    print("merge: no GDS for " + " ".join(sorted(missing)[:20]))
    sys.exit(1)
layout.write(gds_out)
print(f"merge: {gds_out} written")
}
close $file
set lefs [lmap lef [concat $::platform(TECH_LEF) $::platform(SC_LEF) $::platform(MACRO_LEF)] {file normalize $lef}]
set libraries [lmap gds $::platform(GDS_FILES) {file normalize $gds}]
exec [flow_input PYTHON_EXE python3] $merge [file normalize $::platform(KLAYOUT_TECH_FILE)] \
    [file normalize [file join $stage_dir $design.def]] [file normalize [file join $stage_dir $design.gds]] \
    {fake*} [join $lefs] [join $libraries] >@ stdout 2>@ stderr

flow_figures [list gds [file join $stage_dir $design.gds]]
