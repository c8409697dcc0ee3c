#!/usr/bin/env python3
"""Palette PNG rewrite"""

import argparse
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    """Return an RGBA or RGB image from an 8-bit PNG as an array."""
    data = open(path, "rb").read()
    position, chunks = 8, []
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        chunks.append((data[position + 4:position + 8], data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour = struct.unpack(">IIBB", header[:10])
    if depth != 8 or colour not in (2, 6):
        raise SystemExit(f"png_palette: {path} is not 8-bit RGB or RGBA")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=start + 1).astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        elif kind in (1, 3, 4):
            # Undo the left-dependent filters one pixel at a time.
            current = line.copy()
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) >> 1
                else:
                    corner = previous[index - channels] if index >= channels else 0
                    guess = left + up - corner
                    near = [abs(guess - left), abs(guess - up), abs(guess - corner)]
                    predictor = (left, up, corner)[near.index(min(near))]
                current[index] = (current[index] + predictor) & 0xFF
        else:
            raise SystemExit(f"png_palette: unknown filter {kind}")
        image[row] = current
        previous = current
    return image.reshape(height, width, channels).astype(np.uint8)


def write_palette_png(path, image, count):
    """Write an image as an indexed PNG of its most frequent colours."""
    height, width, _ = image.shape
    pixels = image[:, :, :3].reshape(-1, 3).astype(np.int32)
    colours, index, frequency = np.unique(pixels, axis=0, return_inverse=True, return_counts=True)
    palette = colours[np.argsort(-frequency)[:count]]

    # Map each colour to the nearest one kept
    distance = ((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    nearest = distance.argmin(axis=1)
    rows = nearest[index.reshape(-1)].reshape(height, width).astype(np.uint8)
    colours = palette
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", colours.astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    return len(colours)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colours", type=int, default=64)
    args = parser.parse_args()
    count = write_palette_png(args.target, read_png(args.source), min(256, args.colours))
    print(f"png_palette: wrote {args.target} with {count} colours")


if __name__ == "__main__":
    sys.exit(main())
