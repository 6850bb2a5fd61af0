# =============================================================================
# float_reference.py   Floating-point noncoherent decision
# =============================================================================

import math

POINTS = 64


def float_transform(values):
    out = []
    for row in range(len(values)):
        total = 0.0
        for column, value in enumerate(values):
            sign = -1.0 if bin(row & column).count("1") & 1 else 1.0
            total += sign * float(value)
        out.append(total)
    return out


def float_energies(symbol):
    total = [0.0] * POINTS
    for stream in symbol:
        spectrum_i = float_transform([chip_i for chip_i, _ in stream])
        spectrum_q = float_transform([chip_q for _, chip_q in stream])
        for index in range(POINTS):
            total[index] += spectrum_i[index] ** 2 + spectrum_q[index] ** 2
    return total


def float_decision(symbol):
    energies = float_energies(symbol)
    return energies.index(max(energies))


def decision_margin(symbol):
    """Ratio of the largest bin energy to the second largest."""
    energies = sorted(float_energies(symbol), reverse=True)
    if energies[1] == 0.0:
        return math.inf
    return energies[0] / energies[1]
