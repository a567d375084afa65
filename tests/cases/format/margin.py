# Worst store margin of one bank whose lists of one cell come first in bin order
# (other bins empty), over every set of non-empty rows, for the walk as built.
# It also checks that every row's rotation and offset are out of the generator
# by the time the bank uses them. Exit status 1 when a margin is below 1 clock
# or a row would use its block's values early.
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--first-decision", type=int, default=123)    # walk decides block 0
parser.add_argument("--rotation-phase", type=int, default=125)    # block b rotations usable from this + b
parser.add_argument("--offset-phase", type=int, default=126)      # block b offsets usable from this + b
arguments = parser.parse_args()


def pull_phase(slot):
    return 125 + 15 + 3 * (slot // 2) + 2 * (slot % 2)


worst = None
early = None
for rows in range(1, 1 << 18):
    decision = arguments.first_decision
    offset = 0
    for block in range(6):
        present = [(rows >> (3 * block + c)) & 1 for c in range(3)]
        if not any(present):
            decision += 1
            continue
        for c in range(3):
            if present[c]:
                # decided at t, rotation decoded at t+2, offset taken at t+3
                rotation_short = arguments.rotation_phase + block - (decision + 2)
                offset_short = arguments.offset_phase + block - (decision + 3)
                if early is None and max(rotation_short, offset_short) > 0:
                    early = (rows, block, c, decision)
                ready = decision + 5          # in the store from this phase
                margin = pull_phase(offset // 4) - ready
                if worst is None or margin < worst[0]:
                    worst = (margin, rows, offset)
                decision += 1
                offset += 1

print("worst margin", worst[0], "clocks, rows", bin(worst[1]), "cell word", worst[2])
failed = False
if early is not None:
    print("FAIL row %d of block %d decided at %d, before its values are out (rows %s)"
          % (3 * early[1] + early[2], early[1], early[3], bin(early[0])))
    failed = True
if worst[0] < 1:
    print("FAIL margin below 1 clock")
    failed = True
sys.exit(1 if failed else 0)
