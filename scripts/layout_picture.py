# ==============================================================================
#  layout_picture.py           The README's small picture of the routed block
# ==============================================================================

import argparse

from PIL import Image


parser = argparse.ArgumentParser()
parser.add_argument("--picture", required=True, help="build/serow_rue/final.png of make layout")
parser.add_argument("--output", default="doc/figures/layout.png")
arguments = parser.parse_args()

# A palette of 256 colours keeps the picture small enough for the README
image = Image.open(arguments.picture).convert("RGB")
image.resize((640, round(640 * image.height / image.width))).quantize(256).save(arguments.output)
print(f"layout_picture: {arguments.output} from {arguments.picture}")
