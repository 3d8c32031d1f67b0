#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import random
import sys

import numpy as np

import atu_model as m

failures = 0
wrong_expectation = False


def check(name, got, expected, detail=""):
    global failures
    if got != expected:
        failures += 1
        if failures <= 20:
            print(f"FAIL {name}: got {got:#x} expected {expected:#x} {detail}")


# special classes

def fp16_specials():
    values = [0x0000, 0x0001, 0x0002, 0x0003, 0x01FF, 0x0200, 0x03FE, 0x03FF,
              0x0400, 0x0401, 0x07FF, 0x0800, 0x3800, 0x3BFF, 0x3C00, 0x3C01,
              0x3E00, 0x4000, 0x5BFF, 0x6800, 0x7800, 0x7BFE, 0x7BFF, 0x7C00,
              0x7C01, 0x7D00, 0x7E00, 0x7FFF, 0x1400, 0x1001, 0x6BFF, 0x0C00]
    return values + [v | 0x8000 for v in values]


def fp32_specials():
    values = [0x00000000, 0x00000001, 0x00000002, 0x003FFFFF, 0x00400000,
              0x007FFFFF, 0x00800000, 0x00800001, 0x00FFFFFF, 0x01000000,
              0x33800000, 0x3F000000, 0x3F7FFFFF, 0x3F800000, 0x3F800001,
              0x3FC00000, 0x4B000000, 0x4B7FFFFF, 0x7F000000, 0x7F7FFFFE,
              0x7F7FFFFF, 0x7F800000, 0x7F800001, 0x7FC00000, 0x7FFFFFFF,
              0x0C000000, 0x34000000]
    return values + [v | 0x80000000 for v in values]


# numpy references

# A sum of two FP16 values is exact in double precision, so rounding the double
# sum to float16 gives the correctly rounded result.

def ref_fp16_add(a, b):
    a16 = np.array(a, dtype=np.uint16).view(np.float16).astype(np.float64)
    b16 = np.array(b, dtype=np.uint16).view(np.float16).astype(np.float64)
    with np.errstate(all="ignore"):
        total = (a16 + b16).astype(np.float16)
    bits = total.view(np.uint16).astype(np.int64)
    nan = np.isnan(total)
    bits[nan] = 0x7E00
    return bits.tolist()


