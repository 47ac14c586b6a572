import sys
from dataclasses import dataclass
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(REPOSITORY / "tests"))

from model.oce_decoder import NodeHeader, decode_words, visible_fields  # noqa: E402
from model.oce_model import (  # noqa: E402
    CTRL, ID, LANES_REGISTER, LASER, MIN_BINS_PER_NODE, NODES, ORIGIN_XY, PARAMS, STATUS,
    COORD_BITS, LaneEncoder, Node, RegisterMap, split_slices, unpack_words)

CASE_FOLDERS = {2: REPOSITORY / "tests" / "cases", 3: REPOSITORY / "tests" / "cases_3l"}
CONFIG_END = 0xFFFFFFFF00000000
WORKLOAD_NODES_MIN = 2500


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_config(path):
    writes = []
    for entry in read_hex(path):
        if entry == CONFIG_END:
            return writes
        writes.append((entry >> 32, entry & 0xFFFFFFFF))
    raise AssertionError(f"{path.name} has no end marker")


@dataclass
class LaneCase:
    params: list
    slices: list
    words: list
    meta: list


def load_lane(folder, lane, lanes):
    registers = RegisterMap(lanes)
    registers.apply(read_config(folder / f"cfg_{lane}.hex"))
    configs = [registers.lanes[lane].params()]
    number = 2
    while (folder / f"cfg{number}_{lane}.hex").exists():
        registers.apply([(0x400 * lane + CTRL, 0)])
        registers.apply(read_config(folder / f"cfg{number}_{lane}.hex"))
        configs.append(registers.lanes[lane].params())
        number += 1
    slices = split_slices([Node.from_word(word) for word in read_hex(folder / f"nodes_{lane}.hex")])
    params = [configs[min(k, len(configs) - 1)] for k in range(len(slices))]
    return LaneCase(params, slices, read_hex(folder / f"words_{lane}.hex"),
                    read_hex(folder / f"meta_{lane}.hex"))


LANE_CASES = sorted((lanes, folder.name, int(path.stem.split("_")[1]))
                    for lanes, root in CASE_FOLDERS.items()
                    for folder in root.iterdir() if folder.is_dir()
                    for path in folder.glob("cfg_*.hex"))


@pytest.fixture(params=LANE_CASES, ids=[f"{CASE_FOLDERS[lanes].name}-{case}-lane{lane}"
                                        for lanes, case, lane in LANE_CASES])
def lane_case(request):
    lanes, case, lane = request.param
    return load_lane(CASE_FOLDERS[lanes] / case, lane, lanes)


def encode(lane_case):
    return [LaneEncoder(params).encode_slice(nodes)
            for params, nodes in zip(lane_case.params, lane_case.slices)]


def decode(lane_case, words):
    headers = [NodeHeader.of(node) for nodes in lane_case.slices for node in nodes]
    return decode_words(lane_case.params, headers, words)


def expected_fields(lane_case):
    return [[visible_fields(params, node) for node in nodes]
            for params, nodes in zip(lane_case.params, lane_case.slices)]


def test_case_files_match_model(lane_case):
    results = encode(lane_case)
    nodes = sum(len(nodes) for nodes in lane_case.slices)
    bins = [result.bin_count for result in results]
    assert lane_case.meta == [nodes, len(lane_case.words), len(results), sum(bins)] + bins
    assert lane_case.words == [word for result in results for word in result.words]


def test_every_node_has_five_bins(lane_case):
    for result in encode(lane_case):
        assert min(result.node_bins) >= MIN_BINS_PER_NODE


def test_round_trip(lane_case):
    decoded = decode(lane_case, lane_case.words)
    streams = unpack_words(lane_case.words)
    for (nodes, consumed), expected, data in zip(decoded, expected_fields(lane_case), streams):
        assert nodes == expected
        assert consumed == len(data)


