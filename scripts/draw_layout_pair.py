# Two layouts side by side at one scale, each labelled with its name and die size
# LEFT_DEF=build/lumihist/final.def LEFT_LABEL=lumihist RIGHT_DEF=build/lumihist_compact/final.def \
#   RIGHT_LABEL=lumihist_compact PNG=runs/layout_pair.png klayout -zz -r scripts/draw_layout_pair.py

import pya, os

width = int(os.environ.get("WIDTH", "1000"))
gap = 250000
label_height = 90000

# Shapes of each DEF
# draw_layout.py has no functions, so we run its part above the "# Picture" heading once per DEF and take the
# layout that it leaves. Stop if that heading is gone, since the part would then also write a picture.
# Errors are raised as RuntimeError, because klayout -r exits with 0 on a SystemExit that carries a message.
source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "draw_layout.py")
text = open(source).read()
if "\n# Picture\n" not in text:
    raise RuntimeError("draw_layout_pair: no '# Picture' heading in " + source)
build_part = compile(text.split("\n# Picture\n")[0], source, "exec")

sides = []
for side in ("LEFT", "RIGHT"):
    for name in (side + "_DEF", side + "_LABEL"):
        if not os.environ.get(name):
            raise RuntimeError("draw_layout_pair: " + name + " is not set")
    os.environ["DEF"] = os.environ[side + "_DEF"]
    namespace = {}
    exec(build_part, namespace)
    sides.append((os.environ[side + "_LABEL"], namespace["layout"]))

# Both in one layout
pair = pya.Layout()
pair.dbu = 0.001
top = pair.create_cell("pair")
l_label = pair.layer(7, 0)
generator = pya.TextGenerator.default_generator()
magnification = label_height / (generator.height() * generator.dbu() / pair.dbu)
x = 0
for label, layout in sides:
    cell = pair.create_cell(label)
    cell.copy_tree(layout.top_cell())
    die = pya.Region(layout.top_cell().begin_shapes_rec(layout.layer(4, 0)))
    box = die.bbox()
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(x - box.left, -box.bottom)))

    # Label below the die, in two lines, since KLayout's text font has no line break
    area = die.area() * layout.dbu * layout.dbu * 1e-6
    size = "%.2f x %.2f um, %.3f mm2" % (box.width() * layout.dbu, box.height() * layout.dbu, area)
    right = box.width()
    for line, caption in enumerate((label, size)):
        glyphs = generator.text(caption, pair.dbu, magnification)
        glyphs.move(x, -label_height * (2 + 1.5 * line) - glyphs.bbox().bottom)
        top.shapes(l_label).insert(glyphs)
        right = max(right, glyphs.bbox().width())
    x += right + gap

# Picture
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(pair)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {1: 0x2f6fbf, 2: 0x9a9a9a, 3: 0xe0e0e0, 4: 0x202020, 5: 0xd02020, 6: 0xff8c00, 7: 0x202020}
it = view.begin_layers()
while not it.at_end():
    properties = it.current()
    number = int(properties.source.split("/")[0].split()[-1]) if "/" in properties.source else 0
    properties.fill_color = properties.frame_color = colors.get(number, 0x000000)
    properties.dither_pattern = 1 if number == 4 else 0
    properties.width = 2 if number == 4 else 0
    view.set_layer_properties(it, properties)
    it.next()
view.max_hier()

# Same scale for both, with the picture's aspect ratio taken from the view box
frame = top.bbox().enlarged(60000, 60000)
height = round(width * frame.height() / frame.width())
view.zoom_box(pya.DBox(frame.left * pair.dbu, frame.bottom * pair.dbu, frame.right * pair.dbu, frame.top * pair.dbu))
view.save_image(os.environ["PNG"], width, height)
print("draw_layout_pair: %s, %d x %d px, %.3f um per pixel" % (os.environ["PNG"], width, height,
                                                                frame.width() * pair.dbu / width))
