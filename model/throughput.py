#!/usr/bin/env python3
# Lookup throughput by cycle

import collections
import random
import sys

PORTS = 4
BANKS = 4
QUEUE_DEPTH = 4
MISS_ENTRIES = 32
MAX_IN_FLIGHT = 16
ISSUE_TO_COMPARE = 3
HOLE_TO_RESPONSE = 5
WARMUP = 5_000
CYCLES = 100_000
SEED = 1


class Port:
    def __init__(self):
        self.queue = collections.deque()
        self.input_valid = False
        self.input_bank = 0
        self.ready = True
        self.answer_waiting = False
        self.answer_busy_until = -1


def grant(offers, held, pointer, by_age):
    granted = {}

    # offer the oldest entries first, then the second oldest to banks still free
    if by_age:
        free = [bank for bank in range(BANKS) if bank not in held]
        for depth in range(max(len(entries) for entries in offers)):
            for bank in list(free):
                for step in range(PORTS):
                    number = (pointer[bank] + step) % PORTS
                    if number not in granted and offers[number][depth:depth + 1] == [bank]:
                        granted[number] = bank
                        pointer[bank] = (number + 1) % PORTS
                        free.remove(bank)
                        break
        return granted

    # let each bank pick alone; a port granted two banks takes its older entry
    winners = {}
    for bank in range(BANKS):
        if bank in held:
            continue
        for step in range(PORTS):
            number = (pointer[bank] + step) % PORTS
            if bank in offers[number]:
                winners.setdefault(number, []).append(bank)
                break
    for number, banks in winners.items():
        bank = min(banks, key=offers[number].index)
        granted[number] = bank
        pointer[bank] = (number + 1) % PORTS
    return granted


def run(offered, miss_rate, fill_latency, distinct=False, by_age=True):
    rng = random.Random(SEED)
    ports = [Port() for _ in range(PORTS)]
    pointer = [0] * BANKS
    held = collections.defaultdict(set)
    events = collections.defaultdict(list)
    host = collections.deque()
    fills = collections.deque()
    misses = 0
    issue_ok = True
    translations = 0

    for cycle in range(WARMUP + CYCLES):
        measuring = cycle >= WARMUP
        held_now = held.pop(cycle, set())

        # arbitrate the offered entries for each bank
        offers = []
        for port in ports:
            if port.answer_waiting or not issue_ok:
                offers.append([])
            else:
                offers.append(list(port.queue)[:offered])
        granted = grant(offers, held_now, pointer, by_age)

        # issue, or leave the hole for a waiting fill answer
        for number, port in enumerate(ports):
            if port.answer_waiting:
                port.answer_waiting = False
                port.answer_busy_until = cycle + HOLE_TO_RESPONSE
                if measuring:
                    translations += 1
            elif number in granted:
                port.queue.remove(granted[number])
                events[cycle + ISSUE_TO_COMPARE].append(("compare", number))

        # compare lookups, free miss entries after their bank write
        for kind, number in events.pop(cycle, []):
            if kind == "free":
                misses -= 1
            elif rng.random() < miss_rate:
                misses += 1
                host.append(number)
            elif measuring:
                translations += 1

        # send one miss a cycle; the host returns its fill after the latency
        if host:
            fills.append((cycle + fill_latency, host.popleft(), rng.randrange(BANKS)))

        # accept one fill a cycle once its port's answer buffer is free
        if fills and fills[0][0] <= cycle:
            ready_at, number, bank = fills[0]
            port = ports[number]
            if not port.answer_waiting and port.answer_busy_until < cycle:
                fills.popleft()
                port.answer_waiting = True
                probe = cycle + 1
                while bank in held[probe] or bank in held[probe + 1]:
                    probe += 1
                held[probe].add(bank)
                held[probe + 1].add(bank)
                events[probe + 2].append(("free", number))

        # take new requests behind a registered ready
        for number, port in enumerate(ports):
            if port.input_valid and len(port.queue) < QUEUE_DEPTH:
                port.queue.append(port.input_bank)
                port.input_valid = False
            if port.ready and not port.input_valid:
                port.input_valid = True
                port.input_bank = number if distinct else rng.randrange(BANKS)
            port.ready = not port.input_valid or len(port.queue) < QUEUE_DEPTH

        # registered miss credit for the next cycle
        issue_ok = MISS_ENTRIES - misses >= MAX_IN_FLIGHT

    return translations * 1000 / CYCLES


RUNS = [
    ("uniform", "two oldest entries, 2% misses, 100-cycle fills",
     dict(offered=2, miss_rate=0.02, fill_latency=100)),
    ("uniform_hits", "two oldest entries, no misses",
     dict(offered=2, miss_rate=0.0, fill_latency=100)),
    ("one_pass", "two oldest entries, banks granting in one pass, 2% misses, 100-cycle fills",
     dict(offered=2, miss_rate=0.02, fill_latency=100, by_age=False)),
    ("fifo_hits", "oldest entry only, no misses",
     dict(offered=1, miss_rate=0.0, fill_latency=100)),
    ("fifo", "oldest entry only, 2% misses, 100-cycle fills",
     dict(offered=1, miss_rate=0.02, fill_latency=100)),
    ("distinct", "distinct banks, no misses",
     dict(offered=2, miss_rate=0.0, fill_latency=100, distinct=True)),
]

CHECKS = [
    ("uniform", lambda value: value >= 2_750, "at least 2,750 (2,500 with 10% margin)"),
    ("one_pass", lambda value: value >= 2_500, "at least 2,500"),
    ("fifo_hits", lambda value: 2_540 <= value <= 2_700, "within 3% of 2,620"),
    ("distinct", lambda value: value >= 3_990, "at least 3,990"),
]


def main():
    # let the uniform run offer fewer entries, to see its check fail
    if len(sys.argv) == 3 and sys.argv[1] == "--offered":
        RUNS[0] = ("uniform", f"{sys.argv[2]} oldest entries, 2% misses, 100-cycle fills",
                   dict(RUNS[0][2], offered=int(sys.argv[2])))

    results = {}
    for key, label, settings in RUNS:
        print(f"throughput: {label} ...", flush=True)
        results[key] = run(**settings)
        print(f"throughput: {label}: {results[key]:.0f} per 1,000 cycles", flush=True)

    failed = 0
    for key, check, wanted in CHECKS:
        state = "PASS" if check(results[key]) else "FAIL"
        failed += state == "FAIL"
        print(f"throughput: {key} {results[key]:.0f}, {wanted}: {state}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
