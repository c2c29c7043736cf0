import collections
import copy
import os
import re
import resource
import sys
import time

import pya

start = time.time()

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_dir = os.path.join(kit_dir, "libs.ref", "sg13g2_sram")
seal_script = os.path.join(kit_dir, "libs.tech", "klayout", "tech", "scripts", "sealring.py")
settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

# Cells that are drawn empty in the kit's own SRAM GDS. They mark positions in the bit-cell array and carry no
# layout, so a copy of them without shapes is what the kit ships.
empty_cells = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)(\$\d+)?$")
ring_cells = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")


def finish(problems, done=False):
    if not (problems or done):
        return
    usage = resource.getrusage(resource.RUSAGE_SELF)
    print(f"run time {time.time() - start:.1f} s, peak memory {usage.ru_maxrss / 1024:.0f} MB")
    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        print(f"{len(problems)} error(s), no GDS written")
        sys.exit(1)


def setting(name):
    with open(settings_path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{name}\s+([-\d.]+)", line)
            if match:
                return float(match.group(1))
    raise RuntimeError(f"{name} not found in {settings_path}")


# DEF CONTENTS
# The DEF is counted on its own, so that every via and cell lost by the reader shows up as a difference.
ROUTE_WORDS = {"(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"}


def read_def(path):
    design = {"name": None, "dbu": None, "die": None, "masters": collections.Counter(),
              "vias": collections.Counter(), "pins": {}, "rows": []}
    problems = []
    section = None
    pin = None
    after_point = False
    skip_mask = False
    last_via = None
    array = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design["name"] = words[1]
                elif head == "UNITS":
                    design["dbu"] = int(words[3])
                elif head == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(points) == 4:
                        design["die"] = points
                    else:
                        problems.append(f"{path}:{number}: die area is not a rectangle")
                elif head == "ROW":
                    site, x, y = words[2], int(words[3]), int(words[4])
                    columns, rows, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
                    design["rows"].append((site, x, y, (columns - 1) * step_x, (rows - 1) * step_y))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and words[1:2] == [section]:
                section = None
                continue

            if section == "COMPONENTS" and head == "-":
                design["masters"][words[2]] += 1
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                    design["pins"][pin] = {"net": None, "ports": 0}
                for index, word in enumerate(words[:-1]):
                    if word == "NET" and words[index - 1] == "+":
                        design["pins"][pin]["net"] = words[index + 1]
                    elif word in ("FIXED", "PLACED", "COVER") and words[index - 1] == "+":
                        design["pins"][pin]["ports"] += 1
            elif section in ("NETS", "SPECIALNETS"):
                for index, word in enumerate(words):
                    if array:
                        array.append(word)
                        if len(array) == 4:
                            design["vias"][last_via] += int(array[1]) * int(array[3]) - 1
                            array = []
                            after_point = False
                        continue
                    if skip_mask:
                        skip_mask = False
                        continue
                    if word == "DO" and last_via:
                        array = [word]
                        continue
                    if word == "VIA" and index > 0 and words[index - 1] == "+":
                        problems.append(f"{path}:{number}: '+ VIA' in a net is not counted by this script")
                    if after_point and word == "MASK":
                        skip_mask = True
                        continue
                    # a point may carry a stack of vias, one name after another
                    if after_point and word not in ROUTE_WORDS:
                        design["vias"][word] += 1
                        last_via = word
                        continue
                    after_point = word == ")"
                    if word in ("(", "NEW", "+", ";"):
                        last_via = None
    for key in ("name", "dbu", "die"):
        if design[key] is None:
            problems.append(f"{path}: no {key} found")
    return design, problems


def check_design(design):
    problems = []
    if design["name"] != "tfb_chip":
        problems.append(f"DEF design is {design['name']}, expected tfb_chip")
    for master, count in design["masters"].items():
        if master.startswith("sg13g2_decap"):
            problems.append(f"{count} instances of {master}, the chip takes no decap cells")
    return problems


# LIBRARIES
def libraries(design):
    srams = sorted(master for master in design["masters"] if master.startswith("RM_IHPSG13_"))
    lef_files = [os.path.join(platform_dir, "lef", name)
                 for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lef_files += [os.path.join(sram_dir, "lef", f"{master}.lef") for master in srams]
    gds_files = [os.path.join(kit_dir, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                 os.path.join(kit_dir, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
                 os.path.join(platform_dir, "gds", "bondpad_70x70.gds")]
    gds_files += [os.path.join(sram_dir, "gds", f"{master}.gds") for master in srams]
    problems = [f"missing library file {path}" for path in lef_files + gds_files if not os.path.isfile(path)]
    return lef_files, gds_files, problems


def read_sites(lef_files):
    sites = {}
    for path in lef_files:
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SITE"]:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
    return sites


# STREAM
# LEF paths in the technology file count from the DEF's folder, and the reader also takes every LEF it finds there.
# Both are switched off and every LEF is given with its full path, because a via whose LEF is missing is dropped
# with no more than a warning. Macros come only from their GDS, never from LEF geometry.
def stream(def_path, lef_files, gds_files):
    technology = pya.Technology()
    technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lef_files
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = gds_files
    options.lefdef_config = lefdef
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout


def check_stream(layout, design):
    problems = []
    top = layout.cell(design["name"])
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()

    lost_vias = 0
    for via, count in sorted(design["vias"].items()):
        cell = layout.cell(f"VIA_{via}")
        if cell is None or cell.is_empty():
            problems.append(f"via {via}: {count} in the DEF, no geometry in the layout")
            lost_vias += count
        elif placed[cell.name] != count:
            problems.append(f"via {via}: {count} in the DEF, {placed[cell.name]} in the layout")
    for master, count in sorted(design["masters"].items()):
        if placed[master] != count:
            problems.append(f"{master}: {count} in the DEF, {placed[master]} in the layout")

    without_gds = 0
    kit_empty = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if not (cell.is_ghost_cell() or cell.is_empty()):
            continue
        if empty_cells.match(cell.name):
            kit_empty += 1
        else:
            problems.append(f"cell {cell.name} has no GDS view")
            without_gds += 1
    print(f"vias: {sum(design['vias'].values())} in the DEF, {lost_vias} without geometry; "
          f"cells: {len(top.called_cells())}, {without_gds} without GDS, {kit_empty} empty in the kit's SRAM GDS")
    return problems


# PIN LABELS
# The reader labels each pin with its DEF pin name on the text datatype (25) above its pin shape on datatype 2. The
# kit's LVS takes a label's text as the net name, so every label is renamed to the pin's net, and the power pins
# (VDD_e03_vdd and so on) become VDD.
def label_pins(layout, design):
    problems = []
    top = layout.cell(design["name"])
    labels = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 25:
            continue
        pin_layer = layout.find_layer(info.layer, 2)
        pin_shapes = pya.Region(top.shapes(pin_layer)) if pin_layer is not None else pya.Region()
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            name = shape.text_string
            if name not in design["pins"]:
                problems.append(f"label {name} on {info.layer}/25 is not a DEF pin")
                continue
            position = shape.text_pos
            if pin_shapes.interacting(pya.Region(pya.Box(position, position).enlarged(1, 1))).is_empty():
                problems.append(f"label {name} on {info.layer}/25 has no pin shape on {info.layer}/2")
            labels[name] += 1
            shape.text_string = design["pins"][name]["net"]
    for name, pin in sorted(design["pins"].items()):
        if pin["ports"] == 0:
            problems.append(f"pin {name} has no placed port")
        elif labels[name] == 0:
            problems.append(f"pin {name} has no label in the layout")
    print(f"pins: {len(design['pins'])}, {sum(labels.values())} labels on net names")
    return problems


# SEAL RING
# The kit's script hands its width to the PCell's Y axis, so the die height goes in as width.
def add_seal_ring(layout, top, die, seal_path, width_key="width"):
    die_um = die.to_dtype(layout.dbu)
    height_key = "height" if width_key == "width" else "width"
    exec(compile(open(seal_script).read(), seal_script, "exec"),
         {"__name__": "sealring", width_key: die_um.height(), height_key: die_um.width(), "output": seal_path,
          "offset_x": die_um.left, "offset_y": die_um.bottom})
    before = set(cell.cell_index() for cell in layout.top_cells())
    layout.read(seal_path)
    new_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
    if len(new_tops) != 1:
        raise RuntimeError(f"seal ring GDS {seal_path} has {len(new_tops)} top cells")
    top.insert(pya.CellInstArray(new_tops[0].cell_index(), pya.Trans()))
    return new_tops[0]


def check_seal_ring(layout, top, seal, die):
    problems = []
    dbu = layout.dbu
    boundary = pya.Region(seal.begin_shapes_rec(layout.layer(39, 4)))
    drawn = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in ((39, 4), (63, 0)):
            drawn.insert(seal.begin_shapes_rec(index))
    if boundary.bbox() != die:
        problems.append(f"seal ring boundary {boundary.bbox().to_dtype(dbu)} is not the die {die.to_dtype(dbu)}")

    # The ring must stay in the part of the bond allowance outside the bond pads.
    band = setting("bond_allowance") - setting("bond_pad_size")
    inside = pya.Region(die.enlarged(-int(round(band / dbu)), -int(round(band / dbu))))
    if not (drawn & inside).is_empty():
        problems.append(f"seal ring reaches more than {band} um into the die")
    cell_boxes = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index != seal.cell_index() and not instance.cell.name.startswith("VIA_"):
            cell_boxes.insert(instance.bbox())
    if not drawn.merged().sized(int(round(4.9 / dbu))).interacting(cell_boxes).is_empty():
        problems.append("a placed cell lies within 4.9 um of the seal ring")
    print(f"seal ring: boundary {boundary.bbox().to_dtype(dbu)}, drawn within {band} um of the die edge")
    return problems


# FILL
# Front-end fill stays clear of every placed cell and of the standard cell rows, which filler cells take in the
# routed chip. Metal fill keeps clear of the pad ring and the bond pads on every layer, and of the SRAMs on the
# layers they use. Each polygon of a fill region gets its own pattern origin to place more units in narrow gaps.
# Units of two polygons can then meet at any distance, so every unit is placed with a footprint of half its gap
# on each side, and footprints never overlap. Keep-outs are sized by the space a layer needs less that half gap.
def add_fill(layout, top, seal, design, sites):
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    kinds = {"ring": set(), "sram": set(), "core": set()}
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if index == seal.cell_index() or name.startswith("VIA_"):
            continue
        kind = "ring" if ring_cells.match(name) else "sram" if name.startswith("RM_IHPSG13_") else "core"
        kinds[kind].add(index)
    boxes = {kind: pya.Region() for kind in kinds}
    for instance in top.each_inst():
        for kind, cells in kinds.items():
            if instance.cell_index in cells:
                boxes[kind].insert(instance.bbox())

    rows = pya.Region()
    for site, x, y, width, height in design["rows"]:
        site_width, site_height = sites[site]
        left, bottom = x / design["dbu"], y / design["dbu"]
        rows.insert(pya.DBox(left, bottom, left + width / design["dbu"] + site_width,
                             bottom + height / design["dbu"] + site_height).to_itype(dbu))

    def flat(pairs, skip=()):
        region = pya.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(skip))
            region.insert(shapes)
        return region

    fill = layout.create_cell("tfb_fill")
    top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))
    counts = collections.Counter()
    covered = collections.Counter()

    def place(name, shapes, region, footprint):
        unit = layout.create_cell(f"tfb_fill_{name.lower()}")
        for (layer, datatype), box in shapes:
            unit.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
        footprint = pya.DBox(0.0, 0.0, *footprint).to_itype(dbu)
        fill.fill_region(region, unit.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                         pya.Vector(0, footprint.height()), None, None, pya.Vector(), None)
        placed = sum(parent.inst().size() for parent in unit.each_parent_inst())
        counts[name] += placed
        covered[name] += placed * pya.DBox(*shapes[0][1]).area()

    seal_hole = pya.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
    area = seal_hole.sized(-um(10.0))
    trans = flat([(26, 0)])
    no_fill = flat([(160, 0)])

    # The open ground outside the core and the pad ring is too little for the kit's pattern of Activ squares crossed
    # by GatPoly bars to reach the global Activ and GatPoly minimums. Each unit is a 4.5 um Activ square under a
    # 4.9 um GatPoly square instead, 0.2 um past the Activ on every side (GFil.j) and 0.9 um from the next unit.
    keepout = (boxes["ring"] + boxes["sram"] + boxes["core"] + rows).sized(um(1.5 - 0.45))
    keepout += (flat([(1, 23), (5, 23)]) + trans).sized(um(1.1 - 0.45))
    place("Activ", [((1, 22), (0.65, 0.65, 5.15, 5.15)), ((5, 22), (0.45, 0.45, 5.35, 5.35))], area - keepout,
          (5.8, 5.8))

    # name, layer, unit as width, height and gap to the next unit (um), space to drawn metal (um), cells kept clear
    metal_fill = [
        ("Metal1", 8, (4.2, 4.2, 0.8), 1.0, ("ring", "sram")),
        ("Metal2", 10, (4.2, 4.2, 0.8), 1.0, ("ring", "sram")),
        ("Metal3", 30, (3.5, 3.5, 1.5), 1.0, ("ring", "sram")),
        ("Metal4", 50, (3.5, 3.5, 1.5), 1.0, ("ring", "sram")),
        ("Metal5", 67, (3.5, 3.5, 1.5), 1.0, ("ring",)),
        ("TopMetal1", 126, (5.0, 10.0, 3.1), 3.1, ("ring",)),
        ("TopMetal2", 134, (10.0, 5.0, 3.1), 3.1, ("ring",)),
    ]
    drawn = {}
    for name, layer, (width, height, gap), space, kept_clear in metal_fill:
        skip = set().union(*(kinds[kind] for kind in kept_clear))
        datatypes = set(layout.get_info(index).datatype for index in layout.layer_indexes()
                        if layout.get_info(index).layer == layer)
        drawn[name] = flat([(layer, datatype) for datatype in datatypes - {22, 23, 25}], skip)
        keepout = flat([(layer, 23)]) + no_fill
        for kind in kept_clear:
            keepout += boxes[kind].sized(um(space))
        keepout += trans.sized(um(4.9 if name.startswith("Top") else 1.0))
        keepout += drawn[name].sized(um(space - gap / 2))
        shape = (gap / 2, gap / 2, gap / 2 + width, gap / 2 + height)
        place(name, [((layer, 22), shape)], area - keepout, (width + gap, height + gap))

    # Units alone leave the routed core short of the 25% minimum per 800 um window on Metal2 to Metal5, because vias
    # and pins stand every few microns there. These layers also take the open ground itself as fill. It is cut by a
    # grid of 0.5 um streets into pieces of at most 3.5 um and opened to the 1 um minimum width. The pieces keep
    # 0.5 um from drawn metal and from the units, which is the kit's 0.42 um and a margin. A piece that still breaks
    # the width or the space rule, where two opened corners meet, is left out.
    street, pitch, clearance, min_width = 0.5, 4.0, 0.5, 1.0
    frame = area.bbox()
    streets = pya.Region()
    for step in range(frame.width() // um(pitch) + 1):
        left = frame.left + step * um(pitch)
        streets.insert(pya.Box(left, frame.bottom, left + um(street), frame.top))
    for step in range(frame.height() // um(pitch) + 1):
        bottom = frame.bottom + step * um(pitch)
        streets.insert(pya.Box(frame.left, bottom, frame.right, bottom + um(street)))
    for name, layer, _, space, kept_clear in metal_fill:
        if name not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            continue
        keepout = flat([(layer, 23)]) + no_fill + trans.sized(um(1.0))
        for kind in kept_clear:
            keepout += boxes[kind].sized(um(space))
        units = pya.Region(fill.begin_shapes_rec(layout.layer(layer, 22)))
        keepout += (drawn[name] + units).sized(um(clearance))
        pieces = (area - keepout - streets).sized(-um(min_width / 2)).sized(um(min_width / 2))
        broken = pieces.width_check(um(min_width)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
        pieces = pieces.not_interacting(broken)
        fill.shapes(layout.layer(layer, 22)).insert(pieces)
        counts[f"{name} pieces"] += pieces.count()
        covered[name] += pieces.area() * dbu * dbu
    print("fill units: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    left, bottom, right, upper = design["die"]
    die_area = (right - left) * (upper - bottom) / design["dbu"] ** 2
    print("fill cover of the die: " + ", ".join(f"{name} {100 * value / die_area:.1f}%"
                                               for name, value in covered.items()))


# SELF TEST
# Each case spoils one input and must be caught. The unspoiled run must pass.
def run_selftest(def_path, work_dir):
    design, problems = read_def(def_path)
    lef_files, gds_files, missing = libraries(design)
    if problems + missing:
        return problems + missing
    die = pya.DBox(*[value / design["dbu"] for value in design["die"]]).to_itype(0.001)
    with_decap = copy.deepcopy(design)
    with_decap["masters"]["sg13g2_decap_4"] += 1
    extra_pin = copy.deepcopy(design)
    extra_pin["pins"]["spare_pin"] = {"net": "spare_pin", "ports": 1}

    def stream_problems(lefs, gdss, checked=design):
        return check_stream(stream(def_path, lefs, gdss), checked)

    def seal_problems(width_key):
        layout = stream(def_path, lef_files, gds_files)
        top = layout.cell(design["name"])
        seal = add_seal_ring(layout, top, die, os.path.join(work_dir, "selftest_sealring.gds"), width_key)
        return check_seal_ring(layout, top, seal, die)

    cases = [
        ("unspoiled stream", lambda: stream_problems(lef_files, gds_files) + check_design(design), False),
        ("unspoiled seal ring", lambda: seal_problems("width"), False),
        ("tech LEF left out", lambda: stream_problems(lef_files[1:], gds_files), True),
        ("bond pad GDS left out", lambda: stream_problems(lef_files, [path for path in gds_files
                                                                     if "bondpad" not in path]), True),
        ("instance count differs", lambda: stream_problems(lef_files, gds_files, with_decap), True),
        ("decap cell in the DEF", lambda: check_design(with_decap), True),
        ("pin without label", lambda: label_pins(stream(def_path, lef_files, gds_files), extra_pin), True),
        ("seal ring axes as the script names them", lambda: seal_problems("height"), True),
    ]
    failures = []
    for name, run, spoiled in cases:
        found = run()
        caught = bool(found) == spoiled
        print(f"{'PASS' if caught else 'FAIL'} {name}: {len(found)} error(s)" + (f", first: {found[0]}" if found else ""))
        if not caught:
            failures.append(f"selftest case '{name}' was not handled as expected")
    return failures


# MAIN
def main():
    def_path = globals().get("def")
    out_path = globals().get("out")
    if not def_path or not out_path:
        print("usage: klayout -n sg13g2 -zz -r flow/gds.py -rd def=<routed.def> -rd out=<chip.gds> [-rd selftest=1]")
        sys.exit(1)
    work_dir = os.path.dirname(os.path.abspath(out_path))
    if globals().get("selftest"):
        finish(run_selftest(def_path, work_dir), done=True)
        return

    design, problems = read_def(def_path)
    problems += check_design(design)
    lef_files, gds_files, missing = libraries(design)
    problems += missing
    sites = read_sites(lef_files) if not missing else {}
    problems += [f"site {site} of the DEF rows is in no LEF" for site in set(row[0] for row in design["rows"])
                 if site not in sites]
    finish(problems)
    print(f"DEF {def_path}: {sum(design['masters'].values())} instances of {len(design['masters'])} masters, "
          f"{sum(design['vias'].values())} vias of {len(design['vias'])} kinds, {len(design['pins'])} pins")

    layout = stream(def_path, lef_files, gds_files)
    top = layout.cell(design["name"])
    print(f"streamed in {time.time() - start:.1f} s, {layout.cells()} cells")
    finish(check_stream(layout, design) + label_pins(layout, design))

    die = pya.DBox(*[value / design["dbu"] for value in design["die"]]).to_itype(layout.dbu)
    seal = add_seal_ring(layout, top, die, os.path.join(work_dir, "sealring.gds"))
    finish(check_seal_ring(layout, top, seal, die))

    add_fill(layout, top, seal, design, sites)
    print(f"filled in {time.time() - start:.1f} s")

    # OUTPUT
    tops = [cell.name for cell in layout.top_cells()]
    finish([] if tops == ["tfb_chip"] else [f"top cells {' '.join(tops)}, expected tfb_chip alone"])
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(out_path, options)
    print(f"wrote {out_path}")
    finish([], done=True)


main()
