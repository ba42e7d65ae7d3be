import random
import time

from model import frl, sdi, stream


def random_block(rng):
    message = [rng.randrange(256) for _ in range(frl.RS_K)]
    return message + frl.rs_encode(message)


def picture(y):
    rng = random.Random(1000 + y)
    return [rng.randrange(1024) for _ in range(stream.PIXELS)], [rng.randrange(1024) for _ in range(stream.PAIRS)]


def random_store(lines):
    return {y: picture(y) for y in range(lines)}


def longest_run(words, width):
    best = 0
    run = 0
    last = None
    for word in words:
        for i in range(width):
            bit = (word >> i) & 1
            run = run + 1 if bit == last else 1
            last = bit
            best = max(best, run)
    return best


# GALOIS FIELD AND ENCODER

def test_field_is_built_on_0x11d():
    assert frl.GF_EXP[8] == 0x1D
    assert len(set(frl.GF_EXP[:255])) == 255
    for a in (1, 2, 0x53, 0xFF):
        for b in (1, 3, 0xCA, 0x80):
            assert frl.gf_div(frl.gf_mul(a, b), b) == a


def poly_mod(dividend, divisor):
    rest = list(dividend)
    for i in range(len(rest) - len(divisor) + 1):
        factor = rest[i]
        if factor:
            for k, g in enumerate(divisor):
                rest[i + k] ^= frl.gf_mul(factor, g)
    return rest[-(len(divisor) - 1):]


def test_encoder_matches_long_division_and_zero_syndromes():
    rng = random.Random(7)
    assert frl.RS_GENERATOR == [0x01, 0x0F, 0x36, 0x78, 0x40]
    for _ in range(5):
        message = [rng.randrange(256) for _ in range(frl.RS_K)]
        check = frl.rs_encode(message)
        assert check == poly_mod(message + [0, 0, 0, 0], frl.RS_GENERATOR)
        block = message + check
        for j in range(4):
            value = 0
            for k, byte in enumerate(block):
                value ^= frl.gf_mul(byte, frl.GF_EXP[(j * (199 - k)) % 255])
            assert value == 0
        assert frl.rs_decode(block) == ("clean", [])


# REED-SOLOMON DECODER

def test_rs_corrects_every_single_byte_error():
    rng = random.Random(11)
    block = random_block(rng)
    for position in range(frl.RS_N):
        for magnitude in range(1, 256):
            received = list(block)
            received[position] ^= magnitude
            assert frl.rs_decode(received) == ("corrected", [(position, magnitude)])
    for _ in range(3):
        block = random_block(rng)
        for position in range(frl.RS_N):
            magnitude = rng.randrange(1, 256)
            received = list(block)
            received[position] ^= magnitude
            assert frl.rs_decode(received) == ("corrected", [(position, magnitude)])


def test_rs_corrects_every_two_byte_position_pair():
    rng = random.Random(12)
    for _ in range(2):
        block = random_block(rng)
        for first in range(frl.RS_N):
            for second in range(first + 1, frl.RS_N):
                y1 = rng.randrange(1, 256)
                y2 = rng.randrange(1, 256)
                received = list(block)
                received[first] ^= y1
                received[second] ^= y2
                assert frl.rs_decode(received) == ("corrected", [(first, y1), (second, y2)])


def codewords_within_two(received):
    """Every error pattern of one or two bytes that turns received into a codeword, by trying
    all positions: the magnitudes follow from S0 and S1 and must satisfy S2 and S3."""
    s = frl.rs_syndromes(received)
    locators = [frl.GF_EXP[(199 - k) % 255] for k in range(frl.RS_N)]
    found = []
    for k, x in enumerate(locators):
        y = s[0]
        if y and all(s[j] == frl.gf_mul(y, frl.GF_EXP[(frl.GF_LOG[x] * j) % 255]) for j in range(4)):
            found.append([(k, y)])
    powers = [[frl.GF_EXP[(frl.GF_LOG[x] * j) % 255] for j in range(4)] for x in locators]
    for a in range(frl.RS_N):
        pa = powers[a]
        for b in range(a + 1, frl.RS_N):
            pb = powers[b]
            y1 = frl.gf_div(s[1] ^ frl.gf_mul(s[0], pb[1]), pa[1] ^ pb[1])
            y2 = s[0] ^ y1
            if not y1 or not y2:
                continue
            if all(s[j] == frl.gf_mul(y1, pa[j]) ^ frl.gf_mul(y2, pb[j]) for j in (2, 3)):
                found.append([(a, y1), (b, y2)])
    return found


