import argparse
import os
import random

import model as m

STATUS = {"done": 0, "parity": 1, "program": 2, "match_timeout": 3}
RING_FAST, RING_STALL, RING_HEAVY = 0, 1, 2
FULL_NONE, FULL_RANDOM, FULL_BLOCKS = 0, 1, 2
HORIZON_OFF, HORIZON_ON = 0, 1
MEMORY_WORDS = 1 << 16


class Case:
    def __init__(self, name, words, start=0x100, ring=RING_STALL, full=FULL_RANDOM,
                 horizon=HORIZON_OFF, abort_at=0, measure=0, junk=True, reset_after=0,
                 reset_at=0, match_delay=112, answers=(), abort_on_request=0,
                 reset_on_request=0, stray_answer=0, answer_delay=20):
        self.name = name
        self.words = words
        self.start = start
        self.ring = ring
        self.full = full
        self.horizon = horizon
        self.abort_at = abort_at
        self.measure = measure
        self.junk = junk
        self.reset_after = reset_after
        self.reset_at = reset_at
        self.match_delay = match_delay
        self.answers = list(answers)       # per MATCH run, the compare that matches, None for never
        self.abort_on_request = abort_on_request
        self.reset_on_request = reset_on_request
        self.stray_answer = stray_answer
        self.answer_delay = answer_delay   # most pin cycles before the responder answers


# RANDOM PROGRAMS

def random_codes(rng, density):
    return [rng.choice([1, 2, 3, 4, 5, 6]) if rng.random() < density else 0 for _ in range(8)]


def random_timing(rng):
    period = rng.choice([0, 1, 2, 5, 13, 40, 250, rng.randrange(1, 1 << 24)])
    offset = rng.randrange(0, period + 1)
    return [m.set_register(0, period), m.set_register(1, offset)]


def random_serial_setup(rng):
    period = rng.choice([0, 1, 2, 3, 4, 5, 7, 8, 9, 16, 33, 100, rng.randrange(1, 1 << 24)])
    chosen = rng.sample(range(32), 3) if rng.random() < 0.8 else [rng.randrange(32)] * 3
    return [m.set_register(2, period), m.set_register(3, m.pins(*chosen))]


def random_command(rng, in_body=False):
    pick = rng.random()
    if pick < 0.30:
        return [m.vec(rng.randrange(4), random_codes(rng, rng.choice([0.3, 0.8, 1.0])))]
    if pick < 0.50:
        return [m.edge(rng.randrange(32), rng.randrange(2), rng.randrange(1, 4),
                       rng.choice([0, 1, 3, rng.randrange(1 << 20)]))]
    if pick < 0.58:
        return [m.wait(rng.choice([1, 7, 1000, rng.randrange(1 << 20)]))]
    if pick < 0.78:
        protocol = rng.randrange(3)
        return [m.serial(protocol, rng.randrange(256), rng.randrange(256), rng.randrange(2),
                         rng.randrange(2), rng.randrange(2))]
    if pick < 0.86:
        return random_timing(rng)
    if pick < 0.92:
        return random_serial_setup(rng)
    if pick < 0.935:
        return [m.set_register(4, rng.choice([0, 1, 2, 3]))]
    if pick < 0.955:
        return [random_match(rng)]
    if pick < 0.97 and not in_body:
        body = []
        for _ in range(rng.randrange(1, 6)):
            body += random_command(rng, in_body=True)
        return [m.loop(len(body), rng.randrange(1, 5))] + body
    return [m.vec(rng.randrange(4), random_codes(rng, 1.0), hold=0)]


def random_match(rng, abort_rate=0.15):
    codes = [rng.choice([0, 0, 4, 5, 6]) for _ in range(8)]
    if not any(codes):
        codes[rng.randrange(8)] = rng.choice([4, 5, 6])
    return m.match(rng.randrange(4), codes, int(rng.random() < abort_rate))


def random_answers(rng, count=48):
    return [None if rng.random() < 0.2 else rng.randrange(4) for _ in range(count)]


def random_delay(rng):
    return rng.choice([64, 100, 112, 1000, rng.randrange(64, 1 << 16)])


def random_program(rng, length):
    words = random_timing(rng) + random_serial_setup(rng)
    while len(words) < length:
        words += random_command(rng)
    return words + [m.end()]


