#!/usr/bin/env python3
# Final stream of the metal-only ECO: the frozen chip with only the listed masks redone
import argparse
import os
import subprocess
import time

import klayout.db as db

from masks import KIT_METAL_FILL, KIT_TECH, KIT_TOPMETAL_FILL, Masks

parser = argparse.ArgumentParser(description="Replace the wiring and metal fill of the listed masks in the frozen GDS.")
parser.add_argument("--frozen", required=True, help="frozen chip's final GDS")
parser.add_argument("--stream", required=True, help="ECO database streamed without fill")
parser.add_argument("--layers", required=True, help="listed masks, e.g. 'Via1 Metal2 Via2'")
parser.add_argument("--work", required=True, help="folder for the fill runs")
parser.add_argument("--output", required=True)
parser.add_argument("--fill-script", default="flow/scripts/fill.py")
args = parser.parse_args()

start = time.time()


def report(message):
    print(f"meco gds: {time.time() - start:6.1f} s  {message}", flush=True)


masks = Masks()
listed = masks.parse(args.layers)
report("listed " + " ".join(f"{masks.name[number]}={number}" for number in sorted(listed)))
os.makedirs(args.work, exist_ok=True)

# Fill input
# Each unlisted metal gets one fill box over the whole die, so the kit's fill
# finds no room there and fill.py no tile below its target. Both scripts fill
# each metal on its own, so the listed metals get exactly the fill that the
# frozen rule gives this wiring, and only their fill is taken below.
stream = db.Layout()
stream.read(args.stream)
stream_top = stream.top_cell()
die = stream_top.bbox()
for number, datatype in sorted(masks.fill_datatype.items()):
    if number not in listed:
        stream_top.shapes(stream.layer(number, datatype)).insert(die)
fill_input = os.path.join(args.work, "fill_input.gds")
stream.write(fill_input)
report(f"wrote {fill_input}")

# Kit and project fill
kit_metal = {masks.number[name] for name in KIT_METAL_FILL} & listed
kit_topmetal = {masks.number[name] for name in KIT_TOPMETAL_FILL} & listed
kit_env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.dirname(KIT_TECH))
filled_path = None
if kit_metal or kit_topmetal:
    kit_output = os.path.join(args.work, "kit_fill.gds")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(KIT_TECH, "scripts/filler.py"),
               "-rd", f"output_file={os.path.abspath(kit_output)}", "-rd", "no_activ"]
    if not kit_metal:
        command += ["-rd", "no_metal"]
    if not kit_topmetal:
        command += ["-rd", "no_topmetal"]
    with open(os.path.join(args.work, "kit_fill.log"), "w") as log:
        subprocess.run(command + [fill_input], env=kit_env, stdout=log, stderr=subprocess.STDOUT, check=True)
    report(f"kit fill done, {kit_output}")
    filled_path = kit_output

if kit_metal:
    own_output = os.path.join(args.work, "own_fill.gds")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", args.fill_script,
               "-rd", f"input={filled_path}", "-rd", f"output={own_output}"]
    with open(os.path.join(args.work, "own_fill.log"), "w") as log:
        subprocess.run(command, env=kit_env, stdout=log, stderr=subprocess.STDOUT, check=True)
    report(f"project fill done, {own_output}")
    filled_path = own_output

# Frozen layout
layout = db.Layout()
layout.read(args.frozen)
top = layout.top_cell()
if layout.dbu != stream.dbu:
    raise SystemExit(f"meco gds: database units differ, {layout.dbu} against {stream.dbu}")


def listed_indexes(target):
    return [index for index in target.layer_indexes() if target.get_info(index).layer in listed]


# KLayout's DEF reader names the via cells VIA_*, and def2stream keeps those
# and *_DEF_FILL, all placed in the top cell. Every other cell came from a
# library GDS, and the SRAM bit cells hold a VIA_M1_Activ_* cell of their own.
def is_routing(cell):
    named = cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL")
    parents = list(cell.each_parent_cell())
    return named and len(parents) > 0 and all(cell.layout().cell(parent).is_top() for parent in parents)


def is_fill(cell, target):
    if cell.is_top() or cell.child_instances() or cell.is_empty():
        return False
    for index in target.layer_indexes():
        info = target.get_info(index)
        if not cell.shapes(index).is_empty() and not masks.is_fill(info.layer, info.datatype):
            return False
    return True


# Listed masks out of the frozen wiring and fill
# Library cells keep their own shapes on the listed layers, because no cell
# is added, removed or changed by a metal-only ECO.
owned = [top] + [cell for cell in layout.each_cell() if is_routing(cell) or is_fill(cell, layout)]
cleared = 0
for cell in owned:
    for index in listed_indexes(layout):
        cleared += cell.shapes(index).size()
        cell.shapes(index).clear()
emptied = [cell.cell_index() for cell in owned if cell is not top and cell.is_empty()]
for index in emptied:
    layout.delete_cell(index)
report(f"cleared {cleared} shapes in {len(owned)} cells, deleted {len(emptied)} emptied cells")


# Listed masks from the ECO stream and the fresh fill
# A cell that still holds unlisted shapes in the frozen layout gets a
# sibling for its listed part, placed like the source's instances.
def copy_listed(source, chosen, top_layers):
    source_top = source.top_cell()
    copies = {}
    for cell in chosen:
        indexes = [index for index in listed_indexes(source) if not cell.shapes(index).is_empty()]
        if not indexes:
            continue
        name = layout.unique_cell_name(cell.name) if layout.has_cell(cell.name) else cell.name
        copy = layout.create_cell(name)
        for index in indexes:
            copy.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
        copies[cell.cell_index()] = copy.cell_index()
    placed = 0
    for instance in source_top.each_inst():
        if instance.cell_index in copies:
            array = instance.cell_inst.dup()
            array.cell_index = copies[instance.cell_index]
            top.insert(array)
            placed += 1
    shapes = 0
    for index in listed_indexes(source):
        info = source.get_info(index)
        if top_layers(info):
            top.shapes(layout.layer(info)).insert(source_top.shapes(index))
            shapes += source_top.shapes(index).size()
    return len(copies), placed, shapes


def wiring(info):
    return not masks.is_fill(info.layer, info.datatype)


def fill(info):
    return masks.is_fill(info.layer, info.datatype)


routing_cells = [cell for cell in stream.each_cell() if is_routing(cell)]
cells, placed, shapes = copy_listed(stream, routing_cells, wiring)
report(f"wiring: {shapes} top shapes, {cells} via cells, {placed} instances")

if filled_path:
    filled = db.Layout()
    filled.read(filled_path)
    fill_cells = [cell for cell in filled.each_cell() if is_fill(cell, filled)]
    cells, placed, shapes = copy_listed(filled, fill_cells, fill)
    report(f"fill: {shapes} top shapes, {cells} fill cells, {placed} instances")

layout.write(args.output)
report(f"wrote {args.output}")
