#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PASS, BASE_DIFFERS, ERROR = 0, 1, 2
GDS_HEADER = b"\x00\x06\x00\x02"
METAL = re.compile(r"M[1-9]$")
VIA = re.compile(r"V[0-9]$")


class CompareError(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME")
    default_tech = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt") if flow_home else None
    parser = argparse.ArgumentParser(description="Compare two GDS files of one design layer by layer.")
    parser.add_argument("--base", required=True, help="spare-cell base GDS")
    parser.add_argument("--changed", required=True, help="metal-only change GDS")
    parser.add_argument("--top", help="top cell (default: the single top cell of the base)")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--tech", default=default_tech, help="KLayout technology file (.lyt)")
    parser.add_argument("--layer-properties", help="KLayout layer properties file (default: the one the .lyt names)")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# LAYER MAP

def read_xml(path, what):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read {what} {path}: {error}")


def layer_class(name):
    word = name.split()[0].split(".")[0].upper()
    if METAL.match(word):
        return "metal"
    if VIA.match(word):
        return "via"
    return "base"


def read_layer_map(tech_path, properties_path):
    if not tech_path:
        raise CompareError("no technology file: set FLOW_HOME or give --tech")
    tech = read_xml(tech_path, "technology file")
    if not properties_path:
        entry = (tech.findtext("layer-properties_file") or "").strip()
        if not entry:
            raise CompareError(f"{tech_path} names no layer properties file")
        properties_path = os.path.join(os.path.dirname(tech_path), entry)
    properties = read_xml(properties_path, "layer properties file")

    names = collections.defaultdict(list)
    for item in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", item.findtext("source") or "")
        if not source:
            continue
        label = " ".join((item.findtext("name") or "").split())
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", label)
        if label:
            names[(int(source.group(1)), int(source.group(2)))].append(label)

    # The LEF/DEF reader map is the only place the kit names some layers
    # (235/0 has an empty name in the .lyp), so it is read as a second source.
    for text in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
            names[(int(layer), int(datatype))].append(name)

    if not names:
        raise CompareError(f"no layers found in {properties_path} or {tech_path}")
    return dict(names), [tech_path, properties_path]


def classify(key, names):
    labels = names.get(key)
    if not labels:
        raise CompareError(f"layer {key[0]}/{key[1]} is not in the kit layer map")
    classes = {layer_class(label) for label in labels}
    if len(classes) > 1:
        raise CompareError(f"layer {key[0]}/{key[1]} has conflicting names in the kit layer map: {', '.join(labels)}")
    return labels[0], classes.pop()


# LAYOUT INPUT

def read_gds(path):
    try:
        with open(path, "rb") as stream:
            start = stream.read(4)
    except OSError as error:
        raise CompareError(f"cannot open {path}: {error}")
    if start != GDS_HEADER:
        raise CompareError(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    return layout


def find_top(layout, path, name):
    if name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, give --top")
        return tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise CompareError(f"{path} has no cell {name}")
    return cell


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


# COMPARISON

def xor_layers(base, base_top, changed, changed_top, keys, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base, base_top.cell_index(), base.layer(*key))
        processor.input(f"b{number}", changed, changed_top.cell_index(), changed.layer(*key))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";\n".join(script))
    processor.execute("layer XOR")
    return {key: region.merged() for key, region in outputs.items()}


def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty() and next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
    return found


def flat_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter(
        (text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror()) for text in texts.each()
    )


def text_differences(base, base_top, changed, changed_top, keys):
    counts = {}
    for key in keys:
        before = flat_texts(base, base_top, key)
        after = flat_texts(changed, changed_top, key)
        counts[key] = sum(((before - after) + (after - before)).values())
    return counts


# REPORT

def write_report(path, lines):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    partial = path + ".partial"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, path)


def compare(arguments, header):
    names, map_files = read_layer_map(arguments.tech, arguments.layer_properties)
    header.append(f"layer map  {', '.join(map_files)}")
    if not 1 <= arguments.threads <= 4:
        raise CompareError("--threads must be 1 to 4")
    if arguments.tile <= 0:
        raise CompareError("--tile must be positive")

    started = time.time()
    base = read_gds(arguments.base)
    changed = read_gds(arguments.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu} um in base, {changed.dbu} um in changed")
    base_top = find_top(base, arguments.base, arguments.top)
    changed_top = find_top(changed, arguments.changed, base_top.name)
    header.append(f"top cell   {base_top.name}")
    header.append(f"tiles      {arguments.tile:g} um, {arguments.threads} threads")

    keys = sorted(layer_keys(base) | layer_keys(changed))
    if not keys:
        raise CompareError("neither file contains a layer")
    layers = {key: classify(key, names) for key in keys}
    read_time = time.time() - started

    started = time.time()
    xors = xor_layers(base, base_top, changed, changed_top, keys, arguments.tile, arguments.threads)
    xor_time = time.time() - started

    started = time.time()
    labelled = sorted(text_layers(base) | text_layers(changed))
    texts = text_differences(base, base_top, changed, changed_top, labelled)
    text_time = time.time() - started
    header.append(f"run time   read {read_time:.1f} s, XOR {xor_time:.1f} s, texts {text_time:.1f} s")

    results = []
    for key in keys:
        name, kind = layers[key]
        region = xors[key]
        results.append({
            "key": key,
            "name": name,
            "class": kind,
            "polygons": region.count(),
            "area": region.area() * base.dbu * base.dbu,
            "texts": texts.get(key, 0),
        })
    return results


def layer_text(result):
    return f"{result['key'][0]}/{result['key'][1]}"


def difference_line(result):
    return (f"differs {layer_text(result):8} {result['class']:6} {result['name']:18} "
            f"xor {result['polygons']} polygons, {result['area']:.6f} um2, {result['texts']} texts")


def main():
    arguments = parse_arguments()
    header = [
        "Mask layer comparison",
        f"base       {arguments.base}",
        f"changed    {arguments.changed}",
    ]

    try:
        results = compare(arguments, header)
    except Exception as error:
        summary = f"ERROR masks: {error}"
        print(summary)
        try:
            write_report(arguments.out, header + ["", summary])
        except OSError as report_error:
            print(f"ERROR masks: cannot write {arguments.out}: {report_error}")
        return ERROR

    differing = [result for result in results if result["polygons"] or result["texts"]]
    base_layers = [result for result in differing if result["class"] == "base"]
    listed = ", ".join(f"{result['name']} ({layer_text(result)})" for result in differing)
    if base_layers:
        named = ", ".join(f"{result['name']} ({layer_text(result)})" for result in base_layers)
        summary = f"FAIL masks: base layers differ: {named}"
    elif differing:
        summary = f"PASS masks: only metal and via layers differ: {listed}"
    else:
        summary = "PASS masks: no layer differs"

    lines = header + ["", "DIFFERING LAYERS"]
    lines += [difference_line(result) for result in differing] or ["none"]
    lines += ["", f"LAYERS COMPARED ({len(results)})"]
    for result in results:
        state = "differs" if result in differing else "same"
        lines.append(f"{layer_text(result):8} {result['class']:6} {result['name']:18} {state}")
    lines += ["", summary]

    for result in differing:
        print(difference_line(result))
    print(summary)
    try:
        write_report(arguments.out, lines)
    except OSError as error:
        print(f"ERROR masks: cannot write {arguments.out}: {error}")
        return ERROR
    return BASE_DIFFERS if base_layers else PASS


if __name__ == "__main__":
    sys.exit(main())