def long_body(rng, length):
    body = []
    while len(body) < length:
        body += [rng.choice([
            m.edge(rng.randrange(32), rng.randrange(2), rng.randrange(1, 4), rng.randrange(4)),
            m.vec(rng.randrange(4), random_codes(rng, 0.5)),
            m.wait(rng.randrange(1, 9)),
        ])]
    return body[:length]


# DIRECTED PROGRAMS

def directed(rng):
    cases = []
    vec_setup = [m.set_register(0, 3), m.set_register(1, 1)]

    # Strobe at cursor + 3 followed by a long wait, from the guarantee finding.
    cases.append(Case("dr01_guarantee", [
        m.wait(1000), m.wait(3), m.edge(5, m.STROBE, m.EXPECT_HIGH, 0), m.wait(400),
        m.edge(9, m.DRIVE, m.DRIVE_1, 5), m.edge(5, m.DRIVE, m.DRIVE_0, 0), m.end()],
        full=FULL_BLOCKS))

    for count in (1, 2, 3):
        for length in (1, 7, 256):
            body = long_body(rng, length)
            cases.append(Case("loop%d_x%d" % (length, count),
                              vec_setup + [m.loop(length, count)] + body + [m.edge(31, 0, 1, 2), m.end()]))
    for length in (257, 300):
        body = long_body(rng, length)
        cases.append(Case("loop%d_x3" % length,
                          vec_setup + [m.loop(length, 3)] + body + [m.edge(31, 0, 1, 2), m.end()]))
    cases.append(Case("loop_end_inside",
                      vec_setup + [m.loop(4, 3), m.wait(2), m.edge(3, 0, 2, 1), m.end(), m.wait(5)]))

    for protocol, name in ((m.SPI, "spi"), (m.I2C, "i2c"), (m.UART, "uart")):
        for period in (0, 1, 2, 3, 4, 5, 7, 100, (1 << 24) - 1):
            words = [m.set_register(2, period), m.set_register(3, m.pins(2, 9, 17))]
            for check in (0, 1):
                for start in (0, 1):
                    for stop in (0, 1):
                        words.append(m.serial(protocol, rng.randrange(256), rng.randrange(256),
                                              check, start, stop))
            cases.append(Case("%s_p%d" % (name, period), words + [m.end()]))
        words = [m.set_register(2, 12)]
        for _ in range(12):
            words += [m.set_register(3, m.pins(*rng.sample(range(32), 3))),
                      m.serial(protocol, rng.randrange(256), rng.randrange(256), 1, 1, 1)]
        cases.append(Case("%s_pins" % name, words + [m.end()]))

    # Program errors, each after some legal events.
    prefix = vec_setup + [m.vec(0, [1, 2, 3, 4, 5, 6, 0, 1]), m.edge(12, 0, 2, 4)]
    errors = {
        "err_opcode": [m.with_parity(0x0 << 28 | 5)],
        "err_opcode_f": [m.with_parity(0xF << 28)],
        "err_vec_code7": [m.vec(1, [1, 0, 0, 7, 0, 0, 0, 0])],
        "err_edge_value0": [m.edge(3, 0, 0, 1)],
        "err_set_select": [m.set_register(5, 1)],
        "err_serial_protocol": [m.serial(3, 1, 1)],
        "err_loop_length0": [m.loop(0, 2)],
        "err_loop_count0": [m.loop(3, 0)],
        "err_loop_nested": [m.loop(3, 2), m.wait(1), m.loop(1, 2), m.wait(1)],
        "err_order": [m.set_register(1, 20), m.vec(2, [4, 0, 0, 0, 0, 0, 0, 0]),
                      m.edge(17, 0, 1, 0)],
        "err_order_hold": [m.set_register(1, 2), m.vec(3, [0, 5, 0, 0, 0, 0, 0, 0], hold=1),
                           m.vec(3, [1, 0, 0, 0, 0, 0, 0, 0])],
        "err_parity": [m.edge(4, 0, 1, 3) ^ (1 << 33)],
        "err_parity_in_loop": [m.loop(3, 3), m.wait(1), m.edge(4, 0, 1, 3), m.wait(2) ^ (1 << 35)],
        "err_match_code1": [m.match(1, [4, 0, 1, 0, 0, 0, 0, 0])],
        "err_match_code3": [m.match(2, [0, 0, 0, 0, 0, 0, 3, 5])],
        "err_match_code7": [m.match(0, [7, 4, 4, 4, 4, 4, 4, 4])],
        "err_match_none": [m.match(3, [0] * 8, 1)],
        "err_match_parity": [m.match(0, [5, 0, 0, 0, 0, 0, 0, 0]) ^ (1 << 34)],
    }
    for name, tail in errors.items():
        cases.append(Case(name, prefix + tail + [m.wait(9), m.edge(1, 0, 1, 1), m.end()]))

    # Unwritten memory right after the program, and a program at the top of the address space.
    cases.append(Case("dr07_unwritten", prefix + [m.end()], junk=False))
    cases.append(Case("wrap_address", prefix + [m.wait(5), m.edge(6, 1, 3, 0), m.end()],
                      start=(1 << 21) - 3))

    # Events held beyond the horizon until pin time catches up.
    far = [m.wait((1 << 28) - 1)] * 5
    cases.append(Case("horizon_hold", vec_setup + [m.edge(1, 0, 1, 0)] + far +
                      [m.edge(2, 0, 2, 0), m.vec(1, [1, 2, 3, 0, 0, 0, 0, 0])] + far +
                      [m.edge(30, 1, 2, 0), m.end()], horizon=HORIZON_ON, full=FULL_NONE))

    # Rate with a ring that never stalls and trees that never fill.
    cases.append(Case("rate_vec8", [m.set_register(0, 4), m.set_register(1, 2)] +
                      [m.vec(rng.randrange(4), random_codes(rng, 1.0)) for _ in range(200)] + [m.end()],
                      ring=RING_FAST, full=FULL_NONE, measure=1))
    cases.append(Case("rate_edge", [m.edge(rng.randrange(32), 0, 1, 1) for _ in range(400)] + [m.end()],
                      ring=RING_FAST, full=FULL_NONE, measure=1))
    cases.append(Case("rate_serial", [m.set_register(2, 8), m.set_register(3, m.pins(0, 1, 2))] +
                      [m.serial(rng.randrange(3), rng.randrange(256), rng.randrange(256), 1, 1, 1)
                       for _ in range(40)] + [m.end()],
                      ring=RING_FAST, full=FULL_NONE, measure=1))

    # Abort in mid-run. The next case arms again, once straight away and once after a core reset.
    cases.append(Case("abort_midrun", random_program(rng, 120), abort_at=300))
    cases.append(Case("abort_reset", random_program(rng, 120), abort_at=150, reset_after=1))

    # A core reset in mid-traffic, without an abort first.
    cases.append(Case("reset_midrun", random_program(rng, 120), reset_at=200))

    # A stop on an undefined opcode leaves that word at the head of the decode queue. The case
    # after it sets no register, so its times are right only if arm clears the head word.
    cases.append(Case("stop_on_bad_word", [m.edge(3, 0, 1, 5), m.with_parity(0x9 << 28 | 0x000123),
                                           m.end()], full=FULL_NONE))
    cases.append(Case("registers_after_stop", [m.vec(0, [1, 2, 4, 0, 0, 0, 0, 0]),
                                               m.vec(1, [2, 1, 0, 0, 0, 0, 0, 0]), m.end()],
                      full=FULL_NONE))
    return cases + match_cases(rng)