def test_rs_three_byte_errors_are_flagged_or_miscorrected_to_the_nearest_codeword():
    rng = random.Random(13)
    outcomes = {"uncorrectable": 0, "corrected": 0}
    for trial in range(400):
        block = random_block(rng)
        received = list(block)
        for position in rng.sample(range(frl.RS_N), 3):
            received[position] ^= rng.randrange(1, 256)
        result, corrections = frl.rs_decode(received)
        assert result in outcomes
        outcomes[result] += 1
        if result == "corrected":
            assert len(corrections) == 2
            fixed = list(received)
            for index, magnitude in corrections:
                fixed[index] ^= magnitude
            assert frl.rs_syndromes(fixed) == [0, 0, 0, 0]
            assert fixed != block
        if trial < 12 or result == "corrected":
            expected = codewords_within_two(received)
            if result == "corrected":
                assert expected == [corrections]
            else:
                assert expected == []
    # About 30 % of the syndromes lie within two byte errors of a codeword:
    # (200 x 255 + 19,900 x 255^2) / 2^32.
    share = outcomes["corrected"] / 400
    assert 0.2 < share < 0.4


def word_with_syndromes(target):
    """A received word, zero but for its four check bytes, whose syndromes are target."""
    rows = [[frl.GF_EXP[(j * (3 - p)) % 255] for p in range(4)] + [target[j]] for j in range(4)]
    for col in range(4):
        pivot = next(r for r in range(col, 4) if rows[r][col])
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = rows[col][col]
        rows[col] = [frl.gf_div(v, scale) for v in rows[col]]
        for r in range(4):
            if r != col and rows[r][col]:
                factor = rows[r][col]
                rows[r] = [v ^ frl.gf_mul(factor, w) for v, w in zip(rows[r], rows[col])]
    received = [0] * frl.RS_N
    received[196:200] = [rows[p][4] for p in range(4)]
    assert frl.rs_syndromes(received) == list(target)
    return received


def test_rs_locators_outside_the_block_are_uncorrectable():
    # One error at alpha^230 would lie before byte 0.
    single = [frl.gf_mul(5, frl.GF_EXP[(230 * j) % 255]) for j in range(4)]
    assert frl.rs_decode(word_with_syndromes(single)) == ("uncorrectable", [])
    two = [frl.gf_mul(7, frl.GF_EXP[(230 * j) % 255]) ^ frl.gf_mul(9, frl.GF_EXP[(17 * j) % 255]) for j in range(4)]
    assert frl.rs_decode(word_with_syndromes(two)) == ("uncorrectable", [])
    inside = [frl.gf_mul(7, frl.GF_EXP[(199 * j) % 255]) ^ frl.gf_mul(9, frl.GF_EXP[(17 * j) % 255]) for j in range(4)]
    assert frl.rs_decode(word_with_syndromes(inside)) == ("corrected", [(0, 7), (182, 9)])


def test_rs_zero_locator_is_uncorrectable():
    # S1 S3 = S2^2 gives L2 = 0, so z^2 + z = 0 and one locator is zero.
    syndromes = [0, 1, 1, 1]
    assert frl.rs_decode(word_with_syndromes(syndromes)) == ("uncorrectable", [])


# CRC

