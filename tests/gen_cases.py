#!/usr/bin/env python3
import argparse
import math
import random
import shutil
import sys
from dataclasses import dataclass, field, replace
from functools import partial
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY))

from model.oce_model import (  # noqa: E402
    CONTEXT_DIRECT_FLAG, CONTEXT_DUPLICATE, COORD_BITS, FLUSH_SHIFTS, HALF_PROBABILITY, LASERS,
    MAX_DEPTH, LaneEncoder, Node, Params, angular_context, child_half, coding_bound, encode_slices)

SEED = 2718
VOXEL = 0.01
GROUND = (8192, 8192, 8000)
MAX_RANGE = 60.0
CONFIG_END = 0xFFFFFFFF00000000
SLICE_BINS = 40000
SLICE_BINS_TOLERANCE = 0.002
SLICE_NODES_MIN = 2500


# octree builder

def child_of(point, shift):
    return sum(((point[axis] >> shift) & 1) << (2 - axis) for axis in range(3))


def build_octree(points, dmin):
    nodes = []
    level = [((0, 0, 0), list(points), False)]
    for depth in range(MAX_DEPTH + 1):
        shift = COORD_BITS - depth - 1
        below = []
        for origin, members, only_child in level:
            if depth >= dmin and only_child and len(set(members)) == 1:
                point = members[0]
                nodes.append(Node(1 << child_of(point, shift), *point, depth,
                                  direct=True, dup=len(members) > 1, only_child=True))
                continue
            groups = {}
            for point in members:
                groups.setdefault(child_of(point, shift), []).append(point)
            nodes.append(Node(sum(1 << c for c in groups), *origin, depth, only_child=only_child))
            if depth == MAX_DEPTH:
                continue
            for child in sorted(groups):
                corner = tuple(origin[axis] | child_half(child, axis) << shift for axis in range(3))
                below.append((corner, groups[child], len(groups) == 1))
        level = below
    nodes[-1] = replace(nodes[-1], last=True)
    return nodes


# lidar scene

def ring_elevations(kind):
    if kind == 32:
        return [-30.67 + 4 * i / 3 for i in range(32)]
    if kind == 64:
        return [-8.83 - 0.5 * i for i in range(32)][::-1] + [-8.33 + i / 3 for i in range(32)]
    if kind == 40:
        return ([-25, -19, -14, -10.5, -8, -7, -6.33]
                + [-6 + i / 3 for i in range(24)]
                + [2.33, 3, 4, 5, 7, 9, 11, 13, 15])
    if kind == 16:
        return [-15 + 2 * i for i in range(16)]
    raise ValueError(kind)


def laser_table(elevations, rng):
    table = sorted(round(math.tan(math.radians(e)) * 4096) for e in elevations)
    assert len(set(table)) == len(table)

    # entries above NL get values that a search ignoring NL would trip over
    return tuple(table + [rng.randrange(-32768, 32768) for _ in range(LASERS - len(table))])


def make_scene(rng):
    boxes = [(-40, 40, 14, 15, 0, 9), (25, 26, -30, 10, 0, 6), (-30, -29, -40, 12, 0, 7),
             (8, 18, -9, -6.5, 0, 3.5)]
    while len(boxes) < 14:
        x = rng.uniform(-30, 30)
        y = rng.uniform(-12, 12)
        if abs(x) < 6 and abs(y) < 4:
            continue
        if rng.random() < 0.5:
            boxes.append((x, x + 4.5, y, y + 1.8, 0, 1.5))
        else:
            boxes.append((x, x + 1.8, y, y + 4.5, 0, 1.5))
    for _ in range(6):
        x = rng.uniform(-35, 35)
        y = rng.choice((-13, 13)) + rng.uniform(-0.5, 0.5)
        boxes.append((x, x + 0.3, y, y + 0.3, 0, 5))
    return boxes


