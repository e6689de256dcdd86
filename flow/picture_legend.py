# Legend of the layout pictures
import pya


def add_legend(layout, cell, die, entries, text_layer):
    """Draw a swatch and a label for each (layer, label) entry right of the die, and frame the view.

    The labels are polygons, so that their size follows the die and not the viewer's text settings.
    Returns the box to zoom to and the image width that keeps the die at its scale in 1120 x 820.
    """
    pitch = die.height() // 24
    generator = pya.TextGenerator.default_generator()
    magnification = 0.45 * pitch * layout.dbu / 0.7
    swatch_left = die.right + pitch
    legend_right = swatch_left
    half = int(0.35 * pitch)
    for row, (layer, label) in enumerate(entries):
        centre = die.top - pitch * row - pitch // 2
        swatch = pya.Box(swatch_left, centre - half, swatch_left + 2 * half, centre + half)
        cell.shapes(layer).insert(swatch)
        glyphs = generator.text(label, layout.dbu, magnification)
        glyphs.move(swatch.right + int(0.4 * pitch), centre - glyphs.bbox().center().y)
        cell.shapes(text_layer).insert(glyphs)
        legend_right = max(legend_right, glyphs.bbox().right)

    # Widen the image by the legend and keep the scale of the die alone
    margin = pitch * 3 // 4
    scene = pya.Box(die.left, die.bottom, legend_right, die.top).enlarged(margin, margin)
    scale = min(1120 / (die.width() + 2 * margin), 820 / (die.height() + 2 * margin))
    image_width = max(1120, int(scale * scene.width()) + 1)
    return scene.to_dtype(layout.dbu), image_width