def test_crc_table_equals_bit_serial_form():
    rng = random.Random(21)
    words = [rng.randrange(1024) for _ in range(966)]
    assert sdi.crc(words) == sdi.crc_bitwise(words)
    assert sdi.crc(words, 0x2ABCD) == sdi.crc_bitwise(words, 0x2ABCD)
    assert sdi.crc([0x200] * 960) == sdi.crc_bitwise([0x200] * 960)
    # Bit 0 feeds back once, and nine zero bits shift the register down.
    assert sdi.crc([0x001]) == 0x23000 >> 9


def crc_by_division(words):
    """CRC-18 as the remainder of M(x) x^18 by x^18 + x^5 + x^4 + 1, the first bit in time
    being the highest power, read back with x^17 in register bit 0."""
    message = 0
    length = 0
    for word in words:
        for i in range(10):
            message = (message << 1) | ((word >> i) & 1)
            length += 1
    remainder = message << 18
    generator = (1 << 18) | 0x31
    for degree in range(length + 17, 17, -1):
        if (remainder >> degree) & 1:
            remainder ^= generator << (degree - 18)
    return sum(((remainder >> k) & 1) << (17 - k) for k in range(18))


def test_crc_equals_polynomial_division():
    rng = random.Random(22)
    for length in (1, 7, 966):
        words = [rng.randrange(1024) for _ in range(length)]
        assert sdi.crc(words) == crc_by_division(words)


def test_crc_of_blanking_line_words():
    blank = sdi.blank_crc()
    assert blank[0] == sdi.crc_bitwise([0x040] * 960)
    assert blank[2] == sdi.crc_bitwise([0x200] * 960)
    assert blank[0] == blank[1] == blank[4] and blank[2] == blank[3] == blank[15]


def test_crc_words_carry_from_line_to_line():
    store = random_store(8)
    lines = sdi.link_lines(1, 41, 3, store, stream.RESET_CONFIG)
    for number in range(1, 3):
        for s in (0, 5, 14):
            previous = lines[number - 1][s][140:1100]
            head = lines[number][s][0:6]
            c = sdi.crc_bitwise(previous + head)
            assert lines[number][s][6] == (((~c >> 8) & 1) << 9) | (c & 0x1FF)
            assert lines[number][s][7] == (((~c >> 17) & 1) << 9) | ((c >> 9) & 0x1FF)
    first = lines[0][3]
    c = sdi.crc_bitwise([0x200] * 960 + first[0:6])
    assert first[6:8] == list(sdi.crc_words(c))


# LINE FORMAT

def test_xyz_table():
    assert sdi.xyz(42, 1) == 0x274
    assert sdi.xyz(42, 0) == 0x200
    assert sdi.xyz(1, 1) == 0x2D8
    assert sdi.xyz(1, 0) == 0x2AC
    for line in (1, 41, 1122, 1125):
        assert sdi.xyz(line, 1) == 0x2D8
    for line in (42, 600, 1121):
        assert sdi.xyz(line, 1) == 0x274


def test_line_number_words():
    assert sdi.line_number_words(1125) == (0x194, 0x220)
    assert sdi.line_number_words(1) == (0x204, 0x200)
    assert sdi.line_number_words(64) == (0x100, 0x200)