def ray_distance(origin, direction, boxes):
    distance = MAX_RANGE
    if direction[2] < 0:
        distance = -origin[2] / direction[2]
    for box in boxes:
        near = 0.0
        far = distance
        for axis in range(3):
            low = box[2 * axis]
            high = box[2 * axis + 1]
            if abs(direction[axis]) < 1e-12:
                if not low <= origin[axis] <= high:
                    break
                continue
            enter = (low - origin[axis]) / direction[axis]
            leave = (high - origin[axis]) / direction[axis]
            near = max(near, min(enter, leave))
            far = min(far, max(enter, leave))
            if near > far:
                break
        else:
            if near > 0.1:
                distance = min(distance, near)
    return distance


def to_voxel(point):
    return tuple(min((1 << COORD_BITS) - 1, max(0, round(c / VOXEL) + offset))
                 for c, offset in zip(point, GROUND))


@dataclass
class Sensor:
    rings: int
    mount: tuple
    seed: str
    elevations: list = field(init=False)
    table: tuple = field(init=False)

    def __post_init__(self):
        self.elevations = sorted(ring_elevations(self.rings))
        self.table = laser_table(self.elevations, random.Random(self.seed + "/table"))

    def params(self, dmin, pth):
        x0, y0, z0 = to_voxel(self.mount)
        return Params(x0=x0, y0=y0, z0=z0, nl=self.rings, dmin=dmin, pth=pth, lasers=self.table)

    def scan(self, boxes, start, stop, step, rings=None, noise_seed=""):
        rng = random.Random(self.seed + "/noise" + noise_seed)
        elevations = self.elevations if rings is None else [self.elevations[i] for i in rings]
        points = []
        azimuth_count = round((stop - start) / step)
        for elevation in elevations:
            up = math.sin(math.radians(elevation))
            across = math.cos(math.radians(elevation))
            for k in range(azimuth_count):
                azimuth = math.radians(start + k * step)
                direction = (across * math.cos(azimuth), across * math.sin(azimuth), up)
                distance = ray_distance(self.mount, direction, boxes)
                if distance >= MAX_RANGE:
                    continue
                distance += rng.gauss(0, 0.01)
                points.append(to_voxel(tuple(m + distance * d for m, d in zip(self.mount, direction))))
        return points


SCENE = make_scene(random.Random(f"{SEED}/scene"))
SENSORS = [Sensor(32, (1.2, 0.0, 1.9), f"{SEED}/sensor0"),
           Sensor(64, (0.0, 0.4, 2.0), f"{SEED}/sensor1"),
           Sensor(40, (-1.1, -0.3, 1.8), f"{SEED}/sensor2")]
RELOAD_SENSOR = Sensor(16, (1.2, 0.0, 1.9), f"{SEED}/sensor3")


# cases

@dataclass
class Lane:
    params: list
    slices: list
    results: list = None

    def encode(self):
        self.results = encode_slices(self.params, self.slices)
        return self


def single(params, nodes):
    return Lane([params], [nodes]).encode()


def workload(lanes=2):
    sectors = [(-20, 25, 0.8), (100, 145, 1.3)]
    cases = {}
    for index, (sensor, (start, stop, step)) in enumerate(zip(SENSORS[:lanes], sectors)):
        params = sensor.params(dmin=6, pth=0x90)
        points = sensor.scan(SCENE, start, stop, step)
        cases[index] = single(params, build_octree(points, params.dmin))
    return cases


def azimuth_order(sensor, start, step, columns, tag):
    points = []
    for k in range(columns):
        azimuth = start + k * step
        points += sensor.scan(SCENE, azimuth, azimuth + step, step, noise_seed=f"/{tag}/{k}")
    return points


def cut_to_bins(params, points, target):
    # smallest prefix of the returns, in firing order, whose slice reaches the target bin count
    low = 1
    high = len(points)
    while low < high:
        middle = (low + high) // 2
        nodes = build_octree(points[:middle], params.dmin)
        if encode_slices([params], [nodes])[0].bin_count >= target:
            high = middle
        else:
            low = middle + 1
    return single(params, build_octree(points[:low], params.dmin))


