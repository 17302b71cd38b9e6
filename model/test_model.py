# =============================================================================
# test_model.py    Hand-computed checks of the reference model
# =============================================================================

import random
import sys
from collections import Counter

import pge_model as model
from pge_model import pack_key, voxel_hash

NO_FEATURES = [0] * model.FEATURES

# =============================================================================
# Helpers
# =============================================================================


def unit_weights():
    rows = []
    for c in range(model.CHANNELS):
        row = [0] * model.INPUTS
        row[c % model.INPUTS] = 1
        rows.append(row)
    return rows


def setup(k=32, radius2=16, shift=2, seed=0, grid=(255, 255, 255), scale=1, requant_shift=0, weights=None):
    beats = []
    for c, row in enumerate(weights or unit_weights()):
        beats.append(model.config_beat(c, model.weight_value(row)))
    beats.append(model.config_beat(model.WORD_FRAME, model.frame_value(seed, shift, grid)))
    beats.append(model.config_beat(model.WORD_QUERY, model.query_value(radius2, k, scale, requant_shift)))
    return beats


def voxel_of(position, shift=2):
    return tuple(p >> shift for p in position)


def loaded_frame(points, shift=2):
    voxels = {}
    for position, features in points:
        voxels.setdefault(voxel_of(position, shift), []).append(model.point_beat(*position, features))
    beats = [model.frame_start_beat()]
    for key, records in voxels.items():
        beats.append(model.voxel_beat(*key))
        beats += records
    beats.append(model.frame_end_beat())
    return beats


def rows(ingest, queries):
    return [(group, model.decode_row(row)) for group, row in model.expected_rows(ingest, queries)]


def bank():
    return model.Bank(Counter())


def unhash(bank_index, row, tag, seed):
    kz = tag >> 5
    ky_high = (tag >> 1) & 15
    kx_top = tag & 1
    ky_low = (row >> 4) ^ (kz >> 4)
    kx_middle = (row & 15) ^ (kz & 15)
    ky = (ky_high << 4) | ky_low
    ky_turned = ((ky & 3) << 1) | ((ky >> 2) & 1)
    kz_turned = ((kz & 1) << 2) | ((kz >> 1) & 3)
    kx = (kx_top << 7) | (kx_middle << 3) | (bank_index ^ ky_turned ^ kz_turned)
    return pack_key(kx, ky, kz) ^ seed


# =============================================================================
# Hash
# =============================================================================


def test_hash_known_values():
    assert voxel_hash(pack_key(1, 0, 0), 0) == (1, 0x00, 0)
    assert voxel_hash(pack_key(0, 1, 0), 0) == (2, 0x10, 0)
    assert voxel_hash(pack_key(0, 0, 1), 0) == (4, 0x01, 32)
    assert voxel_hash(pack_key(0x80, 0x10, 0x10), 0) == (0, 0x10, 0x203)
    assert voxel_hash(pack_key(11, 10, 11), 0) == (2, 0xAA, 0x160)
    assert voxel_hash(pack_key(1, 0, 0), pack_key(1, 0, 0)) == (0, 0, 0)


def test_hash_is_a_bijection():
    generator = random.Random(1)
    for _ in range(5000):
        key = generator.randrange(1 << 24)
        seed = generator.randrange(1 << 24)
        assert unhash(*voxel_hash(key, seed), seed) == key
    seen = set()
    for key in range(1 << 16):
        seen.add(voxel_hash(key | (0x5A << 16), 0x123456))
    assert len(seen) == 1 << 16


def test_face_neighbours_change_bank():
    generator = random.Random(2)
    for _ in range(3000):
        key = [generator.randrange(256) for _ in range(3)]
        seed = generator.randrange(1 << 24)
        home = voxel_hash(pack_key(*key), seed)[0]
        for axis in range(3):
            for step in (-1, 1):
                neighbour = list(key)
                neighbour[axis] += step
                if 0 <= neighbour[axis] <= 255:
                    assert voxel_hash(pack_key(*neighbour), seed)[0] != home


# =============================================================================
# Closing a voxel
# =============================================================================


def test_duplicate_voxel_is_dropped_and_rolled_back():
    store = bank()
    store.open_voxel(row=7, tag=100)
    for i in range(3):
        store.store_point(i)
    store.open_voxel(row=7, tag=100)
    for i in range(2):
        store.store_point(10 + i)
    store.open_voxel(row=9, tag=5)
    assert store.lookup(7, 100) == (True, True, 0, 3)
    assert store.voxel.start == 3
    store.store_point(20)
    store.open_voxel(row=9, tag=6)
    store.open_voxel(row=9, tag=6)
    store.store_point(30)
    store.frame_end()
    assert store.lookup(9, 5) == (True, True, 3, 1)
    assert store.lookup(9, 6) == (True, True, 4, 0)
    assert store.write_pointer == 4
    assert store.read(3) == 20


