"""Reference model of the collision detection engine.

Bit-exact with the Arithmetic section of the specification and with the
word formats of the interface document. Plain Python integers throughout.
"""

from collections import namedtuple
from dataclasses import dataclass, field

STACK_DEPTH = 32
LINK_NODES = 128
DEFAULT_COLUMNS = 12

PRODUCTS_PHASE1 = 36
PRODUCTS_PHASE2 = 9
PRODUCTS_PHASE3 = 72


# field helpers

def _get(word, lsb, width, signed=False):
    value = (word >> lsb) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def _put(value, lsb, width, signed=False):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} bits")
    return (value & ((1 << width) - 1)) << lsb


def _get_matrix(word, lsb):
    return [[_get(word, lsb + 12 * (3 * r + c), 12, True) for c in range(3)] for r in range(3)]


def _put_matrix(matrix, lsb):
    word = 0
    for r in range(3):
        for c in range(3):
            word |= _put(matrix[r][c], lsb + 12 * (3 * r + c), 12, True)
    return word


# arithmetic primitives

def rnd(x):
    return (x + 512) >> 10


def sat12(x):
    return max(-2048, min(2047, x))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# node word

@dataclass
class Node:
    center: list
    half_extent: list
    rotation: list
    first_child: int = 0
    child_count: int = 0

    @property
    def leaf(self):
        return self.child_count == 0

    @property
    def size(self):
        return sum(self.half_extent)


def pack_node(node):
    word = 0
    for k in range(3):
        word |= _put(node.center[k], 16 * k, 16, True)
        word |= _put(node.half_extent[k], 48 + 16 * k, 16)
    word |= _put_matrix(node.rotation, 96)
    word |= _put(node.first_child, 204, 10)
    if node.child_count > 8:
        raise ValueError("child_count above 8")
    word |= _put(node.child_count, 214, 4)
    return word


def unpack_node(word):
    return Node(
        center=[_get(word, 16 * k, 16, True) for k in range(3)],
        half_extent=[_get(word, 48 + 16 * k, 16) for k in range(3)],
        rotation=_get_matrix(word, 96),
        first_child=_get(word, 204, 10),
        child_count=_get(word, 214, 4),
    )


# job beat

@dataclass
class JobBeat:
    rotation: list
    translation: list
    pose_id: int
    link_id: int
    link_root: int
    first: bool
    last: bool


def pack_job(beat):
    word = _put_matrix(beat.rotation, 0)
    for k in range(3):
        word |= _put(beat.translation[k], 108 + 16 * k, 16, True)
    word |= _put(beat.pose_id, 156, 8)
    word |= _put(beat.link_id, 164, 3)
    word |= _put(beat.link_root, 167, 7)
    word |= int(bool(beat.first)) << 174
    word |= int(bool(beat.last)) << 175
    return word


def unpack_job(word):
    return JobBeat(
        rotation=_get_matrix(word, 0),
        translation=[_get(word, 108 + 16 * k, 16, True) for k in range(3)],
        pose_id=_get(word, 156, 8),
        link_id=_get(word, 164, 3),
        link_root=_get(word, 167, 7),
        first=bool(_get(word, 174, 1)),
        last=bool(_get(word, 175, 1)),
    )


# tree-load beat

@dataclass
class TreeBeat:
    node: int
    index: int
    link: bool
    first: bool
    last: bool


def pack_tree(beat):
    node = beat.node if isinstance(beat.node, int) else pack_node(beat.node)
    word = _put(node, 0, 224)
    word |= _put(beat.index, 224, 10)
    word |= int(bool(beat.link)) << 234
    word |= int(bool(beat.first)) << 235
    word |= int(bool(beat.last)) << 236
    return word


def unpack_tree(word):
    return TreeBeat(
        node=_get(word, 0, 224),
        index=_get(word, 224, 10),
        link=bool(_get(word, 234, 1)),
        first=bool(_get(word, 235, 1)),
        last=bool(_get(word, 236, 1)),
    )


