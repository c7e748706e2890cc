import struct
import sys
import zlib

boxes, picture = sys.argv[1], sys.argv[2]
width = 2400

colors = {
    'macro': (96, 96, 96), 'u_input': (31, 119, 180), 'u_coef': (23, 190, 207), 'u_row_lane_0': (44, 160, 44),
    'u_row_lane_1': (152, 223, 138), 'u_transpose': (188, 189, 34), 'u_col_lane_0': (214, 39, 40),
    'u_col_lane_1': (255, 152, 150), 'u_output': (148, 103, 189), 'u_sequencer': (140, 86, 75),
    'u_regs': (227, 119, 194), 'u_params': (247, 182, 210), 'u_through': (255, 127, 14), 'other': (150, 150, 150),
}

with open(boxes) as lines:
    records = [line.split() for line in lines]
die = [float(value) for value in records[0][1:]]
scale = (width - 1) / die[2]
height = int(die[3] * scale) + 1
pixels = [bytearray(b'\xff' * (3 * width)) for _ in range(height)]

# macros first, cells on top, each cell at least one pixel
for name, *corners in sorted(records[1:], key=lambda record: record[0] != 'macro'):
    x0, y0, x1, y1 = (float(value) for value in corners)
    color = bytes(colors.get(name, colors['other']))
    left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
    bottom, top = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
    for row in range(height - top, height - bottom):
        pixels[row][3 * left:3 * right] = color * (right - left)

# die outline
for row in (0, height - 1):
    pixels[row][:] = b'\x00' * (3 * width)
for row in pixels:
    row[0:3] = row[-3:] = b'\x00\x00\x00'


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))


raw = b''.join(b'\x00' + bytes(row) for row in pixels)
with open(picture, 'wb') as output:
    output.write(b'\x89PNG\r\n\x1a\n')
    output.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    output.write(chunk(b'IEND', b''))