def test_active_line_mapping_covers_every_pixel_once():
    store = {}
    for y in range(4):
        store[y] = ([(y << 16) | (x << 1) for x in range(7680)], [(y << 16) | (m << 1) | 1 for m in range(3840)])
    seen = set()
    for link in range(4):
        streams = sdi.active_samples(link, 0, store)
        for h in range(4):
            y = 2 * (h // 2) + link // 2
            for w in range(960):
                x = 8 * w + 4 * (h % 2) + 2 * (link % 2)
                assert streams[4 * h][w] == (y << 16) | (x << 1)
                assert streams[4 * h + 1][w] == (y << 16) | ((x + 1) << 1)
                assert streams[4 * h + 2][w] == ((2 * (y // 2)) << 16) | ((x // 2) << 1) | 1
                assert streams[4 * h + 3][w] == ((2 * (y // 2) + 1) << 16) | ((x // 2) << 1) | 1
                seen.add((y, x))
                seen.add((y, x + 1))
    assert len(seen) == 4 * 7680


def test_stream_line_layout():
    store = random_store(8)
    line = sdi.link_line(2, 43, store, stream.RESET_CONFIG)
    assert len(line) == 16 and all(len(words) == 1100 for words in line)
    for s, words in enumerate(line):
        blank = 0x040 if s % 4 < 2 else 0x200
        assert words[0:4] == [0x3FF, 0, 0, 0x274]
        assert words[4:6] == [0x2AC, 0x200]
        assert words[8:136] == [blank] * 128
        assert words[136:140] == [0x3FF, 0, 0, 0x200]
    y = 4 * 1 + 2 * 0 + 1
    assert line[0][140:1100] == store[y][0][0::8]
    blanking = sdi.link_line(2, 1122, store, stream.RESET_CONFIG)
    assert blanking[0][140:1100] == [0x040] * 960
    assert blanking[7][140:1100] == [0x200] * 960
    assert blanking[7][3] == 0x2D8


# ANCILLARY PACKETS

def test_payload_id_and_status_packets():
    config = list(stream.RESET_CONFIG)
    status = [(7 * i + 3) & 0xFF for i in range(37)]
    store = {}
    line = sdi.link_line(3, 10, store, config, status)
    pid = line[0][8:19]
    assert pid[:3] == [0x000, 0x3FF, 0x3FF]
    assert pid[3:6] == [0x241, 0x101, 0x104]
    assert pid[6:10] == [0x1CE, 0x2CA, 0x200, 0x1C1]
    total = sum(word & 0x1FF for word in pid[3:10]) & 0x1FF
    assert pid[10] == (((~total >> 8) & 1) << 9) | total
    assert line[0][19] == 0x040
    assert line[1][8:19] == [0x040] * 11
    for word in pid[3:10]:
        assert bin(word & 0x1FF).count("1") % 2 == 0
        assert (word >> 9) & 1 != (word >> 8) & 1

    config[stream.ADDRESS["STATUS_LINE"]] = 10
    link0 = sdi.link_line(0, 10, store, config, status)[0]
    assert sdi.link_line(0, 10, store, stream.config_dict(config), status)[0] == link0
    assert link0[8:19] == sdi.payload_id(0, config)
    packet = link0[19:19 + 44]
    assert packet[3:6] == [sdi.parity_word(0x50), sdi.parity_word(0x01), sdi.parity_word(37)]
    assert [word & 0xFF for word in packet[6:43]] == status
    assert link0[63] == 0x040
    assert sdi.link_line(1, 10, store, config, status)[0][19] == 0x040

    config[stream.ADDRESS["CONTROL"]] = 0x02
    link0 = sdi.link_line(0, 10, store, config, status)[0]
    assert link0[8:8 + 44] == packet
    assert sdi.link_line(0, 10, store, config, None)[0][8:136] == [0x040] * 128
    config[stream.ADDRESS["CONTROL"]] = 0x00
    assert sdi.link_line(0, 10, store, config, status)[0][8:136] == [0x040] * 128


def test_status_words_layout():
    lanes = [{"locked": n != 2, "overflow": 70 * n, "code_err": 300 + 40000 * n, "corrected": n,
              "uncorrectable": 256 * n, "peak": 90} for n in range(4)]
    counts = {"dropped": 1, "stray": 999, "writes": 3, "flushes": 4, "restarts": 5, "peak_segments": 21,
              "underruns": 0, "realignments": 7, "line_cycles": 4167, "frames": 258, "lines": 4320}
    words = sdi.status_words(lanes, counts)
    assert len(words) == 37
    assert words[0:6] == [0x80, 0x2C, 0x01, 0, 0, 90]
    assert words[6:12] == [0x80 | 63, 40300 & 0xFF, 40300 >> 8, 1, 255, 90]
    assert words[12:15] == [63, 0xFF, 0xFF]
    assert words[24:32] == [1, 255, 3, 4, 5, 21, 0, 7]
    assert words[32:37] == [4167 & 0xFF, 4167 >> 8, 2, 4320 & 0xFF, 4320 >> 8]


# SYNC BITS, SCRAMBLER AND NRZI

def test_sync_bits_leave_stream_zero_exact():
    store = random_store(8)
    streams = sdi.link_line(0, 42, store, stream.RESET_CONFIG)
    words = sdi.sync_bits(sdi.mux_words(streams))
    out = sdi.demux_words(words)
    assert out[0][0:4] == [0x3FF, 0, 0, 0x274]
    assert out[0][136:140] == [0x3FF, 0, 0, 0x200]
    for s in range(1, 16):
        assert out[s][0:4] == [0x3FD, 0x002, 0x002, 0x274]
        assert out[s][136:140] == [0x3FD, 0x002, 0x002, 0x200]
        assert out[s][4:136] == streams[s][4:136]
        assert out[s][140:] == streams[s][140:]
    assert longest_run(words[0:16], 40) <= 20
    assert longest_run(words[540:560], 40) <= 20
    assert longest_run(sdi.mux_words(streams)[0:16], 40) > 300


def test_scrambler_round_trip_and_bit_serial_form():
    rng = random.Random(31)
    words = [rng.getrandbits(40) for _ in range(500)]
    scrambled, state = sdi.scramble(words)
    serial, serial_state = sdi.scramble_bitwise(words)
    assert scrambled == serial and state == serial_state
    head, middle = sdi.scramble(words[:123])
    tail, _ = sdi.scramble(words[123:], middle)
    assert head + tail == scrambled
    plain, _ = sdi.descramble(scrambled)
    assert plain == words
    first, rx_state = sdi.descramble(scrambled[:77])
    rest, _ = sdi.descramble(scrambled[77:], rx_state)
    assert first + rest == words
    assert sdi.scramble([0] * 4)[0] == [0] * 4
    impulse, _ = sdi.scramble([1, 0])
    assert impulse[0] & 0x3FF == 0b0100001111


# LANE FORMAT

def test_keystream_and_marker_format():
    s = 0xFFFF
    bits = []
    for _ in range(16):
        b = ((s >> 15) ^ (s >> 4) ^ (s >> 3) ^ (s >> 2)) & 1
        s = ((s << 1) | b) & 0xFFFF
        bits.append(b)
    assert frl.keystream(0, 1)[0] == sum(b << i for i, b in enumerate(bits))
    s = 0xFFFE
    value = 0
    for i in range(16):
        b = ((s >> 15) ^ (s >> 4) ^ (s >> 3) ^ (s >> 2)) & 1
        s = ((s << 1) | b) & 0xFFFF
        value |= b << i
    assert frl.keystream(1, 1)[0] == value
    assert len({frl.keystream(n, 1)[0] for n in range(4)}) == 4
    marker = frl.marker_word(0x5A)
    chars = frl.split_word(marker)
    assert chars == [(2, 0xE8B4), (2, 0x1D2E), (2, 0x72C9), (2, 0x9B5A)]
    assert frl.is_marker(marker) and frl.marker_seq(marker) == 0x5A
    assert bin(frl.MARKER_MASK).count("1") == 64


def test_block_byte_order():
    assert frl.block_bytes([0x1234, 0xABCD]) == [0x12, 0x34, 0xAB, 0xCD]


def test_superblock_layout():
    chars = [(i, False) for i in range(98 * 4 + 50)]
    words = frl.encode_superblocks(chars, 2, seq_start=255)
    assert len(words) == 1 + 100 + 1 + 25
    assert frl.marker_seq(words[0]) == 255 and frl.marker_seq(words[101]) == 0
    assert not frl.is_marker(words[1])
    ks = frl.keystream(2)
    first = frl.split_word(words[1])
    assert [p ^ ks[c] for c, (_, p) in enumerate(first)] == [0, 1, 2, 3]
    assert all(h == frl.HEADER_DATA for h, _ in first)
    second = frl.split_word(words[26])
    assert [p ^ ks[100 + c] for c, (_, p) in enumerate(second)] == [98, 99, 100, 101]
    last = frl.split_word(words[126])
    assert [h for h, _ in last] == [frl.HEADER_CONTROL, frl.HEADER_CONTROL, frl.HEADER_DATA, frl.HEADER_DATA]
    assert [p ^ ks[96 + c] for c, (_, p) in enumerate(last[:2])] == [frl.GAP, frl.GAP]
    payloads = [p ^ ks[4 * k + c] for k in range(25) for c, (_, p) in enumerate(frl.split_word(words[102 + k]))]
    assert payloads[:50] == list(range(392, 442))
    assert frl.rs_syndromes(frl.block_bytes(payloads)) == [0, 0, 0, 0]


def encoded_frame(lines=2, packets_before=(), packets_mid=()):
    chars = stream.source_frame(lines, picture, packets_before, packets_mid)
    chars.append((frl.FS, True))
    return frl.encode_lanes(chars)


def test_two_line_frame_through_encode_and_decode():
    pending = [(6, 0x21), (7, 0x22), (0x40, 0x55), (6, 0x0C)]
    lanes = encoded_frame(2, [stream.vendor_packet(pending)], [stream.vendor_packet([(0, 0x99)])])
    lanes[0] = frl.add_offset(lanes[0], 1)
    lanes[2] = frl.add_offset(lanes[2], 71, fill=0x5A5A)
    lanes[1][500] ^= 1 << 16
    lanes[1][510] ^= 0x81 << 18
    lanes[3][700] ^= 0x7F << 36
    lanes[3][705] ^= 0xF0 << 8
    decoded = []
    statuses = []
    for n in range(4):
        status = {}
        decoded.append(frl.decode_lane(lanes[n], n, status))
        statuses.append(status)
    assert statuses[1]["code_err"] == 1
    assert statuses[1]["corrected"] == 1
    assert statuses[3]["corrected"] == 1
    assert statuses[0]["corrected"] == statuses[2]["corrected"] == 0
    assert all(s["uncorrectable"] == 0 and s["lost"] == 0 for s in statuses)
    assert all(mark == 0 for words in decoded for _, _, mark, _ in words)

    result = stream.parse(frl.merge(decoded))
    assert result["dropped"] == 0 and result["stray"] == 0
    assert result["writes"] == [(6, 0x21), (7, 0x22), (6, 0x0C), (0, 0x99)]
    first, second = result["frames"]
    assert first["config"][6] == 0x0C and first["config"][7] == 0x22 and first["config"][0] == 0xCE
    assert second["config"][0] == 0x99
    assert second["lines_before"] == 2
    assert sorted(first["lines"]) == [0, 1]
    store = stream.store_of(first)
    for y in (0, 1):
        assert store[y] == picture(y)
        assert first["lines"][y] == stream.pack_line(*picture(y))


def test_uncorrectable_block_marks_its_words_and_drops_the_packet():
    lanes = encoded_frame(1, [stream.vendor_packet([(6, 0x30)])])
    # Lane 0 carries the PK of the packet in the first block after the lead.
    start = 3 * 101 + 1
    rng = random.Random(41)
    while True:
        trial = list(lanes[0])
        errors = []
        for k in rng.sample(range(25), 3):
            trial[start + k] ^= rng.randrange(1, 256) << (18 * rng.randrange(4))
            errors.append(k)
        keys = frl.keywords(0)
        payloads = []
        for k in range(25):
            word = trial[start + k]
            for c in range(4):
                payloads.append(((word >> (18 * c)) & 0xFFFF) ^ ((keys[k] >> (16 * c)) & 0xFFFF))
        if frl.rs_decode(frl.block_bytes(payloads))[0] == "uncorrectable":
            break
    status = {}
    decoded = frl.decode_lane(trial, 0, status)
    assert status["uncorrectable"] == 1
    assert decoded[101][3] and decoded[101][2] == 0
    assert all(mark == 0 for _, _, mark, _ in decoded[:101])
    assert all(mark == 0xF for _, _, mark, _ in decoded[102:127])
    assert all(mark == 0 for _, _, mark, _ in decoded[127:])
    others = [frl.decode_lane(lanes[n], n) for n in range(1, 4)]
    result = stream.parse(frl.merge([decoded] + others))
    assert result["dropped"] == 1
    assert result["writes"] == []
    assert result["frames"][0]["config"][6] == 0x0A


def test_invalid_header_takes_type_from_payload_and_unknown_controls_are_marked():
    chars = [(frl.LS, True), (0x1234, True), (0x0042, False)] + [(frl.GAP, True)] * 95
    words = frl.encode_superblocks(frl.idle_chars(2) + chars + frl.idle_chars(1), 1)
    block = 2 * 101 + 1
    words[block] &= ~(3 << 16)
    words[block] &= ~(3 << 52)
    words[block] |= 3 << 52
    status = {}
    decoded = frl.decode_lane(words, 1, status)
    data, ctrl, mark, marker = decoded[1]
    assert not marker
    assert [(data >> (16 * c)) & 0xFFFF for c in range(3)] == [frl.LS, 0x1234, 0x0042]
    assert ctrl & 0b111 == 0b011
    assert mark & 0b111 == 0b010
    assert status["code_err"] == 2


def test_aligner_loses_lock_after_four_missed_markers():
    chars = frl.idle_chars(2) + [(i & 0xFFFF, False) for i in range(98 * 4 * 8)]
    words = frl.encode_superblocks(chars, 0) + [0]
    reference = frl.decode_lane(words, 0)
    assert len(reference) == 8 * 101
    broken = list(words)
    for n in range(4, 8):
        broken[n * 101] ^= 1
    status = {}
    decoded = frl.decode_lane(broken, 0, status)
    assert status["lost"] == 1
    # Super-blocks 2 to 6 stay (three of them with a missed marker), and the lane needs three
    # markers (8, 9 and none) to lock again, so nothing after the loss is released.
    assert len(decoded) == 5 * 101
    for i, word in enumerate(decoded):
        if i in (202, 303, 404):
            assert word[3] and word[0] == reference[i][0] ^ 1
        else:
            assert word == reference[i]
    three = list(words)
    for n in range(4, 7):
        three[n * 101] ^= 1
    decoded = frl.decode_lane(three, 0, status)
    assert status["lost"] == 0
    assert len(decoded) == len(reference)
    missed = {202, 303, 404}
    for i, word in enumerate(decoded):
        if i in missed:
            raw = sum(p << (16 * c) for c, (_, p) in enumerate(frl.split_word(three[i + 202])))
            assert word[3] and word[0] == raw and raw != reference[i][0]
        else:
            assert word == reference[i]


def test_verify_mismatch_returns_to_search():
    chars = frl.idle_chars(6)
    words = frl.encode_superblocks(chars, 3) + [0]
    broken = list(words)
    broken[101] ^= 1 << 70
    decoded = frl.decode_lane(broken, 3)
    assert decoded[0][3] and (decoded[0][0] >> 48) & 0xFF == 4
    assert len(decoded) == 2 * 101


def test_merge_aligns_lanes_whose_sequences_differ():
    lanes = encoded_frame(1)
    late = frl.encode_superblocks(frl.idle_chars(1), 3)
    lanes[3] = late[:101] + lanes[3]
    decoded = [frl.decode_lane(words, n) for n, words in enumerate(lanes)]
    assert (decoded[3][0][0] >> 48) & 0xFF == 1 and (decoded[0][0][0] >> 48) & 0xFF == 2
    status = {}
    result = stream.parse(frl.merge(decoded, status))
    assert status["flush"] == 0
    assert stream.store_of(result["frames"][0])[0] == picture(0)


def test_missed_markers_pass_the_merge_check():
    lanes = encoded_frame(2)
    reference = frl.merge([frl.decode_lane(words, n) for n, words in enumerate(lanes)])
    for count in (2, 3):
        broken = list(lanes[1])
        for n in range(4, 4 + count):
            broken[n * 101] ^= 1 << 5
        decoded = [frl.decode_lane(words, n) for n, words in enumerate(lanes[:1] + [broken] + lanes[2:])]
        assert all(decoded[1][i][3] for i in range(0, len(decoded[1]), 101))
        status = {}
        assert frl.merge(decoded, status) == reference
        assert status == {"flush": 0, "failed": 0}


def test_merge_flushes_after_two_failed_marker_checks():
    lanes = encoded_frame(2)
    decoded = [frl.decode_lane(words, n) for n, words in enumerate(lanes)]
    reference = frl.merge(decoded)

    def with_bad_seq(indices):
        lane = list(decoded[2])
        for i in indices:
            data, ctrl, mark, marker = lane[i]
            lane[i] = (data ^ (1 << 48), ctrl, mark, marker)
        return decoded[:2] + [lane] + decoded[3:]

    status = {}
    assert frl.merge(with_bad_seq([303]), status) == reference
    assert status == {"flush": 0, "failed": 1}
    out = frl.merge(with_bad_seq([303, 404]), status)
    assert status == {"flush": 1, "failed": 2}
    per_superblock = 4 * 4 * 98
    assert out == reference[:4 * per_superblock] + reference[5 * per_superblock:]


# PACKET PARSE

def test_packet_parse_rules():
    line = stream.line_chars(*picture(0))
    chars = []
    chars += stream.packet(0x81, [0xB0F5, 0x0610, 0x0611])
    chars += stream.packet(0x81, [0xB0F6, 0x0612])
    chars += stream.packet(0x81, [])
    chars += stream.packet(0x81, [0xB0F5] + [0x0700 | i for i in range(8)])
    chars += stream.packet(0x02, [0x0613, 0x0614])
    chars += [(0x1111, False), (0x2222, False)]
    chars += [(frl.PK, True), (0x8102, False), (0xB0F5, False), (0x0615, False, True)]
    chars += [(frl.PK, True), (0x8103, False), (0xB0F5, False), (frl.GAP, True), (0x0899, False), (0x0401, False)]
    chars += [(frl.PK, True), (0x8104, False), (0xB0F5, False), (frl.LS, True)]
    chars += [(frl.FS, True)] + line
    chars += [(frl.LS, True)] + line[:100] + [(frl.FS, True)] + line
    result = stream.parse(chars)
    assert result["dropped"] == 5
    assert result["skipped"] == 1
    assert result["writes"] == [(6, 0x10), (6, 0x11), (8, 0x99), (4, 0x01)]
    assert result["stray"] == 2
    first, second = result["frames"]
    assert first["config"][6] == 0x11 and first["config"][8] == 0x99 and first["config"][4] == 0x01
    assert first["short"] == [1] and sorted(first["lines"]) == [0]
    assert ("short", 0, 1) in result["events"]
    assert ("frame_lines", 1, 2) in result["events"]
    assert second["lines"][0] == stream.pack_line(*picture(0))
    assert result["orphans"] == []


def test_pixel_packing_bit_order():
    luma = [0] * 7680
    chroma = [0] * 3840
    luma[0] = 0x3FF
    luma[1] = 0x001
    chroma[0] = 0x200
    luma[10] = 0x155
    words = stream.pack_line(luma, chroma)
    payloads = stream.words_to_chars(words)
    assert payloads[0] == 0x07FF
    assert payloads[1] == 0x2000
    # Pair 5 starts at bit 150: character 9, payload bit 6.
    assert payloads[9] == (0x155 << 6) & 0xFFFF
    assert stream.unpack_line(words) == (luma, chroma)


# SPEED

def test_twelve_link_lines_in_time():
    store = random_store(12)
    status = [0] * 37
    start = time.time()
    for link in range(4):
        words, state = sdi.link_words(link, 42, 3, store, stream.RESET_CONFIG, status)
        assert len(words) == 3 * 4400
    assert time.time() - start < 30
