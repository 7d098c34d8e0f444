# Bit-exact model of the sra data path

from dataclasses import dataclass

from coefficients import coefficient_rom

ASCANS = 16
DEPTHS = 256
COLUMNS = 4
WINDOWS = 4
WINDOW_ROWS = 64
MAX_LAG = 8
LAGS = range(-MAX_LAG, MAX_LAG + 1)
BEATS = 2 * DEPTHS
PIXELS_PER_BEAT = 8
GAIN_ENTRIES = 16
GAIN_ONE = 256
SUM_MASK = (1 << 32) - 1
COUNT_MASK = (1 << 32) - 1
ID_VERSION = 3

ROM = coefficient_rom()
RESET_GAINS = [16 * band for band in range(GAIN_ENTRIES)]


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


# Header and registers

def id_register(lane_groups):
    # ID: 0x5352, the version and the number of lane groups
    return (0x5352 << 16) | (ID_VERSION << 8) | lane_groups


def decode_header(tuser):
    return to_signed(tuser & 0xFF, 8), (tuser >> 8) & 1


def encode_header(offset, sof, reserved=0):
    return ((reserved & 0x7F) << 9) | ((sof & 1) << 8) | (offset & 0xFF)


def store_gain(value):
    # A write above one is held at one
    return min(value, GAIN_ONE)


def store_floor(value):
    return value & 0xFF


def window_kept(quality, floor):
    return quality >= floor


def fit_register(shift, quality):
    return ((quality & 0xFF) << 16) | (shift & 0xFFFF)


def offset_register(offset, frame_start):
    return ((frame_start & 1) << 8) | (offset & 0xFF)


# Beat packing

def beat_pixel(beat, pixel):
    return PIXELS_PER_BEAT * (beat & 1) + pixel, beat >> 1


def pack_beats(pixels, width):
    beats = []
    for beat in range(BEATS):
        word = 0
        for pixel in range(PIXELS_PER_BEAT):
            ascan, depth = beat_pixel(beat, pixel)
            word |= pixels[ascan][depth] << (width * pixel)
        beats.append(word)
    return beats


def unpack_beats(beats, width):
    mask = (1 << width) - 1
    pixels = [[0] * DEPTHS for _ in range(ASCANS)]
    for beat, word in enumerate(beats):
        for pixel in range(PIXELS_PER_BEAT):
            ascan, depth = beat_pixel(beat, pixel)
            pixels[ascan][depth] = (word >> (width * pixel)) & mask
    return pixels


# Binning

def bin_columns(strip):
    return [[(strip[4 * c][d] + strip[4 * c + 1][d] + strip[4 * c + 2][d] + strip[4 * c + 3][d]) >> 10
             for d in range(DEPTHS)]
            for c in range(COLUMNS)]


# Correlation

@dataclass
class WindowScores:
    live_sum: int
    products: dict
    ref_sums: dict
    scores: dict


def correlate(x, y, offset):
    windows = []
    for w in range(WINDOWS):
        depths = range(WINDOW_ROWS * w, WINDOW_ROWS * (w + 1))
        live_sum = sum(x[c][d] for c in range(COLUMNS) for d in depths)
        mean = live_sum >> 8
        products, ref_sums, scores = {}, {}, {}
        for lag in LAGS:
            rows = [clamp(d + offset + lag, 0, DEPTHS - 1) for d in depths]
            products[lag] = sum(x[c][d] * y[c][r] for c in range(COLUMNS) for d, r in zip(depths, rows))
            ref_sums[lag] = sum(y[c][r] for c in range(COLUMNS) for r in rows)
            scores[lag] = products[lag] - mean * ref_sums[lag]
        windows.append(WindowScores(live_sum, products, ref_sums, scores))
    return windows


# Peak estimate

@dataclass
class Peak:
    lag: int
    frac: int
    quality: int
    shift: int
    curvature: int
    spread: int
    floor_score: int


def best_lag(scores):
    # Order lags 0, -1, +1, -2, +2 ... so that the first maximum follows the tie rule
    order = sorted(LAGS, key=lambda lag: (abs(lag), lag))
    best = order[0]
    for lag in order[1:]:
        if scores[lag] > scores[best]:
            best = lag
    return best


