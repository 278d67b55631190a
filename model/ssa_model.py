#!/usr/bin/env python3
# Wragby-SSA reference model

import argparse
import os
import random
import struct
import sys
from fractions import Fraction

COLUMNS = 4
TILE_COUNT = 8
PIXELS = 8
SUM_MIN = -(1 << 47)
SUM_MAX = (1 << 47) - 1
FP32_NAN = 0x7FC00000
UNIT = Fraction(1, 1 << 18)

GENERATE_COMMAND = "python3 model/ssa_model.py --generate"


# FP8 E4M3

def fp8_is_nan(code):
    return code & 0x7F == 0x7F


def fp8_fields(code):
    sign = code >> 7
    exponent_field = (code >> 3) & 0xF
    mantissa = code & 0x7
    significand = mantissa if exponent_field == 0 else 8 + mantissa
    return sign, significand, max(exponent_field, 1)


def fp8_value(code):
    if fp8_is_nan(code):
        return None
    sign, significand, exponent = fp8_fields(code)
    value = Fraction(significand) * Fraction(2) ** (exponent - 10)
    return -value if sign else value


def fp8_encode(value):
    value = Fraction(value)
    for code in range(256):
        if not fp8_is_nan(code) and fp8_value(code) == value and (value != 0 or code == 0):
            return code
    raise ValueError(f"{value} is not an E4M3 value")


def product(a, b):
    """Exact product of two codes as (units of 2^-18, NaN flag)."""
    if fp8_is_nan(a) or fp8_is_nan(b):
        return 0, True
    sign_a, significand_a, exponent_a = fp8_fields(a)
    sign_b, significand_b, exponent_b = fp8_fields(b)
    units = (significand_a * significand_b) << (exponent_a + exponent_b - 2)
    return (-units if sign_a ^ sign_b else units), False


# accumulation and conversion

def saturate(units):
    return min(max(units, SUM_MIN), SUM_MAX)