def match_cases(rng):
    cases = []
    setup = [m.set_register(0, 5), m.set_register(1, 2)]
    before = [m.edge(20, m.DRIVE, m.DRIVE_1, 3), m.vec(2, [1, 4, 0, 0, 0, 0, 5, 2]),
              m.edge(21, m.STROBE, m.EXPECT_HIGH, 0)]
    after = [m.vec(2, [2, 0, 6, 0, 0, 0, 0, 1]), m.edge(20, m.DRIVE, m.DRIVE_0, 7),
             m.vec(0, [1, 1, 1, 1, 1, 1, 1, 1])]
    probe = m.match(2, [0, 0, 0, 0, 5, 0, 0, 0])

    # A match on the first and on the third compare, and both outcomes of a timeout.
    cases.append(Case("match_first", setup + [m.set_register(4, 3)] + before + [probe] + after + [m.end()],
                      answers=[0]))
    cases.append(Case("match_third", setup + [m.set_register(4, 3)] + before +
                      [m.match(1, [4, 5, 6, 0, 4, 5, 6, 0])] + after + [m.end()], answers=[2]))
    # MLIMIT is 0 after arm, so this compare is the last and carries the record flag.
    cases.append(Case("match_limit_after_arm", setup + before + [probe] + after + [m.end()],
                      answers=[None]))
    cases.append(Case("match_timeout_record", setup + [m.set_register(4, 2)] + before + [probe] +
                      after + [m.end()], answers=[None], full=FULL_BLOCKS))
    cases.append(Case("match_timeout_abort", setup + [m.set_register(4, 1)] + before +
                      [m.match(3, [0, 6, 0, 0, 0, 0, 0, 4], 1)] + after + [m.end()], answers=[None]))
    cases.append(Case("match_found_last", setup + [m.set_register(4, 2)] + before +
                      [m.match(3, [0, 6, 0, 0, 0, 0, 0, 4], 1)] + after + [m.end()], answers=[2]))

    # Two in a row, so the compare count must start again, and the limit set between them.
    cases.append(Case("match_twice", setup + [m.set_register(4, 2), probe, m.set_register(4, 1), probe,
                                              m.set_register(0, 9)] + after + [m.end()],
                      answers=[2, None], match_delay=64))
    cases.append(Case("match_in_loop", setup + [m.set_register(4, 1), m.loop(3, 3), m.edge(9, 0, 2, 1), probe,
                                                m.vec(1, [1, 2, 0, 0, 0, 0, 4, 0])] + after + [m.end()],
                      answers=[1, None, 0], match_delay=1000))
    cases.append(Case("match_limit_258", setup + [m.set_register(4, 258), probe] + after + [m.end()],
                      answers=[None], match_delay=64, ring=RING_FAST, full=FULL_NONE, answer_delay=0))
    cases.append(Case("match_wide_delay", setup + [m.set_register(4, 1)] + before + [probe] + after + [m.end()],
                      answers=[1], match_delay=0xFFFF))

    # Events ahead of the wait held by full trees, so the guarantee reaches S + R late.
    cases.append(Case("match_behind_full", setup + [m.set_register(4, 1)] +
                      [m.vec(g, [1, 2, 3, 4, 5, 6, 1, 2]) for g in range(4)] * 6 + [probe] + after + [m.end()],
                      answers=[1], full=FULL_BLOCKS, ring=RING_HEAVY))

    # Abort and a core reset in mid-wait. The responder answers all the same, and the result
    # must be dropped. The case after each arms again.
    cases.append(Case("match_abort", setup + [m.set_register(4, 1)] + before +
                      [m.match(2, [0, 0, 0, 0, 5, 0, 0, 0], 1)] + after + [m.end()],
                      answers=[None], abort_on_request=2))
    cases.append(Case("match_abort_at_load", setup + [m.set_register(4, 1)] + before + [probe] + after +
                      [m.end()], answers=[0], abort_on_request=-1))
    cases.append(Case("match_after_abort", setup + [m.set_register(4, 1)] + before + [probe] + after + [m.end()],
                      answers=[1]))
    cases.append(Case("match_reset", setup + [m.set_register(4, 3)] + before + [probe, probe] + after + [m.end()],
                      answers=[None, 3], reset_on_request=1))
    cases.append(Case("match_after_reset", setup + [m.set_register(4, 1)] + before + [probe] + after + [m.end()],
                      answers=[0]))

    # A compare beyond the horizon waits for pin time, and a stray result meanwhile is dropped.
    far = [m.wait((1 << 28) - 1)] * 5
    cases.append(Case("match_horizon", setup + [m.set_register(4, 1), m.edge(1, 0, 1, 0)] + far + [probe] +
                      after + far + [probe, m.edge(30, 1, 2, 0), m.end()],
                      answers=[1, 0], horizon=HORIZON_ON, full=FULL_NONE, stray_answer=1))

    # Round trip inside the expander, with a ring that never stalls and trees that never fill.
    words = [m.set_register(0, 4), m.set_register(1, 2), m.set_register(4, 1)]
    answers = []
    for index in range(30):
        words += [m.match(rng.randrange(4), [4, 0, 0, 5, 0, 0, 6, 0]),
                  m.vec(rng.randrange(4), random_codes(rng, 1.0))]
        answers.append(index % 2)
    cases.append(Case("match_round_trip", words + [m.end()], answers=answers, ring=RING_FAST,
                      full=FULL_NONE, measure=2, answer_delay=0))
    return cases


