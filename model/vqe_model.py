#!/usr/bin/env python3
# ============================================================================
# vqe_model.py
# Bit-exact reference model of Armavir-VQE
# ============================================================================

"""Bit-exact reference model of Armavir-VQE.

The library side is the Engine class and the numeric helpers
e4m3_to_fraction, group_value_bits, fp32_add_bits and fp32_bits_to_fraction.
The command line side writes the expected results of one test case::

    python3 model/vqe_model.py expect DIR [SUFFIX] [--first-row N]
"""

import argparse
import os
import sys
from fractions import Fraction

# ============================================================================
# Block constants
# ============================================================================

LANES          = 4
CODEWORDS      = 1024
CODEWORD_BITS  = 64
ACT_WORDS      = 256
ACT_WORD_BITS  = 128
ACT_ELEMENTS   = 4096
ROW_BEATS_MAX  = 512
GROUP_BEATS    = 4
EARLY_GROUPS   = 4
SCALE_NAN      = 0xFF

CANONICAL_NAN  = 0x7FC00000
FP32_INF       = 0x7F800000
FP32_SIGN      = 0x80000000

# ============================================================================
# E4M3 operands
# ============================================================================


def e4m3_is_nan(code):
    """True for the E4M3 NaN codes S.1111.111."""
    return code & 0x7F == 0x7F


def _e4m3_units(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 | mantissa) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


# Signed values in units of 2^-9, so a product has units of 2^-18
E4M3_UNITS = tuple(_e4m3_units(code) for code in range(256))
E4M3_NAN   = tuple(e4m3_is_nan(code) for code in range(256))


def e4m3_to_fraction(code):
    """Exact value of an E4M3 code as a Fraction, or None for NaN.

    Both zero codes give Fraction(0).
    """
    if not 0 <= code <= 0xFF:
        raise ValueError(f"E4M3 code out of range: {code!r}")
    if E4M3_NAN[code]:
        return None
    return Fraction(E4M3_UNITS[code], 1 << 9)

# ============================================================================
# FP32 rounding and addition
# ============================================================================


def round_to_fp32(negative, magnitude, shift):
    """FP32 bits of (-1)^negative x magnitude x 2^shift, magnitude > 0.

    Rounds to nearest even on an unbounded exponent, then gives infinity
    from 2^128 up and a zero of the same sign below 2^-126.
    """
    length = magnitude.bit_length()
    drop = length - 24
    if drop > 0:
        significand = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
    else:
        significand = magnitude << -drop
    exponent = length - 1 + shift

    if significand >> 24:
        significand >>= 1
        exponent += 1

    sign = FP32_SIGN if negative else 0
    if exponent >= 128:
        return sign | FP32_INF
    if exponent < -126:
        return sign
    return sign | (exponent + 127) << 23 | significand & 0x7FFFFF


