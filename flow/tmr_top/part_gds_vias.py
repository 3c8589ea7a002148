import klayout.db as db

# Both levels name their DEF vias alike (VIA_VIA45_1_2_58_58), but the partition's wide M5
# straps give its vias other enclosures. Merged under one name, the partition's via replaced
# the top's and shorted the top's M5 straps, so the partition's via cells get a prefix.
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA"):
        layout.rename_cell(cell.cell_index(), "tmr_part_" + cell.name)
        renamed += 1
layout.write(target)
print(f"part_gds_vias: {renamed} via cells renamed")
