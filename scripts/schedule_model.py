#!/usr/bin/env python3
# QR array schedule model
#
# Generates the schedule table of the Jasper-JTP specification, section Size, subsection
# Release 1.1. It models slot starts only, with the window program, the solve's issue rules
# and the scaler's requests, and prints each row of the table as it is computed.

import random
import sys

SLOT_WIDTH = 2
UPDATE_AT = 4
SOLVE_DONE_AT = 13
READ_AFTER_WRITE = 14
WRITE_AFTER_TERM = 6
SCALER_DONE_AT = 13
SCALER_SLOTS = 8
SCALER_SPACING = 4
TONE_GROUPS = 140
FIRST_MEASURED = 20
LAST_MEASURED = 84
SEEDS = 30


class FourPasses(random.Random):
    def choice(self, sequence):
        return 4


def two_product_program(period):
    port = set()
    lanes = set()
    for window in range(8):
        for column in range(8 - window):
            cycle = period * window + 2 * column
            port.add(cycle)
            lanes.add(cycle + UPDATE_AT)
    return port, lanes, 8 * period


def one_product_program(starts, tail):
    # Window 0 packs its slots, since its coefficients are zero and it needs no update pass
    packed = [0, 2, 4, 6, 8, 10, 12, 14]
    pairs = [0, 2, 8, 10, 16, 18, 24, 26]
    port = set()
    lanes = set()
    for window in range(8):
        offsets = packed if window == 0 else pairs[:8 - window]
        for offset in offsets:
            cycle = starts[window] + offset
            port.add(cycle)
            if window > 0:
                lanes.add(cycle + UPDATE_AT)
            lanes.add(cycle + 2 * UPDATE_AT)
    return port, lanes, starts[7] + 30 + tail


def half_rate_program(period):
    port = set()
    lanes = set()
    for window in range(8):
        offsets = [0] + [4 * column - 2 for column in range(1, 8 - window)]
        for offset in offsets:
            cycle = period * window + offset
            port.add(cycle)
            lanes.add(cycle + UPDATE_AT)
    return port, lanes, 8 * period


def solve_operations():
    operations = [("own", 7)]
    for column in range(6, -1, -1):
        operations.append(("own", column))
        for earlier in range(7, column + 1, -1):
            operations.append(("earlier", earlier))
        operations.append(("write", column + 1))
        operations.append(("last", column + 1))
    operations.append(("final", 0))
    return operations


def simulate(program, tone_groups, passes=4, scaler=True, yield_rule="all", rng=None,
             writes_give_way=False, last_after_term=12):
    window_port, window_lanes, length = program
    operations = solve_operations()
    port = {}
    lanes = set()
    program_start = [None] * tone_groups
    solve_start = [None] * tone_groups
    solve_done = [None] * tone_groups
    scaled = [None] * tone_groups
    next_program = 0
    next_solve = 0
    solving = None
    operation = 0
    last_term = -100
    last_write = -100
    final_at = None
    given_way = set()
    queue = []
    state = "idle"
    job = None
    count = 0
    wait_until = 0
    sweep_at = None
    waiting = False
    job_cycles = 23 + 30 * passes

    for cycle in range(length * (tone_groups + 6) * 2):
        # start a window program once its bank is free
        if next_program < tone_groups:
            previous_end = program_start[next_program - 1] + length if next_program > 0 else 0
            bank_free = next_program < 2 or (solve_done[next_program - 2] is not None
                                             and solve_done[next_program - 2] + 2 <= cycle)
            if cycle >= previous_end and bank_free and cycle % SLOT_WIDTH == 0:
                program_start[next_program] = cycle
                for offset in window_port:
                    port[cycle + offset] = "window"
                for offset in window_lanes:
                    lanes.add(cycle + offset)
                next_program += 1

        # start a solve after its windows and the previous solve
        if (solving is None and next_solve < tone_groups
                and program_start[next_solve] is not None
                and cycle >= program_start[next_solve] + length
                and (next_solve == 0 or (solve_done[next_solve - 1] is not None
                                         and cycle >= solve_done[next_solve - 1]))):
            solving = next_solve
            solve_start[solving] = cycle
            operation = 0
            last_term = -100
            last_write = -100
            final_at = None
            given_way = set()

        # finish the solve
        if solving is not None and final_at is not None and cycle == final_at + SOLVE_DONE_AT:
            solve_done[solving] = cycle
            queue.append(solving)
            solving = None
            next_solve += 1

        if cycle % SLOT_WIDTH:
            continue

        owner = port.get(cycle)
        give_way = waiting

        # issue the next solve operation
        if solving is not None and final_at is None and operation < len(operations):
            kind, column = operations[operation]
            ready = True
            if kind == "earlier":
                ready = cycle - last_write >= READ_AFTER_WRITE
            elif kind in ("write", "final"):
                ready = cycle - last_term >= WRITE_AFTER_TERM
            elif kind == "last":
                ready = cycle - last_term >= last_after_term
            uses_port = kind != "last"
            uses_lanes = kind in ("own", "earlier", "last")
            free = owner is None and not (uses_lanes and cycle + UPDATE_AT in lanes)

            # A write gives way at the first slot start at which it is next, ready or not
            if writes_give_way and kind in ("write", "final") and operation not in given_way:
                given_way.add(operation)
                give_way = True
            if yield_rule == "none" or (yield_rule == "writes" and uses_lanes):
                give_way = False
            if uses_port and give_way:
                free = False

            if ready and free:
                if uses_port:
                    port[cycle] = "solve"
                if uses_lanes:
                    lanes.add(cycle + UPDATE_AT)
                # The age restarts at every own term, where the RTL restarts it only at U_7
                if kind in ("own", "last"):
                    last_term = cycle
                if kind == "write":
                    last_write = cycle
                if kind == "final":
                    final_at = cycle
                operation += 1

        # scaler reads, computes and sweeps
        requested = False
        if scaler:
            if state == "idle" and queue:
                job = queue.pop(0)
                state = "read"
                if rng is not None:
                    job_cycles = 23 + 30 * rng.choice((1, 2, 3, 4)) + rng.randrange(0, 9)
                count = 0
                wait_until = cycle + 1 + (rng.randrange(0, 6) * 2 if rng is not None else 0)
            if state == "read" and cycle >= wait_until:
                requested = True
                if port.get(cycle) is None:
                    port[cycle] = "scaler"
                    count += 1
                    wait_until = cycle + SCALER_SPACING
                    if count == SCALER_SLOTS:
                        state = "compute"
                        sweep_at = cycle + job_cycles
            elif state == "compute" and cycle >= sweep_at:
                state = "sweep"
                count = 0
                wait_until = cycle
            if state == "sweep" and cycle >= wait_until:
                requested = True
                if port.get(cycle) is None:
                    port[cycle] = "scaler"
                    count += 1
                    wait_until = cycle + SCALER_SPACING
                    if count == SCALER_SLOTS:
                        scaled[job] = cycle + SCALER_DONE_AT
                        state = "idle"
                        requested = False
            waiting = requested and port.get(cycle) != "scaler"

        if all(value is not None for value in (scaled if scaler else solve_done)):
            break

    return program_start, solve_start, solve_done, scaled


