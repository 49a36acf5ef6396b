import random
import subprocess
import sys
from pathlib import Path

import pytest

import cde_model as model

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"


def random_node(rng):
    return model.Node([rng.randint(-32768, 32767) for _ in range(3)],
                      [rng.randint(0, 65535) for _ in range(3)],
                      [[rng.randint(-2048, 2047) for _ in range(3)] for _ in range(3)],
                      rng.randint(0, 1023), rng.randint(0, 8))


def read_hex(path):
    return [int(line.split("//")[0], 16) for line in path.read_text().splitlines()
            if line.split("//")[0].strip()]


# formats

def test_node_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        node = random_node(rng)
        word = model.pack_node(node)
        assert word < 1 << 218
        assert model.unpack_node(word) == node


def test_node_bit_positions():
    node = model.Node([-1, 2, 3], [4, 5, 6], [[1024, 0, 0], [0, 1024, 0], [0, 0, -1]], 1023, 8)
    word = model.pack_node(node)
    assert word & 0xFFFF == 0xFFFF
    assert (word >> 16) & 0xFFFF == 2
    assert (word >> 48) & 0xFFFF == 4
    assert (word >> 80) & 0xFFFF == 6
    assert (word >> 96) & 0xFFF == 1024
    assert (word >> (96 + 12 * 8)) & 0xFFF == 0xFFF
    assert (word >> 204) & 0x3FF == 1023
    assert (word >> 214) & 0xF == 8


def test_job_round_trip_and_bits():
    rng = random.Random(2)
    for _ in range(200):
        beat = model.JobBeat([[rng.randint(-2048, 2047) for _ in range(3)] for _ in range(3)],
                             [rng.randint(-32768, 32767) for _ in range(3)],
                             rng.randint(0, 255), rng.randint(0, 7), rng.randint(0, 127),
                             rng.random() < 0.5, rng.random() < 0.5)
        word = model.pack_job(beat)
        assert word < 1 << 176
        assert model.unpack_job(word) == beat
    beat = model.JobBeat(model.IDENTITY, [-2, 0, 5], 0xAB, 5, 0x55, True, False)
    word = model.pack_job(beat)
    assert (word >> 108) & 0xFFFF == 0xFFFE
    assert (word >> 140) & 0xFFFF == 5
    assert (word >> 156) & 0xFF == 0xAB
    assert (word >> 164) & 0x7 == 5
    assert (word >> 167) & 0x7F == 0x55
    assert (word >> 174) & 3 == 1


def test_tree_round_trip_and_bits():
    rng = random.Random(3)
    for _ in range(100):
        beat = model.TreeBeat(model.pack_node(random_node(rng)), rng.randint(0, 1023),
                              rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5)
        word = model.pack_tree(beat)
        assert word < 1 << 237
        assert model.unpack_tree(word) == beat
    word = model.pack_tree(model.TreeBeat(0, 0x2A5, True, False, True))
    assert word >> 224 == 0x2A5 | 1 << 10 | 1 << 12


def test_result_round_trip_and_bits():
    result = model.Result(0x7E, collision=True, stack_overflow=True, link_count=7)
    word = model.pack_result(result)
    assert word == 0x7E | 1 << 8 | 1 << 9 | 1 << 13 | 7 << 16
    assert model.unpack_result(word) == result
    with pytest.raises(ValueError):
        model.unpack_result(word & ~(1 << 9))


def test_pack_rejects_out_of_range():
    with pytest.raises(ValueError):
        model.pack_node(model.Node([40000, 0, 0], [0, 0, 0], model.IDENTITY))
    with pytest.raises(ValueError):
        model.pack_node(model.Node([0, 0, 0], [-1, 0, 0], model.IDENTITY))


# arithmetic

def test_rounding():
    assert model.rnd(511) == 0
    assert model.rnd(512) == 1
    assert model.rnd(-512) == 0
    assert model.rnd(-513) == -1
    assert model.sat12(3000) == 2047
    assert model.sat12(-3000) == -2048


def test_transform_by_hand():
    turn = [[0, -1024, 0], [1024, 0, 0], [0, 0, 1024]]
    node = model.Node([10, 20, 30], [5, 6, 7], model.IDENTITY)
    box = model.transform(turn, [100, 200, 300], node)
    assert box.W == turn
    assert box.w == [80, 210, 330]
    assert box.a == [5, 6, 7]
    half = model.rotation_from_quaternion((1000, 0, 0, 414))
    box = model.transform(model.IDENTITY, [0, 0, 0], model.Node([3, 0, 0], [1, 1, 1], half))
    assert box.W == half
    assert box.w == [3, 0, 0]


def test_schedule():
    assert model.axis_groups(12) == [4, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10]
    assert model.total_groups(12) == 10
    assert model.total_groups(9) == 13
    assert model.total_groups(16) == 9


def box_at(center, half):
    return model.transform(model.IDENTITY, center, model.Node([0, 0, 0], half, model.IDENTITY))


def test_pair_pretest():
    # D = 1000, far beyond SA + SB + M
    assert model.pair_test(box_at([0, 0, 0], [100, 100, 100]),
                           model.Node([1000, 0, 0], [100, 100, 100], model.IDENTITY)) == (True, 0, True)


def test_pair_face_a():
    # M = ((500 + 300 + 120) >> 9) + 0 + 8 = 9, and 250 > 100 + 100 + 9
    box = box_at([0, 0, 0], [100, 100, 100])
    env = model.Node([250, 0, 0], [100, 10, 10], model.IDENTITY)
    assert model.margin(box.a, env.half_extent, [250, 0, 0]) == 9
    assert model.pair_test(box, env, pretest="simple") == (True, 4, False)
    assert model.pair_test(box, env, columns=9, pretest="simple") == (True, 5, False)


