#!/usr/bin/env python3
"""Exact check of the pair-test margin.

The exact boxes are the parallelepipeds of the unrounded world transform
(P*N and t + P*n) and of the environment node, compared in integers over a
common denominator. Their face normals and edge cross products make the
separating-axis test complete for parallelepipeds, so a case fails only if
the boxes really overlap.
"""

import argparse
import math
import random
import sys
import time
from fractions import Fraction

import cde_model as model


def random_rotation(rng):
    while True:
        q = [rng.gauss(0.0, 1.0) for _ in range(4)]
        norm = math.sqrt(sum(value * value for value in q))
        if norm > 1e-6:
            break
    w, x, y, z = (value / norm for value in q)
    exact = [
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ]
    return [[round(value * 1024) for value in row] for row in exact]


def axis_rotation(rng):
    """A rotation by a multiple of 90 degrees, or one close to it."""
    turns = [[1024, 0, 0], [0, 1024, 0], [0, 0, 1024]]
    rng.shuffle(turns)
    for row in turns:
        if rng.random() < 0.5:
            row[:] = [-value for value in row]
    if rng.random() < 0.5:
        return turns
    small = model.rotation_from_quaternion((rng.randint(400, 4000), rng.randint(-3, 3),
                                            rng.randint(-3, 3), rng.randint(-3, 3)))
    return [[sum(turns[i][k] * small[k][j] for k in range(3)) // 1024 for j in range(3)] for i in range(3)]


def cross(u, v):
    return [u[1] * v[2] - u[2] * v[1], u[2] * v[0] - u[0] * v[2], u[0] * v[1] - u[1] * v[0]]


def dot(u, v):
    return u[0] * v[0] + u[1] * v[1] + u[2] * v[2]


def column(matrix, j):
    return [matrix[0][j], matrix[1][j], matrix[2][j]]


class Case:
    def __init__(self, pose_rotation, translation, link_node, env_node):
        self.pose_rotation = pose_rotation
        self.translation = translation
        self.link_node = link_node
        self.env_node = env_node
        self.pretest = "quarter"

    def exact_axes(self):
        P = self.pose_rotation
        N = self.link_node.rotation
        U = [[sum(P[i][k] * N[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
        V = self.env_node.rotation
        u = [column(U, j) for j in range(3)]
        v = [column(V, j) for j in range(3)]
        axes = u + v + [[1, 0, 0], [0, 1, 0], [0, 0, 1]]
        axes += [cross(u[i], u[(i + 1) % 3]) for i in range(3)]
        axes += [cross(v[j], v[(j + 1) % 3]) for j in range(3)]
        axes += [cross(u[i], v[j]) for i in range(3) for j in range(3)]
        return u, v, axes

    def exact_gap(self, axis, u, v):
        """Gap along one axis, scaled by 2^20. Positive means separated."""
        P = self.pose_rotation
        n = self.link_node.center
        center_a = [1024 * self.translation[i] + sum(P[i][k] * n[k] for k in range(3)) for i in range(3)]
        center_b = [1024 * value for value in self.env_node.center]
        distance = abs(dot(axis, [center_b[i] - center_a[i] for i in range(3)])) * 1024
        radius_a = sum(self.link_node.half_extent[k] * abs(dot(axis, u[k])) for k in range(3))
        radius_b = 1024 * sum(self.env_node.half_extent[k] * abs(dot(axis, v[k])) for k in range(3))
        return distance - radius_a - radius_b

    def exact_separated(self):
        u, v, axes = self.exact_axes()
        return any(self.exact_gap(axis, u, v) > 0 for axis in axes)

    def exact_gap_fraction(self):
        """Largest normalized gap over the candidate axes, in length units."""
        u, v, axes = self.exact_axes()
        best = None
        for axis in axes:
            length2 = dot(axis, axis)
            if length2 == 0:
                continue
            gap = Fraction(self.exact_gap(axis, u, v), 1 << 20)
            # compare squared to stay rational
            value = gap * abs(gap) / length2
            if best is None or value > best:
                best = value
        return best

    def fixed_gaps(self):
        """Fixed-point gap of the pre-test and of each axis before the margin, over M."""
        box = model.transform(self.pose_rotation, self.translation, self.link_node)
        _, sides = model.axis_values(box, self.env_node, 0)
        D = [self.env_node.center[k] - box.w[k] for k in range(3)]
        M = model.margin(box.a, self.env_node.half_extent, D)
        e = self.env_node.half_extent
        if self.pretest == "quarter":
            B = self.env_node.rotation
            pretest = max(Fraction(4 * abs(D[k]) - sum(box.a[i] * model.quarter(box.W[k][i]) for i in range(3))
                                   - sum(e[j] * model.quarter(B[k][j]) for j in range(3)), 4)
                          for k in range(3))
        else:
            pretest = max(abs(value) for value in D) - sum(box.a) - sum(e)
        return pretest / M, [Fraction(left - right, 1024 * M) for left, right in sides]

    def fixed(self, margin_scale):
        box = model.transform(self.pose_rotation, self.translation, self.link_node)
        pretest, sides = model.axis_values(box, self.env_node, margin_scale, self.pretest)
        axis = next((index for index, (left, right) in enumerate(sides) if left > right), None)
        return pretest, axis

    def describe(self):
        return (f"pose rotation {self.pose_rotation} translation {self.translation}\n"
                f"link node {self.link_node}\nenv node {self.env_node}")


def random_extent(rng):
    shape = rng.random()
    if shape < 0.1:
        return [rng.randint(0, 65535) for _ in range(3)]
    if shape < 0.3:
        extent = [rng.randint(0, 3) for _ in range(3)]
        extent[rng.randrange(3)] = rng.randint(1024, 65535)
        return extent
    if shape < 0.4:
        extent = [rng.randint(1024, 65535) for _ in range(3)]
        extent[rng.randrange(3)] = rng.randint(0, 3)
        return extent
    scale = rng.choice([4, 64, 1024, 16384])
    return [rng.randint(0, scale) for _ in range(3)]


def random_case(rng, large_coordinates):
    P = random_rotation(rng) if rng.random() < 0.8 else axis_rotation(rng)
    N = random_rotation(rng) if rng.random() < 0.8 else axis_rotation(rng)
    B = random_rotation(rng) if rng.random() < 0.8 else axis_rotation(rng)
    span = 32767 if large_coordinates else rng.choice([64, 1024, 8192])
    t = [rng.randint(-span, span) for _ in range(3)]
    n = [rng.randint(-span, span) for _ in range(3)]
    a = random_extent(rng)
    e = random_extent(rng)
    link = model.Node(n, a, N)
    box = model.transform(P, t, link)
    b = [max(-32768, min(32767, box.w[k] + rng.randint(-span, span) // 4)) for k in range(3)]
    return Case(P, t, link, model.Node(b, e, B))


def slide_to_contact(rng, case):
    """Move the environment box along a line until it just leaves contact.

    Returns the last overlapping and first separated cases on that line, in
    integer center steps, or None if the line leaves the coordinate range.
    """
    u, v, axes = case.exact_axes()
    if rng.random() < 0.6:
        direction = rng.choice(axes)
    else:
        direction = [rng.randint(-1000, 1000) for _ in range(3)]
    length = math.sqrt(dot(direction, direction))
    if length == 0:
        return None
    unit = [value / length for value in direction]
    box = model.transform(case.pose_rotation, case.translation, case.link_node)
    start = list(box.w)
    if not all(-32768 <= value <= 32767 for value in start):
        return None

    def at(step):
        center = [start[k] + round(step * unit[k]) for k in range(3)]
        if not all(-32768 <= value <= 32767 for value in center):
            return None
        node = case.env_node
        return Case(case.pose_rotation, case.translation, case.link_node,
                    model.Node(center, node.half_extent, node.rotation))

    low = 0.0
    first = at(low)
    if first is None or first.exact_separated():
        return None
    high = 1.0
    while True:
        probe = at(high)
        if probe is None:
            return None
        if probe.exact_separated():
            break
        low = high
        high *= 2.0
    while high - low > 0.25:
        middle = (low + high) / 2
        if at(middle).exact_separated():
            high = middle
        else:
            low = middle
    return at(low), at(high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=int, default=25000, help="random pairs")
    parser.add_argument("--contacts", type=int, default=5000, help="pairs slid to contact")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pretest", choices=model.PRETESTS, default="quarter")
    parser.add_argument("--margin-scale", type=int, default=1,
                        help="multiply the margin M; 0 removes it and must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    started = time.time()
    counts = {"random": 0, "random_separated": 0, "contact": 0, "contact_fixed_separated": 0,
              "pretest_separated": 0}
    failures = []

    # largest fixed-point gap, before the margin, of a pair that overlaps exactly
    worst = {"pretest": -1, "face_a": -1, "face_b": -1, "cross": -1}

    def check(case, label):
        case.pretest = args.pretest
        if label == "contact overlap":
            pretest_gap, gaps = case.fixed_gaps()
            worst["pretest"] = max(worst["pretest"], pretest_gap)
            for index, gap in enumerate(gaps):
                kind = model.exit_kind(index)
                worst[kind] = max(worst[kind], gap)
        pretest, axis = case.fixed(args.margin_scale)
        if (pretest or axis is not None) and not case.exact_separated():
            failures.append((label, pretest, axis, case))
        return pretest, axis

    for _ in range(args.cases):
        case = random_case(rng, rng.random() < 0.3)
        pretest, axis = check(case, "random")
        counts["random"] += 1
        counts["random_separated"] += int(pretest or axis is not None)
        counts["pretest_separated"] += int(pretest)

    attempts = 0
    while counts["contact"] < args.contacts and attempts < 4 * args.contacts:
        attempts += 1
        case = random_case(rng, rng.random() < 0.3)
        pair = slide_to_contact(rng, case)
        if pair is None:
            continue
        inside, outside = pair
        check(inside, "contact overlap")
        pretest, axis = check(outside, "contact separated")
        counts["contact"] += 1
        counts["contact_fixed_separated"] += int(pretest or axis is not None)

    elapsed = time.time() - started
    for label, pretest, axis, case in failures[:3]:
        which = "pre-test" if pretest else model.AXIS_NAMES[axis]
        print(f"FAIL {label}: fixed point separates on {which}, exact boxes overlap "
              f"(exact gap squared {float(case.exact_gap_fraction()):.6g})")
        print(case.describe())
    print("largest fixed-point gap at exact contact, over M: "
          + ", ".join(f"{kind} {float(value):.3f}" for kind, value in worst.items()))
    status = "FAIL" if failures or counts["contact"] < args.contacts else "PASS"
    print(f"{status} exact_check: {counts['random']} random pairs ({counts['random_separated']} separated, "
          f"{counts['pretest_separated']} by pre-test), {counts['contact']} contact pairs "
          f"({counts['contact_fixed_separated']} just-separated ones reported separated), "
          f"{args.pretest} pre-test, margin scale {args.margin_scale}, {len(failures)} failures, {elapsed:.1f} s")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
