#!/usr/bin/env python3
import re
import sys

PHASE = "a decode in partition 1 starting while the next cluster there is filled"

def main(path):
    # the phase's cycles, up to the next phase
    lines = open(path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.endswith(": " + PHASE)), None)
    if start is None:
        sys.exit(f"boundary_started: phase '{PHASE}' not in {path}")
    end = next((i for i in range(start + 1, len(lines)) if re.match(r"^cycle \d+: ", lines[i])), len(lines))
    commands = []
    first_beats = {}
    pages = {}
    for line in lines[start:end]:
        command = re.match(r"^COMMAND (\d+) partition 1 base (\d+)", line)
        if command:
            commands.append(int(command.group(1)))
            continue
        fill = re.match(r"^fill at (\d+): page (\w+) beat \d of cluster (\w+), partition 1", line)
        if fill:
            cluster = fill.group(3)
            first_beats.setdefault(cluster, int(fill.group(1)))
            pages.setdefault(cluster, set()).add(fill.group(2))
    # the long cluster of each round has 32 pages; the started command is the last command to
    # partition 1 before that cluster's own command
    long_clusters = sorted((cycle, cluster) for cluster, cycle in first_beats.items() if len(pages[cluster]) == 32)
    if len(long_clusters) != 16 or not commands:
        sys.exit(f"boundary_started: {len(long_clusters)} long clusters and {len(commands)} commands, expected 16 rounds")
    previous = 0
    offsets = []
    for round_number, (beat, cluster) in enumerate(long_clusters):
        before = [cycle for cycle in commands if previous < cycle < beat + 200]
        started = next((cycle for cycle in before), None)
        if started is None:
            sys.exit(f"boundary_started: round {round_number} has no command to partition 1")
        offsets.append(started - beat)
        print(f"round {round_number}: started reaches partition 1 at {started}, first beat of {cluster} at {beat}, offset {started - beat}")
        previous = max(before)
    print("offsets: " + " ".join(str(offset) for offset in offsets))

    # each round opens the output a cycle later, so the started command must reach the partition after
    # the first beat, one cycle later in every round
    expected = list(range(offsets[0], offsets[0] + len(offsets)))
    if offsets[0] <= 0 or offsets != expected:
        print("boundary started: FAIL, the started command does not follow the fill's beats round by round")
        sys.exit(1)
    print("boundary started: pass")

if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: boundary_started.py LOG")
    main(sys.argv[1])