def test_direct_nodes_name_their_child(lane_case):
    for params, nodes in zip(lane_case.params, lane_case.slices):
        for node in nodes:
            if params.direct_eligible(node) and node.direct:
                assert node.occupancy == visible_fields(params, node).occupancy


def test_corrupted_byte_changes_decoded_nodes(lane_case):
    # the first byte carries the top bits of the code value, so no slice can absorb the change
    words = list(lane_case.words)
    starts = [0] + [k + 1 for k, word in enumerate(words[:-1]) if word >> 34 & 1]
    for start in starts:
        words[start] ^= 0x5A
    decoded = decode(lane_case, words)
    for (nodes, _), expected in zip(decoded, expected_fields(lane_case)):
        assert nodes != expected


def test_header_carries_origin_only():
    node = Node(0x81, 0x1235, 0x2F0F, 0x0FFF, 4, direct=True, only_child=False, last=True)
    header = NodeHeader.of(node)
    shift = COORD_BITS - node.depth
    assert (header.x, header.y, header.z) == tuple(c >> shift << shift for c in node.position)


def test_register_map():
    registers = RegisterMap()
    assert registers.access(ID, False).data == 0x0CE00100
    assert registers.access(LANES_REGISTER, False).data == 2
    assert registers.access(PARAMS, False).data == 0x00C00F00
    assert registers.access(STATUS, False).data == 0x1
    assert registers.access(ID, True, 0).error
    assert registers.access(STATUS, True, 0).error
    assert registers.access(NODES, True, 0).error
    assert registers.access(ORIGIN_XY + 2, False).error
    assert registers.access(ORIGIN_XY, False, size=1).error
    assert registers.access(0x800 + CTRL, False).error
    assert registers.access(0xC00 + CTRL, False).error
    assert registers.access(0x014, False).error
    assert registers.access(0x1008, False).error

    assert not registers.access(PARAMS, True, 0xFFFFFFFF).error
    assert registers.access(PARAMS, False).data == 0x00FF0F7F
    assert registers.lanes[0].params().laser_count == 64

    assert not registers.access(CTRL, True, 1).error
    assert registers.access(LASER, True, 5).error
    assert not registers.access(0x400 + LASER, True, 5).error
    assert not registers.access(CTRL, True, 0).error
    registers.lanes[0].in_flight = True
    assert registers.access(ORIGIN_XY, True, 5).error
    registers.lanes[0].in_flight = False
    assert not registers.access(ORIGIN_XY, True, 0xFFFFFFFF).error
    assert registers.access(ORIGIN_XY, False).data == 0x3FFF3FFF

    registers.core_reset = True
    assert registers.access(CTRL, False).error
    assert registers.access(ID, False).data == 0x0CE00100


def test_three_lane_workload_is_balanced():
    # the block figure needs three long slices that end together
    folder = CASE_FOLDERS[3] / "workload"
    metas = [read_hex(folder / f"meta_{lane}.hex") for lane in range(3)]
    assert all(meta[2] == 1 and meta[0] >= WORKLOAD_NODES_MIN for meta in metas)
    bins = [meta[4] for meta in metas]
    assert 100 * (max(bins) - min(bins)) <= min(bins)
    streams = {tuple(read_hex(folder / f"nodes_{lane}.hex")) for lane in range(3)}
    assert len(streams) == 3


def test_generator_reproduces_cases(tmp_path):
    import gen_cases

    gen_cases.main(["--output", str(tmp_path), "--quiet"])
    for lanes, committed_root in CASE_FOLDERS.items():
        written_root = tmp_path / gen_cases.case_folder(lanes)
        written = sorted(p.relative_to(written_root) for p in written_root.rglob("*.hex"))
        committed = sorted(p.relative_to(committed_root) for p in committed_root.rglob("*.hex"))
        assert written == committed, committed_root.name
        for name in written:
            assert (written_root / name).read_bytes() == (committed_root / name).read_bytes(), \
                f"{committed_root.name}/{name}"
