# Cubic convolution coefficient ROM

from fractions import Fraction
from math import floor

PHASES = 32
TAPS = 4
SCALE = 256
KERNEL_A = Fraction(-1, 2)


def kernel(distance):
    t = abs(Fraction(distance))
    a = KERNEL_A
    if t <= 1:
        return (a + 2) * t**3 - (a + 3) * t**2 + 1
    if t < 2:
        return a * t**3 - 5 * a * t**2 + 8 * a * t - 4 * a
    return Fraction(0)


def phase_taps(phase):
    # Taps sit at rows i-1, i, i+1 and i+2 for a source point phase/32 past row i
    u = Fraction(phase, PHASES)
    distances = (1 + u, u, 1 - u, 2 - u)
    taps = [floor(SCALE * kernel(t) + Fraction(1, 2)) for t in distances]

    # Give the rounding residue to the tap nearest the source point, so every phase has unit gain
    residue = SCALE - sum(taps)
    taps[1 if phase < PHASES // 2 else 2] += residue
    return taps


def coefficient_rom():
    return [phase_taps(phase) for phase in range(PHASES)]


def main():
    print(f"{'phase':>5} {'h0':>5} {'h1':>5} {'h2':>5} {'h3':>5}")
    for phase, taps in enumerate(coefficient_rom()):
        print(f"{phase:>5} " + " ".join(f"{tap:>5}" for tap in taps))


if __name__ == "__main__":
    main()
