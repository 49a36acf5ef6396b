#!/usr/bin/env python3
"""Cycle-level throughput estimate of the four lanes on the bench scene."""

import argparse
import sys
from collections import Counter, deque
from pathlib import Path

import cde_model as model

ROOT = Path(__file__).resolve().parent.parent

# assumptions, in core cycles
LANES = 4
THREADS = 8
POSE_ENTRIES = 8
DISPATCH_LATENCY = 3      # job port register, dispatcher, lane start register
REPORT_TO_FREE = 2        # report register, dispatcher's free count
KILL_LATENCY = 3          # lane report register to lane kill register
CREDITS = 4
BANKS = 4
FETCH_LATENCY = 6         # lane request register to lane return register, no conflict
CREDIT_LOOP = 3           # grant to the cycle the credit can be spent again
LINK_READ_LATENCY = 2     # link-tree store read and parity check
TRANSFORM_CYCLES = 6      # 36 products on six multipliers, one transform at a time
TRANSFORM_LATENCY = 1     # rounding and write into the thread table
PRETEST_LATENCY = 1       # every pair spends one cycle in the pre-test
NEXT_PAIR_LATENCY = 1     # descent logic and stack read

# Separating-axis pipelines. "schedule" is the shortest that the column
# schedule allows. "lane" follows the lane's pipeline (operand, two multiplier
# stages, sums, sides, compare), which learns R and T 5 cycles and a verdict 6
# cycles after a group issues, and keeps issuing the groups of phase 3 until
# the verdict is known.
PIPELINES = {
    "schedule": {"after_elements": 3, "after_faces": 3, "verdict": 2, "issue_ahead": False},
    "lane": {"after_elements": 5, "after_faces": 7, "verdict": 6, "issue_ahead": True},
}


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


class Thread:
    def __init__(self, lane, pose, thread_result):
        self.lane = lane
        self.pose = pose
        self.records = thread_result.tests
        self.collides = thread_result.collision
        self.position = 0
        self.link = None
        self.env = None
        self.killed_at = None
        self.state = "start"
        self.ready_at = 0


class Pose:
    def __init__(self, outcome):
        self.outcome = outcome
        self.consumed = 0
        self.dispatched = 0
        self.reported = 0
        self.killed = False
        self.done_at = None


class Lane:
    def __init__(self, columns):
        self.columns = columns
        self.phases = model.phase_groups(columns)
        self.threads = []
        self.credits = CREDITS
        self.credit_returns = []
        self.link_port_busy = -1
        self.transform_free_at = 0
        self.sat_queue = deque()
        self.in_flight = []


class Pair:
    def __init__(self, thread, groups):
        self.thread = thread
        self.groups = groups
        self.issued = 0
        self.ready_at = 0
        self.verdict_at = None


def phase_of(group, phases):
    first, second, _ = phases
    if group < first:
        return 0
    if group < first + second:
        return 1
    return 2


