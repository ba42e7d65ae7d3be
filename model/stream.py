from .frl import FS, GAP, LS, PK

# CONFIGURATION REGISTERS

REGISTER_NAMES = ("PID0", "PID1", "PID2", "PID3", "STATUS_DID", "STATUS_SDID", "PID_LINE", "STATUS_LINE", "CONTROL")
RESET_CONFIG = (0xCE, 0xCA, 0x00, 0x01, 0x50, 0x01, 0x0A, 0x0B, 0x03)
ADDRESS = {name: address for address, name in enumerate(REGISTER_NAMES)}

VENDOR_TYPE = 0x81
VENDOR_KEY = 0xB0F5
VENDOR_MAX_LENGTH = 8


def config_dict(config):
    return {name: config[address] for address, name in enumerate(REGISTER_NAMES)}


# LINE FORMAT

ACTIVE_LINES = 4320
PIXELS = 7680
PAIRS = PIXELS // 2
CHARS_PER_LINE = 7200
CHARS_PER_WORD = 15
PAIRS_PER_WORD = 8
WORDS_PER_LINE = CHARS_PER_LINE // CHARS_PER_WORD


def pack_line(luma, chroma):
    """7,680 Y and 3,840 chroma samples -> 480 line store words of 240 bits."""
    if len(luma) != PIXELS or len(chroma) != PAIRS:
        raise ValueError("a line has 7680 Y and 3840 chroma samples")
    words = []
    for q in range(WORDS_PER_LINE):
        word = 0
        for i in range(PAIRS_PER_WORD):
            m = PAIRS_PER_WORD * q + i
            pair = (luma[2 * m] & 0x3FF) | ((luma[2 * m + 1] & 0x3FF) << 10) | ((chroma[m] & 0x3FF) << 20)
            word |= pair << (30 * i)
        words.append(word)
    return words


def unpack_line(words):
    """480 line store words -> (7,680 Y samples, 3,840 chroma samples)."""
    luma = []
    chroma = []
    for word in words:
        for i in range(PAIRS_PER_WORD):
            pair = word >> (30 * i)
            luma.append(pair & 0x3FF)
            luma.append((pair >> 10) & 0x3FF)
            chroma.append((pair >> 20) & 0x3FF)
    return luma, chroma


def words_to_chars(words):
    """Line store words -> the 7,200 video payloads of the line."""
    return [(word >> (16 * i)) & 0xFFFF for word in words for i in range(CHARS_PER_WORD)]


def chars_to_words(payloads):
    """7,200 video payloads -> 480 line store words."""
    words = []
    for q in range(0, len(payloads), CHARS_PER_WORD):
        word = 0
        for i, payload in enumerate(payloads[q:q + CHARS_PER_WORD]):
            word |= payload << (16 * i)
        words.append(word)
    return words


# SOURCE

def packet(packet_type, payload):
    """Characters of a data-island packet: PK, header and the payload characters."""
    chars = [(PK, True), (((packet_type & 0xFF) << 8) | (len(payload) & 0xFF), False)]
    chars += [(value & 0xFFFF, False) for value in payload]
    return chars


def vendor_packet(writes):
    """[(address, value), ...] -> characters of a configuration packet."""
    if len(writes) > VENDOR_MAX_LENGTH - 1:
        raise ValueError("a configuration packet holds at most 7 writes")
    payload = [VENDOR_KEY] + [((address & 0xFF) << 8) | (value & 0xFF) for address, value in writes]
    return packet(VENDOR_TYPE, payload)


def line_chars(luma, chroma):
    return [(payload, False) for payload in words_to_chars(pack_line(luma, chroma))]


def source_frame(lines, picture, packets_before=(), packets_mid=()):
    """Characters of one frame start and `lines` active lines, picture(y) giving the Y and
    chroma samples of line y. packets_before go in the blanking before line 0. packets_mid
    is either a sequence of packets sent between lines 0 and 1, or a dict {y: packets} whose
    packets go in the blanking just before line y (y of 1 or more)."""
    if isinstance(packets_mid, dict):
        mid = packets_mid
    else:
        mid = {1: packets_mid}
    chars = []
    for item in packets_before:
        chars.extend(item)
    for y in range(lines):
        if y:
            for item in mid.get(y, ()):
                chars.extend(item)
        chars.append((FS if y == 0 else LS, True))
        luma, chroma = picture(y)
        chars.extend(line_chars(luma, chroma))
    return chars