def balanced_workload(lanes=3):
    # The block figure spans the first lane's first bin to the last lane's last bin, so the lanes
    # start together on slices of equal bin counts and none of them idles at the end.
    sectors = [(-20, 0.8, 80), (100, 1.3, 45), (220, 0.8, 90)]
    cases = {}
    for index, (sensor, (start, step, columns)) in enumerate(zip(SENSORS[:lanes], sectors)):
        params = sensor.params(dmin=6, pth=0x90)
        points = azimuth_order(sensor, start, step, columns, f"workload{index}")
        cases[index] = cut_to_bins(params, points, SLICE_BINS)
    bins = [lane.results[0].bin_count for lane in cases.values()]
    assert SLICE_BINS <= min(bins) and max(bins) <= SLICE_BINS * (1 + SLICE_BINS_TOLERANCE), bins
    assert min(len(lane.slices[0]) for lane in cases.values()) >= SLICE_NODES_MIN
    return cases


def back_to_back(lanes=2):
    cases = {}
    for index, (sensor, slice_count) in enumerate(zip(SENSORS[:lanes], (4, 3, 5))):
        params = sensor.params(dmin=6, pth=0x90)
        slices = []
        for k in range(slice_count):
            start = -50 + 120 * index + 25 * k
            points = sensor.scan(SCENE, start, start + 3, 1.0, noise_seed=str(k))
            slices.append(build_octree(points, params.dmin))
        cases[index] = Lane([params] * slice_count, slices).encode()
    return cases


