# Draws a drop map: the worst drop of the instance pins per pixel, one row of
# VDD and VSS for each sign-off IR run given (ir_drop.png: before and after a
# grid change; ir_drop_compact.png: release 1.2 alone)
import csv, re, struct, sys, zlib
import numpy as np

LIMIT_MV = 17.5
UM = 0.5          # pixel size
SCALE = 2         # pixels per map pixel
# macro outlines from the kit's LEF
SIZES = {'fakeregfile_128x64': (8.36, 33.6), 'fakeregfile_64x64': (8.36, 28.0), 'fakeram7_64x28': (14.63, 6.0)}

def macros(def_file):
    boxes = []
    pattern = re.compile(r'-\s+(\S+)\s+(fake\S+)\s+\+\s+\w+\s+\(\s*([-\d.]+)\s+([-\d.]+)\s*\)\s+(\w+)')
    text = open(def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    area = re.search(r'DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)', text)
    global DIE
    DIE = (float(area.group(3)) / units, float(area.group(4)) / units)
    for m in pattern.finditer(text):
        w, h = SIZES[m.group(2)]
        x, y = float(m.group(3)) / units, float(m.group(4)) / units
        boxes.append((x, y, x + w, y + h))
    return boxes

def drop_map(voltage_csv, net, boxes):
    nx, ny = int(DIE[0] / UM) + 1, int(DIE[1] / UM) + 1
    grid = np.full((ny, nx), np.nan)
    macro_drop = {}
    for r in csv.DictReader(open(voltage_csv)):
        v = float(r['Voltage'])
        d = (0.7 - v if net == 'VDD' else v) * 1000
        x, y = float(r['X location']), float(r['Y location'])
        box = next((b for b in boxes if b[0] <= x <= b[2] and b[1] <= y <= b[3]), None)
        if box is not None and r['Instance'].endswith('u_macro'):
            macro_drop[box] = max(d, macro_drop.get(box, 0))
            continue
        i, j = int(y / UM), int(x / UM)
        if np.isnan(grid[i, j]) or d > grid[i, j]:
            grid[i, j] = d
    # fill empty pixels from their neighbours
    for _ in range(6):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        stack = np.stack([padded[1 + di:1 + di + grid.shape[0], 1 + dj:1 + dj + grid.shape[1]]
                          for di in (-1, 0, 1) for dj in (-1, 0, 1)])
        fill = np.nanmax(np.where(np.isnan(stack), -1, stack), axis=0)
        grid[empty & (fill >= 0)] = fill[empty & (fill >= 0)]
    for (x0, y0, x1, y1), d in macro_drop.items():
        grid[int(y0 / UM):int(y1 / UM) + 1, int(x0 / UM):int(x1 / UM) + 1] = d
    return grid

def colour(values):
    # dark blue, cyan, yellow, red over 0 to the limit
    stops = np.array([[20, 30, 110], [0, 170, 210], [250, 220, 40], [215, 25, 30]], float)
    t = np.clip(np.nan_to_num(values) / LIMIT_MV, 0, 1) * (len(stops) - 1)
    k = np.minimum(t.astype(int), len(stops) - 2)
    f = (t - k)[..., None]
    rgb = stops[k] * (1 - f) + stops[k + 1] * f
    rgb[np.isnan(values)] = [235, 235, 235]
    return rgb.astype(np.uint8)

def panel(voltage_csv, net, boxes):
    rgb = colour(drop_map(voltage_csv, net, boxes))[::-1]
    for x0, y0, x1, y1 in boxes:
        j0, j1 = int(x0 / UM), int(x1 / UM)
        i0, i1 = rgb.shape[0] - 1 - int(y1 / UM), rgb.shape[0] - 1 - int(y0 / UM)
        rgb[i0, j0:j1 + 1] = rgb[i1, j0:j1 + 1] = 255
        rgb[i0:i1 + 1, j0] = rgb[i0:i1 + 1, j1] = 255
    return np.kron(rgb, np.ones((SCALE, SCALE, 1), np.uint8))

def write_png(path, rgb):
    h, w, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[i].tobytes() for i in range(h))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', w, h, 8, 2, 0, 0, 0))
    png += chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
    open(path, 'wb').write(png)

# usage: drop_map.py OUT.png DEF IR_FOLDER [DEF IR_FOLDER]
out, runs = sys.argv[1], sys.argv[2:]
if len(runs) not in (2, 4):
    sys.exit('usage: drop_map.py OUT.png DEF IR_FOLDER [DEF IR_FOLDER]')
gap = 12
rows = []
for def_file, ir_dir in zip(runs[0::2], runs[1::2]):
    boxes = macros(def_file)
    left, right = panel(f'{ir_dir}/VDD.voltage.csv', 'VDD', boxes), panel(f'{ir_dir}/VSS.voltage.csv', 'VSS', boxes)
    rows.append(np.concatenate([left, np.full((left.shape[0], gap, 3), 255, np.uint8), right], axis=1))
image = rows[0]
for row in rows[1:]:
    image = np.concatenate([image, np.full((gap, image.shape[1], 3), 255, np.uint8), row], axis=0)
bar = colour(np.tile(np.linspace(0, LIMIT_MV, image.shape[1]), (16, 1)))
image = np.concatenate([image, np.full((gap, image.shape[1], 3), 255, np.uint8), bar], axis=0)
write_png(out, image)
print(out, image.shape)
