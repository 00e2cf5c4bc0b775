#!/usr/bin/env python3
# Engine schedules of the four-column vertical window
#
# Model of the bench's window c (a 64x1024 picture in four columns, three vertical spans): cores 1 and 2 each
# carry two spans and their streams run full, one beat a cycle, so each sends a side every three cycles. In each
# 12-cycle period the engine must issue six vertical passes and six crossing passes, one a cycle:
# - port A carries four second sides, in the order lower, lower, upper, upper, arriving at a + 3k;
# - port B carries two second sides, lower then upper, arriving at b + 6j (its first sides, between them, go
#   to the write register and take no engine slot);
# - a side may be taken in the cycle it arrives or up to LATE cycles later without costing its stream a cycle;
# - a lower pass issued in cycle t has its left crossing pass in cycle t + 4 + l and its right one in
#   t + 5 + r, where l and r are the slots each may move.
# The model leaves out the write register, the memory port and the write-back credits, which can only remove
# schedules. It counts, for each rule, the phases (a, b) for which a schedule exists.

import argparse
import itertools
import sys

PERIOD = 12


def first_schedule(sides, late, left_moves, right_moves):
    # The first side delays and crossing moves that fill every slot of the period, or None
    lower = [is_lower for _, is_lower in sides]
    moves = [range(left_moves + 1), range(right_moves + 1)] * sum(lower)
    for delays in itertools.product(range(late + 1), repeat=len(sides)):
        issued = [(arrival + delay) % PERIOD for (arrival, _), delay in zip(sides, delays)]
        if len(set(issued)) < len(issued):
            continue
        lowers = [slot for slot, is_lower in zip(issued, lower) if is_lower]
        for shift in itertools.product(*moves):
            crossing = []
            for i, slot in enumerate(lowers):
                crossing += [(slot + 4 + shift[2 * i]) % PERIOD, (slot + 5 + shift[2 * i + 1]) % PERIOD]
            if len(set(issued + crossing)) == PERIOD:
                return delays, shift
    return None


def schedules(late, left_moves, right_moves):
    found = []
    for a in range(PERIOD):
        for b in range(PERIOD):
            sides = [((a + 3 * k) % PERIOD, k < 2) for k in range(4)]
            sides += [((b + 6 * j) % PERIOD, j == 0) for j in range(2)]
            schedule = first_schedule(sides, late, left_moves, right_moves)
            if schedule is not None:
                found.append((a, b) + schedule)
    return found


def main():
    parser = argparse.ArgumentParser(description='Engine schedules of the four-column vertical window')
    parser.add_argument('--late', type=int, default=1, help='cycles a side may wait without costing its stream')
    parser.add_argument('--left', type=int, default=0, help='slots a left crossing pass may move')
    parser.add_argument('--right', type=int, default=1, help='slots a right crossing pass may move')
    parser.add_argument('--table', action='store_true', help='print the rules of the design record')
    args = parser.parse_args()
    rules = [(args.late, args.left, args.right)]
    if args.table:
        rules = [(1, 0, 1), (1, 0, 2), (2, 0, 1), (1, 1, 1), (2, 1, 1)]
    for late, left, right in rules:
        found = schedules(late, left, right)
        print(f'late {late}, left moves {left}, right moves {right}: {len(found)} phases with a schedule')
        if found:
            a, b, delays, shift = found[0]
            print(f'  first: a={a} b={b} side delays {delays} crossing moves {shift}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
