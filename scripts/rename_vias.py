import pya

# The via cells that the stream writes take their names from the level's own via definitions, so two levels can
# hold cells of one name and different shapes, and the merge keeps only one of them. The engine's copies get its
# name in front.
layout = pya.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
layout.write(target)
print(f"rename_vias: {renamed} via cells of {source} renamed with {prefix}")
