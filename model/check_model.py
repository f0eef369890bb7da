#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py: independent check of the reference model's arithmetic
# ---------------------------------------------------------------------------
"""Recompute the model's fixed cases and compare with the figures that the
SystemVerilog model printed (the same figures stand in its self-check)."""

import sys

P = (1 << 31) - 1

# Figures printed by scu_model_pkg for the same cases
SV_PRODUCT = 0x62cc5d800320fff288fc64293edefbe
SV_BEATS = [
    0xd97aeafb76f4fe5a72ff05d464a4a7f9f425b868170569ddac07fbc76711da,
    0xf541ecf5c1f75130db433803ffd12527c89067d3fe19ca1c12bd3811fb4745,
    0x2541d6ed2c5b658b49cc0c74e870f95f6805589c31cca6169231c8cfb730da,
    0xd3ac32741879bc68dfb822655cbf87b641db1154d79f71ac526367f132b148,
    0x52a65d1f147a41b8a692494bb676a2e2335cc3927d4ec82b55c9fb2d7569a5,
    0x00000000000000000000000000000006d1ad4cb43b9cfd8a797446e3ce6ecc,
]


def ext_mul(x, y):
    """QM31 product, limbs (l0, l1, l2, l3); i^2 = -1, u^2 = 2 + i."""
    def cmul(a, b):
        return ((a[0] * b[0] - a[1] * b[1]) % P, (a[0] * b[1] + a[1] * b[0]) % P)

    def cadd(a, b):
        return ((a[0] + b[0]) % P, (a[1] + b[1]) % P)

    x0, x1, y0, y1 = x[0:2], x[2:4], y[0:2], y[2:4]
    lower = cadd(cmul(x0, y0), cmul(cmul(x1, y1), (2, 1)))
    upper = cadd(cmul(x0, y1), cmul(x1, y0))
    return lower + upper


def ext_add(x, y):
    return tuple((a + b) % P for a, b in zip(x, y))


def ext_sub(x, y):
    return tuple((a - b) % P for a, b in zip(x, y))


ONE = (1, 0, 0, 0)
ZERO = (0, 0, 0, 0)


def pack(x):
    return sum(limb << (31 * k) for k, limb in enumerate(x))


def unpack(word):
    return tuple((word >> (31 * k)) & P for k in range(4))


class Source:
    """64-bit LCG shared with the SystemVerilog self-check."""

    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return (self.state >> 33) % P

    def next_ext(self):
        return tuple(self.next() for _ in range(4))


def sumcheck(n, tables, tau, challenge):
    """Round sums by definition: w_j(i) = prod over v > j of eq(tau_v, bit)."""
    values = [dict(t) for t in tables]
    rows = set().union(*values)
    values = [{row: t.get(row, ZERO) for row in rows} for t in values]
    beats = []
    for j in range(1, n + 1):
        s0, s2 = ZERO, ZERO
        bound = [{}, {}, {}]
        for i in sorted({row >> 1 for row in values[0]}):
            lo = [t.get(2 * i, ZERO) for t in values]
            hi = [t.get(2 * i + 1, ZERO) for t in values]
            at2 = [ext_sub(ext_add(h, h), l) for h, l in zip(hi, lo)]
            g0 = ext_sub(ext_mul(lo[0], lo[1]), lo[2])
            g2 = ext_sub(ext_mul(at2[0], at2[1]), at2[2])
            w = ONE
            for v in range(j + 1, n + 1):
                bit = (i >> (v - j - 1)) & 1
                w = ext_mul(w, tau[v] if bit else ext_sub(ONE, tau[v]))
            s0 = ext_add(s0, ext_mul(w, g0))
            s2 = ext_add(s2, ext_mul(w, g2))
            for k in range(3):
                bound[k][i] = ext_add(lo[k], ext_mul(challenge[j], ext_sub(hi[k], lo[k])))
        beats.append(pack(s0) | pack(s2) << 124)
        values = bound
    final = [t.get(0, ZERO) for t in values]
    beats.append(pack(final[0]) | pack(final[1]) << 124)
    beats.append(pack(final[2]))
    return beats


def check_segment():
    """The n = 4 segment of the self-check, drawn in the same order."""
    source = Source(1)
    tau = [None] + [source.next_ext() for _ in range(4)]
    challenge = [None] + [source.next_ext() for _ in range(4)]
    tables = [{}, {}, {}]
    for row in range(16):
        if source.next() % 4 == 0:
            continue
        for k, value in enumerate([source.next() for _ in range(3)]):
            if value % 3 != 0:
                tables[k][row] = (value, 0, 0, 0)
    return sumcheck(4, tables, tau, challenge)


def main():
    x = unpack(0x5555_5555 | 0x3 << 31 | 0x7FFF_FFFE << 62 | 0x1234_5678 << 93)
    y = unpack(0x2468_ACE0 | 0x7000_0000 << 31 | 0x1 << 62 | 0x0ABC_DEF0 << 93)
    product = pack(ext_mul(x, y))
    beats = check_segment()

    print(f"product 124'h{product:031x}")
    for k, beat in enumerate(beats):
        print(f"beat {k} 248'h{beat:062x}")

    failures = 0
    if product != SV_PRODUCT:
        print("mismatch: product")
        failures += 1
    if beats != SV_BEATS:
        print("mismatch: segment beats")
        failures += 1
    print("MODEL CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
