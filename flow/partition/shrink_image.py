#!/usr/bin/env python3
"""Layout picture shrink"""

import struct
import sys
import zlib

import klayout.lay as lay
import numpy


def read_png(path):
    picture = lay.PixelBuffer.read_png(path)
    width, height = picture.width(), picture.height()
    pixels = numpy.frombuffer(picture.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width)
    return numpy.stack([(pixels >> shift) & 0xFF for shift in (16, 8, 0)], axis=2).astype(numpy.float32)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        print("usage: shrink_image.py SOURCE.png TARGET.png FACTOR")
        return 1
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    pixels = read_png(source)
    height, width = pixels.shape[0] // factor * factor, pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    shrunk = numpy.round(blocks.mean(axis=(1, 3)) / 32) * 32
    write_png(target, shrunk.clip(0, 255))
    print(f"wrote {target}, {width // factor} x {height // factor} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
