# CHARACTERS

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

GAP = 0xC3C3
LS = 0x96A5
FS = 0x69B4
PK = 0xA55A
CONTROL_CODES = frozenset((GAP, LS, FS, PK))

MARKER_PAYLOADS = (0xE8B4, 0x1D2E, 0x72C9, 0x9B00)
WORDS_PER_SUPERBLOCK = 101
WORDS_PER_BLOCK = 25
BLOCKS_PER_SUPERBLOCK = 4
STREAM_CHARS_PER_BLOCK = 98

MASK72 = (1 << 72) - 1


def make_word(chars):
    """Four (header, payload) characters -> 72-bit lane word."""
    word = 0
    for c, (header, payload) in enumerate(chars):
        word |= ((header << 16) | payload) << (18 * c)
    return word


def split_word(word):
    """72-bit lane word -> four (header, payload) characters."""
    return [((word >> (18 * c + 16)) & 3, (word >> (18 * c)) & 0xFFFF) for c in range(4)]


def marker_word(seq):
    return make_word([(HEADER_CONTROL, p) for p in MARKER_PAYLOADS[:3]] + [(HEADER_CONTROL, 0x9B00 | (seq & 0xFF))])


# The aligner compares every bit of the marker word except seq (bits 54 to 61).
MARKER_FIXED = marker_word(0)
MARKER_MASK = MASK72 & ~(0xFF << 54)


def is_marker(word):
    return (word & MARKER_MASK) == MARKER_FIXED


def marker_seq(word):
    return (word >> 54) & 0xFF


# SCRAMBLER

def keystream(lane, count=WORDS_PER_SUPERBLOCK * 4 - 4):
    """Keystream of one super-block: one 16-bit value per character after the marker word."""
    s = (0xFFFF - lane) & 0xFFFF
    values = []
    for _ in range(count):
        value = 0
        for i in range(16):
            b = ((s >> 15) ^ (s >> 4) ^ (s >> 3) ^ (s >> 2)) & 1
            s = ((s << 1) | b) & 0xFFFF
            value |= b << i
        values.append(value)
    return values


_KEYWORDS = {}


def keywords(lane):
    """Keystream of one super-block packed per lane word: 100 values of 64 bits."""
    if lane not in _KEYWORDS:
        ks = keystream(lane)
        _KEYWORDS[lane] = [ks[4 * k] | (ks[4 * k + 1] << 16) | (ks[4 * k + 2] << 32) | (ks[4 * k + 3] << 48)
                           for k in range(WORDS_PER_SUPERBLOCK - 1)]
    return _KEYWORDS[lane]


# GALOIS FIELD

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_x = 1
for _i in range(255):
    GF_EXP[_i] = _x
    GF_LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= 0x11D
for _i in range(255, 512):
    GF_EXP[_i] = GF_EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(256) division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


# Multiplication by alpha^j, as tables for the syndrome loops.
_MUL_ALPHA = [[gf_mul(v, GF_EXP[j]) for v in range(256)] for j in range(4)]

# Roots of z^2 + z = c; c with a non-zero trace has none.
_HALF_ROOT = {}
for _z in range(256):
    _HALF_ROOT.setdefault(gf_mul(_z, _z) ^ _z, _z)


# REED-SOLOMON

RS_N = 200
RS_K = 196


def _generator():
    g = [1]
    for j in range(4):
        root = GF_EXP[j]
        product = g + [0]
        for i in range(len(g)):
            product[i + 1] ^= gf_mul(g[i], root)
        g = product
    return g


RS_GENERATOR = _generator()  # highest power first, monic


def rs_encode(message):
    """196 message bytes B[0..195] -> the four check bytes B[196..199]."""
    if len(message) != RS_K:
        raise ValueError("RS message must be 196 bytes")
    remainder = [0, 0, 0, 0]
    g = RS_GENERATOR
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(4):
                remainder[i] ^= gf_mul(feedback, g[i + 1])
    return remainder