# GAP FILTER

def _triple(char):
    if len(char) == 2:
        return char[0], bool(char[1]), False
    return char[0], bool(char[1]), bool(char[2])


def gap_filter(chars):
    """Removes every GAP control character, marked or not, and keeps the order of the rest."""
    out = []
    for char in chars:
        data, control, mark = _triple(char)
        if control and data == GAP:
            continue
        out.append((data, control, mark))
    return out


# PACKET PARSE

def parse(chars):
    """Stream characters, (data16, ctrl) or (data16, ctrl, mark), -> packet_parse results:

    frames     one dict per FS: config (active registers from that frame start), lines
               (dict y -> 480 store words of each complete line), short (list of the
               numbers of lines ended short), lines_before (active lines of the frame
               before, or None for the first FS)
    orphans    complete lines that came before any FS, as (y, words)
    writes     configuration writes applied to the pending set, in order
    dropped    packets dropped, stray data characters, skipped packets of other types
    stray
    skipped
    unknown    control characters outside a line with none of the four codes
    pending    the pending set at the end
    events     restart causes seen in the stream: ('short', frame, y) and
               ('frame_lines', frame, lines of the frame before)
    """
    pending = list(RESET_CONFIG)
    frames = []
    orphans = []
    writes = []
    events = []
    counts = {"dropped": 0, "stray": 0, "skipped": 0, "unknown": 0}

    state = "IDLE"
    frame = None
    y = -1
    video = []
    header = None
    body = []
    marked = False

    def end_packet():
        nonlocal state
        state = "IDLE"
        packet_type = header >> 8
        length = header & 0xFF
        if marked:
            counts["dropped"] += 1
            return
        if packet_type != VENDOR_TYPE:
            counts["skipped"] += 1
            return
        if not 1 <= length <= VENDOR_MAX_LENGTH or body[0] != VENDOR_KEY:
            counts["dropped"] += 1
            return
        for value in body[1:]:
            address = value >> 8
            if address < len(pending):
                pending[address] = value & 0xFF
                writes.append((address, value & 0xFF))

    for char in chars:
        data, control, mark = _triple(char)
        if control and data == GAP:
            continue

        if state == "VIDEO":
            if not control:
                video.append(data)
                if len(video) == CHARS_PER_LINE:
                    words = chars_to_words(video)
                    if frame is None:
                        orphans.append((y, words))
                    else:
                        frame["lines"][y] = words
                    state = "IDLE"
                continue
            # A control character ends the line short and is then taken as usual.
            if frame is not None:
                frame["short"].append(y)
            events.append(("short", len(frames) - 1 if frame is not None else None, y))
            state = "IDLE"

        elif state in ("HEADER", "PAYLOAD"):
            if not control:
                marked = marked or mark
                if state == "HEADER":
                    header = data
                    body = []
                else:
                    body.append(data)
                state = "PAYLOAD"
                if len(body) == (header & 0xFF):
                    end_packet()
                continue
            # A control character cuts the packet, which is dropped; the character is
            # then taken as usual.
            counts["dropped"] += 1
            state = "IDLE"

        if not control:
            counts["stray"] += 1
            continue
        if data == FS:
            lines_before = None
            if frames:
                lines_before = y + 1
                if lines_before != ACTIVE_LINES:
                    events.append(("frame_lines", len(frames), lines_before))
            frame = {"config": tuple(pending), "lines": {}, "short": [], "lines_before": lines_before}
            frames.append(frame)
            y = 0
            video = []
            state = "VIDEO"
        elif data == LS:
            y += 1
            video = []
            state = "VIDEO"
        elif data == PK:
            marked = mark
            header = None
            body = []
            state = "HEADER"
        else:
            counts["unknown"] += 1

    result = {"frames": frames, "orphans": orphans, "writes": writes, "pending": tuple(pending), "events": events}
    result.update(counts)
    return result


def store_of(frame):
    """Lines of a parsed frame -> the store dict y -> (Y samples, chroma samples)."""
    return {y: unpack_line(words) for y, words in frame["lines"].items()}
