import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import frl, sdi, stream  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "// made by: python3 tests/gen_cases.py"

# PICTURE
# The bench computes the same samples in sample_value(); keep the two in step.

def sample(kind, frame, component, row, column):
    if kind == 1 and component:
        top = row < 1
        if component == 1:
            return 0x100 if top else 0x300
        return 0x2C0 if top else 0x140
    h = (column * 0x9E37 + row * 0x7F4B + frame * 0x3C6E + component * 0x1B35) & 0xFFFF
    h ^= h >> 7
    h = (h * 0x2545) & 0xFFFF
    h ^= h >> 9
    return 4 + ((h * 1016) >> 16)


def picture(kind, frame):
    def line(y):
        luma = [sample(kind, frame, 0, y, x) for x in range(stream.PIXELS)]
        component = 1 if y % 2 == 0 else 2
        chroma = [sample(kind, frame, component, y // 2, m) for m in range(stream.PAIRS)]
        return luma, chroma
    return line


# Active set of frame 1 in the workload and raster runs: PID0 to CONTROL.
WORKLOAD_CONFIG = (0x8A, 0x5C, 0x13, 0x2D, 0x5A, 0x07, 43, 42, 0x03)


def write(name, width_hex, values):
    with open(os.path.join(CASES, name), "w") as out:
        out.write(COMMAND + "\n")
        for value in values:
            out.write("%0*x\n" % (width_hex, value))


# EXPECTED LINK LINES

def link_cases():
    line = picture(0, 1)
    store = {y: line(y) for y in range(8)}
    words = []
    for link in range(4):
        for streams in sdi.link_lines(link, 42, 2, store, WORKLOAD_CONFIG, None):
            words += sdi.sync_bits(sdi.mux_words(streams))
    write("link_frame1.hex", 10, words)


# LANE ENCODER

def lane_chars(lane):
    chars = []
    for k in range(4 * frl.STREAM_CHARS_PER_BLOCK):
        if k % 7 == 3:
            chars.append((frl.GAP, True))
        else:
            chars.append(((k * 0x3A1F + lane * 0x1234 + 0x55) & 0xFFFF, False))
    return chars


def lane_cases():
    words = []
    for lane in range(4):
        words += frl.encode_superblocks(lane_chars(lane), lane, seq_start=0xFE)
    write("lane_superblock.hex", 18, words)


# RS DECODER

def check_byte_pattern(syndromes):
    """Magnitudes at B[196..199] (locators alpha^3 to alpha^0) whose syndromes are those given."""
    rows = [[frl.GF_EXP[((3 - t) * j) % 255] for t in range(4)] + [syndromes[j]] for j in range(4)]
    for col in range(4):
        pivot = next(j for j in range(col, 4) if rows[j][col])
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = rows[col][col]
        rows[col] = [frl.gf_div(v, scale) for v in rows[col]]
        for j in range(4):
            if j != col and rows[j][col]:
                factor = rows[j][col]
                rows[j] = [v ^ frl.gf_mul(factor, w) for v, w in zip(rows[j], rows[col])]
    return [rows[t][4] for t in range(4)]


# Errors at locators alpha^e beyond the block (e of 200 or more), made at the check bytes:
# (e, magnitude) pairs, one error or two
BEYOND_CASES = [[(227, 0x5B)], [(200, 0x01)], [(254, 0xC4)], [(2, 0x3E), (219, 0x9D)]]


def rs_block_case(block, values):
    status, corrections = frl.rs_decode(block)
    code = {"clean": 0, "corrected": 1, "uncorrectable": 2}[status]
    corrections = list(corrections) + [(0, 0)] * (2 - len(corrections))
    values += block + [code, len([c for c in corrections if c[1]])]
    for index, magnitude in corrections:
        values += [index, magnitude]


def rs_cases():
    rng = random.Random(7)
    values = []
    patterns = [0, 1, 1, 2, 2, 2, 3, 3, 4, 6, 200, 200, 1, 2, 3, 5]
    for count in patterns:
        message = [rng.randrange(256) for _ in range(frl.RS_K)]
        block = message + frl.rs_encode(message)
        positions = rng.sample(range(frl.RS_N), min(count, frl.RS_N))
        for index in positions:
            block[index] ^= rng.randrange(1, 256)
        rs_block_case(block, values)
    for errors in BEYOND_CASES:
        message = [rng.randrange(256) for _ in range(frl.RS_K)]
        block = message + frl.rs_encode(message)
        syndromes = [0, 0, 0, 0]
        for exponent, magnitude in errors:
            for j in range(4):
                syndromes[j] ^= frl.gf_mul(magnitude, frl.GF_EXP[(exponent * j) % 255])
        for t, magnitude in enumerate(check_byte_pattern(syndromes)):
            block[196 + t] ^= magnitude
        rs_block_case(block, values)
    write("rs_decode.hex", 2, values)


# SDI SCRAMBLER

def sdi_cases():
    rng = random.Random(11)
    plain = [rng.getrandbits(40) for _ in range(24)]
    plain[3] = 0
    plain[4] = (1 << 40) - 1
    scrambled, _ = sdi.scramble(plain)
    write("sdi_scramble.hex", 10, plain + scrambled)


if __name__ == "__main__":
    link_cases()
    lane_cases()
    rs_cases()
    sdi_cases()