def rs_syndromes(block):
    syndromes = []
    for j in range(4):
        table = _MUL_ALPHA[j]
        s = 0
        for byte in block:
            s = table[s] ^ byte
        syndromes.append(s)
    return syndromes


def _locator_index(x):
    # A zero locator is no power of alpha, so it is treated like an index out of range.
    if x == 0:
        return None
    i = GF_LOG[x]
    if i >= RS_N:
        return None
    return RS_N - 1 - i


def rs_decode(block):
    """200 received bytes -> (status, corrections) with status 'clean', 'corrected' or
    'uncorrectable' and corrections a list of (byte index, magnitude)."""
    s0, s1, s2, s3 = rs_syndromes(block)
    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return "clean", []
    d = gf_mul(s1, s1) ^ gf_mul(s0, s2)
    if d == 0:
        if s0 == 0 or s1 == 0:
            return "uncorrectable", []
        x = gf_div(s1, s0)
        if s3 != gf_mul(s2, x):
            return "uncorrectable", []
        index = _locator_index(x)
        if index is None:
            return "uncorrectable", []
        return "corrected", [(index, s0)]
    l1 = gf_div(gf_mul(s0, s3) ^ gf_mul(s1, s2), d)
    l2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), d)
    if l1 == 0:
        return "uncorrectable", []
    c = gf_div(l2, gf_mul(l1, l1))
    z = _HALF_ROOT.get(c)
    if z is None:
        return "uncorrectable", []
    x1 = gf_mul(l1, z)
    x2 = gf_mul(l1, z ^ 1)
    y1 = gf_div(s1 ^ gf_mul(s0, x2), l1)
    y2 = s0 ^ y1
    if y1 == 0 or y2 == 0:
        return "uncorrectable", []
    i1 = _locator_index(x1)
    i2 = _locator_index(x2)
    if i1 is None or i2 is None:
        return "uncorrectable", []
    return "corrected", sorted([(i1, y1), (i2, y2)])


def block_bytes(payloads):
    """100 character payloads -> 200 bytes, high byte of a character first."""
    out = []
    for p in payloads:
        out.append(p >> 8)
        out.append(p & 0xFF)
    return out


# ENCODER

def distribute(chars):
    """Stream characters -> four per-lane lists, character i to lane i mod 4."""
    return [list(chars[lane::4]) for lane in range(4)]


def encode_superblocks(chars, lane, seq_start=0):
    """One lane's (data16, is_control) characters -> 72-bit lane words with markers,
    RS check characters and scrambling. The last block is padded with GAP."""
    chars = list(chars)
    remainder = len(chars) % STREAM_CHARS_PER_BLOCK
    if remainder or not chars:
        chars += [(GAP, True)] * (STREAM_CHARS_PER_BLOCK - remainder)
    blocks = [chars[i:i + STREAM_CHARS_PER_BLOCK] for i in range(0, len(chars), STREAM_CHARS_PER_BLOCK)]
    ks = keystream(lane)
    words = []
    seq = seq_start
    for number, block in enumerate(blocks):
        position = number % BLOCKS_PER_SUPERBLOCK
        if position == 0:
            words.append(marker_word(seq))
            seq += 1
        payloads = [data & 0xFFFF for data, _ in block]
        check = rs_encode(block_bytes(payloads))
        headers = [HEADER_CONTROL if control else HEADER_DATA for _, control in block]
        payloads += [(check[0] << 8) | check[1], (check[2] << 8) | check[3]]
        headers += [HEADER_DATA, HEADER_DATA]
        base = position * STREAM_CHARS_PER_BLOCK + position * 2
        for k in range(WORDS_PER_BLOCK):
            four = []
            for c in range(4):
                n = 4 * k + c
                four.append((headers[n], payloads[n] ^ ks[base + n]))
            words.append(make_word(four))
    return words


def idle_chars(superblocks):
    """GAP characters that fill the given number of super-blocks of one lane."""
    return [(GAP, True)] * (superblocks * BLOCKS_PER_SUPERBLOCK * STREAM_CHARS_PER_BLOCK)


