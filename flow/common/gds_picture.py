# ============================================================================
# gds_picture.py : small PNG of a level's final GDS
# ============================================================================
"""Usage: gds_picture.py LAYOUT.gds OUT.png WIDTH HEIGHT"""

import sys

import klayout.lay as lay


def main():
    gds_file, png_file = sys.argv[1], sys.argv[2]
    width, height = int(sys.argv[3]), int(sys.argv[4])

    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
