"""Coefficient table of the exp lane: fit, check and SystemVerilog listing."""

import math
import sys

import numpy as np

# k: (c0, c1, c2), c0 unsigned 1.12, c1 8 bits, c2 4 bits
TABLE = (
    (4096, 89, 8),
    (4277, 93, 8),
    (4467, 97, 9),
    (4664, 101, 9),
    (4871, 105, 9),
    (5087, 110, 10),
    (5312, 115, 10),
    (5547, 120, 11),
    (5793, 125, 11),
    (6049, 131, 12),
    (6317, 137, 12),
    (6597, 143, 13),
    (6889, 149, 13),
    (7194, 156, 14),
    (7512, 163, 14),
    (7845, 170, 15),
)

C0_BITS = 13
C1_BITS = 8
C2_BITS = 4


def fit():
    """Least-squares fit of 2^(k/16 + u/16) = a + b u + c u^2 on u = t/256, t = 0..255.

    Returns 16 rounded entries (a * 2^12, b * 2^11, c * 2^13). With u = t/256 these
    weights make y = c0 + ((c1 t) >> 7) + ((c2 t^2) >> 17) carry 12 fraction bits.
    """
    u = np.arange(256) / 256.0
    basis = np.stack([np.ones_like(u), u, u * u], axis=1)
    entries = []
    for k in range(16):
        target = 2.0 ** (k / 16.0 + u / 16.0)
        a, b, c = np.linalg.lstsq(basis, target, rcond=None)[0]
        entries.append(tuple(int(math.floor(value * scale + 0.5))
                             for value, scale in ((a, 4096), (b, 2048), (c, 8192))))
    return tuple(entries)


def check():
    """Raise if the fit differs from TABLE or an entry overflows its width."""
    derived = fit()
    for k, (got, want) in enumerate(zip(derived, TABLE)):
        if got != want:
            raise ValueError(f"entry {k}: fit gives {got}, table holds {want}")
    for c0, c1, c2 in TABLE:
        if c0 >= 1 << C0_BITS or c1 >= 1 << C1_BITS or c2 >= 1 << C2_BITS:
            raise ValueError(f"entry {(c0, c1, c2)} does not fit its width")


def sv_lines(name="coefficients"):
    """Case items {c0, c1, c2} for the RTL table, one per line."""
    return [f"4'd{k}: {name} = {{{C0_BITS}'d{c0}, {C1_BITS}'d{c1}, {C2_BITS}'d{c2}}};"
            for k, (c0, c1, c2) in enumerate(TABLE)]


if __name__ == "__main__":
    check()
    if "--sv" in sys.argv[1:]:
        print("\n".join(sv_lines()))
    else:
        for k, entry in enumerate(TABLE):
            print(k, *entry)
        print("table matches the fit")
