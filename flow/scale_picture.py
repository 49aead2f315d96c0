# ============================================================================
# scale_picture.py
# Scales a layout picture down to a small palette PNG
# ============================================================================

import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.save(target, "PNG")
