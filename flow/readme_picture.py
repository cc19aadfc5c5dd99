import pya

strip_png = "doc/layout.png"
compact_png = "doc/layout_compact.png"
small_png = "doc/layout_small.png"
width = 800
gap = 12

strip = pya.QImage(strip_png)
compact = pya.QImage(compact_png)
for name, picture in ((strip_png, strip), (compact_png, compact)):
    if picture.isNull():
        raise RuntimeError(f"cannot read {name}")

# Both footprints are 899.64 um tall and each picture spans its die, so pictures of one height
# share one scale. The compact one keeps the west end aligned with the strip's.
height = round(width * strip.height() / strip.width())
compact_width = round(height * compact.width() / compact.height())
if compact_width > width:
    raise RuntimeError(f"{compact_png} is wider than {strip_png} at one scale")

canvas = pya.QImage(width, 2 * height + gap, pya.QImage.Format_RGB32)
canvas.fill(0xffffff)
painter = pya.QPainter(canvas)
painter.drawImage(0, 0, strip.scaled(width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation))
painter.drawImage(0, height + gap,
                  compact.scaled(compact_width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation))
painter.end()

# A palette of 256 colours keeps the file near 100 kB, against 460 kB in full colour.
palette = canvas.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not palette.save(small_png, "PNG", 0):
    raise RuntimeError(f"cannot write {small_png}")