def with_error(rng, words):
    words = list(words)
    position = rng.randrange(4, len(words) - 1)
    pick = rng.randrange(5)
    if pick == 4:
        codes = [rng.choice([0, 4, 5, 6]) for _ in range(8)]
        if rng.random() < 0.3:
            codes = [0] * 8
        else:
            codes[rng.randrange(8)] = rng.choice([1, 2, 3, 7])
        words.insert(position, m.match(rng.randrange(4), codes, rng.randrange(2)))
    elif pick == 0:
        words[position] ^= 1 << rng.randrange(36)
    elif pick == 1:
        words.insert(position, m.with_parity(rng.choice([0x0, 0x9, 0xB, 0xF]) << 28 | rng.randrange(1 << 28)))
    elif pick == 2:
        words.insert(position, m.vec(rng.randrange(4), [rng.choice([0, 1, 4, 7]) for _ in range(7)] + [7]))
    else:
        words[position:position] = [m.set_register(1, 1 << 20), m.vec(0, [4, 4, 0, 0, 0, 0, 0, 0]),
                                    m.edge(rng.randrange(8), 0, 1, 0)]
    return words


# OUTPUT

def junk_words(rng, count):
    words = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.4:
            words.append(0)
        elif pick < 0.7:
            words.append(rng.randrange(1 << 36))
        else:
            words.append(m.with_parity(rng.randrange(1 << 32)))
    return words


