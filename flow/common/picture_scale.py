import os
import pya

# The flow's own picture of a routed level, scaled down for the README
image = pya.QImage(os.environ["PICTURE_SOURCE"])
if image.isNull():
    raise RuntimeError("cannot read " + os.environ["PICTURE_SOURCE"])
width = int(os.environ.get("PICTURE_WIDTH", "800"))
small = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
if not small.save(os.environ["PICTURE_PNG"], "PNG"):
    raise RuntimeError("cannot write " + os.environ["PICTURE_PNG"])
