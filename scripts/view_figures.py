#!/usr/bin/env python3
# Pins, blockages and clock arcs of the hand-off views
import re
import sys

GROUPS = [
    ('s_axis_*', r'^s_axis_'),
    ('m_axis_*', r'^m_axis_'),
    ('casc_w_sum_*', r'^casc_w_sum_'),
    ('casc_w_total_*', r'^casc_w_total_'),
    ('casc_e_sum_*', r'^casc_e_sum_'),
    ('casc_e_total_*', r'^casc_e_total_'),
    ('apb_*', r'^apb_'),
    ('clk, pclk, rst_n, presetn', r'^(clk|pclk|rst_n|presetn)$'),
    ('scan_in, scan_out, scan_en, test_mode', r'^(scan_|test_mode)'),
]


def fail(message):
    print('view_figures: FAIL, %s' % message)
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    size = re.search(r'SIZE (\S+) BY (\S+) ;', text)
    if not size:
        fail('no SIZE in %s' % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r'\n  PIN (\S+)\n(.*?)\n  END \1', text, re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            line = line.strip()
            if line.startswith('LAYER'):
                layer = line.split()[1]
            elif line.startswith('RECT'):
                shapes.append((layer, [float(value) for value in line.split()[1:5]]))
        pins[match.group(1)] = shapes
    obstruction = {}
    body = text[text.index('\n  OBS'):] if '\n  OBS' in text else fail('no OBS in %s' % path)
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if line.startswith('LAYER'):
            layer = line.split()[1]
        elif line.startswith('RECT') and layer:
            obstruction.setdefault(layer, []).append([float(value) for value in line.split()[1:5]])
        elif line.startswith('END'):
            break
    return width, height, pins, obstruction


# Name the edge that a pin shape touches and its offset along that edge
def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(y1 - height) < 1e-3:
        return 'north', (x0 + x1) / 2
    if abs(y0) < 1e-3:
        return 'south', (x0 + x1) / 2
    if abs(x0) < 1e-3:
        return 'west', (y0 + y1) / 2
    if abs(x1 - width) < 1e-3:
        return 'east', (y0 + y1) / 2
    return None, None


def pin_table(width, height, pins):
    rows = {}
    for name, shapes in pins.items():
        if name in ('VDD', 'VSS'):
            continue
        base = re.sub(r'\[\d+\]$', '', name)
        group = next((label for label, pattern in GROUPS if re.search(pattern, base)), None)
        if group is None:
            fail('pin %s belongs to no group' % name)
        layer, rect = shapes[0]
        edge, offset = edge_of(rect, width, height)
        if edge is None:
            fail('pin %s is on no edge' % name)
        row = rows.setdefault((edge, group), {'pins': 0, 'layers': set(), 'low': offset, 'high': offset})
        row['pins'] += 1
        row['layers'].add(layer)
        row['low'] = min(row['low'], offset)
        row['high'] = max(row['high'], offset)
    print('view_figures: pins by edge, offsets from the west edge (north, south) or the south edge (east, west)')
    total = 0
    for edge in ('north', 'south', 'east', 'west'):
        for label, _ in GROUPS:
            row = rows.get((edge, label))
            if row:
                total += row['pins']
                print('  %-6s %-38s %4d pins  %-7s %8.3f to %8.3f um' % (
                    edge, label, row['pins'], ', '.join(sorted(row['layers'])), row['low'], row['high']))
    print('view_figures: %d signal pins' % total)


def power_pins(pins):
    for net in ('VDD', 'VSS'):
        if net not in pins:
            fail('no %s pin' % net)
        rects = sorted(rect for _, rect in pins[net])
        layers = sorted({layer for layer, _ in pins[net]})
        starts = [rect[0] for rect in rects]
        pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
        print('view_figures: %s %d straps on %s, %.3f um wide, x %.3f to %.3f um, pitch %s um, y %.3f to %.3f um' % (
            net, len(rects), ', '.join(layers), rects[0][2] - rects[0][0], rects[0][0], rects[-1][0],
            ', '.join('%.3f' % pitch for pitch in pitches), rects[0][1], rects[0][3]))


def blockages(width, height, obstruction):
    routing = [layer for layer in obstruction if re.match(r'^M\d+$', layer)]
    if not routing:
        fail('no routing layer blocked')
    for layer in sorted(routing):
        rects = obstruction[layer]
        whole = any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height for rect in rects)
        print('view_figures: blockage on %s, %d shapes, %s' % (
            layer, len(rects), 'the whole block' if whole else 'part of the block'))


# Clock-tree arcs of clk in a Liberty view, at the smallest and largest input transition
def clock_arcs(path):
    text = open(path).read()
    start = text.find('pin("clk")')
    if start < 0:
        fail('no clk pin in %s' % path)
    end = text.find('\n    pin(', start + 1)
    body = text[start:end]
    figures = []
    for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
        match = re.search(r'timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)' % kind, body)
        if not match:
            fail('no %s on clk in %s' % (kind, path))
        template = re.search(r'lu_table_template\(%s\) \{.*?index_1\("([^"]+)"\)' % match.group(1), text, re.S)
        slews = template.group(1).split(',')
        values = match.group(2).split(',')
        figures.append('%s %s ps at %s ps to %s ps at %s ps' % (kind, values[0], slews[0], values[-1], slews[-1]))
    print('view_figures: %s clk rise, %s' % (path.split('/')[-1], '; '.join(figures)))


def main():
    if len(sys.argv) != 2:
        print('usage: view_figures.py VIEW_DIR')
        return 2
    folder = sys.argv[1]
    width, height, pins, obstruction = read_lef(folder + '/pnce.lef')
    print('view_figures: block %.3f x %.3f um' % (width, height))
    pin_table(width, height, pins)
    power_pins(pins)
    blockages(width, height, obstruction)
    for corner in ('SS', 'TT', 'FF'):
        clock_arcs('%s/pnce_%s.lib' % (folder, corner))
    return 0


if __name__ == '__main__':
    sys.exit(main())