def fp32_bits(units, nan):
    if nan:
        return FP32_NAN
    if units == 0:
        return 0
    sign = 1 if units < 0 else 0
    magnitude = -units if sign else units

    # round the magnitude to 24 significant bits, ties to even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand >> 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift

    # value is significand x 2^(shift - 18), significand in [2^23, 2^24)
    biased = shift - 18 + 23 + 127
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def fp32_value(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


# weight blocks

def pack_block(values, offsets):
    block = 0
    for index in range(4):
        block |= (values[index] & 0xFF) << (8 * index)
        block |= (offsets[index] & 0x7) << (32 + 3 * index)
    return block


def unpack_block(block):
    values = [(block >> (8 * index)) & 0xFF for index in range(4)]
    offsets = [(block >> (32 + 3 * index)) & 0x7 for index in range(4)]
    return values, offsets


def pe_sum(block, window):
    """Sum of a PE over one 8-byte activation block."""
    values, offsets = unpack_block(block)
    total = 0
    nan = False
    for value, offset in zip(values, offsets):
        units, product_nan = product(value, window[offset])
        total += units
        nan |= product_nan
    return total, nan


# layers and streams

class Layer:
    def __init__(self, pairs, dense=False, clear=True, drain=True, tiles=1, columns=COLUMNS):
        self.pairs = pairs
        self.dense = dense
        self.clear = clear
        self.drain = drain
        self.tiles = tiles
        self.columns = columns
        self.blocks = [[[[0] * TILE_COUNT for _ in range(2 * columns)]
                        for _ in range(pairs)] for _ in range(self.passes)]
        self.activations = [[[0] * self.reduction for _ in range(PIXELS)] for _ in range(tiles)]

    @property
    def reduction(self):
        return 16 * self.pairs

    @property
    def passes(self):
        return 2 if self.dense else 1

    def layer_word(self):
        return self.pairs | (self.dense << 8) | (self.clear << 9) | (self.drain << 10)

    def weight_beats(self):
        beats = []
        for phase in range(self.passes):
            for pair in range(self.pairs):
                for slot in range(8):
                    for bank in range(4):
                        if slot < 2 * self.columns:
                            low = self.blocks[phase][pair][slot][bank]
                            high = self.blocks[phase][pair][slot][bank + 4]
                        else:
                            low = high = 0
                        beats.append(low | (high << 44))
        return beats

    def activation_words(self, tile):
        words = []
        for pair in range(self.pairs):
            for pixel in range(PIXELS):
                word = 0
                for index in range(16):
                    word |= self.activations[tile][pixel][16 * pair + index] << (8 * index)
                words.append(word)
        return words

    def activation_beats(self, tile):
        words = self.activation_words(tile)
        return [words[2 * beat] | (words[2 * beat + 1] << 128) for beat in range(len(words) // 2)]


class Engine:
    def __init__(self, columns=COLUMNS):
        self.columns = columns
        self.channels = TILE_COUNT * columns
        self.sums = [[None] * self.channels for _ in range(PIXELS)]
        self.nans = [[False] * self.channels for _ in range(PIXELS)]

    def run_pass(self, layer, tile, phase, clear):
        columns = self.columns
        activations = layer.activations[tile]
        for pair in range(layer.pairs):
            for pixel in range(PIXELS):
                row0_window = activations[pixel][16 * pair:16 * pair + 8]
                row1_window = activations[pixel][16 * pair + 8:16 * pair + 16]
                for tile_index in range(TILE_COUNT):
                    for column in range(columns):
                        row0 = pe_sum(layer.blocks[phase][pair][column][tile_index], row0_window)
                        row1 = pe_sum(layer.blocks[phase][pair][columns + column][tile_index], row1_window)
                        column_sum = row0[0] + row1[0]
                        column_nan = row0[1] or row1[1]
                        channel = tile_index * columns + column
                        if clear and pair == 0:
                            self.sums[pixel][channel] = column_sum
                            self.nans[pixel][channel] = column_nan
                        else:
                            if self.sums[pixel][channel] is None:
                                raise ValueError("accumulation onto an undefined sum; the layer needs clear")
                            self.sums[pixel][channel] = saturate(self.sums[pixel][channel] + column_sum)
                            self.nans[pixel][channel] |= column_nan

    def result_beats(self):
        beats = []
        for pixel in range(PIXELS):
            for quad in range(2 * self.columns):
                beat = 0
                for lane in range(4):
                    channel = 4 * quad + lane
                    beat |= fp32_bits(self.sums[pixel][channel], self.nans[pixel][channel]) << (32 * lane)
                beats.append(beat)
        return beats

    def run_layer(self, layer):
        beats = []
        for tile in range(layer.tiles):
            if layer.dense:
                self.run_pass(layer, tile, 0, layer.clear)
                self.run_pass(layer, tile, 1, False)
            else:
                self.run_pass(layer, tile, 0, layer.clear)
            if layer.drain:
                beats.extend(self.result_beats())
        return beats


# self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def check(self, name, got, expected):
        self.count += 1
        if got != expected:
            self.failures += 1
            print(f"  FAIL {name}: got {got!r}, expected {expected!r}")

    def section(self, name):
        print(f"self-test: {name}")


def self_test():
    test = SelfTest()

    test.section("E4M3 decode")
    test.check("0x7E is 448", fp8_value(0x7E), Fraction(448))
    test.check("0xFE is -448", fp8_value(0xFE), Fraction(-448))
    test.check("0x01 is 2^-9", fp8_value(0x01), Fraction(1, 512))
    test.check("0x07 is 7 x 2^-9", fp8_value(0x07), Fraction(7, 512))
    test.check("0x08 is 2^-6", fp8_value(0x08), Fraction(1, 64))
    test.check("0x38 is 1", fp8_value(0x38), Fraction(1))
    test.check("0x80 is zero", fp8_value(0x80), Fraction(0))
    test.check("0x7F is NaN", fp8_value(0x7F), None)
    test.check("0xFF is NaN", fp8_value(0xFF), None)
    test.check("0x77 is 240", fp8_value(0x77), Fraction(240))
    finite = [code for code in range(256) if not fp8_is_nan(code)]
    test.check("254 finite codes", len(finite), 254)
    test.check("largest magnitude", max(abs(fp8_value(code)) for code in finite), Fraction(448))

    test.section("products")
    test.check("448 x 448", product(0x7E, 0x7E), (200704 << 18, False))
    test.check("-448 x 448", product(0xFE, 0x7E), (-(200704 << 18), False))
    test.check("subnormal x subnormal", product(0x01, 0x01), (1, False))
    test.check("-0 x 448", product(0x80, 0x7E), (0, False))
    test.check("NaN x 1", product(0x7F, 0x38)[1], True)
    test.check("1 x NaN", product(0x38, 0xFF)[1], True)
    test.check("0 x NaN", product(0x00, 0x7F)[1], True)
    largest = 0
    inexact = 0
    for a in finite:
        for b in finite:
            units, _ = product(a, b)
            if Fraction(units) * UNIT != fp8_value(a) * fp8_value(b):
                inexact += 1
            largest = max(largest, abs(units))
    test.check("64,516 products exact", inexact, 0)
    test.check("largest product below 225 x 2^28", largest < 225 << 28, True)
    test.check("largest product fits 36 bits", largest.bit_length() <= 36, True)

    test.section("saturation")
    test.check("upper bound", saturate(SUM_MAX + 5), (1 << 47) - 1)
    test.check("lower bound", saturate(SUM_MIN - 5), -(1 << 47))
    test.check("inside", saturate(12345), 12345)
    big = 256 * (200704 << 18)
    total = 0
    for _ in range(11):
        total = saturate(total + big)
    test.check("eleven maximal passes saturate", total, SUM_MAX)
    total = 0
    for _ in range(11):
        total = saturate(total - big)
    test.check("eleven minimal passes saturate", total, SUM_MIN)

    test.section("FP32 conversion")
    test.check("zero", fp32_bits(0, False), 0)
    test.check("NaN", fp32_bits(5, True), FP32_NAN)
    test.check("one unit", fp32_bits(1, False), 0x36800000)
    test.check("minus one unit", fp32_bits(-1, False), 0xB6800000)
    test.check("1.0", fp32_bits(1 << 18, False), 0x3F800000)
    test.check("upper bound rounds to 2^29", fp32_bits(SUM_MAX, False), 0x4E000000)
    test.check("lower bound is -2^29", fp32_bits(SUM_MIN, False), 0xCE000000)
    test.check("tie to even, down", fp32_bits((1 << 24) + 1, False), fp32_bits(1 << 24, False))
    test.check("tie to even, up", fp32_bits((1 << 24) + 3, False), fp32_bits((1 << 24) + 4, False))
    test.check("above tie", fp32_bits((1 << 25) + 3, False), fp32_bits((1 << 25) + 4, False))
    test.check("below tie", fp32_bits((1 << 25) + 1, False), fp32_bits(1 << 25, False))
    test.check("carry into exponent", fp32_bits((1 << 25) - 1, False), fp32_bits(1 << 25, False))
    generator = random.Random(7)
    mismatches = 0
    for _ in range(20000):
        units = generator.randint(SUM_MIN, SUM_MAX) >> generator.randint(0, 47)
        reference = struct.unpack(">I", struct.pack(">f", float(units) / (1 << 18)))[0]
        if units == 0:
            reference = 0
        if fp32_bits(units, False) != reference:
            mismatches += 1
    test.check("20,000 random sums against the host's conversion", mismatches, 0)

    test.section("blocks and streams")
    block = pack_block([0x7E, 0x01, 0x80, 0xFE], [7, 0, 3, 5])
    test.check("block round trip", unpack_block(block), ([0x7E, 0x01, 0x80, 0xFE], [7, 0, 3, 5]))
    test.check("block width", block.bit_length() <= 44, True)
    window = [0x38, 0x01, 0, 0x7E, 0, 0x38, 0, 0x7E]
    expected = (200704 << 18) + (1 << 9) - (448 << 18)
    test.check("PE sum", pe_sum(block, window), (expected, False))
    test.check("PE sum with NaN", pe_sum(block, [0x7F] + window[1:])[1], True)

    layer = Layer(pairs=1, tiles=1)
    layer.blocks[0][0][5][6] = 0xABC
    beats = layer.weight_beats()
    test.check("sparse weight beats", len(beats), 4 * layer.reduction // 2)
    test.check("tile 6 slot 5 lands in bank 2 high half", beats[4 * 5 + 2] >> 44, 0xABC)
    dense = Layer(pairs=2, dense=True)
    test.check("dense weight beats", len(dense.weight_beats()), 4 * dense.reduction)
    layer.activations[0][3][9] = 0x5A
    activation_beats = layer.activation_beats(0)
    test.check("activation beats", len(activation_beats), layer.reduction // 4)
    test.check("pixel 3 byte 9 in beat 1 high word", (activation_beats[1] >> (128 + 72)) & 0xFF, 0x5A)

    test.section("layers, passes and chaining")
    engine = Engine()
    layer = Layer(pairs=1, tiles=1)
    for slot in range(8):
        for tile in range(TILE_COUNT):
            layer.blocks[0][0][slot][tile] = pack_block([0x38, 0, 0, 0], [slot % 8, 0, 0, 0])
    for pixel in range(PIXELS):
        layer.activations[0][pixel] = [fp8_encode(pixel + 1)] * 16
    beats = engine.run_layer(layer)
    test.check("one tile gives 64 beats", len(beats), 16 * COLUMNS)
    test.check("pixel 2 sum is 2 x 3", fp32_value(beats[2 * 8] & 0xFFFFFFFF), 6.0)
    chained = Engine()
    first = Layer(pairs=1, clear=True, drain=False)
    last = Layer(pairs=1, clear=False, drain=True)
    for chain_layer in (first, last):
        for slot in range(8):
            for tile in range(TILE_COUNT):
                chain_layer.blocks[0][0][slot][tile] = pack_block([0x38, 0, 0, 0], [0, 0, 0, 0])
        for pixel in range(PIXELS):
            chain_layer.activations[0][pixel] = [0x38] * 16
    test.check("layer without drain gives no beats", chained.run_layer(first), [])
    test.check("chained sum", fp32_value(chained.run_layer(last)[0] & 0xFFFFFFFF), 4.0)

    test.section("saturation chain of the bench")
    engine = Engine()
    plan = saturation_plan()
    for index, entry in enumerate(plan):
        engine.run_layer(saturation_layer(entry))
        if index == 10:
            test.check("pixel 0 of tile 0 at the upper bound", engine.sums[0][0], SUM_MAX)
            test.check("pixel 0 of tile 7 at the lower bound", engine.sums[0][31], SUM_MIN)
            test.check("pixel 1 of tile 0 at the lower bound", engine.sums[1][0], SUM_MIN)
            test.check("pixel 2 of tile 0 inside", SUM_MIN < engine.sums[2][0] < SUM_MAX, True)
    test.check("upper bound comes back exactly", engine.sums[0][0], (1 << 20) - 1)
    test.check("lower bound comes back exactly", engine.sums[0][31], 1 << 20)
    test.check("negative zero pixel", engine.sums[7][0], 0)

    print(f"self-test: {test.count - test.failures} passed, {test.failures} failed")
    return test.failures == 0


# case generation

def header(handle):
    handle.write(f"// generated by {GENERATE_COMMAND}, do not edit\n")


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        header(handle)
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
    print(f"generate: {path}, {len(words)} lines")


def product_hashes():
    """One 64-bit hash per first operand over all 256 second operands."""
    hashes = []
    for a in range(256):
        value = 0
        for b in range(256):
            units, nan = product(a, b)
            word = (1 << 40) if nan else units & ((1 << 40) - 1)
            value = (value * 0x100000001B3 + word) & ((1 << 64) - 1)
        hashes.append(value)
    return hashes


def convert_vectors(generator):
    sums = [0, 1, -1, 2, 3, SUM_MAX, SUM_MIN, SUM_MAX - 1, SUM_MIN + 1, 1 << 18, -(1 << 18)]
    for width in range(24, 48):
        base = 1 << width
        step = 1 << (width - 23)
        half = step >> 1
        for offset in (half, step + half, half - 1, half + 1, step - 1):
            for sign in (1, -1):
                value = sign * (base + offset)
                if SUM_MIN <= value <= SUM_MAX:
                    sums.append(value)
    for _ in range(300):
        sums.append(generator.randint(SUM_MIN, SUM_MAX) >> generator.randint(0, 47))
    words = []
    for value in sums:
        words.append(((value & ((1 << 48) - 1)) << 32) | fp32_bits(value, False))
    words.append((1 << 80) | (123 << 32) | FP32_NAN)
    return words


def random_code(generator, zero_share=0.1):
    if generator.random() < zero_share:
        return generator.choice((0x00, 0x80))
    while True:
        code = generator.randrange(256)
        if not fp8_is_nan(code):
            return code


def random_layer(generator, pairs, dense, clear, drain, tiles):
    layer = Layer(pairs, dense, clear, drain, tiles)
    for phase in range(layer.passes):
        for pair in range(pairs):
            for slot in range(2 * COLUMNS):
                for tile in range(TILE_COUNT):
                    values = [random_code(generator, 0.2) for _ in range(4)]
                    offsets = [generator.randrange(8) for _ in range(4)]
                    layer.blocks[phase][pair][slot][tile] = pack_block(values, offsets)
    for tile in range(tiles):
        for pixel in range(PIXELS):
            for index in range(layer.reduction):
                layer.activations[tile][pixel][index] = random_code(generator)
    return layer


def extremes_layer(generator):
    extremes = [0x7E, 0xFE, 0x01, 0x81, 0x07, 0x08, 0x80, 0x00, 0x77, 0x38]
    layer = Layer(pairs=3, tiles=3)
    for pair in range(layer.pairs):
        for slot in range(2 * COLUMNS):
            for tile in range(TILE_COUNT):
                values = [generator.choice(extremes) for _ in range(4)]
                offsets = [generator.randrange(8) for _ in range(4)]
                layer.blocks[0][pair][slot][tile] = pack_block(values, offsets)
    for tile in range(layer.tiles):
        for pixel in range(PIXELS):
            for index in range(layer.reduction):
                layer.activations[tile][pixel][index] = generator.choice(extremes)
    # place NaN in a few activation bytes of the last tile
    for pixel in (1, 4):
        layer.activations[2][pixel][generator.randrange(layer.reduction)] = 0x7F if pixel == 1 else 0xFF
    return layer


def top_case_layers(generator):
    return [
        random_layer(generator, pairs=1, dense=False, clear=True, drain=True, tiles=2),
        random_layer(generator, pairs=8, dense=False, clear=True, drain=True, tiles=1),
        random_layer(generator, pairs=4, dense=True, clear=True, drain=True, tiles=2),
        random_layer(generator, pairs=32, dense=False, clear=True, drain=False, tiles=1),
        random_layer(generator, pairs=16, dense=True, clear=False, drain=False, tiles=1),
        random_layer(generator, pairs=2, dense=False, clear=False, drain=True, tiles=1),
        extremes_layer(generator),
        random_layer(generator, pairs=16, dense=True, clear=True, drain=True, tiles=1),
        random_layer(generator, pairs=5, dense=False, clear=False, drain=True, tiles=1),
    ]


def saturation_plan():
    """Per layer: flags, weight code of tiles 0-3, weight code of tiles 4-7, activation codes of pixels 0-7."""
    plan = []
    pixel_scales = [Fraction(1), Fraction(-1), Fraction(1, 2), Fraction(-1, 2),
                    Fraction(1, 4), Fraction(-1, 4), Fraction(1, 8), None]

    def pixel_codes(magnitude):
        codes = []
        for scale in pixel_scales:
            codes.append(0x80 if scale is None else fp8_encode(scale * magnitude))
        return codes

    # climb to both bounds, come back by exactly 2^47, then add 2^20 units
    for index in range(11):
        plan.append((index == 0, False, 0x7E, 0xFE, pixel_codes(448)))
    for _ in range(10):
        plan.append((False, False, 0xFE, 0x7E, pixel_codes(448)))
    plan.append((False, False, fp8_encode(-256), fp8_encode(256), pixel_codes(352)))
    plan.append((False, True, fp8_encode(Fraction(1, 8)), fp8_encode(Fraction(1, 8)), pixel_codes(Fraction(1, 8))))
    return plan


def saturation_layer(entry):
    clear, drain, low_code, high_code, activation_codes = entry
    layer = Layer(pairs=32, dense=False, clear=clear, drain=drain, tiles=1)
    for pair in range(layer.pairs):
        for slot in range(2 * COLUMNS):
            offsets = [(2 * index + slot) % 8 for index in range(4)]
            for tile in range(TILE_COUNT):
                code = low_code if tile < 4 else high_code
                layer.blocks[0][pair][slot][tile] = pack_block([code] * 4, offsets)
    for pixel in range(PIXELS):
        layer.activations[0][pixel] = [activation_codes[pixel]] * layer.reduction
    return layer


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(20260)

    # arithmetic cross-checks
    write_hex(os.path.join(directory, "fp8_products.hex"), product_hashes(), 16)
    write_hex(os.path.join(directory, "fp32_convert.hex"), convert_vectors(generator), 21)

    # mixed layers, replayed in full
    engine = Engine()
    layers = top_case_layers(generator)
    weights, activations, results, words = [], [], [], []
    for layer in layers:
        weights.extend(layer.weight_beats())
        for tile in range(layer.tiles):
            activations.extend(layer.activation_beats(tile))
        results.extend(engine.run_layer(layer))
        words.append((layer.tiles << 32) | layer.layer_word())
    counts = (len(layers) << 48) | (len(weights) << 32) | (len(activations) << 16) | len(results)
    write_hex(os.path.join(directory, "top_layers.hex"), [counts] + words, 16)
    write_hex(os.path.join(directory, "top_weights.hex"), weights, 22)
    write_hex(os.path.join(directory, "top_activations.hex"), activations, 64)
    write_hex(os.path.join(directory, "top_results.hex"), results, 32)

    # saturation chain, expanded by the bench from one line a layer
    engine = Engine()
    plan = saturation_plan()
    lines, results = [], []
    for entry in plan:
        clear, drain, low_code, high_code, activation_codes = entry
        layer = saturation_layer(entry)
        results.extend(engine.run_layer(layer))
        packed_activations = 0
        for pixel, code in enumerate(activation_codes):
            packed_activations |= code << (8 * pixel)
        lines.append((packed_activations << 48) | (high_code << 40) | (low_code << 32) | layer.layer_word())
    print(f"generate: saturation chain of {len(plan)} layers, final sums "
          f"{engine.sums[0][0]} and {engine.sums[0][31]}")
    write_hex(os.path.join(directory, "saturation_layers.hex"), [len(plan)] + lines, 28)
    write_hex(os.path.join(directory, "saturation_results.hex"), results, 32)


def saturation_trace():
    """Reports the pass at which each pixel of channel 0 first meets a bound."""
    engine = Engine()
    for index, entry in enumerate(saturation_plan()):
        engine.run_layer(saturation_layer(entry))
        bounded = [pixel for pixel in range(PIXELS) if engine.sums[pixel][0] in (SUM_MIN, SUM_MAX)]
        print(f"layer {index}: channel 0 sums at a bound for pixels {bounded}")


def main():
    parser = argparse.ArgumentParser(description="Wragby-SSA reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    parser.add_argument("--generate", nargs="?", const="tests/cases", metavar="DIR",
                        help="write the bench cases (default tests/cases)")
    parser.add_argument("--trace-saturation", action="store_true", help="show where the chain saturates")
    arguments = parser.parse_args()
    if not (arguments.self_test or arguments.generate or arguments.trace_saturation):
        parser.print_help()
        return 2
    if arguments.self_test and not self_test():
        return 1
    if arguments.trace_saturation:
        saturation_trace()
    if arguments.generate:
        generate(arguments.generate)
    return 0


if __name__ == "__main__":
    sys.exit(main())
