#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 20.0
WORST_COUNT = 20
SCALE = 5
BACKGROUND = (48, 48, 48)

# 5 x 7 glyphs for the labels, one string of five bits a row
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
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "!": ["00100", "00100", "00100", "00100", "00100", "00000", "00100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
}


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


def read_voltages(path):
    """Pin positions and voltages of one rail, as OpenROAD's voltage file gives them."""
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {','.join(row)[:80]}")
            names.append(row[0].replace("\\", "") + "/" + row[1])
    if not volts:
        fail(f"{path}: no pins")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), names


def colour(fraction):
    """Blue through green and yellow to red at the limit, white above it."""
    stops = numpy.array([[0.0, 20, 40, 160], [0.35, 0, 170, 200], [0.6, 60, 200, 60],
                         [0.8, 240, 220, 40], [1.0, 220, 30, 30]])
    fraction = numpy.clip(fraction, 0.0, None)
    rgb = numpy.stack([numpy.interp(numpy.minimum(fraction, 1.0), stops[:, 0], stops[:, channel])
                       for channel in (1, 2, 3)], axis=-1)
    rgb[fraction > 1.0] = (255, 255, 255)
    return rgb.astype(numpy.uint8)


def draw_text(image, text, left, top, size=2, ink=(235, 235, 235)):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    image[y:y + size, x:x + size] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def draw_map(net, xs, ys, drops, limit_v, extent):
    x0, y0, x1, y1 = extent
    columns = int(numpy.ceil((x1 - x0) / BIN_UM))
    rows = int(numpy.ceil((y1 - y0) / BIN_UM))

    # Take the worst drop among the pins in each bin
    column = numpy.clip(((xs - x0) / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((y1 - ys) / BIN_UM).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), numpy.nan)
    order = numpy.argsort(drops)
    worst[row[order], column[order]] = drops[order]

    # Colour the bins, north up, and enlarge them
    cells = numpy.empty((rows, columns, 3), numpy.uint8)
    cells[:] = BACKGROUND
    filled = ~numpy.isnan(worst)
    cells[filled] = colour(worst[filled] / limit_v)
    field = numpy.repeat(numpy.repeat(cells, SCALE, axis=0), SCALE, axis=1)

    # Mark the worst pin with a cross
    peak = int(numpy.argmax(drops))
    peak_x = int(column[peak] * SCALE + SCALE // 2)
    peak_y = int(row[peak] * SCALE + SCALE // 2)
    field[max(peak_y - 8, 0):peak_y + 9, max(peak_x - 1, 0):peak_x + 2] = (255, 0, 255)
    field[max(peak_y - 1, 0):peak_y + 2, max(peak_x - 8, 0):peak_x + 9] = (255, 0, 255)

    # Add a title band and a scale bar from zero to the limit
    margin = 10
    band = 60
    image = numpy.zeros((field.shape[0] + band + 2 * margin, field.shape[1] + 2 * margin, 3), numpy.uint8)
    image[:] = (16, 16, 16)
    image[margin:margin + field.shape[0], margin:margin + field.shape[1]] = field
    top = margin + field.shape[0] + 8
    bar_width = min(400, field.shape[1] - 200)
    gradient = colour(numpy.linspace(0.0, 1.0, bar_width))
    image[top:top + 14, margin:margin + bar_width] = gradient[numpy.newaxis, :, :]
    draw_text(image, "0", margin, top + 20)
    limit_text = f"{limit_v * 1000:.1f} mV"
    draw_text(image, limit_text, margin + bar_width - len(limit_text) * 12, top + 20)
    title = f"{net} max {drops[peak] * 1000:.2f} mV"
    draw_text(image, title, margin + bar_width + 30, top + 4, size=3)
    return image


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of each rail over the die")
    parser.add_argument("folder", help="signoff's ir folder with NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power corner")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--out", required=True, help="folder for the PNG maps")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    limit_v = arguments.supply * arguments.limit_pct / 100.0

    # Read every rail first, so that the maps share one extent
    rails = {}
    for net in arguments.nets:
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"missing {path}")
        print(f"ir_map: reading {path}")
        rails[net] = read_voltages(path)
    extent = (min(rail[0].min() for rail in rails.values()), min(rail[1].min() for rail in rails.values()),
              max(rail[0].max() for rail in rails.values()), max(rail[1].max() for rail in rails.values()))
    print(f"ir_map: pins span x {extent[0]:.1f} to {extent[2]:.1f} um, y {extent[1]:.1f} to {extent[3]:.1f} um")

    # Drop from the supply for a power rail, rise above zero for a ground rail
    for net, (xs, ys, volts, names) in rails.items():
        ground = numpy.median(volts) < arguments.supply / 2.0
        drops = volts if ground else arguments.supply - volts
        if drops.min() < -1e-4:
            fail(f"{net}: a pin lies {-drops.min() * 1000:.3f} mV beyond the supply of {arguments.supply} V")
        peak = int(numpy.argmax(drops))
        image = draw_map(net, xs, ys, drops, limit_v, extent)
        path = out / f"{net}_ir.png"
        write_png(path, image)
        print(f"ir_map: {net} ({'ground' if ground else 'power'}), {len(volts)} pins, "
              f"worst {drops[peak] * 1000:.2f} mV ({100 * drops[peak] / arguments.supply:.2f}%) "
              f"at {xs[peak]:.1f}, {ys[peak]:.1f} um on {names[peak]}, "
              f"mean {drops.mean() * 1000:.2f} mV, limit {limit_v * 1000:.1f} mV")
        print(f"ir_map: wrote {path}, {image.shape[1]} x {image.shape[0]} pixels, {BIN_UM:.0f} um a bin")

        # List the instances with the worst drop, each at its worst pin
        worst = {}
        for index in numpy.argsort(-drops):
            name = names[index].rsplit("/", 1)[0]
            if name not in worst:
                worst[name] = index
            if len(worst) == WORST_COUNT:
                break
        table = out / f"{net}_worst.tsv"
        with open(table, "w") as handle:
            handle.write("instance\tpin\tx_um\ty_um\tdrop_mv\n")
            for name, index in worst.items():
                pin = names[index].rsplit("/", 1)[-1]
                handle.write(f"{name}\t{pin}\t{xs[index]:.1f}\t{ys[index]:.1f}\t{drops[index] * 1000:.3f}\n")
        print(f"ir_map: wrote {table}, the {len(worst)} instances with the worst drop")
    print(f"ir_map: PASS, {len(rails)} maps written")


if __name__ == "__main__":
    main()
