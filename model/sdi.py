from .stream import ADDRESS

# LINE FORMAT

LINES_PER_FRAME = 1125
FIRST_ACTIVE = 42
LAST_ACTIVE = 1121
WORDS_PER_LINE = 1100
CYCLES_PER_LINE = 4400
STREAMS = 16
HANC_START = 8
SAV_START = 136
ACTIVE_START = 140
ACTIVE_WORDS = 960

BLANK_Y = 0x040
BLANK_C = 0x200

PID_DID = 0x41
PID_SDID = 0x01
STATUS_DC = 37  # every user word counts, up to the high byte of lines written


def blank_value(stream):
    return BLANK_Y if stream % 4 < 2 else BLANK_C


def is_active(line_number):
    return FIRST_ACTIVE <= line_number <= LAST_ACTIVE


def xyz(line_number, h):
    """TRS fourth word for line 1 to 1,125; h is 1 for EAV and 0 for SAV."""
    f = 0
    v = 0 if is_active(line_number) else 1
    bits = (1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 0, 0)
    word = 0
    for bit in bits:
        word = (word << 1) | bit
    return word


def line_number_words(line_number):
    low = ((~line_number >> 6) & 1) << 9 | (line_number & 0x7F) << 2
    high = 0x200 | ((line_number >> 7) & 0xF) << 2
    return low, high


def _register(config, name):
    if isinstance(config, dict):
        return config[name] & 0xFF
    return config[ADDRESS[name]] & 0xFF


# CRC

CRC_POLY = 0x23000


def crc_bitwise(words, c=0):
    for word in words:
        for i in range(10):
            f = ((word >> i) & 1) ^ (c & 1)
            c >>= 1
            if f:
                c ^= CRC_POLY
    return c


def _crc_table():
    table = []
    for i in range(1024):
        table.append(crc_bitwise([0], i))
    return table


CRC_TABLE = _crc_table()


def crc(words, c=0):
    """CRC-18 over 10-bit words, ten bits at a time."""
    table = CRC_TABLE
    for word in words:
        c = (c >> 10) ^ table[(c ^ word) & 0x3FF]
    return c


def crc_words(c):
    cr0 = (((~c >> 8) & 1) << 9) | (c & 0x1FF)
    cr1 = (((~c >> 17) & 1) << 9) | ((c >> 9) & 0x1FF)
    return cr0, cr1


# ANCILLARY PACKETS

def parity_word(value):
    value &= 0xFF
    p = bin(value).count("1") & 1
    return ((p ^ 1) << 9) | (p << 8) | value


def ancillary_packet(did, sdid, user_words):
    body = [parity_word(did), parity_word(sdid), parity_word(len(user_words))]
    body += [parity_word(value) for value in user_words]
    s = sum(word & 0x1FF for word in body) & 0x1FF
    checksum = (((~s >> 8) & 1) << 9) | s
    return [0x000, 0x3FF, 0x3FF] + body + [checksum]


def payload_id(link, config):
    pid3 = (_register(config, "PID3") & 0x3F) | ((link & 3) << 6)
    user = [_register(config, "PID0"), _register(config, "PID1"), _register(config, "PID2"), pid3]
    return ancillary_packet(PID_DID, PID_SDID, user)


def status_packet(config, status_words):
    if len(status_words) != STATUS_DC:
        raise ValueError("the status packet carries 37 user words")
    return ancillary_packet(_register(config, "STATUS_DID"), _register(config, "STATUS_SDID"), status_words)


