#!/usr/bin/env python3
"""The chip's seal ring and fill with sparser Metal1 fill, for a level whose
cells take Metal1 near the deck's upper bar."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import sealring_fill  # noqa: E402

# Lanes of 5 um between the Metal1 fill cells outside the dense area, where
# the released fill takes 4 um
sealring_fill.SPARSE_LANE["Metal1"] = 5.0

if __name__ == "__main__":
    sealring_fill.main()