def test_pair_face_b():
    # env box turned 45 degrees about z on the diagonal: its own x axis separates
    box = box_at([0, 0, 0], [100, 100, 100])
    diagonal = model.rotation_from_quaternion((1000, 0, 0, 414))
    env = model.Node([141, 141, 0], [10, 100, 100], diagonal)
    verdict = model.pair_test_detail(box, env)
    assert verdict == (True, 5, False, 3)


def test_pair_overlap_and_touching():
    box = box_at([0, 0, 0], [100, 100, 100])
    assert model.pair_test(box, model.Node([150, 0, 0], [100, 100, 100], model.IDENTITY)) == (False, 10, False)
    # exactly touching faces must not separate
    assert model.pair_test(box, model.Node([200, 0, 0], [100, 100, 100], model.IDENTITY))[0] is False


def test_quarter_pretest_is_stronger():
    rng = random.Random(4)
    for _ in range(300):
        box = model.transform(model.rotation_from_quaternion([rng.randint(-9, 9) for _ in range(3)] + [9]),
                              [rng.randint(-3000, 3000) for _ in range(3)],
                              model.Node([0, 0, 0], [rng.randint(0, 500) for _ in range(3)], model.IDENTITY))
        env = model.Node([rng.randint(-3000, 3000) for _ in range(3)], [rng.randint(0, 500) for _ in range(3)],
                         model.rotation_from_quaternion([9] + [rng.randint(-9, 9) for _ in range(3)]))
        simple, _ = model.axis_values(box, env, pretest="simple")
        quarter, _ = model.axis_values(box, env, pretest="quarter")
        assert quarter or not simple


# traversal and jobs

def small_tree():
    env = [model.Node([0, 0, 0], [500, 500, 500], model.IDENTITY, 1, 2),
           model.Node([-300, 0, 0], [100, 100, 100], model.IDENTITY),
           model.Node([300, 0, 0], [100, 100, 100], model.IDENTITY)]
    link = [model.Node([0, 0, 0], [50, 50, 50], model.IDENTITY)]
    beats = [model.TreeBeat(model.pack_node(node), index, False, index == 0, False) for index, node in enumerate(env)]
    beats.append(model.TreeBeat(model.pack_node(link[0]), 0, True, False, True))
    return [model.pack_tree(beat) for beat in beats]


def job(pose_id, translation, first=True, last=True, link_id=0):
    return model.pack_job(model.JobBeat(model.IDENTITY, translation, pose_id, link_id, 0, first, last))


def test_run_jobs_by_hand():
    jobs = [job(1, [300, 0, 0]), job(2, [0, 0, 0]), job(3, [0, 400, 0], True, False), job(3, [-300, 0, 0], False, True, 1)]
    words, tests = model.run_jobs(small_tree(), jobs)
    assert words == [0x10101, 0x10002, 0x20103]
    # pose 2: root overlaps, both leaves separate on a face of A
    assert tests == [None, 3, None]


def test_no_tree_and_leading_beats():
    incomplete = small_tree()[:-1]
    jobs = [job(9, [0, 0, 0], False, True), job(1, [0, 0, 0], True, False), job(1, [0, 0, 0], False, True, 1)]
    words, _ = model.run_jobs(incomplete, jobs)
    assert words == [0x20000 | 1 << 8 | 1 << 9 | 1 << 10 | 1]


def test_deep_scene_overflow():
    outcomes = model.run_jobs_detail(read_hex(CASES / "deep" / "tree.hex"), read_hex(CASES / "deep" / "jobs.hex"))
    overflowed = [outcome for outcome in outcomes if outcome.result.stack_overflow]
    assert overflowed and all(outcome.result.collision for outcome in overflowed)
    full_but_clear = [outcome for outcome in outcomes
                      if not outcome.result.collision and outcome.threads[0].max_depth == model.STACK_DEPTH]
    assert full_but_clear


def test_expected_results_match_model():
    for scene in ("bench", "free", "deep", "small", "arbiter", "order"):
        folder = CASES / scene
        words, tests = model.run_jobs(read_hex(folder / "tree.hex"), read_hex(folder / "jobs.hex"))
        assert words == read_hex(folder / "expect.hex")
        meta = read_hex(folder / "meta.hex")
        assert meta[2] == len(words)
        assert meta[3] == sum(count for count in tests if count is not None)
        assert meta[4] == sum(1 for word in words if word >> 8 & 1)


# exact check and generator

def test_exact_check_passes_and_fails_without_margin():
    command = [sys.executable, str(HERE / "exact_check.py"), "--cases", "1500", "--contacts", "300", "--seed", "5"]
    assert subprocess.run(command, capture_output=True).returncode == 0
    bad = subprocess.run(command + ["--margin-scale", "0"], capture_output=True, text=True)
    assert bad.returncode == 1
    assert "FAIL" in bad.stdout


def test_generator_is_deterministic(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_scenes.py"), "--out", str(tmp_path)], check=True)
    for scene in ("bench", "free", "deep", "small", "arbiter"):
        for name in ("tree.hex", "jobs.hex", "expect.hex", "meta.hex"):
            assert (tmp_path / scene / name).read_bytes() == (CASES / scene / name).read_bytes(), f"{scene}/{name}"


def test_order_generator_is_deterministic(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_order.py"), "--out", str(tmp_path)], check=True)
    for name in ("tree.hex", "jobs.hex", "expect.hex", "meta.hex"):
        assert (tmp_path / "order" / name).read_bytes() == (CASES / "order" / name).read_bytes(), name
