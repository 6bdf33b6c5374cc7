#!/usr/bin/env python3
# Proof of the scratch DEF: each moved net's metal and vias as OpenROAD reads them, before and after
#   python3 flow/eco/check_scratch.py RELEASE.def SCRATCH.def NETS.txt WORKDIR --lef TECH.lef --lef CELLS.lef
import collections
import os
import subprocess
import sys
import time


# Inside openroad -python: every net's shapes into a dump file
def dump():
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for path in os.environ["ECO_LEFS"].split(":"):
        tech.readLef(path)
    design = Design(tech)
    design.readDef(os.environ["ECO_DEF"])
    block = design.getBlock()
    layer_of = {layer.getId(): layer.getName() for layer in tech.getDB().getTech().getLayers()}
    shape = odb.dbWirePathShape()
    path = odb.dbWirePath()
    with open(os.environ["ECO_DUMP"], "w") as out:
        for net in block.getNets():
            name = net.getName()
            kind = "special" if net.isSpecial() else "regular"
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            lines = []
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        lines.append(f"via {via.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
                    else:
                        lines.append(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
            wire = net.getWire()
            if wire is not None:
                walker = odb.dbWirePathItr()
                walker.begin(wire)
                while walker.getNextPath(path):
                    while walker.getNextShape(shape):
                        item = shape.shape
                        box = item.getBox()
                        corners = f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                        if item.isVia():
                            via = item.getTechVia() or item.getVia()
                            lines.append(f"via {via.getName()} {corners}")
                        else:
                            lines.append(f"{item.getTechLayer().getName()} {corners}")
                lines.extend(wire_patches(wire, layer_of, name))
            out.write(f"net {kind} {name} {len(lines)}\n")
            out.writelines(line + "\n" for line in lines)


def wire_patches(wire, layer_of, name):
    # The path iterator passes RECT patches by, so they are read from the wire's opcodes: PATH carries the
    # layer, X and Y the current point, RECT the first delta with three operands after it.
    found = []
    layer = None
    x = y = None
    index = 0
    count = wire.length()
    since_via = False
    while index < count:
        opcode = wire.getOpcode(index) & 0x1F
        data = wire.getData(index)
        if opcode == 0:
            layer = layer_of[data]
            since_via = False
        elif opcode == 2:
            layer = None
        elif opcode == 4:
            x = data
        elif opcode == 5:
            y = data
        elif opcode in (7, 8):
            since_via = True
        elif opcode == 14:
            if layer is None or since_via:
                raise SystemExit(f"net {name}: RECT after a junction or via, layer unknown")
            deltas = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            found.append(f"{layer} {x + deltas[0]} {y + deltas[1]} {x + deltas[2]} {y + deltas[3]}")
            index += 3
        index += 1
    return found


def read_dump(path):
    nets = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            _, kind, name, count = line.split()
            shapes = collections.Counter(next(lines).strip() for _ in range(int(count)))
            nets[name] = (kind, shapes)
    return nets


def union_equal(first, second):
    # Same area covered on each layer, on a grid of the boxes' own edges
    layers = {line.split()[0] for line in list(first) + list(second)}
    for layer in layers:
        boxes = [[tuple(int(value) for value in line.split()[1:]) for line in side if line.split()[0] == layer]
                 for side in (first, second)]
        if "via" == layer:
            return False
        xs = sorted({value for side in boxes for box in side for value in (box[0], box[2])})
        ys = sorted({value for side in boxes for box in side for value in (box[1], box[3])})
        for left, right in zip(xs, xs[1:]):
            for bottom, top in zip(ys, ys[1:]):
                inside = [any(b[0] <= left and right <= b[2] and b[1] <= bottom and top <= b[3] for b in side)
                          for side in boxes]
                if inside[0] != inside[1]:
                    return False
    return True


def main():
    release, scratch, nets_file, work = sys.argv[1:5]
    lefs = [sys.argv[index + 1] for index, word in enumerate(sys.argv) if word == "--lef"]
    os.makedirs(work, exist_ok=True)
    dumps = []
    for label, path in (("release", release), ("scratch", scratch)):
        target = os.path.join(work, f"{label}.shapes")
        started = time.time()
        environment = dict(os.environ, ECO_LEFS=":".join(lefs), ECO_DEF=path, ECO_DUMP=target)
        with open(os.path.join(work, f"{label}.log"), "w") as log:
            result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(target):
            print(f"check_scratch: openroad failed on {path}, see {work}/{label}.log")
            return 1
        print(f"check_scratch: {path} read and dumped in {time.time() - started:.0f} s")
        dumps.append(read_dump(target))
    before, after = dumps
    with open(nets_file) as handle:
        patch = {line.strip() for line in handle if line.strip()}

    exact = merged = empty = 0
    failures = []
    for name, (kind, shapes) in before.items():
        if name in patch:
            if after.get(name, ("", None))[0] != "regular" or after[name][1]:
                failures.append(f"patch net {name} is not a bare regular net in the scratch DEF")
            continue
        if kind != "regular":
            continue
        if name not in after or after[name][0] != "special":
            failures.append(f"net {name} is not special in the scratch DEF")
            continue
        moved = after[name][1]
        if not shapes:
            empty += 1
        if moved == shapes:
            exact += 1
        elif union_equal(shapes - moved, moved - shapes):
            merged += 1
        else:
            lost = sorted((shapes - moved).elements())[:3]
            gained = sorted((moved - shapes).elements())[:3]
            failures.append(f"net {name}: release only {lost}, scratch only {gained}")
    extra = sorted(set(after) - set(before))
    failures.extend(f"net {name} only in the scratch DEF" for name in extra)
    print(f"check_scratch: {exact + merged} nets moved, {exact} with the same rectangles and vias, {merged} "
          f"the same but for patches odd on both sides, drawn as two overlapping wires; {empty} without wiring")
    for text in failures[:20]:
        print(f"check_scratch: MISMATCH {text}")
    if failures or exact + merged == 0:
        print(f"check_scratch: FAIL, {len(failures)} mismatches")
        return 1
    print("check_scratch: PASS")
    return 0


if __name__ == "__main__":
    if "ECO_DUMP" in os.environ:
        dump()
    else:
        sys.exit(main())