def fp32_is_nan(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x7FFFFF != 0


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == FP32_INF


def _fp32_units(bits):
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0:
        magnitude = fraction
    else:
        magnitude = (fraction | 1 << 23) << (field - 1)
    return -magnitude if bits & FP32_SIGN else magnitude


def fp32_bits_to_fraction(bits):
    """Exact value of FP32 bits as a Fraction, or None for infinity and NaN.

    Subnormal encodings give their exact value, and both zeros give 0.
    """
    if not 0 <= bits <= 0xFFFFFFFF:
        raise ValueError(f"FP32 bits out of range: {bits!r}")
    if bits & 0x7F800000 == 0x7F800000:
        return None
    return Fraction(_fp32_units(bits), 1 << 149)


def fp32_add_bits(a, b):
    """Binary32 sum a + b as the block forms it, on 32-bit encodings.

    The exact sum is rounded by round_to_fp32. Exact cancellation gives +0,
    (-0) + (-0) gives -0, infinity minus infinity and every NaN operand give
    0x7FC00000. Subnormal operands never occur inside the block and are taken
    at their exact value.
    """
    for operand in (a, b):
        if not 0 <= operand <= 0xFFFFFFFF:
            raise ValueError(f"FP32 bits out of range: {operand!r}")

    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else CANONICAL_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    total = _fp32_units(a) + _fp32_units(b)
    if total == 0:
        return FP32_SIGN if a == b == FP32_SIGN else 0
    return round_to_fp32(total < 0, abs(total), -149)

# ============================================================================
# Group values
# ============================================================================


def group_value_bits(weights, acts, scale):
    """FP32 bits of one group: sum of weights[i] x acts[i] x 2^(scale-127).

    weights and acts are equal-length lists of E4M3 codes (32 for a full
    group) and scale is the E8M0 code. The sum is exact and rounded once.
    """
    if len(weights) != len(acts):
        raise ValueError("weights and acts differ in length")
    if not 0 <= scale <= 0xFF:
        raise ValueError(f"scale out of range: {scale!r}")

    if scale == SCALE_NAN:
        return CANONICAL_NAN
    total = 0
    for weight, act in zip(weights, acts):
        if E4M3_NAN[weight] or E4M3_NAN[act]:
            return CANONICAL_NAN
        total += E4M3_UNITS[weight] * E4M3_UNITS[act]

    if total == 0:
        return 0
    return round_to_fp32(total < 0, abs(total), scale - 127 - 18)

# ============================================================================
# Beat fields
# ============================================================================


def beat_index(tdata, lane):
    return (tdata >> (10 * lane)) & 0x3FF


def beat_scale(tdata):
    """(scale_valid, scale_lane, scale) of an index beat."""
    return (tdata >> 50) & 1, (tdata >> 48) & 0x3, (tdata >> 40) & 0xFF


def beat_act_sel(tdata):
    return (tdata >> 51) & 1


def make_index_beat(indices, scale=None, scale_lane=0, act_sel=0):
    """tdata of an index beat: four codeword indices and an optional scale."""
    tdata = act_sel << 51
    for lane, index in enumerate(indices):
        tdata |= (index & 0x3FF) << (10 * lane)
    if scale is not None:
        tdata |= 1 << 50 | (scale_lane & 0x3) << 48 | (scale & 0xFF) << 40
    return tdata


def make_result_beat(value, lane, row):
    return (row & 0xFFFF) << 48 | (lane & 0x3) << 32 | value & 0xFFFFFFFF


def split_result_beat(tdata):
    """(value, lane, row) of a result beat."""
    return tdata & 0xFFFFFFFF, (tdata >> 32) & 0x3, (tdata >> 48) & 0xFFFF

# ============================================================================
# Engine
# ============================================================================


class Engine:
    """Armavir-VQE seen at its stream ports.

    Memories start at zero (the block leaves them undefined). Counters
    follow the register names in lower case, and row_number is the row field
    of the next result. row_log holds (row, mask, reasons) for every row with
    a result, where reasons is a tuple of the malformed cases it hit:
    "short", "long", "early", "outside", "late" and "surplus".
    """

    def __init__(self):
        self.codebook = [0] * CODEWORDS
        self.act = [[0] * ACT_ELEMENTS, [0] * ACT_ELEMENTS]
        self.reset()

    def reset(self):
        """Core reset: row number and counters cleared, memories kept."""
        self.row_number = 0
        self.beat_count = 0
        self.row_count = 0
        self.error_count = 0
        self.load_count = 0
        self.row_log = []

    # Memory loads

    def load_codebook(self, words):
        """Replace the codebook with 1,024 codewords of 64 bits."""
        _check_words(words, CODEWORDS, CODEWORD_BITS, "codebook")
        self.codebook = list(words)

    def load_act(self, buffer, words):
        """Replace activation buffer 0 or 1 with 256 words of 128 bits."""
        if buffer not in (0, 1):
            raise ValueError(f"activation buffer must be 0 or 1: {buffer!r}")
        _check_words(words, ACT_WORDS, ACT_WORD_BITS, f"act{buffer}")
        self.act[buffer] = _act_elements(words)

    def load_transfer(self, target, beats):
        """Apply one load stream transfer and return its error increment.

        target is LOAD_SELECT (0 codebook, 1 act0, 2 or 3 act1) and beats the
        128-bit tdata values up to and including the one with ld_tlast.
        """
        if target not in (0, 1, 2, 3):
            raise ValueError(f"LOAD_SELECT must be 0 to 3: {target!r}")
        if not beats:
            raise ValueError("a transfer holds at least one beat")
        _check_words(beats, None, ACT_WORD_BITS, "load beat")

        if target == 0:
            capacity = CODEWORDS // 2
            for k, tdata in enumerate(beats[:capacity]):
                self.codebook[2 * k] = tdata & 0xFFFFFFFFFFFFFFFF
                self.codebook[2 * k + 1] = tdata >> 64
        else:
            capacity = ACT_WORDS
            elements = self.act[0 if target == 1 else 1]
            for k, tdata in enumerate(beats[:capacity]):
                for e in range(16):
                    elements[16 * k + e] = (tdata >> (8 * e)) & 0xFF

        errors = 1 if len(beats) > capacity else 0
        self.load_count = (self.load_count + 1) & 0xFFFFFFFF
        self.error_count = (self.error_count + errors) & 0xFFFFFFFF
        return errors

    # Index stream

    def run_rows(self, beats, masks):
        """Run an index stream and return (results, errors).

        beats is a list of (tdata, tlast) and masks holds the LANE_ENABLE
        value of every row, mask-zero rows included. results is the list of
        result beats as (tdata, tlast) and errors the ERROR_COUNT increment.
        The stream must end with a tlast beat.
        """
        rows = []
        current = []
        for tdata, tlast in beats:
            if not 0 <= tdata < 1 << 64:
                raise ValueError(f"index tdata out of range: {tdata!r}")
            current.append(tdata)
            if tlast:
                rows.append(current)
                current = []
        if current:
            raise ValueError("index stream ends inside a row (no tlast)")
        if len(masks) != len(rows):
            raise ValueError(f"{len(rows)} rows but {len(masks)} masks")
        for mask in masks:
            if not 0 <= mask <= 0xF:
                raise ValueError(f"lane mask out of range: {mask!r}")

        results = []
        errors = 0
        self.beat_count = (self.beat_count + len(beats)) & 0xFFFFFFFF
        for row, mask in zip(rows, masks):
            if mask == 0:
                continue

            values, reasons = self._row_values(row, mask)
            lanes = [lane for lane in range(LANES) if mask >> lane & 1]
            for lane in lanes:
                tdata = make_result_beat(values[lane], lane, self.row_number)
                results.append((tdata, int(lane == lanes[-1])))

            self.row_log.append((self.row_number, mask, reasons))
            self.row_number = (self.row_number + 1) & 0xFFFF
            self.row_count = (self.row_count + 1) & 0xFFFFFFFF
            if reasons:
                errors += 1
        self.error_count = (self.error_count + errors) & 0xFFFFFFFF
        return results, errors

    def _row_values(self, row, mask):
        reasons = []
        if len(row) > ROW_BEATS_MAX:
            row = row[:ROW_BEATS_MAX]
            reasons.append("long")
        if len(row) % GROUP_BEATS:
            reasons.append("short")
        groups = -(-len(row) // GROUP_BEATS)

        # Scale matching
        # next_group is the group that a lane's next scale belongs to. A
        # missing scale moves it on past the group, so a late scale lands
        # in the following group.
        lanes = [lane for lane in range(LANES) if mask >> lane & 1]
        next_group = [0] * LANES
        scales = [[SCALE_NAN] * groups for _ in range(LANES)]
        surplus = False
        for j, tdata in enumerate(row):
            group = j // GROUP_BEATS
            valid, lane, scale = beat_scale(tdata)
            if valid:
                if not mask >> lane & 1:
                    _note(reasons, "outside")
                elif next_group[lane] > group + EARLY_GROUPS:
                    _note(reasons, "early")
                elif next_group[lane] >= groups:
                    surplus = True
                    next_group[lane] += 1
                else:
                    scales[lane][next_group[lane]] = scale
                    next_group[lane] += 1

            if j % GROUP_BEATS == GROUP_BEATS - 1 or j == len(row) - 1:
                for lane in lanes:
                    if next_group[lane] <= group:
                        _note(reasons, "late")
                        next_group[lane] = group + 1
        if surplus:
            reasons.append("surplus")

        values = [CANONICAL_NAN] * LANES
        if reasons:
            return values, tuple(reasons)

        # Lane sums
        elements = self.act[beat_act_sel(row[0])]
        for lane in lanes:
            total = 0
            for group in range(groups):
                weights = []
                for j in range(GROUP_BEATS * group, GROUP_BEATS * group + GROUP_BEATS):
                    word = self.codebook[beat_index(row[j], lane)]
                    weights.extend((word >> (8 * i)) & 0xFF for i in range(8))
                acts = elements[32 * group:32 * group + 32]
                value = group_value_bits(weights, acts, scales[lane][group])
                total = fp32_add_bits(total, value)
            values[lane] = total
        return values, ()


def _note(reasons, reason):
    if reason not in reasons:
        reasons.append(reason)


def _check_words(words, count, bits, name):
    if count is not None and len(words) != count:
        raise ValueError(f"{name} needs {count} words, got {len(words)}")
    for word in words:
        if not 0 <= word < 1 << bits:
            raise ValueError(f"{name} word wider than {bits} bits: {word!r}")


def _act_elements(words):
    return [(word >> (8 * e)) & 0xFF for word in words for e in range(16)]

# ============================================================================
# Case files
# ============================================================================


class CaseFileError(Exception):
    pass


def read_hex(path, digits, count=None):
    """Values of a $readmemh file with exactly one value of digits a line.

    Whole-line // comments are skipped, as $readmemh skips them.
    """
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CaseFileError(f"{path}: cannot read ({error.strerror})") from None

    while lines and not lines[-1].strip():
        lines.pop()
    values = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        if len(text) != digits:
            raise CaseFileError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseFileError(f"{path}:{number}: not hexadecimal: {text!r}") from None
    if count is not None and len(values) != count:
        raise CaseFileError(f"{path}: expected {count} lines, got {len(values)}")
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def case_path(directory, name, suffix, fallback):
    if suffix:
        suffixed = os.path.join(directory, f"{name}_{suffix}.hex")
        if not fallback or os.path.exists(suffixed):
            return suffixed
    return os.path.join(directory, f"{name}.hex")


def expect_case(directory, suffix=None, first_row=0):
    """Write expect.hex and count.hex of a case and return a summary line."""
    engine = Engine()
    engine.row_number = first_row & 0xFFFF

    engine.load_codebook(read_hex(case_path(directory, "codebook", suffix, True), 16, CODEWORDS))
    for buffer in (0, 1):
        path = case_path(directory, f"act{buffer}", suffix, True)
        engine.load_act(buffer, read_hex(path, 32, ACT_WORDS))

    stream_path = case_path(directory, "stream", suffix, False)
    beats = []
    for number, value in enumerate(read_hex(stream_path, 17), 1):
        tlast = value >> 64
        if tlast > 1:
            raise CaseFileError(f"{stream_path}:{number}: tlast digit must be 0 or 1")
        beats.append((value & 0xFFFFFFFFFFFFFFFF, tlast))
    masks = read_hex(case_path(directory, "rows", suffix, False), 1)

    try:
        results, errors = engine.run_rows(beats, masks)
    except ValueError as error:
        raise CaseFileError(f"{stream_path}: {error}") from None

    expect_path = case_path(directory, "expect", suffix, False)
    count_path = case_path(directory, "count", suffix, False)
    write_hex(expect_path, [tlast << 64 | tdata for tdata, tlast in results], 17)
    write_hex(count_path, [len(beats), len(results), errors], 8)

    rows = sum(1 for mask in masks if mask)
    return (f"{expect_path}: {len(beats)} beats, {len(masks)} rows "
            f"({len(masks) - rows} discarded), {len(results)} results, {errors} errors")

# ============================================================================
# Command line
# ============================================================================


def main(argv=None):
    parser = argparse.ArgumentParser(prog="vqe_model.py", description="Armavir-VQE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    expect = commands.add_parser("expect", help="write expect.hex and count.hex of a case")
    expect.add_argument("directory")
    expect.add_argument("suffix", nargs="?")
    expect.add_argument("--first-row", type=lambda text: int(text, 0), default=0,
                        help="row number of the first result (default 0)")
    options = parser.parse_args(argv)

    try:
        print(expect_case(options.directory, options.suffix, options.first_row))
    except CaseFileError as error:
        print(f"vqe_model.py: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
