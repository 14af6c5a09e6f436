#!/usr/bin/env python3
"""Picture shrink by box averaging"""

import sys

import klayout.lay as lay
import numpy as np

if len(sys.argv) != 4:
    sys.exit("usage: shrink_picture.py SOURCE_PNG TARGET_PNG FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Read the pixels, which follow a header of width and height
picture = lay.PixelBuffer.read_png(source)
width, height = picture.width(), picture.height()
pixels = np.frombuffer(picture.to_bytes(), dtype=np.uint32)[2:].reshape(height, width)

# Average each channel over blocks of factor x factor pixels
# Levels are rounded to steps of 16, so that the file stays small.
height, width = height // factor * factor, width // factor * factor
pixels = pixels[:height, :width]
shrunk = np.full((height // factor, width // factor), 0xFF000000, dtype=np.uint32)
for shift in (0, 8, 16):
    channel = ((pixels >> shift) & 0xFF).astype(np.float32)
    mean = channel.reshape(height // factor, factor, width // factor, factor).mean(axis=(1, 3))
    shrunk |= (np.round(mean / 16) * 16).clip(0, 255).astype(np.uint32) << shift

header = np.array([width // factor, height // factor], dtype=np.uint32).tobytes()
lay.PixelBuffer.from_bytes(header + shrunk.tobytes()).write_png(target)
print(f"picture: {target}, {width // factor} x {height // factor} pixels")