def test_back_to_back_duplicate_headers():
    store = bank()
    store.open_voxel(row=1, tag=2)
    store.open_voxel(row=1, tag=2)
    for i in range(4):
        store.store_point(i)
    store.frame_end()
    assert store.lookup(1, 2) == (True, True, 0, 0)
    assert store.write_pointer == 0


def test_full_row_drops_third_voxel_and_rolls_back():
    store = bank()
    for tag, count in ((1, 5), (2, 6), (3, 7)):
        store.open_voxel(row=40, tag=tag)
        for i in range(count):
            store.store_point(tag * 100 + i)
    store.open_voxel(row=41, tag=9)
    assert store.lookup(40, 1) == (True, True, 0, 5)
    assert store.lookup(40, 2) == (True, True, 5, 6)
    assert store.lookup(40, 3) == (False, True, 0, 0)
    assert store.write_pointer == 11
    assert store.voxel.start == 11


def test_rollback_lets_next_voxel_keep_its_points():
    store = bank()
    for tag in range(8):
        store.open_voxel(row=tag, tag=tag)
        for i in range(113):
            store.store_point(i)
    store.open_voxel(row=0, tag=0)
    for i in range(100):
        store.store_point(i)
    store.open_voxel(row=20, tag=20)
    for i in range(120):
        store.store_point(i)
    store.frame_end()
    assert store.lookup(20, 20) == (True, False, 904, 120)


def test_lost_points_and_kept_voxel():
    store = bank()
    store.open_voxel(row=3, tag=3)
    for i in range(130):
        store.store_point(i)
    store.frame_end()
    assert store.lookup(3, 3) == (True, True, 0, 127)
    assert store.write_pointer == 127

    store.frame_start()
    for tag in range(9):
        store.open_voxel(row=tag, tag=tag)
        for i in range(120):
            store.store_point(i)
    store.frame_end()
    assert store.lookup(8, 8) == (True, True, 960, 64)
    assert store.lookup(7, 7) == (True, False, 840, 120)
    assert store.write_pointer == 1024


def test_frame_start_clears_rows_and_pointer():
    store = bank()
    store.open_voxel(row=3, tag=3)
    for i in range(130):
        store.store_point(i)
    store.open_voxel(row=5, tag=5)
    store.store_point(1)
    store.frame_start()
    store.frame_end()
    assert store.lookup(3, 3) == (False, False, 0, 0)
    assert store.lookup(5, 5) == (False, False, 0, 0)
    assert store.write_pointer == 0


# =============================================================================
# Walk and selection
# =============================================================================


def test_walk_order_table():
    assert model.WALK[0] == (0, 0, 0)
    assert model.WALK[1:7] == [(-1, 0, 0), (1, 0, 0), (0, -1, 0), (0, 1, 0), (0, 0, -1), (0, 0, 1)]
    assert model.WALK[7:11] == [(-1, -1, 0), (1, -1, 0), (-1, 1, 0), (1, 1, 0)]
    assert model.WALK[11:15] == [(-1, 0, -1), (1, 0, -1), (-1, 0, 1), (1, 0, 1)]
    assert model.WALK[15:19] == [(0, -1, -1), (0, 1, -1), (0, -1, 1), (0, 1, 1)]
    assert model.WALK[19:27] == [(-1, -1, -1), (1, -1, -1), (-1, 1, -1), (1, 1, -1),
                                 (-1, -1, 1), (1, -1, 1), (-1, 1, 1), (1, 1, 1)]


def test_walk_skips_voxels_outside_grid():
    geometry = model.Geometry(0, 2, (1, 255, 255))
    lane = model.Lane([], geometry, model.Config())
    assert [step.index for step in lane.walk((1, 0, 0))] == [0, 1, 4, 6, 9, 13, 18, 25]
    assert [step.index for step in lane.walk((2, 5, 5))] == [1, 7, 9, 11, 13, 19, 21, 23, 25]
    assert [step.key for step in lane.walk((1, 255, 0))][:3] == [(1, 255, 0), (0, 255, 0), (1, 254, 0)]


def test_group_follows_walk_order():
    # K = 1, points in the voxels of walk index 2 (loaded first) and index 1
    query = (42, 42, 42)
    ingest = setup(k=1, radius2=16)
    ingest += loaded_frame([((46, 42, 42), [5] + [0] * 11), ((38, 42, 42), [9] + [0] * 11)])
    [(group, row)] = rows(ingest, [model.query_beat(*query, 1, last=True)])
    assert row["features"][3] == 9 and row["features"][0] == -4
    assert row["truncated"] == 1