def solve_cycles(program, **options):
    _, start, done, _ = simulate(program, 60, scaler=False, **options)
    return max(done[index] - start[index] - 1 for index in range(20, 50))


def rate(program, **options):
    scaled = simulate(program, TONE_GROUPS, **options)[3]
    return (scaled[LAST_MEASURED] - scaled[FIRST_MEASURED]) / (LAST_MEASURED - FIRST_MEASURED)


def figure(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


def row(name, program, yield_rule="all", **options):
    solve = solve_cycles(program, yield_rule=yield_rule, **options)
    fixed = [rate(program, passes=passes, yield_rule=yield_rule, **options)
             for passes in (1, 2, 3, 4)]
    four = max(rate(program, rng=FourPasses(seed), yield_rule=yield_rule, **options)
               for seed in range(SEEDS))
    mixed = max(rate(program, rng=random.Random(seed), yield_rule=yield_rule, **options)
                for seed in range(SEEDS))
    low, high = min(fixed), max(fixed)
    passes = figure(low) if low == high else f"{figure(low)} to {figure(high)}"
    print(f"{name:<74} {program[2]:>7} {solve:>6} {passes:>14} {figure(four):>7} "
          f"{figure(mixed):>7}", flush=True)


def main():
    print(f"{'Schedule':<74} {'Program':>7} {'Solve':>6} {'Passes 1 to 4':>14} "
          f"{'Four':>7} {'Mixed':>7}", flush=True)
    release_one = two_product_program(30)
    row("Release 1.0, two products", release_one)
    row("Release 1.0 without the yield rule", release_one, yield_rule="none")
    even = [0, 30, 60, 90, 120, 150, 180, 210]
    later = [0, 30, 64, 96, 126, 156, 186, 216]
    row("One product, present yield rule", one_product_program(even, 0))
    row("One product, present yield rule, windows 2 and 3 later by 4 and 2 cycles",
        one_product_program(later, 0))
    row("One product, writes give way, same windows", one_product_program(later, 0),
        yield_rule="writes")
    row("One product, writes give way, same windows, 6 cycles at the end",
        one_product_program(later, 6), yield_rule="writes")
    row("One product, writes give way, 256-cycle program",
        one_product_program([0, 30, 66, 98, 128, 158, 188, 218], 8), yield_rule="writes")
    half_rate = half_rate_program(30)
    row("Half-rate dot, with or without the element stage (release 1.1)", half_rate)
    row("Half-rate dot, 32-cycle windows", half_rate_program(32))

    # Solve of the half-rate dot program, and the last term held back by the element stage
    alone = (set(), set(), 240)
    print(f"solve alone {solve_cycles(alone)}, beside the windows {solve_cycles(half_rate)}, "
          f"every write giving way once {solve_cycles(half_rate, writes_give_way=True)}",
          flush=True)
    row("Half-rate dot, last term after 14 cycles", half_rate, last_after_term=14)
    return 0


if __name__ == "__main__":
    sys.exit(main())