def estimate_peak(scores):
    lag = best_lag(scores)
    floor_score = min(scores.values())
    if abs(lag) == MAX_LAG:
        return Peak(lag, 0, 0, 32 * lag, 0, 0, floor_score)

    minus, centre, plus = scores[lag - 1], scores[lag], scores[lag + 1]
    curvature = 2 * centre - minus - plus
    frac = 0
    if curvature != 0:
        frac = sign(plus - minus) * (((32 * abs(plus - minus)) // curvature + 1) >> 1)
    spread = 2 * (centre - floor_score)
    quality = 0 if spread == 0 else (255 * curvature) // spread
    return Peak(lag, frac, quality, 32 * lag + frac, curvature, spread, floor_score)


# Field fit

def fit_window(previous, shift, gain):
    target = shift << 5
    return previous + ((gain * (target - previous) + 128) >> 8)


# Interpolation

def column_shifts(previous, committed):
    return [[previous[w] + (((committed[w] - previous[w]) * (c + 1)) >> 2) for c in range(COLUMNS)]
            for w in range(WINDOWS)]


def interpolate_shift(previous, committed):
    anchors = column_shifts(previous, committed)
    shifts = [[0] * DEPTHS for _ in range(COLUMNS)]
    for c in range(COLUMNS):
        for d in range(DEPTHS):
            if d < 32:
                shifts[c][d] = anchors[0][c]
            elif d > 223:
                shifts[c][d] = anchors[3][c]
            else:
                w, k = (d - 32) >> 6, (d - 32) & 63
                low, high = anchors[w][c], anchors[w + 1][c]
                shifts[c][d] = low + (((high - low) * (2 * k + 1)) >> 7)
    return shifts


# Resampling

def source_position(offset, shift, depth):
    total = ((offset << 10) + shift + 16) >> 5
    position = (depth << 5) - total
    return position >> 5, position & 31


def resample(live, offset, shifts):
    out = [[0] * DEPTHS for _ in range(ASCANS)]
    for d in range(DEPTHS):
        for c in range(COLUMNS):
            row, phase = source_position(offset, shifts[c][d], d)
            rows = [clamp(row - 1 + k, 0, DEPTHS - 1) for k in range(4)]
            taps = ROM[phase]
            for a in range(4 * c, 4 * c + 4):
                acc = sum(taps[k] * live[a][rows[k]] for k in range(4))
                out[a][d] = clamp((acc + 128) >> 8, 0, 65535)
    return out


# Accumulation

def accumulate(psum_in, out, qualities, kept=None):
    # A window left out by the floor adds nothing to its rows
    weights = [q if kept is None or kept[w] else 0 for w, q in enumerate(qualities)]
    return [[(psum_in[a][d] + weights[d >> 6] * out[a][d]) & SUM_MASK for d in range(DEPTHS)]
            for a in range(ASCANS)]


# Whole strip

@dataclass
class StripResult:
    offset: int
    sof: int
    frame_start: int
    gains: list
    windows: list
    peaks: list
    fold: list
    gain_used: list
    previous_field: list
    field: list
    qualities: list
    shifts: list
    resampled: list
    psum_out: list
    floor: int = 0
    kept: list = None
    rejected: int = 0
    lost: int = 0

    def fit_registers(self):
        return [fit_register(self.field[w], self.qualities[w]) for w in range(WINDOWS)]

    def offset_register(self):
        return offset_register(self.offset, self.frame_start)


class SraModel:
    def __init__(self):
        self.reset()

    def reset(self):
        # The core reset makes the next strip start a frame and zeroes REJECTS and LOST
        self.field = [0] * WINDOWS
        self.after_reset = True
        self.rejects = 0
        self.lost = 0

    def clear(self):
        self.rejects = 0
        self.lost = 0

    def status(self, errors=0):
        # STATUS: the sticky tlast error flags in bits 2 to 0, LOST in bit 3
        return (errors & 0x7) | (self.lost << 3)

    def run_strip(self, live, ref, tuser, gains, restart, psum_in, floor=0):
        offset, sof = decode_header(tuser)
        floor = store_floor(floor)
        frame_start = int(bool(sof or restart or self.after_reset))
        table = [store_gain(value) for value in gains]

        x = bin_columns(live)
        y = bin_columns(ref)
        windows = correlate(x, y, offset)
        peaks = [estimate_peak(window.scores) for window in windows]

        fold = [0] * WINDOWS if frame_start else list(self.field)
        gain_used = [table[peak.quality >> 4] for peak in peaks]
        committed = [fit_window(fold[w], peaks[w].shift, gain_used[w]) for w in range(WINDOWS)]
        previous = list(committed) if frame_start else list(self.field)

        shifts = interpolate_shift(previous, committed)
        resampled = resample(live, offset, shifts)
        qualities = [peak.quality for peak in peaks]
        kept = [window_kept(quality, floor) for quality in qualities]
        psum_out = accumulate(psum_in, resampled, qualities, kept)

        # The fit keeps the raw quality, and REJECTS counts when the strip's last beat leaves
        # and LOST then tells whether this strip left out all four windows
        rejected = kept.count(False)
        self.rejects = (self.rejects + rejected) & COUNT_MASK
        lost = int(rejected == WINDOWS)
        self.lost = lost
        self.field = committed
        self.after_reset = False
        return StripResult(offset, sof, frame_start, table, windows, peaks, fold, gain_used, previous,
                           committed, qualities, shifts, resampled, psum_out, floor, kept, rejected, lost)