def encode_lanes(chars, lead_superblocks=3, trail_superblocks=1, seq_start=0):
    """Stream characters -> four lane word lists. Each lane starts with lead_superblocks
    super-blocks of GAP so that the aligner is locked when the stream begins (the third
    marker is the first one written). The stream is padded to whole blocks and followed by
    trail_superblocks of GAP, because an aligner at offset 0 takes a word one lane cycle
    after it arrives."""
    chars = list(chars)
    group = 4 * STREAM_CHARS_PER_BLOCK
    if len(chars) % group:
        chars += [(GAP, True)] * (group - len(chars) % group)
    lanes = distribute(chars)
    lead = idle_chars(lead_superblocks)
    trail = idle_chars(trail_superblocks)
    return [encode_superblocks(lead + lanes[n] + trail, n, seq_start) for n in range(4)]


def add_offset(words, offset, fill=0):
    """Delays a lane word list by offset bits (0 to 71), as a lane whose word boundary is
    off by that much; fill supplies the bits that come first."""
    out = []
    carry = fill & ((1 << offset) - 1)
    for word in words:
        out.append(((word << offset) | carry) & MASK72)
        carry = word >> (72 - offset) if offset else 0
    return out


# ALIGNMENT

def align(words):
    """Runs lane_align over raw lane words. Yields (aligned word, position) for every word
    written to the lane buffer, position 0 being the marker position of a super-block, and
    ('lost', None) when lock is lost."""
    state = "SEARCH"
    offset = 0
    count = 0
    hits = 0
    misses = 0
    previous = 0
    for current in words:
        window = previous | (current << 72)
        previous = current
        if state == "SEARCH":
            for o in range(72):
                if is_marker((window >> o) & MASK72):
                    offset = o
                    state = "VERIFY"
                    hits = 1
                    count = 0
                    break
            continue
        aligned = (window >> offset) & MASK72
        count += 1
        if state == "VERIFY":
            if count < WORDS_PER_SUPERBLOCK:
                continue
            if not is_marker(aligned):
                state = "SEARCH"
                continue
            hits += 1
            count = 0
            if hits == 3:
                state = "LOCKED"
                misses = 0
                yield aligned, 0
            continue
        if count == WORDS_PER_SUPERBLOCK:
            count = 0
            if is_marker(aligned):
                misses = 0
            else:
                misses += 1
                if misses == 4:
                    state = "SEARCH"
                    yield "lost", None
                    continue
        yield aligned, count


# DECODER

def _block_out(lane_words, uncorrectable, corrections):
    """Descrambled block words (72-bit) -> lane_read words of the block."""
    fixes = [0] * len(lane_words)
    for index, magnitude in corrections:
        n = index // 2
        k, c = divmod(n, 4)
        shift = 16 * c + (8 if index % 2 == 0 else 0)
        fixes[k] |= magnitude << shift
    out = []
    for k, word in enumerate(lane_words):
        data = 0
        ctrl = 0
        mark = 0
        for c, (header, payload) in enumerate(split_word(word)):
            payload ^= (fixes[k] >> (16 * c)) & 0xFFFF
            if header == HEADER_CONTROL:
                control = True
            elif header == HEADER_DATA:
                control = False
            else:
                control = payload in CONTROL_CODES
            marked = uncorrectable or (control and payload not in CONTROL_CODES)
            data |= payload << (16 * c)
            ctrl |= int(control) << c
            mark |= int(marked) << c
        out.append((data, ctrl, mark, False))
    return out


def _marker_out(word):
    data = 0
    ctrl = 0
    for c, (header, payload) in enumerate(split_word(word)):
        data |= payload << (16 * c)
        ctrl |= int(header == HEADER_CONTROL) << c
    return (data, ctrl, 0, True)


def _code_errors(word):
    return sum(1 for header, _ in split_word(word) if header in (0, 3))