def simulate(outcomes, columns, repeat=1, pipeline="schedule", pairs_in_flight=2):
    timing = PIPELINES[pipeline]
    lanes = [Lane(columns) for _ in range(LANES)]
    pending = deque()
    for _ in range(repeat):
        for outcome in outcomes:
            pose = Pose(outcome)
            for thread_result in outcome.threads:
                pending.append((pose, thread_result))
    poses_in_flight = []
    queues = [deque() for _ in range(LANES)]
    bank_pointer = [0] * BANKS
    returns = []
    free_slots = [THREADS] * LANES
    slot_releases = []
    decided = Counter()
    groups_spent = 0
    cycle = 0
    first_pose_started = None
    last_pose_done = 0

    while pending or any(lane.threads for lane in lanes):
        # slots freed by reports
        for release in [entry for entry in slot_releases if entry[0] <= cycle]:
            free_slots[release[1]] += 1
            slot_releases.remove(release)

        # dispatcher: one job beat a cycle
        if pending:
            pose, thread_result = pending[0]
            new_pose = pose not in poses_in_flight
            if pose.killed:
                pose.consumed += 1
                pending.popleft()
            elif new_pose and len(poses_in_flight) >= POSE_ENTRIES:
                pass
            elif max(free_slots) > 0:
                lane_index = max(range(LANES), key=lambda index: (free_slots[index], -index))
                free_slots[lane_index] -= 1
                thread = Thread(lane_index, pose, thread_result)
                thread.ready_at = cycle + DISPATCH_LATENCY
                lanes[lane_index].threads.append(thread)
                pose.dispatched += 1
                pose.consumed += 1
                if new_pose:
                    poses_in_flight.append(pose)
                    first_pose_started = cycle if first_pose_started is None else first_pose_started
                pending.popleft()

        # node store: one grant a bank a cycle, round robin over the queue heads
        for bank in range(BANKS):
            for offset in range(LANES):
                lane_index = (bank_pointer[bank] + offset) % LANES
                queue = queues[lane_index]
                if queue and queue[0][0] <= cycle and queue[0][1] % BANKS == bank:
                    _, _, thread = queue.popleft()
                    returns.append((cycle + FETCH_LATENCY - 1, thread))
                    lanes[lane_index].credit_returns.append(cycle + CREDIT_LOOP)
                    bank_pointer[bank] = (lane_index + 1) % LANES
                    break
        for entry in [entry for entry in returns if entry[0] <= cycle]:
            returns.remove(entry)
            entry[1].state = "fetched"
            entry[1].ready_at = cycle

        for lane_index, lane in enumerate(lanes):
            for due in [due for due in lane.credit_returns if due <= cycle]:
                lane.credit_returns.remove(due)
                lane.credits += 1
            request_sent = False

            # column issue: one group a cycle from the oldest pair that may issue
            total = sum(lane.phases)
            for pair in lane.in_flight:
                ahead = timing["issue_ahead"] and pair.verdict_at is not None and pair.issued < total
                if pair.ready_at <= cycle and (pair.issued < pair.groups or ahead):
                    before = phase_of(pair.issued, lane.phases)
                    pair.issued += 1
                    groups_spent += 1
                    if pair.issued == pair.groups:
                        pair.verdict_at = cycle + timing["verdict"]
                    if pair.issued < total and phase_of(pair.issued, lane.phases) != before:
                        gap = timing["after_elements"] if before == 0 else timing["after_faces"]
                        pair.ready_at = cycle + gap
                    else:
                        pair.ready_at = cycle + 1
                    break
            for pair in [pair for pair in lane.in_flight if pair.verdict_at is not None and pair.verdict_at <= cycle]:
                lane.in_flight.remove(pair)
                pair.thread.state = "decided"
                pair.thread.ready_at = cycle
            while lane.sat_queue and len(lane.in_flight) < pairs_in_flight:
                pair = lane.sat_queue.popleft()
                pair.ready_at = cycle + 1
                lane.in_flight.append(pair)

            for thread in list(lane.threads):
                if thread.ready_at > cycle:
                    continue
                state = thread.state
                killed = thread.killed_at is not None and thread.killed_at <= cycle

                if state == "decided":
                    record = thread.records[thread.position]
                    decided[record.exit] += 1
                    thread.position += 1
                    thread.state = "start"
                    thread.ready_at = cycle + NEXT_PAIR_LATENCY
                    if thread.position == len(thread.records):
                        thread.state = "report"
                        thread.ready_at = cycle + 1
                    continue

                if state == "report" or (killed and state in ("start", "link_read", "transform", "fetch", "fetched")):
                    lane.threads.remove(thread)
                    slot_releases.append((cycle + REPORT_TO_FREE, lane_index))
                    pose = thread.pose
                    pose.reported += 1
                    if thread.collides and state == "report" and not pose.killed:
                        pose.killed = True
                        for other_lane in lanes:
                            for other in other_lane.threads:
                                if other.pose is pose:
                                    other.killed_at = cycle + KILL_LATENCY
                    continue

                if state == "start":
                    record = thread.records[thread.position]
                    if record.link != thread.link:
                        thread.state = "link_read"
                    elif record.env != thread.env:
                        thread.state = "fetch"
                    else:
                        thread.state = "pretest"
                    state = thread.state

                if state == "link_read":
                    if lane.link_port_busy == cycle:
                        continue
                    lane.link_port_busy = cycle
                    thread.state = "transform"
                    thread.ready_at = cycle + LINK_READ_LATENCY
                elif state == "transform":
                    if lane.transform_free_at > cycle:
                        continue
                    lane.transform_free_at = cycle + TRANSFORM_CYCLES
                    thread.link = thread.records[thread.position].link
                    thread.state = "start"
                    thread.ready_at = cycle + TRANSFORM_CYCLES + TRANSFORM_LATENCY
                elif state == "fetch":
                    if request_sent or lane.credits == 0:
                        continue
                    request_sent = True
                    lane.credits -= 1
                    record = thread.records[thread.position]
                    queues[lane_index].append((cycle + 1, record.env, thread))
                    thread.state = "waiting"
                    thread.ready_at = 1 << 60
                elif state == "fetched":
                    thread.env = thread.records[thread.position].env
                    thread.state = "pretest"
                    thread.ready_at = cycle
                    state = "pretest"
                if state == "pretest":
                    record = thread.records[thread.position]
                    if record.by_pretest:
                        thread.state = "decided"
                        thread.ready_at = cycle + PRETEST_LATENCY
                    else:
                        lane.sat_queue.append(Pair(thread, record.groups))
                        thread.state = "in_sat"
                        thread.ready_at = 1 << 60

        # pose completion
        for pose in list(poses_in_flight):
            if pose.reported == pose.dispatched and pose.consumed == len(pose.outcome.threads):
                poses_in_flight.remove(pose)
                last_pose_done = cycle
        cycle += 1
        if cycle > 10_000_000:
            raise RuntimeError("simulation does not finish")

    cycles = last_pose_done - first_pose_started + 1
    tests = sum(decided.values())
    return {"cycles": cycles, "tests": tests, "exits": decided, "groups": groups_spent}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scene", type=Path, default=ROOT / "tests" / "cases" / "bench")
    parser.add_argument("--columns", type=int, nargs="*", default=[12, 9, 16])
    parser.add_argument("--repeat", type=int, default=4, help="passes of the scene's jobs, back to back")
    parser.add_argument("--goal", type=float, default=0.8)
    parser.add_argument("--pipeline", choices=sorted(PIPELINES), default="schedule")
    parser.add_argument("--pairs", type=int, default=2, help="pairs in flight a lane")
    parser.add_argument("--pretest", choices=model.PRETESTS, default="quarter")
    args = parser.parse_args()

    tree = read_hex(args.scene / "tree.hex")
    jobs = read_hex(args.scene / "jobs.hex")
    status = 0
    for columns in args.columns:
        outcomes = model.run_jobs_detail(tree, jobs, columns, args.pretest)
        run = simulate(outcomes, columns, args.repeat, args.pipeline, args.pairs)
        rate = run["tests"] / run["cycles"]
        ideal = LANES * run["tests"] / run["groups"] if run["groups"] else float("inf")
        shares = ", ".join(f"{kind} {100 * run['exits'][kind] / run['tests']:.1f}%"
                           for kind in ("pretest", "face_a", "face_b", "cross", "full"))
        print(f"columns {columns}: {run['tests']} tests in {run['cycles']} cycles, "
              f"{rate:.3f} tests a cycle (columns alone {ideal:.3f}), "
              f"{run['groups'] / run['tests']:.2f} groups a test")
        print(f"  exits: {shares}")
        if columns == 12 and rate < args.goal:
            print(f"  below the goal of {args.goal} tests a cycle at 12 columns")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
