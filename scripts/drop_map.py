import ast
import re
import struct
import sys
import zlib

import numpy

voltage_path, net, volts, out_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
config_path = sys.argv[5] if len(sys.argv) > 5 else None
limit_pct = 2.0
pixel_um = 1.0
scale = 2

# drop of each cell pin in percent of the supply, from the sign-off drop run
xs, ys, drops = [], [], []
with open(voltage_path) as table:
    next(table)
    for line in table:
        fields = line.rstrip("\n").split(",")
        voltage = float(fields[5])
        xs.append(float(fields[3]))
        ys.append(float(fields[4]))
        drops.append(100.0 * ((volts - voltage) if net != "VSS" else voltage) / volts)
if not drops:
    sys.exit(f"{voltage_path} holds no pin")
xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

# worst drop in each pixel, white where no pin lies
width = int(numpy.ceil(xs.max() / pixel_um)) + 2
height = int(numpy.ceil(ys.max() / pixel_um)) + 2
worst = numpy.full((height, width), numpy.nan)
columns = (xs / pixel_um).astype(int)
rows = height - 1 - (ys / pixel_um).astype(int)
order = numpy.argsort(drops)
worst[rows[order], columns[order]] = drops[order]

# blue through green and yellow to red at the limit, dark red above it
stops = numpy.array([[0.0, 40, 60, 170], [0.35, 40, 170, 200], [0.6, 120, 200, 80],
                     [0.8, 250, 210, 50], [1.0, 220, 40, 30]])


def colour(values):
    share = numpy.clip(values / limit_pct, 0.0, 1.0)
    rgb = numpy.stack([numpy.interp(share, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)
    rgb[values > limit_pct] = (120, 0, 0)
    return rgb


# Pins lie on the rails, so a pixel row between rails can hold none: it takes the row below.
gaps = numpy.isnan(worst[:-1]) & ~numpy.isnan(worst[1:])
worst[:-1][gaps] = worst[1:][gaps]

image = numpy.full((height, width, 3), 255.0)
placed = ~numpy.isnan(worst)
image[placed] = colour(worst[placed])
image = image.repeat(scale, axis=0).repeat(scale, axis=1)

# the net's bumps from the sign-off configuration, as black crosses
if config_path:
    with open(config_path) as config:
        match = re.search(rf"^sources\.{net} = (\[.*\])$", config.read(), re.M)
    if not match:
        sys.exit(f"{config_path} has no bump map for {net}")
    for layer, x, y in ast.literal_eval(match.group(1)):
        column = int(x / pixel_um) * scale
        row = (height - 1 - int(y / pixel_um)) * scale
        for offset in range(-5, 6):
            for thick in (0, 1):
                if 0 <= row + thick < image.shape[0] and 0 <= column + offset < image.shape[1]:
                    image[row + thick, column + offset] = 0.0
                if 0 <= row + offset < image.shape[0] and 0 <= column + thick < image.shape[1]:
                    image[row + offset, column + thick] = 0.0

# glyphs of the bar's labels, 5 x 7 pixels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}
text_scale = 2


def draw_text(canvas, text, top, centre):
    width = (6 * len(text) - 1) * text_scale
    left = min(max(centre - width // 2, 0), canvas.shape[1] - width)
    for index, char in enumerate(text):
        glyph = numpy.array([[bit == "1" for bit in row] for row in GLYPHS[char]])
        glyph = glyph.repeat(text_scale, axis=0).repeat(text_scale, axis=1)
        x = left + 6 * index * text_scale
        region = canvas[top:top + glyph.shape[0], x:x + glyph.shape[1]]
        region[glyph] = 0.0


# colour bar from 0 to the limit, with a tick every 0.5%, labelled in mV and in percent of the rail
bar_height = 14
line_height = 9 * text_scale
bar = numpy.full((bar_height + 8 + 2 * line_height + 4, image.shape[1], 3), 255.0)
span = numpy.linspace(0.0, limit_pct, image.shape[1])
bar[2:2 + bar_height] = colour(span)[None, :, :]
for tick in numpy.arange(0.0, limit_pct + 1e-9, 0.5):
    column = min(int(tick / limit_pct * (image.shape[1] - 1)), image.shape[1] - 1)
    bar[2 + bar_height:2 + bar_height + 6, max(column - 1, 0):column + 1] = 0.0
    millivolts = tick / 100.0 * volts * 1000.0
    draw_text(bar, f"{millivolts:g} mV", bar_height + 10, column)
    draw_text(bar, f"{tick:g}%", bar_height + 10 + line_height, column)
pixels = numpy.vstack([image, bar]).astype(numpy.uint8)


def write_png(path, rgb):
    raw = b"".join(b"\x00" + row.tobytes() for row in rgb)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", rgb.shape[1], rgb.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


write_png(out_path, pixels)
print(f"{out_path}: {net} worst {drops.max():.2f}%, median {numpy.median(drops):.2f}% over {len(drops)} pins")