def test_radius_is_clamped_to_voxel_edge():
    query = (40, 40, 40)
    points = [((44, 40, 40), NO_FEATURES), ((44, 41, 40), NO_FEATURES)]
    for radius2, accepted in ((100, 1), (16, 1), (17, 2), (15, 0)):
        shift = 3 if radius2 == 17 else 2
        ingest = setup(k=32, radius2=radius2, shift=shift) + loaded_frame(points, shift)
        engine = model.run_model(ingest, [model.query_beat(*query, 1, last=True)])
        assert len(engine.results[0][1].accepted) == accepted


def test_voxel_shift_and_k_clamps():
    config = model.Config()
    config.write(model.WORD_FRAME, model.frame_value(0, 1, (1, 2, 3)))
    assert config.pending.voxel_shift == 2
    config.write(model.WORD_FRAME, model.frame_value(0, 7, (1, 2, 3)))
    assert config.pending.voxel_shift == 5
    config.write(model.WORD_QUERY, model.query_value(0, 0, 0, 0))
    assert config.k == 1
    config.write(model.WORD_QUERY, model.query_value(0, 33, 0, 0))
    assert config.k == 32
    config.write(model.WORD_QUERY, model.query_value(0, 32, 0, 0))
    assert config.k == 32
    fresh = model.Config()
    assert (fresh.k, fresh.pending.voxel_shift, fresh.pending.grid) == (1, 2, (255, 255, 255))


# =============================================================================
# Transform and requantization
# =============================================================================


def test_mac_is_exact():
    weights = [[0] * model.INPUTS for _ in range(model.CHANNELS)]
    weights[0] = [1, 0, 0, 2] + [0] * 11
    weights[1] = [0, -3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 127]
    weights[2] = [127, 127, 127] + [-128] * 12
    features = [10] + [0] * 10 + [-128]
    ingest = setup(k=1, radius2=64, shift=3, weights=weights)
    ingest += loaded_frame([((203, 200, 200), features)], shift=3)
    [(_, row)] = rows(ingest, [model.query_beat(200, 202, 200, 5, last=True)])
    assert row["features"][:4] == [3 + 20, -128, 127, 0]

    # Scaled down so that nothing saturates
    ingest = setup(k=1, radius2=64, shift=3, weights=weights, requant_shift=7)
    ingest += loaded_frame([((203, 200, 200), features)], shift=3)
    [(_, row)] = rows(ingest, [model.query_beat(200, 202, 200, 5, last=True)])
    assert row["features"][1:3] == [(6 - 16256 + 64) >> 7, (381 - 254 - 1280 + 16384 + 64) >> 7]
    assert model.sat8(300) == 127 and model.sat8(-300) == -128


def test_max_pooling_per_channel():
    weights = unit_weights()
    ingest = setup(k=2, radius2=16, weights=weights)
    first = [10, -20] + [0] * 10
    second = [-5, 7] + [0] * 10
    ingest += loaded_frame([((40, 40, 40), first), ((41, 40, 40), second)])
    [(_, row)] = rows(ingest, [model.query_beat(40, 40, 40, 1, last=True)])
    assert row["features"][:5] == [1, 0, 0, 10, 7]


def test_requantize_rounding_and_saturation():
    assert model.requantize(5, 1, 1) == 3
    assert model.requantize(-5, 1, 1) == -2
    assert model.requantize(-6, 1, 2) == -1
    assert model.requantize(-7, 1, 2) == -2
    assert model.requantize(-3, 2, 0) == -6
    assert model.requantize(255, 1, 1) == 127
    assert model.requantize(253, 1, 1) == 127
    assert model.requantize(-300, 1, 1) == -128
    assert model.requantize(-257, 1, 1) == -128
    assert model.requantize(-255, 1, 1) == -127
    assert model.requantize(245760, 65535, 31) == 7
    assert model.requantize(-245760, 65535, 24) == -128


def test_row_fields():
    ingest = setup() + loaded_frame([])
    queries = [model.query_beat(1, 2, 3, 0xABC, flag0=1), model.query_beat(1, 2, 3, 0x123, last=True)]
    assert model.expected_rows(ingest, queries) == [
        (0, (0xABC << 128) | (1 << 140) | (1 << 142)),
        (0, (0x123 << 128) | (2 << 140) | (1 << 142)),
    ]


# =============================================================================
# Partial bit
# =============================================================================


def partial_frame():
    # Voxel (10, 10, 10) holds a point, walk index 14 (11, 10, 11) overflows
    beats = setup(k=1, radius2=16)
    beats += [model.frame_start_beat()]
    beats += [model.voxel_beat(10, 10, 10), model.point_beat(40, 40, 40, NO_FEATURES)]
    beats += [model.voxel_beat(11, 10, 11)]
    beats += [model.point_beat(44, 41, 44, NO_FEATURES)] * 130
    beats += [model.frame_end_beat()]
    return beats