def write_case(folder, case, rng):
    memory = {}
    for offset, word in enumerate(case.words):
        memory[(case.start + offset) & 0x1FFFFF] = word
    image = dict(memory)
    if case.junk:
        for offset, word in enumerate(junk_words(rng, 600)):
            image.setdefault((case.start + len(case.words) + offset) & 0x1FFFFF, word)
    result = m.expand(image, case.start, case.match_delay, case.answers)
    if result.status == "limit":
        raise RuntimeError("case %s does not finish" % case.name)

    with open(os.path.join(folder, case.name + ".mem"), "w") as out:
        for address in sorted(image):
            out.write("@%x\n%09x\n" % (address % MEMORY_WORDS, image[address]))
    with open(os.path.join(folder, case.name + ".ev"), "w") as out:
        for time, pin, kind, value in result.events:
            out.write("%x %x %x %x %x\n" % (pin >> 3, time, pin & 7, kind, value))
    with open(os.path.join(folder, case.name + ".req"), "w") as out:
        for tick, group, codes, record, hit in result.requests:
            out.write("%x %x %x %x %x\n" % (tick, group, codes, record, hit))
    with open(os.path.join(folder, case.name + ".cfg"), "w") as out:
        fields = [case.start, STATUS[result.status], result.error_addr, len(result.events),
                  result.marks, result.rewinds, result.unmarks, result.redirects,
                  case.ring, case.full, case.horizon, case.abort_at, case.measure,
                  case.reset_after, case.reset_at, case.match_delay, len(result.requests),
                  case.abort_on_request, case.reset_on_request, case.stray_answer,
                  case.answer_delay]
        out.write(" ".join(str(field) for field in fields) + "\n")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=60)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    cases = directed(rng)
    for index in range(args.random):
        cases.append(Case("random_%03d" % index, random_program(rng, rng.randrange(20, 200)),
                          start=rng.randrange(0, MEMORY_WORDS - 4000),
                          ring=rng.choice([RING_FAST, RING_STALL, RING_STALL, RING_HEAVY]),
                          full=rng.choice([FULL_NONE, FULL_RANDOM, FULL_RANDOM, FULL_BLOCKS]),
                          match_delay=random_delay(rng), answers=random_answers(rng),
                          answer_delay=rng.choice([0, 3, 20, 200])))
    for index in range(args.random // 4):
        cases.append(Case("random_error_%03d" % index,
                          with_error(rng, random_program(rng, rng.randrange(20, 120))),
                          start=rng.randrange(0, MEMORY_WORDS - 4000),
                          ring=rng.choice([RING_FAST, RING_STALL, RING_HEAVY]),
                          full=rng.choice([FULL_NONE, FULL_RANDOM, FULL_BLOCKS]),
                          match_delay=random_delay(rng), answers=random_answers(rng)))

    summary = {}
    with open(os.path.join(args.out, "cases.txt"), "w") as listing:
        for case in cases:
            result = write_case(args.out, case, rng)
            listing.write(case.name + "\n")
            summary[result.status] = summary.get(result.status, 0) + 1
    print("cases: %d (%s)" % (len(cases), ", ".join("%s %d" % item for item in sorted(summary.items()))))


if __name__ == "__main__":
    main()