# result word

@dataclass
class Result:
    pose_id: int
    collision: bool = False
    no_tree: bool = False
    node_uncorrectable: bool = False
    link_parity: bool = False
    stack_overflow: bool = False
    link_count: int = 0

    @property
    def error(self):
        return self.no_tree or self.node_uncorrectable or self.link_parity or self.stack_overflow


def pack_result(result):
    word = _put(result.pose_id, 0, 8)
    word |= int(result.collision) << 8
    word |= int(result.error) << 9
    word |= int(result.no_tree) << 10
    word |= int(result.node_uncorrectable) << 11
    word |= int(result.link_parity) << 12
    word |= int(result.stack_overflow) << 13
    word |= _put(result.link_count, 16, 4)
    return word


def unpack_result(word):
    result = Result(
        pose_id=_get(word, 0, 8),
        collision=bool(_get(word, 8, 1)),
        no_tree=bool(_get(word, 10, 1)),
        node_uncorrectable=bool(_get(word, 11, 1)),
        link_parity=bool(_get(word, 12, 1)),
        stack_overflow=bool(_get(word, 13, 1)),
        link_count=_get(word, 16, 4),
    )
    if bool(_get(word, 9, 1)) != result.error:
        raise ValueError(f"result {word:08x}: error bit disagrees with bits 10 to 13")
    return result


# world transform

WorldBox = namedtuple("WorldBox", "W w a")


def transform(pose_rotation, pose_translation, link_node):
    P = pose_rotation
    N = link_node.rotation
    n = link_node.center
    W = [[sat12(rnd(sum(P[i][k] * N[k][j] for k in range(3)))) for j in range(3)] for i in range(3)]
    w = [pose_translation[i] + rnd(sum(P[i][k] * n[k] for k in range(3))) for i in range(3)]
    assert all(fits(value, 19) for value in w)
    return WorldBox(W, w, list(link_node.half_extent))


# column schedule