def test_partial_stops_at_kth_point():
    [(_, row)] = rows(partial_frame(), [model.query_beat(41, 41, 41, 1, last=True)])
    assert row["truncated"] == 1 and row["partial"] == 0


def test_partial_covers_voxel_of_kth_point():
    engine = model.run_model(partial_frame(), [model.query_beat(43, 41, 43, 1, last=True)])
    result = engine.results[0][1]
    assert [step.index for step in result.steps][-1] == 14
    row = model.decode_row(result.row)
    assert row["truncated"] == 1 and row["partial"] == 1
    [(_, row)] = rows(partial_frame(), [model.query_beat(44, 43, 44, 1, last=True)])
    assert row["truncated"] == 1 and row["partial"] == 1


def test_partial_covers_whole_walk_when_short():
    # Query voxel (10, 10, 10) is reached at walk index 26 from (9, 9, 9)
    [(_, row)] = rows(partial_frame(), [model.query_beat(36, 36, 36, 1, last=True)])
    assert row["empty"] == 1 and row["partial"] == 0
    [(_, row)] = rows(partial_frame(), [model.query_beat(51, 41, 51, 1, last=True)])
    assert row["empty"] == 1 and row["partial"] == 1


# =============================================================================
# Phases
# =============================================================================


def test_frame_end_in_empty_has_no_effect():
    ingest = [model.frame_end_beat()] + setup(k=4) + loaded_frame([((40, 40, 40), NO_FEATURES)])
    result = rows(ingest, [model.query_beat(40, 40, 40, 7, last=True)])
    assert [(group, row["id"], row["empty"]) for group, row in result] == [(0, 7, 0)]


def test_no_queries_frame_end_opens_no_phase():
    first = loaded_frame([((40, 40, 40), NO_FEATURES)])
    first[-1] = model.frame_end_beat(no_queries=True)
    ingest = setup(k=4) + first + loaded_frame([((80, 80, 80), NO_FEATURES)])
    queries = [model.query_beat(40, 40, 40, 1), model.query_beat(80, 80, 80, 2, last=True)]
    result = rows(ingest, queries)
    assert [(group, row["id"], row["empty"]) for group, row in result] == [(0, 1, 1), (0, 2, 0)]


def test_config_and_frame_wait_for_last_query():
    ingest = setup(k=32) + loaded_frame([((40, 40, 40), NO_FEATURES), ((41, 40, 40), NO_FEATURES)])
    ingest += [model.config_beat(model.WORD_QUERY, model.query_value(16, 1, 1, 0))]
    ingest += loaded_frame([((40, 40, 40), NO_FEATURES), ((41, 40, 40), NO_FEATURES)])
    queries = [model.query_beat(40, 40, 40, 1, last=True), model.query_beat(40, 40, 40, 1, last=True)]
    engine = model.run_model(ingest, queries)
    assert [(group, len(result.accepted)) for group, result in engine.results] == [(0, 2), (1, 1)]


def test_frame_word_waits_for_frame_start():
    ingest = setup(k=4) + [model.frame_start_beat(), model.voxel_beat(10, 10, 10)]
    ingest += [model.config_beat(model.WORD_FRAME, model.frame_value(0x777777, 3, (255, 255, 255)))]
    ingest += [model.voxel_beat(11, 10, 10), model.point_beat(44, 40, 40, NO_FEATURES), model.frame_end_beat()]
    [(_, row)] = rows(ingest, [model.query_beat(44, 40, 40, 1, last=True)])
    assert row["empty"] == 0


def test_orphan_and_stray_load_beats_are_dropped():
    ingest = setup(k=4) + [model.frame_start_beat(), model.point_beat(40, 40, 40, NO_FEATURES)]
    ingest += [model.voxel_beat(10, 10, 10), model.frame_end_beat()]
    ingest += [model.voxel_beat(10, 10, 10), model.point_beat(41, 40, 40, NO_FEATURES)]
    engine = model.run_model(ingest, [model.query_beat(40, 40, 40, 1, last=True)])
    assert engine.results[0][1].accepted == []
    assert engine.events["orphan point"] == 1
    assert engine.events["load beat outside LOAD"] == 2


def test_frame_start_in_load_abandons_frame():
    ingest = setup(k=4) + [model.frame_start_beat(), model.voxel_beat(10, 10, 10)]
    ingest += [model.point_beat(40, 40, 40, NO_FEATURES)]
    ingest += loaded_frame([])
    [(_, row)] = rows(ingest, [model.query_beat(40, 40, 40, 1, last=True)])
    assert row["empty"] == 1


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAILED {name} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
