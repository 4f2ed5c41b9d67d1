#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Graph, Netlist, NetlistError, liberty_files, read_liberty, register_word

parser = argparse.ArgumentParser(description="Count the register stages of the tracking loop in a gate-level netlist.")
parser.add_argument("netlist", help="flat gate-level Verilog (synthesized or final)")
parser.add_argument("--limit", type=int, default=11)
parser.add_argument("--accumulator", default="u_tracking_loop.accumulator")
parser.add_argument("--integrator", default="u_tracking_loop.integrator")
parser.add_argument("--lanes", nargs="+", default=["u_tracking_0", "u_tracking_1"])
parser.add_argument("--units", nargs="+", default=["u_tracking_0", "u_tracking_1", "u_tracking_loop"],
                    help="units that the round trip may pass through")
arguments = parser.parse_args()


def fail(message):
    print("loop FAIL: " + message)
    sys.exit(1)


try:
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, read_liberty(liberty_files(cells=netlist.cells())))
except (NetlistError, OSError) as error:
    fail(str(error))

words = [register_word(name) for name in graph.registers]
count = len(words)
accumulator = [index for index in range(count) if words[index] == arguments.accumulator]
integrator = [index for index in range(count) if words[index] == arguments.integrator]
if not accumulator or not integrator:
    fail("%s or %s not found among %d registers" % (arguments.accumulator, arguments.integrator, count))
print("%s: %d registers, %d clock gates" % (arguments.netlist, count, len(graph.clock_gates)))
is_accumulator = [False] * count
for index in accumulator:
    is_accumulator[index] = True

# registers on some path from the accumulator back to it
forward = set()
queue = deque(accumulator)
while queue:
    for after in graph.successors[queue.popleft()]:
        if not is_accumulator[after] and after not in forward:
            forward.add(after)
            queue.append(after)
backward = set()
queue = deque(accumulator)
while queue:
    for before in graph.predecessors[queue.popleft()]:
        if not is_accumulator[before] and before not in backward:
            backward.add(before)
            queue.append(before)
on_loops = forward & backward
inside = {index for index in on_loops if words[index].split(".")[0] in arguments.units}
outside = sorted({words[index].split(".")[0] for index in on_loops - inside})

# a word's feedback to its own bits (the integrator's) is left out of the path lengths
order = []
pending = {index: sum(1 for before in graph.predecessors[index] if before in inside and words[before] != words[index])
           for index in inside}
ready = deque(index for index, number in pending.items() if number == 0)
while ready:
    index = ready.popleft()
    order.append(index)
    for after in graph.successors[index]:
        if after in inside and words[after] != words[index]:
            pending[after] -= 1
            if pending[after] == 0:
                ready.append(after)
if len(order) != len(inside):
    stuck = sorted({words[index] for index, number in pending.items() if number > 0})
    fail("a loop inside the tracking loop other than a register's own: " + ", ".join(stuck[:12]))

# shortest and longest distances to and from the accumulator
far = float("inf")
from_short = {index: far for index in inside}
from_long = {index: -far for index in inside}
from_link = {}
for index in order:
    for before in graph.predecessors[index]:
        if is_accumulator[before]:
            from_short[index] = 1
            from_long[index] = max(from_long[index], 1)
            from_link.setdefault(index, before)
        elif before in inside and words[before] != words[index]:
            from_short[index] = min(from_short[index], from_short[before] + 1)
            if from_long[before] + 1 > from_long[index]:
                from_long[index] = from_long[before] + 1
                from_link[index] = before
to_short = {index: far for index in inside}
to_long = {index: -far for index in inside}
to_link = {}
for index in reversed(order):
    for after in graph.successors[index]:
        if is_accumulator[after]:
            to_short[index] = 1
            to_long[index] = max(to_long[index], 1)
            to_link.setdefault(index, after)
        elif after in inside and words[after] != words[index]:
            to_short[index] = min(to_short[index], to_short[after] + 1)
            if to_long[after] + 1 > to_long[index]:
                to_long[index] = to_long[after] + 1
                to_link[index] = after


def longest_path(through):
    path = [through]
    while not is_accumulator[path[0]]:
        path.insert(0, from_link[path[0]])
    while not is_accumulator[path[-1]] or len(path) == 1:
        path.append(to_link[path[-1]])
    stages = []
    for index in path[1:]:
        if not stages or stages[-1] != words[index]:
            stages.append(words[index])
    return stages


failures = []
longest = 0
for lane in arguments.lanes:
    members = [index for index in inside if words[index].startswith(lane + ".")]
    if not members:
        failures.append("no feedback path through %s" % lane)
        continue
    short = min(from_short[index] + to_short[index] for index in members)
    long_index = max(members, key=lambda index: from_long[index] + to_long[index])
    long = from_long[long_index] + to_long[long_index]
    longest = max(longest, long)
    lane_words = sorted({words[index] for index in members})
    print("accumulator through %s: min %d, max %d stages, %d registers of the lane (%d words) on the loop"
          % (lane, short, long, len(members), len(lane_words)))
    print("  longest: " + " -> ".join(longest_path(long_index)))

if outside:
    print("the accumulator also feeds back through %s (left out)" % ", ".join(outside))

# the loop filter's own paths
print("loop filter paths (stages):")
for name, group in (("accumulator", accumulator), ("integrator", integrator)):
    own = sum(1 for index in group if any(before in group for before in graph.predecessors[index]))
    print("  %s to itself: %d of %d bits in 1" % (name, own, len(group)))
    if own == 0:
        failures.append("%s does not update from itself in one cycle" % name)
linked = sum(1 for index in accumulator if any(before in integrator for before in graph.predecessors[index]))
print("  integrator to accumulator: %d of %d accumulator bits in 1" % (linked, len(accumulator)))
if linked == 0:
    failures.append("the integrator does not reach the accumulator in one cycle")

if longest > arguments.limit:
    failures.append("round trip of %d stages is above %d" % (longest, arguments.limit))
for failure in failures:
    print("  " + failure)
if failures:
    print("loop FAIL: %d faults" % len(failures))
    sys.exit(1)
print("loop PASS: round trip at most %d stages, limit %d" % (longest, arguments.limit))
