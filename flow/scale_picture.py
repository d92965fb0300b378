# Scales a layout picture to a small indexed PNG for the documents (run by klayout -zz).
import pya

image = pya.QImage(src)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(dst):
    raise RuntimeError("cannot write " + dst)