def siblings():
    rng = random.Random(f"{SEED}/siblings")
    patterns = [0b00000011, 0b00000101, 0b00010001, 0b00001100, 0b00110000, 0b01010000,
                0b11111111, 0b01010101, 0b00110011, 0b00001111, 0b10100000, 0b11000000]
    points = []
    depth = 10
    side = 1 << (COORD_BITS - depth)
    half = side >> 1
    base = [rng.randrange(4096, 12288) for _ in range(3)]
    for group in range(3 * len(patterns)):
        pattern = patterns[group % len(patterns)] if group < 2 * len(patterns) else rng.randrange(1, 256)
        corner = [(b + rng.randrange(-600, 600)) // side * side for b in base]
        for child in range(8):
            if not pattern >> child & 1:
                continue
            cell = [corner[axis] + child_half(child, axis) * half for axis in range(3)]
            point = tuple(c + rng.randrange(half) for c in cell)
            points.append(point)

            # a second point in some children, planar along two axes only
            if rng.random() < 0.3:
                axis = rng.randrange(3)
                other = list(point)
                other[axis] = cell[axis] + (half - 1 - (point[axis] - cell[axis]))
                points.append(tuple(other))
    params = Params(x0=base[0], y0=base[1], z0=base[2] - 200, nl=16, dmin=15, pth=0x20,
                    lasers=RELOAD_SENSOR.table)
    return {0: single(params, build_octree(points, params.dmin))}


def context_reuse():
    sensor = SENSORS[0]
    params = sensor.params(dmin=8, pth=0x40)
    points = sensor.scan(SCENE, 100, 140, 0.6, rings=range(0, 14))
    return {0: single(params, build_octree(points, params.dmin))}


def long_run_skeleton(dmin):
    points = []
    for cell in range(64):
        corner = tuple(((cell >> 3 * k) & 7) << 11 for k in (2, 1, 0))
        points += [corner, corner]
    return build_octree(points, dmin)


def steer(coder, q, mode, rng):
    if mode == "ones":
        return 1
    if mode == "random":
        return rng.randrange(2)
    boundary = 1 << 32
    if coder.low + coder.range <= boundary:
        boundary = ((coder.low >> 24) + 1) << 24
    if not coder.low < boundary < coder.low + coder.range:
        return rng.randrange(2)
    return int(coder.low + coding_bound(coder.range, q) <= boundary)


def long_run_slice(params, rng, first_straddle):
    # position bits and dup chosen while coding: first keep the coder interval across a byte
    # boundary (every shift then emits a pending 0xFF), then code ones until low passes the
    # boundary, which carries into the whole run
    encoder = LaneEncoder(params)
    encoder.start_slice()
    nodes = []
    direct = 0
    for encoder.node, node in enumerate(long_run_skeleton(params.dmin)):
        if not node.direct:
            encoder.encode_node(node)
            nodes.append(node)
            continue
        mode = ("random" if direct < first_straddle
                else "straddle" if direct < first_straddle + 36 else "ones")
        direct += 1
        depth = node.depth
        shift = COORD_BITS - depth
        encoder.code(1, CONTEXT_DIRECT_FLAG + depth)
        dup = steer(encoder.coder, encoder.probabilities[CONTEXT_DUPLICATE], mode, rng)
        encoder.code(dup, CONTEXT_DUPLICATE)
        point = list(node.origin)
        for bit in range(shift - 1, -1, -1):
            for axis in range(3):
                value = steer(encoder.coder, HALF_PROBABILITY, mode, rng)
                encoder.code_equiprobable(value)
                point[axis] |= value << bit
        nodes.append(replace(node, occupancy=1 << child_of(point, shift - 1),
                             x=point[0], y=point[1], z=point[2], dup=bool(dup)))
    return nodes


def carry_points(rng):
    points = []
    for _ in range(90):
        depth = rng.randrange(3, 8)
        shift = COORD_BITS - depth
        point = tuple((rng.randrange(1 << depth) << shift) | ((1 << shift) - 1) for _ in range(3))
        points += [point] * rng.choice((1, 1, 2))
    return points


def carry():
    params = SENSORS[0].params(dmin=2, pth=0x90)
    best = None
    for attempt in range(24):
        rng = random.Random(f"{SEED}/carry/{attempt}")
        nodes = long_run_slice(params, rng, first_straddle=attempt % 4 * 4)
        run = encode_slices([params], [nodes])[0].longest_run(carry=1)
        if best is None or run > best[0]:
            best = (run, nodes)
    points = carry_points(random.Random(f"{SEED}/carry"))
    slices = [best[1], build_octree(points, params.dmin)]
    return {0: Lane([params] * 2, slices).encode()}


def direct_shallow():
    rng = random.Random(f"{SEED}/direct")
    params = SENSORS[1].params(dmin=1, pth=0x90)
    single_point = (5000, 11000, 8100)
    pair = [(3000, 3000, 8100), (3000, 3000, 8100), (12000, 2000, 9000)]
    sparse = []
    for _ in range(40):
        point = tuple(rng.randrange(1 << COORD_BITS) for _ in range(3))
        sparse += [point] * rng.choice((1, 1, 1, 2, 3))
    for _ in range(6):
        point = tuple(rng.randrange(1 << COORD_BITS) for _ in range(3))
        sparse += [point, tuple(c ^ rng.randrange(1, 64) for c in point)]
    slices = [build_octree([single_point] * 3, params.dmin),
              build_octree(pair, params.dmin),
              build_octree(sparse, params.dmin)]

    # direct bit and stray low bits on nodes that are not eligible, which the lane ignores
    marked = []
    for node in slices[2]:
        if not params.direct_eligible(node) and 0 < node.depth < 6 and rng.random() < 0.5:
            shift = COORD_BITS - node.depth
            stray = [c | rng.randrange(1, 1 << shift) for c in node.position]
            node = replace(node, x=stray[0], y=stray[1], z=stray[2], direct=True, dup=rng.random() < 0.5)
        marked.append(node)
    slices[2] = marked
    return {0: Lane([params] * 3, slices).encode()}


def small(lanes=2):
    cases = {}
    for index, sensor in enumerate(SENSORS[:lanes]):
        params = sensor.params(dmin=6, pth=0x90)
        rings = range(len(sensor.elevations) // 2 - 4, len(sensor.elevations) // 2)
        points = sensor.scan(SCENE, 20 + 120 * index, 24 + 120 * index, 1.0, rings=rings)
        cases[index] = single(params, build_octree(points, params.dmin))
    return cases


def reload():
    first = SENSORS[0].params(dmin=6, pth=0x90)
    second = RELOAD_SENSOR.params(dmin=6, pth=0x90)
    slices = [build_octree(SENSORS[0].scan(SCENE, 10, 25, 1.0), first.dmin),
              build_octree(RELOAD_SENSOR.scan(SCENE, 10, 25, 0.5), second.dmin)]
    lane = Lane([first, second], slices).encode()

    # the expected words must depend on which table is loaded
    for k, other in ((0, second), (1, first)):
        swapped = encode_slices([other], [slices[k]])[0]
        assert swapped.words != lane.results[k].words
    return {0: lane}


def output_items(params, nodes):
    # bytes that each coded bin sends, one packer item per bin that sends any
    encoder = LaneEncoder(params)
    encoder.start_slice()
    items = []
    code = encoder.code

    def traced(bit, context):
        start = len(encoder.coder.output)
        code(bit, context)
        items.append((len(encoder.bins) - 1, start, len(encoder.coder.output)))

    encoder.code = traced
    for encoder.node, node in enumerate(nodes):
        encoder.encode_node(node)
    flush = []
    for _ in range(FLUSH_SHIFTS):
        start = len(encoder.coder.output)
        encoder.coder.shift()
        flush.append(len(encoder.coder.output) - start)
    return [item for item in items if item[2] > item[1]], len(encoder.bins), flush


def reserve():
    # Two full nodes, then 0xAA nodes until every occupancy context gives the value it has not seen
    # the smallest probability. The last node 0x4A codes its last three children against such
    # contexts, so each of them sends an item, and so does each step of the flush. With code_ready
    # held low from the delivery of a word, the packer stops on the last byte of the word after next.
    # For one of these words that byte lies in the third item before the last node, and the FIFO then
    # holds three items while the last node is coded.
    params = SENSORS[2].params(dmin=15, pth=0xFF)
    occupancies = [0xFF] * 2 + [0xAA] * 100 + [0x4A]
    nodes = [Node(occupancy, params.x0 + 720 + 2 * k, params.y0, params.z0, MAX_DEPTH)
             for k, occupancy in enumerate(occupancies)]
    nodes[-1] = replace(nodes[-1], last=True)
    assert len({angular_context(params, tuple(c + 1 for c in node.origin), 1) for node in nodes}) == 1

    items, bins, flush = output_items(params, nodes)
    assert [item[0] for item in items[-3:]] == [bins - 3, bins - 2, bins - 1]
    assert flush[0] + flush[1] > 0 and flush[2] + flush[3] > 0 and flush[4] > 0
    _, start, end = items[-6]
    assert any(byte % 4 == 3 for byte in range(max(start, 11), end))
    return {0: single(params, nodes)}


CASES = {
    "workload": workload,
    "back_to_back": back_to_back,
    "siblings": siblings,
    "ctx_reuse": context_reuse,
    "carry": carry,
    "direct_shallow": direct_shallow,
    "small": small,
    "reload": reload,
}

# three-lane bench: lane 2 gets slices of its own wherever lane 1 has them
CASES_3L = dict(CASES, workload=balanced_workload,
                back_to_back=partial(back_to_back, 3), small=partial(small, 3), reserve=reserve)

CONFIGURATIONS = {2: CASES, 3: CASES_3L}


def case_folder(lanes):
    return "cases" if lanes == 2 else f"cases_{lanes}l"


# case files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def config_lines(params, lane):
    lines = [f"{address:08X}{data:08X}" for address, data in params.register_writes(lane)]
    return lines + [f"{CONFIG_END:016X}"]


def write_lane(folder, index, lane):
    nodes = [node for nodes in lane.slices for node in nodes]
    words = [word for result in lane.results for word in result.words]
    bins = [result.bin_count for result in lane.results]
    write_lines(folder / f"cfg_{index}.hex", config_lines(lane.params[0], index))
    reloads = 1
    for before, after in zip(lane.params, lane.params[1:]):
        if after != before:
            reloads += 1
            write_lines(folder / f"cfg{reloads}_{index}.hex", config_lines(after, index))
    write_lines(folder / f"nodes_{index}.hex", [f"{node.word():016X}" for node in nodes])
    write_lines(folder / f"words_{index}.hex", [f"{word:09X}" for word in words])
    meta = [len(nodes), len(words), len(lane.slices), sum(bins)] + bins
    write_lines(folder / f"meta_{index}.hex", [f"{value:08X}" for value in meta])


def reuse_counts(bins):
    contexts = [b.context for b in bins]
    near = sum(1 for i in range(1, len(contexts)) if contexts[i] >= 0 and contexts[i] == contexts[i - 1])
    second = sum(1 for i in range(2, len(contexts))
                 if contexts[i] >= 0 and contexts[i] == contexts[i - 2] != contexts[i - 1])
    both = sum(1 for i in range(2, len(contexts))
               if contexts[i] >= 0 and contexts[i] == contexts[i - 1] == contexts[i - 2])
    return near, second, both


def sibling_counts(nodes, result):
    counts = {}
    kinds = ("both halves written", "same entry written", "same entry written and read")
    for k in range(1, len(nodes)):
        before, after = nodes[k - 1], nodes[k]
        first, second = result.buffer_accesses[k - 1], result.buffer_accesses[k]
        if first is None or second is None or before.depth != after.depth:
            continue
        shift = COORD_BITS - after.depth + 1
        if any(a >> shift != b >> shift for a, b in zip(before.origin, after.origin)):
            continue
        for axis in range(3):
            if not (first[axis].written and second[axis].written):
                continue
            if first[axis].index == second[axis].index:
                found = kinds[1:] if second[axis].eligible else kinds[1:2]
            elif first[axis].index >> 1 == second[axis].index >> 1:
                found = kinds[:1]
            else:
                continue
            for kind in found:
                key = (kind, "xyz"[axis])
                counts[key] = counts.get(key, 0) + 1
    return counts


def summary(name, lanes):
    lines = []
    for index, lane in sorted(lanes.items()):
        nodes = [node for nodes in lane.slices for node in nodes]
        results = lane.results
        bins = sum(r.bin_count for r in results)
        words = sum(len(r.words) for r in results)
        direct = sum(r.direct_nodes for r in results)
        fewest = min(min(r.node_bins) for r in results)
        near, second, both = (sum(c) for c in zip(*(reuse_counts(r.bins) for r in results)))
        lines.append(f"{name:15s} lane {index} slices {len(lane.slices)} nodes {len(nodes):5d} "
                     f"words {words:5d} bins {bins:6d} bins/node {bins / len(nodes):5.2f} "
                     f"min {fewest} direct {100 * direct / len(nodes):4.1f}% "
                     f"reuse d1 {near} d2 {second} d1+d2 {both} "
                     f"carries {sum(r.carries for r in results)} "
                     f"0xFF run carried {max(r.longest_run(1) for r in results)} "
                     f"not carried {max(r.longest_run(0) for r in results)}")
        depths = sorted({n.depth for r, nodes in zip(results, lane.slices)
                         for n, a in zip(nodes, r.buffer_accesses) if a is None})
        if depths:
            lines[-1] += f" direct depths {depths[0]}..{depths[-1]}"
        if name == "siblings":
            counts = sibling_counts(lane.slices[0], results[0])
            for kind in sorted({kind for kind, _ in counts}):
                lines.append(f"  consecutive siblings, {kind}: "
                             + " ".join(f"{axis} {counts.get((kind, axis), 0)}" for axis in "xyz"))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test cases of tests/cases and tests/cases_3l")
    parser.add_argument("--output", type=Path, default=REPOSITORY / "tests",
                        help="folder that takes cases and cases_3l")
    parser.add_argument("--lanes", type=int, choices=sorted(CONFIGURATIONS), action="append",
                        help="lane count of the bench configuration, default all")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args(argv)
    for lane_count in arguments.lanes or sorted(CONFIGURATIONS):
        root = arguments.output / case_folder(lane_count)
        if not arguments.quiet:
            print(root)
        for name, build in CONFIGURATIONS[lane_count].items():
            lanes = build()
            folder = root / name
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            for index, lane in sorted(lanes.items()):
                write_lane(folder, index, lane)
            if not arguments.quiet:
                print("\n".join(summary(name, lanes)))


if __name__ == "__main__":
    main()