def _saturate(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def status_words(lanes, counts):
    """User words of the status packet. lanes holds four dicts with locked, overflow,
    code_err, corrected, uncorrectable and peak; counts is a dict with dropped, stray,
    writes, flushes, restarts, peak_segments, underruns, realignments, line_cycles, frames
    and lines. Counts saturate at their width, and the frame count wraps."""
    words = []
    for lane in lanes:
        code_err = _saturate(lane["code_err"], 16)
        words.append((int(bool(lane["locked"])) << 7) | _saturate(lane["overflow"], 6))
        words += [code_err & 0xFF, code_err >> 8]
        words += [_saturate(lane[name], 8) for name in ("corrected", "uncorrectable", "peak")]
    for name in ("dropped", "stray", "writes", "flushes", "restarts", "peak_segments", "underruns", "realignments"):
        words.append(_saturate(counts[name], 8))
    line_cycles = _saturate(counts["line_cycles"], 16)
    lines = _saturate(counts["lines"], 16)
    words += [line_cycles & 0xFF, line_cycles >> 8, counts["frames"] & 0xFF, lines & 0xFF, lines >> 8]
    return words


def hanc_packets(link, line_number, config, status_words=None):
    """Ancillary words of stream 0 from word 8 on, as a list (empty when none)."""
    control = _register(config, "CONTROL")
    words = []
    pid_line = _register(config, "PID_LINE")
    if control & 1 and pid_line and line_number == pid_line:
        words += payload_id(link, config)
    status_line = _register(config, "STATUS_LINE")
    if link == 0 and status_words is not None and control & 2 and status_line and line_number == status_line:
        words += status_packet(config, status_words)
    return words


# PICTURE

def active_samples(link, hd_line, store):
    """The 16 streams' 960 active samples of HD line hd_line of a link."""
    streams = []
    for h in range(4):
        y = 4 * hd_line + 2 * (h // 2) + (link // 2)
        x0 = 4 * (h % 2) + 2 * (link % 2)
        luma = store[y][0]
        cb = store[2 * (y // 2)][1]
        cr = store[2 * (y // 2) + 1][1]
        pair = x0 // 2
        streams.append(list(luma[x0::8]))
        streams.append(list(luma[x0 + 1::8]))
        streams.append(list(cb[pair::4]))
        streams.append(list(cr[pair::4]))
    for samples in streams:
        if len(samples) != ACTIVE_WORDS:
            raise ValueError("store lines must hold 7680 Y and 3840 chroma samples")
    return streams


# STREAM LINES

def blank_crc():
    """CRC registers after words 140 to 1,099 of a blanking line."""
    return [crc([blank_value(s)] * ACTIVE_WORDS) for s in range(STREAMS)]


def link_line(link, line_number, store, config, status_words=None, crc_start=None):
    """16 streams x 1,100 words of link line line_number (1 to 1,125). crc_start gives each
    stream's CRC register after words 140 to 1,099 of the line before; by default those words
    were blanking."""
    return _link_line(link, line_number, store, config, status_words, crc_start)[0]


def _link_line(link, line_number, store, config, status_words, crc_start):
    if not 1 <= line_number <= LINES_PER_FRAME:
        raise ValueError("link line numbers run from 1 to 1125")
    if crc_start is None:
        crc_start = blank_crc()
    if is_active(line_number):
        active = active_samples(link, line_number - FIRST_ACTIVE, store)
    else:
        active = [[blank_value(s)] * ACTIVE_WORDS for s in range(STREAMS)]
    ln0, ln1 = line_number_words(line_number)
    eav = xyz(line_number, 1)
    sav = xyz(line_number, 0)
    packets = hanc_packets(link, line_number, config, status_words)
    streams = []
    crc_next = []
    for s in range(STREAMS):
        head = [0x3FF, 0x000, 0x000, eav, ln0, ln1]
        cr0, cr1 = crc_words(crc(head, crc_start[s]))
        hanc = [blank_value(s)] * (SAV_START - HANC_START)
        if s == 0 and packets:
            hanc[:len(packets)] = packets
        words = head + [cr0, cr1] + hanc + [0x3FF, 0x000, 0x000, sav] + active[s]
        streams.append(words)
        crc_next.append(crc(active[s]))
    return streams, crc_next


def link_lines(link, first_line, count, store, config, status_words=None):
    """count consecutive link lines from first_line, wrapping after line 1,125, with each
    stream's CRC carried from line to line."""
    # The CRC of the first line is computed as if the active words of the line before had
    # been blanking, as after the raster is aligned.
    lines = []
    crc_state = blank_crc()
    line_number = first_line
    for _ in range(count):
        streams, crc_state = _link_line(link, line_number, store, config, status_words, crc_state)
        lines.append(streams)
        line_number = line_number % LINES_PER_FRAME + 1
    return lines


# LINK WORDS

def mux_words(streams):
    """16 streams x 1,100 words -> 4,400 link words of 40 bits."""
    words = []
    for w in range(WORDS_PER_LINE):
        for h in range(4):
            base = 4 * h
            words.append(streams[base][w] | (streams[base + 1][w] << 10)
                         | (streams[base + 2][w] << 20) | (streams[base + 3][w] << 30))
    return words


def demux_words(words):
    """4,400 link words -> 16 streams x 1,100 words."""
    streams = [[0] * WORDS_PER_LINE for _ in range(STREAMS)]
    for k, word in enumerate(words):
        w, h = divmod(k, 4)
        for i in range(4):
            streams[4 * h + i][w] = (word >> (10 * i)) & 0x3FF
    return streams


_TRS_ONES = {0, SAV_START}
_TRS_ZEROS = {1, 2, SAV_START + 1, SAV_START + 2}


def sync_bits(words):
    """Link words of whole lines -> the same with the TRS 3FF and 000 words of streams 1 to
    15 sent as 3FD and 002."""
    out = list(words)
    for k, word in enumerate(words):
        w = (k % CYCLES_PER_LINE) // 4
        if w in _TRS_ONES:
            first = 1 if k % 4 == 0 else 0
            for i in range(first, 4):
                word = (word & ~(0x3FF << (10 * i))) | (0x3FD << (10 * i))
            out[k] = word
        elif w in _TRS_ZEROS:
            first = 1 if k % 4 == 0 else 0
            for i in range(first, 4):
                word = (word & ~(0x3FF << (10 * i))) | (0x002 << (10 * i))
            out[k] = word
    return out


# SCRAMBLER AND NRZI

MASK40 = (1 << 40) - 1


def _prefix_xor(x):
    x ^= x << 1
    x ^= x << 2
    x ^= x << 4
    x ^= x << 8
    x ^= x << 16
    x ^= x << 32
    return x & MASK40


def scramble(words, state=None):
    """40-bit words, bit 0 first -> (scrambled NRZI words, state). The state holds the last
    nine scrambler bits and the last NRZI bit, zero after sdi_rst_n."""
    history, level = state if state is not None else (0, 0)
    out = []
    for word in words:
        s = history
        for t in range(10):
            p = 9 + 4 * t
            chunk = ((word >> (4 * t)) ^ (s >> (p - 4)) ^ (s >> (p - 9))) & 0xF
            s |= chunk << p
        scrambled = s >> 9
        history = s >> 40
        n = _prefix_xor(scrambled)
        if level:
            n ^= MASK40
        level = n >> 39
        out.append(n)
    return out, (history, level)


def descramble(words, state=None):
    """Scrambled NRZI words -> (40-bit words, state); the inverse of scramble."""
    history, level = state if state is not None else (0, 0)
    out = []
    for n in words:
        s = (n ^ (n << 1) ^ level) & MASK40
        level = n >> 39
        combined = (s << 9) | history
        out.append(((combined >> 9) ^ (combined >> 5) ^ combined) & MASK40)
        history = s >> 31
    return out, (history, level)


def scramble_bitwise(words, state=None):
    """Bit-serial form of scramble, for cross-checks."""
    history, level = state if state is not None else (0, 0)
    s_bits = [(history >> i) & 1 for i in range(9)]
    out = []
    for word in words:
        n_word = 0
        for i in range(40):
            d = (word >> i) & 1
            s = d ^ s_bits[-4] ^ s_bits[-9]
            s_bits.append(s)
            level ^= s
            n_word |= level << i
        s_bits = s_bits[-9:]
        out.append(n_word)
    history = sum(bit << i for i, bit in enumerate(s_bits))
    return out, (history, level)


def link_words(link, first_line, count, store, config, status_words=None, state=None):
    """Scrambled NRZI sdi_data words of count link lines from first_line -> (words, state)."""
    words = []
    for streams in link_lines(link, first_line, count, store, config, status_words):
        words += sync_bits(mux_words(streams))
    return scramble(words, state)