def ref_fp32_add(a, b):
    a32 = np.array(a, dtype=np.uint32).view(np.float32)
    b32 = np.array(b, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = a32 + b32
    bits = total.view(np.uint32).astype(np.int64)
    bits[np.isnan(total)] = 0x7FC00000
    return bits.tolist()


def ref_minmax(a, b, width, take_max):
    """minNum/maxNum from numpy comparisons of the decoded values."""
    dtype = np.float16 if width == 16 else np.float32
    utype = np.uint16 if width == 16 else np.uint32
    canonical = 0x7E00 if width == 16 else 0x7FC00000
    fa = np.array([a], dtype=utype).view(dtype)[0]
    fb = np.array([b], dtype=utype).view(dtype)[0]
    if np.isnan(fa) and np.isnan(fb):
        return canonical
    if np.isnan(fa):
        return b
    if np.isnan(fb):
        return a
    if fa == fb:
        # signed zeros: -0 is below +0
        sign_a = a >> (width - 1)
        sign_b = b >> (width - 1)
        if take_max:
            return a if sign_a <= sign_b else b
        return a if sign_a >= sign_b else b
    if take_max:
        return a if fa > fb else b
    return a if fa < fb else b


# checks

def check_fp16_add(rng, count):
    specials = fp16_specials()
    pairs = [(x, y) for x in specials for y in specials]
    pairs += [(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(count)]
    # near-cancellation and close exponents
    for _ in range(count // 4):
        x = rng.getrandbits(16)
        y = (x ^ 0x8000) + rng.randint(-8, 8)
        pairs.append((x, y & 0xFFFF))
    expected = ref_fp16_add([p[0] for p in pairs], [p[1] for p in pairs])
    if wrong_expectation:
        expected[len(specials) + 3] ^= 1
    for (x, y), want in zip(pairs, expected):
        check("fp16 add", m.fp_add(x, y, m.FP16), want, f"{x:#06x}+{y:#06x}")
    print(f"fp16 add: {len(pairs)} pairs ({len(specials)}^2 special)")


def check_fp32_add(rng, count):
    specials = fp32_specials()
    pairs = [(x, y) for x in specials for y in specials]
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(count)]
    for _ in range(count // 4):
        x = rng.getrandbits(32)
        shift = rng.randint(0, 30)
        y = ((x ^ 0x80000000) + (rng.randint(-4, 4) << shift)) & 0xFFFFFFFF
        pairs.append((x, y))
    for _ in range(count // 4):
        x = rng.getrandbits(32) & 0x807FFFFF
        y = rng.getrandbits(32) & 0x80FFFFFF
        pairs.append((x, y))
    expected = ref_fp32_add([p[0] for p in pairs], [p[1] for p in pairs])
    for (x, y), want in zip(pairs, expected):
        check("fp32 add", m.fp_add(x, y, m.FP32), want, f"{x:#010x}+{y:#010x}")
    print(f"fp32 add: {len(pairs)} pairs ({len(specials)}^2 special)")


def check_minmax(rng, count):
    cases = 0
    for width, layout, specials in ((16, m.FP16, fp16_specials()),
                                    (32, m.FP32, fp32_specials())):
        pairs = [(x, y) for x in specials for y in specials]
        pairs += [(rng.getrandbits(width), rng.getrandbits(width))
                  for _ in range(count)]
        for x, y in pairs:
            for take_max in (False, True):
                want = ref_minmax(x, y, width, take_max)
                got = m.fp_minmax(x, y, layout, take_max)
                check(f"fp{width} {'max' if take_max else 'min'}", got, want,
                      f"{x:#x},{y:#x}")
                cases += 1
    print(f"fp min/max: {cases} cases")


def check_integer(rng, count):
    for _ in range(count):
        old = rng.getrandbits(64)
        operand = rng.getrandbits(64)
        if rng.random() < 0.2:
            operand = old
        compare = old if rng.random() < 0.5 else rng.getrandbits(64)

        # R64UI
        check("r64 add", m.word_op(m.OP_ADD, m.FMT_R64UI, 0, old, operand, 0),
              (old + operand) % (1 << 64))
        check("r64 min", m.word_op(m.OP_MIN, m.FMT_R64UI, 0, old, operand, 0),
              min(old, operand))
        check("r64 max", m.word_op(m.OP_MAX, m.FMT_R64UI, 0, old, operand, 0),
              max(old, operand))
        check("r64 cmpxchg", m.word_op(m.OP_CMPXCHG, m.FMT_R64UI, 0, old, operand, compare),
              operand if old == compare else old)

        # R32UI and R32SI, two texels, random half mask
        half = rng.getrandbits(2)
        o = np.array([old], dtype=np.uint64).view(np.uint32)
        a = np.array([operand], dtype=np.uint64).view(np.uint32)
        keep = [bool(half & 1), bool(half & 2)]
        for fmt, dtype in ((m.FMT_R32UI, np.uint32), (m.FMT_R32SI, np.int32)):
            ov = o.view(dtype)
            av = a.view(dtype)
            with np.errstate(all="ignore"):
                results = {m.OP_ADD: (ov + av), m.OP_MIN: np.minimum(ov, av),
                           m.OP_MAX: np.maximum(ov, av), m.OP_AND: ov & av,
                           m.OP_OR: ov | av, m.OP_XOR: ov ^ av, m.OP_XCHG: av}
            for op, result in results.items():
                merged = np.where(keep, result.astype(dtype), ov).astype(dtype)
                want = int(merged.view(np.uint64)[0])
                check(f"{m.FMT_NAMES[fmt]} {m.OP_NAMES[op]}",
                      m.word_op(op, fmt, half, old, operand, 0), want)

        # RGBA8 UNORM and SNORM
        half = rng.getrandbits(2)
        keep = [bool(half & 1)] * 4 + [bool(half & 2)] * 4
        ob = np.array([old], dtype=np.uint64).view(np.uint8).astype(np.int64)
        ab = np.array([operand], dtype=np.uint64).view(np.uint8).astype(np.int64)
        unorm = {m.OP_ADD: np.clip(ob + ab, 0, 255), m.OP_MIN: np.minimum(ob, ab),
                 m.OP_MAX: np.maximum(ob, ab)}
        os_ = np.where(ob > 127, ob - 256, ob)
        as_ = np.where(ab > 127, ab - 256, ab)
        snorm = {m.OP_ADD: np.clip(os_ + as_, -127, 127), m.OP_MIN: np.minimum(os_, as_),
                 m.OP_MAX: np.maximum(os_, as_)}
        for fmt, table in ((m.FMT_UNORM8, unorm), (m.FMT_SNORM8, snorm)):
            for op, result in table.items():
                merged = np.where(keep, result & 0xFF, ob)
                want = int(merged.astype(np.uint8).view(np.uint64)[0])
                check(f"{m.FMT_NAMES[fmt]} {m.OP_NAMES[op]}",
                      m.word_op(op, fmt, half, old, operand, 0), want)

        # CMPXCHG per channel for every format
        for fmt in range(8):
            bits = m.CHANNEL_BITS[fmt]
            mixed = 0
            for channel in range(64 // bits):
                source = compare if rng.random() < 0.5 else old
                mixed |= source & (((1 << bits) - 1) << (channel * bits))
            want = 0
            for channel in range(64 // bits):
                lane_mask = ((1 << bits) - 1) << (channel * bits)
                take = (old & lane_mask) == (mixed & lane_mask)
                want |= (operand if take else old) & lane_mask
            h = rng.getrandbits(2)
            if m.texel_is_32(fmt):
                low = want if h & 1 else old
                high = want if h & 2 else old
                want = (low & 0xFFFFFFFF) | (high & 0xFFFFFFFF00000000)
            check(f"{m.FMT_NAMES[fmt]} CMPXCHG",
                  m.word_op(m.OP_CMPXCHG, fmt, h, old, operand, mixed), want)
    print(f"integer, normalized and compare-exchange: {count} words")


def check_float_words(rng, count):
    """Word-level FP formats: channels, half mask, canonical NaN."""
    for _ in range(count):
        old = rng.getrandbits(64)
        operand = rng.getrandbits(64)
        half = rng.getrandbits(2)
        lanes16_o = [(old >> (16 * i)) & 0xFFFF for i in range(4)]
        lanes16_a = [(operand >> (16 * i)) & 0xFFFF for i in range(4)]
        sums = ref_fp16_add(lanes16_o, lanes16_a)
        want_rgba = sum(s << (16 * i) for i, s in enumerate(sums))
        check("RGBA16F ADD", m.word_op(m.OP_ADD, m.FMT_RGBA16F, half, old, operand, 0), want_rgba)
        low = want_rgba if half & 1 else old
        high = want_rgba if half & 2 else old
        want_rg = (low & 0xFFFFFFFF) | (high & 0xFFFFFFFF00000000)
        check("RG16F ADD", m.word_op(m.OP_ADD, m.FMT_RG16F, half, old, operand, 0), want_rg)
        lanes32_o = [(old >> (32 * i)) & 0xFFFFFFFF for i in range(2)]
        lanes32_a = [(operand >> (32 * i)) & 0xFFFFFFFF for i in range(2)]
        sums32 = ref_fp32_add(lanes32_o, lanes32_a)
        want32 = 0
        for i in range(2):
            want32 |= (sums32[i] if (half >> i) & 1 else lanes32_o[i]) << (32 * i)
        check("R32F ADD", m.word_op(m.OP_ADD, m.FMT_R32F, half, old, operand, 0), want32)
    print(f"float words: {count} words")


def check_transactions(rng):
    model = m.AtuModel()
    shadow = {}
    for _ in range(3000):
        addr = rng.choice([0x10, 0x50, 0x1010, 0xFFFFFFFF])
        sector = rng.getrandbits(2)
        op = rng.getrandbits(3)
        fmt = rng.getrandbits(3)
        if rng.random() < 0.05:
            model.format_enable = rng.getrandbits(8)
        request = m.Request(addr, sector, op, fmt, rng.getrandbits(4), rng.getrandbits(8),
                            [rng.getrandbits(64) for _ in range(4)],
                            [rng.getrandbits(64) for _ in range(4)])
        response = model.execute(request)
        enabled = (model.format_enable >> fmt) & 1
        legal = fmt <= m.FMT_R32SI or op <= m.OP_MAX
        want_status = 2 if not enabled else (0 if legal else 1)
        check("status", response.status, want_status)
        for j in range(4):
            index = 4 * sector + j
            key = (addr, index)
            current = shadow.get(key, m.init_word(addr, index))
            if (request.word_mask >> j) & 1:
                check("old", response.old[j], current)
                if want_status == 0:
                    current = m.word_op(op, fmt, (request.half_mask >> 2 * j) & 3, current,
                                        request.operand[j], request.compare[j])
            else:
                check("old unmasked", response.old[j], 0)
            shadow[key] = current
    for (addr, index), value in shadow.items():
        check("image", model.lines[addr][index], value)
    print("transaction model: 3000 requests")


def check_init_word():
    # fixed values shared with the testbench
    check("init_word", m.init_word(0, 0), 0xE220A8397B1DCDAF)
    check("init_word", m.init_word(0x12345678, 5), m.init_word(0x12345678, 5))


def main():
    global wrong_expectation
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong", action="store_true",
                        help="corrupt one expectation; the test must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    args = parser.parse_args()
    wrong_expectation = args.wrong
    rng = random.Random(args.seed)

    check_init_word()
    check_fp16_add(rng, args.count)
    check_fp32_add(rng, args.count)
    check_minmax(rng, args.count // 10)
    check_integer(rng, args.count // 20)
    check_float_words(rng, args.count // 20)
    check_transactions(rng)

    if failures:
        print(f"MODEL SELFTEST FAIL ({failures} mismatches)")
        return 1
    print("MODEL SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