def decode_lane(words, lane, status=None):
    """Raw lane words -> lane_read words (data64, ctrl4, mark4, is_marker) of every released
    block, after alignment, descrambling and RS correction. When status is a dict, it gets
    the counts code_err, corrected, uncorrectable and lost (losses of lock)."""
    ks = keywords(lane)
    out = []
    counts = {"code_err": 0, "corrected": 0, "uncorrectable": 0, "lost": 0}
    pending_marker = None
    block = []
    for word, position in align(words):
        if word == "lost":
            # The super-block in progress loses its unfinished block, and its marker word
            # when no block of it was released yet.
            counts["lost"] += 1
            pending_marker = None
            block = []
            continue
        if position == 0:
            pending_marker = word
            block = []
            continue
        descrambled = 0
        key = ks[position - 1]
        for c in range(4):
            payload = ((word >> (18 * c)) & 0xFFFF) ^ ((key >> (16 * c)) & 0xFFFF)
            descrambled |= (((word >> (18 * c + 16)) & 3) << (18 * c + 16)) | (payload << (18 * c))
        block.append(descrambled)
        if len(block) < WORDS_PER_BLOCK:
            continue
        payloads = [p for w in block for _, p in split_word(w)]
        result, corrections = rs_decode(block_bytes(payloads))
        if result == "corrected":
            counts["corrected"] += 1
        elif result == "uncorrectable":
            counts["uncorrectable"] += 1
        if pending_marker is not None:
            counts["code_err"] += _code_errors(pending_marker)
            out.append(_marker_out(pending_marker))
            pending_marker = None
        for w in block:
            counts["code_err"] += _code_errors(w)
        out.extend(_block_out(block, result == "uncorrectable", corrections))
        block = []
    if status is not None:
        status.update(counts)
    return out


# MERGE

def _behind(a, b):
    """True when seq a is behind seq b, modulo 256, by less than 128."""
    return 0 < ((b - a) & 0xFF) < 128


def merge(lanes_decoded, status=None):
    """Four lane_read word lists -> stream characters (data16, ctrl, mark), marker words and
    check characters dropped. When status is a dict it gets flush (entries into FLUSH after
    the first merge) and failed (failed marker checks)."""
    heads = [0, 0, 0, 0]
    lanes = lanes_decoded
    out = []
    flushes = 0
    failed_checks = 0

    def at_end():
        return any(heads[n] >= len(lanes[n]) for n in range(4))

    while True:
        # ALIGN
        for n in range(4):
            while heads[n] < len(lanes[n]) and not lanes[n][heads[n]][3]:
                heads[n] += 1
        if at_end():
            break
        while True:
            seqs = [(lanes[n][heads[n]][0] >> 48) & 0xFF for n in range(4)]
            if len(set(seqs)) == 1:
                break
            late = [n for n in range(4) if any(_behind(seqs[n], seqs[m]) for m in range(4))]
            if not late:
                late = [n for n in range(4) if seqs[n] != seqs[0]]
            for n in late:
                heads[n] += 1
                while heads[n] < len(lanes[n]) and not lanes[n][heads[n]][3]:
                    heads[n] += 1
            if at_end():
                break
        if at_end():
            break

        # MERGE
        position = 0
        fails = 0
        while not at_end():
            words = [lanes[n][heads[n]] for n in range(4)]
            for n in range(4):
                heads[n] += 1
            if position == 0:
                seqs = {(w[0] >> 48) & 0xFF for w in words}
                if all(w[3] for w in words) and len(seqs) == 1:
                    fails = 0
                else:
                    fails += 1
                    failed_checks += 1
                    if fails == 2:
                        break
            else:
                in_block = (position - 1) % WORDS_PER_BLOCK
                characters = 2 if in_block == WORDS_PER_BLOCK - 1 else 4
                for c in range(characters):
                    for w in words:
                        out.append(((w[0] >> (16 * c)) & 0xFFFF, (w[1] >> c) & 1, (w[2] >> c) & 1))
            position = (position + 1) % WORDS_PER_SUPERBLOCK
        else:
            break
        flushes += 1
        # FLUSH: the word that failed the second check is discarded with the rest
        # of the merge; ALIGN starts again at the next marker word.
    if status is not None:
        status.update({"flush": flushes, "failed": failed_checks})
    return out