def _ceil(a, b):
    return -(-a // b)


def phase_groups(columns=DEFAULT_COLUMNS):
    return (_ceil(PRODUCTS_PHASE1, columns), _ceil(PRODUCTS_PHASE2, columns),
            _ceil(PRODUCTS_PHASE3, columns))


def total_groups(columns=DEFAULT_COLUMNS):
    return sum(phase_groups(columns))


def axis_groups(columns=DEFAULT_COLUMNS):
    """Group (1-based) in which each of the 15 axes completes, in test order."""
    groups1, groups2, _ = phase_groups(columns)
    done = []
    for i in range(3):
        done.append(groups1 + (3 * i + 2) // columns + 1)
    for k in range(12):
        done.append(groups1 + groups2 + (6 * k + 5) // columns + 1)
    return done


AXIS_NAMES = ([f"A{i}" for i in range(3)] + [f"B{j}" for j in range(3)]
              + [f"A{i}xB{j}" for i in range(3) for j in range(3)])


def exit_kind(axis):
    if axis is None:
        return "full"
    if axis < 0:
        return "pretest"
    if axis < 3:
        return "face_a"
    if axis < 6:
        return "face_b"
    return "cross"


# pair test

PairVerdict = namedtuple("PairVerdict", "separated groups_used by_pretest axis")


def margin(a, e, D):
    SA = sum(a)
    SB = sum(e)
    L1 = sum(abs(d) for d in D)
    return ((2 * L1 + SA + SB) >> 9) + (L1 >> 10) + 8


PRETESTS = ("quarter", "simple")


def quarter(r):
    return (abs(r) + 255) >> 8


def axis_values(world_box, env_node, margin_scale=1, pretest="quarter"):
    """Left and right sides of the 15 axes, and the pre-test verdict.

    The "quarter" pre-test bounds the world extent of each box along world
    axis k by its half extents times its rotation entries rounded up to
    quarters, which takes only shifts and adds. "simple" bounds it by the sum
    of the half extents, and is kept for comparison.
    """
    W, w, a = world_box
    B = env_node.rotation
    b = env_node.center
    e = env_node.half_extent

    D = [b[k] - w[k] for k in range(3)]
    assert all(fits(value, 20) for value in D)
    R = [[sat12(rnd(sum(W[k][i] * B[k][j] for k in range(3)))) for j in range(3)] for i in range(3)]
    T = [rnd(sum(W[k][i] * D[k] for k in range(3))) for i in range(3)]
    assert all(fits(value, 23) for value in T)
    SA = sum(a)
    SB = sum(e)
    M = margin(a, e, D) * margin_scale
    MS = M * 1024

    if pretest == "simple":
        separated = any(abs(D[k]) > SA + SB + M for k in range(3))
    elif pretest == "quarter":
        separated = any(4 * abs(D[k]) > sum(a[i] * quarter(W[k][i]) for i in range(3))
                        + sum(e[j] * quarter(B[k][j]) for j in range(3)) + 4 * M for k in range(3))
    else:
        raise ValueError(f"unknown pre-test {pretest}")

    sides = []
    for i in range(3):
        left = abs(T[i]) * 1024
        right = a[i] * 1024 + sum(e[j] * abs(R[i][j]) for j in range(3)) + MS
        sides.append((left, right))
    for j in range(3):
        left = abs(sum(T[i] * R[i][j] for i in range(3)))
        right = sum(a[i] * abs(R[i][j]) for i in range(3)) + e[j] * 1024 + MS
        sides.append((left, right))
    for i in range(3):
        i1 = (i + 1) % 3
        i2 = (i + 2) % 3
        for j in range(3):
            j1 = (j + 1) % 3
            j2 = (j + 2) % 3
            left = abs(T[i2] * R[i1][j] - T[i1] * R[i2][j])
            right = (a[i1] * abs(R[i2][j]) + a[i2] * abs(R[i1][j])
                     + e[j1] * abs(R[i][j2]) + e[j2] * abs(R[i][j1]) + MS)
            sides.append((left, right))
    return separated, sides


def pair_test_detail(world_box, env_node, columns=DEFAULT_COLUMNS, margin_scale=1, pretest="quarter"):
    if isinstance(env_node, int):
        env_node = unpack_node(env_node)
    by_pretest, sides = axis_values(world_box, env_node, margin_scale, pretest)
    if by_pretest:
        return PairVerdict(True, 0, True, -1)
    done = axis_groups(columns)
    for axis, (left, right) in enumerate(sides):
        if left > right:
            return PairVerdict(True, done[axis], False, axis)
    return PairVerdict(False, total_groups(columns), False, None)


def pair_test(world_box, env_node, columns=DEFAULT_COLUMNS, pretest="quarter"):
    verdict = pair_test_detail(world_box, env_node, columns, pretest=pretest)
    return verdict.separated, verdict.groups_used, verdict.by_pretest


# traversal of one thread

@dataclass
class PairRecord:
    link: int
    env: int
    fetched: str
    separated: bool
    groups: int
    by_pretest: bool
    axis: object

    @property
    def exit(self):
        return exit_kind(self.axis)


@dataclass
class ThreadResult:
    collision: bool = False
    stack_overflow: bool = False
    tests: list = field(default_factory=list)
    max_depth: int = 0


def traverse(pose_rotation, pose_translation, link_root, link_nodes, env_nodes,
             columns=DEFAULT_COLUMNS, pretest="quarter"):
    """Walk one thread. link_nodes and env_nodes map an index to a Node."""
    result = ThreadResult()
    boxes = {}

    def world(index):
        if index not in boxes:
            boxes[index] = transform(pose_rotation, pose_translation, link_nodes[index])
        return boxes[index]

    # stack entry: descended tree, next child, end of children, other node
    stack = []
    link = link_root
    env = 0
    fetched = "both"
    while True:
        verdict = pair_test_detail(world(link), env_nodes[env], columns, pretest=pretest)
        result.tests.append(PairRecord(link, env, fetched, verdict.separated,
                                       verdict.groups_used, verdict.by_pretest, verdict.axis))

        if not verdict.separated:
            link_node = link_nodes[link]
            env_node = env_nodes[env]
            if link_node.leaf and env_node.leaf:
                result.collision = True
                return result

            if len(stack) >= STACK_DEPTH:
                result.collision = True
                result.stack_overflow = True
                return result
            if not link_node.leaf and (env_node.leaf or link_node.size > env_node.size):
                stack.append(["link", link_node.first_child, link_node.first_child + link_node.child_count, env])
            else:
                stack.append(["env", env_node.first_child, env_node.first_child + env_node.child_count, link])
            result.max_depth = max(result.max_depth, len(stack))

        if not stack:
            return result

        entry = stack[-1]
        kind, child, end, other = entry
        entry[1] += 1
        if entry[1] == end:
            stack.pop()
        if kind == "link":
            link, env = child, other
        else:
            link, env = other, child
        fetched = kind


# jobs against a tree

def load_tree(tree_beats):
    """Apply tree-load beats. Returns (tree_valid, link_nodes, env_nodes)."""
    link_nodes = {}
    env_nodes = {}
    valid = False
    loading = False
    for word in tree_beats:
        beat = unpack_tree(word) if isinstance(word, int) else word
        if beat.first:
            loading = True
            valid = False
        if not loading:
            continue
        if beat.link:
            if beat.index >= LINK_NODES:
                raise ValueError(f"link node index {beat.index} above 127")
            link_nodes[beat.index] = unpack_node(beat.node)
        else:
            env_nodes[beat.index] = unpack_node(beat.node)
        if beat.last:
            loading = False
            valid = True
    return valid, link_nodes, env_nodes


@dataclass
class PoseOutcome:
    word: int
    result: Result
    threads: list
    pair_tests: object


def run_jobs_detail(tree_beats, job_beats, columns=DEFAULT_COLUMNS, pretest="quarter"):
    valid, link_nodes, env_nodes = load_tree(tree_beats)
    outcomes = []
    pose = None
    for word in job_beats:
        beat = unpack_job(word) if isinstance(word, int) else word
        if beat.first:
            pose = []
        if pose is None:
            continue
        pose.append(beat)
        if not beat.last:
            continue
        if len(pose) > 8:
            raise ValueError("pose with more than 8 beats")

        result = Result(pose_id=pose[0].pose_id, link_count=len(pose))
        threads = []
        if not valid:
            result.collision = True
            result.no_tree = True
        else:
            for link_beat in pose:
                thread = traverse(link_beat.rotation, link_beat.translation, link_beat.link_root,
                                  link_nodes, env_nodes, columns, pretest)
                threads.append(thread)
                result.collision |= thread.collision
                result.stack_overflow |= thread.stack_overflow
        tests = None if result.collision else sum(len(thread.tests) for thread in threads)
        outcomes.append(PoseOutcome(pack_result(result), result, threads, tests))
        pose = None
    return outcomes


def run_jobs(tree_beats, job_beats, columns=DEFAULT_COLUMNS):
    """Result words in pose order, and the pair-test count of each free pose (None if it collides)."""
    outcomes = run_jobs_detail(tree_beats, job_beats, columns)
    return [outcome.word for outcome in outcomes], [outcome.pair_tests for outcome in outcomes]


# rotations rounded to 1/1024

def rotation_from_quaternion(q):
    """Exact rotation of an integer quaternion, rounded half up to 1/1024."""
    w, x, y, z = q
    norm = w * w + x * x + y * y + z * z
    if norm == 0:
        raise ValueError("zero quaternion")
    exact = [
        [w * w + x * x - y * y - z * z, 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), w * w - x * x + y * y - z * z, 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), w * w - x * x - y * y + z * z],
    ]
    return [[(2048 * value + norm) // (2 * norm) for value in row] for row in exact]


IDENTITY = [[1024, 0, 0], [0, 1024, 0], [0, 0, 1024]]
